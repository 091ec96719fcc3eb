// Scan shift through every chain
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode, every other input held
`ifdef SCAN_TOP
  twe_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast(1'b0),
    .score_valid(),
    .score_ready(1'b0),
    .score_tag(),
    .score_value(),
    .cfg_clk(clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_ack(),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  twe_walker dut (
    .clk(clk),
    .rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_op(2'd0),
    .ld_addr(11'd0),
    .ld_data(64'd0),
    .ld_stall(),
    .doc_valid(1'b0),
    .doc_slot(4'd0),
    .ps_valid(),
    .ps_slot(),
    .ps_value(),
    .ctl_threads(4'd0),
    .ctl_busy(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Tester clock at 100 MHz, which also drives cfg_clk at the top
  always #5 clk = ~clk;

  int lengths [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int failures = 0;

  initial begin
    string chains_file;
    int channel;
    int index;
    int flops;
    int inverted;
    int seed = 1;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift: no +chains file");
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = -1;
    end
    channel = $fopen(chains_file, "r");
    if (channel == 0) begin
      $display("scan_shift: can't open %s", chains_file);
      $fatal(1);
    end
    while ($fscanf(channel, "%d %d %d", index, flops, inverted) == 3) begin
      if (index >= 0 && index < CHAINS && flops > 0 && flops <= MAX_LENGTH) begin
        lengths[index] = flops;
        inversions[index] = inverted;
        longest = (flops > longest) ? flops : longest;
      end
    end
    $fclose(channel);
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] < 0) begin
        $display("scan_shift: chain %0d missing or too long in %s", k, chains_file);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end

    // Draw the pattern
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < longest + CHECKED_BITS; t++) begin
        pattern[k][t] = $urandom(seed) & 1;
        seed = seed + 1;
      end
      scan_in[k] = pattern[k][0];
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", longest + CHECKED_BITS, CHAINS);

    // Shift, sampling each output after its edge and before the next
    for (int edge_count = 0; edge_count < longest + CHECKED_BITS; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count + 1 >= lengths[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][edge_count + 1 - lengths[k]] ^ inversions[k][0])) begin
            if (mismatches[k] == 0) begin
              $display("scan_shift: chain %0d first mismatch after %0d shifts: scan_out %b", k, edge_count + 1, scan_out[k]);
            end
            mismatches[k]++;
          end
        end
        scan_in[k] = pattern[k][edge_count + 1];
      end
      if ((edge_count + 1) % 500 == 0) begin
        $display("scan_shift: %0d shifts", edge_count + 1);
      end
    end

    // Judge each chain
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %2d: %5d flops, %5d bits checked, %5d mismatches (limit 0) %s",
               k, lengths[k], checked[k], mismatches[k], mismatches[k] == 0 && checked[k] >= CHECKED_BITS ? "PASS" : "FAIL");
      if (mismatches[k] != 0 || checked[k] < CHECKED_BITS) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
