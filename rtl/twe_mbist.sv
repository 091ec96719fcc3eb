// March C- memory test controller
module twe_mbist #(
  parameter int RAMS = 1,
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  active,
  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [7:0]            ram_addr,
  output logic [WIDTH-1:0]      ram_wdata,
  input  logic [RAMS*WIDTH-1:0] ram_rdata,
  output logic                  done,
  output logic                  fail,
  output logic [RAMS-1:0]       fail_ram
);

  // Elements 0 to 5 are {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
  logic [2:0] element;
  logic       second_op;
  logic       last_op;
  logic       check_valid;
  logic       check_value;
  logic       finishing;

  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] address_next;
  logic       last_op_of_address;
  logic       last_address;
  logic       descending;
  logic       next_descending;
  logic       next_is_write;
  logic       next_value;
  logic       next_odd;

  logic [RAMS-1:0] mismatch;

  // Advance the operation
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_op_of_address = (element == 3'd0) || (element == 3'd5) || second_op;
  assign last_address = descending ? (ram_addr == 8'd0) : (ram_addr == 8'd255);
  assign next_descending = (element_next == 3'd3) || (element_next == 3'd4);

  always_comb begin
    element_next = element;
    second_next = 1'b0;
    address_next = ram_addr;
    if (!last_op_of_address) begin
      second_next = 1'b1;
    end
    else if (!last_address) begin
      address_next = descending ? ram_addr - 8'd1 : ram_addr + 8'd1;
    end
    else begin
      element_next = element + 3'd1;
      address_next = next_descending ? 8'd255 : 8'd0;
    end
  end

  // Decode the next operation
  assign next_odd = element_next[0];

  always_comb begin
    next_is_write = 1'b0;
    next_value = 1'b0;
    case (element_next)
      3'd0: begin
        next_is_write = 1'b1;
      end
      3'd1, 3'd2, 3'd3, 3'd4: begin
        next_is_write = second_next;
        next_value = second_next ? next_odd : ~next_odd;
      end
      default: begin
        next_is_write = 1'b0;
      end
    endcase
  end

  assign last_op = (element == 3'd5) && (ram_addr == 8'd255);

  // Drive the memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
      ram_wdata <= '0;
      finishing <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= 8'd0;
      ram_wdata <= '0;
      finishing <= 1'b0;
    end
    else if (active) begin
      if (last_op) begin
        active <= 1'b0;
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
        finishing <= 1'b1;
      end
      else begin
        element <= element_next;
        second_op <= second_next;
        ram_addr <= address_next;
        ram_we <= next_is_write;
        ram_wdata <= {WIDTH{next_value}};
      end
    end
    else begin
      finishing <= 1'b0;
    end
  end

  // Register the expected data
  // A read drives its expected value on ram_wdata, which the macro ignores on a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end
    else begin
      check_valid <= active && !start && ram_ce && !ram_we;
      check_value <= ram_wdata[0];
    end
  end

  // Compare every memory
  for (genvar r = 0; r < RAMS; r++) begin : g_compare
    assign mismatch[r] = check_valid && (ram_rdata[r*WIDTH +: WIDTH] != {WIDTH{check_value}});
  end

  // Collect results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_ram <= '0;
    end
    else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_ram <= '0;
    end
    else begin
      fail_ram <= fail_ram | mismatch;
      fail <= |(fail_ram | mismatch);
      if (finishing) begin
        done <= 1'b1;
      end
    end
  end

endmodule
