// Feature bank refill buffer
module twe_walker_refill (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        push,
  input  logic [7:0]  push_row,
  input  logic [63:0] push_data,
  input  logic        bank_busy,
  output logic        write,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  output logic        empty,
  output logic        stall,
  output logic        bubble
);

  localparam int DEPTH = 16;
  localparam int STALL_LEVEL = 7;
  localparam int BUBBLE_AGE = 15;

  logic [71:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [3:0]  head_age;

  // Store entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [71:0] entry_word;

    twe_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push && (write_pointer == 4'(i))),
      .test_enable  (test_mode),
      .reset_active (reset),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {push_row, push_data};
    end

    assign entry[i] = entry_word;
  end

  // Drain the head when the bank is free
  assign empty = (count == 5'd0);
  assign write = !empty && !bank_busy;
  assign write_row = entry[read_pointer][71:64];
  assign write_data = entry[read_pointer][63:0];

  // Track pointers and count
  // The pipeline's bank choice arrives late, so the count is formed for both outcomes of the write and selected last.
  logic [4:0] count_kept;
  logic [4:0] count_drained;

  assign count_kept = count + 5'(push);
  assign count_drained = count_kept - 5'd1;
  assign count_next = write ? count_drained : count_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end
    else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (write) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Stall at 7 words, not 8, and ignore this cycle's write.
  // The word already in the input register and the 8 that may follow must still fit in 16 entries.
  assign stall = (count + 5'(push)) >= 5'(STALL_LEVEL);

  // Age the head and force a bubble
  // Request the bubble once per head. It frees the bank two cycles later, at the feature read.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_age <= 4'd0;
      bubble <= 1'b0;
    end
    else begin
      bubble <= !empty && !write && (head_age == 4'(BUBBLE_AGE - 1));
      if (empty || write) begin
        head_age <= 4'd0;
      end
      else if (head_age != 4'(BUBBLE_AGE)) begin
        head_age <= head_age + 4'd1;
      end
    end
  end

endmodule
