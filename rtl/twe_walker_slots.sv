// Walker document slot table
module twe_walker_slots (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [6:0]  tree_count,
  input  logic        ready_set,
  input  logic [3:0]  ready_slot,
  input  logic [15:0] slot_dispatched,
  input  logic        leaf_valid,
  input  logic [3:0]  leaf_slot,
  input  logic [31:0] leaf_score,
  output logic [15:0] slot_waiting,
  output logic        slots_busy,
  output logic        ps_valid,
  output logic [3:0]  ps_slot,
  output logic [31:0] ps_value
);

  logic [15:0] ready;
  logic [15:0] dispatched;
  logic [6:0]  done_count [16];
  logic [31:0] sum [16];
  logic [15:0] leaf_hit;
  logic [15:0] finished;
  logic [15:0] send;
  logic [31:0] leaf_sum;
  logic [31:0] sum_before;

  assign slot_waiting = ready & ~dispatched;
  assign slots_busy = (ready != '0);

  // Pick one finished slot per cycle
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      finished[s] = ready[s] && (done_count[s] == tree_count);
    end
  end

  always_comb begin
    send = '0;
    for (int s = 15; s >= 0; s--) begin
      if (finished[s]) begin
        send = '0;
        send[s] = 1'b1;
      end
    end
  end

  // Add the leaf to its slot
  for (genvar s = 0; s < 16; s++) begin : g_hit
    assign leaf_hit[s] = leaf_valid && (leaf_slot == 4'(s));
  end

  always_comb begin
    sum_before = '0;
    for (int s = 0; s < 16; s++) begin
      sum_before = sum_before | (leaf_hit[s] ? sum[s] : '0);
    end
  end

  assign leaf_sum = sum_before + leaf_score;

  // Update per-slot state
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        sum_clk;
    logic [31:0] sum_reg;

    twe_clock_gate u_sum_gate (
      .clk          (clk),
      .enable       (leaf_hit[s] || send[s]),
      .test_enable  (test_mode),
      .reset_active (reset),
      .gated_clk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (reset || send[s]) begin
        sum_reg <= '0;
      end
      else begin
        sum_reg <= leaf_sum;
      end
    end

    assign sum[s] = sum_reg;

    always_ff @(posedge clk) begin
      if (reset) begin
        ready[s] <= 1'b0;
        dispatched[s] <= 1'b0;
        done_count[s] <= '0;
      end
      else if (send[s]) begin
        ready[s] <= 1'b0;
        dispatched[s] <= 1'b0;
        done_count[s] <= '0;
      end
      else begin
        if (ready_set && ready_slot == 4'(s)) begin
          ready[s] <= 1'b1;
          dispatched[s] <= (tree_count == 7'd0);
        end
        else if (slot_dispatched[s]) begin
          dispatched[s] <= 1'b1;
        end
        if (leaf_hit[s]) begin
          done_count[s] <= done_count[s] + 7'd1;
        end
      end
    end
  end

  // Send the partial sum
  always_ff @(posedge clk) begin
    if (reset) begin
      ps_valid <= 1'b0;
    end
    else begin
      ps_valid <= (send != '0);
    end
  end

  always_ff @(posedge clk) begin
    ps_slot <= '0;
    ps_value <= '0;
    for (int s = 0; s < 16; s++) begin
      if (send[s]) begin
        ps_slot <= 4'(s);
        ps_value <= sum[s];
      end
    end
  end

endmodule
