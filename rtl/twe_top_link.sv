// Walker link registers
module twe_top_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Top side, towards the walker
  input  logic        ld_valid_in,
  input  logic [1:0]  ld_op_in,
  input  logic [10:0] ld_addr_in,
  input  logic [63:0] ld_data_in,
  input  logic        doc_valid_in,
  input  logic [3:0]  doc_slot_in,
  input  logic [3:0]  ctl_threads_in,
  input  logic        bist_start_in,

  // Walker side, towards the walker
  output logic        walker_rst_n,
  output logic        ld_valid,
  output logic [1:0]  ld_op,
  output logic [10:0] ld_addr,
  output logic [63:0] ld_data,
  output logic        doc_valid,
  output logic [3:0]  doc_slot,
  output logic [3:0]  ctl_threads,
  output logic        bist_start,

  // Walker side, from the walker
  input  logic        ld_stall_in,
  input  logic        ps_valid_in,
  input  logic [3:0]  ps_slot_in,
  input  logic [31:0] ps_value_in,
  input  logic        ctl_busy_in,
  input  logic        bist_done_in,
  input  logic        bist_fail_in,

  // Top side, from the walker
  output logic        ld_stall,
  output logic        ps_valid,
  output logic [3:0]  ps_slot,
  output logic [31:0] ps_value,
  output logic        ctl_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  logic load_clk;
  logic sum_clk;

  // Gate the wide data stages
  twe_clock_gate u_load_gate (
    .clk          (clk),
    .enable       (ld_valid_in),
    .test_enable  (test_mode),
    .reset_active (!rst_n),
    .gated_clk    (load_clk)
  );

  twe_clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (ps_valid_in),
    .test_enable  (test_mode),
    .reset_active (!rst_n),
    .gated_clk    (sum_clk)
  );

  // Control towards the walker
  always_ff @(posedge clk) begin
    walker_rst_n <= rst_n;
    if (!rst_n) begin
      ld_valid <= 1'b0;
      doc_valid <= 1'b0;
      doc_slot <= 4'd0;
      ctl_threads <= 4'd0;
      bist_start <= 1'b0;
    end
    else begin
      ld_valid <= ld_valid_in;
      doc_valid <= doc_valid_in;
      doc_slot <= doc_slot_in;
      ctl_threads <= ctl_threads_in;
      bist_start <= bist_start_in;
    end
  end

  // Load word
  always_ff @(posedge load_clk) begin
    ld_op <= ld_op_in;
    ld_addr <= ld_addr_in;
    ld_data <= ld_data_in;
  end

  // Control from the walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_stall <= 1'b0;
      ps_valid <= 1'b0;
      ctl_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end
    else begin
      ld_stall <= ld_stall_in;
      ps_valid <= ps_valid_in;
      ctl_busy <= ctl_busy_in;
      bist_done <= bist_done_in;
      bist_fail <= bist_fail_in;
    end
  end

  // Partial sum
  always_ff @(posedge sum_clk) begin
    ps_slot <= ps_slot_in;
    ps_value <= ps_value_in;
  end

endmodule
