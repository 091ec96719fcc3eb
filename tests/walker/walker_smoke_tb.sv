// Walker smoke test
module walker_smoke_tb #(
  parameter int THREADS = 16
);

  localparam int TREES = 12;
  localparam int ROUNDS = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ld_valid = 1'b0;
  logic [1:0]  ld_op = '0;
  logic [10:0] ld_addr = '0;
  logic [63:0] ld_data = '0;
  logic        ld_stall;
  logic        doc_valid = 1'b0;
  logic [3:0]  doc_slot = '0;
  logic        ps_valid;
  logic [3:0]  ps_slot;
  logic [31:0] ps_value;
  logic [3:0]  ctl_threads = '0;
  logic        ctl_busy;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  scan_out;

  always #5 clk = ~clk;

  twe_walker #(.THREADS(THREADS)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld_valid    (ld_valid),
    .ld_op       (ld_op),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .ld_stall    (ld_stall),
    .doc_valid   (doc_valid),
    .doc_slot    (doc_slot),
    .ps_valid    (ps_valid),
    .ps_slot     (ps_slot),
    .ps_value    (ps_value),
    .ctl_threads (ctl_threads),
    .ctl_busy    (ctl_busy),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // Hold the reference forest and documents
  logic [63:0] slots [2048];
  logic [10:0] roots [64];
  logic [15:0] features [16][128];
  logic [31:0] expected [16];
  int          tree_steps;
  int          next_free;
  int          errors = 0;
  int          received = 0;
  int          total_steps = 0;
  logic [15:0] slot_busy = '0;
  bit          full_trees = 1'b0;
  int          cycle = 0;
  int          last_ps_cycle;

  function automatic int record_size(input int count, input logic [15:0] bitmap);
    int leaves;
    leaves = 0;
    for (int c = 0; c <= count; c++) begin
      leaves += bitmap[c] ? 0 : 1;
    end
    return 1 + (count + 2) / 4 + (leaves + 1) / 2;
  endfunction

  function automatic logic [15:0] pick_bitmap(input int count, input int depth_left);
    logic [15:0] bitmap;
    bitmap = '0;
    if (depth_left > 1) begin
      for (int c = 0; c <= count; c++) begin
        bitmap[c] = full_trees || (($urandom % 3) != 0);
      end
    end
    return bitmap;
  endfunction

  // Place one node record and, below it, its children
  function automatic void place(input int addr, input int depth_left, input int count, input logic [15:0] bitmap);
    logic [15:0] thresholds [15];
    int          child_count [16];
    logic [15:0] child_bitmap [16];
    int          stride;
    int          base;
    int          stored;
    int          leaf;
    int          first_leaf_slot;
    logic [63:0] header;

    thresholds[0] = 16'(($urandom % 8) * 1000);
    for (int k = 1; k < count; k++) begin
      thresholds[k] = thresholds[k-1] + 16'(($urandom % 3) * 1000);
    end

    stride = 0;
    for (int c = 0; c <= count; c++) begin
      if (bitmap[c]) begin
        child_count[c] = full_trees ? 1 : 1 + $urandom % (($urandom % 8 == 0) ? 15 : 2);
        child_bitmap[c] = pick_bitmap(child_count[c], depth_left - 1);
        while (record_size(child_count[c], child_bitmap[c]) > 8) begin
          child_count[c] = child_count[c] - 1;
          child_bitmap[c][child_count[c] + 1] = 1'b0;
        end
        stride = (record_size(child_count[c], child_bitmap[c]) - 1 > stride) ? record_size(child_count[c], child_bitmap[c]) - 1 : stride;
      end
    end
    if (!full_trees && stride < 7 && ($urandom % 4) == 0) begin
      stride = stride + 1;
    end

    base = next_free % 2048;
    stored = 0;
    for (int c = 0; c <= count; c++) begin
      stored += bitmap[c] ? 1 : 0;
    end
    next_free = next_free + stored * (stride + 1);

    header = '0;
    header[6:0] = 7'($urandom % 128);
    header[11:8] = 4'(count);
    header[14:12] = 3'(stride);
    header[31:16] = bitmap;
    header[42:32] = 11'(base);
    header[63:48] = thresholds[0];
    slots[addr % 2048] = header;

    first_leaf_slot = 1 + (count + 2) / 4;
    for (int s = 1; s < 8; s++) begin
      slots[(addr + s) % 2048] = '0;
    end
    for (int k = 1; k < count; k++) begin
      slots[(addr + 1 + (k - 1) / 4) % 2048][16*((k-1)%4) +: 16] = thresholds[k];
    end
    leaf = 0;
    for (int c = 0; c <= count; c++) begin
      if (!bitmap[c]) begin
        slots[(addr + first_leaf_slot + leaf / 2) % 2048][32*(leaf%2) +: 32] = $urandom;
        leaf++;
      end
    end

    stored = 0;
    for (int c = 0; c <= count; c++) begin
      if (bitmap[c]) begin
        place(base + stored * (stride + 1), depth_left - 1, child_count[c], child_bitmap[c]);
        stored++;
      end
    end
  endfunction

  // Walk one tree the way the node format defines it
  function automatic logic [31:0] walk(input int slot, input logic [10:0] root);
    logic [63:0] header;
    int          addr;
    int          count;
    int          feature;
    int          chosen;
    int          below;
    int          leaf;
    logic [15:0] threshold;

    addr = root;
    forever begin
      tree_steps++;
      header = slots[addr];
      count = header[11:8];
      feature = features[slot][header[6:0]];
      chosen = 0;
      for (int k = 0; k < count; k++) begin
        threshold = (k == 0) ? header[63:48] : slots[(addr + 1 + (k - 1) / 4) % 2048][16*((k-1)%4) +: 16];
        chosen += (threshold < feature) ? 1 : 0;
      end
      below = 0;
      for (int c = 0; c < chosen; c++) begin
        below += header[16 + c] ? 1 : 0;
      end
      if (header[16 + chosen]) begin
        addr = (header[42:32] + (header[14:12] + 1) * below) % 2048;
      end
      else begin
        leaf = chosen - below;
        return slots[(addr + 1 + (count + 2) / 4 + leaf / 2) % 2048][32*(leaf%2) +: 32];
      end
    end
  endfunction

  // Drive the load port
  task automatic load(input logic [1:0] op, input logic [10:0] addr, input logic [63:0] data);
    while (op == 2'd0 && ld_stall) begin
      @(posedge clk);
    end
    ld_valid <= 1'b1;
    ld_op <= op;
    ld_addr <= addr;
    ld_data <= data;
    @(posedge clk);
    ld_valid <= 1'b0;
  endtask

  task automatic load_forest(input int tree_count);
    for (int a = 0; a < 2048; a++) begin
      load(2'd1, 11'(a), slots[a]);
    end
    for (int t = 0; t < tree_count; t++) begin
      load(2'd2, 11'(t), 64'(roots[t]));
    end
    load(2'd3, '0, 64'(tree_count));
  endtask

  // Fill a slot with a new document and make it ready
  task automatic send_document(input int slot, input int tree_count);
    logic [63:0] word;
    for (int f = 0; f < 128; f++) begin
      features[slot][f] = 16'(($urandom % 10) * 1000 + (($urandom % 2) ? 0 : 500));
    end
    expected[slot] = '0;
    for (int t = 0; t < tree_count; t++) begin
      tree_steps = 0;
      expected[slot] += walk(slot, roots[t]);
      total_steps += tree_steps;
    end
    for (int w = 0; w < 32; w++) begin
      for (int i = 0; i < 4; i++) begin
        word[16*i +: 16] = features[slot][4*w + i];
      end
      load(2'd0, {2'd0, 4'(slot), 5'(w)}, word);
    end
    slot_busy[slot] = 1'b1;
    doc_valid <= 1'b1;
    doc_slot <= 4'(slot);
    @(posedge clk);
    doc_valid <= 1'b0;
    repeat (3) @(posedge clk);
    while (ld_stall) begin
      @(posedge clk);
    end
  endtask

  // Check partial sums as they leave
  always @(posedge clk) begin
    if (ps_valid) begin
      received++;
      last_ps_cycle = cycle;
      if (!slot_busy[ps_slot]) begin
        $display("ERROR: partial sum for idle slot %0d", ps_slot);
        errors++;
      end
      else if (ps_value !== expected[ps_slot]) begin
        $display("ERROR: slot %0d partial sum %h, expected %h", ps_slot, ps_value, expected[ps_slot]);
        errors++;
      end
      slot_busy[ps_slot] = 1'b0;
    end
  end

  // Watch the refill buffers for overflow
  always @(posedge clk) begin
    if (u_dut.g_feature[0].u_refill.count > 16 || u_dut.g_feature[1].u_refill.count > 16) begin
      $display("ERROR: refill buffer overflow");
      errors++;
    end
  end

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((slot_busy != '0 || ctl_busy) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR: walker still busy after %0d cycles", limit);
      errors++;
    end
  endtask

  // Build a forest from a start slot, wrapping past slot 2047
  task automatic build_forest(input int tree_count, input int start);
    for (int a = 0; a < 2048; a++) begin
      slots[a] = '0;
    end
    next_free = start;
    for (int t = 0; t < tree_count; t++) begin
      int          count;
      int          depth;
      logic [15:0] bitmap;
      count = full_trees ? 1 : 1 + $urandom % 3;
      depth = full_trees ? 4 : 1 + t % 4;
      bitmap = pick_bitmap(count, depth);
      roots[t] = 11'(next_free % 2048);
      next_free = next_free + record_size(count, bitmap);
      place(roots[t], depth, count, bitmap);
    end
    $display("forest: %0d trees in %0d slots", tree_count, next_free - start);
    if (next_free - start > 2048) begin
      $display("FAIL: forest does not fit");
      $finish;
    end
  endtask

  int start_cycle;
  int throughput_threads;
  int first_counted;
  int first_bubble;

  int issues = 0;
  int bubbles = 0;

  always @(posedge clk) begin
    cycle++;
    issues += u_dut.issue_valid ? 1 : 0;
    bubbles += u_dut.bubble ? 1 : 0;
  end

  initial begin
    build_forest(TREES, 1700);

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    $display("outputs after reset");
    if ((^{ld_stall, ps_valid, ps_slot, ps_value, ctl_busy, bist_done, bist_fail, scan_out}) === 1'bx) begin
      $display("ERROR: unknown output after reset: %b %b %h %h %b %b %b %b", ld_stall, ps_valid, ps_slot, ps_value, ctl_busy, bist_done, bist_fail, scan_out);
      errors++;
    end

    $display("memory test");
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (3) @(posedge clk);
    while (!bist_done) begin
      @(posedge clk);
    end
    if (bist_fail) begin
      $display("ERROR: memory test failed");
      errors++;
    end

    $display("empty forest after the memory test");
    send_document(5, 0);
    wait_idle(200);

    $display("loading forest");
    load_forest(TREES);

    $display("walking %0d rounds of 16 documents", ROUNDS);
    start_cycle = cycle;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int s = 0; s < 16; s++) begin
        int slot;
        slot = (s * 7 + r) % 16;
        while (slot_busy[slot]) begin
          @(posedge clk);
        end
        send_document(slot, TREES);
      end
    end
    wait_idle(20000);
    $display("%0d steps in %0d cycles", total_steps, cycle - start_cycle);

    $display("one thread per group");
    ctl_threads <= 4'd1;
    for (int s = 0; s < 4; s++) begin
      send_document(s, TREES);
    end
    wait_idle(20000);

    $display("throughput with 64 full trees of depth 4");
    if (!$value$plusargs("threads=%d", throughput_threads)) begin
      throughput_threads = 0;
    end
    ctl_threads <= 4'(throughput_threads);
    full_trees = 1'b1;
    build_forest(64, 0);
    load_forest(64);
    for (int d = 0; d < 40; d++) begin
      while (slot_busy[d % 16]) begin
        @(posedge clk);
      end
      send_document(d % 16, 64);
      if (d == 16) begin
        start_cycle = cycle;
        first_counted = issues;
        first_bubble = bubbles;
      end
      if (d == 32) begin
        $display("%0d steps issued and %0d refill bubbles in %0d cycles", issues - first_counted, bubbles - first_bubble, cycle - start_cycle);
        $display("FIGURE walker_cycles_per_document %0d", 256 * (cycle - start_cycle) / (issues - first_counted));
        if (cycle - start_cycle != issues - first_counted + bubbles - first_bubble) begin
          $display("ERROR: lost issue cycles in steady state");
          errors++;
        end
      end
    end
    wait_idle(40000);

    if ($test$plusargs("corrupt")) begin
      $display("corrupting one expected sum");
      ctl_threads <= 4'd0;
      send_document(9, TREES);
      expected[9] = expected[9] ^ 32'h1;
      wait_idle(20000);
    end

    if (errors == 0 && received == 1 + ROUNDS * 16 + 4 + 40 + ($test$plusargs("corrupt") ? 1 : 0)) begin
      $display("PASS: %0d partial sums checked", received);
    end
    else begin
      $display("FAIL: %0d errors, %0d partial sums", errors, received);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
