// Walker thread contexts and dispatch
module twe_walker_threads #(
  parameter int THREADS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [3:0]  ctl_threads,
  input  logic        bubble,
  input  logic        root_write,
  input  logic [5:0]  root_index,
  input  logic [10:0] root_addr,
  input  logic [6:0]  tree_count,
  input  logic [15:0] slot_waiting,
  output logic [15:0] slot_dispatched,
  input  logic        wb_is_node,
  input  logic [10:0] wb_addr,
  output logic        issue_valid,
  output logic [3:0]  issue_slot,
  output logic [2:0]  issue_offset,
  output logic [7:0]  bank_row [8],
  output logic        threads_active
);

  localparam int HALF = THREADS / 2;
  localparam int THREAD_BITS = $clog2(THREADS);
  localparam int LOOP = 6;

  typedef struct packed {
    logic [2:0] slot_index;
    logic [7:0] row0;
    logic [7:0] row1;
    logic [2:0] offset;
    logic [6:0] row0_banks;
  } context_t;

  logic [THREADS-1:0] active;
  logic [THREADS-1:0] in_flight;
  logic [THREADS-1:0] enabled;
  context_t           context_q [THREADS];

  logic [THREADS-1:0] priority_mask;
  logic [THREADS-1:0] priority_next;
  logic [THREADS-1:0] grant;
  logic               grant_any;
  logic [THREADS-1:0] issue_grant;
  logic [THREADS-1:0] in_flight_next;
  logic [THREAD_BITS-1:0] grant_index;
  context_t           issue_context;

  logic [LOOP-2:0]        tag_valid;
  logic [THREAD_BITS-1:0] tag_thread [LOOP-1];
  logic                   wb_valid;
  logic [THREAD_BITS-1:0] wb_thread;
  logic [THREADS-1:0]     wb_hit;
  logic                   wb_group;
  logic [25:0]            wb_rows;

  logic [1:0]         job_valid;
  context_t           job [2];
  logic [1:0]         job_taken;
  logic [THREADS-1:0] load_job;
  logic [THREADS-1:0] active_next;
  logic [HALF-1:0]    pick [2];

  // Limit contexts per group
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= '0;
    end
    else begin
      for (int t = 0; t < THREADS; t++) begin
        enabled[t] <= (ctl_threads == 4'd0) || ((t % HALF) < int'(ctl_threads));
      end
    end
  end

  // Pick the first eligible thread above the last grant, else the first one
  function automatic logic [THREADS-1:0] arbitrate(input logic [THREADS-1:0] eligible, input logic [THREADS-1:0] mask);
    logic [THREADS-1:0] masked;
    logic [THREADS-1:0] first_low;
    logic [THREADS-1:0] first_high;
    masked = eligible & mask;
    first_low = eligible & ~(eligible - THREADS'(1));
    first_high = masked & ~(masked - THREADS'(1));
    return (masked != '0) ? first_high : first_low;
  endfunction

  // Issue from the registered grant
  // A refill bubble only withholds the issue. The grant and the bank rows do not wait for it.
  assign issue_valid = grant_any && !bubble;
  assign issue_grant = issue_valid ? grant : '0;

  always_comb begin
    grant_index = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (grant[t]) begin
        grant_index = grant_index | THREAD_BITS'(t);
      end
    end
  end

  always_comb begin
    priority_next = priority_mask;
    if (issue_valid) begin
      for (int t = 0; t < THREADS; t++) begin
        priority_next[t] = (grant & ((THREADS'(1) << t) - THREADS'(1))) != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end
    else begin
      priority_mask <= priority_next;
    end
  end

  // Select the granted context
  always_comb begin
    issue_context = '0;
    for (int t = 0; t < THREADS; t++) begin
      issue_context = issue_context | (grant[t] ? context_q[t] : '0);
    end
  end

  assign issue_slot = {issue_context.slot_index, grant_index >= THREAD_BITS'(HALF)};
  assign issue_offset = issue_context.offset;

  // Form the eight bank rows
  // The context holds which banks take the first row, so no offset decode sits between the grant and the banks.
  // Bank 7 always takes the first row, because the record offset is at most 7, so it has no select bit.
  for (genvar b = 0; b < 7; b++) begin : g_row
    assign bank_row[b] = issue_context.row0_banks[b] ? issue_context.row0 : issue_context.row1;
  end

  assign bank_row[7] = issue_context.row0;

  // Carry thread tags to write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end
    else begin
      tag_valid <= {tag_valid[LOOP-3:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_thread[0] <= grant_index;
    for (int s = 1; s < LOOP - 1; s++) begin
      tag_thread[s] <= tag_thread[s-1];
    end
  end

  assign wb_valid = tag_valid[LOOP-2];
  assign wb_thread = tag_thread[LOOP-2];
  assign wb_group = wb_thread >= THREAD_BITS'(HALF);
  assign wb_rows = {wb_addr[10:3], wb_addr[10:3] + 8'd1, wb_addr[2:0], 7'(8'hff << wb_addr[2:0])};

  for (genvar t = 0; t < THREADS; t++) begin : g_hit
    assign wb_hit[t] = wb_valid && (wb_thread == THREAD_BITS'(t));
  end

  // Find one free thread per group
  for (genvar g = 0; g < 2; g++) begin : g_free
    logic [HALF-1:0] free;

    for (genvar i = 0; i < HALF; i++) begin : g_thread
      assign free[i] = !active[g*HALF + i] && enabled[g*HALF + i];
    end

    assign pick[g] = free & ~(free - HALF'(1));
  end

  // Settle the threads for both write-back outcomes
  // Whether the step ends at a node or a leaf is known late in the cycle. Job hand-out, thread state and the next grant
  // are formed for both outcomes and selected by it last.
  logic [THREADS-1:0] load_if [2];
  logic [THREADS-1:0] active_if [2];
  logic [THREADS-1:0] grant_if [2];
  logic [1:0]         grant_any_if;
  logic [1:0]         job_taken_if [2];

  for (genvar n = 0; n < 2; n++) begin : g_outcome
    logic               leaf;
    logic [1:0]         takes_job;
    logic [THREADS-1:0] eligible_next;

    assign leaf = wb_valid && (n == 0);

    // Hand jobs to finishing threads first, then to one free thread
    for (genvar g = 0; g < 2; g++) begin : g_group
      assign takes_job[g] = leaf && (wb_group == 1'(g)) && job_valid[g] && enabled[wb_thread];
      assign job_taken_if[n][g] = job_valid[g] && (takes_job[g] || (pick[g] != '0));

      for (genvar i = 0; i < HALF; i++) begin : g_thread
        localparam int T = g*HALF + i;

        assign load_if[n][T] = (wb_hit[T] && leaf && job_valid[g] && enabled[T]) || (job_valid[g] && !takes_job[g] && pick[g][i]);
        assign active_if[n][T] = load_if[n][T] || (active[T] && !(wb_hit[T] && leaf));
      end
    end

    assign eligible_next = active_if[n] & ~in_flight_next;
    assign grant_if[n] = arbitrate(eligible_next, priority_next);
    assign grant_any_if[n] = eligible_next != '0;
  end

  assign load_job = wb_is_node ? load_if[1] : load_if[0];
  assign active_next = wb_is_node ? active_if[1] : active_if[0];
  assign job_taken = wb_is_node ? job_taken_if[1] : job_taken_if[0];

  for (genvar t = 0; t < THREADS; t++) begin : g_in_flight
    assign in_flight_next[t] = issue_grant[t] || (in_flight[t] && !wb_hit[t]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      grant_any <= 1'b0;
      active <= '0;
      in_flight <= '0;
    end
    else begin
      grant <= wb_is_node ? grant_if[1] : grant_if[0];
      grant_any <= wb_is_node ? grant_any_if[1] : grant_any_if[0];
      active <= active_next;
      in_flight <= in_flight_next;
    end
  end

  // Update contexts
  for (genvar t = 0; t < THREADS; t++) begin : g_context
    localparam int G = (t >= HALF) ? 1 : 0;
    logic     context_clk;
    logic     node_step;
    context_t context_d;
    context_t context_reg;

    assign node_step = wb_hit[t] && wb_is_node;

    twe_clock_gate u_context_gate (
      .clk          (clk),
      .enable       (node_step || load_job[t]),
      .test_enable  (test_mode),
      .reset_active (reset),
      .gated_clk    (context_clk)
    );

    assign context_d = load_job[t] ? job[G] : {context_reg.slot_index, wb_rows};

    always_ff @(posedge context_clk) begin
      context_reg <= context_d;
    end

    assign context_q[t] = context_reg;
  end

  assign threads_active = (active != '0);

  // Store roots, one clock gate each
  logic [10:0] root [64];

  for (genvar r = 0; r < 64; r++) begin : g_root
    logic        root_clk;
    logic [10:0] root_q;

    twe_clock_gate u_root_gate (
      .clk          (clk),
      .enable       (root_write && (root_index == 6'(r))),
      .test_enable  (test_mode),
      .reset_active (reset),
      .gated_clk    (root_clk)
    );

    always_ff @(posedge root_clk) begin
      root_q <= root_addr;
    end

    assign root[r] = root_q;
  end

  // Dispatch jobs, one cursor per parity
  for (genvar g = 0; g < 2; g++) begin : g_cursor
    logic [7:0]  waiting;
    logic        cursor_valid;
    logic [2:0]  cursor_index;
    logic [5:0]  cursor_tree;
    logic        fill;
    logic        last_tree;
    logic [7:0]  candidates;
    logic [7:0]  rotated;
    logic        found;
    logic [2:0]  found_index;
    logic [2:0]  search_start;
    logic [10:0] root_now;

    for (genvar i = 0; i < 8; i++) begin : g_waiting
      assign waiting[i] = slot_waiting[2*i + g];
    end

    assign fill = cursor_valid && (!job_valid[g] || job_taken[g]);
    assign last_tree = (7'(cursor_tree) + 7'd1) == tree_count;
    assign root_now = root[cursor_tree];

    // Find the next waiting slot
    always_comb begin
      candidates = waiting;
      if (cursor_valid) begin
        candidates[cursor_index] = 1'b0;
      end
    end

    assign search_start = cursor_index + 3'd1;
    assign rotated = (candidates >> search_start) | (candidates << (4'd8 - {1'b0, search_start}));

    always_comb begin
      found = 1'b0;
      found_index = '0;
      for (int i = 7; i >= 0; i--) begin
        if (rotated[i]) begin
          found = 1'b1;
          found_index = search_start + 3'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        cursor_valid <= 1'b0;
        cursor_index <= 3'd7;
        cursor_tree <= 6'd0;
        job_valid[g] <= 1'b0;
      end
      else begin
        if (fill) begin
          job_valid[g] <= 1'b1;
          if (last_tree) begin
            cursor_valid <= found;
            cursor_index <= found ? found_index : cursor_index;
            cursor_tree <= 6'd0;
          end
          else begin
            cursor_tree <= cursor_tree + 6'd1;
          end
        end
        else begin
          if (job_taken[g]) begin
            job_valid[g] <= 1'b0;
          end
          if (!cursor_valid && found) begin
            cursor_valid <= 1'b1;
            cursor_index <= found_index;
            cursor_tree <= 6'd0;
          end
        end
      end
    end

    // Prefetch the next job
    context_t job_reg;

    always_ff @(posedge clk) begin
      if (fill) begin
        job_reg.slot_index <= cursor_index;
        job_reg.row0 <= root_now[10:3];
        job_reg.row1 <= root_now[10:3] + 8'd1;
        job_reg.offset <= root_now[2:0];
        job_reg.row0_banks <= 7'(8'hff << root_now[2:0]);
      end
    end

    assign job[g] = job_reg;

    for (genvar i = 0; i < 8; i++) begin : g_dispatched
      assign slot_dispatched[2*i + g] = fill && last_tree && (cursor_index == 3'(i));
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

  // Check the loop bound
  // A thread in flight must sit in one of the five stages after issue. The pipeline never stalls, so the thread is eligible again six cycles after its issue.
  logic [THREADS-1:0] in_pipeline;

  always_comb begin
    in_pipeline = '0;
    for (int s = 0; s < LOOP - 1; s++) begin
      if (tag_valid[s]) begin
        in_pipeline[tag_thread[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      loop_bound: assert ((in_flight & ~in_pipeline) == '0);
    end
  end

  // Check the registered grant against the thread state
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      grant_current: assert (grant == arbitrate(active & ~in_flight, priority_mask));
    end
  end

endmodule
