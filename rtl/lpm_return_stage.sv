// Return stage
module lpm_return_stage (
  input  logic        gclk,
  input  logic        lookup_reset_n,
  input  logic        stream_reset_n,

  input  logic        result_valid,
  input  logic        result_hit,
  input  logic [13:0] result_next_hop,
  input  logic [9:0]  result_tag,

  output logic        res_valid,
  output logic        res_hit,
  output logic [13:0] res_next_hop,
  output logic [9:0]  res_tag
);

  logic        station_valid;
  logic        station_hit;
  logic [13:0] station_next_hop;
  logic [9:0]  station_tag;

  // Register the partition result beside the partition
  always_ff @(posedge gclk) begin
    if (!stream_reset_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= result_valid;
    end
  end

  always_ff @(posedge gclk) begin
    station_hit <= result_hit;
    station_next_hop <= result_next_hop;
    station_tag <= result_tag;
  end

  // Register the result ports at the south end of the spine
  // The output valid takes the first copy of the reset, so that no result
  // leaves after the edge at which rst_n is first sampled low.
  always_ff @(posedge gclk) begin
    if (!lookup_reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= station_valid;
    end
  end

  always_ff @(posedge gclk) begin
    res_hit <= station_hit;
    res_next_hop <= station_next_hop;
    res_tag <= station_tag;
  end

endmodule
