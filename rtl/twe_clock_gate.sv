// Clock gate wrapper
module twe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  logic gate_open;

  // Hold the gate open in reset so gated registers see the reset
  assign gate_open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
