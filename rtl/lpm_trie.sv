// Trie partition
module lpm_trie (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        lk_in_valid,
  input  logic [63:0] lk_in_key,
  input  logic [9:0]  lk_in_tag,
  input  logic [1:0]  lk_in_state,
  input  logic [9:0]  lk_in_index,
  input  logic [6:0]  lk_in_pos,
  input  logic [13:0] lk_in_next_hop,
  input  logic        lk_in_hit,

  output logic        lk_out_valid,
  output logic        lk_out_hit,
  output logic [13:0] lk_out_next_hop,
  output logic [9:0]  lk_out_tag,

  input  logic [80:0] chain_in,
  output logic [80:0] chain_out,
  output logic        wr_pending,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int LEVELS = 4;

  logic         reset_n;

  logic         stage_valid [5];
  logic [1:0]   stage_state [5];
  logic [9:0]   stage_tag [5];
  logic [13:0]  stage_next_hop [5];
  logic         stage_hit [5];
  logic [9:0]   stage_index [5];
  logic [6:0]   stage_position [3];
  logic [6:0]   stage_mismatch [1:4];
  logic [63:0]  stage_key [5];

  logic         leaf_valid;
  logic         leaf_search;
  logic [9:0]   leaf_tag;
  logic [13:0]  leaf_next_hop;
  logic         leaf_hit;
  logic [7:0]   leaf_index;
  logic [6:0]   leaf_common;

  logic         backtrack_valid;
  logic         backtrack_search;
  logic [9:0]   backtrack_tag;
  logic [13:0]  backtrack_next_hop;
  logic         backtrack_hit;
  logic [7:0]   backtrack_index;
  logic [6:0]   backtrack_common;

  logic [3:0]   level_read;
  logic [1:0]   leaf_read;
  logic [1:0]   backtrack_read;
  logic [3:0]   level_write;
  logic [1:0]   leaf_write;
  logic [1:0]   backtrack_write;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  // Register the reset and the lookup at the pins
  always_ff @(posedge clk) begin
    reset_n <= srst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= lk_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_state[0] <= lk_in_state;
    stage_tag[0] <= lk_in_tag;
    stage_next_hop[0] <= lk_in_next_hop;
    stage_hit[0] <= lk_in_hit;
    stage_index[0] <= lk_in_index;
    stage_position[0] <= lk_in_pos;
    stage_key[0] <= lk_in_key;
  end

  // Walk the four node levels
  lpm_trie_level #(
    .LEVEL  (1),
    .LEVELS (LEVELS)
  ) u_level1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (stage_valid[0]),
    .in_state      (stage_state[0]),
    .in_tag        (stage_tag[0]),
    .in_next_hop   (stage_next_hop[0]),
    .in_hit        (stage_hit[0]),
    .in_index      (stage_index[0]),
    .in_position   (stage_position[0]),
    .in_mismatch   (7'd64),
    .in_key        (stage_key[0]),
    .node_read     (level_read[0]),
    .node_write    (level_write[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .out_valid     (stage_valid[1]),
    .out_state     (stage_state[1]),
    .out_tag       (stage_tag[1]),
    .out_next_hop  (stage_next_hop[1]),
    .out_hit       (stage_hit[1]),
    .out_index     (stage_index[1]),
    .out_position  (stage_position[1]),
    .out_mismatch  (stage_mismatch[1]),
    .out_key       (stage_key[1])
  );

  lpm_trie_level #(
    .LEVEL  (2),
    .LEVELS (LEVELS)
  ) u_level2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (stage_valid[1]),
    .in_state      (stage_state[1]),
    .in_tag        (stage_tag[1]),
    .in_next_hop   (stage_next_hop[1]),
    .in_hit        (stage_hit[1]),
    .in_index      (stage_index[1]),
    .in_position   (stage_position[1]),
    .in_mismatch   (stage_mismatch[1]),
    .in_key        (stage_key[1]),
    .node_read     (level_read[1]),
    .node_write    (level_write[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .out_valid     (stage_valid[2]),
    .out_state     (stage_state[2]),
    .out_tag       (stage_tag[2]),
    .out_next_hop  (stage_next_hop[2]),
    .out_hit       (stage_hit[2]),
    .out_index     (stage_index[2]),
    .out_position  (stage_position[2]),
    .out_mismatch  (stage_mismatch[2]),
    .out_key       (stage_key[2])
  );

  lpm_trie_level #(
    .LEVEL  (3),
    .LEVELS (LEVELS)
  ) u_level3 (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (stage_valid[2]),
    .in_state      (stage_state[2]),
    .in_tag        (stage_tag[2]),
    .in_next_hop   (stage_next_hop[2]),
    .in_hit        (stage_hit[2]),
    .in_index      (stage_index[2]),
    .in_position   (stage_position[2]),
    .in_mismatch   (stage_mismatch[2]),
    .in_key        (stage_key[2]),
    .node_read     (level_read[2]),
    .node_write    (level_write[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .out_valid     (stage_valid[3]),
    .out_state     (stage_state[3]),
    .out_tag       (stage_tag[3]),
    .out_next_hop  (stage_next_hop[3]),
    .out_hit       (stage_hit[3]),
    .out_index     (stage_index[3]),
    .out_position  (),
    .out_mismatch  (stage_mismatch[3]),
    .out_key       (stage_key[3])
  );

  lpm_trie_level #(
    .LEVEL  (4),
    .LEVELS (LEVELS)
  ) u_level4 (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (stage_valid[3]),
    .in_state      (stage_state[3]),
    .in_tag        (stage_tag[3]),
    .in_next_hop   (stage_next_hop[3]),
    .in_hit        (stage_hit[3]),
    .in_index      (stage_index[3]),
    .in_position   (7'd0),
    .in_mismatch   (stage_mismatch[3]),
    .in_key        (stage_key[3]),
    .node_read     (level_read[3]),
    .node_write    (level_write[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .out_valid     (stage_valid[4]),
    .out_state     (stage_state[4]),
    .out_tag       (stage_tag[4]),
    .out_next_hop  (stage_next_hop[4]),
    .out_hit       (stage_hit[4]),
    .out_index     (stage_index[4]),
    .out_position  (),
    .out_mismatch  (stage_mismatch[4]),
    .out_key       (stage_key[4])
  );

  // Check the leaf
  lpm_trie_leaf u_leaf (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (stage_valid[4]),
    .in_state      (stage_state[4]),
    .in_tag        (stage_tag[4]),
    .in_next_hop   (stage_next_hop[4]),
    .in_hit        (stage_hit[4]),
    .in_index      (stage_index[4][8:0]),
    .in_mismatch   (stage_mismatch[4]),
    .in_key        (stage_key[4]),
    .leaf_read     (leaf_read),
    .leaf_write    (leaf_write),
    .write_address (write_address),
    .write_data    (write_data),
    .out_valid     (leaf_valid),
    .out_search    (leaf_search),
    .out_tag       (leaf_tag),
    .out_next_hop  (leaf_next_hop),
    .out_hit       (leaf_hit),
    .out_index     (leaf_index),
    .out_common    (leaf_common)
  );

  // Backtrack twice, the second stage into the result pins
  lpm_trie_backtrack #(
    .LAST (1'b0)
  ) u_backtrack1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (leaf_valid),
    .in_search     (leaf_search),
    .in_tag        (leaf_tag),
    .in_next_hop   (leaf_next_hop),
    .in_hit        (leaf_hit),
    .in_index      (leaf_index),
    .in_common     (leaf_common),
    .entry_read    (backtrack_read[0]),
    .entry_write   (backtrack_write[0]),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .out_valid     (backtrack_valid),
    .out_search    (backtrack_search),
    .out_tag       (backtrack_tag),
    .out_next_hop  (backtrack_next_hop),
    .out_hit       (backtrack_hit),
    .out_index     (backtrack_index),
    .out_common    (backtrack_common)
  );

  lpm_trie_backtrack #(
    .LAST (1'b1)
  ) u_backtrack2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (backtrack_valid),
    .in_search     (backtrack_search),
    .in_tag        (backtrack_tag),
    .in_next_hop   (backtrack_next_hop),
    .in_hit        (backtrack_hit),
    .in_index      (backtrack_index),
    .in_common     (backtrack_common),
    .entry_read    (backtrack_read[1]),
    .entry_write   (backtrack_write[1]),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .out_valid     (lk_out_valid),
    .out_search    (),
    .out_tag       (lk_out_tag),
    .out_next_hop  (lk_out_next_hop),
    .out_hit       (lk_out_hit),
    .out_index     (),
    .out_common    ()
  );

  // Take and hold table writes
  lpm_trie_write u_write (
    .clk             (clk),
    .reset_n         (reset_n),
    .chain_in        (chain_in),
    .chain_out       (chain_out),
    .wr_pending      (wr_pending),
    .level_read      (level_read),
    .leaf_read       (leaf_read),
    .backtrack_read  (backtrack_read),
    .level_write     (level_write),
    .leaf_write      (leaf_write),
    .backtrack_write (backtrack_write),
    .write_address   (write_address),
    .write_data      (write_data),
    .scan_en         (scan_en)
  );

  // Scan chains are stitched after placement, so the outputs stay low here.
  assign scan_out = 2'd0;

endmodule
