// Walker step datapath
module twe_walker_step (
  input  logic        clk,
  input  logic        reset,
  input  logic        issue_valid,
  input  logic [3:0]  issue_slot,
  input  logic [2:0]  issue_offset,
  input  logic [63:0] node_rdata [8],
  output logic        feature_read,
  output logic        feature_bank,
  output logic [7:0]  feature_row,
  input  logic [63:0] feature_rdata [2],
  output logic        wb_is_node,
  output logic [10:0] wb_addr,
  output logic        leaf_valid,
  output logic [3:0]  leaf_slot,
  output logic [31:0] leaf_score
);

  // Pipeline the valid bits
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic       s5_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end
    else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // Register the node window
  logic [3:0]  s1_slot;
  logic [2:0]  s1_offset;
  logic [3:0]  s2_slot;
  logic [2:0]  s2_offset;
  logic [63:0] window [8];

  always_ff @(posedge clk) begin
    s1_slot <= issue_slot;
    s1_offset <= issue_offset;
    s2_slot <= s1_slot;
    s2_offset <= s1_offset;
    for (int b = 0; b < 8; b++) begin
      window[b] <= node_rdata[b];
    end
  end

  // Count stored children in every bank word
  // The counts are taken before the rotation, where they are hidden behind the fanout of the offset. Entry j counts
  // bitmap bits 0 to 4j+3.
  logic [3:0] window_prefix [8][3];
  logic [3:0] header_prefix [3];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      window_prefix[b][0] = 4'(window[b][16]) + 4'(window[b][17]) + 4'(window[b][18]) + 4'(window[b][19]);
      for (int j = 1; j < 3; j++) begin
        window_prefix[b][j] = window_prefix[b][j-1] + 4'(window[b][16+4*j]) + 4'(window[b][17+4*j]) + 4'(window[b][18+4*j]) + 4'(window[b][19+4*j]);
      end
    end
  end

  // Rotate the window to the record
  logic [63:0] record [8];
  logic [63:0] header;
  logic [6:0]  unused_header;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      record[k] = window[3'(k) + s2_offset];
    end
    for (int j = 0; j < 3; j++) begin
      header_prefix[j] = window_prefix[s2_offset][j];
    end
  end

  assign header = record[0];
  assign unused_header = {header[47:43], header[15], header[7]};
  assign feature_read = s2_valid;
  assign feature_bank = header[2] ^ s2_slot[0];
  assign feature_row = {s2_slot, header[6:3]};

  logic [3:0]   s3_slot;
  logic         s3_bank;
  logic [1:0]   s3_lane;
  logic [3:0]   s3_count;
  logic [2:0]   s3_stride;
  logic [15:0]  s3_bitmap;
  logic [10:0]  s3_base;
  logic [15:0]  s3_threshold0;
  logic [447:0] s3_body;
  logic [3:0]   s3_prefix [3];

  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    for (int j = 0; j < 3; j++) begin
      s3_prefix[j] <= header_prefix[j];
    end
    s3_bank <= feature_bank;
    s3_lane <= header[1:0];
    s3_count <= header[11:8];
    s3_stride <= header[14:12];
    s3_bitmap <= header[31:16];
    s3_base <= header[42:32];
    s3_threshold0 <= header[63:48];
    for (int k = 1; k < 8; k++) begin
      s3_body[64*(k-1) +: 64] <= record[k];
    end
  end

  // Select the feature lane
  logic [63:0] feature_word;
  logic [15:0] feature;
  logic [3:0]  below [16];
  logic [6:0]  multiple [16];
  logic [6:0]  child_offset [16];
  logic [3:0]  leaf_index [16];
  logic [14:0] count_mask;
  logic [4:0]  leaf_start;

  assign feature_word = feature_rdata[s3_bank];
  assign feature = feature_word[16*s3_lane +: 16];

  // Count stored children below each child
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      below[c] = (c >= 4) ? s3_prefix[c/4 - 1] : '0;
      for (int i = 0; i < 16; i++) begin
        if (i >= 4 * (c / 4) && i < c) begin
          below[c] = below[c] + 4'(s3_bitmap[i]);
        end
      end
    end
  end

  // Locate leaves and child offsets
  assign leaf_start = 5'd2 + {1'b0, 3'(({1'b0, s3_count} + 5'd2) >> 2), 1'b0};

  // Take the record size times the count from a table
  // The table depends on the stride alone and is ready long before the counts, so each offset is a select, not a multiply.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      multiple[k] = 7'({1'b0, s3_stride} + 4'd1) * 7'(k);
    end
    for (int c = 0; c < 16; c++) begin
      child_offset[c] = multiple[below[c]];
      leaf_index[c] = 4'(leaf_start + 5'(c) - 5'(below[c]));
    end
    for (int k = 0; k < 15; k++) begin
      count_mask[k] = 4'(k) < s3_count;
    end
  end

  logic [3:0]   s4_slot;
  logic [15:0]  s4_feature;
  logic [14:0]  s4_count_mask;
  logic [6:0]   s4_child_offset [16];
  logic [3:0]   s4_leaf_index [16];
  logic [15:0]  s4_bitmap;
  logic [10:0]  s4_base;
  logic [15:0]  s4_threshold0;
  logic [447:0] s4_body;

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_feature <= feature;
    s4_count_mask <= count_mask;
    for (int c = 0; c < 16; c++) begin
      s4_child_offset[c] <= child_offset[c];
      s4_leaf_index[c] <= leaf_index[c];
    end
    s4_bitmap <= s3_bitmap;
    s4_base <= s3_base;
    s4_threshold0 <= s3_threshold0;
    s4_body <= s3_body;
  end

  // Compare with every threshold
  logic [15:0] threshold [15];
  logic [14:0] less;
  logic [10:0] child_addr [16];

  always_comb begin
    threshold[0] = s4_threshold0;
    for (int k = 1; k < 15; k++) begin
      threshold[k] = s4_body[16*(k-1) +: 16];
    end
    for (int k = 0; k < 15; k++) begin
      less[k] = s4_count_mask[k] && (threshold[k] < s4_feature);
    end
    for (int c = 0; c < 16; c++) begin
      child_addr[c] = s4_base + 11'(s4_child_offset[c]);
    end
  end

  logic [3:0]   s5_slot;
  logic [14:0]  s5_less;
  logic [10:0]  s5_child_addr [16];
  logic [3:0]   s5_leaf_index [16];
  logic [15:0]  s5_bitmap;
  logic [447:0] s5_body;

  always_ff @(posedge clk) begin
    s5_slot <= s4_slot;
    s5_less <= less;
    for (int c = 0; c < 16; c++) begin
      s5_child_addr[c] <= child_addr[c];
      s5_leaf_index[c] <= s4_leaf_index[c];
    end
    s5_bitmap <= s4_bitmap;
    s5_body <= s4_body;
  end

  // Choose the child
  // Thresholds are stored in ascending order, so the compare results form a thermometer code. Its edge marks the child, which saves a population count in the loop.
  logic [15:0] chosen;
  logic [3:0]  chosen_leaf;
  logic [31:0] leaf_word;

  assign chosen = {1'b0, s5_less} ^ {s5_less, 1'b1};

  always_comb begin
    wb_addr = '0;
    chosen_leaf = '0;
    for (int c = 0; c < 16; c++) begin
      wb_addr = wb_addr | (chosen[c] ? s5_child_addr[c] : '0);
      chosen_leaf = chosen_leaf | (chosen[c] ? s5_leaf_index[c] : '0);
    end
  end

  assign wb_is_node = (chosen & s5_bitmap) != '0;

  // Pick the leaf score
  always_comb begin
    leaf_word = '0;
    for (int w = 2; w < 16; w++) begin
      if (chosen_leaf == 4'(w)) begin
        leaf_word = s5_body[32*(w-2) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_valid <= 1'b0;
    end
    else begin
      leaf_valid <= s5_valid && !wb_is_node;
    end
  end

  always_ff @(posedge clk) begin
    leaf_slot <= s5_slot;
    leaf_score <= leaf_word;
  end

endmodule
