`timescale 1ns/1ps

// Register enable check
module lpm_enable_check;

  localparam int COPIES = 4;
  localparam int SLACK = 8;
  localparam int SPAN = 2 * SLACK + 1;

  localparam int BEAT = 0;
  localparam int STAGING = 1;
  localparam int WORD = 2;
  localparam int COMMAND = 3;
  localparam int ENGINE_BEAT = 4;
  localparam int GATES = 5;

  // Partition ports and gated registers, sampled between edges
  typedef struct {
    logic [80:0]  chain_in;
    logic [80:0]  chain_out;
    logic         wr_pending;
    logic         reset_n;
    logic [79:0]  beat;
    logic [63:0]  staging;
    logic [7:0]   write_address;
    logic [127:0] write_data;
  } copy_t;

  // Engine ports and gated registers
  typedef struct {
    logic         reset_n;
    logic         request;
    logic         acknowledge;
    logic         busy;
    logic [3:0]   root_pending;
    logic [2:0]   target;
    logic [3:0]   mask;
    logic [10:0]  address;
    logic [127:0] data;
  } engine_t;

  copy_t   copy_now [COPIES];
  copy_t   copy_before [COPIES];
  engine_t engine_now;
  engine_t engine_before;
  logic    rst_n_now;
  bit      sampled = 1'b0;

  bit staged [COPIES] = '{default: 1'b0};

  // Clock edges since the last sample
  int trie_edges [COPIES] = '{default: 0};
  int gate_edges [GATES][COPIES] = '{default: '{default: 0}};

  // Edges of the last SPAN cycles, and how long the design has been quiet
  int recent_edges [SPAN][GATES][COPIES];
  int quiet_run = 0;

  int cycles_judged = 0;
  int window_edges [GATES] = '{default: 0};
  int edges_checked = 0;
  int changes_seen = 0;
  bit change_reported [GATES] = '{default: 1'b0};
  bit edge_reported [GATES] = '{default: 1'b0};

  string gate_name [GATES] = '{"beat", "staging", "word", "command", "engine-beat"};

  // Count the edges of each partition clock and gated clock
  `define ENABLE_CHECK_COPY(s) \
    always @(posedge lpm_tb.dut.u_trie``s``.clk) \
      trie_edges[s]++; \
    always @(posedge lpm_tb.dut.u_trie``s``.u_write.beat_clock) \
      gate_edges[BEAT][s]++; \
    always @(posedge lpm_tb.dut.u_trie``s``.u_write.staging_clock) \
      gate_edges[STAGING][s]++; \
    always @(posedge lpm_tb.dut.u_trie``s``.u_write.word_clock) \
      gate_edges[WORD][s]++; \
    function automatic copy_t sample_copy``s``(); \
      copy_t value; \
      value.chain_in = lpm_tb.dut.u_trie``s``.chain_in; \
      value.chain_out = lpm_tb.dut.u_trie``s``.chain_out; \
      value.wr_pending = lpm_tb.dut.u_trie``s``.wr_pending; \
      value.reset_n = lpm_tb.dut.u_trie``s``.reset_n; \
      value.beat = lpm_tb.dut.u_trie``s``.u_write.beat; \
      value.staging = lpm_tb.dut.u_trie``s``.u_write.staging; \
      value.write_address = lpm_tb.dut.u_trie``s``.u_write.write_address; \
      value.write_data = lpm_tb.dut.u_trie``s``.u_write.write_data; \
      return value; \
    endfunction

  `ENABLE_CHECK_COPY(0)
  `ENABLE_CHECK_COPY(1)
  `ENABLE_CHECK_COPY(2)
  `ENABLE_CHECK_COPY(3)
  `undef ENABLE_CHECK_COPY

  always @(posedge lpm_tb.dut.u_engine.command_clock)
    gate_edges[COMMAND][0]++;

  always @(posedge lpm_tb.dut.u_engine.beat_clock)
    gate_edges[ENGINE_BEAT][0]++;

  function automatic engine_t sample_engine();
    engine_t value;
    value.reset_n = lpm_tb.dut.u_engine.reset_n;
    value.request = lpm_tb.dut.u_engine.request;
    value.acknowledge = lpm_tb.dut.u_engine.acknowledge;
    value.busy = lpm_tb.dut.u_engine.busy;
    value.root_pending = lpm_tb.dut.u_engine.root_pending;
    value.target = lpm_tb.dut.u_engine.target;
    value.mask = lpm_tb.dut.u_engine.mask;
    value.address = lpm_tb.dut.u_engine.address;
    value.data = lpm_tb.dut.u_engine.data;
    return value;
  endfunction

  // Sample between edges, then judge the edge just passed
  always @(negedge lpm_tb.clk) begin : judge_edge
    int last_edge;
    last_edge = lpm_tb.cycle;
    copy_before = copy_now;
    engine_before = engine_now;
    copy_now[0] = sample_copy0();
    copy_now[1] = sample_copy1();
    copy_now[2] = sample_copy2();
    copy_now[3] = sample_copy3();
    engine_now = sample_engine();
    rst_n_now = lpm_tb.rst_n;

    if (sampled) begin
      check_registers(last_edge);
      follow_window(last_edge);
    end
    sampled = 1'b1;

    for (int s = 0; s < COPIES; s++) begin
      trie_edges[s] = 0;
      for (int g = 0; g < GATES; g++)
        gate_edges[g][s] = 0;
    end
  end

  // Sample again just before each rising edge, since a register must hold
  // between edges
  always @(posedge lpm_tb.clk) begin : check_between
    copy_t   copy_edge [COPIES];
    engine_t engine_edge;
    int      next_edge;
    next_edge = lpm_tb.cycle + 1;
    copy_edge[0] = sample_copy0();
    copy_edge[1] = sample_copy1();
    copy_edge[2] = sample_copy2();
    copy_edge[3] = sample_copy3();
    engine_edge = sample_engine();
    if (sampled) begin
      for (int s = 0; s < COPIES; s++) begin
        if (copy_edge[s].chain_out[79:0] !== copy_now[s].chain_out[79:0])
          report_between(BEAT, next_edge, $sformatf("u_trie%0d chain_out[79:0]", s));
        if (copy_edge[s].staging !== copy_now[s].staging)
          report_between(STAGING, next_edge, $sformatf("u_trie%0d staging", s));
        if (copy_edge[s].write_address !== copy_now[s].write_address ||
            copy_edge[s].write_data !== copy_now[s].write_data)
          report_between(WORD, next_edge, $sformatf("u_trie%0d write_address or write_data", s));
      end
      if ({engine_edge.target, engine_edge.mask, engine_edge.address, engine_edge.data} !==
          {engine_now.target, engine_now.mask, engine_now.address, engine_now.data})
        report_between(COMMAND, next_edge, "u_engine target, mask, address or data");
      if (copy_edge[0].chain_in[79:0] !== copy_now[0].chain_in[79:0])
        report_between(ENGINE_BEAT, next_edge, "u_trie0 chain_in[79:0]");
    end
  end

  function automatic void report_between(int gate, int next_edge, string what);
    changes_seen++;
    if (change_reported[gate])
      return;
    change_reported[gate] = 1'b1;
    lpm_tb.fail($sformatf("register enable: %s changed between edges %0d and %0d", what, next_edge - 1, next_edge));
  endfunction

  // Hold each gated register to the loads that the interface allows
  function automatic void check_registers(int last_edge);
    bit engine_reset;
    bit capture;
    edges_checked++;

    for (int s = 0; s < COPIES; s++) begin
      bit clocked;
      bit reset;
      bit take;
      bit half;
      clocked = trie_edges[s] > 0;
      reset = copy_before[s].reset_n !== 1'b1;
      take = copy_before[s].chain_out[80] === 1'b1 && copy_before[s].beat[76] === 1'b1;
      half = copy_before[s].beat[64] === 1'b1;

      if (copy_now[s].chain_out[79:0] !== copy_before[s].chain_out[79:0] &&
          !(clocked && (reset || copy_now[s].chain_out[80] === 1'b1)))
        report_change(BEAT, last_edge, $sformatf("u_trie%0d chain_out[79:0]", s), "chain_out[80] low after it");
      if (copy_now[s].staging !== copy_before[s].staging && !(clocked && (reset || (take && !half))))
        report_change(STAGING, last_edge, $sformatf("u_trie%0d staging", s), "no half-0 beat for this copy");
      if ((copy_now[s].write_address !== copy_before[s].write_address ||
           copy_now[s].write_data !== copy_before[s].write_data) &&
          !(clocked && (reset || (take && half && staged[s]))))
        report_change(WORD, last_edge, $sformatf("u_trie%0d write_address or write_data", s), "no word completed");

      if (clocked) begin
        if (reset)
          staged[s] = 1'b0;
        else if (take)
          staged[s] = !half;
      end
    end

    // The acknowledge rises at exactly the edge that captures a command.
    engine_reset = engine_before.reset_n !== 1'b1;
    capture = engine_before.acknowledge !== 1'b1 && engine_now.acknowledge === 1'b1;
    if ({engine_now.target, engine_now.mask, engine_now.address, engine_now.data} !==
        {engine_before.target, engine_before.mask, engine_before.address, engine_before.data} &&
        !(engine_reset || capture))
      report_change(COMMAND, last_edge, "u_engine target, mask, address or data", "no capture");
    if (copy_now[0].chain_in[79:0] !== copy_before[0].chain_in[79:0] &&
        !(engine_reset || copy_now[0].chain_in[80] === 1'b1))
      report_change(ENGINE_BEAT, last_edge, "u_trie0 chain_in[79:0]", "chain_in[80] low after it");
  endfunction

  function automatic void report_change(int gate, int last_edge, string what, string why);
    changes_seen++;
    if (change_reported[gate])
      return;
    change_reported[gate] = 1'b1;
    lpm_tb.fail($sformatf("register enable: %s changed at edge %0d, with %s and no reset", what, last_edge, why));
  endfunction

  // Judge the middle edge of every quiet span
  // An edge counts only when the design was quiet for SLACK samples on either
  // side, so that synchronizer and reset delays stay outside the window.
  function automatic void follow_window(int last_edge);
    bit quiet;
    int slot;
    int middle;
    quiet = rst_n_now === 1'b1 && engine_now.busy === 1'b0 && engine_now.request === 1'b0 &&
            engine_now.acknowledge === 1'b0 && engine_now.root_pending === 4'd0 &&
            copy_now[0].chain_in[80] === 1'b0;
    for (int s = 0; s < COPIES; s++)
      quiet &= copy_now[s].chain_out[80] === 1'b0 && copy_now[s].wr_pending === 1'b0;
    quiet_run = quiet ? quiet_run + 1 : 0;

    slot = last_edge % SPAN;
    for (int g = 0; g < GATES; g++)
      for (int s = 0; s < COPIES; s++)
        recent_edges[slot][g][s] = gate_edges[g][s];
    if (quiet_run < SPAN)
      return;

    middle = last_edge - SLACK;
    slot = middle % SPAN;
    cycles_judged++;
    for (int g = 0; g < GATES; g++)
      for (int s = 0; s < COPIES; s++) begin
        int count = recent_edges[slot][g][s];
        window_edges[g] += count;
        if (count > 0 && !edge_reported[g]) begin
          edge_reported[g] = 1'b1;
          lpm_tb.fail($sformatf("register enable: %s gate of %s: edge in cycle %0d with no table write",
                                gate_name[g], g < COMMAND ? $sformatf("u_trie%0d", s) : "u_engine", middle));
        end
      end
  endfunction

  // Print the counts once per run
  final begin
    $display("enable gates, cycles %0d, edges beat %0d staging %0d word %0d command %0d engine-beat %0d",
             cycles_judged, window_edges[BEAT], window_edges[STAGING], window_edges[WORD], window_edges[COMMAND],
             window_edges[ENGINE_BEAT]);
    $display("gated registers, edges %0d, changes outside their loads %0d", edges_checked, changes_seen);
  end

endmodule

bind lpm_tb lpm_enable_check u_enable_check ();
