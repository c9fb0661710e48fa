// Pull path from the fabric pull port to the data register at the east edge.
module dws_egress
  import dws_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              quiesce,
  input  logic              quarantine,

  // PINS
  input  logic              fab_pull_valid,
  input  logic [LINE_W-1:0] fab_pull_id,
  output logic              fab_pull_ready,
  output logic              fab_dat_valid,
  output logic [LINE_W-1:0] fab_dat_id,
  output logic [511:0]      fab_dat_data,
  output logic [63:0]       fab_dat_mask,
  output logic              fab_dat_poison,

  // BUFFER READ
  output logic              rd_valid,
  output logic [LINE_W-1:0] rd_line,
  input  logic [639:0]      rd_data,

  // CHUNK TABLE
  output logic              pull_valid,
  output logic [LINE_W-1:0] pull_line,
  input  logic              pull_ok,
  output logic              data_err_valid,
  output logic [LINE_W-1:0] data_err_line,

  // EVENT COUNTERS
  output logic              evt_corrected,
  output logic              evt_uncorrectable,
  output logic              evt_pull_protocol
);

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // P0 PORT REGISTER
  // The chunk table gets its own copy of the pull id, so that its row decode does not
  // share a driver with the address pins of the 20 macros.
  logic              p0_valid;
  logic [LINE_W-1:0] p0_id;
  logic [LINE_W-1:0] p0_pull_line;
  logic              accept;

  assign accept = fab_pull_valid & fab_pull_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fab_pull_ready <= 1'b0;
      p0_valid <= 1'b0;
    end else begin
      fab_pull_ready <= !quiesce;
      p0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      p0_id <= fab_pull_id;
      p0_pull_line <= fab_pull_id;
    end
  end

  assign rd_valid = p0_valid;
  assign rd_line = p0_id;
  assign pull_valid = p0_valid;
  assign pull_line = p0_pull_line;

  // P1 LEGALITY WAIT
  // The quarantine state is taken with the pull, and every quarantined pull is
  // answered whatever the chunk table says.
  logic              p1_valid;
  logic              p1_quarantine;
  logic [LINE_W-1:0] p1_id;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  logic p1_tag_clk;

  dws_clock_gate u_p1_tag_gate (
    .clk     (clk),
    .en      (p0_valid),
    .test_en (scan_en),
    .gclk    (p1_tag_clk)
  );

  always_ff @(posedge p1_tag_clk) begin
    p1_quarantine <= quarantine;
    p1_id <= p0_id;
  end

  // P2 ANSWER DECISION
  logic              p2_valid;
  logic              p2_quarantine;
  logic [LINE_W-1:0] p2_id;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      p2_valid <= 1'b0;
      evt_pull_protocol <= 1'b0;
    end else begin
      p2_valid <= p1_valid & (pull_ok | p1_quarantine);
      evt_pull_protocol <= p1_valid & !pull_ok & !p1_quarantine;
    end
  end

  logic p2_tag_clk;

  dws_clock_gate u_p2_tag_gate (
    .clk     (clk),
    .en      (p1_valid),
    .test_en (scan_en),
    .gclk    (p2_tag_clk)
  );

  always_ff @(posedge p2_tag_clk) begin
    p2_quarantine <= p1_quarantine;
    p2_id <= p1_id;
  end

  // P3 BANK MUX REGISTER
  logic              p3_valid;
  logic              p3_quarantine;
  logic [LINE_W-1:0] p3_id;
  logic [639:0]      p3_line;
  logic              p3_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  logic p3_tag_clk;

  dws_clock_gate u_p3_tag_gate (
    .clk     (clk),
    .en      (p2_valid),
    .test_en (scan_en),
    .gclk    (p3_tag_clk)
  );

  always_ff @(posedge p3_tag_clk) begin
    p3_quarantine <= p2_quarantine;
    p3_id <= p2_id;
  end

  dws_clock_gate u_p3_gate (
    .clk     (clk),
    .en      (p2_valid & !p2_quarantine),
    .test_en (scan_en),
    .gclk    (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_line <= rd_data;
  end

  // P4 SYNDROME REGISTER
  // p4_status is a second copy of the syndrome that drives only the result flags, so
  // the column decoders of the correction do not load the poison path.
  logic              p4_valid;
  logic              p4_quarantine;
  logic [LINE_W-1:0] p4_id;
  logic [63:0]       syndrome;
  logic [63:0]       p4_syndrome;
  logic [63:0]       p4_status;
  logic [575:0]      p4_protected;
  logic              p4_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  logic p4_tag_clk;

  dws_clock_gate u_p4_tag_gate (
    .clk     (clk),
    .en      (p3_valid),
    .test_en (scan_en),
    .gclk    (p4_tag_clk)
  );

  always_ff @(posedge p4_tag_clk) begin
    p4_quarantine <= p3_quarantine;
    p4_id <= p3_id;
  end

  dws_clock_gate u_p4_gate (
    .clk     (clk),
    .en      (p3_valid & !p3_quarantine),
    .test_en (scan_en),
    .gclk    (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_syndrome <= syndrome;
    p4_status <= syndrome;
    for (int i = 0; i < LINE_CODEWORDS; i++) begin
      p4_protected[72*i +: 72] <= p3_line[80*i +: 72];
    end
  end

  // P5 CORRECTION
  logic [575:0] corrected_bits;
  logic [7:0]   corrected;
  logic [7:0]   uncorrectable;

  for (genvar i = 0; i < LINE_CODEWORDS; i++) begin : gen_decoder
    dws_ecc_dec u_decoder (
      .codeword       (p3_line[80*i +: 80]),
      .syndrome       (syndrome[8*i +: 8]),
      .syndrome_q     (p4_syndrome[8*i +: 8]),
      .status_q       (p4_status[8*i +: 8]),
      .protected_q    (p4_protected[72*i +: 72]),
      .protected_bits (corrected_bits[72*i +: 72]),
      .corrected      (corrected[i]),
      .uncorrectable  (uncorrectable[i])
    );
  end

  logic         line_corrected;
  logic         line_poisoned;
  logic [511:0] line_data;
  logic [63:0]  line_mask;

  assign line_corrected = |corrected;
  assign line_poisoned = |uncorrectable;

  always_comb begin
    for (int i = 0; i < LINE_CODEWORDS; i++) begin
      line_data[64*i +: 64] = corrected_bits[72*i +: 64];
      line_mask[8*i +: 8] = corrected_bits[72*i + 64 +: 8];
    end
  end

  // P6 DATA REGISTER
  // A quarantined pull gets the id with no data, an empty mask and poison. The id
  // and poison flops are reset so that no control pin is unknown after reset.
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fab_dat_valid <= 1'b0;
      fab_dat_id <= '0;
      fab_dat_poison <= 1'b0;
      data_err_valid <= 1'b0;
      evt_corrected <= 1'b0;
      evt_uncorrectable <= 1'b0;
    end else begin
      fab_dat_valid <= p4_valid;
      if (p4_valid) begin
        fab_dat_id <= p4_id;
        fab_dat_poison <= p4_quarantine | line_poisoned;
      end
      data_err_valid <= p4_valid & !p4_quarantine & line_poisoned;
      evt_corrected <= p4_valid & !p4_quarantine & line_corrected & !line_poisoned;
      evt_uncorrectable <= p4_valid & !p4_quarantine & line_poisoned;
    end
  end

  dws_clock_gate u_data_gate (
    .clk     (clk),
    .en      (p4_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_err_line <= p4_id;
    fab_dat_data <= p4_quarantine ? '0 : line_data;
    fab_dat_mask <= p4_quarantine ? '0 : line_mask;
  end

endmodule
