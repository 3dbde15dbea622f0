`timescale 1ns/1ps

// Partition clock check
module lpm_gate_check;

  localparam int STREAMS = 4;
  localparam int LOOKUP_EDGES = 28;
  localparam int HISTORY = 16384;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int LONG_AGO = -32'h4000_0000;

  bit edge_seen [STREAMS] = '{default: 1'b0};
  bit edge_expected [STREAMS] = '{default: 1'b0};
  bit seen_history [STREAMS][HISTORY];
  bit expected_history [STREAMS][HISTORY];
  int recorded_edge = 0;
  int windows_judged = 0;

  int last_lookup [STREAMS] = '{default: LONG_AGO};
  int lookup_cut [STREAMS] = '{default: NEVER};
  int reset_first = LONG_AGO;
  int reset_release = LONG_AGO;
  bit rst_n_before = 1'b1;

  // Count the edges at each partition clock pin
  always @(posedge lpm_tb.dut.u_trie0.clk)
    edge_seen[0] = 1'b1;

  always @(posedge lpm_tb.dut.u_trie1.clk)
    edge_seen[1] = 1'b1;

  always @(posedge lpm_tb.dut.u_trie2.clk)
    edge_seen[2] = 1'b1;

  always @(posedge lpm_tb.dut.u_trie3.clk)
    edge_seen[3] = 1'b1;

  // Derive the edges that the gates must pass from the bench's own ports
  always @(posedge lpm_tb.clk) begin : follow_terms
    int this_edge;
    bit rst_n_now;
    this_edge = lpm_tb.cycle + 1;
    rst_n_now = lpm_tb.rst_n === 1'b1;

    for (int s = 0; s < STREAMS; s++)
      edge_expected[s] = lookup_term(s, this_edge) || reset_term(this_edge);

    if (!rst_n_now && rst_n_before) begin
      reset_first = this_edge;
      reset_release = NEVER;
      for (int s = 0; s < STREAMS; s++)
        if (lookup_cut[s] == NEVER)
          lookup_cut[s] = this_edge + 1;
    end
    if (rst_n_now && !rst_n_before)
      reset_release = this_edge;
    for (int s = 0; s < STREAMS; s++)
      if (rst_n_now && lpm_tb.req_valid[s] === 1'b1) begin
        last_lookup[s] = this_edge;
        lookup_cut[s] = NEVER;
      end
    rst_n_before = rst_n_now;
  end

  function automatic bit lookup_term(int stream, int this_edge);
    return this_edge > last_lookup[stream] && this_edge <= last_lookup[stream] + LOOKUP_EDGES &&
           this_edge <= lookup_cut[stream];
  endfunction

  function automatic bit reset_term(int this_edge);
    return this_edge >= reset_first + 2 && (reset_release == NEVER || this_edge <= reset_release + 5);
  endfunction

  // Record each edge, then judge every window that the bench has closed
  always @(negedge lpm_tb.clk) begin : record_edges
    int last_edge;
    last_edge = lpm_tb.cycle;
    for (int s = 0; s < STREAMS; s++) begin
      seen_history[s][last_edge % HISTORY] = edge_seen[s];
      expected_history[s][last_edge % HISTORY] = edge_expected[s];
      edge_seen[s] = 1'b0;
    end
    recorded_edge = last_edge;
    if (windows_judged != lpm_tb.gate_windows && recorded_edge >= lpm_tb.gate_window_to)
      judge_window(lpm_tb.gate_window_from, lpm_tb.gate_window_to);
  end

  function automatic void judge_window(int from_edge, int to_edge);
    string counts = "";
    windows_judged = lpm_tb.gate_windows;
    if (to_edge < from_edge || to_edge - from_edge >= HISTORY || recorded_edge - from_edge >= HISTORY) begin
      lpm_tb.fail($sformatf("partition clock window from cycle %0d to %0d cannot be judged", from_edge, to_edge));
      return;
    end
    for (int s = 0; s < STREAMS; s++) begin
      int seen_count = 0;
      int expected_count = 0;
      int reported = 0;
      for (int k = from_edge; k <= to_edge; k++) begin
        bit seen = seen_history[s][k % HISTORY];
        bit expected = expected_history[s][k % HISTORY];
        seen_count += int'(seen);
        expected_count += int'(expected);
        if (seen && !expected && reported < 3) begin
          lpm_tb.fail($sformatf("partition clock of stream %0d: edge in cycle %0d with the gate closed", s, k));
          reported++;
        end
        if (!seen && expected && reported < 3) begin
          lpm_tb.fail($sformatf("partition clock of stream %0d: no edge in cycle %0d with the gate open", s, k));
          reported++;
        end
      end
      counts = {counts, $sformatf(", stream %0d %0d of %0d", s, seen_count, expected_count)};
    end
    $display("%11.3f ns  partition clocks, cycles %0d to %0d: edges seen of expected%s",
             $realtime, from_edge, to_edge, counts);
  endfunction

endmodule

bind lpm_tb lpm_gate_check u_gate_check ();
