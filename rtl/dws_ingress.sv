// Ingress port register with one skid register and the burst length mask.
module dws_ingress
  import dws_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              quiesce,
  input  logic              quarantine,
  input  logic              enable,

  // PINS
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [511:0]      in_data,
  input  logic [63:0]       in_be,
  input  logic [51:0]       in_addr,
  input  logic [12:0]       in_len,
  input  logic [7:0]        in_tag,
  input  logic [5:0]        in_stream,

  // TRANSACTION POOL
  input  logic              txn_avail,
  input  logic [TXN_W-1:0]  txn_id,
  output logic              txn_take,

  // SLICER
  input  logic              stall,
  output logic              i0_valid,
  output logic              i0_sop,
  output logic              i0_eop,
  output logic [511:0]      i0_data,
  output logic [63:0]       i0_be,
  output logic [51:0]       i0_addr,
  output logic [7:0]        i0_tag,
  output logic [5:0]        i0_stream,
  output logic [TXN_W-1:0]  i0_txn
);

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // BEAT FORMAT
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [511:0] data;
    logic [63:0]  be;
    logic [51:0]  addr;
    logic [12:0]  len;
    logic [7:0]   tag;
    logic [5:0]   stream;
  } beat_t;

  logic  accept;
  logic  main_valid;
  logic  skid_valid;
  beat_t main_q;
  beat_t skid_q;
  beat_t pin_beat;
  logic  in_burst;

  assign accept = in_valid & in_ready;

  always_comb begin
    pin_beat.sop = in_sop;
    pin_beat.eop = in_eop;
    pin_beat.data = in_data;
    pin_beat.be = in_be;
    pin_beat.addr = in_addr;
    pin_beat.len = in_len;
    pin_beat.tag = in_tag;
    pin_beat.stream = in_stream;
  end

  // HAND-OFF
  // A beat without sop outside a burst is dropped here without waiting for the slicer.
  logic discard;
  logic main_ready;
  logic main_leave;
  logic main_take_pins;
  logic main_take_skid;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign discard = !main_q.sop & !in_burst;
  assign main_ready = !main_q.sop | txn_avail;
  assign main_leave = main_valid & (discard | (!stall & main_ready));
  assign main_take_skid = skid_valid & (!main_valid | main_leave);
  assign main_take_pins = accept & (!main_valid | main_leave);
  assign skid_load = accept & main_valid & !main_leave;
  assign main_valid_next = main_take_pins | main_take_skid | (main_valid & !main_leave);
  assign skid_valid_next = skid_load | (skid_valid & !main_take_skid);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_burst <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      if (main_leave & !discard) begin
        in_burst <= !main_q.eop;
      end
      in_ready <= !skid_valid_next & !quiesce & !quarantine & enable;
    end
  end

  // MAIN REGISTER
  logic main_clk;
  logic skid_clk;

  dws_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_take_pins | main_take_skid),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid ? skid_q : pin_beat;
  end

  // SKID REGISTER
  dws_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= pin_beat;
  end

  // LENGTH LEFT
  // Counted as beats leave I0, so the pins go straight into the port register.
  logic [12:0] remaining_q;
  logic [12:0] beat_remaining;
  logic [63:0] length_mask;
  logic        remaining_clk;

  assign beat_remaining = main_q.sop ? main_q.len : remaining_q;

  // The gate opens on a held beat, ahead of the stall that decides the leave.
  dws_clock_gate u_remaining_gate (
    .clk     (clk),
    .en      (main_valid),
    .test_en (scan_en),
    .gclk    (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (main_leave) begin
      if (beat_remaining[12:6] == 7'd0) begin
        remaining_q <= '0;
      end else begin
        remaining_q <= {beat_remaining[12:6] - 7'd1, beat_remaining[5:0]};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      length_mask[j] = (beat_remaining[12:6] != 7'd0) | (beat_remaining[5:0] > 6'(j));
    end
  end

  // OUTPUTS
  assign i0_valid = main_valid & !discard & main_ready;
  assign txn_take = main_valid & main_q.sop & main_ready & !stall;
  assign i0_sop = main_q.sop;
  assign i0_eop = main_q.eop;
  assign i0_data = main_q.data;
  assign i0_be = main_q.be & length_mask;
  assign i0_addr = main_q.addr;
  assign i0_tag = main_q.tag;
  assign i0_stream = main_q.stream;
  assign i0_txn = txn_id;

endmodule
