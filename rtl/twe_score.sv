// Score accumulation and return
module twe_score (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold,

  // Accepted documents
  input  logic         commit_valid,
  input  logic [7:0]   commit_tag,
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_slot,
  input  logic [7:0]   alloc_tag,

  // Partial sums, walker w in lane w
  input  logic [3:0]   ps_valid,
  input  logic [15:0]  ps_slot,
  input  logic [127:0] ps_value,

  // Score port
  output logic         score_valid,
  input  logic         score_ready,
  output logic [7:0]   score_tag,
  output logic [31:0]  score_value,

  // State for the other units
  output logic [255:0] tag_busy,
  output logic [15:0]  resident,
  output logic         summed,
  output logic         empty,
  output logic         taken,

  // Memory test
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [31:0]  bist_rdata
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ISSUE,
    SEQ_CAPTURE,
    SEQ_ADD,
    SEQ_WRITE,
    SEQ_OUT_READ,
    SEQ_OUT_CAPTURE
  } seq_state_t;

  // Slot table
  logic [7:0]  slot_tag [16];
  logic [2:0]  arrived [16];
  logic [3:0]  head;
  logic        head_done;
  logic        head_complete;
  logic [15:0] slot_open;

  // Queues
  logic [3:0]  queue_ready;
  logic [3:0]  queue_pop;
  logic [3:0]  queue_slot [4];
  logic [31:0] queue_value [4];
  logic [1:0]  pick;

  // Sequencer
  seq_state_t  seq;
  logic [3:0]  op_slot;
  logic [31:0] op_value;
  logic [7:0]  op_tag;
  logic        op_first;
  logic [31:0] read_word;
  logic [31:0] sum_word;

  // Table port
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  // Score port
  logic        took;
  logic        took_before;

  // Queue every walker's sums
  for (genvar w = 0; w < 4; w++) begin : g_queue
    twe_top_ps_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (ps_valid[w]),
      .push_slot  (ps_slot[4*w +: 4]),
      .push_value (ps_value[32*w +: 32]),
      .pop        (queue_pop[w]),
      .ready      (queue_ready[w]),
      .head_slot  (queue_slot[w]),
      .head_value (queue_value[w])
    );
  end

  // Pick the lowest ready queue
  always_comb begin
    pick = 2'd0;
    if (!queue_ready[0]) begin
      if (queue_ready[1]) begin
        pick = 2'd1;
      end
      else if (queue_ready[2]) begin
        pick = 2'd2;
      end
      else begin
        pick = 2'd3;
      end
    end
  end

  // Offer the head slot once all four sums are in the table
  // The completion flag is one cycle old, so it is ignored for two cycles
  // after a take, while it may still describe the slot just released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
      took_before <= 1'b0;
    end
    else begin
      head_done <= resident[head] && (arrived[head] == 3'd4);
      took_before <= took;
    end
  end

  assign head_complete = head_done && !score_valid && !took && !took_before && !hold;

  always_comb begin
    queue_pop = 4'd0;
    if ((seq == SEQ_IDLE) && !head_complete && (queue_ready != 4'd0)) begin
      queue_pop[pick] = 1'b1;
    end
  end

  // Step the sequencer
  // One table access is in flight at a time, so a read always sees the
  // write of the sum before it and needs no bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= SEQ_IDLE;
    end
    else begin
      case (seq)
        SEQ_IDLE: begin
          if (head_complete) begin
            seq <= SEQ_OUT_READ;
          end
          else if (queue_ready != 4'd0) begin
            seq <= SEQ_ISSUE;
          end
        end
        SEQ_ISSUE: begin
          if (op_first) begin
            seq <= SEQ_IDLE;
          end
          else begin
            seq <= SEQ_CAPTURE;
          end
        end
        SEQ_CAPTURE: begin
          seq <= SEQ_ADD;
        end
        SEQ_ADD: begin
          seq <= SEQ_WRITE;
        end
        SEQ_WRITE: begin
          seq <= SEQ_IDLE;
        end
        SEQ_OUT_READ: begin
          seq <= SEQ_OUT_CAPTURE;
        end
        default: begin
          seq <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign op_first = (arrived[op_slot] == 3'd0);

  // Hold the operands
  always_ff @(posedge clk) begin
    if (queue_pop != 4'd0) begin
      op_slot <= queue_slot[pick];
      op_value <= queue_value[pick];
    end
    if (seq == SEQ_ISSUE) begin
      op_tag <= slot_tag[op_slot];
    end
    if (seq == SEQ_CAPTURE) begin
      read_word <= table_rdata;
    end
    if (seq == SEQ_ADD) begin
      sum_word <= read_word + op_value;
    end
  end

  // Drive the table port
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = slot_tag[op_slot];
    table_wdata = op_value;
    case (seq)
      SEQ_ISSUE: begin
        table_ce = 1'b1;
        table_we = op_first;
      end
      SEQ_WRITE: begin
        table_ce = 1'b1;
        table_we = 1'b1;
        table_addr = op_tag;
        table_wdata = sum_word;
      end
      SEQ_OUT_READ: begin
        table_ce = 1'b1;
        table_addr = slot_tag[head];
      end
      default: begin
        table_ce = 1'b0;
      end
    endcase
  end

  twe_sram_256x32 u_table (
    .clk         (clk),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rdata = table_rdata;

  // Track the resident slots
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_tag[alloc_slot] <= alloc_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident <= 16'd0;
      head <= 4'd0;
      for (int s = 0; s < 16; s++) begin
        arrived[s] <= 3'd0;
      end
    end
    else begin
      if (alloc_valid) begin
        resident[alloc_slot] <= 1'b1;
        arrived[alloc_slot] <= 3'd0;
      end
      if (seq == SEQ_ISSUE) begin
        arrived[op_slot] <= arrived[op_slot] + 3'd1;
      end
      if (took) begin
        resident[head] <= 1'b0;
        head <= head + 4'd1;
      end
    end
  end

  // Mark accepted tags until their scores are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= 256'd0;
    end
    else begin
      if (commit_valid) begin
        tag_busy[commit_tag] <= 1'b1;
      end
      if (took) begin
        tag_busy[score_tag] <= 1'b0;
      end
    end
  end

  // Drive the score port
  // score_ready reaches only this valid register and the take register, so
  // that a score taken in one cycle is never offered in the next.
  always_ff @(posedge clk) begin
    if (seq == SEQ_OUT_CAPTURE) begin
      score_value <= table_rdata;
      score_tag <= slot_tag[head];
    end
    if (!rst_n) begin
      score_valid <= 1'b0;
      took <= 1'b0;
    end
    else begin
      score_valid <= (score_valid && !score_ready) || (seq == SEQ_OUT_CAPTURE);
      took <= score_valid && score_ready;
    end
  end

  assign taken = took;

  // Report the slot state
  for (genvar s = 0; s < 16; s++) begin : g_open
    assign slot_open[s] = resident[s] && (arrived[s] != 3'd4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summed <= 1'b1;
      empty <= 1'b1;
    end
    else begin
      summed <= (slot_open == 16'd0);
      empty <= (resident == 16'd0);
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

  // Check the tag and slot rules
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(commit_valid && tag_busy[commit_tag]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(alloc_valid && resident[alloc_slot]));

endmodule
