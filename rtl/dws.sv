// Emmonsite-DWS top level: DMA write splitter with per-home trackers and a completion join.
module dws
  import dws_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         trst_n,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_be,
  input  logic [51:0]  in_addr,
  input  logic [12:0]  in_len,
  input  logic [7:0]   in_tag,
  input  logic [5:0]   in_stream,

  // COMPLETION
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_tag,
  output logic [5:0]   cpl_stream,
  output logic [1:0]   cpl_status,

  // FABRIC REQUEST
  output logic         fab_req_valid,
  output logic [3:0]   fab_req_home,
  output logic [45:0]  fab_req_addr,
  output logic [7:0]   fab_req_id,
  output logic         fab_req_full,
  input  logic         fab_req_credit,

  // FABRIC DATA
  output logic         fab_dat_valid,
  output logic [7:0]   fab_dat_id,
  output logic [511:0] fab_dat_data,
  output logic [63:0]  fab_dat_mask,
  output logic         fab_dat_poison,

  // FABRIC PULL
  input  logic         fab_pull_valid,
  input  logic [7:0]   fab_pull_id,
  output logic         fab_pull_ready,

  // FABRIC RESPONSE
  input  logic         fab_rsp_valid,
  input  logic [7:0]   fab_rsp_id,
  input  logic         fab_rsp_kind,
  output logic         fab_rsp_ready,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_err,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  // RESETS
  logic core_reset_request;
  logic rst_cfg;
  logic quiesce;
  logic core_rst;
  logic quarantine;
  logic port_quarantine;

  dws_reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_reset_request)
  );

  dws_reset_sync #(
    .STAGES(3)
  ) u_cfg_reset_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  dws_reset_ctrl u_reset_ctrl (
    .clk                (clk_core),
    .core_reset_request (core_reset_request),
    .quiesce            (quiesce),
    .core_rst           (core_rst),
    .quarantine         (quarantine),
    .port_quarantine    (port_quarantine)
  );

  logic rst_q;

  always_ff @(posedge clk_core) begin
    rst_q <= core_rst;
  end

  // CONTROL REGISTERS
  logic       enable;
  logic [5:0] credits_limit;
  logic [3:0] retry_limit;
  logic [5:0] credits_in_use;
  logic       idle;

  // TRANSACTION POOL
  logic             txn_avail;
  logic [TXN_W-1:0] txn_id;
  logic             txn_take;

  // INGRESS TO SLICER
  logic             i0_stall;
  logic             i0_valid;
  logic             i0_sop;
  logic             i0_eop;
  logic [511:0]     i0_data;
  logic [63:0]      i0_be;
  logic [51:0]      i0_addr;
  logic [7:0]       i0_tag;
  logic [5:0]       i0_stream;
  logic [TXN_W-1:0] i0_txn;

  dws_ingress u_ingress (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .quiesce    (quiesce),
    .quarantine (quarantine),
    .enable     (enable),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_data    (in_data),
    .in_be      (in_be),
    .in_addr    (in_addr),
    .in_len     (in_len),
    .in_tag     (in_tag),
    .in_stream  (in_stream),
    .txn_avail  (txn_avail),
    .txn_id     (txn_id),
    .txn_take   (txn_take),
    .stall      (i0_stall),
    .i0_valid   (i0_valid),
    .i0_sop     (i0_sop),
    .i0_eop     (i0_eop),
    .i0_data    (i0_data),
    .i0_be      (i0_be),
    .i0_addr    (i0_addr),
    .i0_tag     (i0_tag),
    .i0_stream  (i0_stream),
    .i0_txn     (i0_txn)
  );

  // SLICER
  logic              front_stall;
  logic              s2_valid;
  logic [511:0]      s2_data;
  logic [63:0]       s2_mask;
  logic              s2_full;
  logic [ADDR_W-1:0] s2_line_addr;
  logic [TXN_W-1:0]  s2_txn;
  logic              jop_valid;
  logic              jop_init;
  logic              jop_eop;
  logic [TXN_W-1:0]  jop_txn;
  logic [7:0]        jop_tag;
  logic [5:0]        jop_stream;
  logic [6:0]        jop_count;
  logic              jop_ready;

  dws_slicer u_slicer (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .front_stall  (front_stall),
    .i0_stall     (i0_stall),
    .i0_valid     (i0_valid),
    .i0_sop       (i0_sop),
    .i0_eop       (i0_eop),
    .i0_data      (i0_data),
    .i0_be        (i0_be),
    .i0_addr      (i0_addr),
    .i0_tag       (i0_tag),
    .i0_stream    (i0_stream),
    .i0_txn       (i0_txn),
    .s2_valid     (s2_valid),
    .s2_data      (s2_data),
    .s2_mask      (s2_mask),
    .s2_full      (s2_full),
    .s2_line_addr (s2_line_addr),
    .s2_txn       (s2_txn),
    .jop_valid    (jop_valid),
    .jop_init     (jop_init),
    .jop_eop      (jop_eop),
    .jop_txn      (jop_txn),
    .jop_tag      (jop_tag),
    .jop_stream   (jop_stream),
    .jop_count    (jop_count),
    .jop_ready    (jop_ready)
  );

  // BUFFER
  logic [HOMES-1:0]  queue_full;
  logic              push_valid;
  logic [HOME_W-1:0] push_home;
  logic [LINE_W-1:0] push_line;
  logic [ADDR_W-1:0] push_addr;
  logic              push_full;
  logic [TXN_W-1:0]  push_txn;
  logic              free_valid;
  logic [LINE_W-1:0] free_line;
  logic              lines_all_free;
  logic              rd_valid;
  logic [LINE_W-1:0] rd_line;
  logic [639:0]      rd_data;
  dws_bist_t         bist;
  logic [23:0]       bist_fail;

  dws_buffer u_buffer (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_data        (s2_data),
    .s2_mask        (s2_mask),
    .s2_full        (s2_full),
    .s2_line_addr   (s2_line_addr),
    .s2_txn         (s2_txn),
    .jop_valid      (jop_valid),
    .jop_ready      (jop_ready),
    .s4_stall       (),
    .front_stall    (front_stall),
    .queue_full     (queue_full),
    .push_valid     (push_valid),
    .push_home      (push_home),
    .push_line      (push_line),
    .push_addr      (push_addr),
    .push_full      (push_full),
    .push_txn       (push_txn),
    .free_valid     (free_valid),
    .free_line      (free_line),
    .lines_all_free (lines_all_free),
    .rd_valid       (rd_valid),
    .rd_line        (rd_line),
    .rd_data        (rd_data),
    .bist           (bist),
    .bist_fail      (bist_fail[19:0])
  );

  // TRACKER
  logic                                      rsp_free_valid;
  logic [HOME_W-1:0]                         rsp_free_home;
  logic [ENTRY_W-1:0]                        rsp_free_entry;
  logic                                      rsp_ready_valid;
  logic [HOME_W-1:0]                         rsp_ready_home;
  logic [ENTRY_W-1:0]                        rsp_ready_entry;
  logic                                      free_next_valid;
  logic [HOME_W-1:0]                         free_next_home;
  logic                                      grant_valid;
  logic [HOME_W-1:0]                         grant_home;
  logic [ENTRY_W-1:0]                        grant_entry;
  logic [HOMES*TRACKERS_PER_HOME-1:0]        entry_ready;
  logic [HOMES*TRACKERS_PER_HOME*ADDR_W-1:0] entry_addr;
  logic [HOMES*TRACKERS_PER_HOME*LINE_W-1:0] entry_line;
  logic [HOMES*TRACKERS_PER_HOME-1:0]        entry_full;

  dws_tracker u_tracker (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_home       (push_home),
    .push_line       (push_line),
    .push_addr       (push_addr),
    .push_full       (push_full),
    .queue_full      (queue_full),
    .rsp_free_valid  (rsp_free_valid),
    .rsp_free_home   (rsp_free_home),
    .rsp_free_entry  (rsp_free_entry),
    .rsp_ready_valid (rsp_ready_valid),
    .rsp_ready_home  (rsp_ready_home),
    .rsp_ready_entry (rsp_ready_entry),
    .free_next_valid (free_next_valid),
    .free_next_home  (free_next_home),
    .grant_valid     (grant_valid),
    .grant_home      (grant_home),
    .grant_entry     (grant_entry),
    .entry_ready     (entry_ready),
    .entry_addr      (entry_addr),
    .entry_line      (entry_line),
    .entry_full      (entry_full)
  );

  // REQUEST ARBITER
  logic               credit_return;
  logic               issue_valid;
  logic [LINE_W-1:0]  issue_line;
  logic [ENTRY_W-1:0] issue_entry;

  always_ff @(posedge clk_core) begin
    credit_return <= fab_req_credit;
  end

  dws_req_arb u_req_arb (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .quiesce        (quiesce),
    .quarantine     (port_quarantine),
    .credits_limit  (credits_limit),
    .credit_return  (credit_return),
    .entry_ready    (entry_ready),
    .entry_addr     (entry_addr),
    .entry_line     (entry_line),
    .entry_full     (entry_full),
    .grant_valid    (grant_valid),
    .grant_home     (grant_home),
    .grant_entry    (grant_entry),
    .issue_valid    (issue_valid),
    .issue_line     (issue_line),
    .issue_entry    (issue_entry),
    .fab_req_valid  (fab_req_valid),
    .fab_req_home   (fab_req_home),
    .fab_req_addr   (fab_req_addr),
    .fab_req_id     (fab_req_id),
    .fab_req_full   (fab_req_full),
    .credits_in_use (credits_in_use)
  );

  // EGRESS
  logic              pull_valid;
  logic [LINE_W-1:0] pull_line;
  logic              pull_ok;
  logic              data_err_valid;
  logic [LINE_W-1:0] data_err_line;
  logic              evt_corrected;
  logic              evt_uncorrectable;
  logic              evt_pull_protocol;

  dws_egress u_egress (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .quiesce           (quiesce),
    .quarantine        (port_quarantine),
    .fab_pull_valid    (fab_pull_valid),
    .fab_pull_id       (fab_pull_id),
    .fab_pull_ready    (fab_pull_ready),
    .fab_dat_valid     (fab_dat_valid),
    .fab_dat_id        (fab_dat_id),
    .fab_dat_data      (fab_dat_data),
    .fab_dat_mask      (fab_dat_mask),
    .fab_dat_poison    (fab_dat_poison),
    .rd_valid          (rd_valid),
    .rd_line           (rd_line),
    .rd_data           (rd_data),
    .pull_valid        (pull_valid),
    .pull_line         (pull_line),
    .pull_ok           (pull_ok),
    .data_err_valid    (data_err_valid),
    .data_err_line     (data_err_line),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_pull_protocol (evt_pull_protocol)
  );

  // RESPONSE PORT REGISTER
  logic              rsp_valid;
  logic [LINE_W-1:0] rsp_id;
  logic              rsp_kind;

  always_ff @(posedge clk_core) begin
    if (rst_q) begin
      fab_rsp_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      fab_rsp_ready <= !quiesce;
      rsp_valid <= fab_rsp_valid & fab_rsp_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fab_rsp_valid & fab_rsp_ready) begin
      rsp_id <= fab_rsp_id;
      rsp_kind <= fab_rsp_kind;
    end
  end

  // CHUNK TABLE
  logic             jrsp_valid;
  logic [TXN_W-1:0] jrsp_txn;
  logic             jrsp_failed;
  logic             jrsp_data_err;
  logic             jrsp_prot_err;
  logic             evt_protocol;
  logic             evt_retry;
  logic             evt_failed;

  dws_chunk_table u_chunk_table (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .quarantine      (port_quarantine),
    .retry_limit     (retry_limit),
    .push_valid      (push_valid),
    .push_line       (push_line),
    .push_home       (push_home),
    .push_txn        (push_txn),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_entry     (issue_entry),
    .pull_valid      (pull_valid),
    .pull_line       (pull_line),
    .pull_ok         (pull_ok),
    .data_err_valid  (data_err_valid),
    .data_err_line   (data_err_line),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_kind        (rsp_kind),
    .rsp_free_valid  (rsp_free_valid),
    .rsp_free_home   (rsp_free_home),
    .rsp_free_entry  (rsp_free_entry),
    .rsp_ready_valid (rsp_ready_valid),
    .rsp_ready_home  (rsp_ready_home),
    .rsp_ready_entry (rsp_ready_entry),
    .free_next_valid (free_next_valid),
    .free_next_home  (free_next_home),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .jrsp_valid      (jrsp_valid),
    .jrsp_txn        (jrsp_txn),
    .jrsp_failed     (jrsp_failed),
    .jrsp_data_err   (jrsp_data_err),
    .jrsp_prot_err   (jrsp_prot_err),
    .evt_protocol    (evt_protocol),
    .evt_retry       (evt_retry),
    .evt_failed      (evt_failed)
  );

  // JOIN
  logic evt_completion;
  logic txn_open;

  dws_join u_join (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .bist           (bist),
    .bist_fail      (bist_fail[23:20]),
    .txn_avail      (txn_avail),
    .txn_id         (txn_id),
    .txn_take       (txn_take),
    .jop_valid      (jop_valid),
    .jop_init       (jop_init),
    .jop_eop        (jop_eop),
    .jop_txn        (jop_txn),
    .jop_tag        (jop_tag),
    .jop_stream     (jop_stream),
    .jop_count      (jop_count),
    .jop_ready      (jop_ready),
    .jrsp_valid     (jrsp_valid),
    .jrsp_txn       (jrsp_txn),
    .jrsp_failed    (jrsp_failed),
    .jrsp_data_err  (jrsp_data_err),
    .jrsp_prot_err  (jrsp_prot_err),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .cpl_stream     (cpl_stream),
    .cpl_status     (cpl_status),
    .evt_completion (evt_completion),
    .txn_open       (txn_open)
  );

  // REGISTERS
  logic        access_req;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_err;

  assign idle = lines_all_free & !txn_open;

  dws_cfg_port u_cfg_port (
    .clk_cfg      (clk_cfg),
    .rst_cfg      (rst_cfg),
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

  dws_regs u_regs (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .access_req        (access_req),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_err        (access_err),
    .enable            (enable),
    .credits_limit     (credits_limit),
    .retry_limit       (retry_limit),
    .quarantine        (port_quarantine),
    .idle              (idle),
    .credits_in_use    (credits_in_use),
    .evt_protocol      (evt_protocol),
    .evt_pull_protocol (evt_pull_protocol),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_retry         (evt_retry),
    .evt_failed        (evt_failed),
    .evt_completion    (evt_completion)
  );

  // MEMORY BIST AND TAP
  logic        mbist_start;
  logic        mbist_done;
  logic [23:0] mbist_fail;

  dws_mbist u_mbist (
    .clk       (clk_core),
    .rst       (core_rst),
    .test_mode (test_mode),
    .start     (mbist_start),
    .bist      (bist),
    .bist_fail (bist_fail),
    .done      (mbist_done),
    .fail      (mbist_fail)
  );

  dws_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // SCAN
  // The chains are stitched after placement, so the scan outputs stay low here.
  assign scan_out = '0;

endmodule
