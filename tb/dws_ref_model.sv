package dws_ref_model_pkg;

  import dws_bench_pkg::*;

  localparam int OUTCOME_OK = 0;
  localparam int OUTCOME_FAILED = 1;
  localparam int OUTCOME_PROTOCOL = 3;

  // 256 transactions, two sop beats waiting at ingress, two completions waiting at the port
  localparam int OPEN_LIMIT = 260;

  class dws_ref_model;

    // CHUNKS AND TRANSACTIONS
    typedef struct {
      int           txn;
      logic [45:0]  line;
      logic [511:0] data;
      logic [63:0]  mask;
      int           retries;
      bit           resolved;
      bit           dropped;
      bit           poisoned;
    } chunk_t;

    typedef struct {
      logic [7:0] tag;
      logic [5:0] stream;
      bit         eop;
      int         expected;
      int         returned;
      bit         failed;
      bit         data_error;
      bit         protocol_error;
      bit         dropped;
      bit         completed;
    } txn_t;

    chunk_t chunks[$];
    txn_t   txns[$];
    int     stream_order[64][$];
    int     line_order[longint][$];
    int     open_txns = 0;
    int     open_chunks = 0;
    bit     pool_overflow = 0;
    int     completions = 0;
    int     status_count[4] = '{0, 0, 0, 0};

    // BURST ASSEMBLY
    bit           in_burst = 0;
    logic [51:0]  burst_addr = '0;
    int           burst_len = 0;
    int           burst_beat = 0;
    int           burst_txn = -1;
    logic [511:0] pending_data[longint];
    logic [63:0]  pending_mask[longint];
    int           discarded_beats = 0;

    // EXPECTED HOME MEMORY
    logic [511:0] memory_data[longint];
    logic [63:0]  memory_written[longint];

    // INGRESS
    function void observe_beat(bit sop, bit eop, logic [511:0] data, logic [63:0] be,
                               logic [51:0] addr, logic [12:0] len, logic [7:0] tag, logic [5:0] stream);
      longint beat_end;
      longint keys[$];
      if (sop) begin
        txn_t txn;
        if (in_burst) close_burst();
        txn = '{tag: tag, stream: stream, eop: 0, expected: 0, returned: 0, failed: 0,
                data_error: 0, protocol_error: 0, dropped: 0, completed: 0};
        txns.push_back(txn);
        burst_txn = txns.size() - 1;
        stream_order[stream].push_back(burst_txn);
        open_txns++;
        if (open_txns > OPEN_LIMIT && !pool_overflow) begin
          fail($sformatf("%0d bursts open at the pins, at most %0d can be", open_txns, OPEN_LIMIT));
          pool_overflow = 1;
        end
        in_burst = 1;
        burst_addr = addr;
        burst_len = int'(len);
        burst_beat = 0;
        pending_data.delete();
        pending_mask.delete();
      end
      else if (!in_burst) begin
        discarded_beats++;
        return;
      end

      // bytes of this beat
      for (int j = 0; j < 64; j++) begin
        int     offset;
        longint byte_addr;
        longint line;
        int     position;
        offset = 64 * burst_beat + j;
        if (offset >= burst_len) continue;
        byte_addr = longint'(burst_addr) + offset;
        line = byte_addr >> 6;
        position = int'(byte_addr & 63);
        if (!pending_data.exists(line)) begin
          pending_data[line] = '0;
          pending_mask[line] = '0;
        end
        if (be[j]) begin
          pending_data[line][8 * position +: 8] = data[8 * j +: 8];
          pending_mask[line][position] = 1'b1;
        end
      end

      // lines whose last byte has arrived
      beat_end = longint'(burst_addr) + 64 * burst_beat + 63;
      foreach (pending_data[line]) begin
        if (eop || line * 64 + 63 <= beat_end) keys.push_back(line);
      end
      keys.sort();
      foreach (keys[i]) begin
        close_line(keys[i]);
      end

      burst_beat++;
      if (eop) close_burst();
    endfunction

    function void close_burst();
      longint keys[$];
      foreach (pending_data[line]) keys.push_back(line);
      keys.sort();
      foreach (keys[i]) close_line(keys[i]);
      in_burst = 0;
      txns[burst_txn].eop = 1;
    endfunction

    function void close_line(longint line);
      if (pending_mask[line] != '0) begin
        chunk_t chunk;
        chunk = '{txn: burst_txn, line: line[45:0], data: pending_data[line], mask: pending_mask[line],
                  retries: 0, resolved: 0, dropped: 0, poisoned: 0};
        chunks.push_back(chunk);
        line_order[line].push_back(chunks.size() - 1);
        txns[burst_txn].expected++;
        open_chunks++;
      end
      pending_data.delete(line);
      pending_mask.delete(line);
    endfunction

    // BUFFER FAULTS
    int fault_bank[$];                 // per stuck bit: bank and bit of the 640-bit line
    int fault_position[$];
    int expected_corrected = 0;
    int expected_uncorrectable = 0;

    // CHUNK QUERIES FROM THE HOMES
    function int head_chunk(logic [45:0] line);
      longint key;
      key = longint'(line);
      if (!line_order.exists(key)) return -1;
      if (line_order[key].size() == 0) return -1;
      return line_order[key][0];
    endfunction

    function bit chunk_full(int index);
      return chunks[index].mask == '1;
    endfunction

    // codeword k of a chunk as the encoder stores it
    function logic [79:0] stored_codeword(int index, int k);
      logic [71:0] payload;
      logic [7:0]  check;
      payload = {chunks[index].mask[8 * k +: 8], chunks[index].data[64 * k +: 64]};
      check = '0;
      for (int j = 0; j < 72; j++) begin
        if (payload[j]) check ^= dws_pkg::ECC_COLUMN[j];
      end
      return {check, payload};
    endfunction

    // codewords that the stuck bits leave uncorrectable in a pulled line, and the
    // CORRECTED and UNCORRECTABLE counts that the pull adds
    function logic [7:0] fault_codewords(int index, int id);
      int         flips[8];
      logic [7:0] bad;
      bit         corrected;
      bit         faulted;
      faulted = 0;
      foreach (fault_bank[i]) begin
        if (id >= 0 && id / 128 == fault_bank[i]) faulted = 1;
      end
      if (!faulted) return '0;

      // A disabled byte and the check bits over it hold no defined value, so only
      // a full line tells which stuck bits flip.
      if (chunks[index].mask != '1) begin
        fail($sformatf("bench error: partial line 0x%0h read from the faulted bank", chunks[index].line));
        return '0;
      end
      foreach (flips[k]) flips[k] = 0;
      foreach (fault_position[i]) begin
        int          position;
        logic [79:0] codeword;
        if (id / 128 != fault_bank[i]) continue;
        position = fault_position[i];
        codeword = stored_codeword(index, position / 80);
        if (!codeword[position % 80]) flips[position / 80]++;
      end
      bad = '0;
      corrected = 0;
      foreach (flips[k]) begin
        if (flips[k] > 1) bad[k] = 1'b1;
        if (flips[k] == 1) corrected = 1;
      end
      if (bad != '0) expected_uncorrectable++;
      else if (corrected) expected_corrected++;
      return bad;
    endfunction

    // enabled bytes only: the value of a disabled byte is not specified
    function bit check_data(int index, logic [511:0] data, logic [63:0] mask, bit poison, string where,
                            int id = -1);
      logic [511:0] byte_mask;
      logic [63:0]  mask_kept;
      logic [7:0]   bad;
      for (int j = 0; j < 64; j++) begin
        byte_mask[8 * j +: 8] = {8{chunks[index].mask[j]}};
      end

      // an uncorrectable codeword: poison, and every other codeword still corrected
      bad = fault_codewords(index, id);
      if (bad != '0) begin
        if (!poison) begin
          fail($sformatf("%s: line 0x%0h sent without poison, codewords 0x%02h uncorrectable", where,
                         chunks[index].line, bad));
          return 0;
        end
        chunks[index].poisoned = 1;
        mask_kept = '1;
        for (int k = 0; k < 8; k++) begin
          if (bad[k]) begin
            byte_mask[64 * k +: 64] = '0;
            mask_kept[8 * k +: 8] = '0;
          end
        end
        if ((mask & mask_kept) !== (chunks[index].mask & mask_kept)) begin
          fail($sformatf("%s: poisoned line 0x%0h mask 0x%016h outside codewords 0x%02h, expected 0x%016h",
                         where, chunks[index].line, mask, bad, chunks[index].mask));
        end
        if ((data & byte_mask) !== (chunks[index].data & byte_mask)) begin
          fail($sformatf("%s: poisoned line 0x%0h data differs outside codewords 0x%02h", where,
                         chunks[index].line, bad));
        end
        return 0;
      end

      if (poison) begin
        fail($sformatf("%s: poisoned data for line 0x%0h", where, chunks[index].line));
        txns[chunks[index].txn].data_error = 1;
        return 0;
      end
      if (mask !== chunks[index].mask) begin
        fail($sformatf("%s: line 0x%0h mask 0x%016h, expected 0x%016h", where, chunks[index].line,
                       mask, chunks[index].mask));
        return 0;
      end
      if ((data & byte_mask) !== (chunks[index].data & byte_mask)) begin
        fail($sformatf("%s: line 0x%0h data differs from the expected chunk", where, chunks[index].line));
        return 0;
      end
      return 1;
    endfunction

    // a retry past the limit fails the chunk; returns 1 then
    function bit chunk_retry(int index);
      chunks[index].retries++;
      if (chunks[index].retries > retry_limit) begin
        resolve(index, OUTCOME_FAILED);
        return 1;
      end
      return 0;
    endfunction

    function void resolve(int index, int outcome);
      int     txn;
      longint key;
      key = longint'(chunks[index].line);
      if (chunks[index].resolved || chunks[index].dropped) begin
        fail($sformatf("bench error: chunk %0d answered twice", index));
        return;
      end
      if (line_order[key].size() == 0 || line_order[key][0] != index) begin
        fail($sformatf("line 0x%0h answered out of its order", chunks[index].line));
      end
      else begin
        void'(line_order[key].pop_front());
      end
      chunks[index].resolved = 1;
      open_chunks--;
      txn = chunks[index].txn;
      txns[txn].returned++;
      if (outcome == OUTCOME_FAILED) txns[txn].failed = 1;
      if (outcome == OUTCOME_PROTOCOL) txns[txn].protocol_error = 1;

      // the home drops poisoned data, and its done marks the transaction
      if (outcome == OUTCOME_OK && chunks[index].poisoned) txns[txn].data_error = 1;
      else if (outcome == OUTCOME_OK) apply_to_memory(index);
    endfunction

    // also used for a line that reached its home just before a core reset
    function void apply_to_memory(int index);
      longint key;
      key = longint'(chunks[index].line);
      if (!memory_data.exists(key)) begin
        memory_data[key] = '0;
        memory_written[key] = '0;
      end
      for (int j = 0; j < 64; j++) begin
        if (chunks[index].mask[j]) memory_data[key][8 * j +: 8] = chunks[index].data[8 * j +: 8];
      end
      memory_written[key] |= chunks[index].mask;
    endfunction

    // COMPLETIONS
    function int expected_status(int txn);
      if (txns[txn].protocol_error) return 3;
      if (txns[txn].data_error) return 2;
      if (txns[txn].failed) return 1;
      return 0;
    endfunction

    function void observe_completion(logic [7:0] tag, logic [5:0] stream, logic [1:0] status);
      int txn;
      if (stream_order[stream].size() == 0) begin
        fail($sformatf("completion on stream %0d (tag 0x%02h) with no open burst", stream, tag));
        return;
      end
      txn = stream_order[stream].pop_front();
      if (!txns[txn].eop || txns[txn].returned != txns[txn].expected) begin
        fail($sformatf("stream %0d tag 0x%02h completed before all its chunks were answered (%0d of %0d, eop %0d)",
                       stream, tag, txns[txn].returned, txns[txn].expected, txns[txn].eop));
      end
      if (tag !== txns[txn].tag) begin
        fail($sformatf("stream %0d completed tag 0x%02h, expected 0x%02h (order within the stream)",
                       stream, tag, txns[txn].tag));
      end
      if (int'(status) != expected_status(txn)) begin
        fail($sformatf("stream %0d tag 0x%02h status %0d, expected %0d", stream, tag, status,
                       expected_status(txn)));
      end
      txns[txn].completed = 1;
      open_txns--;
      completions++;
      status_count[status]++;
    endfunction

    // CORE RESET: everything not yet completed is gone
    function void core_reset();
      int dropped_txns;
      dropped_txns = 0;
      for (int s = 0; s < 64; s++) begin
        foreach (stream_order[s][i]) begin
          txns[stream_order[s][i]].dropped = 1;
          dropped_txns++;
        end
        stream_order[s].delete();
      end
      foreach (line_order[key]) begin
        foreach (line_order[key][i]) begin
          chunks[line_order[key][i]].dropped = 1;
        end
      end
      line_order.delete();
      open_txns = 0;
      open_chunks = 0;
      in_burst = 0;
      pending_data.delete();
      pending_mask.delete();
      note($sformatf("scoreboard: core reset drops %0d open bursts", dropped_txns));
    endfunction

    // END OF RUN
    function void final_check();
      for (int s = 0; s < 64; s++) begin
        foreach (stream_order[s][i]) begin
          int txn;
          txn = stream_order[s][i];
          fail($sformatf("stream %0d tag 0x%02h never completed (%0d of %0d chunks answered, eop %0d)",
                         s, txns[txn].tag, txns[txn].returned, txns[txn].expected, txns[txn].eop));
        end
      end
      foreach (line_order[key]) begin
        if (line_order[key].size() != 0) begin
          fail($sformatf("line 0x%0h still has %0d chunks never answered", key, line_order[key].size()));
        end
      end
    endfunction

  endclass

  dws_ref_model scoreboard = new();

endpackage
