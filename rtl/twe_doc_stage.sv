// Document staging
module twe_doc_stage (
  input  logic         clk,
  input  logic         rst_n,

  // Receiver side
  input  logic         st_valid,
  input  logic [4:0]   st_beat,
  input  logic [63:0]  st_data,
  input  logic         st_commit,
  input  logic [7:0]   st_tag,

  // Loader side
  input  logic         rd_req,
  input  logic [3:0]   rd_row,
  output logic         rd_grant,
  output logic [127:0] rd_data,
  output logic         doc_ready,
  output logic [7:0]   doc_tag,

  // Occupancy
  output logic         free,
  output logic         empty,

  // Memory test
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  logic [4:0]   write_place;
  logic [4:0]   read_place;
  logic [5:0]   used;
  logic [63:0]  even_beat;
  logic [7:0]   tags [32];

  logic         write_row;
  logic         write_memory;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         read_memory;
  logic         read_memory_q;
  logic [7:0]   read_addr;
  logic         release_place;

  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_rdata [2];

  // Hold the even beat
  always_ff @(posedge clk) begin
    if (st_valid && !st_beat[0]) begin
      even_beat <= st_data;
    end
  end

  // Place the row
  // Place p lives in memory p mod 2 at rows (p div 2) * 16 to (p div 2) * 16 + 15.
  assign write_row = st_valid && st_beat[0];
  assign write_memory = write_place[0];
  assign write_addr = {write_place[4:1], st_beat[4:1]};
  assign write_data = {st_data, even_beat};

  // Grant the loader when the write leaves its memory free
  assign read_memory = read_place[0];
  assign read_addr = {read_place[4:1], rd_row};
  assign rd_grant = rd_req && !(write_row && (write_memory == read_memory));
  assign release_place = rd_grant && (rd_row == 4'd15);

  // Drive both memories
  for (genvar m = 0; m < 2; m++) begin : g_port
    assign ram_we[m] = write_row && (write_memory == m[0]);
    assign ram_ce[m] = ram_we[m] || (rd_grant && (read_memory == m[0]));
    assign ram_addr[m] = ram_we[m] ? write_addr : read_addr;
  end

  twe_sram_256x128 u_stage0 (
    .clk         (clk),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr[0]),
    .wdata       (write_data),
    .rdata       (ram_rdata[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  twe_sram_256x128 u_stage1 (
    .clk         (clk),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr[1]),
    .wdata       (write_data),
    .rdata       (ram_rdata[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rdata = {ram_rdata[1], ram_rdata[0]};

  // Return the read row
  always_ff @(posedge clk) begin
    if (rd_grant) begin
      read_memory_q <= read_memory;
    end
  end

  assign rd_data = read_memory_q ? ram_rdata[1] : ram_rdata[0];

  // Keep the document tags
  always_ff @(posedge clk) begin
    if (st_commit) begin
      tags[write_place] <= st_tag;
    end
  end

  assign doc_tag = tags[read_place];

  // Count the places
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= 5'd0;
      read_place <= 5'd0;
      used <= 6'd0;
    end
    else begin
      if (st_commit) begin
        write_place <= write_place + 5'd1;
      end
      if (release_place) begin
        read_place <= read_place + 5'd1;
      end
      if (st_commit && !release_place) begin
        used <= used + 6'd1;
      end
      else if (!st_commit && release_place) begin
        used <= used - 6'd1;
      end
    end
  end

  assign doc_ready = (used != 6'd0);
  assign free = (used != 6'd32);
  assign empty = (used == 6'd0);

endmodule
