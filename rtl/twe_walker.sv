// Walker partition
module twe_walker #(
  parameter int THREADS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ld_valid,
  input  logic [1:0]  ld_op,
  input  logic [10:0] ld_addr,
  input  logic [63:0] ld_data,
  output logic        ld_stall,
  input  logic        doc_valid,
  input  logic [3:0]  doc_slot,
  output logic        ps_valid,
  output logic [3:0]  ps_slot,
  output logic [31:0] ps_value,
  input  logic [3:0]  ctl_threads,
  output logic        ctl_busy,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam logic [1:0] OP_FEATURE = 2'd0;
  localparam logic [1:0] OP_NODE = 2'd1;
  localparam logic [1:0] OP_ROOT = 2'd2;
  localparam logic [1:0] OP_TREES = 2'd3;

  // Tie off scan, stitched after placement
  assign scan_out = 4'd0;

  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);

  // Pipeline the reset
  logic reset_stage1;
  logic reset;

  always_ff @(posedge clk) begin
    reset_stage1 <= !rst_n;
    reset <= reset_stage1;
  end

  // Register the inputs
  logic        ld_valid_q;
  logic [1:0]  ld_op_q;
  logic [10:0] ld_addr_q;
  logic [63:0] ld_data_q;
  logic        doc_valid_q;
  logic [3:0]  doc_slot_q;
  logic [3:0]  ctl_threads_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ld_valid_q <= 1'b0;
      doc_valid_q <= 1'b0;
      ctl_threads_q <= 4'd0;
      bist_start_q <= 1'b0;
    end
    else begin
      ld_valid_q <= ld_valid;
      doc_valid_q <= doc_valid;
      ctl_threads_q <= ctl_threads;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    ld_op_q <= ld_op;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
    doc_slot_q <= doc_slot;
  end

  // Decode load words
  logic       node_write;
  logic       root_write;
  logic       feature_push;
  logic       feature_push_bank;
  logic [7:0] feature_push_row;
  logic [6:0] tree_count;

  assign node_write = ld_valid_q && (ld_op_q == OP_NODE);
  assign root_write = ld_valid_q && (ld_op_q == OP_ROOT);
  assign feature_push = ld_valid_q && (ld_op_q == OP_FEATURE);
  assign feature_push_bank = ld_addr_q[0] ^ ld_addr_q[5];
  assign feature_push_row = {ld_addr_q[8:5], ld_addr_q[4:1]};

  always_ff @(posedge clk) begin
    if (reset || bist_start_q) begin
      tree_count <= 7'd0;
    end
    else if (ld_valid_q && (ld_op_q == OP_TREES)) begin
      tree_count <= ld_data_q[6:0];
    end
  end

  // Run the memory test
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [639:0] bist_rdata;
  logic [9:0]  unused_fail_ram;

  twe_mbist #(
    .RAMS  (10),
    .WIDTH (64)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (!reset),
    .start     (bist_start_q),
    .active    (bist_active),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_addr),
    .ram_wdata (bist_wdata),
    .ram_rdata (bist_rdata),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_ram  (unused_fail_ram)
  );

  // Issue thread steps
  logic        issue_valid;
  logic [3:0]  issue_slot;
  logic [2:0]  issue_offset;
  logic [7:0]  bank_row [8];
  logic        threads_active;
  logic [15:0] slot_waiting;
  logic [15:0] slot_dispatched;
  logic        bubble;
  logic        wb_is_node;
  logic [10:0] wb_addr;

  twe_walker_threads #(
    .THREADS (THREADS)
  ) u_threads (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .ctl_threads     (ctl_threads_q),
    .bubble          (bubble),
    .root_write      (root_write),
    .root_index      (ld_addr_q[5:0]),
    .root_addr       (ld_data_q[10:0]),
    .tree_count      (tree_count),
    .slot_waiting    (slot_waiting),
    .slot_dispatched (slot_dispatched),
    .wb_is_node      (wb_is_node),
    .wb_addr         (wb_addr),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_offset    (issue_offset),
    .bank_row        (bank_row),
    .threads_active  (threads_active)
  );

  // Read and load node banks
  logic [63:0] node_rdata [8];

  for (genvar b = 0; b < 8; b++) begin : g_node
    logic write_here;

    assign write_here = node_write && (ld_addr_q[2:0] == 3'(b));

    twe_sram_256x64 u_bank (
      .clk         (clk),
      .ce          (issue_valid || write_here),
      .we          (write_here),
      .addr        (write_here ? ld_addr_q[10:3] : bank_row[b]),
      .wdata       (ld_data_q),
      .rdata       (node_rdata[b]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    assign bist_rdata[64*b +: 64] = node_rdata[b];
  end

  // Walk one step
  logic        feature_read;
  logic        feature_bank;
  logic [7:0]  feature_row;
  logic [63:0] feature_rdata [2];
  logic        leaf_valid;
  logic [3:0]  leaf_slot;
  logic [31:0] leaf_score;

  twe_walker_step u_step (
    .clk           (clk),
    .reset         (reset),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_offset  (issue_offset),
    .node_rdata    (node_rdata),
    .feature_read  (feature_read),
    .feature_bank  (feature_bank),
    .feature_row   (feature_row),
    .feature_rdata (feature_rdata),
    .wb_is_node    (wb_is_node),
    .wb_addr       (wb_addr),
    .leaf_valid    (leaf_valid),
    .leaf_slot     (leaf_slot),
    .leaf_score    (leaf_score)
  );

  // Refill and read feature banks
  logic [1:0] refill_empty;
  logic [1:0] refill_stall;
  logic [1:0] refill_bubble;

  for (genvar k = 0; k < 2; k++) begin : g_feature
    logic        pipe_read;
    logic        refill_write;
    logic [7:0]  refill_row;
    logic [63:0] refill_data;

    assign pipe_read = feature_read && (feature_bank == 1'(k));

    twe_walker_refill u_refill (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .push       (feature_push && (feature_push_bank == 1'(k))),
      .push_row   (feature_push_row),
      .push_data  (ld_data_q),
      .bank_busy  (pipe_read),
      .write      (refill_write),
      .write_row  (refill_row),
      .write_data (refill_data),
      .empty      (refill_empty[k]),
      .stall      (refill_stall[k]),
      .bubble     (refill_bubble[k])
    );

    twe_sram_256x64 u_bank (
      .clk         (clk),
      .ce          (pipe_read || !refill_empty[k]),
      .we          (refill_write),
      .addr        (pipe_read ? feature_row : refill_row),
      .wdata       (refill_data),
      .rdata       (feature_rdata[k]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    assign bist_rdata[64*(8+k) +: 64] = feature_rdata[k];
  end

  assign bubble = refill_bubble != 2'b00;

  // Hold a slot ready until both refill buffers drain
  logic       pending_valid;
  logic [3:0] pending_slot;
  logic       ready_set;
  logic       pending_next;

  assign ready_set = pending_valid && (refill_empty == 2'b11);
  assign pending_next = doc_valid_q || (pending_valid && !ready_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end
    else begin
      pending_valid <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (doc_valid_q) begin
      pending_slot <= doc_slot_q;
    end
  end

  // Hold the checks until a reset has acted
  // Gate-level runs start every register at random, so the walker may look
  // out of reset for the first cycles.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      one_pending: assert (!(doc_valid_q && pending_valid));
    end
  end

  // Track slots and partial sums
  logic slots_busy;

  twe_walker_slots u_slots (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .tree_count      (tree_count),
    .ready_set       (ready_set),
    .ready_slot      (pending_slot),
    .slot_dispatched (slot_dispatched),
    .leaf_valid      (leaf_valid),
    .leaf_slot       (leaf_slot),
    .leaf_score      (leaf_score),
    .slot_waiting    (slot_waiting),
    .slots_busy      (slots_busy),
    .ps_valid        (ps_valid),
    .ps_slot         (ps_slot),
    .ps_value        (ps_value)
  );

  // Register status outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      ld_stall <= 1'b0;
      ctl_busy <= 1'b0;
    end
    else begin
      ld_stall <= (refill_stall != 2'b00) || pending_next;
      ctl_busy <= slots_busy || pending_valid || threads_active || feature_push || (refill_empty != 2'b11);
    end
  end

endmodule
