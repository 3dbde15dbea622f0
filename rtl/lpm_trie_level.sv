// Trie level stage
module lpm_trie_level #(
  parameter int LEVEL = 1,
  parameter int LEVELS = 4
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         in_valid,
  input  logic [1:0]   in_state,
  input  logic [9:0]   in_tag,
  input  logic [13:0]  in_next_hop,
  input  logic         in_hit,
  input  logic [9:0]   in_index,
  input  logic [6:0]   in_position,
  input  logic [6:0]   in_mismatch,
  input  logic [63:0]  in_key,

  output logic         node_read,
  input  logic         node_write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic         out_valid,
  output logic [1:0]   out_state,
  output logic [9:0]   out_tag,
  output logic [13:0]  out_next_hop,
  output logic         out_hit,
  output logic [9:0]   out_index,
  output logic [6:0]   out_position,
  output logic [6:0]   out_mismatch,
  output logic [63:0]  out_key
);

  localparam logic [1:0] STATE_DONE = 2'd0;
  localparam logic [1:0] STATE_WALK = 2'd1;
  localparam logic [1:0] STATE_LEAF = 2'd2;

  localparam logic [1:0] KIND_INTERNAL = 2'd1;
  localparam logic [1:0] KIND_POINTER = 2'd2;

  localparam logic [6:0] NO_MISMATCH = 7'd64;

  logic         node_enable;
  logic [7:0]   node_address;
  logic [127:0] node_word;

  logic         read_valid;
  logic [1:0]   read_state;
  logic [9:0]   read_tag;
  logic [13:0]  read_next_hop;
  logic         read_hit;
  logic [9:0]   read_index;
  logic [63:0]  read_key;

  logic [31:0]  record;
  logic         node_valid;
  logic [1:0]   node_state;
  logic [9:0]   node_tag;
  logic [13:0]  node_next_hop;
  logic         node_hit;
  logic [9:0]   node_index;
  logic [6:0]   node_mismatch;
  logic [63:0]  node_key;

  logic         walk;
  logic [1:0]   next_state;
  logic [9:0]   next_index;
  logic [6:0]   next_mismatch;

  // Read the node
  assign node_read = in_valid && in_state == STATE_WALK;
  assign node_enable = node_read || node_write;
  assign node_address = node_read ? in_index[9:2] : write_address;

  lpm_sram_256x128 u_node (
    .clk   (clk),
    .ce    (node_enable),
    .we    (node_write),
    .addr  (node_address),
    .wdata (write_data),
    .rdata (node_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_state <= in_state;
    read_tag <= in_tag;
    read_next_hop <= in_next_hop;
    read_hit <= in_hit;
    read_index <= in_index;
    read_key <= in_key;
  end

  // Register the record
  assign record = node_word[32 * read_index[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_state <= read_state;
    node_tag <= read_tag;
    node_next_hop <= read_next_hop;
    node_hit <= read_hit;
    node_index <= read_index;
    node_key <= read_key;
  end

  // Carry the guard mismatch
  if (LEVEL == 1) begin : g_first
    // Walks enter the partition without a mismatch, because the root skip has no guard.
    assign node_mismatch = NO_MISMATCH;
  end else begin : g_carry
    logic [6:0] read_mismatch;

    always_ff @(posedge clk) begin
      read_mismatch <= in_mismatch;
      node_mismatch <= read_mismatch;
    end
  end

  // Extract and add
  assign walk = node_valid && node_state == STATE_WALK;

  if (LEVEL == LEVELS) begin : g_last
    logic [1:0] node_kind;
    logic [8:0] node_leaf;

    // Keep only the kind and leaf pointer of the record
    always_ff @(posedge clk) begin
      node_kind <= record[31:30];
      node_leaf <= record[8:0];
    end

    // End every walk here. An internal record has no level below it and counts as empty.
    always_comb begin
      next_state = node_state;
      next_index = node_index;
      if (walk) begin
        next_state = STATE_DONE;
        if (node_kind == KIND_POINTER) begin
          next_state = STATE_LEAF;
          next_index = {1'b0, node_leaf};
        end
      end
    end

    assign next_mismatch = node_mismatch;
    assign out_position = 7'd0;
  end else begin : g_walk
    logic [83:0] key_shifted;
    logic [19:0] read_window;
    logic [6:0]  read_position;
    logic [31:0] node_record;
    logic [19:0] node_window;
    logic [6:0]  node_position;

    logic [1:0]  kind;
    logic [3:0]  stride;
    logic [3:0]  skip;
    logic [11:0] guard;
    logic [9:0]  child;

    logic [19:0] window_skipped;
    logic [3:0]  stride_drop;
    logic [7:0]  extract;
    logic [9:0]  child_index;
    logic [11:0] guard_mask;
    logic [11:0] guard_differ;
    logic [3:0]  guard_offset;
    logic [7:0]  mismatch_position;
    logic        mismatch_new;

    // Take 20 key bits from the current position, enough for the largest skip and stride.
    assign key_shifted = {in_key, 20'd0} << in_position;

    always_ff @(posedge clk) begin
      read_window <= key_shifted[83:64];
      read_position <= in_position;
    end

    always_ff @(posedge clk) begin
      node_record <= record;
      node_window <= read_window;
      node_position <= read_position;
    end

    // Split the record
    assign kind = node_record[31:30];
    assign stride = node_record[29:26];
    assign skip = node_record[25:22];
    assign guard = node_record[21:10];
    assign child = node_record[9:0];

    // Index the child
    assign window_skipped = node_window << skip;
    assign stride_drop = 4'd8 - stride;
    assign extract = window_skipped[19:12] >> stride_drop;
    assign child_index = child + {2'd0, extract};

    // Compare the guard
    assign guard_mask = ~(12'hfff >> skip);
    assign guard_differ = (guard ^ node_window[19:8]) & guard_mask;

    always_comb begin
      guard_offset = 4'd0;
      for (int i = 0; i < 12; i++) begin
        if (guard_differ[i]) begin
          guard_offset = 4'(11 - i);
        end
      end
    end

    // Record a mismatch only inside the key, so that the 7-bit position never wraps.
    assign mismatch_position = {1'b0, node_position} + {4'd0, guard_offset};
    assign mismatch_new = guard_differ != 12'd0 && node_mismatch == NO_MISMATCH && mismatch_position < 8'd64;

    // Decode the kind
    always_comb begin
      next_state = node_state;
      next_index = node_index;
      if (walk) begin
        next_state = STATE_DONE;
        if (kind == KIND_INTERNAL) begin
          next_state = STATE_WALK;
          next_index = child_index;
        end
        if (kind == KIND_POINTER) begin
          next_state = STATE_LEAF;
          next_index = {1'b0, node_record[8:0]};
        end
      end
    end

    assign next_mismatch = (walk && kind == KIND_INTERNAL && mismatch_new) ? mismatch_position[6:0] : node_mismatch;

    if (LEVEL < LEVELS - 1) begin : g_position
      logic [7:0] position_sum;
      logic [6:0] next_position;

      // Advance the position
      // The position stops at 127, because every key bit from 64 on reads as 0 and a wrapped position would read the key again.
      assign position_sum = {1'b0, node_position} + {4'd0, skip} + {4'd0, stride};
      assign next_position = position_sum[7] ? 7'd127 : position_sum[6:0];

      always_ff @(posedge clk) begin
        out_position <= next_position;
      end
    end else begin : g_end
      // The last level reads no position
      assign out_position = 7'd0;
    end
  end

  // Register the next stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_state <= next_state;
    out_tag <= node_tag;
    out_next_hop <= node_next_hop;
    out_hit <= node_hit;
    out_index <= next_index;
    out_mismatch <= next_mismatch;
    out_key <= node_key;
  end

endmodule
