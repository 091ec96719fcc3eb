// Document stream receiver
module twe_stream_rx (
  input  logic         clk,
  input  logic         rst_n,

  // Stream port
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Header conditions
  input  logic         hold,
  input  logic         stage_free,
  input  logic         drained,
  input  logic [255:0] tag_busy,

  // Staging writes
  output logic         st_valid,
  output logic [4:0]   st_beat,
  output logic [63:0]  st_data,
  output logic         st_commit,
  output logic [7:0]   st_tag,

  // Forest writes
  output logic         fw_valid,
  output logic [1:0]   fw_walker,
  output logic [1:0]   fw_op,
  output logic [10:0]  fw_addr,
  output logic [63:0]  fw_data,

  // Status
  output logic         err_header,
  output logic         err_truncated,
  output logic         err_overlong,
  output logic         forest_loaded,
  output logic         quiet
);

  typedef enum logic [2:0] {
    RX_HEADER,
    RX_DOC,
    RX_NODES,
    RX_ROOTS,
    RX_DISCARD
  } rx_state_t;

  localparam logic [3:0] TYPE_DOC = 4'd1;
  localparam logic [3:0] TYPE_NODES = 4'd2;
  localparam logic [3:0] TYPE_ROOTS = 4'd3;

  // Input registers
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        ready_before;
  logic        taken;
  logic        peek;

  // Header decode
  logic [3:0]  head_type;
  logic [11:0] node_count;
  logic [6:0]  root_count;
  logic        head_doc;
  logic        head_nodes;
  logic        head_roots;
  logic        head_bad;
  logic        head_pay_ge1;
  logic        head_pay_ge2;
  logic        head_pay_ge3;
  logic [4:0]  root_beats;

  // Header check pipeline
  logic        check_valid;
  logic        check_doc;
  logic        check_forest;
  logic        check_bad;
  logic        check_roots;
  logic        check_pay_ge1;
  logic        check_pay_ge2;
  logic        check_pay_ge3;
  logic        check_busy;
  logic        drained_q;
  logic        accept;

  // Packet state
  rx_state_t   state;
  rx_state_t   state_next;
  logic [1:0]  settle;
  logic        settled;
  logic [11:0] remain;
  logic [11:0] remain_next;
  logic        remain_ge1;
  logic        remain_ge2;
  logic        remain_ge3;
  logic        last_by_count;
  logic        plan;
  logic [4:0]  beat;
  logic [7:0]  tag;
  logic [1:0]  walker;
  logic [10:0] node_addr;
  logic [6:0]  tree_count;

  // Root unpacker
  logic [63:0] root_word;
  logic [2:0]  root_left;
  logic [6:0]  roots_pending;
  logic [5:0]  root_index;
  logic        count_pending;
  logic        unpacker_idle;

  // Capture the port
  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_before <= 1'b0;
    end
    else begin
      in_valid <= s_axis_tvalid;
      ready_before <= s_axis_tready;
    end
  end

  assign taken = in_valid && ready_before;
  assign peek = in_valid && !ready_before;

  // Decode a header
  assign head_type = in_data[63:60];
  assign node_count = in_data[11:0];
  assign root_count = in_data[6:0];
  assign root_beats = 5'((root_count + 7'd3) >> 2);
  assign head_doc = (head_type == TYPE_DOC);
  assign head_nodes = (head_type == TYPE_NODES) && (node_count <= 12'd2048);
  assign head_roots = (head_type == TYPE_ROOTS) && (root_count <= 7'd64);
  assign head_bad = !head_doc && !head_nodes && !head_roots;
  assign head_pay_ge1 = head_doc || (head_nodes && (node_count != 12'd0)) || (head_roots && (root_count != 7'd0));
  assign head_pay_ge2 = head_doc || (head_nodes && (node_count > 12'd1)) || (head_roots && (root_count > 7'd4));
  assign head_pay_ge3 = head_doc || (head_nodes && (node_count > 12'd2)) || (head_roots && (root_count > 7'd8));

  // Check a waiting header
  // A header is checked only after the state has settled for two cycles, so
  // the busy bit and the staging count of the packet before it are current.
  // A header is taken only after it has been checked, so the registered
  // flags also describe it in the cycles where it is taken.
  assign settled = settle[1];
  assign unpacker_idle = (root_left == 3'd0) && !count_pending;

  always_ff @(posedge clk) begin
    check_doc <= head_doc;
    check_forest <= head_nodes || head_roots;
    check_bad <= head_bad;
    check_roots <= head_roots;
    check_pay_ge1 <= head_pay_ge1;
    check_pay_ge2 <= head_pay_ge2;
    check_pay_ge3 <= head_pay_ge3;
    check_busy <= tag_busy[in_data[7:0]];
    if (!rst_n) begin
      check_valid <= 1'b0;
      drained_q <= 1'b0;
    end
    else begin
      check_valid <= peek && (state == RX_HEADER) && settled && !s_axis_tready;
      drained_q <= drained;
    end
  end

  // Accept a checked header
  always_comb begin
    accept = 1'b0;
    if (check_valid && peek && (state == RX_HEADER) && !s_axis_tready && !hold) begin
      accept = check_bad || (check_doc && !check_busy && stage_free) || (check_forest && drained_q);
    end
  end

  // Count the packet
  assign last_by_count = (remain == 12'd1);

  always_comb begin
    state_next = state;
    remain_next = remain;
    case (state)
      RX_HEADER: begin
        if (taken) begin
          if (in_last) begin
            state_next = RX_HEADER;
          end
          else if (check_bad || !check_pay_ge1) begin
            state_next = RX_DISCARD;
          end
          else if (check_doc) begin
            state_next = RX_DOC;
            remain_next = 12'd32;
          end
          else if (!check_roots) begin
            state_next = RX_NODES;
            remain_next = node_count;
          end
          else begin
            state_next = RX_ROOTS;
            remain_next = {7'd0, root_beats};
          end
        end
      end
      RX_DOC, RX_NODES, RX_ROOTS: begin
        if (taken) begin
          remain_next = remain - 12'd1;
          if (in_last) begin
            state_next = RX_HEADER;
          end
          else if (last_by_count) begin
            state_next = RX_DISCARD;
          end
        end
      end
      default: begin
        if (taken && in_last) begin
          state_next = RX_HEADER;
        end
      end
    endcase
  end

  // Keep the small-count flags beside the counter
  // The flags shift on every payload beat instead of decoding the new count,
  // which keeps the decrement off the path into the ready planner.
  always_ff @(posedge clk) begin
    remain <= remain_next;
    if (taken && (state == RX_HEADER)) begin
      remain_ge1 <= check_pay_ge1;
      remain_ge2 <= check_pay_ge2;
      remain_ge3 <= check_pay_ge3;
    end
    else if (taken) begin
      remain_ge1 <= remain_ge2;
      remain_ge2 <= remain_ge3;
      remain_ge3 <= (remain > 12'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RX_HEADER;
      settle <= 2'd0;
    end
    else begin
      state <= state_next;
      if ((state != RX_HEADER) || taken || !unpacker_idle) begin
        settle <= 2'd0;
      end
      else if (!settled) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // Plan the next ready
  // The beat offered in this cycle is seen only in the next one, so ready
  // stays high only while a beat is certain to remain after this cycle.
  always_comb begin
    plan = 1'b0;
    case (state)
      RX_HEADER: begin
        if (taken) begin
          if (check_bad) begin
            plan = !in_last;
          end
          else if (check_roots) begin
            plan = 1'b0;
          end
          else begin
            plan = !in_last && (s_axis_tready ? check_pay_ge2 : check_pay_ge1);
          end
        end
        else if (s_axis_tready) begin
          plan = check_bad || check_pay_ge1;
        end
        else begin
          plan = accept;
        end
      end
      RX_DOC, RX_NODES: begin
        if (taken && in_last) begin
          plan = 1'b0;
        end
        else if (taken && s_axis_tready) begin
          plan = remain_ge3;
        end
        else if (taken || s_axis_tready) begin
          plan = remain_ge2;
        end
        else begin
          plan = remain_ge1;
        end
      end
      RX_ROOTS: begin
        plan = !taken && !s_axis_tready && (root_left == 3'd0) && remain_ge1;
      end
      default: begin
        plan = !(taken && in_last);
      end
    endcase
  end

  // Drive ready
  // The port's own tlast stops ready after a beat that ends a packet early.
  // This one gate in front of the ready register is deliberate, because
  // without it the beat after a short packet would be taken unchecked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end
    else begin
      s_axis_tready <= plan && !(s_axis_tvalid && s_axis_tlast && s_axis_tready);
    end
  end

  // Track the packet fields
  always_ff @(posedge clk) begin
    if (taken && (state == RX_HEADER)) begin
      tag <= in_data[7:0];
      walker <= in_data[49:48];
      tree_count <= root_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 5'd0;
      node_addr <= 11'd0;
    end
    else if (taken && (state == RX_HEADER)) begin
      beat <= 5'd0;
      node_addr <= in_data[42:32];
    end
    else if (taken && (state == RX_DOC)) begin
      beat <= beat + 5'd1;
    end
    else if (taken && (state == RX_NODES)) begin
      node_addr <= node_addr + 11'd1;
    end
  end

  // Write document beats
  always_ff @(posedge clk) begin
    st_beat <= beat;
    st_data <= in_data;
    st_tag <= tag;
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_commit <= 1'b0;
    end
    else begin
      st_valid <= taken && (state == RX_DOC);
      st_commit <= taken && (state == RX_DOC) && last_by_count;
    end
  end

  // Unpack roots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_left <= 3'd0;
      roots_pending <= 7'd0;
      root_index <= 6'd0;
      count_pending <= 1'b0;
    end
    else begin
      if (taken && (state == RX_HEADER)) begin
        roots_pending <= root_count;
        root_index <= 6'd0;
        count_pending <= check_roots && !check_pay_ge1;
      end
      else if (taken && (state == RX_ROOTS)) begin
        root_word <= in_data;
        root_left <= (roots_pending > 7'd4) ? 3'd4 : roots_pending[2:0];
        count_pending <= last_by_count;
      end
      else if (root_left != 3'd0) begin
        root_word <= root_word >> 16;
        root_left <= root_left - 3'd1;
        roots_pending <= roots_pending - 7'd1;
        root_index <= root_index + 6'd1;
      end
      else if (count_pending) begin
        count_pending <= 1'b0;
      end
    end
  end

  // Send forest writes
  always_ff @(posedge clk) begin
    fw_walker <= walker;
    if (taken && (state == RX_NODES)) begin
      fw_op <= 2'd1;
      fw_addr <= node_addr;
      fw_data <= in_data;
    end
    else if (root_left != 3'd0) begin
      fw_op <= 2'd2;
      fw_addr <= {5'd0, root_index};
      fw_data <= {53'd0, root_word[10:0]};
    end
    else begin
      fw_op <= 2'd3;
      fw_addr <= 11'd0;
      fw_data <= {57'd0, tree_count};
    end
    if (!rst_n) begin
      fw_valid <= 1'b0;
      forest_loaded <= 1'b0;
    end
    else begin
      fw_valid <= (taken && (state == RX_NODES)) || (root_left != 3'd0) || count_pending;
      forest_loaded <= (root_left == 3'd0) && count_pending;
    end
  end

  // Report errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_header <= 1'b0;
      err_truncated <= 1'b0;
      err_overlong <= 1'b0;
    end
    else begin
      err_header <= taken && (state == RX_HEADER) && check_bad;
      err_truncated <= taken && in_last
                       && (((state == RX_HEADER) && !check_bad && check_pay_ge1)
                           || (((state == RX_DOC) || (state == RX_NODES) || (state == RX_ROOTS)) && !last_by_count));
      err_overlong <= taken && !in_last
                      && (((state == RX_HEADER) && !check_bad && !check_pay_ge1)
                          || (((state == RX_DOC) || (state == RX_NODES) || (state == RX_ROOTS)) && last_by_count));
    end
  end

  // Report a quiet receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end
    else begin
      quiet <= (state == RX_HEADER) && settled && !s_axis_tready && !ready_before;
    end
  end

endmodule
