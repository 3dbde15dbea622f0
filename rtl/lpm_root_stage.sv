// Root stage
module lpm_root_stage (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        lookup_reset_n,
  input  logic        stream_reset_n,

  input  logic        req_valid,
  input  logic [63:0] req_key,
  input  logic        req_family,
  input  logic [9:0]  req_tag,

  input  logic        gate_open,
  input  logic        write_request,
  input  logic [10:0] write_address,
  input  logic [38:0] write_data,
  output logic        write_done,

  output logic        lookup_valid,
  output logic [63:0] lookup_key,
  output logic [9:0]  lookup_tag,
  output logic [1:0]  lookup_state,
  output logic [9:0]  lookup_index,
  output logic [6:0]  lookup_position,
  output logic [13:0] lookup_next_hop,
  output logic        lookup_hit
);

  logic        request_valid;
  logic [63:0] request_key;
  logic        request_family;
  logic [9:0]  request_tag;

  logic [9:0]  read_bits;
  logic [10:0] read_address;
  logic [10:0] array_address;
  logic        array_enable;
  logic [38:0] array_data;

  logic        read_valid;
  logic [63:0] read_key;
  logic [9:0]  read_tag;

  logic        entry_valid;
  logic [38:0] entry;
  logic [63:0] entry_key;
  logic [9:0]  entry_tag;

  logic [1:0]  kind;
  logic        fallback_valid;
  logic [13:0] fallback_hop;
  logic [3:0]  stride;
  logic [3:0]  skip;
  logic [9:0]  child;
  logic [8:0]  leaf;
  logic [4:0]  span;
  logic [9:0]  window;
  logic [9:0]  stride_mask;
  logic [9:0]  offset;

  // Register the request on the free clock
  // The valid takes rst_n straight from the port, so that a request in the
  // first cycle after release is accepted.
  always_ff @(posedge clk) begin
    request_valid <= req_valid & rst_n;
  end

  always_ff @(posedge clk) begin
    request_key <= req_key;
    request_family <= req_family;
    request_tag <= req_tag;
  end

  // Read the root array, or write a waiting table word
  // The address mux selects on registered signals only, so that the path from
  // the north end of the spine to the array pins stays one gate deep.
  assign read_bits = request_family ? request_key[63:54] : request_key[31:22];
  assign read_address = {request_family, read_bits};
  assign write_done = write_request & gate_open & ~request_valid;
  assign array_address = request_valid ? read_address : write_address;
  assign array_enable = request_valid | write_done;

  lpm_sram_2048x39 u_array (
    .clk   (gclk),
    .ce    (array_enable),
    .we    (write_done),
    .addr  (array_address),
    .wdata (write_data),
    .rdata (array_data)
  );

  always_ff @(posedge gclk) begin
    if (!lookup_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  // Left-align the key
  always_ff @(posedge gclk) begin
    read_key[63:32] <= request_family ? request_key[63:32] : request_key[31:0];
    read_key[31:0] <= request_family ? request_key[31:0] : 32'd0;
    read_tag <= request_tag;
  end

  // Register the root entry
  always_ff @(posedge gclk) begin
    if (!stream_reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    entry <= array_data;
    entry_key <= read_key;
    entry_tag <= read_tag;
  end

  // Split the root entry
  assign kind = entry[38:37];
  assign fallback_valid = entry[36];
  assign fallback_hop = entry[35:22];
  assign stride = entry[21:18];
  assign skip = entry[17:14];
  assign child = entry[9:0];
  assign leaf = entry[8:0];

  // Extract the first stride
  assign span = {1'b0, skip} + {1'b0, stride};
  assign window = entry_key[6'd54 - {1'b0, span} +: 10];
  assign stride_mask = ~(10'h3ff << stride);
  assign offset = window & stride_mask;

  // Decode into the station beside the partition
  always_ff @(posedge gclk) begin
    if (!stream_reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= entry_valid;
    end
  end

  always_ff @(posedge gclk) begin
    lookup_key <= entry_key;
    lookup_tag <= entry_tag;
    lookup_state <= {kind == 2'd3, kind == 2'd2};
    lookup_index <= kind[0] ? {1'b0, leaf} : child + offset;
    lookup_position <= 7'd10 + {2'd0, span};
    lookup_next_hop <= fallback_valid ? fallback_hop : 14'd0;
    lookup_hit <= fallback_valid;
  end

endmodule
