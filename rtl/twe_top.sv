// Walrus-TWE tree-walk engine
module twe_top (
  input  logic        clk,
  input  logic        rst_n,

  // Document stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // Scores
  output logic        score_valid,
  input  logic        score_ready,
  output logic [7:0]  score_tag,
  output logic [31:0] score_value,

  // Register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // Core reset
  logic         core_rst_n;

  // Receiver
  logic         st_valid;
  logic [4:0]   st_beat;
  logic [63:0]  st_data;
  logic         st_commit;
  logic [7:0]   st_tag;
  logic         fw_valid;
  logic [1:0]   fw_walker;
  logic [1:0]   fw_op;
  logic [10:0]  fw_addr;
  logic [63:0]  fw_data;
  logic         err_header;
  logic         err_truncated;
  logic         err_overlong;
  logic         forest_loaded;
  logic         rx_quiet;
  logic         drained;

  // Staging
  logic         rd_req;
  logic [3:0]   rd_row;
  logic         rd_grant;
  logic [127:0] rd_data;
  logic         doc_ready;
  logic [7:0]   doc_tag;
  logic         stage_free;
  logic         stage_empty;

  // Loader
  logic         alloc_valid;
  logic [3:0]   alloc_slot;
  logic [7:0]   alloc_tag;
  logic [3:0]   ld_valid;
  logic [1:0]   ld_op;
  logic [10:0]  ld_addr;
  logic [63:0]  ld_data;
  logic         doc_valid;
  logic [3:0]   doc_slot;
  logic         loader_busy;

  // Score unit
  logic [255:0] tag_busy;
  logic [15:0]  resident;
  logic         summed;
  logic         score_empty;
  logic         score_taken;

  // Registers
  logic         hold;
  logic         bist_start;
  logic [3:0]   ctl_threads;

  // Memory test at the top
  logic         stage_bist_active;
  logic         stage_bist_ce;
  logic         stage_bist_we;
  logic [7:0]   stage_bist_addr;
  logic [127:0] stage_bist_wdata;
  logic [255:0] stage_bist_rdata;
  logic         table_bist_active;
  logic         table_bist_ce;
  logic         table_bist_we;
  logic [7:0]   table_bist_addr;
  logic [31:0]  table_bist_wdata;
  logic [31:0]  table_bist_rdata;
  logic [1:0]   top_bist_done;
  logic [1:0]   top_bist_fail;

  // Walker links, walker k in lane k
  logic [3:0]   walker_rst_n;
  logic [3:0]   link_ld_valid;
  logic [1:0]   link_ld_op [4];
  logic [10:0]  link_ld_addr [4];
  logic [63:0]  link_ld_data [4];
  logic [3:0]   link_doc_valid;
  logic [3:0]   link_doc_slot [4];
  logic [3:0]   link_ctl_threads [4];
  logic [3:0]   link_bist_start;
  logic [3:0]   walker_ld_stall;
  logic [3:0]   walker_ps_valid;
  logic [3:0]   walker_ps_slot [4];
  logic [31:0]  walker_ps_value [4];
  logic [3:0]   walker_ctl_busy;
  logic [3:0]   walker_bist_done;
  logic [3:0]   walker_bist_fail;
  logic [3:0]   ld_stall;
  logic [3:0]   ps_valid;
  logic [15:0]  ps_slot;
  logic [127:0] ps_value;
  logic [3:0]   ctl_busy;
  logic [3:0]   bist_done;
  logic [3:0]   bist_fail;

  // Core reset
  twe_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // Hold forest headers until every accepted document is walked
  assign drained = stage_empty && !loader_busy && summed && (ctl_busy == 4'd0);

  // Document stream
  twe_stream_rx u_stream_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .hold          (hold),
    .stage_free    (stage_free),
    .drained       (drained),
    .tag_busy      (tag_busy),
    .st_valid      (st_valid),
    .st_beat       (st_beat),
    .st_data       (st_data),
    .st_commit     (st_commit),
    .st_tag        (st_tag),
    .fw_valid      (fw_valid),
    .fw_walker     (fw_walker),
    .fw_op         (fw_op),
    .fw_addr       (fw_addr),
    .fw_data       (fw_data),
    .err_header    (err_header),
    .err_truncated (err_truncated),
    .err_overlong  (err_overlong),
    .forest_loaded (forest_loaded),
    .quiet         (rx_quiet)
  );

  // Document staging
  twe_doc_stage u_doc_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .st_valid    (st_valid),
    .st_beat     (st_beat),
    .st_data     (st_data),
    .st_commit   (st_commit),
    .st_tag      (st_tag),
    .rd_req      (rd_req),
    .rd_row      (rd_row),
    .rd_grant    (rd_grant),
    .rd_data     (rd_data),
    .doc_ready   (doc_ready),
    .doc_tag     (doc_tag),
    .free        (stage_free),
    .empty       (stage_empty),
    .bist_active (stage_bist_active),
    .bist_ce     (stage_bist_ce),
    .bist_we     (stage_bist_we),
    .bist_addr   (stage_bist_addr),
    .bist_wdata  (stage_bist_wdata),
    .bist_rdata  (stage_bist_rdata)
  );

  // Loader
  twe_loader u_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fw_valid      (fw_valid),
    .fw_walker     (fw_walker),
    .fw_op         (fw_op),
    .fw_addr       (fw_addr),
    .fw_data       (fw_data),
    .doc_ready     (doc_ready),
    .doc_tag       (doc_tag),
    .rd_req        (rd_req),
    .rd_row        (rd_row),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .slot_resident (resident),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_tag     (alloc_tag),
    .ld_stall      (ld_stall != 4'd0),
    .ld_valid      (ld_valid),
    .ld_op         (ld_op),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .doc_valid     (doc_valid),
    .doc_slot      (doc_slot),
    .busy          (loader_busy)
  );

  // Score unit
  twe_score u_score (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .hold         (hold),
    .commit_valid (st_commit),
    .commit_tag   (st_tag),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_tag    (alloc_tag),
    .ps_valid     (ps_valid),
    .ps_slot      (ps_slot),
    .ps_value     (ps_value),
    .score_valid  (score_valid),
    .score_ready  (score_ready),
    .score_tag    (score_tag),
    .score_value  (score_value),
    .tag_busy     (tag_busy),
    .resident     (resident),
    .summed       (summed),
    .empty        (score_empty),
    .taken        (score_taken),
    .bist_active  (table_bist_active),
    .bist_ce      (table_bist_ce),
    .bist_we      (table_bist_we),
    .bist_addr    (table_bist_addr),
    .bist_wdata   (table_bist_wdata),
    .bist_rdata   (table_bist_rdata)
  );

  // Register port
  twe_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .rx_quiet         (rx_quiet),
    .stage_empty      (stage_empty),
    .loader_busy      (loader_busy),
    .score_empty      (score_empty),
    .walker_busy      (ctl_busy != 4'd0),
    .err_header       (err_header),
    .err_truncated    (err_truncated),
    .err_overlong     (err_overlong),
    .forest_loaded    (forest_loaded),
    .score_taken      (score_taken),
    .top_bist_done    (top_bist_done),
    .top_bist_fail    (top_bist_fail),
    .walker_bist_done (bist_done),
    .walker_bist_fail (bist_fail),
    .bist_start       (bist_start),
    .hold             (hold),
    .ctl_threads      (ctl_threads)
  );

  // Memory test of the staging memories
  twe_mbist #(.RAMS(2), .WIDTH(128)) u_mbist_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .active    (stage_bist_active),
    .ram_ce    (stage_bist_ce),
    .ram_we    (stage_bist_we),
    .ram_addr  (stage_bist_addr),
    .ram_wdata (stage_bist_wdata),
    .ram_rdata (stage_bist_rdata),
    .done      (top_bist_done[0]),
    .fail      (top_bist_fail[0]),
    .fail_ram  ()
  );

  // Memory test of the score table
  twe_mbist #(.RAMS(1), .WIDTH(32)) u_mbist_table (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .active    (table_bist_active),
    .ram_ce    (table_bist_ce),
    .ram_we    (table_bist_we),
    .ram_addr  (table_bist_addr),
    .ram_wdata (table_bist_wdata),
    .ram_rdata (table_bist_rdata),
    .done      (top_bist_done[1]),
    .fail      (top_bist_fail[1]),
    .fail_ram  ()
  );

  // Walkers and their link stages
  for (genvar k = 0; k < 4; k++) begin : g_link
    twe_top_link u_link (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .ld_valid_in    (ld_valid[k]),
      .ld_op_in       (ld_op),
      .ld_addr_in     (ld_addr),
      .ld_data_in     (ld_data),
      .doc_valid_in   (doc_valid),
      .doc_slot_in    (doc_slot),
      .ctl_threads_in (ctl_threads),
      .bist_start_in  (bist_start),
      .walker_rst_n   (walker_rst_n[k]),
      .ld_valid       (link_ld_valid[k]),
      .ld_op          (link_ld_op[k]),
      .ld_addr        (link_ld_addr[k]),
      .ld_data        (link_ld_data[k]),
      .doc_valid      (link_doc_valid[k]),
      .doc_slot       (link_doc_slot[k]),
      .ctl_threads    (link_ctl_threads[k]),
      .bist_start     (link_bist_start[k]),
      .ld_stall_in    (walker_ld_stall[k]),
      .ps_valid_in    (walker_ps_valid[k]),
      .ps_slot_in     (walker_ps_slot[k]),
      .ps_value_in    (walker_ps_value[k]),
      .ctl_busy_in    (walker_ctl_busy[k]),
      .bist_done_in   (walker_bist_done[k]),
      .bist_fail_in   (walker_bist_fail[k]),
      .ld_stall       (ld_stall[k]),
      .ps_valid       (ps_valid[k]),
      .ps_slot        (ps_slot[4*k +: 4]),
      .ps_value       (ps_value[32*k +: 32]),
      .ctl_busy       (ctl_busy[k]),
      .bist_done      (bist_done[k]),
      .bist_fail      (bist_fail[k])
    );
  end

  twe_walker u_walker0 (
    .clk         (clk),
    .rst_n       (walker_rst_n[0]),
    .ld_valid    (link_ld_valid[0]),
    .ld_op       (link_ld_op[0]),
    .ld_addr     (link_ld_addr[0]),
    .ld_data     (link_ld_data[0]),
    .ld_stall    (walker_ld_stall[0]),
    .doc_valid   (link_doc_valid[0]),
    .doc_slot    (link_doc_slot[0]),
    .ps_valid    (walker_ps_valid[0]),
    .ps_slot     (walker_ps_slot[0]),
    .ps_value    (walker_ps_value[0]),
    .ctl_threads (link_ctl_threads[0]),
    .ctl_busy    (walker_ctl_busy[0]),
    .bist_start  (link_bist_start[0]),
    .bist_done   (walker_bist_done[0]),
    .bist_fail   (walker_bist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  twe_walker u_walker1 (
    .clk         (clk),
    .rst_n       (walker_rst_n[1]),
    .ld_valid    (link_ld_valid[1]),
    .ld_op       (link_ld_op[1]),
    .ld_addr     (link_ld_addr[1]),
    .ld_data     (link_ld_data[1]),
    .ld_stall    (walker_ld_stall[1]),
    .doc_valid   (link_doc_valid[1]),
    .doc_slot    (link_doc_slot[1]),
    .ps_valid    (walker_ps_valid[1]),
    .ps_slot     (walker_ps_slot[1]),
    .ps_value    (walker_ps_value[1]),
    .ctl_threads (link_ctl_threads[1]),
    .ctl_busy    (walker_ctl_busy[1]),
    .bist_start  (link_bist_start[1]),
    .bist_done   (walker_bist_done[1]),
    .bist_fail   (walker_bist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  twe_walker u_walker2 (
    .clk         (clk),
    .rst_n       (walker_rst_n[2]),
    .ld_valid    (link_ld_valid[2]),
    .ld_op       (link_ld_op[2]),
    .ld_addr     (link_ld_addr[2]),
    .ld_data     (link_ld_data[2]),
    .ld_stall    (walker_ld_stall[2]),
    .doc_valid   (link_doc_valid[2]),
    .doc_slot    (link_doc_slot[2]),
    .ps_valid    (walker_ps_valid[2]),
    .ps_slot     (walker_ps_slot[2]),
    .ps_value    (walker_ps_value[2]),
    .ctl_threads (link_ctl_threads[2]),
    .ctl_busy    (walker_ctl_busy[2]),
    .bist_start  (link_bist_start[2]),
    .bist_done   (walker_bist_done[2]),
    .bist_fail   (walker_bist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  twe_walker u_walker3 (
    .clk         (clk),
    .rst_n       (walker_rst_n[3]),
    .ld_valid    (link_ld_valid[3]),
    .ld_op       (link_ld_op[3]),
    .ld_addr     (link_ld_addr[3]),
    .ld_data     (link_ld_data[3]),
    .ld_stall    (walker_ld_stall[3]),
    .doc_valid   (link_doc_valid[3]),
    .doc_slot    (link_doc_slot[3]),
    .ps_valid    (walker_ps_valid[3]),
    .ps_slot     (walker_ps_slot[3]),
    .ps_value    (walker_ps_value[3]),
    .ctl_threads (link_ctl_threads[3]),
    .ctl_busy    (walker_ctl_busy[3]),
    .bist_start  (link_bist_start[3]),
    .bist_done   (walker_bist_done[3]),
    .bist_fail   (walker_bist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Tie the top chains until scan is stitched
  assign scan_out[19:16] = 4'd0;

endmodule
