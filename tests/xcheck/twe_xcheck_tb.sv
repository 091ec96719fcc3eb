// Unknowns after reset
`timescale 1ns/1ps

module twe_xcheck_tb;

  localparam string CASE_PREFIX = "tests/cases/forests/part0";
  localparam logic [31:0] ID_VALUE = 32'h5457_4531;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCORES = 8'h06;
  localparam int MAX_BEATS = 4096;
  localparam int RESET_CYCLES = 80;
  localparam int CYCLE_LIMIT = 3000;
  localparam int REPORT_LIMIT = 10;

  // Checks start once each reset has been low for this many edges of its own
  // clock, which covers the two-flop synchronizer, the stretch register and
  // the output register behind it.
  localparam int ARM_EDGES = 8;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic score_valid;
  logic score_ready = 1'b0;
  logic [7:0] score_tag;
  logic [31:0] score_value;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  twe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_tag(score_tag),
    .score_value(score_value),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #0.5 clk = ~clk;

  // Offset cfg_clk so that its edges never meet those of clk
  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Run state
  int cycle = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit armed = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int failures = 0;

  // Stream and scores
  logic [64:0] beats [0:MAX_BEATS-1];
  logic [39:0] expected_scores [0:1023];
  int send_beats = 0;
  int beat_index = 0;
  bit stream_enable = 1'b0;
  int scores_taken = 0;
  logic [7:0] taken_tag;
  logic [31:0] taken_value;

  // Count reset edges in each domain
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges <= cfg_reset_edges + 1;
    end
  end

  // Judge the control outputs every cycle
  always @(negedge clk) begin
    if (!armed && core_reset_edges >= ARM_EDGES && cfg_reset_edges >= ARM_EDGES) begin
      armed = 1'b1;
      $display("xcheck: checks armed at cycle %0d (%0d ps), both resets still low", cycle, $rtoi($realtime * 1000.0));
    end
    if (armed) begin
      checked_cycles++;
      if ($isunknown(s_axis_tready) || $isunknown(score_valid) || $isunknown(cfg_ack) ||
          (score_valid === 1'b1 && ($isunknown(score_tag) || $isunknown(score_value))) ||
          (cfg_ack === 1'b1 && $isunknown(cfg_rdata))) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("xcheck: unknown control output at cycle %0d: s_axis_tready=%b score_valid=%b score_tag=%h score_value=%h cfg_ack=%b cfg_rdata=%h",
                   cycle, s_axis_tready, score_valid, score_tag, score_value, cfg_ack, cfg_rdata);
        end
      end
    end
  end

  // Count stream transfers and take scores
  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beat_index <= beat_index + 1;
    end
    if (score_valid === 1'b1 && score_ready === 1'b1) begin
      scores_taken <= scores_taken + 1;
      taken_tag <= score_tag;
      taken_value <= score_value;
    end
  end

  // Drive the stream between clock edges
  always @(negedge clk) begin
    if (stream_enable && beat_index < send_beats) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast <= beats[beat_index][64];
      s_axis_tdata <= beats[beat_index][63:0];
    end
    else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= '0;
    end
  end

  // Stop a hung run
  always @(posedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      $display("xcheck: run did not finish within %0d cycles", cycle);
      failures++;
      finish_run();
    end
  end

  // Read one register over the four-phase handshake
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int wait_cycles;
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    wait_cycles = 0;
    while (cfg_ack !== 1'b1 && wait_cycles < 100) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    value = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && wait_cycles < 200) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      $display("xcheck: register 0x%h handshake did not complete", address);
      failures++;
    end
  endtask

  // Print the verdict and stop
  task automatic finish_run();
    $display("xcheck: %0d cycles with an unknown control output in %0d checked (limit 0)",
             unknown_cycles, checked_cycles);
    if (checked_cycles == 0) begin
      $display("xcheck: no cycle was checked");
      failures++;
    end
    if (unknown_cycles == 0 && failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    else begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
  endtask

  // Find the first document packet, which ends the beats to send
  function automatic int beats_through_first_document(input int total);
    bit header;
    header = 1'b1;
    for (int k = 0; k < total; k++) begin
      if (header && beats[k][63:60] == 4'd1) begin
        return k + 33;
      end
      header = beats[k][64];
    end
    return 0;
  endfunction

  // Main sequence
  initial begin
    logic [31:0] counts [0:1];
    logic [31:0] value;

    // Load the forest and document
    $readmemh({CASE_PREFIX, "_count.hex"}, counts);
    $readmemh({CASE_PREFIX, "_stream.hex"}, beats, 0, counts[0] - 1);
    $readmemh({CASE_PREFIX, "_scores.hex"}, expected_scores, 0, counts[1] - 1);
    send_beats = beats_through_first_document(counts[0]);
    if (send_beats == 0 || send_beats > counts[0]) begin
      $display("xcheck: no document packet in %s_stream.hex", CASE_PREFIX);
      failures++;
      finish_run();
    end
    $display("xcheck: %0d beats to send from %s", send_beats, CASE_PREFIX);

    // Reset both domains
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);

    // Take scores from now on
    @(negedge clk);
    score_ready = 1'b1;

    // Read the ID after the core reset stretch
    repeat (50) @(posedge clk);
    read_register(ADDR_ID, value);
    $display("xcheck: ID read 0x%h at cycle %0d", value, cycle);
    if (value !== ID_VALUE) begin
      $display("xcheck: ID should read 0x%h", ID_VALUE);
      failures++;
    end

    // Send the forest and one document
    stream_enable = 1'b1;
    wait (beat_index == send_beats);
    $display("xcheck: %0d beats taken by cycle %0d", beat_index, cycle);

    // Take the score
    wait (scores_taken == 1);
    @(negedge clk);
    $display("xcheck: score tag 0x%h value 0x%h taken at cycle %0d", taken_tag, taken_value, cycle);
    if ({taken_tag, taken_value} !== expected_scores[0]) begin
      $display("xcheck: score should be tag 0x%h value 0x%h", expected_scores[0][39:32], expected_scores[0][31:0]);
      failures++;
    end

    // Read the score count and idle a while
    read_register(ADDR_SCORES, value);
    $display("xcheck: SCORES read %0d at cycle %0d", value, cycle);
    if (value !== 32'd1) begin
      $display("xcheck: SCORES should read 1");
      failures++;
    end
    repeat (100) @(posedge clk);
    finish_run();
  end

endmodule
