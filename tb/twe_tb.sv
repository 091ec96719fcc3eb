// Walrus-TWE top-level testbench
`timescale 1ns/1ps

module twe_tb;

  localparam logic [31:0] ID_VALUE = 32'h5457_4531;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_THREADS = 8'h03;
  localparam logic [7:0] ADDR_BIST = 8'h04;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h05;
  localparam logic [7:0] ADDR_SCORES = 8'h06;
  localparam logic [31:0] ALL = 32'hffff_ffff;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_SCORES = 4096;
  localparam int RESET_STRETCH = 32;
  localparam int CFG_TIMEOUT = 100;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_ERRORS = 25;

  // Outputs are judged from this many cycles into a core reset, which leaves
  // room for the input register and two-flop synchronizer in front of it.
  localparam int RESET_ENTRY = 6;

  // Allow this many cycles beyond the stretch for the first beat after a reset
  localparam int RESET_EXIT = 10;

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
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start cfg_clk at a fractional offset so that its edges never meet clk's
  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Run state
  string test_name = "";
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint last_progress = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit armed = 1'b0;

  // Stream and score control
  logic [64:0] stream_beats [$];
  logic [39:0] expected_scores [$];
  longint score_cycles [$];
  realtime score_times [$];
  bit stream_enable = 1'b0;
  int stream_position = 0;
  int beats_taken = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int scores_taken = 0;
  int scores_at_release = 0;
  longint last_beat_cycle = 0;

  // Bench view of the stream, for the tag hold
  bit in_packet = 1'b0;
  logic [3:0] packet_type = '0;
  logic [7:0] packet_tag = '0;
  int payload_beats = 0;
  int tag_waiting [256] = '{default: 0};

  // Core reset tracking
  int reset_low_cycles = 0;
  int cycles_since_release = 0;
  bit in_reset = 1'b0;
  bit reset_reported = 1'b0;

  // Score port stability
  bit score_held = 1'b0;
  logic [7:0] held_tag = '0;
  logic [31:0] held_value = '0;

  // Port activity after a marked cycle
  longint watch_from = 0;
  longint first_take_after = -1;
  longint first_valid_after = -1;

  // Register port tracking
  int cfg_reset_low_cycles = 0;
  int cfg_cycles_since_release = 0;
  bit cfg_armed = 1'b0;
  logic cfg_ack_before = 1'b0;

  // Case file buffers
  logic [67:0] file_beats [0:MAX_BEATS];
  logic [43:0] file_scores [0:MAX_SCORES];
  logic [35:0] file_counts [0:2];

  // Keep later calls silent, because $finish takes effect only at the end of the time step
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed in %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("[%0t] %s: BENCH FAIL %s", $time, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0t] %s: stopping after %0d failures", $time, test_name, errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    if (finished) begin
      return;
    end
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  string register_names [7] = '{"ID", "STATUS", "ERROR", "THREADS", "BIST", "BIST_RESULT", "SCORES"};

  function automatic string register_name(logic [7:0] address);
    if (address < 8'd7) begin
      return register_names[address];
    end
    return $sformatf("0x%02h", address);
  endfunction

  // Track packets taken by the engine
  function automatic void parse_beat(logic last, logic [63:0] data);
    if (!in_packet) begin
      packet_type = data[63:60];
      payload_beats = 0;
      if (packet_type == 4'd1) begin
        packet_tag = data[7:0];
        if (tag_waiting[packet_tag] != 0) begin
          fail($sformatf("document header with tag %02h taken while an earlier one with that tag awaits its score",
                         packet_tag));
        end
        tag_waiting[packet_tag]++;

        // Release the tag of a bare header at once, as it is a truncated document
        if (last) begin
          tag_waiting[packet_tag]--;
        end
      end
      in_packet = !last;
    end else begin
      payload_beats++;
      if (packet_type == 4'd1 && last && payload_beats < 32) begin
        tag_waiting[packet_tag]--;
      end
      in_packet = !last;
    end
  endfunction

  function automatic void take_score(logic [7:0] tag, logic [31:0] value);
    logic [39:0] expected;

    if (expected_scores.size() == 0) begin
      fail($sformatf("score %0d taken with none expected: tag %02h value %08h", scores_taken, tag, value));
    end else begin
      expected = expected_scores.pop_front();
      if (tag !== expected[39:32] || value !== expected[31:0]) begin
        fail($sformatf("score %0d: expected tag %02h value %08h, got tag %02h value %08h",
                       scores_taken, expected[39:32], expected[31:0], tag, value));
      end
    end

    if (tag_waiting[tag] > 0) begin
      tag_waiting[tag]--;
    end
    score_cycles.push_back(cycle);
    score_times.push_back($realtime);
    scores_taken++;
    last_progress = cycle;
    if (scores_taken % 32 == 0) begin
      note($sformatf("%0d scores taken, %0d more expected", scores_taken, expected_scores.size()));
    end
  endfunction

  // Clock-domain port model
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Follow the core reset
    if (!rst_n) begin
      reset_low_cycles = reset_low_cycles + 1;
      cycles_since_release = 0;
    end else begin
      reset_low_cycles = 0;
      if (cycles_since_release < 1000000) begin
        cycles_since_release = cycles_since_release + 1;
      end
    end
    in_reset = reset_low_cycles >= RESET_ENTRY || (cycles_since_release >= 1 && cycles_since_release <= RESET_STRETCH);
    if (reset_low_cycles == 1) begin
      reset_reported = 1'b0;
    end
    if (reset_low_cycles == RESET_ENTRY) begin
      armed = 1'b1;
    end

    // Check the ports held during reset
    if (armed && in_reset && !reset_reported && (s_axis_tready || score_valid)) begin
      fail($sformatf("core in reset (%0d cycles low, %0d after release): s_axis_tready %b score_valid %b, expected 0 0",
                     reset_low_cycles, cycles_since_release, s_axis_tready, score_valid));
      reset_reported = 1'b1;
    end

    // Check that an offered score holds
    if (armed && score_held && rst_n && !in_reset) begin
      if (!score_valid) begin
        fail($sformatf("score_valid dropped before the score (tag %02h) was taken", held_tag));
      end else if (score_tag !== held_tag || score_value !== held_value) begin
        fail($sformatf("offered score changed before it was taken: tag %02h value %08h became tag %02h value %08h",
                       held_tag, held_value, score_tag, score_value));
      end
    end
    score_held = armed && score_valid && !score_ready;
    held_tag = score_tag;
    held_value = score_value;

    // Take a score before a beat of the same cycle
    if (armed && score_valid && score_ready) begin
      if (in_reset) begin
        fail($sformatf("score taken while the core is in reset: tag %02h value %08h", score_tag, score_value));
      end
      take_score(score_tag, score_value);
    end

    // Take a beat
    if (armed && s_axis_tvalid && s_axis_tready) begin
      beats_taken++;
      last_progress = cycle;
      last_beat_cycle = cycle;
      parse_beat(s_axis_tlast, s_axis_tdata);
      if (beats_taken % 2048 == 0) begin
        note($sformatf("%0d of %0d beats taken", beats_taken, stream_beats.size()));
      end
    end

    // Record activity after a marked cycle
    if (armed && watch_from > 0 && cycle >= watch_from) begin
      if (s_axis_tvalid && s_axis_tready && first_take_after < 0) begin
        first_take_after = cycle;
      end
      if (score_valid && first_valid_after < 0) begin
        first_valid_after = cycle;
      end
    end

    // Offer the next beat
    if (!stream_enable) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (stream_position < stream_beats.size() && $urandom_range(99) >= gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tlast <= stream_beats[stream_position][64];
        s_axis_tdata <= stream_beats[stream_position][63:0];
        stream_position++;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    score_ready <= $urandom_range(99) < ready_percent;

    // Stop a hung run
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d beats taken, %0d scores missing",
                     cycle, beats_taken, stream_beats.size(), expected_scores.size()));
      finish_run();
    end
  end

  // Register port monitor
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_low_cycles = cfg_reset_low_cycles + 1;
      cfg_cycles_since_release = 0;
    end else begin
      cfg_reset_low_cycles = 0;
      if (cfg_cycles_since_release < 1000000) begin
        cfg_cycles_since_release = cfg_cycles_since_release + 1;
      end
    end
    if (cfg_reset_low_cycles == 3) begin
      cfg_armed = 1'b1;
    end

    if (cfg_armed) begin
      if (cfg_reset_low_cycles >= 5 && cfg_ack) begin
        fail("cfg_ack high while cfg_rst_n is low");
      end
      if (cfg_rst_n && cfg_ack && !cfg_ack_before && !cfg_req) begin
        fail($sformatf("cfg_ack rose with cfg_req low (addr %02h)", cfg_addr));
      end
      if (cfg_rst_n && cfg_cycles_since_release > 1 && !cfg_ack && cfg_ack_before && cfg_req) begin
        fail($sformatf("cfg_ack fell while cfg_req was still high (addr %02h)", cfg_addr));
      end
    end
    cfg_ack_before = cfg_ack;
  end

  // Drive the register port on falling edges and sample it on rising edges. Every
  // task drives on the falling edge, because Verilator runs a nonblocking assignment
  // in an initial block as a blocking one.
  task automatic cfg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  task automatic cfg_drop();
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  task automatic cfg_wait_ack(output logic [31:0] data);
    int waited = 0;

    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < CFG_TIMEOUT);
    data = cfg_rdata;
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack within %0d cfg_clk cycles for %s", CFG_TIMEOUT, register_name(cfg_addr)));
      finish_run();
    end
  endtask

  task automatic cfg_wait_idle(input bit check_data, input logic [31:0] data);
    int waited = 0;

    do begin
      if (cfg_ack && check_data && cfg_rdata !== data) begin
        fail($sformatf("cfg_rdata of %s changed while cfg_ack was high: %08h became %08h",
                       register_name(cfg_addr), data, cfg_rdata));
      end
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < CFG_TIMEOUT);
    if (cfg_ack) begin
      fail($sformatf("cfg_ack still high %0d cfg_clk cycles after cfg_req fell", CFG_TIMEOUT));
      finish_run();
    end
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_raise(write, address, wdata);
    cfg_wait_ack(rdata);
    cfg_drop();
    cfg_wait_idle(!write, rdata);
  endtask

  // Serve register accesses and case loads from one process each. Verilator
  // inlines every task at each call, and the bench builds much faster this way.
  bit access_write = 1'b0;
  bit access_check = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;
  logic [31:0] access_mask = '0;
  string access_what = "";
  int access_requested = 0;
  int access_completed = 0;

  initial begin
    forever begin
      wait (access_requested != access_completed);
      cfg_access(access_write, access_address, access_wdata, access_rdata);
      if (access_check && (access_rdata & access_mask) !== access_wdata) begin
        fail($sformatf("%s: %s read %08h, expected %08h under mask %08h", access_what, register_name(access_address),
                       access_rdata, access_wdata, access_mask));
      end else if (access_check) begin
        note($sformatf("%s: %s reads %08h", access_what, register_name(access_address), access_rdata));
      end
      access_completed = access_requested;
    end
  end

  task automatic reg_access(input bit write, input bit check, input logic [7:0] address, input logic [31:0] data,
                            input logic [31:0] mask, input string what);
    access_write = write;
    access_check = check;
    access_address = address;
    access_wdata = data;
    access_mask = mask;
    access_what = what;
    access_requested++;
    wait (access_completed == access_requested);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_access(1'b1, 1'b0, address, data, '0, "");
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, 1'b0, address, '0, '0, "");
    data = access_rdata;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    reg_access(1'b0, 1'b1, address, expected, mask, what);
  endtask

  // Case files
  string load_case = "";
  int load_number = 0;
  int load_requested = 0;
  int load_completed = 0;

  task automatic load_part(input string case_name, input int part, output int first_beat);
    first_beat = stream_beats.size();
    load_case = case_name;
    load_number = part;
    load_requested++;
    wait (load_completed == load_requested);
  endtask

  initial begin
    forever begin
      wait (load_requested != load_completed);
      load_files($sformatf("tests/cases/%s/part%0d", load_case, load_number));
      load_completed = load_requested;
    end
  end

  task automatic load_files(input string prefix);
    int beats;
    int scores;

    // Fill with a marker that no valid line can hold, to catch short or long files
    foreach (file_counts[i]) file_counts[i] = '1;
    $readmemh({prefix, "_count.hex"}, file_counts);
    if (file_counts[0][35:32] != 4'h0 || file_counts[1][35:32] != 4'h0 || file_counts[2][35:32] != 4'hf) begin
      fail($sformatf("cannot read two counts from %s_count.hex", prefix));
      finish_run();
      return;
    end
    beats = int'(file_counts[0][31:0]);
    scores = int'(file_counts[1][31:0]);
    if (beats < 1 || beats > MAX_BEATS || scores > MAX_SCORES) begin
      fail($sformatf("%s_count.hex gives %0d beats and %0d scores, beyond the bench's buffers", prefix, beats, scores));
      finish_run();
      return;
    end

    foreach (file_beats[i]) file_beats[i] = '1;
    $readmemh({prefix, "_stream.hex"}, file_beats);
    if (file_beats[beats - 1][67:65] != 3'd0 || file_beats[beats][67:64] != 4'hf) begin
      fail($sformatf("%s_stream.hex does not hold exactly %0d beats", prefix, beats));
      finish_run();
      return;
    end

    foreach (file_scores[i]) file_scores[i] = '1;
    if (scores > 0) begin
      $readmemh({prefix, "_scores.hex"}, file_scores);
    end
    if ((scores > 0 && file_scores[scores - 1][43:40] != 4'h0) || file_scores[scores][43:40] != 4'hf) begin
      fail($sformatf("%s_scores.hex does not hold exactly %0d scores", prefix, scores));
      finish_run();
      return;
    end

    for (int i = 0; i < beats; i++) begin
      if (file_beats[i][67:65] != 3'd0) begin
        fail($sformatf("%s_stream.hex line %0d has a tlast digit above 1", prefix, i + 1));
        finish_run();
        return;
      end
      stream_beats.push_back(file_beats[i][64:0]);
    end
    for (int i = 0; i < scores; i++) begin
      expected_scores.push_back(file_scores[i][39:0]);
    end
    note($sformatf("loaded %s: %0d beats, %0d scores", prefix, beats, scores));
  endtask

  // Find the first beat after the last forest packet of a part
  function automatic int documents_start(int first_beat);
    int position = first_beat;
    int start = first_beat;
    logic [3:0] kind;

    while (position < stream_beats.size()) begin
      kind = stream_beats[position][63:60];
      while (position < stream_beats.size() && !stream_beats[position][64]) begin
        position++;
      end
      position++;
      if (kind != 4'd1) begin
        start = position;
      end
    end
    return start;
  endfunction

  // Stream control
  task automatic start_stream();
    @(negedge clk);
    stream_enable = 1'b1;
    last_progress = cycle;
  endtask

  task automatic clear_traffic();
    stream_beats.delete();
    expected_scores.delete();
    stream_position = 0;
    beats_taken = 0;
    in_packet = 1'b0;
    foreach (tag_waiting[i]) tag_waiting[i] = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stalled(input string what);
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("%s: no beat or score for %0d cycles, %0d of %0d beats taken, %0d scores missing", what,
                     STALL_LIMIT, beats_taken, stream_beats.size(), expected_scores.size()));
      finish_run();
    end
  endtask

  task automatic wait_beats(input string what);
    last_progress = cycle;
    while (beats_taken < stream_beats.size()) begin
      @(posedge clk);
      wait_stalled(what);
    end
  endtask

  task automatic wait_scores(input int count, input string what);
    last_progress = cycle;
    while (scores_taken < count) begin
      @(posedge clk);
      wait_stalled(what);
    end
  endtask

  // Wait for every beat and score, then watch for strays
  task automatic wait_traffic(input string what);
    last_progress = cycle;
    while (beats_taken < stream_beats.size() || expected_scores.size() > 0) begin
      @(posedge clk);
      wait_stalled(what);
    end
    wait_cycles(300);
    note($sformatf("%s: %0d beats and %0d scores in all", what, beats_taken, scores_taken));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    int reads = 0;

    do begin
      reg_read(ADDR_STATUS, value);
      reads++;
    end while (!value[0] && reads < 50);
    if (!value[0]) begin
      fail($sformatf("%s: STATUS.idle still 0 after %0d reads (STATUS %08h)", what, reads, value));
    end
  endtask

  task automatic report_rate(input string figure, input int first, input int last, output real value);
    value = 0.0;
    if (score_cycles.size() <= last) begin
      fail($sformatf("cannot measure %s: %0d scores taken, %0d needed", figure, score_cycles.size(), last + 1));
    end else begin
      value = real'(score_cycles[last] - score_cycles[first]) / real'(last - first);
      $display("FIGURE %s %.2f", figure, value);
    end
  endtask

  // Hold a steady-state rate to one step per cycle
  // Every walker of the timed cases takes the same steps per document, and no
  // bubble is allowed in steady state, so the rate may not exceed those steps.
  task automatic check_rate(input string figure, input real value, input int steps);
    if (value > real'(steps)) begin
      fail($sformatf("%s %.2f, expected at most %0d, the steps per document in every walker", figure, value, steps));
    end else begin
      note($sformatf("%s %.2f within %0d cycles per document", figure, value, steps));
    end
  endtask

  // Give the documents new tags in pairs that differ in one bit, a different bit
  // for each pair in turn. A stuck bit of the score table address then merges
  // the two documents of a pair while both wait in the table.
  function automatic void pair_tags(int first_beat);
    bit used [256] = '{default: 0};
    logic [7:0] tags [$];
    int base;
    logic [7:0] bit_mask;
    int position = first_beat;
    int documents = 0;

    for (int pair = 0; pair < (expected_scores.size() + 1) / 2; pair++) begin
      bit_mask = 8'h1 << (pair % 8);
      base = 0;
      while (base < 256 && (used[base] || used[base | bit_mask] || (base & bit_mask) != 0)) begin
        base++;
      end
      if (base >= 256) begin
        fail("too many documents to retag in pairs");
        return;
      end
      used[base] = 1'b1;
      used[base | bit_mask] = 1'b1;
      tags.push_back(8'(base));
      tags.push_back(8'(base) | bit_mask);
    end

    while (position < stream_beats.size()) begin
      if (stream_beats[position][63:60] == 4'd1 && documents < expected_scores.size()) begin
        stream_beats[position][7:0] = tags[documents];
        expected_scores[documents][39:32] = tags[documents];
        documents++;
      end
      while (position < stream_beats.size() && !stream_beats[position][64]) begin
        position++;
      end
      position++;
    end
    if (documents != expected_scores.size()) begin
      fail($sformatf("retagged %0d documents for %0d scores", documents, expected_scores.size()));
    end
  endfunction

  task automatic run_case(input string case_name, input int parts, input bit retag = 1'b0);
    int first;

    for (int part = 0; part < parts; part++) begin
      load_part(case_name, part, first);
    end
    if (retag) begin
      pair_tags(0);
      note("documents retagged in pairs that differ in one bit");
    end
    start_stream();
    wait_traffic(case_name);
    wait_idle("after the last score");
    reg_expect(ADDR_ERROR, ALL, 32'h0, "no malformed packet");
  endtask

  // Assert the core reset with the stream stopped and the host not taking scores
  task automatic assert_core_reset(input string why);
    @(negedge clk);
    rst_n = 1'b0;
    stream_enable = 1'b0;
    ready_percent = 0;
    note($sformatf("core reset %s: %0d beats and %0d scores taken", why, beats_taken, scores_taken));
  endtask

  // Release with a beat and a register request in the first cycle after rst_n rises
  task automatic release_core_reset(input string why);
    logic [31:0] value;
    int raised_scores;
    longint release_cycle;

    @(negedge clk);
    rst_n = 1'b1;
    stream_enable = 1'b1;
    ready_percent = 100;
    release_cycle = cycle;
    scores_at_release = scores_taken;
    last_progress = cycle;

    cfg_access(1'b0, ADDR_ID, '0, value);
    if (value !== ID_VALUE && value !== 32'h0) begin
      fail($sformatf("%s: ID read raised in the first cycle after the reset returned %08h, expected %08h or 0",
                     why, value, ID_VALUE));
    end else begin
      note($sformatf("%s: ID read from the first cycle after the reset returned %08h", why, value));
    end

    // Wait for the engine to take the offered beat
    while (beats_taken == 0) begin
      @(posedge clk);
      wait_stalled(why);
    end
    note($sformatf("%s: first beat taken %0d cycles after rst_n rose", why, last_beat_cycle - release_cycle));
    if (last_beat_cycle - release_cycle > RESET_STRETCH + RESET_EXIT) begin
      fail($sformatf("%s: first beat taken %0d cycles after rst_n rose, expected at most %0d", why,
                     last_beat_cycle - release_cycle, RESET_STRETCH + RESET_EXIT));
    end

    // Check reset values once the engine runs
    reg_expect(ADDR_ID, ALL, ID_VALUE, why);
    reg_expect(ADDR_THREADS, ALL, 32'h0, {why, ", THREADS reset and not written during reset"});
    reg_expect(ADDR_ERROR, ALL, 32'h0, why);
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h0, why);
    reg_expect(ADDR_STATUS, 32'h4, 32'h0, why);
    raised_scores = scores_taken - scores_at_release;
    reg_read(ADDR_SCORES, value);
    if (int'(value) < raised_scores || int'(value) > scores_taken - scores_at_release) begin
      fail($sformatf("%s: SCORES read %0d, expected %0d to %0d scores since the reset", why, value, raised_scores,
                     scores_taken - scores_at_release));
    end
  endtask

  task automatic reload_during_reset(input string case_name, input int part);
    int first;

    while (reset_low_cycles < 3) begin
      @(posedge clk);
    end
    clear_traffic();
    load_part(case_name, part, first);
  endtask

  // Access registers that the port must answer itself while the core is in reset
  task automatic access_during_reset(input string why);
    logic [31:0] value;

    while (reset_low_cycles < 24) begin
      @(posedge clk);
    end
    reg_read(ADDR_ID, value);
    if (value !== 32'h0) begin
      fail($sformatf("%s: ID read during the core reset returned %08h, expected 0", why, value));
    end
    reg_write(ADDR_THREADS, 32'h7);
    while (reset_low_cycles < 100) begin
      @(posedge clk);
    end
  endtask

  // Runs
  task automatic run_workload();
    real value;

    run_case("workload", 1);

    // Time whole document pairs, because the two parity groups finish an even
    // and an odd document together
    report_rate("cycles_per_document", 31, 95, value);
    check_rate("cycles_per_document", value, 256);
  endtask

  task automatic run_virus();
    int first;
    int start;
    int stop;
    int documents;
    real value;

    load_part("virus", 0, first);

    // Send the documents twice so the loader refills while the first pass is walked
    start = documents_start(first);
    stop = stream_beats.size();
    documents = expected_scores.size();
    for (int i = start; i < stop; i++) begin
      stream_beats.push_back(stream_beats[i]);
    end
    for (int i = 0; i < documents; i++) begin
      expected_scores.push_back(expected_scores[i]);
    end
    note($sformatf("documents repeated from beat %0d, %0d scores expected", start, expected_scores.size()));

    start_stream();
    wait_traffic("virus");
    report_rate("virus_cycles_per_document", 15, documents - 1, value);
    check_rate("virus_cycles_per_document", value, 268);
    if (last_beat_cycle <= score_cycles[documents - 1]) begin
      fail($sformatf("stream ran dry at cycle %0d, before score %0d at cycle %0d", last_beat_cycle, documents - 1,
                     score_cycles[documents - 1]));
    end
    $display("FIGURE virus_from_ns %.1f", score_times[16]);
    $display("FIGURE virus_to_ns %.1f", score_times[documents - 1]);
    reg_expect(ADDR_ERROR, ALL, 32'h0, "no malformed packet");
  endtask

  // Poll STATUS until a memory test ends, and bound its length
  task automatic poll_memory_test(input longint write_cycle, input longint start_cycle,
                                  output longint last_busy_cycle);
    logic [31:0] value;
    longint raise_cycle;
    int reads = 0;

    last_busy_cycle = start_cycle;
    do begin
      raise_cycle = cycle;
      reg_read(ADDR_STATUS, value);
      reads++;
      if (reads == 1 && (value[2] !== 1'b1 || value[0] !== 1'b0)) begin
        fail($sformatf("first STATUS read after the start: %08h, expected bist_busy 1 and idle 0", value));
      end
      if (reads == 1) begin
        reg_expect(ADDR_BIST_RESULT, ALL, 32'h0, "cleared by the start");
      end
      if (value[2]) begin
        last_busy_cycle = raise_cycle;
      end
    end while (value[2] && reads < 400);
    note($sformatf("memory test took %0d to %0d cycles, %0d STATUS reads", last_busy_cycle - start_cycle,
                   cycle - write_cycle, reads));
    if (value[2]) begin
      fail("memory test still busy after 400 STATUS reads");
      finish_run();
    end
    if (last_busy_cycle - start_cycle >= 3000) begin
      fail($sformatf("memory test ran at least %0d cycles, expected fewer than 3000", last_busy_cycle - start_cycle));
    end
  endtask

  task automatic run_mbist();
    int first;
    longint start_cycle;
    longint write_cycle;
    longint last_busy_cycle;

    // Hold the scores at the port so the engine cannot go idle
    ready_percent = 0;
    load_part("mbist", 0, first);
    start_stream();
    wait_beats("mbist part0");
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "documents in flight");
    reg_write(ADDR_BIST, 32'h1);
    reg_expect(ADDR_ERROR, ALL, 32'h8, "start while busy");
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h0, "start while busy");
    reg_expect(ADDR_STATUS, 32'h4, 32'h0, "start while busy");
    reg_write(ADDR_ERROR, 32'h8);
    reg_expect(ADDR_ERROR, ALL, 32'h0, "bist_refused cleared");

    // Drain the scores
    ready_percent = 100;
    wait_traffic("mbist part0");
    wait_idle("before the memory test");
    reg_expect(ADDR_STATUS, 32'h7, 32'h3, "before the memory test");

    // Start the test and offer the next document at once
    write_cycle = cycle;
    reg_write(ADDR_BIST, 32'h1);
    start_cycle = cycle;
    watch_from = cycle;
    load_part("mbist", 1, first);
    note("memory test started, document header offered");

    poll_memory_test(write_cycle, start_cycle, last_busy_cycle);
    if (first_take_after >= 0 && first_take_after <= last_busy_cycle) begin
      fail($sformatf("beat taken at cycle %0d during the memory test (busy until at least cycle %0d)",
                     first_take_after, last_busy_cycle));
    end
    if (first_valid_after >= 0 && first_valid_after <= last_busy_cycle) begin
      fail($sformatf("score_valid high at cycle %0d during the memory test (busy until at least cycle %0d)",
                     first_valid_after, last_busy_cycle));
    end
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h1, "after the memory test");
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "forest cleared by the memory test");

    // Score with the empty forest, then reload
    wait_traffic("mbist part1");
    if (first_take_after < 0) begin
      fail("document header offered during the memory test was never taken");
    end
    load_part("mbist", 2, first);
    wait_traffic("mbist part2");
    wait_idle("after the reload");
    reg_expect(ADDR_STATUS, 32'h7, 32'h3, "after the reload");
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h1, "after the reload");
    reg_expect(ADDR_ERROR, ALL, 32'h0, "after the reload");

    // Run a second test over the loaded forest
    write_cycle = cycle;
    reg_write(ADDR_BIST, 32'h1);
    start_cycle = cycle;
    poll_memory_test(write_cycle, start_cycle, last_busy_cycle);
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h1, "after the second memory test");
    reg_expect(ADDR_STATUS, 32'h7, 32'h1, "after the second memory test");
    reg_expect(ADDR_ERROR, ALL, 32'h0, "after the second memory test");
  endtask

  task automatic run_reset_core();
    int first;
    logic [31:0] value;
    string phase_name [4] = '{"request raised", "ack high", "request dropped, ack high", "short pulse"};

    load_part("reset", 0, first);
    start_stream();
    for (int phase = 0; phase < 4; phase++) begin
      reg_write(ADDR_THREADS, 32'h9);
      reg_expect(ADDR_THREADS, ALL, 32'h9, "before the core reset");
      wait_scores(scores_at_release + 6 + 2 * phase, "reset part0");

      case (phase)
        0: begin
          cfg_raise(1'b1, ADDR_THREADS, 32'h5);
          assert_core_reset(phase_name[phase]);
          cfg_wait_ack(value);
          cfg_drop();
          cfg_wait_idle(1'b0, '0);
        end
        1: begin
          cfg_raise(1'b0, ADDR_ID, '0);
          cfg_wait_ack(value);
          assert_core_reset(phase_name[phase]);

          // Hold the request so the reset meets the raised acknowledge
          repeat (3) begin
            @(posedge cfg_clk);
            if (cfg_ack && cfg_rdata !== value) begin
              fail($sformatf("cfg_rdata changed during the core reset with cfg_ack high: %08h became %08h", value,
                             cfg_rdata));
            end
          end
          cfg_drop();
          cfg_wait_idle(1'b1, value);
          if (value !== ID_VALUE) begin
            fail($sformatf("ID read before the core reset returned %08h, expected %08h", value, ID_VALUE));
          end
        end
        2: begin
          cfg_raise(1'b1, ADDR_THREADS, 32'h6);
          cfg_wait_ack(value);
          cfg_drop();
          assert_core_reset(phase_name[phase]);
          cfg_wait_idle(1'b0, '0);
        end
        default: begin
          assert_core_reset(phase_name[phase]);
          wait_cycles(2);
          clear_traffic();
          load_part("reset", 1, first);
          wait_cycles(2);
        end
      endcase

      if (phase < 3) begin
        reload_during_reset("reset", 0);
        access_during_reset(phase_name[phase]);
      end
      release_core_reset(phase_name[phase]);
    end

    wait_traffic("reset part1");
    wait_idle("after reset part1");
    reg_expect(ADDR_STATUS, 32'h7, 32'h3, "after reset part1");
    reg_expect(ADDR_SCORES, ALL, scores_taken - scores_at_release, "after reset part1");
  endtask

  task automatic run_reset_cfg();
    int first;
    logic [31:0] value;
    string phase_name [3] = '{"request raised", "ack high", "request dropped, ack high"};

    reg_write(ADDR_THREADS, 32'h3);
    reg_expect(ADDR_THREADS, ALL, 32'h3, "before the register port resets");
    load_part("reset", 0, first);
    load_part("reset", 1, first);
    start_stream();

    for (int phase = 0; phase < 3; phase++) begin
      wait_scores(8 + 12 * phase, "reset parts 0 and 1");
      case (phase)
        0: begin
          cfg_raise(1'b0, ADDR_THREADS, '0);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
        end
        1: begin
          cfg_raise(1'b0, ADDR_THREADS, '0);
          cfg_wait_ack(value);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b0;
          if (value !== 32'h3) begin
            fail($sformatf("THREADS read before the register port reset returned %08h, expected 3", value));
          end
        end
        default: begin
          cfg_raise(1'b1, ADDR_THREADS, 32'h3);
          cfg_wait_ack(value);
          @(negedge cfg_clk);
          cfg_req = 1'b0;
          cfg_rst_n = 1'b0;
        end
      endcase
      note($sformatf("register port reset at %s, %0d scores taken", phase_name[phase], scores_taken));

      // Drop the request inside the reset, then release with a new request
      repeat (5) @(negedge cfg_clk);
      cfg_req = 1'b0;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = ADDR_ID;
      cfg_wdata = '0;
      cfg_req = 1'b1;
      cfg_wait_ack(value);
      cfg_drop();
      cfg_wait_idle(1'b1, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("%s: ID read from the first cycle after the register port reset returned %08h, expected %08h",
                       phase_name[phase], value, ID_VALUE));
      end else begin
        note($sformatf("%s: ID read from the first cycle after the reset returned %08h", phase_name[phase], value));
      end
      reg_expect(ADDR_THREADS, ALL, 32'h3, {phase_name[phase], ", kept through the register port reset"});
    end

    wait_traffic("reset parts 0 and 1");
    wait_idle("after the register port resets");
    reg_expect(ADDR_THREADS, ALL, 32'h3, "at the end");
    reg_expect(ADDR_SCORES, ALL, scores_taken, "at the end");
  endtask

  task automatic run_binary64();
    int first;

    load_part("binary64", 0, first);
    pair_tags(first);
    note("documents retagged in pairs that differ in one bit");

    // Hold the score port until every resident document is scored, so that
    // sixteen table words are live together
    ready_percent = 0;
    start_stream();
    wait_beats("binary64");
    wait_cycles(6000);
    ready_percent = 100;
    wait_traffic("binary64");
    wait_idle("after the last score");
    reg_expect(ADDR_ERROR, ALL, 32'h0, "no malformed packet");
  endtask

  task automatic run_tags();
    int first;
    int beats_before;

    load_part("tags", 0, first);
    ready_percent = 60;
    start_stream();
    wait_scores(100, "tags");

    // Stall the score port long enough to fill the engine
    ready_percent = 0;
    note("score_ready held low for 5000 cycles");
    wait_cycles(4000);
    beats_before = beats_taken;
    wait_cycles(1000);
    if (beats_taken != beats_before) begin
      fail($sformatf("stream still taking beats %0d cycles into the score stall (%0d beats in the last 1000)", 4000,
                     beats_taken - beats_before));
    end
    ready_percent = 60;
    wait_traffic("tags");
    wait_idle("after the last score");
    reg_expect(ADDR_ERROR, ALL, 32'h0, "no malformed packet");
  endtask

  // Send forest packets that are cut short or run long but rewrite what the
  // case loaded, then the case's documents again, which must score as before
  task automatic append_cut_packets(input int first_beat, input int stop, ref logic [39:0] case_scores [$]);
    int position = first_beat;
    int start;
    int length;
    int count;
    int scored = 0;
    int roots_at = -1;
    int roots_length = 0;
    int documents = case_scores.size();
    logic [3:0] kind;
    logic [1:0] walker;
    logic [10:0] root;
    logic [63:0] root_slot = '0;
    logic [63:0] slot_before = '0;
    logic [63:0] header;

    // Find a roots packet with room for four more trees
    while (position < stop) begin
      start = position;
      kind = stream_beats[position][63:60];
      while (position < stop && !stream_beats[position][64]) begin
        position++;
      end
      position++;
      length = position - start;
      count = int'(stream_beats[start][6:0]);
      if (kind == 4'd3 && roots_at < 0 && count >= 1 && count <= 60 && length == (count + 3) / 4 + 1) begin
        roots_at = start;
        roots_length = length;
      end
    end
    if (roots_at < 0) begin
      fail("malformed case has no roots packet of 1 to 60 trees");
      finish_run();
      return;
    end
    walker = stream_beats[roots_at][49:48];
    root = stream_beats[roots_at + 1][10:0];

    // Recover the first root's slot and the slot before it from the nodes packets
    position = first_beat;
    while (position < stop) begin
      start = position;
      kind = stream_beats[position][63:60];
      while (position < stop && !stream_beats[position][64]) begin
        position++;
      end
      position++;
      length = position - start;
      count = int'(stream_beats[start][11:0]);
      if (kind == 4'd2 && stream_beats[start][49:48] == walker && count <= 2048 && length == count + 1) begin
        for (int i = 0; i < count; i++) begin
          if (11'(stream_beats[start][42:32] + i) == root) begin
            root_slot = stream_beats[start + 1 + i][63:0];
          end
          if (11'(stream_beats[start][42:32] + i) == 11'(root - 1)) begin
            slot_before = stream_beats[start + 1 + i][63:0];
          end
        end
      end
    end

    // Send a nodes header of count 0 that runs long
    stream_beats.push_back({1'b0, 64'h2000_0000_0000_0000});
    stream_beats.push_back({1'b0, ~64'h0});
    stream_beats.push_back({1'b1, ~64'h0});

    // Rewrite the root slot in a packet of two slots cut after one
    header = {4'd2, 10'd0, walker, 5'd0, root, 20'd0, 12'd2};
    stream_beats.push_back({1'b0, header});
    stream_beats.push_back({1'b1, root_slot});

    // Rewrite the slot before the root, with a spare beat that would land on the root
    header = {4'd2, 10'd0, walker, 5'd0, 11'(root - 1), 20'd0, 12'd1};
    stream_beats.push_back({1'b0, header});
    stream_beats.push_back({1'b0, slot_before});
    stream_beats.push_back({1'b1, ~64'h0});

    // Resend the roots packet with a spare beat
    for (int i = 0; i < roots_length; i++) begin
      stream_beats.push_back({1'b0, stream_beats[roots_at + i][63:0]});
    end
    stream_beats.push_back({1'b1, ~64'h0});

    // Cut a roots packet for four more trees after its first beat
    header = stream_beats[roots_at][63:0];
    header[6:0] = header[6:0] + 7'd4;
    stream_beats.push_back({1'b0, header});
    stream_beats.push_back({1'b1, stream_beats[roots_at + 1][63:0]});

    // Resend every document of full length, with the score it had
    position = first_beat;
    while (position < stop) begin
      start = position;
      kind = stream_beats[position][63:60];
      while (position < stop && !stream_beats[position][64]) begin
        position++;
      end
      position++;
      length = position - start;
      if (kind == 4'd1 && length >= 33) begin
        if (length == 33 && scored < documents) begin
          for (int i = 0; i < 33; i++) begin
            stream_beats.push_back(stream_beats[start + i]);
          end
          expected_scores.push_back(case_scores[scored]);
        end
        scored++;
      end
    end
    if (scored != documents) begin
      fail($sformatf("malformed case has %0d scored documents by the packet rules, its score file %0d", scored,
                     documents));
    end
    note($sformatf("cut and overlong forest packets for walker %0d, root slot %0d, then %0d documents again", walker,
                   root, expected_scores.size()));
  endtask

  task automatic run_stream();
    int first;
    int stop;
    logic [39:0] case_scores [$];

    gap_percent = 30;
    load_part("malformed", 0, first);
    stop = stream_beats.size();
    case_scores = expected_scores;
    start_stream();
    wait_traffic("malformed");
    wait_idle("after the last score");
    reg_expect(ADDR_ERROR, ALL, 32'h7, "header, truncated and overlong packets");
    reg_write(ADDR_ERROR, 32'h7);
    reg_expect(ADDR_ERROR, ALL, 32'h0, "after clearing");

    append_cut_packets(first, stop, case_scores);
    wait_traffic("cut and overlong forest packets");
    wait_idle("after the last score");
    reg_expect(ADDR_ERROR, ALL, 32'h6, "truncated and overlong forest packets");
    reg_write(ADDR_ERROR, 32'h6);
    reg_expect(ADDR_ERROR, ALL, 32'h0, "after clearing");
  endtask

  task automatic run_loop();
    real value;
    real loop_cycles;

    reg_write(ADDR_THREADS, 32'h1);
    reg_expect(ADDR_THREADS, ALL, 32'h1, "one thread per parity group");
    run_case("loop", 1, 1'b1);

    // Time whole pairs of documents, because the two parity groups finish theirs together
    if (score_cycles.size() < 16) begin
      fail($sformatf("cannot measure the walk loop: %0d scores taken, 16 needed", score_cycles.size()));
      return;
    end
    value = real'(score_cycles[14] + score_cycles[15] - score_cycles[4] - score_cycles[5]) / 20.0;
    $display("FIGURE loop_cycles_per_document %.2f", value);
    loop_cycles = 2.0 * value / 96.0;
    $display("FIGURE loop_cycles %.2f", loop_cycles);
    if (loop_cycles > 7.0) begin
      fail($sformatf("walk loop of %.2f cycles, expected at most 7.00", loop_cycles));
    end
    reg_expect(ADDR_THREADS, ALL, 32'h1, "at the end");
  endtask

  task automatic run_regs();
    int first;
    logic [7:0] unmapped [6] = '{8'h07, 8'h08, 8'h10, 8'h43, 8'h83, 8'hff};

    // Check reset values
    reg_expect(ADDR_ID, ALL, ID_VALUE, "reset value");
    reg_expect(ADDR_STATUS, ALL, 32'h1, "reset value");
    reg_expect(ADDR_ERROR, ALL, 32'h0, "reset value");
    reg_expect(ADDR_THREADS, ALL, 32'h0, "reset value");
    reg_expect(ADDR_BIST, ALL, 32'h0, "reset value");
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h0, "reset value");
    reg_expect(ADDR_SCORES, ALL, 32'h0, "reset value");

    // Set ERROR.header with a header of type 15, so that stray clears show
    stream_beats.push_back({1'b1, 64'hf000_0000_0000_0000});
    start_stream();
    wait_beats("bad header");
    reg_expect(ADDR_ERROR, ALL, 32'h1, "header of type 15");

    // Check that THREADS keeps bits 3:0
    reg_write(ADDR_THREADS, 32'hffff_fff5);
    reg_expect(ADDR_THREADS, ALL, 32'h5, "written ffff_fff5");
    reg_write(ADDR_THREADS, 32'h0000_000a);
    reg_expect(ADDR_THREADS, ALL, 32'ha, "written a");

    // Write unmapped and read-only registers
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], ALL);
      reg_expect(unmapped[i], ALL, 32'h0, "unmapped after a write");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, ALL);
    reg_write(ADDR_BIST_RESULT, ALL);
    reg_write(ADDR_SCORES, ALL);
    reg_expect(ADDR_ID, ALL, ID_VALUE, "after a write");
    reg_expect(ADDR_STATUS, ALL, 32'h1, "after a write");
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h0, "after a write");
    reg_expect(ADDR_SCORES, ALL, 32'h0, "after a write");
    reg_expect(ADDR_THREADS, ALL, 32'ha, "after writes elsewhere");
    reg_expect(ADDR_ERROR, ALL, 32'h1, "after writes elsewhere");
    reg_write(ADDR_THREADS, 32'h0);

    // Clear ERROR bit by bit
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, ALL, 32'h1, "written 0");
    reg_write(ADDR_ERROR, 32'he);
    reg_expect(ADDR_ERROR, ALL, 32'h1, "written e");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, ALL, 32'h0, "written 1");

    // Count scores
    load_part("forests", 0, first);
    wait_traffic("forests part0");
    wait_idle("after the documents");
    reg_expect(ADDR_SCORES, ALL, scores_taken, "scores taken");
    reg_expect(ADDR_STATUS, ALL, 32'h3, "forest loaded");

    // Write 0 to BIST, which starts nothing
    reg_write(ADDR_BIST, 32'h0);
    reg_expect(ADDR_STATUS, ALL, 32'h3, "BIST written 0");
    reg_expect(ADDR_BIST, ALL, 32'h0, "BIST written 0");
    reg_expect(ADDR_BIST_RESULT, ALL, 32'h0, "BIST written 0");
    reg_expect(ADDR_SCORES, ALL, scores_taken, "at the end");
  endtask

  // Main sequence
  initial begin
    real value;

    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    case (test_name)
      "workload", "virus": cycle_limit = 200000;
      default: cycle_limit = 100000;
    endcase
    note($sformatf("clk period %.3f ns, watchdog at %0d cycles", period_ns, cycle_limit));

    // Reset both domains
    repeat (40) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_STRETCH + 8) @(posedge clk);
    note("out of reset");

    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "mbist": run_mbist();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "forests": run_case("forests", 4);
      "tags": run_tags();
      "bank0": begin
        run_case("bank0", 1);
        report_rate("bank0_cycles_per_document", 15, 63, value);
        check_rate("bank0_cycles_per_document", value, 256);
      end
      "binary64": run_binary64();
      "stream": run_stream();
      "loop": run_loop();
      "regs": run_regs();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    note($sformatf("%0d scores checked, %0d beats sent", scores_taken, beats_taken));
    finish_run();
  end

endmodule
