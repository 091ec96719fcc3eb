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
  logic [15:0] add_hit;
  logic [15:0] complete;
  logic [15:0] send;
  logic [15:0] sum_empty;

  assign slot_waiting = ready & ~dispatched;
  assign slots_busy = (ready != '0);

  // Pick one complete slot per cycle
  always_comb begin
    send = '0;
    for (int s = 15; s >= 0; s--) begin
      if (complete[s]) begin
        send = '0;
        send[s] = 1'b1;
      end
    end
  end

  // Read the slot sum
  logic        add_valid;
  logic [3:0]  add_slot;
  logic [31:0] add_score;
  logic [31:0] add_base;
  logic [31:0] add_result;
  logic        forward;
  logic [31:0] sum_read;

  for (genvar s = 0; s < 16; s++) begin : g_hit
    assign leaf_hit[s] = leaf_valid && (leaf_slot == 4'(s));
  end

  always_comb begin
    sum_read = '0;
    for (int s = 0; s < 16; s++) begin
      sum_read = sum_read | ((leaf_hit[s] && !sum_empty[s]) ? sum[s] : '0);
    end
  end

  // Forward the sum being written to a leaf of the same slot
  // That leaf reads the slot in the cycle of the write and would miss it.
  assign forward = add_valid && (add_slot == leaf_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end
    else begin
      add_valid <= leaf_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_slot <= leaf_slot;
    add_score <= leaf_score;
    add_base <= forward ? add_result : sum_read;
  end

  // Add the leaf and write the sum back
  assign add_result = add_base + add_score;

  for (genvar s = 0; s < 16; s++) begin : g_add_hit
    assign add_hit[s] = add_valid && (add_slot == 4'(s));
  end

  // Update per-slot state
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        sum_clk;
    logic [31:0] sum_reg;

    twe_clock_gate u_sum_gate (
      .clk          (clk),
      .enable       (add_hit[s]),
      .test_enable  (test_mode),
      .reset_active (reset),
      .gated_clk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_reg <= add_result;
    end

    assign sum[s] = sum_reg;

    // Mark the sum empty instead of clearing it
    // The register then takes the adder output alone, and reads of an empty sum give zero.
    always_ff @(posedge clk) begin
      if (reset || send[s]) begin
        sum_empty[s] <= 1'b1;
      end
      else if (add_hit[s]) begin
        sum_empty[s] <= 1'b0;
      end
    end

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
        if (add_hit[s]) begin
          done_count[s] <= done_count[s] + 7'd1;
        end
      end
    end

    // Mark the slot complete after its last write
    // The flag lags the count by one cycle and is cleared by the send itself, so no slot is sent twice.
    always_ff @(posedge clk) begin
      if (reset) begin
        complete[s] <= 1'b0;
      end
      else begin
        complete[s] <= ready[s] && (done_count[s] == tree_count) && !send[s];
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
        ps_value <= sum_empty[s] ? '0 : sum[s];
      end
    end
  end

endmodule
