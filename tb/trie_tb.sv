`timescale 1ns/1ps

// Trie partition testbench
module trie_tb;

  // sizes and pipeline offsets, in edges after the edge that samples a lookup
  localparam int RING = 32;
  localparam int RESULT_OFFSET = 21;
  localparam int LEAF_OFFSET = 13;
  localparam int BACKTRACK_OFFSET = 16;
  localparam int MAX_PREFIXES = 2048;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_POSITION = 87;
  localparam int NEVER = 32'h7fff_ffff;

  // lookup states at the partition input
  localparam bit [1:0] STATE_DONE = 2'd0;
  localparam bit [1:0] STATE_WALK = 2'd1;
  localparam bit [1:0] STATE_LEAF = 2'd2;

  // memories by number: node levels 0 to 3, leaf banks 4 and 5, backtrack arrays 6 and 7
  localparam int MACROS = 8;
  localparam int MACRO_LEAF0 = 4;
  localparam int MACRO_BACKTRACK1 = 6;
  localparam int MACRO_BACKTRACK2 = 7;

  // chain units
  localparam int UNIT_BACKTRACK = 6;
  localparam int UNIT_IGNORED = 7;

  // beat orders of one word
  localparam int ORDER_ENGINE = 0;
  localparam int ORDER_GAP = 1;
  localparam int ORDER_OTHERS = 2;
  localparam int ORDER_REPEAT = 3;
  localparam int ORDER_MOVED = 4;
  localparam int ORDER_MIXED = 5;
  localparam int ORDERS = 6;

  // single beats outside the random pool: a half 1 with no half 0 before it, and a half 0 that a reset cuts
  localparam int ORDER_LONE = 6;
  localparam int ORDER_HALF0 = 7;

  // plan entries
  localparam bit [2:0] PLAN_HALF0 = 3'd0;
  localparam bit [2:0] PLAN_HALF1 = 3'd1;
  localparam bit [2:0] PLAN_OTHER = 3'd2;
  localparam bit [2:0] PLAN_IDLE = 3'd3;
  localparam bit [2:0] PLAN_LONE = 3'd4;

  // lookup traffic
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_CASE = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_FOCUS = 3;

  // answers that a lookup is also held to
  localparam bit [1:0] ANSWER_NONE = 2'd0;
  localparam bit [1:0] ANSWER_FILE = 2'd1;
  localparam bit [1:0] ANSWER_PREFIXES = 2'd2;

  typedef struct packed {
    bit        active;
    bit [1:0]  answer;
    bit        answer_hit;
    bit [13:0] answer_hop;
    int        sample;
    bit [9:0]  tag;
    bit [63:0] key;
    bit [1:0]  port_state;
    bit [9:0]  port_index;
    bit [6:0]  port_position;
    bit        port_hit;
    bit [13:0] port_next_hop;
    bit        unsure;
    bit [1:0]  state;
    bit [9:0]  index;
    int        position;
    int        mismatch;
    bit [13:0] next_hop;
    bit        hit;
    int        common;
    bit [1:0]  search;
    bit [7:0]  entry;
  } lookup_t;

  typedef struct packed {
    bit        valid;
    bit [3:0]  mask;
    bit [2:0]  unit;
    bit [7:0]  address;
    bit        half;
    bit [63:0] data;
  } beat_t;

  typedef struct packed {
    bit [2:0] kind;
    beat_t    beat;
  } plan_t;

  // run options
  string test_name = "random";
  int    seed = 1;
  real   period_ns = 0.833;

  // ports
  logic        clk = 1'b0;
  logic        srst_n = 1'b0;
  logic        lk_in_valid = 1'b0;
  logic [63:0] lk_in_key = 64'd0;
  logic [9:0]  lk_in_tag = 10'd0;
  logic [1:0]  lk_in_state = 2'd0;
  logic [9:0]  lk_in_index = 10'd0;
  logic [6:0]  lk_in_pos = 7'd0;
  logic [13:0] lk_in_next_hop = 14'd0;
  logic        lk_in_hit = 1'b0;
  wire         lk_out_valid;
  wire         lk_out_hit;
  wire  [13:0] lk_out_next_hop;
  wire  [9:0]  lk_out_tag;
  logic [80:0] chain_in = 81'd0;
  wire  [80:0] chain_out;
  wire         wr_pending;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'd0;
  wire  [1:0]  scan_out;

  lpm_trie dut (
    .clk             (clk),
    .srst_n          (srst_n),
    .lk_in_valid     (lk_in_valid),
    .lk_in_key       (lk_in_key),
    .lk_in_tag       (lk_in_tag),
    .lk_in_state     (lk_in_state),
    .lk_in_index     (lk_in_index),
    .lk_in_pos       (lk_in_pos),
    .lk_in_next_hop  (lk_in_next_hop),
    .lk_in_hit       (lk_in_hit),
    .lk_out_valid    (lk_out_valid),
    .lk_out_hit      (lk_out_hit),
    .lk_out_next_hop (lk_out_next_hop),
    .lk_out_tag      (lk_out_tag),
    .chain_in        (chain_in),
    .chain_out       (chain_out),
    .wr_pending      (wr_pending),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // counters and reporting

  int edge_count = 0;
  int errors = 0;
  int progress = 0;
  int lookups_sent = 0;
  int results_checked = 0;
  int results_dropped = 0;
  int answers_checked = 0;
  int words_written = 0;
  int beats_sent = 0;
  int resets_applied = 0;
  int results_unsure = 0;
  int words_unsure = 0;
  int lone_ignored = 0;
  bit finished = 1'b0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  function automatic void note(string text);
    $display("%11.3f ns  %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d lookups, %0d results checked, %0d of them also against the case, %0d cleared by a reset, %0d that read a word left unsure by a reset, %0d words written in %0d beats, %0d lone half-1 beats ignored, %0d resets, %0d of them with a word pending, %0d errors",
             lookups_sent, results_checked, answers_checked, results_dropped, results_unsure, words_written, beats_sent,
             lone_ignored, resets_applied, words_unsure, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  bit stop_requested = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("%11.3f ns  BENCH FAIL %s", $realtime, text);
  endfunction

  function automatic void fail_stop(string text);
    fail(text);
    stop_requested = 1'b1;
  endfunction

  always @(errors or stop_requested)
    if (errors >= 10 || stop_requested)
      finish_run();

  // random numbers

  bit [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [63:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int random_below(int range);
    bit [63:0] value = random_word();
    return int'({1'b0, value[62:32]} % range);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // key bits, counted from the most significant bit

  function automatic bit key_bit(bit [63:0] key, int position);
    if (position < 0 || position >= 64)
      return 1'b0;
    return key[63 - position];
  endfunction

  function automatic int key_bits(bit [63:0] key, int position, int count);
    int value = 0;
    for (int n = 0; n < count; n++)
      value = (value << 1) | int'(key_bit(key, position + n));
    return value;
  endfunction

  function automatic bit [63:0] put_key_bits(bit [63:0] key, int position, int count, int value);
    for (int n = 0; n < count; n++)
      if (position + n < 64)
        key[63 - position - n] = value[count - 1 - n];
    return key;
  endfunction

  function automatic int leading_zeros(bit [63:0] value);
    for (int n = 0; n < 64; n++)
      if (value[63 - n])
        return n;
    return 64;
  endfunction

  function automatic bit [63:0] prefix_mask(int length);
    if (length <= 0)
      return 64'd0;
    if (length >= 64)
      return '1;
    return ~(64'hffff_ffff_ffff_ffff >> length);
  endfunction

  // tables as the partition must hold them

  bit [127:0] node_image [4][256];
  bit [127:0] leaf_image [2][256];
  bit [31:0]  backtrack_image [2][256];
  bit         uncertain [MACROS][256];
  int         uncertain_count = 0;
  bit [38:0]  root_image [2048];
  bit         root_known [2048];

  // state of the partition as the reference holds it
  lookup_t    ring [RING];
  bit         srst_sampled [64];
  bit         pin_valid = 1'b0;
  beat_t      pin_beat = '0;
  int         pin_lone = -1;
  bit         staged = 1'b0;
  bit [63:0]  staging = 64'd0;
  bit [7:0]   pending_macros = 8'd0;
  int         pending_address = 0;
  bit [127:0] pending_data = '0;
  int         pending_word = -1;

  bit         was_in_reset = 1'b1;
  bit         release_lookup = 1'b0;
  bit         release_beat = 1'b0;
  bit         release_lone = 1'b0;

  lookup_t    driven_lookup = '0;
  bit         driven_lookup_valid = 1'b0;
  beat_t      driven_beat = '0;
  int         driven_lone = -1;

  function automatic bit [31:0] record_of(int level, int index);
    bit [127:0] word = node_image[level][index / 4];
    return word[32 * (index % 4) +: 32];
  endfunction

  function automatic void store_word(int macro, int address, bit [127:0] data);
    if (macro < MACRO_LEAF0)
      node_image[macro][address] = data;
    else if (macro < MACRO_BACKTRACK1)
      leaf_image[macro - MACRO_LEAF0][address] = data;
    else
      backtrack_image[macro - MACRO_BACKTRACK1][address] = data[31:0];
    if (uncertain[macro][address]) begin
      uncertain[macro][address] = 1'b0;
      uncertain_count--;
    end
  endfunction

  // legal table words

  function automatic bit [31:0] random_record();
    int        choice = random_below(10);
    bit [31:0] record = 32'(random_word());
    if (choice < 5) begin
      record[31:30] = 2'd1;
      record[29:26] = 4'(1 + random_below(8));
      record[25:22] = 4'(random_below(13));
    end else if (choice < 8) begin
      record[31:30] = 2'd2;
    end else begin
      record[31:30] = choice == 8 ? 2'd0 : 2'd3;
    end
    return record;
  endfunction

  function automatic bit [127:0] random_node_word();
    bit [127:0] word;
    for (int n = 0; n < 4; n++)
      word[32 * n +: 32] = random_record();
    return word;
  endfunction

  function automatic bit [127:0] random_leaf_word();
    bit [127:0] word = {random_word(), random_word()};
    int         choice = random_below(10);
    int         length = choice < 3 ? random_below(4) : choice < 5 ? 4 + random_below(7) : 11 + random_below(54);
    word[63:0] = random_word() & prefix_mask(length);
    word[70:64] = 7'(length);
    return word;
  endfunction

  function automatic bit [127:0] random_backtrack_word();
    bit [127:0] word = {random_word(), random_word()};
    word[6:0] = 7'(chance(40) ? random_below(3) : random_below(65));
    return word;
  endfunction

  function automatic bit [127:0] random_unit_word(int unit);
    if (unit < 4)
      return random_node_word();
    if (unit < UNIT_BACKTRACK)
      return random_leaf_word();
    if (unit == UNIT_BACKTRACK)
      return random_backtrack_word();
    return {random_word(), random_word()};
  endfunction

  // reference walk, one stage at a time

  function automatic lookup_t level_step(lookup_t lookup, int level, output int macro);
    bit [31:0] record;
    int        stride;
    int        skip;
    macro = -1;
    if (lookup.state != STATE_WALK)
      return lookup;
    macro = level;
    record = record_of(level, int'(lookup.index));
    if (record[31:30] == 2'd2) begin
      lookup.state = STATE_LEAF;
      lookup.index = {1'b0, record[8:0]};
      return lookup;
    end
    if (record[31:30] != 2'd1 || level == 3) begin
      lookup.state = STATE_DONE;
      return lookup;
    end
    stride = int'(record[29:26]);
    skip = int'(record[25:22]);
    if (stride < 1 || stride > 8 || skip > 12)
      fail_stop($sformatf("the bench wrote a reserved record at level %0d index %0d", level + 1, lookup.index));
    for (int offset = 0; offset < skip; offset++)
      if (record[21 - offset] != key_bit(lookup.key, lookup.position + offset) && lookup.mismatch == 64)
        lookup.mismatch = lookup.position + offset;
    lookup.index = 10'(int'(record[9:0]) + key_bits(lookup.key, lookup.position + skip, stride));
    lookup.position = lookup.position + skip + stride;
    return lookup;
  endfunction

  function automatic lookup_t leaf_step(lookup_t lookup, output int macro);
    bit [127:0] leaf;
    macro = -1;
    if (lookup.state != STATE_LEAF)
      return lookup;
    macro = MACRO_LEAF0 + int'(lookup.index[8]);
    leaf = leaf_image[lookup.index[8]][lookup.index[7:0]];
    lookup.state = STATE_DONE;
    lookup.common = leading_zeros(lookup.key ^ leaf[63:0]);
    if (lookup.mismatch < lookup.common)
      lookup.common = lookup.mismatch;
    if (lookup.common >= int'(leaf[70:64])) begin
      lookup.hit = 1'b1;
      lookup.next_hop = leaf[84:71];
    end else if (leaf[85]) begin
      lookup.search = 2'd1;
      lookup.entry = leaf[93:86];
    end
    return lookup;
  endfunction

  function automatic lookup_t backtrack_step(lookup_t lookup, int stage, output int macro);
    bit [31:0] entry;
    macro = -1;
    if (int'(lookup.search) != stage + 1)
      return lookup;
    macro = MACRO_BACKTRACK1 + stage;
    entry = backtrack_image[stage][lookup.entry];
    lookup.search = 2'd0;
    if (int'(entry[6:0]) <= lookup.common) begin
      lookup.hit = 1'b1;
      lookup.next_hop = entry[20:7];
    end else if (stage == 0 && entry[21]) begin
      lookup.search = 2'd2;
      lookup.entry = entry[29:22];
    end
    return lookup;
  endfunction

  // Walk a lookup through the tables as they stand now, and tell whether it
  // reads the given memory word or any word that a reset left unsure.
  bit walk_reads_target = 1'b0;
  bit walk_reads_unsure = 1'b0;

  function automatic lookup_t walk_now(lookup_t lookup, int target_macro, int target_address);
    int macro;
    int address;
    walk_reads_target = 1'b0;
    walk_reads_unsure = 1'b0;
    for (int step = 0; step < 7; step++) begin
      address = step < 4 ? int'(lookup.index[9:2]) : step == 4 ? int'(lookup.index[7:0]) : int'(lookup.entry);
      if (step < 4)
        lookup = level_step(lookup, step, macro);
      else if (step == 4)
        lookup = leaf_step(lookup, macro);
      else
        lookup = backtrack_step(lookup, step - 5, macro);
      if (macro >= 0) begin
        walk_reads_target |= macro == target_macro && address == target_address;
        walk_reads_unsure |= uncertain[macro][address];
      end
    end
    return lookup;
  endfunction

  function automatic lookup_t port_lookup(bit [1:0] state, bit [9:0] index, int position, bit [63:0] key,
                                          bit hit, bit [13:0] next_hop);
    lookup_t lookup = '0;
    lookup.tag = 10'(random_word());
    lookup.key = key;
    lookup.port_state = state;
    lookup.port_index = index;
    lookup.port_position = 7'(position);
    lookup.state = state == STATE_WALK || state == STATE_LEAF ? state : STATE_DONE;
    lookup.index = index;
    lookup.position = position;
    lookup.mismatch = 64;
    lookup.hit = hit;
    lookup.next_hop = next_hop;
    lookup.port_hit = hit;
    lookup.port_next_hop = next_hop;
    return lookup;
  endfunction

  // Decode a request through the root table, as the station beside the partition does
  function automatic lookup_t root_lookup(bit family, bit [63:0] request_key);
    bit [63:0] aligned = family ? request_key : {request_key[31:0], 32'd0};
    bit [10:0] root = {family, aligned[63:54]};
    bit [38:0] entry = root_image[root];
    bit        fallback = entry[36];
    bit [13:0] hop = fallback ? entry[35:22] : 14'd0;
    int        stride = int'(entry[21:18]);
    int        skip = int'(entry[17:14]);
    if (!root_known[root])
      fail_stop($sformatf("a case key reads root entry %0d, which the case does not write", root));
    if (entry[38:37] == 2'd2) begin
      if (stride < 1 || stride > 8)
        fail_stop($sformatf("root entry %0d has the reserved stride %0d", root, stride));
      return port_lookup(STATE_WALK, 10'(int'(entry[9:0]) + key_bits(aligned, 10 + skip, stride)), 10 + skip + stride,
                         aligned, fallback, hop);
    end
    if (entry[38:37] == 2'd3)
      return port_lookup(STATE_LEAF, {1'b0, entry[8:0]}, 0, aligned, fallback, hop);
    return port_lookup(STATE_DONE, 10'(random_word()), random_below(128), aligned, fallback, hop);
  endfunction

  // lookups that read a chosen word

  // Find the records and the key bits that lead a walk to record target at
  // the given level, going back one level at a time.
  function automatic bit walk_to(int level, int target, output lookup_t lookup);
    int        chosen [4];
    int        offsets [4];
    int        start_position = random_below(5);
    int        position;
    bit [63:0] key = random_word();
    chosen[level] = target;
    for (int upper = level - 1; upper >= 0; upper--) begin
      int start = random_below(1024);
      int found = -1;
      for (int n = 0; n < 1024 && found < 0; n++) begin
        int        index = (start + n) % 1024;
        bit [31:0] record = record_of(upper, index);
        int        reach = (chosen[upper + 1] - int'(record[9:0]) + 1024) % 1024;
        if (record[31:30] == 2'd1 && record[29:26] >= 4'd1 && record[29:26] <= 4'd8 && record[25:22] <= 4'd12 &&
            reach < (1 << record[29:26])) begin
          found = index;
          offsets[upper] = reach;
        end
      end
      if (found < 0)
        return 1'b0;
      chosen[upper] = found;
    end

    // Positions start below 5, so every stride bit up to level 4 lies inside the key.
    position = start_position;
    for (int upper = 0; upper < level; upper++) begin
      bit [31:0] record = record_of(upper, chosen[upper]);
      int        skip = int'(record[25:22]);
      int        stride = int'(record[29:26]);
      key = put_key_bits(key, position + skip, stride, offsets[upper]);
      position += skip + stride;
    end
    lookup = port_lookup(STATE_WALK, 10'(chosen[0]), start_position, key, chance(50), 14'(random_word()));
    return 1'b1;
  endfunction

  // A key that agrees with a prefix for exactly its first bits bits
  function automatic bit [63:0] key_near(bit [63:0] prefix, int length, int bits);
    bit [63:0] key = (prefix & prefix_mask(length)) | (random_word() & ~prefix_mask(length));
    if (bits < length)
      key[63 - bits] = ~prefix[63 - bits];
    return key;
  endfunction

  function automatic bit reader_of(int macro, int address, output lookup_t lookup);
    bit [127:0] leaf;
    if (macro < MACRO_LEAF0)
      return walk_to(macro, 4 * address + random_below(4), lookup);
    if (macro < MACRO_BACKTRACK1) begin
      leaf = leaf_image[macro - MACRO_LEAF0][address];
      lookup = port_lookup(STATE_LEAF, {1'b0, macro == MACRO_LEAF0 + 1, 8'(address)}, random_below(128),
                           key_near(leaf[63:0], int'(leaf[70:64]), chance(50) ? 64 : random_below(65)),
                           chance(50), 14'(random_word()));
      return 1'b1;
    end
    for (int n = 0; n < 512; n++) begin
      int leaf_index = (address * 7 + n) % 512;
      int limit;
      leaf = leaf_image[leaf_index / 256][leaf_index % 256];
      limit = int'(leaf[70:64]);
      if (!leaf[85])
        continue;
      if (macro == MACRO_BACKTRACK1 && int'(leaf[93:86]) != address)
        continue;
      if (macro == MACRO_BACKTRACK2) begin
        bit [31:0] first = backtrack_image[0][leaf[93:86]];
        if (!first[21] || int'(first[29:22]) != address)
          continue;
        if (int'(first[6:0]) < limit)
          limit = int'(first[6:0]);
      end
      if (limit < 1)
        continue;
      lookup = port_lookup(STATE_LEAF, 10'(leaf_index), random_below(128), key_near(leaf[63:0], int'(leaf[70:64]),
                           random_below(limit)), chance(50), 14'(random_word()));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // random lookups at the partition pins

  function automatic lookup_t random_lookup();
    int choice = random_below(10);
    if (choice < 2)
      return port_lookup(chance(50) ? STATE_DONE : 2'd3, 10'(random_word()), random_below(128), random_word(),
                         chance(50), 14'(random_word()));
    if (choice < 6)
      return port_lookup(STATE_WALK, 10'(random_word()), chance(20) ? random_below(MAX_POSITION + 1) : random_below(41),
                         random_word(), chance(50), 14'(random_word()));
    if (choice < 8) begin
      int         index = random_below(512);
      bit [127:0] leaf = leaf_image[index / 256][index % 256];
      return port_lookup(STATE_LEAF, 10'(index), random_below(128),
                         key_near(leaf[63:0], int'(leaf[70:64]), chance(40) ? 64 : random_below(65)),
                         chance(50), 14'(random_word()));
    end
    begin
      lookup_t lookup;
      int      macro = random_below(MACROS);
      if (reader_of(macro, random_below(256), lookup))
        return lookup;
    end
    return port_lookup(STATE_WALK, 10'(random_word()), random_below(41), random_word(), chance(50), 14'(random_word()));
  endfunction

  // walks that start deep in the key

  // Give the largest position at which a walk reads an internal record at
  // levels 1 to 3, the level of that read, and the position that the walk
  // moves on to from there. The partition computes the next position only at
  // these records.
  function automatic int internal_reach(lookup_t lookup, output int reach_level, output int end_position);
    int reach = -1;
    int macro;
    reach_level = 0;
    end_position = lookup.position;
    for (int level = 0; level < 3 && lookup.state == STATE_WALK; level++) begin
      bit [31:0] record = record_of(level, int'(lookup.index));
      if (record[31:30] == 2'd1 && lookup.position > reach) begin
        reach = lookup.position;
        reach_level = level + 1;
      end
      lookup = level_step(lookup, level, macro);
      if (record[31:30] == 2'd1)
        end_position = lookup.position;
    end
    return reach;
  endfunction

  function automatic lookup_t position_lookup(int position);
    bit [63:0] key = chance(25) ? '1 : random_word();
    int        index = random_below(1024);
    bit [31:0] record = record_of(0, index);

    // prefer internal level-1 records
    for (int tries = 0; tries < 8 && record[31:30] != 2'd1 && chance(80); tries++) begin
      index = random_below(1024);
      record = record_of(0, index);
    end

    // Copy the guard into the key bits below 64 for half of the walks, so
    // that only the guard bits past the key can differ.
    if (record[31:30] == 2'd1 && chance(50))
      for (int offset = 0; offset < int'(record[25:22]); offset++)
        if (position + offset < 64)
          key[63 - position - offset] = record[21 - offset];
    return port_lookup(STATE_WALK, 10'(index), position, key, chance(50), 14'(random_word()));
  endfunction

  // An address of the unit that some lookup can read
  function automatic int readable_address(int unit);
    lookup_t lookup;
    int      address = random_below(256);
    for (int tries = 0; tries < 20; tries++) begin
      if (unit == UNIT_IGNORED || reader_of(unit < UNIT_BACKTRACK ? unit : MACRO_BACKTRACK2, address, lookup))
        break;
      address = random_below(256);
    end
    return address;
  endfunction

  // case files

  bit [95:0]  prefix_lines [0:MAX_PREFIXES];
  bit [191:0] load_lines [0:MAX_COMMANDS];
  bit [95:0]  key_lines [0:MAX_PREFIXES];

  bit         prefix_family [MAX_PREFIXES];
  int         prefix_length [MAX_PREFIXES];
  bit [63:0]  prefix_bits [MAX_PREFIXES];
  bit [13:0]  prefix_hop [MAX_PREFIXES];
  int         prefix_count = 0;
  bit [13:0]  prefix_map [bit [71:0]];
  int         lengths_present [2][$];

  function automatic int reference_match(bit family, bit [63:0] aligned, output bit [13:0] hop);
    for (int n = 0; n < lengths_present[family].size(); n++) begin
      int        length = lengths_present[family][n];
      bit [71:0] entry = {family, 7'(length), aligned & prefix_mask(length)};
      if (prefix_map.exists(entry)) begin
        hop = prefix_map[entry];
        return 1;
      end
    end
    hop = 14'd0;
    return 0;
  endfunction

  task automatic read_prefixes(input string name);
    string path = {"tests/cases/", name, ".prefixes.hex"};
    bit    present [2][65];
    for (int i = 0; i <= MAX_PREFIXES; i++)
      prefix_lines[i] = '0;
    $readmemh(path, prefix_lines);
    prefix_map.delete();
    prefix_count = 0;
    for (int i = 0; i < MAX_PREFIXES && prefix_lines[i][95]; i++) begin
      bit [95:0] line = prefix_lines[i];
      int        length = int'(line[93:87]);
      prefix_family[i] = line[94];
      prefix_length[i] = length;
      prefix_bits[i] = line[63:0];
      prefix_hop[i] = line[86:73];
      prefix_map[{line[94], line[93:87], line[63:0]}] = line[86:73];
      present[line[94]][length] = 1'b1;
      prefix_count++;
    end
    if (prefix_count == 0)
      fail_stop($sformatf("%s holds no prefix", path));
    for (int family = 0; family < 2; family++) begin
      lengths_present[family].delete();
      for (int length = 64; length >= 0; length--)
        if (present[family][length])
          lengths_present[family].push_back(length);
    end
  endtask

  // Take the root entries of a case and queue its partition words for the chain
  task automatic load_case(input string name, input int order);
    string path = {"tests/cases/", name, ".load.hex"};
    int    count = 0;
    int    roots = 0;
    for (int i = 0; i <= MAX_COMMANDS; i++)
      load_lines[i] = '0;
    $readmemh(path, load_lines);
    for (int i = 0; i < MAX_COMMANDS && load_lines[i][191:160] == 32'd1; i++) begin
      bit [191:0] line = load_lines[i];
      if (line[130:128] == 3'd7) begin
        root_image[line[146:136]] = line[38:0];
        root_known[line[146:136]] = 1'b1;
        roots++;
      end else begin
        void'(queue_word(int'(line[130:128]), int'(line[143:136]), line[127:0], order < 0 ? random_below(ORDERS) : order));
      end
      count++;
    end
    if (count == 0)
      fail_stop($sformatf("%s holds no command", path));
    note($sformatf("load %s: %0d root entries, %0d partition words", name, roots, count - roots));
  endtask

  // chain driver

  int        word_unit [$];
  int        word_address [$];
  bit [127:0] word_data [$];
  int        word_order [$];
  int        word_half0_edge [$];
  int        word_queue [$];
  int        readback_words [$];
  plan_t     plan [$];
  int        sending_word = -1;
  int        sent_word = -1;
  int        other_percent = 30;

  function automatic int queue_word(int unit, int address, bit [127:0] data, int order);
    int id = word_unit.size();
    word_unit.push_back(unit);
    word_address.push_back(address);
    word_data.push_back(data);
    word_order.push_back(order);
    word_half0_edge.push_back(NEVER);
    word_queue.push_back(id);
    return id;
  endfunction

  function automatic beat_t beat_of(bit half, int unit, int address, bit [63:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.mask = {3'(random_word()), 1'b1};
    beat.unit = 3'(unit);
    beat.address = 8'(address);
    beat.half = half;
    beat.data = data;
    return beat;
  endfunction

  function automatic beat_t other_beat();
    beat_t beat = beat_t'({random_word(), 17'(random_word())});
    beat.valid = 1'b1;
    beat.mask[0] = 1'b0;
    return beat;
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat = beat_t'({random_word(), 17'(random_word())});
    beat.valid = 1'b0;
    return beat;
  endfunction

  function automatic void add_plan(bit [2:0] kind, beat_t beat);
    plan_t entry;
    entry.kind = kind;
    entry.beat = beat;
    plan.push_back(entry);
  endfunction

  // Lay out the beats of one word in its order
  function automatic void plan_word(int id);
    int         unit = word_unit[id];
    int         address = word_address[id];
    bit [127:0] data = word_data[id];
    int         order = word_order[id];
    plan.delete();
    case (order)
      ORDER_LONE: begin
        add_plan(PLAN_LONE, beat_of(1'b1, unit, address, data[127:64]));
        return;
      end
      ORDER_HALF0: begin
        add_plan(PLAN_HALF0, beat_of(1'b0, unit, address, data[63:0]));
        return;
      end
      ORDER_GAP: begin
        add_plan(PLAN_HALF0, beat_of(1'b0, unit, address, data[63:0]));
        repeat (1 + random_below(6))
          add_plan(PLAN_IDLE, idle_beat());
      end
      ORDER_OTHERS: begin
        add_plan(PLAN_HALF0, beat_of(1'b0, unit, address, data[63:0]));
        repeat (1 + random_below(4))
          add_plan(PLAN_OTHER, other_beat());
      end
      ORDER_REPEAT: begin
        add_plan(PLAN_HALF0, beat_of(1'b0, random_below(8), random_below(256), random_word()));
        if (chance(50))
          add_plan(PLAN_HALF0, beat_of(1'b0, random_below(8), random_below(256), random_word()));
        add_plan(PLAN_HALF0, beat_of(1'b0, unit, address, data[63:0]));
      end
      ORDER_MOVED:
        add_plan(PLAN_HALF0, beat_of(1'b0, (unit + 1 + random_below(7)) % 8, (address + 1 + random_below(255)) % 256,
                                     data[63:0]));
      ORDER_MIXED: begin
        add_plan(PLAN_HALF0, beat_of(1'b0, random_below(8), random_below(256), random_word()));
        add_plan(PLAN_OTHER, other_beat());
        add_plan(PLAN_IDLE, idle_beat());
        add_plan(PLAN_HALF0, beat_of(1'b0, random_below(8), random_below(256), data[63:0]));
        add_plan(PLAN_IDLE, idle_beat());
      end
      default:
        add_plan(PLAN_HALF0, beat_of(1'b0, unit, address, data[63:0]));
    endcase
    add_plan(PLAN_HALF1, beat_of(1'b1, unit, address, data[127:64]));
  endfunction

  function automatic beat_t filler_beat();
    return chance(other_percent) ? other_beat() : idle_beat();
  endfunction

  // Choose the beat for the next edge. A half-1 beat that completes a word
  // waits until wr_pending is low, so that no word completes while another
  // is still pending. The wait follows the reference, so that a wrong
  // wr_pending is reported by the pin checks and not taken as a rule. A
  // lone half-1 beat completes nothing, so it does not wait.
  function automatic beat_t next_beat(bit accepting, int next_edge);
    beat_t beat;
    driven_lone = -1;
    if (!accepting)
      return beat_t'({random_word(), 17'(random_word())});
    if (sending_word < 0 && word_queue.size() > 0) begin
      sending_word = word_queue[0];
      word_queue.delete(0);
      plan_word(sending_word);
    end
    if (sending_word < 0)
      return filler_beat();
    if (plan[0].kind == PLAN_HALF1 && pending_macros != 8'd0)
      return filler_beat();
    beat = plan[0].beat;
    if (plan[0].kind == PLAN_HALF0 && word_half0_edge[sending_word] == NEVER)
      word_half0_edge[sending_word] = next_edge;
    if (plan[0].kind == PLAN_HALF1) begin
      sent_word = sending_word;
      sending_word = -1;
    end
    if (plan[0].kind == PLAN_LONE)
      driven_lone = sending_word;
    plan.delete(0);
    if (plan.size() == 0)
      sending_word = -1;
    if (beat.valid)
      beats_sent++;
    return beat;
  endfunction

  // reference of the partition, one edge at a time

  // Put unfinished words back at the head of the queue after a reset
  function automatic void requeue(int id);
    if (id < 0)
      return;
    word_half0_edge[id] = NEVER;
    word_queue.push_front(id);
  endfunction

  function automatic void reset_edge();
    if (pending_macros != 8'd0) begin
      words_unsure++;
      for (int macro = 0; macro < MACROS; macro++)
        if (pending_macros[macro] && !uncertain[macro][pending_address]) begin
          uncertain[macro][pending_address] = 1'b1;
          uncertain_count++;
        end
      pending_macros = 8'd0;
    end
    if (sending_word >= 0) begin
      requeue(sending_word);
      sending_word = -1;
      plan.delete();
    end
    requeue(sent_word);
    sent_word = -1;
    requeue(pending_word);
    pending_word = -1;
    staged = 1'b0;
    pin_valid = 1'b0;
    pin_lone = -1;
    for (int slot = 0; slot < RING; slot++)
      if (ring[slot].active) begin
        ring[slot].active = 1'b0;
        results_dropped++;
      end
  endfunction

  function automatic void model_edge(int this_edge);
    bit [7:0] read_macros = 8'd0;
    bit       in_reset = !srst_sampled[(this_edge + 63) % 64];

    if (in_reset) begin
      reset_edge();
      was_in_reset = 1'b1;
      return;
    end
    if (was_in_reset) begin
      release_lookup = driven_lookup_valid;
      release_beat = driven_beat.valid && driven_beat.mask[0];
      release_lone = driven_lone >= 0;
      was_in_reset = 1'b0;
    end

    // reads of the lookups in flight
    for (int stage = 0; stage < 7; stage++) begin
      int      offset = stage < 4 ? 1 + 3 * stage : stage == 4 ? LEAF_OFFSET : BACKTRACK_OFFSET + 3 * (stage - 5);
      int      slot = (this_edge - offset + RING) % RING;
      int      macro;
      lookup_t lookup = ring[slot];
      if (!lookup.active || lookup.sample != this_edge - offset)
        continue;
      if (stage < 4)
        lookup = level_step(lookup, stage, macro);
      else if (stage == 4)
        lookup = leaf_step(lookup, macro);
      else
        lookup = backtrack_step(lookup, stage - 5, macro);
      if (macro >= 0) begin
        int address = stage < 4 ? int'(ring[slot].index[9:2]) : stage == 4 ? int'(ring[slot].index[7:0]) : int'(ring[slot].entry);
        read_macros[macro] = 1'b1;
        lookup.unsure |= uncertain[macro][address];
      end
      ring[slot] = lookup;
    end

    // writes into every memory that no lookup reads
    for (int macro = 0; macro < MACROS; macro++)
      if (pending_macros[macro] && !read_macros[macro]) begin
        store_word(macro, pending_address, pending_data);
        pending_macros[macro] = 1'b0;
      end
    if (pending_word >= 0 && pending_macros == 8'd0) begin
      readback_words.push_back(pending_word);
      words_written++;
      pending_word = -1;
      progress++;
    end

    // the beat in the pin register
    if (pin_valid && pin_beat.mask[0]) begin
      if (!pin_beat.half) begin
        staged = 1'b1;
        staging = pin_beat.data;
      end else if (pin_lone >= 0) begin
        // A half 1 with no half 0 since the last half 1 or reset completes
        // nothing. Its unit and address are read back, and must still hold
        // the old word.
        if (staged) begin
          fail_stop("the bench sent a lone half-1 beat after a half 0");
        end else begin
          lone_ignored++;
          readback_words.push_back(pin_lone);
          progress++;
        end
      end else begin
        int unit = int'(pin_beat.unit);
        if (!staged || pending_macros != 8'd0 || sent_word < 0)
          fail_stop("the bench broke its own chain rule");
        else if (unit != word_unit[sent_word] || int'(pin_beat.address) != word_address[sent_word] ||
                 {pin_beat.data, staging} != word_data[sent_word])
          fail_stop($sformatf("the beats of word %0d do not carry it", sent_word));
        staged = 1'b0;
        if (unit == UNIT_IGNORED) begin
          words_written++;
        end else begin
          pending_macros = unit < UNIT_BACKTRACK ? 8'(1 << unit) : 8'hc0;
          pending_address = int'(pin_beat.address);
          pending_data = {pin_beat.data, staging};
          pending_word = sent_word;
        end
        sent_word = -1;
      end
    end

    // what the pins take at this edge
    pin_valid = driven_beat.valid;
    pin_beat = driven_beat;
    pin_lone = driven_lone;
    if (driven_lookup_valid) begin
      lookup_t lookup = driven_lookup;
      lookup.active = 1'b1;
      lookup.sample = this_edge;
      ring[this_edge % RING] = lookup;
    end
  endfunction

  // checks of the pins after each edge

  bit checks_on = 1'b0;
  int results_in_window = 0;
  int window_from = NEVER;
  int window_to = NEVER;

  function automatic string lookup_text(lookup_t lookup);
    return $sformatf("tag 0x%03h sampled in cycle %0d (state %0d index %0d position %0d key 0x%016h fallback %0d 0x%04h)",
                     lookup.tag, lookup.sample, lookup.port_state, lookup.port_index, lookup.port_position, lookup.key,
                     lookup.port_hit, lookup.port_next_hop);
  endfunction

  function automatic void check_pins(int this_edge);
    int      slot = (this_edge - RESULT_OFFSET + RING) % RING;
    lookup_t lookup = ring[slot];
    bit      due = lookup.active && lookup.sample == this_edge - RESULT_OFFSET;
    bit [13:0] hop = lookup.hit ? lookup.next_hop : 14'd0;
    bit [80:0] chain_expected = {pin_valid, 1'b0, pin_beat.mask[3:1], pin_beat.unit, pin_beat.address, pin_beat.half,
                                 pin_beat.data};

    if (!checks_on)
      return;
    if (due) begin
      ring[slot].active = 1'b0;
      if (lk_out_valid !== 1'b1)
        fail($sformatf("no result for the lookup %s", lookup_text(lookup)));
      else if (lookup.unsure && lk_out_tag === lookup.tag)
        results_unsure++;
      else if (lk_out_hit !== lookup.hit || lk_out_next_hop !== hop || lk_out_tag !== lookup.tag)
        fail($sformatf("lookup %s: expected hit %0d hop 0x%04h, seen hit %b hop 0x%04h tag 0x%03h",
                       lookup_text(lookup), lookup.hit, hop, lk_out_hit, lk_out_next_hop, lk_out_tag));
      else
        results_checked++;
      if (lookup.answer != ANSWER_NONE && !lookup.unsure) begin
        string source = "prefix list";
        if (lookup.answer == ANSWER_FILE)
          source = "key file";
        if (lookup.hit != lookup.answer_hit || hop != lookup.answer_hop)
          fail($sformatf("the reference walk of lookup %s gives hit %0d hop 0x%04h, but the %s gives hit %0d hop 0x%04h",
                         lookup_text(lookup), lookup.hit, hop, source, lookup.answer_hit, lookup.answer_hop));
        else
          answers_checked++;
      end
      if (this_edge >= window_from && this_edge <= window_to)
        results_in_window++;
    end else if (lk_out_valid !== 1'b0) begin
      fail($sformatf("lk_out_valid is %b in cycle %0d with no result due", lk_out_valid, this_edge));
    end

    if (wr_pending !== (pending_macros != 8'd0))
      fail($sformatf("wr_pending is %b in cycle %0d, expected %0d (memories %b at address %0d)",
                     wr_pending, this_edge, pending_macros != 8'd0, pending_macros, pending_address));
    if (chain_out[80] !== pin_valid || (pin_valid && chain_out !== chain_expected))
      fail($sformatf("chain_out is 0x%021h in cycle %0d, expected 0x%021h", chain_out, this_edge,
                     pin_valid ? chain_expected : 81'd0));
  endfunction

  // lookup driver

  int      traffic = TRAFFIC_NONE;
  int      traffic_percent = 100;
  lookup_t focus_pool [$];
  lookup_t directed [$];

  function automatic lookup_t case_lookup();
    lookup_t   lookup;
    bit [63:0] aligned;
    bit [13:0] hop;
    bit        family;
    int        index = random_below(prefix_count);
    int        length = prefix_length[index];
    int        variant = random_below(5);
    family = prefix_family[index];
    aligned = prefix_bits[index] | (random_word() & ~prefix_mask(length));
    if (variant == 1)
      aligned = prefix_bits[index];
    if (variant == 2 && length > 0) begin
      int flip = 63 - random_below(length);
      aligned[flip] = ~aligned[flip];
    end
    if (variant == 3)
      aligned = random_word();
    if (!family)
      aligned[31:0] = 32'd0;
    lookup = root_lookup(family, family ? aligned : {32'(random_word()), aligned[63:32]});
    lookup.answer = ANSWER_PREFIXES;
    lookup.answer_hit = 1'(reference_match(family, aligned, hop));
    lookup.answer_hop = hop;
    return lookup;
  endfunction

  function automatic void drive_lookup(bit accepting);
    lookup_t lookup;
    bit      valid = 1'b0;

    if (directed.size() > 0) begin
      lookup = directed[0];
      directed.delete(0);
      valid = 1'b1;
    end else if (traffic != TRAFFIC_NONE && chance(traffic_percent)) begin
      valid = 1'b1;
      case (traffic)
        TRAFFIC_CASE: lookup = case_lookup();
        TRAFFIC_FOCUS: lookup = focus_pool[random_below(focus_pool.size())];
        default: lookup = random_lookup();
      endcase
      lookup.tag = 10'(random_word());
    end

    // A lookup that would read a word that a reset left unsure ends at the
    // partition input instead, since the word may hold either value.
    if (valid && uncertain_count > 0) begin
      void'(walk_now(lookup, -1, -1));
      if (walk_reads_unsure)
        lookup = port_lookup(STATE_DONE, lookup.port_index, int'(lookup.port_position), lookup.key, lookup.port_hit,
                             lookup.port_next_hop);
    end

    // drive random fields while no lookup is sent or the partition is in reset
    if (!valid) begin
      lookup = port_lookup(2'(random_word()), 10'(random_word()), random_below(128), random_word(), chance(50),
                           14'(random_word()));
      valid = !accepting && chance(50);
    end
    lk_in_valid = valid;
    lk_in_key = lookup.key;
    lk_in_tag = lookup.tag;
    lk_in_state = lookup.port_state;
    lk_in_index = lookup.port_index;
    lk_in_pos = lookup.port_position;
    lk_in_next_hop = lookup.next_hop;
    lk_in_hit = lookup.hit;
    driven_lookup = lookup;
    driven_lookup_valid = valid;
    if (valid && accepting)
      lookups_sent++;
  endfunction

  // edge process: judge the edge just passed, then drive the next one

  int reset_from = 0;
  int reset_until = 20;

  always @(negedge clk) begin : edge_process
    int  this_edge;
    bit  next_srst;
    bit  accepting;
    if (!finished) begin
      this_edge = edge_count;
      model_edge(this_edge);
      if (this_edge >= 3)
        checks_on = 1'b1;
      check_pins(this_edge);

      next_srst = !(this_edge + 1 >= reset_from && this_edge + 1 < reset_until);
      accepting = srst_sampled[this_edge % 64];
      srst_n = next_srst;
      srst_sampled[(this_edge + 1) % 64] = next_srst;
      driven_beat = next_beat(accepting, this_edge + 1);
      chain_in = driven_beat;
      drive_lookup(accepting);
    end
  end

  // test steps

  task automatic run_cycles(input int count);
    repeat (count)
      @(negedge clk);
    progress++;
  endtask

  // Wait until every queued word is in its memories
  task automatic wait_words(input string what);
    int start = edge_count;
    while (word_queue.size() > 0 || sending_word >= 0 || sent_word >= 0 || pending_word >= 0) begin
      @(negedge clk);
      if (edge_count - start > 40000) begin
        fail_stop($sformatf("%s: words still waiting after 40000 cycles", what));
        break;
      end
    end
    progress++;
  endtask

  // Wait until the directed lookups have left and every result is out
  task automatic wait_lookups();
    while (directed.size() > 0)
      @(negedge clk);
    repeat (RESULT_OFFSET + 3)
      @(negedge clk);
    progress++;
  endtask

  // Read back every word written since the last call
  task automatic read_back(input string what);
    int missing = 0;
    int count = readback_words.size();
    foreach (readback_words[n]) begin
      int      id = readback_words[n];
      int      unit = word_unit[id];
      int      reads = unit < 4 ? 4 : 2;
      lookup_t lookup;
      if (unit == UNIT_IGNORED)
        continue;
      for (int r = 0; r < reads; r++) begin
        int macro = unit < UNIT_BACKTRACK ? unit : MACRO_BACKTRACK1 + r;
        if (reader_of(macro, word_address[id], lookup)) begin
          void'(walk_now(lookup, macro, word_address[id]));
          if (!walk_reads_target)
            missing++;
          directed.push_back(lookup);
        end else begin
          missing++;
        end
      end
    end
    readback_words.delete();
    wait_lookups();
    note($sformatf("%s: %0d words read back, %0d reads found no path", what, count, missing));
  endtask

  function automatic void fill_focus(int macro, int size);
    lookup_t lookup;
    focus_pool.delete();
    for (int tries = 0; tries < 10 * size && focus_pool.size() < size; tries++)
      if (reader_of(macro, random_below(256), lookup))
        focus_pool.push_back(lookup);
    if (focus_pool.size() == 0)
      fail_stop($sformatf("no lookup reads memory %0d", macro));
  endfunction

  // Write every word of every memory with legal random content
  task automatic fill_tables(input int order);
    for (int unit = 0; unit <= UNIT_BACKTRACK; unit++)
      for (int address = 0; address < 256; address++)
        void'(queue_word(unit, address, random_unit_word(unit), order < 0 ? random_below(ORDERS) : order));
    wait_words("fill");
    readback_words.delete();
    note($sformatf("fill: %0d words in every memory", words_written));
  endtask

  task automatic lookup_reset(input int length);
    @(negedge clk);
    reset_from = edge_count + 2;
    reset_until = reset_from + length;
    resets_applied++;
    while (edge_count < reset_until + 1)
      @(negedge clk);
  endtask

  // tests

  task automatic test_workload();
    int window = 3000;
    fill_tables(ORDER_ENGINE);
    read_prefixes("large");
    load_case("large", ORDER_ENGINE);
    wait_words("large");
    readback_words.delete();
    note($sformatf("workload: a lookup in every cycle for %0d cycles", window));
    traffic = TRAFFIC_CASE;
    traffic_percent = 100;
    @(negedge clk);
    window_from = edge_count + 1 + RESULT_OFFSET;
    window_to = edge_count + window;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    run_cycles(window);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    traffic = TRAFFIC_NONE;
    wait_lookups();
    $display("FIGURE lookups_per_cycle %0.3f", real'(results_in_window) / real'(window_to - window_from + 1));
    if (results_in_window != window_to - window_from + 1)
      fail($sformatf("%0d results in a window of %0d cycles", results_in_window, window_to - window_from + 1));
  endtask

  task automatic test_cases();
    fill_tables(-1);

    read_prefixes("base");
    load_case("base", -1);
    wait_words("base");
    readback_words.delete();
    note("cases: keys of every base prefix and random keys");
    for (int n = 0; n < 4 * prefix_count; n++)
      directed.push_back(case_lookup());
    wait_lookups();

    read_prefixes("r1");
    load_case("r1", -1);
    wait_words("r1");
    readback_words.delete();
    note("cases: every single-bit flip of every r1 prefix");
    for (int i = 0; i < prefix_count; i++) begin
      int width = prefix_family[i] ? 64 : 32;
      for (int position = -1; position < width; position++) begin
        bit [63:0] aligned = prefix_bits[i] | (random_word() & ~prefix_mask(prefix_length[i]));
        lookup_t   lookup;
        bit [13:0] hop;
        if (!prefix_family[i])
          aligned[31:0] = 32'd0;
        if (position >= 0)
          aligned[63 - position] ^= 1'b1;
        lookup = root_lookup(prefix_family[i], prefix_family[i] ? aligned : {32'(random_word()), aligned[63:32]});
        lookup.answer = ANSWER_PREFIXES;
        lookup.answer_hit = 1'(reference_match(prefix_family[i], aligned, hop));
        lookup.answer_hop = hop;
        directed.push_back(lookup);
      end
    end
    wait_lookups();

    load_case("walk", -1);
    wait_words("walk");
    readback_words.delete();
    for (int i = 0; i <= MAX_PREFIXES; i++)
      key_lines[i] = '0;
    $readmemh("tests/cases/walk.keys.hex", key_lines);
    begin
      int count = 0;
      for (int i = 0; i < MAX_PREFIXES && key_lines[i][95]; i++) begin
        lookup_t lookup = root_lookup(key_lines[i][94], key_lines[i][63:0]);
        lookup.answer = ANSWER_FILE;
        lookup.answer_hit = key_lines[i][93];
        lookup.answer_hop = key_lines[i][86:73];
        directed.push_back(lookup);
        count++;
      end
      if (count == 0)
        fail_stop("tests/cases/walk.keys.hex holds no key");
      note($sformatf("cases: %0d keys of the hand-made walk tables", count));
    end
    wait_lookups();
  endtask

  task automatic test_chain();
    fill_tables(ORDER_ENGINE);

    // every order for every unit, each word read back once it has landed
    for (int order = 0; order < ORDERS; order++) begin
      for (int unit = 0; unit < 8; unit++) begin
        int      address = random_below(256);
        lookup_t lookup;
        for (int tries = 0; tries < 20; tries++) begin
          if (unit == UNIT_IGNORED || reader_of(unit < UNIT_BACKTRACK ? unit : MACRO_BACKTRACK2, address, lookup))
            break;
          address = random_below(256);
        end
        void'(queue_word(unit, address, random_unit_word(unit), order));
        wait_words("chain");
      end
      read_back($sformatf("chain: order %0d, one word of each unit", order));
    end

    // words back to back, each half 0 while the word before is pending
    other_percent = 0;
    for (int n = 0; n < 64; n++) begin
      int unit = random_below(8);
      void'(queue_word(unit, random_below(256), random_unit_word(unit), n < 32 ? ORDER_ENGINE : random_below(ORDERS)));
    end
    wait_words("back to back");
    other_percent = 30;
    read_back("chain: 64 words back to back");

    // words that wait while lookups read their memory in nearly every cycle
    for (int macro = 0; macro < MACROS; macro++) begin
      int unit = macro < MACRO_BACKTRACK1 ? macro : UNIT_BACKTRACK;
      fill_focus(macro, 32);
      traffic = TRAFFIC_FOCUS;
      traffic_percent = 100;
      run_cycles(30);
      for (int n = 0; n < 4; n++)
        void'(queue_word(unit, random_below(256), random_unit_word(unit), random_below(ORDERS)));
      run_cycles(60);
      traffic_percent = 95;
      wait_words("contention");
      traffic = TRAFFIC_NONE;
      wait_lookups();
      read_back($sformatf("chain: words to memory %0d under reads in nearly every cycle", macro));
    end
  endtask

  task automatic test_reset();
    fill_tables(ORDER_ENGINE);
    for (int k = 0; k < 24; k++) begin
      int macro = random_below(MACROS);
      int unit = macro < MACRO_BACKTRACK1 ? macro : UNIT_BACKTRACK;
      int length = k % 3 == 2 ? 16 + random_below(9) : 16;
      int id;
      int offset = k % 12;
      note($sformatf("reset: srst_n for %0d cycles from %0d cycles after the half-0 beat of a word to memory %0d",
                     length, offset, macro));
      fill_focus(macro, 16);
      traffic = TRAFFIC_FOCUS;
      traffic_percent = k < 12 ? 90 : 60;
      run_cycles(25);
      id = queue_word(unit, random_below(256), random_unit_word(unit), k < 12 ? ORDER_ENGINE : random_below(ORDERS));
      while (word_half0_edge[id] == NEVER)
        @(negedge clk);
      while (edge_count + 1 < word_half0_edge[id] + offset)
        @(negedge clk);
      reset_from = edge_count + 1;
      reset_until = reset_from + length;
      resets_applied++;

      // a lookup and a beat in the first cycle that the partition takes after the reset
      while (edge_count + 1 < reset_until)
        @(negedge clk);
      traffic = TRAFFIC_RANDOM;
      traffic_percent = 100;
      unit = random_below(8);
      void'(queue_word(unit, random_below(256), random_unit_word(unit), ORDER_ENGINE));
      while (edge_count < reset_until + 2)
        @(negedge clk);
      if (!release_lookup || !release_beat)
        fail($sformatf("no lookup or no beat in the first cycle after the reset that ends in cycle %0d", reset_until));

      wait_words("reset");
      traffic = TRAFFIC_NONE;
      wait_lookups();
      read_back("reset: the words sent around the reset");
    end
  endtask

  task automatic test_random();
    int phases = 16;
    fill_tables(-1);
    for (int phase = 0; phase < phases; phase++) begin
      int words = random_below(40);
      int choice = random_below(4);
      traffic = choice == 0 ? TRAFFIC_FOCUS : TRAFFIC_RANDOM;
      traffic_percent = 40 + random_below(61);
      other_percent = random_below(60);
      if (traffic == TRAFFIC_FOCUS)
        fill_focus(random_below(MACROS), 16);
      note($sformatf("random: phase %0d, %0d words, lookups at %0d%%", phase, words, traffic_percent));
      for (int n = 0; n < words; n++) begin
        int unit = random_below(8);
        void'(queue_word(unit, random_below(256), random_unit_word(unit), random_below(ORDERS)));
      end
      if (chance(40)) begin
        run_cycles(random_below(200));
        lookup_reset(16 + random_below(12));
      end
      run_cycles(200 + random_below(400));
      traffic_percent = 70;
      wait_words("random");
      traffic = TRAFFIC_NONE;
      wait_lookups();
      read_back("random");
    end
  endtask

  task automatic test_lone();
    fill_tables(ORDER_ENGINE);
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 50;

    // lone half 1 after a reset, in the first cycle taken or a few later
    for (int k = 0; k < 8; k++) begin
      int unit = random_below(8);
      int address = readable_address(unit);
      note($sformatf("lone: srst_n, then a lone half 1 to unit %0d address %0d %0s", unit, address,
                     k % 2 == 0 ? "in the first cycle taken" : "a few cycles later"));
      @(negedge clk);
      reset_from = edge_count + 2;
      reset_until = reset_from + 16;
      resets_applied++;
      while (edge_count + 1 < reset_until)
        @(negedge clk);
      if (k % 2 == 1)
        run_cycles(2 + random_below(5));
      void'(queue_word(unit, address, random_unit_word(unit), ORDER_LONE));
      if (k >= 4)
        void'(queue_word(unit, address, random_unit_word(unit), ORDER_ENGINE));
      while (edge_count < reset_until + 2)
        @(negedge clk);
      if (k % 2 == 0 && !release_lone)
        fail($sformatf("no lone half 1 in the first cycle after the reset that ends in cycle %0d", reset_until));
      wait_words("lone");
      run_cycles(4);
      read_back("lone: after a reset");
    end

    // lone half 1 ahead of a word
    for (int n = 0; n < 16; n++) begin
      int unit = random_below(8);
      int address = readable_address(unit);
      int lone_unit = chance(50) ? unit : random_below(8);
      void'(queue_word(lone_unit, lone_unit == unit ? address : readable_address(lone_unit),
                       random_unit_word(lone_unit), ORDER_LONE));
      void'(queue_word(unit, address, random_unit_word(unit), random_below(ORDERS)));
    end
    wait_words("lone");
    run_cycles(4);
    read_back("lone: 16 lone half-1 beats, each ahead of a word");

    // one or two lone half 1 right behind the half 1 of a word, while it is pending
    for (int n = 0; n < 16; n++) begin
      int unit = random_below(8);
      int address = readable_address(unit);
      void'(queue_word(unit, address, random_unit_word(unit), random_below(ORDERS)));
      repeat (1 + n % 2) begin
        int lone_unit = chance(50) ? unit : random_below(8);
        void'(queue_word(lone_unit, lone_unit == unit ? address : readable_address(lone_unit),
                         random_unit_word(lone_unit), ORDER_LONE));
      end
    end
    wait_words("lone");
    run_cycles(4);
    read_back("lone: 16 words, each with one or two lone half-1 beats behind it");

    // half 0 cut by srst_n, then the half 1 of the same word
    for (int k = 0; k < 12; k++) begin
      int         unit = random_below(8);
      int         address = readable_address(unit);
      bit [127:0] data = random_unit_word(unit);
      int         length = k % 3 == 2 ? 16 + random_below(9) : 16;
      int         offset = k % 6;
      int         id;
      note($sformatf("lone: half 0 to unit %0d address %0d, srst_n for %0d cycles from %0d cycles after it, then %0s",
                     unit, address, length, offset, k % 2 == 0 ? "half 1 and the whole word" : "half 1 alone"));
      id = queue_word(unit, address, data, ORDER_HALF0);
      while (word_half0_edge[id] == NEVER)
        @(negedge clk);
      while (edge_count + 1 < word_half0_edge[id] + offset)
        @(negedge clk);
      reset_from = edge_count + 1;
      reset_until = reset_from + length;
      resets_applied++;
      @(negedge clk);
      void'(queue_word(unit, address, data, ORDER_LONE));
      if (k % 2 == 0)
        void'(queue_word(unit, address, data, ORDER_ENGINE));
      while (edge_count < reset_until + 2)
        @(negedge clk);
      if (!release_lone)
        fail($sformatf("no lone half 1 in the first cycle after the reset that ends in cycle %0d", reset_until));
      wait_words("lone");
      run_cycles(4);
      read_back("lone: after a cut half 0");
    end
    traffic = TRAFFIC_NONE;
  endtask

  task automatic test_position();
    fill_tables(ORDER_ENGINE);
    for (int group = 0; group < 2; group++) begin
      int found = 0;
      int deepest = 0;
      int leaving = 0;
      for (int tries = 0; tries < 20000 && found < 300; tries++) begin
        int      reach_level;
        int      reach;
        int      end_position;
        int      position = group == 0 ? 41 + random_below(23) : chance(30) ? 120 + random_below(8) : 64 + random_below(64);
        lookup_t lookup = position_lookup(position);
        reach = internal_reach(lookup, reach_level, end_position);
        if (reach > 127)
          continue;
        if (reach > deepest)
          deepest = reach;
        if (end_position > (group == 0 ? 63 : 127))
          leaving++;
        directed.push_back(lookup);
        found++;
      end
      if (found < 300)
        fail_stop($sformatf("position: only %0d walks found for group %0d", found, group));
      note($sformatf("position: %0d walks from level-1 positions %0s, internal records read up to position %0d, %0d walks move past position %0d",
                     found, group == 0 ? "41 to 63" : "64 to 127", deepest, leaving, group == 0 ? 63 : 127));
      wait_lookups();
    end
  endtask

  task automatic test_position_wrap();
    int found [2:3];
    fill_tables(ORDER_ENGINE);
    found[2] = 0;
    found[3] = 0;

    // collect 100 walks for each level
    for (int tries = 0; tries < 40000 && found[2] + found[3] < 200; tries++) begin
      int      reach_level;
      int      reach;
      int      end_position;
      lookup_t lookup = position_lookup(100 + random_below(28));
      reach = internal_reach(lookup, reach_level, end_position);
      if (reach <= 127 || found[reach_level] >= 100)
        continue;
      directed.push_back(lookup);
      found[reach_level]++;
    end
    if (found[2] < 100 || found[3] < 100)
      fail_stop($sformatf("position_wrap: only %0d and %0d walks found", found[2], found[3]));
    note($sformatf("position_wrap: %0d walks that read an internal record past 127 at level 2, %0d at level 3",
                   found[2], found[3]));
    wait_lookups();
  endtask

  // main

  initial begin : main
    int        period_ps;
    bit [63:0] mix;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    mix = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'h0bad_cafe;
    for (int n = 0; n < test_name.len(); n++)
      mix = (mix ^ 64'(test_name[n])) * 64'h0000_0100_0000_01b3;
    rng_state = mix | 64'd1;

    // bench state that no declaration sets
    for (int slot = 0; slot < RING; slot++)
      ring[slot] = '0;
    for (int n = 0; n < 64; n++)
      srst_sampled[n] = 1'b0;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < 256; address++)
        uncertain[macro][address] = 1'b0;
    for (int root = 0; root < 2048; root++) begin
      root_image[root] = '0;
      root_known[root] = 1'b0;
    end

    note($sformatf("trie_tb: test %s, seed %0d, clk %0d ps", test_name, seed, period_ps));
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps);
        clk = 1'b1;
        #((period_ps / 2) * 1ps);
        clk = 1'b0;
      end
      begin : watchdog
        int last;
        last = -1;
        forever begin
          #(20000.0 * period_ns);
          if (progress == last)
            fail_stop("watchdog: no progress for 20000 cycles");
          last = progress;
        end
      end
    join_none

    while (edge_count < reset_until + 2)
      @(negedge clk);
    note("reset released");

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "chain": test_chain();
      "reset": test_reset();
      "random": test_random();
      "lone": test_lone();
      "position": test_position();
      "position_wrap": test_position_wrap();
      default: fail_stop($sformatf("unknown test %s", test_name));
    endcase

    traffic = TRAFFIC_NONE;
    wait_words("end of run");
    wait_lookups();
    finish_run();
  end

endmodule
