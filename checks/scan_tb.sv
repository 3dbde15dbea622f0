// Scan shift through every chain
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real SHIFT_NS = 10.0;
  localparam real GUARD_NS = SHIFT_NS;

  // Shift every chain's length twice over, so that each chain shows at least
  // its own length of pattern after it is flushed
  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++)
      if (CHAIN_LENGTH[k] > result)
        result = CHAIN_LENGTH[k];
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [3:0]  res_valid;
  wire  [3:0]  res_hit;
  wire  [13:0] res_next_hop [4];
  wire  [9:0]  res_tag [4];
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  lpm_top dut (
    .req0_valid    (1'b0),
    .req0_key      (64'd0),
    .req0_family   (1'b0),
    .req0_tag      (10'd0),
    .req1_valid    (1'b0),
    .req1_key      (64'd0),
    .req1_family   (1'b0),
    .req1_tag      (10'd0),
    .req2_valid    (1'b0),
    .req2_key      (64'd0),
    .req2_family   (1'b0),
    .req2_tag      (10'd0),
    .req3_valid    (1'b0),
    .req3_key      (64'd0),
    .req3_family   (1'b0),
    .req3_tag      (10'd0),
    .res0_valid    (res_valid[0]),
    .res0_hit      (res_hit[0]),
    .res0_next_hop (res_next_hop[0]),
    .res0_tag      (res_tag[0]),
    .res1_valid    (res_valid[1]),
    .res1_hit      (res_hit[1]),
    .res1_next_hop (res_next_hop[1]),
    .res1_tag      (res_tag[1]),
    .res2_valid    (res_valid[2]),
    .res2_hit      (res_hit[2]),
    .res2_next_hop (res_next_hop[2]),
    .res2_tag      (res_tag[2]),
    .res3_valid    (res_valid[3]),
    .res3_hit      (res_hit[3]),
    .res3_next_hop (res_next_hop[3]),
    .res3_tag      (res_tag[3]),
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Hold scan_en still while either clock runs. The constraints time scan_en
  // in shift alone and hold it low in functional mode, so the tester must
  // change it with both clocks stopped.
  realtime last_clock_edge = -1.0e9;
  realtime last_enable_change = -1.0e9;
  int rule_violations = 0;

  always @(clk or hclk) begin
    last_clock_edge = $realtime;
    if ($realtime - last_enable_change < GUARD_NS) begin
      rule_violations++;
      $error("scan-shift: a clock edge %0.3f ns after scan_en changed", $realtime - last_enable_change);
    end
  end

  always @(scan_en) begin
    last_enable_change = $realtime;
    if ($realtime - last_clock_edge < GUARD_NS || clk || hclk) begin
      rule_violations++;
      $error("scan-shift: scan_en changed %0.3f ns after a clock edge", $realtime - last_clock_edge);
    end
  end

  // Draw each chain's pattern from a generator of its own
  bit pattern [CHAINS][CYCLES];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      automatic bit [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      for (int c = 0; c < CYCLES; c++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][c] = state[0];
      end
    end
  end

  int compared [CHAINS];
  int mismatched [CHAINS];
  bit early_enable_drop = 1'b0;

  task automatic shift_cycle(input int c);
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern[k][c];

    // Sample before the rising edge what the last flop took at the one before
    #(SHIFT_NS / 4);
    for (int k = 0; k < CHAINS; k++) begin
      if (c >= CHAIN_LENGTH[k]) begin
        logic expected = pattern[k][c - CHAIN_LENGTH[k]] ^ CHAIN_INVERTS[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          mismatched[k]++;
          if (mismatched[k] <= 3)
            $display("%11.3f ns  scan-shift: chain %0d cycle %0d gives %b, expected %b", $realtime, k, c,
                     scan_out[k], expected);
        end
      end
    end
    #(SHIFT_NS / 4);
    clk = 1'b1;
    hclk = 1'b1;
    #(SHIFT_NS / 2);
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  initial begin
    automatic int total_compared = 0;
    automatic int total_mismatched = 0;
    early_enable_drop = $test$plusargs("early_enable_drop");
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatched[k] = 0;
    end

    // Raise scan_en with the clocks stopped
    #(2 * GUARD_NS);
    scan_en = 1'b1;
    $display("%11.3f ns  scan-shift: scan_en raised, shifting %0d cycles through %0d chains", $realtime, CYCLES, CHAINS);
    #(2 * GUARD_NS);

    for (int c = 0; c < CYCLES; c++) begin
      shift_cycle(c);
      if (early_enable_drop && c == CYCLES - 3)
        scan_en = 1'b0;
      if (c % 500 == 499)
        $display("%11.3f ns  scan-shift: %0d cycles shifted", $realtime, c + 1);
    end

    // Drop scan_en once the clocks have stopped
    #(2 * GUARD_NS);
    scan_en = 1'b0;
    #(2 * GUARD_NS);

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan-shift: chain %0d, %0d flops%s: %0d of %0d bits differ", k, CHAIN_LENGTH[k],
               CHAIN_INVERTS[k] ? ", inverting" : "", mismatched[k], compared[k]);
      total_compared += compared[k];
      total_mismatched += mismatched[k];
    end
    $display("scan-shift: scan_en changed %0d times with a clock running, limit 0: %s", rule_violations,
             rule_violations == 0 ? "PASS" : "FAIL");
    $display("scan-shift: differing bits %0d of %0d, limit 0: %s", total_mismatched, total_compared,
             total_mismatched == 0 && total_compared > 0 ? "PASS" : "FAIL");
    if (total_mismatched != 0 || total_compared == 0)
      $error("scan-shift: the chains do not shift");
    $finish;
  end

endmodule
