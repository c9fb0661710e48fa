module dws_in_driver (
  input  logic         clk,
  input  logic         in_ready,
  output logic         in_valid,
  output logic         in_sop,
  output logic         in_eop,
  output logic [511:0] in_data,
  output logic [63:0]  in_be,
  output logic [51:0]  in_addr,
  output logic [12:0]  in_len,
  output logic [7:0]   in_tag,
  output logic [5:0]   in_stream
);

  import dws_bench_pkg::*;

  dws_burst bursts[$];
  int       beat = 0;                  // beat of bursts[0] on the pins
  int       wait_cycles = 0;
  int       beat_gap = 0;              // idle cycles after every accepted beat
  int       valid_percent = 100;
  int       withdraw_percent = 0;      // a beat not taken may be withdrawn
  int       accepted_beats = 0;
  int       accepted_bursts = 0;
  longint   last_accept = -1;

  initial begin
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_data = '0;
    in_be = '0;
    in_addr = '0;
    in_len = '0;
    in_tag = '0;
    in_stream = '0;
  end

  function automatic void push(dws_burst burst);
    bursts.push_back(burst);
  endfunction

  function automatic bit busy();
    return bursts.size() != 0;
  endfunction

  function automatic int queued();
    return bursts.size();
  endfunction

  // beats of the current burst already accepted
  function automatic int position();
    return beat;
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      accepted_beats++;
      last_accept = cycle;
      last_progress = cycle;
      beat++;
      wait_cycles = beat_gap;
      if (beat == bursts[0].data.size()) begin
        wait_cycles += bursts[0].gap_after;
        accepted_bursts++;
        void'(bursts.pop_front());
        beat = 0;
      end
    end

    if (in_valid && !in_ready && int'($urandom_range(99)) >= withdraw_percent) begin
      // hold the beat until it is taken
    end
    else if (wait_cycles > 0) begin
      wait_cycles--;
      in_valid <= 0;
    end
    else if (bursts.size() != 0 && cycle >= bursts[0].start_cycle && int'($urandom_range(99)) < valid_percent) begin
      in_valid <= 1;
      in_sop <= beat == 0;
      in_eop <= beat == bursts[0].data.size() - 1 && !bursts[0].open_end;
      in_data <= bursts[0].data[beat];
      in_be <= bursts[0].be[beat];
      in_addr <= bursts[0].addr;
      in_len <= 13'(bursts[0].len);
      in_tag <= bursts[0].tag;
      in_stream <= bursts[0].stream;
    end
    else begin
      in_valid <= 0;
    end
  end

endmodule
