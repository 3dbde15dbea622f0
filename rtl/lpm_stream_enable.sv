// Stream clock enable
module lpm_stream_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic lookup_reset_n,
  input  logic stream_reset_n,
  input  logic req_valid,
  input  logic engine_busy,
  input  logic chain_active,
  output logic gate_enable
);

  logic [4:0] flight_count;
  logic [1:0] settle_count;
  logic       settled;

  // Count the edges left for the youngest lookup in flight
  // A request loads 27, so that the gates stay open up to the 28th edge after
  // it and every stage valid is cleared before the clock stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= 5'd0;
    end else if (req_valid) begin
      flight_count <= 5'd27;
    end else if (flight_count != 5'd0) begin
      flight_count <= flight_count - 5'd1;
    end
  end

  // Count four cycles after the partition reset is released
  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // Register the enable of both gates of the stream
  always_ff @(posedge clk) begin
    gate_enable <= (req_valid & rst_n) | (flight_count != 5'd0) | engine_busy | chain_active | ~lookup_reset_n | ~settled;
  end

endmodule
