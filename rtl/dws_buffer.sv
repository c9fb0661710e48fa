// Line buffer: S3 encode, S4 bank pick and write, free lists and the pull read.
module dws_buffer
  import dws_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // LINES FROM S2
  input  logic              s2_valid,
  input  logic [511:0]      s2_data,
  input  logic [63:0]       s2_mask,
  input  logic              s2_full,
  input  logic [ADDR_W-1:0] s2_line_addr,
  input  logic [TXN_W-1:0]  s2_txn,

  // STALL NETWORK
  input  logic              jop_valid,
  input  logic              jop_ready,
  output logic              s4_stall,
  output logic              front_stall,

  // HOME QUEUES AND CHUNK TABLE
  input  logic [HOMES-1:0]  queue_full,
  output logic              push_valid,
  output logic [HOME_W-1:0] push_home,
  output logic [LINE_W-1:0] push_line,
  output logic [ADDR_W-1:0] push_addr,
  output logic              push_full,
  output logic [TXN_W-1:0]  push_txn,
  input  logic              free_valid,
  input  logic [LINE_W-1:0] free_line,
  output logic              lines_all_free,

  // PULL READ
  input  logic              rd_valid,
  input  logic [LINE_W-1:0] rd_line,
  output logic [639:0]      rd_data,

  // MEMORY BIST
  input  dws_bist_t         bist,
  output logic [19:0]       bist_fail
);

  localparam int BANKS = 2;
  localparam int SLICES = 10;
  localparam int BANK_LINES = LINES / BANKS;

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // S3 ENCODE AND HASH
  logic [639:0]      line_codewords;
  logic [HOME_W-1:0] line_home;

  for (genvar i = 0; i < LINE_CODEWORDS; i++) begin : gen_encoder
    dws_ecc_enc u_encoder (
      .protected_bits ({s2_mask[8*i +: 8], s2_data[64*i +: 64]}),
      .codeword       (line_codewords[80*i +: 80])
    );
  end

  dws_hash u_hash (
    .line_addr (s2_line_addr),
    .home      (line_home)
  );

  // S3 REGISTER
  logic              s3_valid;
  logic [639:0]      s3_line;
  logic [ADDR_W-1:0] s3_line_addr;
  logic [HOME_W-1:0] s3_home;
  logic              s3_full;
  logic [TXN_W-1:0]  s3_txn;
  logic              advance;
  logic              s3_clk;

  assign advance = !front_stall;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  dws_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (advance & s2_valid),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_line <= line_codewords;
    s3_line_addr <= s2_line_addr;
    s3_home <= line_home;
    s3_full <= s2_full;
    s3_txn <= s2_txn;
  end

  // FREE LIST STATE
  // next_index is always the lowest free line of its bank, and the counts and the
  // bank preference are registered, so that the pick at S4 is a few gates deep.
  logic [BANK_LINES-1:0] free_vector [BANKS];
  logic [6:0]            next_index [BANKS];
  logic [7:0]            free_count [BANKS];
  logic                  has_free [BANKS];
  logic                  prefer_bank1;

  // S4 BANK PICK
  // A pull read takes its bank this cycle, so the write goes to the other one.
  logic write_bank;
  logic write;
  logic pop [BANKS];

  // The three stall cases are formed from registered state, and the read port only
  // selects among them, because front_stall reaches every stage of the front.
  logic home_full;
  logic stall_read_bank0;
  logic stall_read_bank1;
  logic stall_no_read;

  assign home_full = queue_full[s3_home];
  assign stall_read_bank0 = s3_valid & (home_full | !has_free[1]);
  assign stall_read_bank1 = s3_valid & (home_full | !has_free[0]);
  assign stall_no_read = s3_valid & (home_full | (!has_free[0] & !has_free[1]));

  assign write_bank = rd_valid ? !rd_line[7] : prefer_bank1;
  assign s4_stall = rd_valid ? (rd_line[7] ? stall_read_bank1 : stall_read_bank0) : stall_no_read;
  assign front_stall = s4_stall | (jop_valid & !jop_ready);
  assign write = s3_valid & !front_stall;
  assign pop[0] = write & !write_bank;
  assign pop[1] = write & write_bank;

  // PUSH TO HOME QUEUE
  assign push_valid = write;
  assign push_home = s3_home;
  assign push_line = {write_bank, next_index[write_bank]};
  assign push_addr = s3_line_addr;
  assign push_full = s3_full;
  assign push_txn = s3_txn;

  // FREE LIST UPDATE
  function automatic logic [6:0] lowest_index(input logic [BANK_LINES-1:0] vector);
    logic [BANK_LINES-1:0] any_level [8];
    logic [6:0]            index_level [8][BANK_LINES];
    any_level[0] = vector;
    for (int n = 0; n < BANK_LINES; n++) begin
      index_level[0][n] = '0;
    end
    for (int l = 1; l < 8; l++) begin
      any_level[l] = '0;
      for (int n = 0; n < BANK_LINES; n++) begin
        index_level[l][n] = '0;
      end
      for (int n = 0; n < (BANK_LINES >> l); n++) begin
        any_level[l][n] = any_level[l-1][2*n] | any_level[l-1][2*n+1];
        if (any_level[l-1][2*n]) begin
          index_level[l][n] = index_level[l-1][2*n];
        end else begin
          index_level[l][n] = index_level[l-1][2*n+1] | 7'(1 << (l - 1));
        end
      end
    end
    return any_level[7][0] ? index_level[7][0] : 7'd0;
  endfunction

  logic                  freed [BANKS];
  logic [BANK_LINES-1:0] freed_onehot;
  logic [BANK_LINES-1:0] taken_onehot [BANKS];
  logic [BANK_LINES-1:0] vector_next [BANKS];
  logic [6:0]            index_after_pop [BANKS];
  logic [6:0]            index_after_hold [BANKS];
  logic [7:0]            count_stay [BANKS];
  logic [7:0]            count_take [BANKS];

  always_comb begin
    for (int i = 0; i < BANK_LINES; i++) begin
      freed_onehot[i] = (free_line[6:0] == 7'(i));
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      freed[b] = free_valid & (free_line[7] == 1'(b));
      for (int i = 0; i < BANK_LINES; i++) begin
        taken_onehot[b][i] = (next_index[b] == 7'(i));
      end
      vector_next[b] = (free_vector[b] & ~({BANK_LINES{pop[b]}} & taken_onehot[b])) | ({BANK_LINES{freed[b]}} & freed_onehot);
      index_after_pop[b] = lowest_index((free_vector[b] & ~taken_onehot[b]) | ({BANK_LINES{freed[b]}} & freed_onehot));
      if (freed[b] & (!has_free[b] | (free_line[6:0] < next_index[b]))) begin
        index_after_hold[b] = free_line[6:0];
      end else begin
        index_after_hold[b] = next_index[b];
      end
      count_stay[b] = free_count[b] + 8'(freed[b]);
      count_take[b] = free_count[b] - 8'(!freed[b]);
    end
  end

  // Bank preference for the next cycle, one compare per possible pop.
  logic prefer_none;
  logic prefer_pop0;
  logic prefer_pop1;

  assign prefer_none = count_stay[1] > count_stay[0];
  assign prefer_pop0 = count_stay[1] > count_take[0];
  assign prefer_pop1 = count_take[1] > count_stay[0];

  for (genvar b = 0; b < BANKS; b++) begin : gen_free_list
    logic vector_clk;

    dws_clock_gate u_vector_gate (
      .clk     (clk),
      .en      (pop[b] | freed[b] | rst_q),
      .test_en (scan_en),
      .gclk    (vector_clk)
    );

    logic [BANK_LINES-1:0] vector_q;

    always_ff @(posedge vector_clk) begin
      if (rst_q) begin
        vector_q <= '1;
      end else begin
        vector_q <= vector_next[b];
      end
    end

    assign free_vector[b] = vector_q;

    logic [6:0] index_q;
    logic [7:0] count_q;
    logic       has_free_q;

    always_ff @(posedge vector_clk) begin
      if (rst_q) begin
        index_q <= '0;
        count_q <= 8'(BANK_LINES);
        has_free_q <= 1'b1;
      end else begin
        index_q <= pop[b] ? index_after_pop[b] : index_after_hold[b];
        count_q <= pop[b] ? count_take[b] : count_stay[b];
        has_free_q <= pop[b] ? (count_take[b] != 8'd0) : (count_stay[b] != 8'd0);
      end
    end

    assign next_index[b] = index_q;
    assign free_count[b] = count_q;
    assign has_free[b] = has_free_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      prefer_bank1 <= 1'b0;
      lines_all_free <= 1'b1;
    end else begin
      prefer_bank1 <= pop[0] ? prefer_pop0 : (pop[1] ? prefer_pop1 : prefer_none);
      lines_all_free <= (free_count[0] == 8'(BANK_LINES)) & (free_count[1] == 8'(BANK_LINES));
    end
  end

  // MACROS
  // Bank b slice s holds line bits [64s +: 64]. Chip enable only on a real access.
  logic         read_pending [BANKS];
  logic [63:0]  macro_rdata [BANKS][SLICES];
  logic [639:0] capture [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic       bank_read;
    logic       bank_write;
    logic [6:0] bank_addr;

    assign bank_read = rd_valid & (rd_line[7] == 1'(b));
    assign bank_write = write & (write_bank == 1'(b));
    assign bank_addr = bank_read ? rd_line[6:0] : next_index[b];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        read_pending[b] <= 1'b0;
      end else begin
        read_pending[b] <= bank_read;
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : gen_slice
      logic capture_clk;

      dws_sram_128x64 u_sram (
        .clk       (clk),
        .scan_en   (scan_en),
        .bist      (bist),
        .bist_fail (bist_fail[b*SLICES + s]),
        .ce        (bank_read | bank_write),
        .we        (bank_write),
        .addr      (bank_addr),
        .wdata     (s3_line[64*s +: 64]),
        .rdata     (macro_rdata[b][s])
      );

      // READ CAPTURE
      dws_clock_gate u_capture_gate (
        .clk     (clk),
        .en      (read_pending[b]),
        .test_en (scan_en),
        .gclk    (capture_clk)
      );

      logic [63:0] capture_q;

      always_ff @(posedge capture_clk) begin
        capture_q <= macro_rdata[b][s];
      end

      assign capture[b][64*s +: 64] = capture_q;
    end
  end

  // BANK SELECT FOR THE CAPTURED LINE
  logic read_bank_issue;
  logic read_bank_capture;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_bank_issue <= rd_line[7];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[0] | read_pending[1]) begin
      read_bank_capture <= read_bank_issue;
    end
  end

  assign rd_data = read_bank_capture ? capture[1] : capture[0];

endmodule
