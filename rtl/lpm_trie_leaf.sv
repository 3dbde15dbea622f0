// Leaf check
module lpm_trie_leaf (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         in_valid,
  input  logic [1:0]   in_state,
  input  logic [9:0]   in_tag,
  input  logic [13:0]  in_next_hop,
  input  logic         in_hit,
  input  logic [8:0]   in_index,
  input  logic [6:0]   in_mismatch,
  input  logic [63:0]  in_key,

  output logic [1:0]   leaf_read,
  input  logic [1:0]   leaf_write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic         out_valid,
  output logic         out_search,
  output logic [9:0]   out_tag,
  output logic [13:0]  out_next_hop,
  output logic         out_hit,
  output logic [7:0]   out_index,
  output logic [6:0]   out_common
);

  localparam logic [1:0] STATE_LEAF = 2'd2;

  logic         lookup_leaf;
  logic [7:0]   bank0_address;
  logic [7:0]   bank1_address;
  logic [127:0] bank0_word;
  logic [127:0] bank1_word;

  logic         read_valid;
  logic         read_leaf;
  logic         read_bank;
  logic [9:0]   read_tag;
  logic [13:0]  read_next_hop;
  logic         read_hit;
  logic [6:0]   read_mismatch;
  logic [63:0]  read_key;

  logic [93:0]  leaf_word;
  logic         entry_valid;
  logic         entry_leaf;
  logic [9:0]   entry_tag;
  logic [13:0]  entry_next_hop;
  logic         entry_hit;
  logic [6:0]   entry_mismatch;
  logic [63:0]  entry_difference;
  logic [6:0]   entry_length;
  logic [13:0]  entry_hop;
  logic         entry_backtrack_valid;
  logic [7:0]   entry_backtrack;

  logic [7:0]   byte_zero;
  logic [2:0]   byte_count [8];
  logic [6:0]   zeros;
  logic [6:0]   common;
  logic         match;
  logic         found;

  // Read the bank that holds the leaf
  assign lookup_leaf = in_valid && in_state == STATE_LEAF;
  assign leaf_read[0] = lookup_leaf && !in_index[8];
  assign leaf_read[1] = lookup_leaf && in_index[8];
  assign bank0_address = leaf_read[0] ? in_index[7:0] : write_address;
  assign bank1_address = leaf_read[1] ? in_index[7:0] : write_address;

  lpm_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (leaf_read[0] || leaf_write[0]),
    .we    (leaf_write[0]),
    .addr  (bank0_address),
    .wdata (write_data),
    .rdata (bank0_word)
  );

  lpm_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (leaf_read[1] || leaf_write[1]),
    .we    (leaf_write[1]),
    .addr  (bank1_address),
    .wdata (write_data),
    .rdata (bank1_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_leaf <= in_state == STATE_LEAF;
    read_bank <= in_index[8];
    read_tag <= in_tag;
    read_next_hop <= in_next_hop;
    read_hit <= in_hit;
    read_mismatch <= in_mismatch;
    read_key <= in_key;
  end

  // Register the leaf and its difference from the key
  assign leaf_word = read_bank ? bank1_word[93:0] : bank0_word[93:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_leaf <= read_leaf;
    entry_tag <= read_tag;
    entry_next_hop <= read_next_hop;
    entry_hit <= read_hit;
    entry_mismatch <= read_mismatch;
    entry_difference <= read_key ^ leaf_word[63:0];
    entry_length <= leaf_word[70:64];
    entry_hop <= leaf_word[84:71];
    entry_backtrack_valid <= leaf_word[85];
    entry_backtrack <= leaf_word[93:86];
  end

  // Count leading zeros a byte at a time
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_zero[b] = entry_difference[63 - 8 * b -: 8] == 8'd0;
      byte_count[b] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (entry_difference[56 - 8 * b + i]) begin
          byte_count[b] = 3'(7 - i);
        end
      end
    end
  end

  always_comb begin
    zeros = 7'd64;
    for (int b = 7; b >= 0; b--) begin
      if (!byte_zero[b]) begin
        zeros = {1'b0, 3'(b), byte_count[b]};
      end
    end
  end

  // Compare the common prefix with the leaf length
  assign common = (zeros < entry_mismatch) ? zeros : entry_mismatch;
  assign match = zeros >= entry_length && entry_mismatch >= entry_length;
  assign found = entry_valid && entry_leaf && match;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_search <= entry_valid && entry_leaf && !match && entry_backtrack_valid;
    out_tag <= entry_tag;
    out_next_hop <= found ? entry_hop : entry_next_hop;
    out_hit <= found || entry_hit;
    out_index <= entry_backtrack;
    out_common <= common;
  end

endmodule
