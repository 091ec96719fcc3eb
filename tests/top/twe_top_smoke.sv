// Top-level smoke test
`timescale 1ns/1ps

module twe_top_smoke;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_BIST = 8'h04;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h05;
  localparam logic [7:0] ADDR_SCORES = 8'h06;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        score_valid;
  logic        score_ready = 1'b0;
  logic [7:0]  score_tag;
  logic [31:0] score_value;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [19:0] scan_out;

  twe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .score_valid   (score_valid),
    .score_ready   (score_ready),
    .score_tag     (score_tag),
    .score_value   (score_value),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Run state
  longint      cycle = 0;
  int          errors = 0;
  int          trees = 0;
  int          ready_percent = 100;
  logic [64:0] beats [$];
  logic [7:0]  expected_tags [$];
  int          scores_taken = 0;
  int          waiting [256];
  bit          in_packet = 1'b0;
  logic [3:0]  packet_type = '0;
  logic [7:0]  packet_tag = '0;
  int          payload = 0;
  bit          running = 1'b0;
  bit          offered = 1'b0;
  logic [7:0]  offered_tag = '0;
  logic [31:0] offered_value = '0;

  function automatic void fail(string message);
    errors++;
    $display("[%0d] SMOKE FAIL %s", cycle, message);
    if (errors >= 20) begin
      $display("SMOKE FAIL stopped after %0d checks", errors);
      $finish;
    end
  endfunction

  // Watch the stream port
  function automatic void watch_beat(logic last, logic [63:0] data);
    if (!in_packet) begin
      packet_type = data[63:60];
      payload = 0;
      if (packet_type == 4'd1) begin
        packet_tag = data[7:0];
        if (waiting[packet_tag] != 0) begin
          fail($sformatf("header with tag %02h taken while its earlier score waits", packet_tag));
        end
        if (!last) begin
          waiting[packet_tag]++;
        end
      end
    end
    else begin
      payload++;
      if ((packet_type == 4'd1) && last && (payload < 32)) begin
        waiting[packet_tag]--;
      end
    end
    in_packet = !last;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Check an offered score holds
    if (offered && (!score_valid || (score_tag !== offered_tag) || (score_value !== offered_value))) begin
      fail("offered score changed before it was taken");
    end
    offered = score_valid && !score_ready;
    offered_tag = score_tag;
    offered_value = score_value;

    // Check the control outputs are known
    if (running && ((^{s_axis_tready, score_valid, cfg_ack}) === 1'bx)) begin
      fail($sformatf("control output unknown: tready %b score_valid %b cfg_ack %b", s_axis_tready, score_valid,
                     cfg_ack));
    end

    // Take a score
    if (score_valid && score_ready) begin
      if (expected_tags.size() == 0) begin
        fail($sformatf("unexpected score tag %02h", score_tag));
      end
      else begin
        logic [7:0] tag;
        tag = expected_tags.pop_front();
        if (score_tag !== tag) begin
          fail($sformatf("score %0d has tag %02h, expected %02h", scores_taken, score_tag, tag));
        end
        if ((trees == 0) && (score_value !== 32'd0)) begin
          fail($sformatf("score %0d of an empty forest is %08h", scores_taken, score_value));
        end
        if (trees != 0) begin
          $display("[%0d] score tag %02h value %08h", cycle, score_tag, score_value);
        end
      end
      if (waiting[score_tag] > 0) begin
        waiting[score_tag]--;
      end
      scores_taken++;
    end

    // Take a beat
    if (s_axis_tvalid && s_axis_tready) begin
      watch_beat(s_axis_tlast, s_axis_tdata);
    end

    // Offer the next beat
    if (!s_axis_tvalid || s_axis_tready) begin
      if (beats.size() != 0) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tdata} <= beats.pop_front();
      end
      else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    score_ready <= ($urandom_range(99) < ready_percent);
  end

  // Register port
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;

    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && (waited < 100));
    value = cfg_rdata;
    if (!cfg_ack) begin
      fail($sformatf("no acknowledge for address %02h", address));
    end
    cfg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] read;

    cfg_access(1'b0, address, '0, read);
    if ((read & mask) !== value) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, read, value, mask));
    end
    else begin
      $display("[%0d] %s: register %02h reads %08h", cycle, what, address, read);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;

    cfg_access(1'b1, address, value, unused);
  endtask

  // Packets
  task automatic send_roots(input int walker, input int count);
    logic [63:0] word;

    beats.push_back({(count == 0), 4'd3, 10'd0, 2'(walker), 41'd0, 7'(count)});
    for (int b = 0; b < (count + 3) / 4; b++) begin
      word = '0;
      for (int i = 0; i < 4; i++) begin
        word[16*i +: 11] = 11'(64 * (4 * b + i));
      end
      beats.push_back({(b == (count + 3) / 4 - 1), word});
    end
  endtask

  task automatic send_nodes(input int walker, input int start, input int count);
    beats.push_back({(count == 0), 4'd2, 10'd0, 2'(walker), 5'd0, 11'(start), 20'd0, 12'(count)});
    for (int b = 0; b < count; b++) begin
      beats.push_back({(b == count - 1), 64'(b)});
    end
  endtask

  task automatic send_document(input logic [7:0] tag, input int length, input bit scored);
    beats.push_back({1'b0, 4'd1, 52'd0, tag});
    for (int b = 0; b < length; b++) begin
      beats.push_back({(b == length - 1), $urandom(), $urandom()});
    end
    if (scored) begin
      expected_tags.push_back(tag);
    end
  endtask

  task automatic wait_scores(input string what);
    longint start;

    start = cycle;
    while (((expected_tags.size() != 0) || (beats.size() != 0)) && (cycle - start < 200000)) begin
      @(posedge clk);
    end
    if (expected_tags.size() != 0) begin
      fail($sformatf("%s: %0d scores missing", what, expected_tags.size()));
    end
    else begin
      $display("[%0d] %s: done, %0d scores taken", cycle, what, scores_taken);
    end
  endtask

  // Run
  initial begin
    logic [31:0] value;

    void'($value$plusargs("trees=%d", trees));
    $display("[0] smoke test, %0d trees in each walker", trees);

    // Leave both resets
    repeat (8) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (60) @(posedge clk);
    running = 1'b1;
    expect_register(ADDR_ID, 32'hffff_ffff, 32'h5457_4531, "ID after reset");
    expect_register(ADDR_STATUS, 32'h7, 32'h1, "STATUS after reset");

    // Load the forest
    for (int w = 0; w < 4; w++) begin
      send_roots(w, trees);
    end
    send_nodes(1, 2040, 12);
    wait_scores("forest");
    repeat (20) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h2, 32'h2, "STATUS.forest after the roots");

    // Stream documents while the host takes scores at random
    ready_percent = 40;
    for (int d = 0; d < 40; d++) begin
      send_document(8'(d), 32, 1'b1);
    end
    wait_scores("40 documents");

    // Reuse one tag while the host stalls
    ready_percent = 0;
    for (int d = 0; d < 6; d++) begin
      send_document(8'h55, 32, 1'b1);
    end
    repeat (2000) @(posedge clk);
    ready_percent = 100;
    wait_scores("six documents on one tag");

    // Send malformed packets
    send_document(8'h60, 10, 1'b0);
    beats.push_back({1'b0, 4'd7, 60'd0});
    beats.push_back({1'b1, 64'd0});
    send_document(8'h61, 33, 1'b1);
    beats.push_back({1'b1, 64'd0});
    send_document(8'h62, 32, 1'b1);
    wait_scores("malformed packets");
    repeat (20) @(posedge clk);
    expect_register(ADDR_ERROR, 32'hf, 32'h7, "ERROR after malformed packets");
    write_register(ADDR_ERROR, 32'h7);
    expect_register(ADDR_ERROR, 32'hf, 32'h0, "ERROR cleared");
    expect_register(ADDR_SCORES, 32'hffff_ffff, 32'(scores_taken), "SCORES");

    // Run the memory test
    write_register(ADDR_BIST, 32'h1);
    expect_register(ADDR_STATUS, 32'h7, 32'h4, "STATUS during the memory test");
    value = 32'h4;
    while (value[2]) begin
      cfg_access(1'b0, ADDR_STATUS, '0, value);
    end
    expect_register(ADDR_BIST_RESULT, 32'h7f, 32'h1, "BIST_RESULT");
    expect_register(ADDR_STATUS, 32'h7, 32'h1, "STATUS after the memory test");

    // Refuse a start while busy
    ready_percent = 0;
    send_document(8'h70, 32, 1'b1);
    repeat (100) @(posedge clk);
    write_register(ADDR_BIST, 32'h1);
    expect_register(ADDR_ERROR, 32'hf, 32'h8, "ERROR after a refused start");
    ready_percent = 100;
    wait_scores("document after the memory test");

    if (errors == 0) begin
      $display("SMOKE PASS");
    end
    else begin
      $display("SMOKE FAIL %0d check(s)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
