// Backtrack stage
module lpm_trie_backtrack #(
  parameter bit LAST = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic        in_search,
  input  logic [9:0]  in_tag,
  input  logic [13:0] in_next_hop,
  input  logic        in_hit,
  input  logic [7:0]  in_index,
  input  logic [6:0]  in_common,

  output logic        entry_read,
  input  logic        entry_write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  output logic        out_valid,
  output logic        out_search,
  output logic [9:0]  out_tag,
  output logic [13:0] out_next_hop,
  output logic        out_hit,
  output logic [7:0]  out_index,
  output logic [6:0]  out_common
);

  logic [31:0] entry_word;

  logic        read_valid;
  logic        read_search;
  logic [9:0]  read_tag;
  logic [13:0] read_next_hop;
  logic        read_hit;
  logic [6:0]  read_common;

  logic        entry_valid;
  logic        entry_search;
  logic [9:0]  entry_tag;
  logic [13:0] entry_next_hop;
  logic        entry_hit;
  logic [6:0]  entry_common;
  logic [6:0]  entry_length;
  logic [13:0] entry_hop;

  logic        found;
  logic        result_hit;
  logic [13:0] result_hop;

  // Read the stored prefix
  assign entry_read = in_valid && in_search;

  lpm_sram_256x32 u_entry (
    .clk   (clk),
    .ce    (entry_read || entry_write),
    .we    (entry_write),
    .addr  (entry_read ? in_index : write_address),
    .wdata (write_data),
    .rdata (entry_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_search <= in_search;
    read_tag <= in_tag;
    read_next_hop <= in_next_hop;
    read_hit <= in_hit;
    read_common <= in_common;
  end

  // Register the entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_search <= read_search;
    entry_tag <= read_tag;
    entry_next_hop <= read_next_hop;
    entry_hit <= read_hit;
    entry_common <= read_common;
    entry_length <= entry_word[6:0];
    entry_hop <= entry_word[20:7];
  end

  // Compare the stored length with the common prefix
  assign found = entry_valid && entry_search && entry_length <= entry_common;
  assign result_hit = found || entry_hit;
  assign result_hop = found ? entry_hop : entry_next_hop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= entry_tag;
  end

  if (LAST) begin : g_result
    // Drive the result pins, with the next hop at 0 on a miss
    always_ff @(posedge clk) begin
      out_hit <= entry_valid && result_hit;
      out_next_hop <= (entry_valid && result_hit) ? result_hop : 14'd0;
    end

    assign out_search = 1'b0;
    assign out_index = 8'd0;
    assign out_common = 7'd0;
  end else begin : g_next
    logic       entry_next_valid;
    logic [7:0] entry_next;

    always_ff @(posedge clk) begin
      entry_next_valid <= entry_word[21];
      entry_next <= entry_word[29:22];
    end

    // Pass a miss on to the next stage
    always_ff @(posedge clk) begin
      out_search <= entry_valid && entry_search && !found && entry_next_valid;
      out_hit <= result_hit;
      out_next_hop <= result_hop;
      out_index <= entry_next;
      out_common <= entry_common;
    end
  end

endmodule
