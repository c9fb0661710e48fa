// Byte rotator and line slicer: aligns burst beats to 64-byte lines.
module dws_slicer
  import dws_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              front_stall,

  // INGRESS
  output logic              i0_stall,
  input  logic              i0_valid,
  input  logic              i0_sop,
  input  logic              i0_eop,
  input  logic [511:0]      i0_data,
  input  logic [63:0]       i0_be,
  input  logic [51:0]       i0_addr,
  input  logic [7:0]        i0_tag,
  input  logic [5:0]        i0_stream,
  input  logic [TXN_W-1:0]  i0_txn,

  // LINES TO S3
  output logic              s2_valid,
  output logic [511:0]      s2_data,
  output logic [63:0]       s2_mask,
  output logic              s2_full,
  output logic [ADDR_W-1:0] s2_line_addr,
  output logic [TXN_W-1:0]  s2_txn,

  // JOIN OPERATIONS
  output logic              jop_valid,
  output logic              jop_init,
  output logic              jop_eop,
  output logic [TXN_W-1:0]  jop_txn,
  output logic [7:0]        jop_tag,
  output logic [5:0]        jop_stream,
  output logic [6:0]        jop_count,
  input  logic              jop_ready
);

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // S1 ROTATE BY OFFSET BITS 2:0
  // Byte j of a beat goes to line position (j + offset) mod 64. The offset is taken
  // from the sop beat and kept for the rest of the burst.
  logic              s1_valid;
  logic              s1_sop;
  logic              s1_eop;
  logic [511:0]      s1_data;
  logic [63:0]       s1_be;
  logic [5:0]        s1_offset;
  logic [ADDR_W-1:0] s1_line_addr;
  logic [7:0]        s1_tag;
  logic [5:0]        s1_stream;
  logic [TXN_W-1:0]  s1_txn;
  logic              s1_front_any;
  logic              s1_front_full;
  logic              s1_back_any;
  logic              s1_back_full;

  logic [5:0]   offset;
  logic [511:0] data_l1;
  logic [511:0] data_l2;
  logic [511:0] data_l3;
  logic [63:0]  be_l1;
  logic [63:0]  be_l2;
  logic [63:0]  be_l3;

  assign offset = i0_sop ? i0_addr[5:0] : s1_offset;

  assign data_l1 = offset[0] ? {i0_data[503:0], i0_data[511:504]} : i0_data;
  assign data_l2 = offset[1] ? {data_l1[495:0], data_l1[511:496]} : data_l1;
  assign data_l3 = offset[2] ? {data_l2[479:0], data_l2[511:480]} : data_l2;
  assign be_l1 = offset[0] ? {i0_be[62:0], i0_be[63]} : i0_be;
  assign be_l2 = offset[1] ? {be_l1[61:0], be_l1[63:62]} : be_l1;
  assign be_l3 = offset[2] ? {be_l2[59:0], be_l2[63:60]} : be_l2;

  // LINE SPLIT SUMMARY
  // Byte j stays in the current line when j + offset < 64, else it goes to the
  // residue. Any and full for both parts come from the unrotated enables, so that
  // S2 needs no reduction over the rotated mask.
  logic [63:0] stays;
  logic        front_any;
  logic        front_full;
  logic        back_any;
  logic        back_full;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      stays[j] = (offset <= 6'(63 - j));
    end
  end

  assign front_any = |(i0_be & stays);
  assign front_full = &(i0_be | ~stays);
  assign back_any = |(i0_be & ~stays);
  assign back_full = &(i0_be | stays);

  // S1 REGISTER
  logic s1_hold;
  logic s1_load;
  logic s1_clk;

  assign i0_stall = front_stall | s1_hold;
  assign s1_load = !i0_stall & i0_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s1_valid <= 1'b0;
    end else if (!i0_stall) begin
      s1_valid <= i0_valid;
    end
  end

  dws_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s1_load),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_sop <= i0_sop;
    s1_eop <= i0_eop;
    s1_data <= data_l3;
    s1_be <= be_l3;
    s1_offset <= offset;
    s1_front_any <= front_any;
    s1_front_full <= front_full;
    s1_back_any <= back_any;
    s1_back_full <= back_full;
  end

  // The header is taken from sop beats only.
  logic s1_header_clk;

  dws_clock_gate u_s1_header_gate (
    .clk     (clk),
    .en      (s1_load & i0_sop),
    .test_en (scan_en),
    .gclk    (s1_header_clk)
  );

  always_ff @(posedge s1_header_clk) begin
    s1_line_addr <= i0_addr[51:6];
    s1_tag <= i0_tag;
    s1_stream <= i0_stream;
    s1_txn <= i0_txn;
  end

  // S2 ROTATE BY OFFSET BITS 5:3
  logic [511:0] data_l4;
  logic [511:0] data_l5;
  logic [511:0] beat_data;
  logic [63:0]  be_l4;
  logic [63:0]  be_l5;
  logic [63:0]  beat_be;
  logic [63:0]  beat_side;  // line positions at or above the offset

  assign data_l4 = s1_offset[3] ? {s1_data[447:0], s1_data[511:448]} : s1_data;
  assign data_l5 = s1_offset[4] ? {data_l4[383:0], data_l4[511:384]} : data_l4;
  assign beat_data = s1_offset[5] ? {data_l5[255:0], data_l5[511:256]} : data_l5;
  assign be_l4 = s1_offset[3] ? {s1_be[55:0], s1_be[63:56]} : s1_be;
  assign be_l5 = s1_offset[4] ? {be_l4[47:0], be_l4[63:48]} : be_l4;
  assign beat_be = s1_offset[5] ? {be_l5[31:0], be_l5[63:32]} : be_l5;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      beat_side[p] = (6'(p) >= s1_offset);
    end
  end

  // BURST STATE
  logic              burst_open;
  logic              flush_pending;
  logic [6:0]        line_count;
  logic [ADDR_W-1:0] next_line;
  logic [511:0]      residue_data;
  logic [63:0]       residue_mask;
  logic              residue_any;
  logic              residue_full;
  logic [7:0]        burst_tag;
  logic [5:0]        burst_stream;
  logic [TXN_W-1:0]  burst_txn;

  // CYCLE KIND
  // A flush cycle sends the residue line after eop. A close cycle ends a burst that
  // saw no eop before the next sop, then the sop beat follows in the next cycle.
  logic advance;
  logic flush;
  logic close;
  logic normal;

  assign advance = !front_stall;
  assign flush = flush_pending;
  assign close = !flush_pending & s1_valid & s1_sop & burst_open;
  assign normal = !flush_pending & !close & s1_valid;
  assign s1_hold = flush | close;

  // MERGE WITH RESIDUE
  // The residue fills the positions below the offset, so a line is full when the
  // beat fills the rest and the offset is 0 or the residue is full.
  logic [63:0]       take_beat;
  logic [63:0]       take_residue;
  logic [63:0]       line_mask;
  logic [511:0]      line_data;
  logic              residue_used;
  logic              line_any;
  logic              line_full;
  logic [ADDR_W-1:0] line_addr;

  assign residue_used = flush | close | !s1_sop;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      take_beat[p] = normal & beat_side[p] & beat_be[p];
      take_residue[p] = residue_mask[p] & residue_used;
      line_mask[p] = take_beat[p] | take_residue[p];
      line_data[8*p +: 8] = ({8{take_beat[p]}} & beat_data[8*p +: 8]) | ({8{take_residue[p]}} & residue_data[8*p +: 8]);
    end
  end

  assign line_any = (normal & s1_front_any) | (residue_any & residue_used);
  assign line_full = normal & s1_front_full & ((s1_offset == 6'd0) | (!s1_sop & residue_full));
  assign line_addr = (normal & s1_sop) ? s1_line_addr : next_line;

  // CHUNK COUNT
  logic [6:0] count_base;
  logic [6:0] count_after;
  logic [6:0] count_final;

  assign count_base = (normal & s1_sop) ? 7'd0 : line_count;
  assign count_after = count_base + 7'(line_any);
  assign count_final = normal ? (count_after + 7'(s1_eop & s1_back_any)) : (line_count + 7'(residue_any));

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst_q) begin
      burst_open <= 1'b0;
      flush_pending <= 1'b0;
      line_count <= '0;
    end else if (advance) begin
      if (normal) begin
        burst_open <= !s1_eop;
        flush_pending <= s1_eop & s1_back_any;
        line_count <= count_after;
      end else if (flush) begin
        flush_pending <= 1'b0;
      end else if (close) begin
        burst_open <= 1'b0;
      end
    end
  end

  logic residue_clk;
  logic header_clk;

  dws_clock_gate u_residue_gate (
    .clk     (clk),
    .en      (advance & normal),
    .test_en (scan_en),
    .gclk    (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_data <= beat_data;
    residue_mask <= beat_be & ~beat_side;
    residue_any <= s1_back_any;
    residue_full <= s1_back_full;
    next_line <= line_addr + 46'd1;
  end

  dws_clock_gate u_header_gate (
    .clk     (clk),
    .en      (advance & normal & s1_sop),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    burst_tag <= s1_tag;
    burst_stream <= s1_stream;
    burst_txn <= s1_txn;
  end

  // S2 REGISTER
  logic s2_clk;
  logic join_now;

  assign join_now = normal ? (s1_sop | s1_eop) : close;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= (normal | flush | close) & line_any;
    end
  end

  // An op taken by the join while S4 holds the front is not offered again.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      jop_valid <= 1'b0;
    end else if (advance) begin
      jop_valid <= join_now;
    end else if (jop_ready) begin
      jop_valid <= 1'b0;
    end
  end

  dws_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (advance & (normal | flush | close)),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= line_data;
    s2_mask <= line_mask;
    s2_full <= line_full;
    s2_line_addr <= line_addr;
    s2_txn <= (normal & s1_sop) ? s1_txn : burst_txn;
    jop_init <= normal & s1_sop;
    jop_eop <= normal ? s1_eop : 1'b1;
    jop_txn <= (normal & s1_sop) ? s1_txn : burst_txn;
    jop_tag <= (normal & s1_sop) ? s1_tag : burst_tag;
    jop_stream <= (normal & s1_sop) ? s1_stream : burst_stream;
    jop_count <= count_final;
  end

endmodule
