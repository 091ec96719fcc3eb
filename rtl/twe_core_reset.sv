// Core reset stretcher
module twe_core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic       rst_sync_n;
  logic [4:0] count;

  // Synchronize the reset pin
  twe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Hold for 30 more cycles
  // The two synchronizer stages make up the rest of the 32 cycles, so the
  // engine leaves reset 32 edges after the first edge that samples rst_n high.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 5'd0;
      core_rst_n <= 1'b0;
    end
    else if (count != 5'd30) begin
      count <= count + 5'd1;
    end
    else begin
      core_rst_n <= 1'b1;
    end
  end

endmodule
