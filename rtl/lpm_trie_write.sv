// Table write port
module lpm_trie_write (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [80:0]  chain_in,
  output logic [80:0]  chain_out,
  output logic         wr_pending,

  input  logic [3:0]   level_read,
  input  logic [1:0]   leaf_read,
  input  logic [1:0]   backtrack_read,
  output logic [3:0]   level_write,
  output logic [1:0]   leaf_write,
  output logic [1:0]   backtrack_write,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  input  logic         scan_en
);

  logic        beat_valid;
  logic [79:0] beat;
  logic        take;
  logic [2:0]  unit;
  logic [7:0]  address;
  logic        half;
  logic [63:0] data;

  logic        staged;
  logic [63:0] staging;
  logic        complete;

  logic [3:0]  level_pending;
  logic [1:0]  leaf_pending;
  logic [1:0]  backtrack_pending;
  logic [3:0]  level_next;
  logic [1:0]  leaf_next;
  logic [1:0]  backtrack_next;

  logic        beat_clock;
  logic        staging_clock;
  logic        word_clock;

  // Register the chain at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= chain_in[80];
    end
  end

  // Load the pin register only for a valid beat
  // The enable comes straight from the chain_in[80] pin, so it is a port-to-gate path.
  lpm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (chain_in[80] | ~reset_n),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= chain_in[79:0];
  end

  // Pass the beat on with the copy mask shifted right
  assign chain_out = {beat_valid, 1'b0, beat[79:77], beat[75:0]};

  // Take beats for this copy
  assign take = beat_valid && beat[76];
  assign unit = beat[75:73];
  assign address = beat[72:65];
  assign half = beat[64];
  assign data = beat[63:0];

  // Stage the low half
  // A half 1 whose half 0 was lost to a reset is dropped, so that no half-written word reaches a macro.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged <= 1'b0;
    end else if (take) begin
      staged <= !half;
    end
  end

  lpm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      ((take & ~half) | ~reset_n),
    .test_enable (scan_en),
    .gclk        (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= data;
  end

  // Move the word to the pending register
  assign complete = take && half && staged;

  lpm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (complete | ~reset_n),
    .test_enable (scan_en),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_address <= address;
    write_data <= {data, staging};
  end

  // Hold each request while its macro is read
  // A new word never meets an old request, because the engine sends no beat while a word is pending.
  always_comb begin
    level_next = level_pending & level_read;
    leaf_next = leaf_pending & leaf_read;
    backtrack_next = backtrack_pending & backtrack_read;
    if (complete) begin
      case (unit)
        3'd0, 3'd1, 3'd2, 3'd3: level_next[unit[1:0]] = 1'b1;
        3'd4, 3'd5: leaf_next[unit[0]] = 1'b1;
        3'd6: backtrack_next = 2'b11;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_pending <= 4'd0;
      leaf_pending <= 2'd0;
      backtrack_pending <= 2'd0;
      wr_pending <= 1'b0;
    end else begin
      level_pending <= level_next;
      leaf_pending <= leaf_next;
      backtrack_pending <= backtrack_next;
      wr_pending <= |{level_next, leaf_next, backtrack_next};
    end
  end

  // Write in the first cycle that the macro is free
  assign level_write = level_pending & ~level_read;
  assign leaf_write = leaf_pending & ~leaf_read;
  assign backtrack_write = backtrack_pending & ~backtrack_read;

endmodule
