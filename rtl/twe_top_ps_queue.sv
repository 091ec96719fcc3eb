// Partial sum queue
module twe_top_ps_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [3:0]  push_slot,
  input  logic [31:0] push_value,
  input  logic        pop,
  output logic        ready,
  output logic [3:0]  head_slot,
  output logic [31:0] head_value
);

  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  count;
  logic [15:0] entry_clk;
  logic [3:0]  slots [16];
  logic [31:0] values [16];

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < 16; e++) begin : g_entry
    twe_clock_gate u_gate (
      .clk          (clk),
      .enable       (push && (write_index == e[3:0])),
      .test_enable  (test_mode),
      .reset_active (!rst_n),
      .gated_clk    (entry_clk[e])
    );

    logic [3:0]  slot_q;
    logic [31:0] value_q;

    always_ff @(posedge entry_clk[e]) begin
      slot_q <= push_slot;
      value_q <= push_value;
    end

    assign slots[e] = slot_q;
    assign values[e] = value_q;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 5'd0;
    end
    else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end
      else if (!push && pop) begin
        count <= count - 5'd1;
      end
    end
  end

  assign ready = (count != 5'd0);
  assign head_slot = slots[read_index];
  assign head_value = values[read_index];

  // Hold the checks until a reset has acted
  // Gate-level runs start every register at random, so the engine may look
  // out of reset for the first cycles.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the queue bounds
  // A walker holds at most one unsent sum for each of the 16 slots, and a
  // slot is refilled only after its sums have left this queue.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && (count == 5'd16)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && (count == 5'd0)));

endmodule
