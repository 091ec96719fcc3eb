// Register port and register file
module twe_regs (
  // Register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,

  // Engine state
  input  logic        rx_quiet,
  input  logic        stage_empty,
  input  logic        loader_busy,
  input  logic        score_empty,
  input  logic        walker_busy,
  input  logic        err_header,
  input  logic        err_truncated,
  input  logic        err_overlong,
  input  logic        forest_loaded,
  input  logic        score_taken,

  // Memory test
  input  logic [1:0]  top_bist_done,
  input  logic [1:0]  top_bist_fail,
  input  logic [3:0]  walker_bist_done,
  input  logic [3:0]  walker_bist_fail,
  output logic        bist_start,
  output logic        hold,

  // Walker configuration
  output logic [3:0]  ctl_threads
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_FORWARD,
    CFG_ACK
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_ARM,
    CORE_IDLE,
    CORE_CLAIM,
    CORE_ACK
  } core_state_t;

  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h01;
  localparam logic [7:0]  ADDR_ERROR = 8'h02;
  localparam logic [7:0]  ADDR_THREADS = 8'h03;
  localparam logic [7:0]  ADDR_BIST = 8'h04;
  localparam logic [7:0]  ADDR_BIST_RESULT = 8'h05;
  localparam logic [7:0]  ADDR_SCORES = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h5457_4531;

  // Register port side
  cfg_state_t  cfg_state;
  logic        cfg_reset_n;
  logic        req_sync;
  logic        ack_sync;
  logic        core_run_sync;
  logic        fwd_req;
  logic        fwd_we;
  logic [7:0]  fwd_addr;
  logic [3:0]  fwd_wdata;

  // Core side
  core_state_t core_state;
  logic        core_req;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [31:0] read_value;
  logic        bist_request;
  logic [3:0]  error;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;
  logic        forest;
  logic        idle;
  logic        bist_busy;
  logic        bist_claim;
  logic [2:0]  claim_wait;
  logic [3:0]  bist_mask;
  logic        bist_finished;
  logic        bist_refused;
  logic [6:0]  bist_result;
  logic [31:0] scores;

  // Synchronize into cfg_clk
  twe_sync #(.WIDTH(1)) u_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  twe_sync #(.WIDTH(1)) u_req_sync (
    .clk (cfg_clk),
    .d   (cfg_req),
    .q   (req_sync)
  );

  twe_sync #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  twe_sync #(.WIDTH(1)) u_core_run_sync (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (core_run_sync)
  );

  // Run the port handshake
  // While the core is in reset the port answers by itself with zero data,
  // and it forwards a request only once the core's acknowledge is low.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_state <= CFG_IDLE;
      cfg_ack <= 1'b0;
      fwd_req <= 1'b0;
    end
    else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (req_sync && !core_run_sync) begin
            cfg_rdata <= 32'd0;
            cfg_ack <= 1'b1;
            cfg_state <= CFG_ACK;
          end
          else if (req_sync && !ack_sync) begin
            fwd_we <= cfg_we;
            fwd_addr <= cfg_addr;
            fwd_wdata <= cfg_wdata[3:0];
            fwd_req <= 1'b1;
            cfg_state <= CFG_FORWARD;
          end
        end
        CFG_FORWARD: begin
          if (!core_run_sync) begin
            cfg_rdata <= 32'd0;
            cfg_ack <= 1'b1;
            fwd_req <= 1'b0;
            cfg_state <= CFG_ACK;
          end
          else if (ack_sync) begin
            cfg_rdata <= core_rdata;
            cfg_ack <= 1'b1;
            fwd_req <= 1'b0;
            cfg_state <= CFG_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            cfg_ack <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // Synchronize into clk
  twe_sync #(.WIDTH(1)) u_fwd_sync (
    .clk (clk),
    .d   (fwd_req),
    .q   (core_req)
  );

  // Read the addressed register
  always_comb begin
    case (fwd_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {29'd0, bist_busy, forest, idle};
      ADDR_ERROR: read_value = {28'd0, error};
      ADDR_THREADS: read_value = {28'd0, ctl_threads};
      ADDR_BIST_RESULT: read_value = {25'd0, bist_result};
      ADDR_SCORES: read_value = scores;
      default: read_value = 32'd0;
    endcase
  end

  assign bist_request = fwd_we && (fwd_addr == ADDR_BIST) && fwd_wdata[0];

  // Perform the access
  // A memory test start first claims the engine, which stops new headers,
  // and then waits four cycles for the idle flag to settle before it decides.
  // The claim is held until the busy flag takes over from it.
  always_ff @(posedge clk) begin
    bist_start <= 1'b0;
    bist_refused <= 1'b0;
    error_clear <= 4'd0;
    if (!core_rst_n) begin
      core_state <= CORE_ARM;
      core_ack <= 1'b0;
      ctl_threads <= 4'd0;
      bist_claim <= 1'b0;
      claim_wait <= 3'd0;
    end
    else begin
      if (bist_start) begin
        bist_claim <= 1'b0;
      end
      case (core_state)
        CORE_ARM: begin
          if (!core_req) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (core_req) begin
            core_rdata <= read_value;
            if (bist_request) begin
              bist_claim <= 1'b1;
              claim_wait <= 3'd4;
              core_state <= CORE_CLAIM;
            end
            else begin
              if (fwd_we && (fwd_addr == ADDR_THREADS)) begin
                ctl_threads <= fwd_wdata;
              end
              if (fwd_we && (fwd_addr == ADDR_ERROR)) begin
                error_clear <= fwd_wdata;
              end
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_CLAIM: begin
          if (claim_wait != 3'd0) begin
            claim_wait <= claim_wait - 3'd1;
          end
          else begin
            bist_start <= idle;
            bist_refused <= !idle;
            bist_claim <= idle;
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!core_req) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the error flags
  assign error_set = {bist_refused, err_overlong, err_truncated, err_header};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error <= 4'd0;
    end
    else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Track the engine state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
      forest <= 1'b0;
      scores <= 32'd0;
    end
    else begin
      idle <= rx_quiet && stage_empty && !loader_busy && score_empty && !walker_busy && !bist_busy && !bist_start;
      if (bist_start) begin
        forest <= 1'b0;
      end
      else if (forest_loaded) begin
        forest <= 1'b1;
      end
      if (score_taken) begin
        scores <= scores + 32'd1;
      end
    end
  end

  // Run the memory test
  // The done flags of the last test stay high for a few cycles after a
  // start, so they are ignored until the mask has counted down.
  assign bist_finished = (bist_mask == 4'd0) && (top_bist_done == 2'b11) && (walker_bist_done == 4'hf);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_busy <= 1'b0;
      bist_mask <= 4'd0;
      bist_result <= 7'd0;
    end
    else if (bist_start) begin
      bist_busy <= 1'b1;
      bist_mask <= 4'd15;
      bist_result <= 7'd0;
    end
    else if (bist_busy) begin
      if (bist_mask != 4'd0) begin
        bist_mask <= bist_mask - 4'd1;
      end
      else if (bist_finished) begin
        bist_busy <= 1'b0;
        bist_result <= {walker_bist_fail, |top_bist_fail, (|top_bist_fail) || (|walker_bist_fail), 1'b1};
      end
    end
  end

  assign hold = bist_claim || bist_busy;

endmodule
