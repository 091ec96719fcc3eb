// Document and forest loader
module twe_loader (
  input  logic         clk,
  input  logic         rst_n,

  // Forest writes from the receiver
  input  logic         fw_valid,
  input  logic [1:0]   fw_walker,
  input  logic [1:0]   fw_op,
  input  logic [10:0]  fw_addr,
  input  logic [63:0]  fw_data,

  // Staging
  input  logic         doc_ready,
  input  logic [7:0]   doc_tag,
  output logic         rd_req,
  output logic [3:0]   rd_row,
  input  logic         rd_grant,
  input  logic [127:0] rd_data,

  // Score unit
  input  logic [15:0]  slot_resident,
  output logic         alloc_valid,
  output logic [3:0]   alloc_slot,
  output logic [7:0]   alloc_tag,

  // Walkers
  input  logic         ld_stall,
  output logic [3:0]   ld_valid,
  output logic [1:0]   ld_op,
  output logic [10:0]  ld_addr,
  output logic [63:0]  ld_data,
  output logic         doc_valid,
  output logic [3:0]   doc_slot,
  output logic         busy
);

  typedef enum logic [1:0] {
    LD_IDLE,
    LD_FETCH,
    LD_FINISH
  } ld_state_t;

  ld_state_t   state;
  logic [3:0]  slot;
  logic [3:0]  next_row;
  logic [3:0]  granted_row;
  logic        low_due;
  logic        high_due;
  logic [63:0] high_word;
  logic        start;

  // Start a document when its slot is free
  assign start = (state == LD_IDLE) && doc_ready && !slot_resident[slot] && !fw_valid;

  // Request rows two cycles apart
  // The stall seen here is one stage old and a granted row still sends both
  // words, so a walker receives at most four words after raising ld_stall.
  assign rd_req = (state == LD_FETCH) && !ld_stall && !low_due;
  assign rd_row = next_row;

  // Step through the document
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LD_IDLE;
      slot <= 4'd0;
      next_row <= 4'd0;
      low_due <= 1'b0;
      high_due <= 1'b0;
    end
    else begin
      low_due <= rd_grant;
      high_due <= low_due;
      case (state)
        LD_IDLE: begin
          if (start) begin
            next_row <= 4'd0;
            state <= LD_FETCH;
          end
        end
        LD_FETCH: begin
          if (rd_grant) begin
            next_row <= next_row + 4'd1;
            if (next_row == 4'd15) begin
              state <= LD_FINISH;
            end
          end
        end
        default: begin
          if (!low_due && !high_due) begin
            slot <= slot + 4'd1;
            state <= LD_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != LD_IDLE);

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      granted_row <= next_row;
    end
    if (low_due) begin
      high_word <= rd_data[127:64];
    end
  end

  // Tell the score unit
  always_ff @(posedge clk) begin
    alloc_slot <= slot;
    alloc_tag <= doc_tag;
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end
    else begin
      alloc_valid <= start;
    end
  end

  // Drive the load word
  // Forest writes and feature words never meet, because a forest header
  // waits until the loader is idle and the staging memories are empty.
  always_ff @(posedge clk) begin
    if (fw_valid) begin
      ld_op <= fw_op;
      ld_addr <= fw_addr;
      ld_data <= fw_data;
    end
    else if (low_due) begin
      ld_op <= 2'd0;
      ld_addr <= {2'd0, slot, granted_row, 1'b0};
      ld_data <= rd_data[63:0];
    end
    else if (high_due) begin
      ld_op <= 2'd0;
      ld_addr <= {2'd0, slot, granted_row, 1'b1};
      ld_data <= high_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 4'd0;
      doc_valid <= 1'b0;
      doc_slot <= 4'd0;
    end
    else begin
      if (fw_valid) begin
        ld_valid <= 4'd1 << fw_walker;
      end
      else if (low_due || high_due) begin
        ld_valid <= 4'hf;
      end
      else begin
        ld_valid <= 4'd0;
      end
      doc_valid <= (state == LD_FINISH) && !low_due && !high_due;
      doc_slot <= slot;
    end
  end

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

  // Check the shared load bus
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(fw_valid && (low_due || high_due)));

endmodule
