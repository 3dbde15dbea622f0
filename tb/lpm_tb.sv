`timescale 1ns/1ps

// Witherite-LPM top-level testbench
module lpm_tb;

  // sizes and limits
  localparam int STREAMS = 4;
  localparam int LATENCY = 27;
  localparam int MAX_PREFIXES = 2048;
  localparam int MAX_COMMANDS = 8192;
  localparam int RING = 64;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int LONG_AGO = -32'h4000_0000;

  // register map
  localparam bit [11:0] ADDR_DATA0 = 12'h000;
  localparam bit [11:0] ADDR_DATA1 = 12'h004;
  localparam bit [11:0] ADDR_DATA2 = 12'h008;
  localparam bit [11:0] ADDR_DATA3 = 12'h00c;
  localparam bit [11:0] ADDR_COMMAND = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h014;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_RESET_SEEN = 1;
  localparam int STATUS_TIMEOUT = 2;
  localparam int STATUS_IN_RESET = 3;
  localparam int STATUS_ERROR_SEEN = 4;

  // STATUS bits 31:16, base release 2.2 in BCD and metal revision 0
  localparam bit [15:0] STATUS_REVISION = 16'h2200;

  localparam bit [1:0] HTRANS_IDLE = 2'd0;
  localparam bit [1:0] HTRANS_BUSY = 2'd1;
  localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
  localparam bit [1:0] HTRANS_SEQ = 2'd3;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // memory targets of a command
  localparam int TARGET_LEAF0 = 4;
  localparam int TARGET_LEAF1 = 5;
  localparam int TARGET_BACKTRACK = 6;
  localparam int TARGET_ROOT = 7;

  // traffic modes of a request stream
  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_RULE = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_SPARSE = 4;

  // focus items: prefix of set 0, prefix of set 1, root entry
  localparam int FOCUS_SET1 = 32'h0001_0000;
  localparam int FOCUS_ROOT = 32'h0002_0000;

  typedef struct packed {
    bit        family;
    bit [63:0] key;
    bit [15:0] probe;
    bit        directed;
    bit        hit;
    bit [13:0] hop;
  } probe_t;

  typedef struct packed {
    bit        active;
    bit        optional;
    bit        family;
    bit [63:0] key;
    bit [9:0]  tag;
    bit [31:0] request_cycle;
    bit [31:0] due_cycle;
    bit [15:0] probe;
    bit        directed;
    bit        hit;
    bit [13:0] hop;
  } expect_t;

  // STATUS word with the revision field, bits 15:5 clear and the given flags
  function automatic bit [31:0] status_value(bit [31:0] flags);
    return {STATUS_REVISION, 11'd0, flags[4:0]};
  endfunction

  function automatic bit [63:0] prefix_mask(int length);
    if (length <= 0)
      return 64'd0;
    if (length >= 64)
      return '1;
    return ~(64'hffff_ffff_ffff_ffff >> length);
  endfunction

  function automatic bit [63:0] align_key(bit family, bit [63:0] key);
    return family ? key : {key[31:0], 32'd0};
  endfunction

  function automatic bit [10:0] root_index(bit family, bit [63:0] aligned);
    return {family, aligned[63:54]};
  endfunction

  function automatic bit [31:0] command_word(bit [2:0] target, bit [3:0] mask, bit [10:0] address);
    return {13'd0, address, mask, 1'b0, target};
  endfunction

  // run options
  string test_name = "random";
  int    seed = 1;
  real   period_ns = 0.833;
  int    clk_high_ps = 416;
  int    clk_low_ps = 417;
  int    hclk_offset_ps = 500;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // request and result ports
  logic        req_valid [STREAMS] = '{default: 1'b0};
  logic [63:0] req_key [STREAMS] = '{default: 64'd0};
  logic        req_family [STREAMS] = '{default: 1'b0};
  logic [9:0]  req_tag [STREAMS] = '{default: 10'd0};
  wire         res_valid [STREAMS];
  wire         res_hit [STREAMS];
  wire  [13:0] res_next_hop [STREAMS];
  wire  [9:0]  res_tag [STREAMS];

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  // test
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = 11'd0;
  wire  [10:0] scan_out;

  // The bus has this slave alone, so its ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  lpm_top dut (
    .req0_valid     (req_valid[0]),
    .req0_key       (req_key[0]),
    .req0_family    (req_family[0]),
    .req0_tag       (req_tag[0]),
    .req1_valid     (req_valid[1]),
    .req1_key       (req_key[1]),
    .req1_family    (req_family[1]),
    .req1_tag       (req_tag[1]),
    .req2_valid     (req_valid[2]),
    .req2_key       (req_key[2]),
    .req2_family    (req_family[2]),
    .req2_tag       (req_tag[2]),
    .req3_valid     (req_valid[3]),
    .req3_key       (req_key[3]),
    .req3_family    (req_family[3]),
    .req3_tag       (req_tag[3]),
    .res0_valid     (res_valid[0]),
    .res0_hit       (res_hit[0]),
    .res0_next_hop  (res_next_hop[0]),
    .res0_tag       (res_tag[0]),
    .res1_valid     (res_valid[1]),
    .res1_hit       (res_hit[1]),
    .res1_next_hop  (res_next_hop[1]),
    .res1_tag       (res_tag[1]),
    .res2_valid     (res_valid[2]),
    .res2_hit       (res_hit[2]),
    .res2_next_hop  (res_next_hop[2]),
    .res2_tag       (res_tag[2]),
    .res3_valid     (res_valid[3]),
    .res3_hit       (res_hit[3]),
    .res3_next_hop  (res_next_hop[3]),
    .res3_tag       (res_tag[3]),
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // counters and reporting

  int cycle = 0;
  int hcycle = 0;
  int errors = 0;
  int results_checked = 0;
  int results_dropped = 0;
  int results_cleared = 0;
  int requests_sent = 0;
  int transfers_done = 0;
  int commands_written = 0;
  int error_responses = 0;
  int status_reads = 0;
  int progress = 0;
  bit finished = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  function automatic void note(string text);
    $display("%11.3f ns  %s", $realtime, text);
  endfunction

  function automatic void summary();
    $display("summary: %0d requests, %0d results checked, %0d left out and %0d cleared by a reset, %0d AHB transfers, %0d ERROR responses, %0d STATUS reads, %0d commands, %0d errors",
             requests_sent, results_checked, results_dropped, results_cleared, transfers_done, error_responses, status_reads,
             commands_written, errors);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Keep fail small, since every call of it is inlined. The run ends from
  // the process below.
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

  // Separate generators keep the traffic and the idle bus independent of
  // the order in which the test thread draws its own numbers.
  bit [63:0] rng_test = 64'h9e37_79b9_7f4a_7c15;
  bit [63:0] rng_traffic = 64'hd1b5_4a32_d192_ed03;

  function automatic bit [63:0] xorshift(bit [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic bit [63:0] random_word();
    rng_test = xorshift(rng_test);
    return rng_test;
  endfunction

  function automatic int random_below(int range);
    bit [63:0] value = random_word();
    return int'({1'b0, value[62:32]} % range);
  endfunction

  bit [63:0] rng_bus = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] bus_random_word();
    rng_bus = xorshift(rng_bus);
    return rng_bus;
  endfunction

  function automatic int bus_below(int range);
    bit [63:0] value = bus_random_word();
    return int'({1'b0, value[62:32]} % range);
  endfunction

  function automatic bit [63:0] traffic_word();
    rng_traffic = xorshift(rng_traffic);
    return rng_traffic;
  endfunction

  function automatic int traffic_below(int range);
    bit [63:0] value = traffic_word();
    return int'({1'b0, value[62:32]} % range);
  endfunction

  // case files and the reference

  bit [95:0]  prefix_lines [0:MAX_PREFIXES];
  bit [191:0] load_lines [0:MAX_COMMANDS];
  int         load_count = 0;

  // prefix sets 0 (loaded) and 1 (the table after a move)
  bit         pfx_family [2][MAX_PREFIXES];
  int         pfx_length [2][MAX_PREFIXES];
  bit [63:0]  pfx_bits [2][MAX_PREFIXES];
  bit [13:0]  pfx_hop [2][MAX_PREFIXES];
  int         pfx_count [2] = '{0, 0};
  int         pfx_map [bit [72:0]];
  int         length_list [2][2][65];
  int         length_count [2][2];

  // set switch, in request cycles: set 0 up to set_end, set 1 from set_start
  int set_start = NEVER;
  int set_end = NEVER;

  // next-hop edits of set 0 prefixes, per stream copy
  bit [13:0] hop_old [STREAMS][MAX_PREFIXES];
  bit [13:0] hop_new [STREAMS][MAX_PREFIXES];
  int        hop_start [STREAMS][MAX_PREFIXES];
  int        hop_end [STREAMS][MAX_PREFIXES];

  // fallback edits of terminal root entries, per stream copy
  bit        root_edited [STREAMS][2048];
  bit [13:0] root_old [STREAMS][2048];
  bit [13:0] root_new [STREAMS][2048];
  int        root_start [STREAMS][2048];
  int        root_end [STREAMS][2048];

  // table words as written, indexed {stream, target, address}
  bit [127:0] image [65536];
  bit         image_valid [65536];

  // edit candidates found from the prefix list and the load file
  int leaf_words [MAX_PREFIXES][8];
  int leaf_word_count [MAX_PREFIXES];
  int leaf_candidates [$];
  int root_candidates [$];
  int word_list [$];

  function automatic int image_index(int stream, bit [2:0] target, bit [10:0] address);
    bit [10:0] word = (target == TARGET_ROOT) ? address : {3'd0, address[7:0]};
    return {stream[1:0], target, word};
  endfunction

  function automatic int lpm(int set, bit family, bit [63:0] aligned);
    for (int n = 0; n < length_count[set][family]; n++) begin
      int        length = length_list[set][family][n];
      bit [72:0] entry = {set[0], family, length[6:0], aligned & prefix_mask(length)};
      if (pfx_map.exists(entry))
        return pfx_map[entry];
    end
    return -1;
  endfunction

  task automatic read_prefixes(input string name, input int set);
    string path = {"tests/cases/", name, ".prefixes.hex"};
    int    count = 0;
    bit    present [2][65];

    for (int i = 0; i <= MAX_PREFIXES; i++)
      prefix_lines[i] = '0;
    $readmemh(path, prefix_lines);

    // parse and validate each line
    for (int i = 0; i < MAX_PREFIXES && prefix_lines[i][95]; i++) begin
      bit [95:0] line = prefix_lines[i];
      bit        family = line[94];
      int        length = int'(line[93:87]);
      bit [63:0] bits = line[63:0];
      bit [72:0] entry = {set[0], family, line[93:87], bits};
      if (length > (family ? 64 : 32) || (bits & ~prefix_mask(length)) != 64'd0) begin
        fail_stop($sformatf("%s line %0d is not a valid prefix: %h", path, i + 1, line));
        break;
      end
      if (pfx_map.exists(entry)) begin
        fail_stop($sformatf("%s line %0d repeats a prefix", path, i + 1));
        break;
      end
      pfx_map[entry] = i;
      pfx_family[set][i] = family;
      pfx_length[set][i] = length;
      pfx_bits[set][i] = bits;
      pfx_hop[set][i] = line[86:73];
      present[family][length] = 1'b1;
      count++;
    end
    if (count == 0)
      fail_stop($sformatf("%s holds no prefix", path));
    pfx_count[set] = count;

    // list the lengths present, longest first
    for (int family = 0; family < 2; family++) begin
      length_count[set][family] = 0;
      for (int length = 64; length >= 0; length--)
        if (present[family][length]) begin
          length_list[set][family][length_count[set][family]] = length;
          length_count[set][family]++;
        end
    end
  endtask

  task automatic read_load(input string name);
    string path = {"tests/cases/", name, ".load.hex"};

    for (int i = 0; i <= MAX_COMMANDS; i++)
      load_lines[i] = '0;
    $readmemh(path, load_lines);
    load_count = 0;
    while (load_count < MAX_COMMANDS && load_lines[load_count][191:160] == 32'd1)
      load_count++;
    if (load_count == 0 || load_lines[load_count][191:160] != 32'd0)
      fail_stop($sformatf("%s holds no command list", path));
  endtask

  // Reset every edit window, so each copy answers with the file's next hops.
  function automatic void reset_reference();
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < MAX_PREFIXES; i++) begin
        hop_old[s][i] = pfx_hop[0][i];
        hop_new[s][i] = pfx_hop[0][i];
        hop_start[s][i] = LONG_AGO;
        hop_end[s][i] = LONG_AGO;
      end
      for (int r = 0; r < 2048; r++) begin
        root_edited[s][r] = 1'b0;
        root_start[s][r] = LONG_AGO;
        root_end[s][r] = LONG_AGO;
      end
    end
    set_start = NEVER;
    set_end = NEVER;
  endfunction

  // Find the words that hold each prefix's next hop: its own leaf words, and
  // the backtrack entries that stand for it as a shorter prefix of a leaf.
  task automatic find_candidates();
    bit long_below [2048];
    int owner [256];
    bit unsure [bit [20:0]];
    int count = pfx_count[0];

    leaf_candidates.delete();
    root_candidates.delete();
    word_list.delete();
    for (int i = 0; i < count; i++)
      leaf_word_count[i] = 0;
    for (int r = 0; r < 2048; r++)
      long_below[r] = 1'b0;
    for (int e = 0; e < 256; e++)
      owner[e] = -1;
    for (int j = 0; j < count; j++)
      if (pfx_length[0][j] > 10)
        long_below[root_index(pfx_family[0][j], pfx_bits[0][j])] = 1'b1;

    // leaf words, skipping words that could belong to either family
    for (int target = TARGET_LEAF0; target <= TARGET_LEAF1; target++)
      for (int address = 0; address < 256; address++) begin
        int         index = image_index(0, target[2:0], address[10:0]);
        bit [127:0] word = image[index];
        bit [72:0]  entry_v4 = {1'b0, 1'b0, word[70:64], word[63:0]};
        bit [72:0]  entry_v6 = {1'b0, 1'b1, word[70:64], word[63:0]};
        bit         family = pfx_map.exists(entry_v6);
        int         backtrack = word[93:86];
        int         i;
        if (!image_valid[index] || pfx_map.exists(entry_v4) == pfx_map.exists(entry_v6))
          continue;
        i = family ? pfx_map[entry_v6] : pfx_map[entry_v4];
        if (word[84:71] != pfx_hop[0][i] || leaf_word_count[i] >= 8) begin
          leaf_word_count[i] = 100;
        end else begin
          leaf_words[i][leaf_word_count[i]] = (target << 8) | address;
          leaf_word_count[i]++;
        end

        // the chain of shorter prefixes below this leaf
        for (int step = 0; step < 8 && word[85]; step++) begin
          bit [127:0] entry = image[image_index(0, TARGET_BACKTRACK, 11'(backtrack))];
          bit [72:0]  shorter = {1'b0, family, entry[6:0], word[63:0] & prefix_mask(entry[6:0])};
          int         q = pfx_map.exists(shorter) ? pfx_map[shorter] : -2;
          if (q < 0 || pfx_hop[0][q] != entry[20:7] || (owner[backtrack] != -1 && owner[backtrack] != q))
            owner[backtrack] = -2;
          else
            owner[backtrack] = q;
          if (!entry[21])
            break;
          backtrack = entry[29:22];
        end
      end

    // backtrack entries, and the length and next hop of any whose prefix is unsure
    for (int e = 0; e < 256; e++) begin
      bit [127:0] entry = image[image_index(0, TARGET_BACKTRACK, 11'(e))];
      int         q = owner[e];
      if (!image_valid[image_index(0, TARGET_BACKTRACK, 11'(e))])
        continue;
      if (q < 0)
        unsure[entry[20:0]] = 1'b1;
      else if (leaf_word_count[q] >= 8)
        leaf_word_count[q] = 100;
      else begin
        leaf_words[q][leaf_word_count[q]] = (TARGET_BACKTRACK << 8) | e;
        leaf_word_count[q]++;
      end
    end
    for (int i = 0; i < count; i++)
      if (pfx_length[0][i] > 10 && leaf_word_count[i] > 0 && leaf_word_count[i] <= 8 &&
          !unsure.exists({pfx_hop[0][i], 7'(pfx_length[0][i])}))
        leaf_candidates.push_back(i);

    // terminal root entries with a fallback and nothing longer below
    for (int r = 0; r < 2048; r++) begin
      int         index = image_index(0, TARGET_ROOT, r[10:0]);
      bit [127:0] word = image[index];
      int         winner;
      if (!image_valid[index] || word[38] || !word[36] || long_below[r])
        continue;
      winner = lpm(0, r[10], {r[9:0], 54'd0});
      if (winner < 0 || pfx_length[0][winner] > 10 || pfx_hop[0][winner] != word[35:22]) begin
        fail_stop($sformatf("root entry %0d has fallback %0d, but the prefix list gives another answer", r, word[35:22]));
        break;
      end
      root_candidates.push_back(r);
    end

    // every word of stream 0
    for (int index = 0; index < 16384; index++)
      if (image_valid[index])
        word_list.push_back(index);
  endtask

  // expected results

  bit        cand_hit [8];
  bit [13:0] cand_hop [8];
  int        cand_class [8];
  int        cand_count = 0;

  function automatic void add_candidate(bit hit, bit [13:0] hop, int class_bits);
    cand_hit[cand_count] = hit;
    cand_hop[cand_count] = hop;
    cand_class[cand_count] = class_bits;
    cand_count++;
  endfunction

  function automatic void add_set_candidates(int set, int stream, bit family, bit [63:0] aligned, int request_cycle);
    int        winner = lpm(set, family, aligned);
    bit [10:0] root = root_index(family, aligned);
    int        set_class = (set_start == NEVER) ? 0 : set + 1;

    if (winner < 0) begin
      add_candidate(1'b0, 14'd0, set_class == 0 ? 2 : set_class);
      return;
    end
    if (set == 1) begin
      add_candidate(1'b1, pfx_hop[1][winner], set_class);
      return;
    end

    // edited fallback of a terminal root entry
    if (pfx_length[0][winner] <= 10 && root_edited[stream][root]) begin
      if (request_cycle <= root_end[stream][root])
        add_candidate(1'b1, root_old[stream][root], set_class == 0 ? 1 : set_class);
      if (request_cycle >= root_start[stream][root])
        add_candidate(1'b1, root_new[stream][root], set_class == 0 ? 2 : set_class);
      return;
    end

    // edited next hop of a leaf
    if (request_cycle <= hop_end[stream][winner])
      add_candidate(1'b1, hop_old[stream][winner], set_class == 0 ? 1 : set_class);
    if (request_cycle >= hop_start[stream][winner])
      add_candidate(1'b1, hop_new[stream][winner], set_class == 0 ? 2 : set_class);
  endfunction

  function automatic void reference_candidates(int stream, bit family, bit [63:0] key, int request_cycle);
    bit [63:0] aligned = align_key(family, key);
    cand_count = 0;
    if (request_cycle <= set_end)
      add_set_candidates(0, stream, family, aligned, request_cycle);
    if (request_cycle >= set_start)
      add_set_candidates(1, stream, family, aligned, request_cycle);
  endfunction

  function automatic string candidate_text();
    string text = "";
    for (int n = 0; n < cand_count; n++)
      text = {text, (n == 0) ? "" : " or ", $sformatf("hit %0d hop 0x%04h", cand_hit[n], cand_hop[n])};
    return text;
  endfunction

  // lookup side: reset, requests and result checks

  // rst_n is low for the clk edges from rst_from up to rst_until
  int rst_from = 0;
  int rst_until = 25;
  int last_rst_assert_cycle = 0;
  int previous_rst_assert_cycle = 0;
  bit release_requests = 1'b0;
  bit lookup_checks_on = 1'b0;

  int     stream_mode [STREAMS] = '{default: MODE_IDLE};
  int     stream_percent [STREAMS] = '{default: 50};
  int     rule_phase [STREAMS] = '{0, 32, 64, 96};
  int     run_length [STREAMS] = '{default: 0};
  int     sparse_wait [STREAMS] = '{default: 0};
  int     sparse_min = 40;
  int     sparse_max = 400;
  probe_t probe_queue [STREAMS][$];
  probe_t key_pool [STREAMS][$];
  probe_t directed_keys [$];

  int focus [$];
  int focus_percent = 0;
  int key_sets = 1;

  expect_t pending [STREAMS][RING];
  int outstanding = 0;
  bit [1:0] probe_seen [STREAMS][1024];
  int next_probe = 1;

  int measure_from = NEVER;
  int measure_to = NEVER;
  int measured_results = 0;
  real measure_start_ns = 0.0;
  real measure_end_ns = 0.0;
  int last_request_cycle = LONG_AGO;

  // Windows in which no command runs, so that the partition clocks follow the
  // lookups and resets alone. The partition clock check of make bench judges
  // them, and the sign-off build leaves them unused.
  int gate_window_from = NEVER;
  int gate_window_to = NEVER;
  int gate_windows = 0;

  always @(posedge clk) begin
    if (cycle + 1 == measure_from)
      measure_start_ns = $realtime;
    if (cycle + 1 == measure_to)
      measure_end_ns = $realtime;
  end

  function automatic probe_t key_from_prefix(int set, int index, int variant);
    probe_t    result = '0;
    int        length = pfx_length[set][index];
    bit [63:0] aligned = pfx_bits[set][index];
    bit [63:0] tail = traffic_word() & ~prefix_mask(length);
    bit [31:0] upper = 32'(traffic_word());
    int        flip = 0;

    case (variant)
      0: aligned = aligned | tail;
      1: aligned = aligned;
      2: aligned = aligned | ~prefix_mask(length);
      default: begin
        aligned = aligned | tail;
        if (length > 0)
          flip = 63 - traffic_below(length);
        aligned[flip] = aligned[flip] ^ (length > 0);
      end
    endcase
    result.family = pfx_family[set][index];
    result.probe = 16'd0;
    result.key = result.family ? aligned : {upper, aligned[63:32]};
    return result;
  endfunction

  function automatic probe_t root_key(int root);
    probe_t    result = '0;
    bit [63:0] aligned = {root[9:0], 54'(traffic_word())};
    bit [31:0] upper = 32'(traffic_word());
    result.family = root[10];
    result.probe = 16'd0;
    result.key = result.family ? aligned : {upper, aligned[63:32]};
    return result;
  endfunction

  // A probe key is answered by the item's own prefix, not by a longer one below it.
  function automatic probe_t item_key(int item, bit probe);
    probe_t result;
    if (item >= FOCUS_ROOT)
      return root_key(item - FOCUS_ROOT);
    if (item >= FOCUS_SET1)
      return key_from_prefix(1, item - FOCUS_SET1, traffic_below(5));
    if (!probe)
      return key_from_prefix(0, item, traffic_below(5));
    for (int tries = 0; tries < 64; tries++) begin
      result = key_from_prefix(0, item, traffic_below(3));
      if (lpm(0, result.family, align_key(result.family, result.key)) == item)
        break;
    end
    return result;
  endfunction

  function automatic probe_t generate_key();
    int     choice = traffic_below(100);
    int     set = (key_sets == 3) ? traffic_below(2) : 0;
    probe_t result = '0;

    if (focus.size() > 0 && choice < focus_percent)
      return item_key(focus[traffic_below(focus.size())], 1'b0);
    if (choice < 90)
      return key_from_prefix(set, traffic_below(pfx_count[set]), traffic_below(5));
    result.family = traffic_below(2) == 1;
    result.key = traffic_word();
    result.probe = 16'd0;
    return result;
  endfunction

  function automatic bit stream_wants(int stream, int edge_index);
    bit valid;
    case (stream_mode[stream])
      MODE_FULL:
        valid = 1'b1;
      MODE_RULE:
        valid = ((edge_index + rule_phase[stream]) % 128) != 0;
      MODE_RANDOM:
        valid = traffic_below(100) < stream_percent[stream];
      MODE_SPARSE: begin
        int short_gap = 25 + traffic_below(7);
        int long_gap = sparse_min + traffic_below(sparse_max - sparse_min + 1);
        valid = sparse_wait[stream] == 0;
        if (valid)
          sparse_wait[stream] = traffic_below(5) == 0 ? short_gap : long_gap;
        else
          sparse_wait[stream]--;
      end
      default:
        valid = 1'b0;
    endcase
    if (probe_queue[stream].size() > 0 && stream_mode[stream] != MODE_SPARSE)
      valid = stream_mode[stream] == MODE_RULE ? valid : 1'b1;

    // at least one idle cycle in every 128 unless the run asks for full load
    if (stream_mode[stream] != MODE_FULL && run_length[stream] >= 127)
      valid = 1'b0;
    return valid;
  endfunction

  function automatic void check_result(int stream, expect_t entry);
    bit [1:0] matched = 2'd0;

    // answers of hand-made tables come with the key
    if (entry.directed) begin
      if (res_tag[stream] !== entry.tag || res_hit[stream] !== entry.hit || res_next_hop[stream] !== entry.hop)
        fail($sformatf("stream %0d tag 0x%03h family %0d key 0x%016h requested in cycle %0d: expected hit %0d hop 0x%04h tag 0x%03h from the walk, seen hit %b hop 0x%04h tag 0x%03h",
                       stream, entry.tag, entry.family, entry.key, entry.request_cycle, entry.hit, entry.hop, entry.tag,
                       res_hit[stream], res_next_hop[stream], res_tag[stream]));
      else
        results_checked++;
      return;
    end

    reference_candidates(stream, entry.family, entry.key, entry.request_cycle);
    for (int n = 0; n < cand_count; n++)
      if (res_hit[stream] === cand_hit[n] && res_next_hop[stream] === cand_hop[n])
        matched = matched | cand_class[n][1:0];
    if (res_tag[stream] !== entry.tag || matched == 2'd0) begin
      fail($sformatf("stream %0d tag 0x%03h family %0d key 0x%016h requested in cycle %0d: expected %s tag 0x%03h, seen hit %b hop 0x%04h tag 0x%03h",
                     stream, entry.tag, entry.family, entry.key, entry.request_cycle, candidate_text(), entry.tag,
                     res_hit[stream], res_next_hop[stream], res_tag[stream]));
      return;
    end
    results_checked++;
    if (entry.probe != 16'd0)
      probe_seen[stream][entry.probe[9:0]] |= matched;
  endfunction

  // Last reset edge between a request and its result, or -1.
  function automatic int reset_in_flight(expect_t entry);
    if (last_rst_assert_cycle > int'(entry.request_cycle) && last_rst_assert_cycle <= int'(entry.due_cycle))
      return last_rst_assert_cycle;
    if (previous_rst_assert_cycle > int'(entry.request_cycle) && previous_rst_assert_cycle <= int'(entry.due_cycle))
      return previous_rst_assert_cycle;
    return -1;
  endfunction

  // Check the results of the edge just passed.
  function automatic void check_outputs();
    int slot = cycle % RING;

    if (cycle >= 8)
      lookup_checks_on = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      expect_t entry = pending[s][slot];
      bit      due = entry.active && int'(entry.due_cycle) == cycle;
      int      reset_edge = reset_in_flight(entry);

      // A lookup-domain reset gives no result for a lookup in flight. The
      // result registered at the edge that first samples rst_n low may
      // still leave, because the reset reaches the stages through registers.
      if (due && reset_edge >= 0) begin
        if (cycle == reset_edge) begin
          entry.optional = 1'b1;
        end else begin
          due = 1'b0;
          pending[s][slot].active = 1'b0;
          outstanding--;
          results_cleared++;
        end
      end

      if (lookup_checks_on && $isunknown(res_valid[s]))
        fail($sformatf("res%0d_valid is unknown in cycle %0d", s, cycle));
      if (due) begin
        pending[s][slot].active = 1'b0;
        outstanding--;
        if (res_valid[s] === 1'b1)
          check_result(s, entry);
        else if (entry.optional)
          results_dropped++;
        else
          fail($sformatf("stream %0d tag 0x%03h family %0d key 0x%016h requested in cycle %0d: no result in cycle %0d",
                         s, entry.tag, entry.family, entry.key, entry.request_cycle, cycle));
      end else if (lookup_checks_on && res_valid[s] !== 1'b0) begin
        fail($sformatf("stream %0d: result in cycle %0d with no request due (tag 0x%03h)", s, cycle, res_tag[s]));
      end
      if (cycle >= measure_from && cycle <= measure_to && res_valid[s] === 1'b1)
        measured_results++;
    end
  endfunction

  // Drive rst_n for the next edge and retire the lookups that it clears.
  function automatic bit drive_lookup_reset(output bit release_edge);
    int next_edge = cycle + 1;
    bit low = next_edge >= rst_from && next_edge < rst_until;

    release_edge = rst_n === 1'b0 && !low;
    if (low && rst_n === 1'b1) begin
      previous_rst_assert_cycle = last_rst_assert_cycle;
      last_rst_assert_cycle = next_edge;
    end
    rst_n = !low;
    return low;
  endfunction

  function automatic void drive_requests(bit reset_next, bit release_edge);
    int next_edge = cycle + 1;

    for (int s = 0; s < STREAMS; s++) begin
      bit     valid = stream_wants(s, next_edge);
      probe_t request;
      bit [9:0] tag = 10'(traffic_word());

      if (release_edge && release_requests)
        valid = 1'b1;
      run_length[s] = valid ? run_length[s] + 1 : 0;

      // Read and delete the queue head in separate statements. The Verilator
      // build turns an if-else of two assignments into one conditional
      // expression, and a pop in it would run in every cycle.
      request = generate_key();
      if (key_pool[s].size() > 0)
        request = key_pool[s][traffic_below(key_pool[s].size())];
      if (valid && !reset_next && probe_queue[s].size() > 0) begin
        request = probe_queue[s][0];
        probe_queue[s].delete(0);
      end

      req_valid[s] = valid;
      req_key[s] = request.key;
      req_family[s] = request.family;
      req_tag[s] = tag;
      if (valid && !reset_next) begin
        int slot = (next_edge + LATENCY) % RING;
        if (pending[s][slot].active)
          fail($sformatf("stream %0d: scoreboard slot %0d still busy", s, slot));
        pending[s][slot] = '{active: 1'b1, optional: 1'b0, family: request.family, key: request.key, tag: tag,
                             request_cycle: next_edge, due_cycle: next_edge + LATENCY, probe: request.probe,
                             directed: request.directed, hit: request.hit, hop: request.hop};
        outstanding++;
        requests_sent++;
        last_request_cycle = next_edge;
      end
    end
  endfunction

  always @(negedge clk) begin : lookup_side
    bit reset_next;
    bit release_edge;
    if (!finished) begin
      check_outputs();
      reset_next = drive_lookup_reset(release_edge);
      drive_requests(reset_next, release_edge);
    end
  end

  // AHB-Lite manager

  localparam int SLOTS = 64;

  bit [1:0]  xfer_trans [SLOTS];
  bit        xfer_select [SLOTS];
  bit        xfer_write [SLOTS];
  bit [11:0] xfer_addr [SLOTS];
  bit [2:0]  xfer_size [SLOTS];
  bit [31:0] xfer_wdata [SLOTS];
  bit [31:0] xfer_rdata [SLOTS];
  int        xfer_resp [SLOTS];
  int        xfer_waits [SLOTS];
  bit        xfer_done [SLOTS];
  int        xfer_accept_hcycle [SLOTS];
  int        xfer_end_cycle [SLOTS];

  int  xfer_next_free = 0;
  int  xfer_next_issue = 0;
  int  addr_slot = -1;
  int  data_slot = -1;
  bit  ahb_advance = 1'b0;
  bit  error_first = 1'b0;
  bit  ahb_checks_on = 1'b0;

  // hresetn is low for the hclk edges from hreset_from up to hreset_until
  int  hreset_from = 0;
  int  hreset_until = 10;

  // or from a given number of edges after the next command's address phase
  bit  hreset_on_command = 1'b0;
  int  command_hreset_delay = 0;
  int  command_hreset_length = 8;

  int  command_accept_hcycle = 0;
  real command_accept_ns = 0.0;

  // Reference of STATUS.ERROR_SEEN as it stands in the current hclk cycle,
  // kept from the responses and writes that the manager sees
  bit  error_seen = 1'b0;
  int  last_error_hcycle = -1;
  int  last_clear_hcycle = -1;

  function automatic bit status_write_slot(int slot);
    int index = slot % SLOTS;
    return slot >= 0 && xfer_select[index] && xfer_trans[index][1] && xfer_write[index] &&
           xfer_addr[index] == ADDR_STATUS && xfer_size[index] == 3'd2;
  endfunction

  function automatic bit status_read_slot(int slot);
    int index = slot % SLOTS;
    return slot >= 0 && xfer_select[index] && xfer_trans[index][1] && !xfer_write[index] &&
           xfer_addr[index] == ADDR_STATUS && xfer_size[index] == 3'd2;
  endfunction

  function automatic void check_status_read(bit [31:0] data);
    status_reads++;
    if (data[31:16] !== STATUS_REVISION || data[15:5] !== 11'd0 || data[STATUS_ERROR_SEEN] !== error_seen)
      fail($sformatf("STATUS reads 0x%08h in hclk cycle %0d, expected bits 31:16 0x%04h, bits 15:5 clear and ERROR_SEEN %0d (last ERROR response ended in cycle %0d, last clear in %0d)",
                     data, hcycle, STATUS_REVISION, error_seen, last_error_hcycle, last_clear_hcycle));
  endfunction

  function automatic void finish_transfer(int slot, int resp);
    int index = slot % SLOTS;
    if (resp == RESP_RESET)
      xfer_resp[index] = RESP_RESET;
    xfer_end_cycle[index] = cycle;
    xfer_done[index] = 1'b1;
    transfers_done++;
  endfunction

  always @(negedge hclk) begin : ahb_manager
    int next_edge;
    int index;
    bit reset_now;
    bit reset_next;
    bit ready;
    bit resp;
    bit was_ready;

    if (!finished) begin
      next_edge = hcycle + 1;
      if (hcycle >= 2)
        ahb_checks_on = 1'b1;

      // the edge just passed ended a data phase and took the address phase
      if (ahb_advance) begin
        if (data_slot >= 0)
          finish_transfer(data_slot, RESP_OKAY);
        data_slot = addr_slot;
        addr_slot = -1;
        if (data_slot >= 0) begin
          index = data_slot % SLOTS;
          xfer_accept_hcycle[index] = hcycle;
          if (xfer_select[index] && xfer_write[index] && xfer_addr[index] == ADDR_COMMAND && xfer_trans[index][1]) begin
            command_accept_hcycle = hcycle;
            command_accept_ns = $realtime;
            if (hreset_on_command) begin
              hreset_from = hcycle + 1 + command_hreset_delay;
              hreset_until = hreset_from + command_hreset_length;
              hreset_on_command = 1'b0;
            end
          end
        end
      end

      reset_now = hresetn === 1'b0;
      reset_next = next_edge >= hreset_from && next_edge < hreset_until;
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      if (ahb_checks_on && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
        fail($sformatf("ahb_hreadyout %b or ahb_hresp %b is unknown in hclk cycle %0d", ahb_hreadyout, ahb_hresp, hcycle));

      if (reset_now || reset_next) begin
        // a reset abandons both phases, and the manager drives IDLE
        if (addr_slot >= 0)
          finish_transfer(addr_slot, RESP_RESET);
        if (data_slot >= 0)
          finish_transfer(data_slot, RESP_RESET);
        addr_slot = -1;
        data_slot = -1;
        ahb_advance = 1'b0;
        error_first = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'd0;
        if (reset_now && ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("slave gives hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));

        // hresetn clears ERROR_SEEN at the edge that samples it low
        if (reset_next)
          error_seen = 1'b0;
      end else begin
        // response of the data phase
        if (data_slot >= 0) begin
          index = data_slot % SLOTS;
          if (ready) begin
            xfer_resp[index] = resp ? RESP_ERROR : RESP_OKAY;
            xfer_rdata[index] = ahb_hrdata;
            if (!xfer_write[index] && xfer_select[index] && xfer_trans[index][1] && !resp && $isunknown(ahb_hrdata))
              fail($sformatf("ahb_hrdata unknown on a read of 0x%03h", xfer_addr[index]));
            if (status_read_slot(data_slot) && !resp)
              check_status_read(ahb_hrdata);
          end else begin
            xfer_waits[index]++;
            if (xfer_waits[index] > 2000)
              fail_stop($sformatf("AHB transfer to 0x%03h held for 2000 cycles", xfer_addr[index]));
          end
        end else if (ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail($sformatf("slave gives hreadyout %b hresp %b with no transfer of its own", ahb_hreadyout, ahb_hresp));
        end

        // two-cycle ERROR response
        was_ready = ahb_advance;
        if (error_first && !(ready && resp))
          fail("ERROR response not completed in its second cycle");
        if (!error_first && ready && resp)
          fail("ERROR response without its first cycle");
        error_first = !ready && resp;
        ahb_advance = ready;

        // next address phase, held until accepted
        if (addr_slot < 0 && xfer_next_issue < xfer_next_free) begin
          addr_slot = xfer_next_issue;
          xfer_next_issue++;
        end
        if (addr_slot >= 0) begin
          index = addr_slot % SLOTS;
          ahb_hsel = xfer_select[index];
          ahb_htrans = xfer_trans[index];
          ahb_hwrite = xfer_write[index];
          ahb_haddr = xfer_addr[index];
          ahb_hsize = xfer_size[index];
        end else if (was_ready) begin
          // idle bus, mostly selected, with a random register address
          ahb_hsel = bus_below(4) != 0;
          ahb_htrans = HTRANS_IDLE;
          ahb_hwrite = bus_below(2) == 1;
          ahb_haddr = 12'(bus_below(6) * 4);
          ahb_hsize = 3'd2;
        end else begin
          ahb_htrans = HTRANS_IDLE;
        end
        if (data_slot >= 0 && xfer_write[data_slot % SLOTS])
          ahb_hwdata = xfer_wdata[data_slot % SLOTS];
        else if (was_ready)
          ahb_hwdata = 32'(bus_random_word());

        // Update the reference for the next cycle from the response and the
        // write data that the coming edge samples. The second cycle of an
        // ERROR response sets the bit, and wins over a clear in the same cycle.
        if (ready && resp) begin
          error_seen = 1'b1;
          error_responses++;
          last_error_hcycle = hcycle;
        end else if (ready && status_write_slot(data_slot) && ahb_hwdata[STATUS_ERROR_SEEN]) begin
          error_seen = 1'b0;
          last_clear_hcycle = hcycle;
        end
      end

      hresetn = !reset_next;
    end
  end

  task automatic ahb_submit(input bit [1:0] trans, input bit select, input bit write, input bit [11:0] addr,
                            input bit [2:0] size, input bit [31:0] wdata, output int id);
    int index;
    id = xfer_next_free;
    index = id % SLOTS;
    xfer_trans[index] = trans;
    xfer_select[index] = select;
    xfer_write[index] = write;
    xfer_addr[index] = addr;
    xfer_size[index] = size;
    xfer_wdata[index] = wdata;
    xfer_rdata[index] = 32'd0;
    xfer_resp[index] = RESP_OKAY;
    xfer_waits[index] = 0;
    xfer_done[index] = 1'b0;
    xfer_next_free++;
  endtask

  task automatic ahb_wait(input int id);
    while (!xfer_done[id % SLOTS])
      @(posedge hclk);
  endtask

  task automatic ahb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output int resp, output int waits);
    int id;
    ahb_submit(HTRANS_NONSEQ, 1'b1, write, addr, 3'd2, wdata, id);
    ahb_wait(id);
    rdata = xfer_rdata[id % SLOTS];
    resp = xfer_resp[id % SLOTS];
    waits = xfer_waits[id % SLOTS];
  endtask

  // Transfers queued together go out back to back.
  int batch [$];

  task automatic batch_add(input bit [1:0] trans, input bit select, input bit write, input bit [11:0] addr,
                           input bit [2:0] size, input bit [31:0] wdata);
    int id;
    ahb_submit(trans, select, write, addr, size, wdata, id);
    batch.push_back(id);
  endtask

  task automatic batch_wait();
    foreach (batch[k])
      ahb_wait(batch[k]);

    // check that no idle cycle came between two transfers
    for (int k = 1; k < batch.size(); k++) begin
      int previous = batch[k - 1] % SLOTS;
      int index = batch[k] % SLOTS;
      if (xfer_resp[previous] != RESP_RESET && xfer_resp[index] != RESP_RESET &&
          xfer_accept_hcycle[index] != xfer_accept_hcycle[previous] + xfer_waits[previous] + 1)
        fail($sformatf("transfer %0d of a batch taken in hclk cycle %0d, not right after the one taken in %0d with %0d wait states",
                       k, xfer_accept_hcycle[index], xfer_accept_hcycle[previous], xfer_waits[previous]));
    end
  endtask

  function automatic void batch_expect(int k, string what, int resp, int waits);
    int index = batch[k] % SLOTS;
    if (xfer_resp[index] != resp || xfer_waits[index] != waits)
      fail($sformatf("%s: response %0d after %0d wait states, expected %0d after %0d", what, xfer_resp[index],
                     xfer_waits[index], resp, waits));
  endfunction

  function automatic void batch_expect_status(int k, string what, bit [31:0] status);
    int index = batch[k] % SLOTS;
    if (xfer_resp[index] != RESP_OKAY || xfer_waits[index] != 0 || xfer_rdata[index] != status_value(status))
      fail($sformatf("%s: STATUS reads 0x%08h with response %0d after %0d wait states, expected 0x%08h",
                     what, xfer_rdata[index], xfer_resp[index], xfer_waits[index], status_value(status)));
  endfunction

  // The Verilator build sizes a ternary of two strings as one vector and
  // prints the shorter word with a leading space.
  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string register_name(bit [11:0] addr);
    case (addr)
      ADDR_DATA0: return "DATA0";
      ADDR_DATA1: return "DATA1";
      ADDR_DATA2: return "DATA2";
      ADDR_DATA3: return "DATA3";
      ADDR_COMMAND: return "COMMAND";
      ADDR_STATUS: return "STATUS";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // Fail unless a transfer ended OKAY within the allowed wait states.
  function automatic void expect_okay(string what, int resp, int waits, int max_waits);
    if (resp != RESP_OKAY || waits > max_waits)
      fail($sformatf("%s: response %s after %0d wait states, expected OKAY within %0d",
                     what, resp == RESP_ERROR ? "ERROR" : resp == RESP_RESET ? "abandoned" : "OKAY", waits, max_waits));
  endfunction

  task automatic serve_read_register(input bit [11:0] addr, output bit [31:0] data);
    int resp;
    int waits;
    do
      ahb_access(1'b0, addr, 32'd0, data, resp, waits);
    while (resp == RESP_RESET);
    expect_okay({"read of ", register_name(addr)}, resp, waits, 0);
  endtask

  task automatic serve_write_register(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    int        resp;
    int        waits;
    do
      ahb_access(1'b1, addr, data, unused, resp, waits);
    while (resp == RESP_RESET);
    expect_okay({"write of ", register_name(addr)}, resp, waits, 16);
  endtask

  // table writes

  bit  timeout_expected = 1'b0;
  int  longest_wait = 0;
  int  idle_hcycle = 0;

  // Write the four data registers as one burst, sometimes with a BUSY beat.
  task automatic serve_load_data(input bit [127:0] data, output bit ok);
    int ids [5];
    int count = 0;
    ahb_submit(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_DATA0, 3'd2, data[31:0], ids[count++]);
    ahb_submit(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA1, 3'd2, data[63:32], ids[count++]);
    if (random_below(4) == 0)
      ahb_submit(HTRANS_BUSY, 1'b1, 1'b1, ADDR_DATA2, 3'd2, 32'(random_word()), ids[count++]);
    ahb_submit(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA2, 3'd2, data[95:64], ids[count++]);
    ahb_submit(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA3, 3'd2, data[127:96], ids[count++]);
    ok = 1'b1;
    for (int n = 0; n < count; n++) begin
      int index = ids[n] % SLOTS;
      ahb_wait(ids[n]);
      if (xfer_resp[index] == RESP_RESET)
        ok = 1'b0;
      else if (xfer_trans[index] == HTRANS_BUSY)
        expect_okay("BUSY beat in the data burst", xfer_resp[index], xfer_waits[index], 0);
      else
        expect_okay({"burst write of ", register_name(xfer_addr[index])}, xfer_resp[index], xfer_waits[index], 16);
    end
  endtask

  // Poll STATUS until the engine is idle and out of reset.
  task automatic serve_wait_idle(output bit [31:0] status);
    int start = hcycle;
    forever begin
      serve_read_register(ADDR_STATUS, status);
      if (!status[STATUS_BUSY] && !status[STATUS_IN_RESET])
        break;
      if (hcycle - start > 8000)
        fail_stop($sformatf("STATUS stays 0x%h for 8000 hclk cycles", status[3:0]));
    end
    idle_hcycle = hcycle;
    if (status[STATUS_TIMEOUT] && !timeout_expected)
      fail("STATUS.TIMEOUT is set although every stream keeps the idle-cycle rule");
  endtask

  // A lookup-domain reset near a command may turn it into ERROR.
  function automatic bit reset_near(int since_cycle);
    return last_rst_assert_cycle >= since_cycle - 24 || rst_n !== 1'b1;
  endfunction

  task automatic note_image(input bit [2:0] target, input bit [10:0] address, input bit [3:0] mask, input bit [127:0] data);
    if (target == TARGET_ROOT)
      data[127:39] = '0;
    else if (target == TARGET_BACKTRACK)
      data[127:32] = '0;
    for (int s = 0; s < STREAMS; s++)
      if (mask[s]) begin
        image[image_index(s, target, address)] = data;
        image_valid[image_index(s, target, address)] = 1'b1;
      end
  endtask

  // Write one word, retrying where a reset allows ERROR. With settle set it
  // also waits for the engine to finish and records the wait.
  task automatic serve_write_word(input bit [2:0] target, input bit [10:0] address, input bit [3:0] mask,
                            input bit [127:0] data, input bit settle);
    bit [31:0] command = command_word(target, mask, address);
    bit [31:0] status;
    bit [31:0] unused;
    bit        ok;
    int        resp;
    int        waits;
    int        attempts = 0;
    int        poll_cycle;

    forever begin
      serve_load_data(data, ok);
      if (ok) begin
        poll_cycle = cycle;
        serve_wait_idle(status);
        ahb_access(1'b1, ADDR_COMMAND, command, unused, resp, waits);
        if (resp == RESP_OKAY) begin
          if (waits > 24)
            fail($sformatf("COMMAND 0x%08h held for %0d wait states", command, waits));
          serve_read_register(ADDR_STATUS, status);
          if (!status[STATUS_BUSY] && !reset_near(poll_cycle))
            fail($sformatf("STATUS.BUSY is low right after COMMAND 0x%08h ended OKAY", command));
          break;
        end
        if (resp == RESP_ERROR && !reset_near(poll_cycle))
          fail($sformatf("COMMAND 0x%08h ended with ERROR although STATUS showed the engine idle and out of reset", command));
      end
      attempts++;
      if (attempts > 200)
        fail_stop($sformatf("COMMAND 0x%08h not accepted after 200 attempts", command));
    end
    note_image(target, address, mask, data);
    commands_written++;
    progress++;
    if (settle) begin
      serve_wait_idle(status);
      if (idle_hcycle - command_accept_hcycle > longest_wait)
        longest_wait = idle_hcycle - command_accept_hcycle;
    end
  endtask

  // bus server

  // Each call of a task with timing is inlined by the Verilator build, and
  // the nested bus tasks made it take over half an hour. The test thread
  // therefore hands its bus work to this one process, which inlines each once.
  localparam int OP_ACCESS = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_LOAD_DATA = 3;
  localparam int OP_WAIT_IDLE = 4;
  localparam int OP_WRITE_WORD = 5;

  int         bus_op = OP_READ;
  int         bus_requested = 0;
  int         bus_served = 0;
  bit         bus_write = 1'b0;
  bit [11:0]  bus_addr = 12'd0;
  bit [31:0]  bus_wdata = 32'd0;
  bit [127:0] bus_word = '0;
  bit [2:0]   bus_target = 3'd0;
  bit [10:0]  bus_address = 11'd0;
  bit [3:0]   bus_mask = 4'd0;
  bit         bus_settle = 1'b0;
  bit [31:0]  bus_rdata = 32'd0;
  int         bus_resp = 0;
  int         bus_waits = 0;
  bit         bus_ok = 1'b0;

  initial begin : bus_server
    forever begin
      wait (bus_served != bus_requested);
      case (bus_op)
        OP_ACCESS: ahb_access(bus_write, bus_addr, bus_wdata, bus_rdata, bus_resp, bus_waits);
        OP_READ: serve_read_register(bus_addr, bus_rdata);
        OP_WRITE: serve_write_register(bus_addr, bus_wdata);
        OP_LOAD_DATA: serve_load_data(bus_word, bus_ok);
        OP_WAIT_IDLE: serve_wait_idle(bus_rdata);
        default: serve_write_word(bus_target, bus_address, bus_mask, bus_word, bus_settle);
      endcase
      bus_served = bus_requested;
    end
  end

  task automatic bus_call(input int op);
    bus_op = op;
    bus_requested++;
    wait (bus_served == bus_requested);
  endtask

  task automatic bus_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output int resp, output int waits);
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_call(OP_ACCESS);
    rdata = bus_rdata;
    resp = bus_resp;
    waits = bus_waits;
  endtask

  task automatic read_register(input bit [11:0] addr, output bit [31:0] data);
    bus_addr = addr;
    bus_call(OP_READ);
    data = bus_rdata;
  endtask

  task automatic write_register(input bit [11:0] addr, input bit [31:0] data);
    bus_addr = addr;
    bus_wdata = data;
    bus_call(OP_WRITE);
  endtask

  task automatic load_data(input bit [127:0] data, output bit ok);
    bus_word = data;
    bus_call(OP_LOAD_DATA);
    ok = bus_ok;
  endtask

  task automatic wait_idle(output bit [31:0] status);
    bus_call(OP_WAIT_IDLE);
    status = bus_rdata;
  endtask

  task automatic write_word(input bit [2:0] target, input bit [10:0] address, input bit [3:0] mask,
                            input bit [127:0] data, input bit settle);
    bus_target = target;
    bus_address = address;
    bus_mask = mask;
    bus_word = data;
    bus_settle = settle;
    bus_call(OP_WRITE_WORD);
  endtask

  task automatic serve_load_case(input string name);
    bit [31:0] readback;
    bit [31:0] status;
    read_prefixes(name, 0);
    read_load(name);
    note($sformatf("load %s: %0d commands", name, load_count));
    for (int n = 0; n < load_count; n++) begin
      bit [191:0] line = load_lines[n];
      write_word(line[130:128], line[146:136], line[135:132], line[127:0], 1'b0);

      // COMMAND reads back the last value written
      if (n == 0) begin
        read_register(ADDR_COMMAND, readback);
        if (readback != line[159:128])
          fail($sformatf("COMMAND reads 0x%08h after 0x%08h was written", readback, line[159:128]));
      end
    end
    wait_idle(status);
    reset_reference();
    find_candidates();
    release_requests = 1'b1;
    note($sformatf("loaded %s: %0d prefixes, %0d prefixes and %0d root entries to rewrite",
                   name, pfx_count[0], leaf_candidates.size(), root_candidates.size()));
  endtask

  // Load hand-made tables and the answers that the model's walk gives for them
  task automatic serve_load_directed(input string name);
    string     path = {"tests/cases/", name, ".keys.hex"};
    bit [31:0] status;

    read_load(name);
    note($sformatf("load %s: %0d commands", name, load_count));
    for (int n = 0; n < load_count; n++) begin
      bit [191:0] line = load_lines[n];
      write_word(line[130:128], line[146:136], line[135:132], line[127:0], 1'b0);
    end
    wait_idle(status);

    // read the keys and their answers
    for (int i = 0; i <= MAX_PREFIXES; i++)
      prefix_lines[i] = '0;
    $readmemh(path, prefix_lines);
    directed_keys.delete();
    for (int i = 0; i < MAX_PREFIXES && prefix_lines[i][95]; i++) begin
      probe_t request = '0;
      request.family = prefix_lines[i][94];
      request.key = prefix_lines[i][63:0];
      request.directed = 1'b1;
      request.hit = prefix_lines[i][93];
      request.hop = prefix_lines[i][86:73];
      directed_keys.push_back(request);
    end
    if (directed_keys.size() == 0)
      fail_stop($sformatf("%s holds no key", path));
    note($sformatf("loaded %s: %0d keys with answers", name, directed_keys.size()));
  endtask

  // edits with their expected answers

  function automatic bit [13:0] other_hop(bit [13:0] hop);
    bit [13:0] value;
    do
      value = random_word() >> 50;
    while (value == hop);
    return value;
  endfunction

  function automatic int first_stream(bit [3:0] mask);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s])
        return s;
    return 0;
  endfunction

  // Open the window in which a lookup may see either value. A window that a
  // reset left open keeps its start and old value.
  task automatic open_hop_window(input int index, input bit [3:0] mask, input bit [13:0] hop);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s])
        while (hop_end[s][index] != NEVER && cycle < hop_end[s][index] + 32)
          @(negedge clk);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && hop_end[s][index] != NEVER) begin
        hop_old[s][index] = hop_new[s][index];
        hop_start[s][index] = cycle - 30;
        hop_end[s][index] = NEVER;
        hop_new[s][index] = hop;
      end
  endtask

  task automatic open_root_window(input int root, input bit [3:0] mask, input bit [13:0] hop);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s])
        while (root_end[s][root] != NEVER && cycle < root_end[s][root] + 32)
          @(negedge clk);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && root_end[s][root] != NEVER) begin
        root_old[s][root] = root_edited[s][root] ? root_new[s][root] : image[image_index(s, TARGET_ROOT, root[10:0])][35:22];
        root_edited[s][root] = 1'b1;
        root_start[s][root] = cycle - 30;
        root_end[s][root] = NEVER;
        root_new[s][root] = hop;
      end
  endtask

  function automatic void close_window(int item, bit [3:0] mask);
    for (int s = 0; s < STREAMS; s++)
      if (mask[s]) begin
        if (item >= FOCUS_ROOT)
          root_end[s][item - FOCUS_ROOT] = cycle;
        else
          hop_end[s][item] = cycle;
      end
  endfunction

  function automatic bit item_open(int item);
    for (int s = 0; s < STREAMS; s++)
      if ((item >= FOCUS_ROOT) ? root_end[s][item - FOCUS_ROOT] == NEVER : hop_end[s][item] == NEVER)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pick_leaf(bit single);
    for (int tries = 0; tries < 200 && leaf_candidates.size() > 0; tries++) begin
      int index = leaf_candidates[random_below(leaf_candidates.size())];
      if ((!single || leaf_word_count[index] == 1) && !item_open(index))
        return index;
    end
    fail_stop("no leaf entry left to rewrite");
    return 0;
  endfunction

  function automatic int pick_root();
    for (int tries = 0; tries < 200 && root_candidates.size() > 0; tries++) begin
      int root = root_candidates[random_below(root_candidates.size())];
      if (!item_open(FOCUS_ROOT + root))
        return FOCUS_ROOT + root;
    end
    fail_stop("no root entry left to rewrite");
    return FOCUS_ROOT;
  endfunction

  // Words of an item: leaf words of a prefix, or one root entry.
  function automatic int item_word_count(int item);
    return (item >= FOCUS_ROOT) ? 1 : leaf_word_count[item];
  endfunction

  function automatic void item_word(int item, int n, bit [3:0] mask, bit [13:0] hop,
                                    output bit [2:0] target, output bit [10:0] address, output bit [127:0] data);
    int stream = first_stream(mask);
    if (item >= FOCUS_ROOT) begin
      target = TARGET_ROOT;
      address = 11'(item - FOCUS_ROOT);
      data = image[image_index(stream, target, address)];
      data[35:22] = hop;

      // bits above the root entry are ignored
      data[127:39] = {random_word(), random_word()};
    end else begin
      target = 3'(leaf_words[item][n] >> 8);
      address = {3'(random_below(8)), 8'(leaf_words[item][n])};
      data = image[image_index(stream, target, address)];
      if (target == TARGET_BACKTRACK) begin
        data[20:7] = hop;
        data[127:32] = {random_word(), random_word()};
      end else begin
        data[84:71] = hop;
      end
    end
  endfunction

  function automatic bit [13:0] item_hop(int item, bit [3:0] mask);
    int stream = first_stream(mask);
    if (item >= FOCUS_ROOT)
      return root_edited[stream][item - FOCUS_ROOT] ? root_new[stream][item - FOCUS_ROOT]
                                                    : image[image_index(stream, TARGET_ROOT, 11'(item - FOCUS_ROOT))][35:22];
    return hop_new[stream][item];
  endfunction

  // Give an item a new next hop in the copies of the mask.
  task automatic serve_edit_item(input int item, input bit [3:0] mask);
    bit [13:0]  hop = other_hop(item_hop(item, mask));
    bit [2:0]   target;
    bit [10:0]  address;
    bit [127:0] data;
    int         count = item_word_count(item);

    if (item >= FOCUS_ROOT)
      open_root_window(item - FOCUS_ROOT, mask, hop);
    else
      open_hop_window(item, mask, hop);
    for (int n = 0; n < count; n++) begin
      item_word(item, n, mask, hop, target, address, data);
      write_word(target, address, mask, data, n == count - 1);
    end
    close_window(item, mask);
    if (focus.size() >= 64)
      void'(focus.pop_front());
    focus.push_back(item);
  endtask

  // Rewrite a word with the content that it holds.
  task automatic serve_rewrite_same(input int index, input bit [3:0] mask, input bit settle);
    bit [2:0]   target = 3'(index >> 11);
    bit [10:0]  address = 11'(index);
    bit [127:0] data = image[image_index(first_stream(mask), target, address)];
    bit [3:0]   same = 4'd0;

    // only copies that hold the same word
    for (int s = 0; s < STREAMS; s++)
      if (mask[s] && image[image_index(s, target, address)] == data)
        same[s] = 1'b1;
    if (target == TARGET_BACKTRACK)
      data[127:32] = {random_word(), random_word()};
    if (target == TARGET_ROOT)
      data[127:39] = {random_word(), random_word()};
    else
      address[10:8] = 3'(random_below(8));
    write_word(target, address, same, data, settle);
  endtask

  function automatic bit [3:0] random_mask();
    bit [3:0] mask;
    if (random_below(4) != 0)
      return 4'hf;
    do
      mask = 4'(random_below(16));
    while (mask == 4'd0);
    return mask;
  endfunction

  task automatic random_edit(input bit [3:0] mask);
    int choice = random_below(4);
    if (choice < 2)
      edit_item(pick_leaf(1'b0), mask);
    else if (choice == 2)
      edit_item(pick_root(), mask);
    else
      rewrite_same(word_list[random_below(word_list.size())], mask, 1'b1);
  endtask

  // Send probe keys of an item on the streams given and wait for their results.
  task automatic serve_probe_item(input int item, input bit [3:0] streams, input int count, output int probe);
    probe = next_probe;
    next_probe = next_probe == 1023 ? 1 : next_probe + 1;
    for (int s = 0; s < STREAMS; s++) begin
      probe_seen[s][probe] = 2'd0;
      if (streams[s])
        for (int n = 0; n < count; n++) begin
          probe_t request = item_key(item, 1'b1);
          request.probe = 16'(probe);
          probe_queue[s].push_back(request);
        end
    end
    drain_probes();
  endtask

  task automatic drain_probes();
    int start = cycle;
    for (int s = 0; s < STREAMS; s++)
      while (probe_queue[s].size() > 0) begin
        @(negedge clk);
        if (cycle - start > 20000)
          fail_stop($sformatf("stream %0d does not take its probe keys", s));
      end
    repeat (LATENCY + 4)
      @(negedge clk);
    progress++;
  endtask

  // traffic control

  function automatic void set_traffic(int mode);
    for (int s = 0; s < STREAMS; s++)
      stream_mode[s] = mode;
  endfunction

  task automatic run_cycles(input int count);
    repeat (count)
      @(negedge clk);
    progress++;
  endtask

  // Stop traffic and let every result leave.
  task automatic drain();
    set_traffic(MODE_IDLE);
    for (int s = 0; s < STREAMS; s++)
      probe_queue[s].delete();
    run_cycles(LATENCY + 8);
    if (outstanding != 0)
      fail($sformatf("%0d results still due after the drain", outstanding));
  endtask

  function automatic void open_gate_window();
    gate_window_from = cycle + 1;
    gate_window_to = NEVER;
  endfunction

  function automatic void close_gate_window(int last_edge);
    gate_window_to = last_edge;
    gate_windows++;
  endfunction

  task automatic lookup_reset(input int length);
    @(negedge clk);
    rst_from = cycle + 2;
    rst_until = rst_from + length;
    while (cycle < rst_until + 1)
      @(negedge clk);
  endtask

  task automatic ahb_reset(input int length);
    @(posedge hclk);
    hreset_from = hcycle + 2;
    hreset_until = hreset_from + length;
    while (hcycle < hreset_until + 1)
      @(posedge hclk);
  endtask

  // Check the sticky reset flag and clear it. Every other call clears
  // ERROR_SEEN too, so that the runs with resets judge it after a clear.
  int reset_checks = 0;

  task automatic serve_check_reset_seen(input string where);
    bit [31:0] status;
    wait_idle(status);
    if (!status[STATUS_RESET_SEEN])
      fail($sformatf("STATUS.RESET_SEEN is clear after %s", where));
    write_register(ADDR_STATUS, reset_checks % 2 == 0 ? 32'h2 : 32'h12);
    reset_checks++;
    read_register(ADDR_STATUS, status);
    if (status[STATUS_RESET_SEEN])
      fail($sformatf("STATUS.RESET_SEEN does not clear after %s", where));
  endtask

  // register checks, run after the first reset

  task automatic check_registers();
    bit [31:0] status;
    bit [31:0] value [4];
    bit [31:0] readback;
    bit        ok;
    int        id;
    bit [11:0] bad_addr [8] = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'hffc, 12'h800, ADDR_DATA0, ADDR_DATA1};
    bit [2:0]  bad_size [8] = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd0, 3'd1};

    // status after reset
    wait_idle(status);
    if (status != status_value(32'h2))
      fail($sformatf("STATUS reads 0x%08h after reset, expected the revision field and RESET_SEEN alone", status));
    write_register(ADDR_STATUS, 32'hffff_ffff);
    read_register(ADDR_STATUS, status);
    if (status != status_value(32'd0))
      fail($sformatf("STATUS reads 0x%08h after writing 1 to every bit", status));

    // Write the revision field's bits to 1 and to its inverse, first with the
    // sticky bits kept and then cleared. An ERROR sets ERROR_SEEN beforehand,
    // so that the reads also show that the low bits of each write still act.
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, 12'h018, 3'd2, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hffff_0000);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hddff_0000);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hddff_0016);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect(0, "read of 0x018", RESP_ERROR, 1);
    batch_expect_status(2, "STATUS write of 0xffff0000", 32'h10);
    batch_expect_status(4, "STATUS write of 0xddff0000", 32'h10);
    batch_expect_status(6, "STATUS write of 0xddff0016", 32'd0);

    // data registers read back
    for (int n = 0; n < 4; n++)
      value[n] = 32'(random_word());
    load_data({value[3], value[2], value[1], value[0]}, ok);
    for (int n = 0; n < 4; n++) begin
      read_register(12'(4 * n), readback);
      if (readback != value[n])
        fail($sformatf("DATA%0d reads 0x%08h after 0x%08h was written", n, readback, value[n]));
    end

    // a transfer that does not select the slave is ignored
    ahb_submit(HTRANS_NONSEQ, 1'b0, 1'b1, ADDR_DATA1, 3'd2, ~value[1], id);
    ahb_wait(id);
    expect_okay("unselected write", xfer_resp[id % SLOTS], xfer_waits[id % SLOTS], 0);
    read_register(ADDR_DATA1, readback);
    if (readback != value[1])
      fail($sformatf("DATA1 reads 0x%08h after an unselected write, expected 0x%08h", readback, value[1]));

    // Unlisted addresses and other sizes end with ERROR, which the next
    // transfer sees in STATUS.ERROR_SEEN. Only a STATUS write with bit 4 set
    // clears it, here also in the cycle right after the response.
    for (int n = 0; n < 8; n++) begin
      bit [11:0] addr = bad_addr[n];
      bit [2:0]  size = bad_size[n];
      bit        write = n[0];
      string     what = $sformatf("%s of 0x%03h size %0d", direction(write), addr, size);
      batch.delete();
      batch_add(HTRANS_NONSEQ, 1'b1, write, addr, size, 32'(random_word()));
      if (n % 2 == 0) begin
        batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
        batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hffff_ffef);
        batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      end
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h10);
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      batch_wait();
      batch_expect(0, what, RESP_ERROR, 1);
      if (n % 2 == 0) begin
        batch_expect_status(1, {"STATUS read right after the ", what}, 32'h10);
        batch_expect_status(3, {"STATUS write with bit 4 clear after the ", what}, 32'h10);
      end
      batch_expect_status(batch.size() - 1, {"STATUS write with bit 4 set after the ", what}, 32'd0);
    end
    read_register(ADDR_STATUS, status);
    if (status != status_value(32'd0))
      fail($sformatf("STATUS reads 0x%08h after the bus checks", status));
    progress++;
  endtask

  // table server, for the same reason as the bus server
  localparam int OP_EDIT_ITEM = 0;
  localparam int OP_REWRITE_SAME = 1;
  localparam int OP_PROBE_ITEM = 2;
  localparam int OP_DISTURBED_EDIT = 3;
  localparam int OP_CHECK_RESET_SEEN = 4;
  localparam int OP_LOAD_CASE = 5;
  localparam int OP_LOAD_DIRECTED = 6;

  int    table_op = OP_EDIT_ITEM;
  int    table_requested = 0;
  int    table_served = 0;
  int    table_item = 0;
  bit [3:0] table_mask = 4'd0;
  bit    table_settle = 1'b0;
  int    table_count = 0;
  int    table_probe = 0;
  int    table_rst_delay = -1;
  int    table_rst_length = 0;
  int    table_hreset_delay = -1;
  int    table_hreset_length = 0;
  int    table_first_access = 0;
  string table_where = "";

  initial begin : table_server
    forever begin
      wait (table_served != table_requested);
      case (table_op)
        OP_EDIT_ITEM: serve_edit_item(table_item, table_mask);
        OP_REWRITE_SAME: serve_rewrite_same(table_item, table_mask, table_settle);
        OP_PROBE_ITEM: serve_probe_item(table_item, table_mask, table_count, table_probe);
        OP_DISTURBED_EDIT: serve_disturbed_edit(table_item, table_mask, table_rst_delay, table_rst_length,
                                                table_hreset_delay, table_hreset_length, table_first_access);
        OP_LOAD_CASE: serve_load_case(table_where);
        OP_LOAD_DIRECTED: serve_load_directed(table_where);
        default: serve_check_reset_seen(table_where);
      endcase
      table_served = table_requested;
    end
  end

  task automatic table_call(input int op);
    table_op = op;
    table_requested++;
    wait (table_served == table_requested);
  endtask

  task automatic edit_item(input int item, input bit [3:0] mask);
    table_item = item;
    table_mask = mask;
    table_call(OP_EDIT_ITEM);
  endtask

  task automatic rewrite_same(input int index, input bit [3:0] mask, input bit settle);
    table_item = index;
    table_mask = mask;
    table_settle = settle;
    table_call(OP_REWRITE_SAME);
  endtask

  task automatic probe_item(input int item, input bit [3:0] streams, input int count, output int probe);
    table_item = item;
    table_mask = streams;
    table_count = count;
    table_call(OP_PROBE_ITEM);
    probe = table_probe;
  endtask

  task automatic disturbed_edit(input int item, input bit [3:0] mask, input int rst_delay, input int rst_length,
                                input int hreset_delay, input int hreset_length, input int first_access);
    table_item = item;
    table_mask = mask;
    table_rst_delay = rst_delay;
    table_rst_length = rst_length;
    table_hreset_delay = hreset_delay;
    table_hreset_length = hreset_length;
    table_first_access = first_access;
    table_call(OP_DISTURBED_EDIT);
  endtask

  task automatic load_case(input string name);
    table_where = name;
    table_call(OP_LOAD_CASE);
  endtask

  task automatic load_directed(input string name);
    table_where = name;
    table_call(OP_LOAD_DIRECTED);
  endtask

  task automatic check_reset_seen(input string where);
    table_where = where;
    table_call(OP_CHECK_RESET_SEEN);
  endtask

  // tests

  task automatic test_workload();
    int window = 3000;
    load_case("large");
    set_traffic(MODE_FULL);
    @(negedge clk);
    measure_from = cycle + 1 + LATENCY;
    measure_to = cycle + window;
    note($sformatf("workload: four streams request in every cycle for %0d cycles", window));
    run_cycles(window);
    drain();
    $display("FIGURE lookups_per_cycle %0.3f", real'(measured_results) / real'(measure_to - measure_from + 1));
    $display("FIGURE workload_start_ns %0.3f", measure_start_ns);
    $display("FIGURE workload_end_ns %0.3f", measure_end_ns);
  endtask

  task automatic test_idle();
    real start_ns;
    int  gaps [4] = '{0, 1, 5, 27};
    load_case("base");
    open_gate_window();
    run_cycles(60);
    start_ns = $realtime;
    note("idle: tables loaded, no requests for 3000 cycles");
    run_cycles(3000);
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    // Give each stream alone pairs of requests at growing distances, so that
    // the partition clocks open and close around every one of them.
    note("idle: request pairs on one stream at a time after the idle window");
    for (int s = 0; s < STREAMS; s++)
      foreach (gaps[g]) begin
        probe_queue[s].push_back(generate_key());
        run_cycles(gaps[g] + 1);
        probe_queue[s].push_back(generate_key());
        run_cycles(LATENCY + 20);
      end
    note("idle: one request on every stream at once");
    for (int s = 0; s < STREAMS; s++)
      probe_queue[s].push_back(generate_key());
    run_cycles(LATENCY + 20);
    note("idle: lookups at one idle cycle in 128");
    set_traffic(MODE_RULE);
    run_cycles(400);
    drain();
    close_gate_window(cycle);
  endtask

  task automatic test_updates();
    int edits = 60;
    int wait_bound;
    load_case("base");
    set_traffic(MODE_RULE);
    focus_percent = 50;
    note("updates: rewrites under one idle cycle in 128 on every stream");
    longest_wait = 0;
    for (int n = 0; n < edits; n++)
      random_edit(random_mask());
    run_cycles(200);
    drain();
    $display("FIGURE longest_write_wait_cycles %0d", longest_wait);

    // Pending bits clear within 141 cycles under the idle-cycle rule, and the
    // quiet time adds 27. The margin covers the handshake and the polling.
    wait_bound = $rtoi((141.0 + 27.0) * period_ns / 2.0) + 16;
    if (longest_wait > wait_bound)
      fail($sformatf("a write waited %0d hclk cycles, more than the %0d that the idle-cycle rule allows", longest_wait, wait_bound));
  endtask

  task automatic test_guard();
    bit r1_found = 1'b0;
    load_case("r1");

    // check that the case holds the R1 prefixes
    r1_found = pfx_map.exists({1'b0, 1'b1, 7'd16, 64'h2001_0000_0000_0000}) &&
               pfx_map.exists({1'b0, 1'b1, 7'd64, 64'h2001_0db8_0000_0000});
    if (!r1_found)
      fail_stop("r1 case lacks 2001::/16 or 2001:db8::/64");
    note("guard: every single-bit flip of every prefix on every stream");
    for (int i = 0; i < pfx_count[0]; i++) begin
      int width = pfx_family[0][i] ? 64 : 32;
      for (int position = -1; position < width; position++)
        for (int s = 0; s < STREAMS; s++)
          for (int variant = 0; variant < 2; variant++) begin
            probe_t    request = key_from_prefix(0, i, variant);
            bit [63:0] aligned = align_key(request.family, request.key);
            if (position >= 0)
              aligned[63 - position] ^= 1'b1;
            request.key = request.family ? aligned : {request.key[63:32], aligned[63:32]};
            probe_queue[(s + i) % STREAMS].push_back(request);
          end
    end
    drain_probes();
    note("guard: random traffic on the r1 table");
    set_traffic(MODE_RULE);
    run_cycles(500);

    // The walk tables replace root entries of r1, so its traffic ends first.
    drain();
    load_directed("walk");
    note("guard: every key of the walk tables on every stream");
    for (int s = 0; s < STREAMS; s++)
      foreach (directed_keys[k])
        probe_queue[s].push_back(directed_keys[(k + s * 37) % directed_keys.size()]);
    drain_probes();
  endtask

  task automatic test_same_copy();
    int order [4] = '{3, 0, 1, 2};
    int items [8];
    int probe;
    int rounds = 4;
    int words = 8;
    load_case("base");
    for (int n = 0; n < rounds; n++) begin
      int       s = order[n];
      bit [3:0] mask = 4'(1 << s);
      int       level_words [$];

      note($sformatf("same_copy: stream %0d, back-to-back leaf words to its copy alone", s));
      set_traffic(MODE_RULE);
      focus.delete();
      for (int k = 0; k < words; k++) begin
        items[k] = pick_leaf(1'b0);
        focus.push_back(items[k]);
      end
      focus_percent = 70;
      for (int k = 0; k < words; k++)
        edit_item(items[k], mask);
      for (int k = 0; k < words; k++)
        probe_item(items[k], 4'hf, 3, probe);

      note($sformatf("same_copy: stream %0d, back-to-back level-2 words to its copy alone", s));
      focus.delete();
      for (int i = 0; i < pfx_count[0]; i++)
        if (pfx_length[0][i] >= 20)
          focus.push_back(i);
      focus_percent = 80;
      foreach (word_list[k])
        if ((word_list[k] >> 11) == 1 && level_words.size() < 24)
          level_words.push_back(word_list[k]);
      foreach (level_words[k])
        rewrite_same(level_words[k], mask, k == level_words.size() - 1);
      run_cycles(200);
    end
    focus.delete();
  endtask

  task automatic test_one_stream();
    int items [4];
    int probe;
    bit [31:0] unused;
    int resp;
    int waits;
    int streams = STREAMS;
    int rounds = 4;
    load_case("base");
    for (int s = 0; s < streams; s++) begin
      note($sformatf("one_stream: stream %0d alone has traffic, writes to every copy", s));
      set_traffic(MODE_IDLE);
      stream_mode[s] = MODE_RULE;
      items[0] = pick_leaf(1'b0);
      items[1] = pick_root();
      items[2] = pick_leaf(1'b0);
      items[3] = pick_root();
      for (int k = 0; k < rounds; k++)
        edit_item(items[k], 4'hf);
      rewrite_same(word_list[random_below(word_list.size())], 4'hf, 1'b1);
      stream_mode[s] = MODE_IDLE;
      run_cycles(40);
      for (int k = 0; k < rounds; k++)
        probe_item(items[k], 4'hf, 2, probe);
    end

    // R3 at the minimum reset length: every gate closed, rst_n for exactly
    // 16 cycles, and the command retried until the first one that the slave
    // takes after the release, so that its beats leave as early as they can.
    release_requests = 1'b0;
    set_traffic(MODE_IDLE);
    for (int k = 0; k < rounds; k++) begin
      int         item = (k % 2 == 0) ? pick_leaf(1'b1) : pick_root();
      bit [13:0]  hop = other_hop(item_hop(item, 4'hf));
      bit [2:0]   target;
      bit [10:0]  address;
      bit [127:0] data;
      bit [31:0]  status;
      bit         ok;
      int         attempts = 0;
      int         attempt_cycle = 0;

      note($sformatf("one_stream: gates closed, rst_n for 16 cycles, then a %s command as early as it is taken (%0d)",
                     item >= FOCUS_ROOT ? "root" : "leaf", k));
      item_word(item, 0, 4'hf, hop, target, address, data);
      if (item >= FOCUS_ROOT)
        open_root_window(item - FOCUS_ROOT, 4'hf, hop);
      else
        open_hop_window(item, 4'hf, hop);
      load_data(data, ok);
      wait_idle(status);
      while (cycle - last_request_cycle <= LATENCY + 4)
        @(negedge clk);
      open_gate_window();
      run_cycles(8);
      rst_from = cycle + 2;
      rst_until = rst_from + 16;
      while (cycle < rst_from + 8)
        @(negedge clk);
      do begin
        attempt_cycle = cycle;
        bus_access(1'b1, ADDR_COMMAND, command_word(target, 4'hf, address), unused, resp, waits);
        if (attempts == 0 && resp != RESP_ERROR)
          fail("COMMAND issued while rst_n is low did not end with ERROR");
        attempts++;
        if (attempts > 100)
          fail_stop("COMMAND still refused 100 attempts after the lookup-domain reset");
      end while (resp != RESP_OKAY);

      // The request reaches the engine through its synchronizer no earlier
      // than four edges after the attempt starts, so those edges still follow
      // the reset alone.
      close_gate_window(attempt_cycle + 4);
      if (attempt_cycle + 4 < rst_until + 5)
        fail($sformatf("COMMAND taken from cycle %0d, too early to judge the gates after the reset ends in cycle %0d",
                       attempt_cycle, rst_until));
      note($sformatf("one_stream: the COMMAND that ends OKAY starts %0d and ends %0d cycles after rst_n is sampled high",
                     attempt_cycle - rst_until, cycle - rst_until));
      note_image(target, address, 4'hf, data);
      commands_written++;
      wait_idle(status);
      close_window(item, 4'hf);
      run_cycles(40);
      probe_item(item, 4'hf, 3, probe);
      check_reset_seen("a lookup-domain reset");
    end
    release_requests = 1'b1;
  endtask

  task automatic test_timeout();
    int rounds = 2;
    load_case("base");
    for (int round = 0; round < rounds; round++) begin
      bit [3:0]   mask = round == 0 ? 4'hf : 4'b0100;
      int         item = pick_root();
      bit [13:0]  hop = other_hop(item_hop(item, mask));
      bit [2:0]   target;
      bit [10:0]  address;
      bit [127:0] data;
      bit [31:0]  status;
      bit [31:0]  unused;
      bit         ok;
      int         resp;
      int         waits;
      int         probe;
      int         refused;

      note($sformatf("timeout: root write to copies %b under requests in every cycle", mask));
      set_traffic(MODE_IDLE);
      for (int s = 0; s < STREAMS; s++)
        if (mask[s])
          stream_mode[s] = MODE_FULL;
      focus.delete();
      focus.push_back(item);
      focus_percent = 30;
      item_word(item, 0, mask, hop, target, address, data);
      open_root_window(item - FOCUS_ROOT, mask, hop);
      load_data(data, ok);
      wait_idle(status);
      run_cycles(20);
      timeout_expected = 1'b1;
      bus_access(1'b1, ADDR_COMMAND, command_word(target, mask, address), unused, resp, waits);
      expect_okay("COMMAND before the timeout", resp, waits, 24);
      note_image(target, address, mask, data);
      commands_written++;

      await_timeout("the root array");

      // a busy engine refuses the next command at once, and its word never lands
      refused = pick_root();
      item_word(refused, 0, mask, other_hop(item_hop(refused, mask)), target, address, data);
      load_data(data, ok);
      bus_access(1'b1, ADDR_COMMAND, command_word(target, mask, address), unused, resp, waits);
      if (resp != RESP_ERROR || waits != 1)
        fail($sformatf("COMMAND while busy: response %0d after %0d wait states, expected ERROR at once", resp, waits));

      // the flag stays while its cause does
      write_register(ADDR_STATUS, 32'h4);
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_TIMEOUT])
        fail("STATUS.TIMEOUT cleared while the write still waits");
      if (!status[STATUS_ERROR_SEEN])
        fail("STATUS.ERROR_SEEN is clear after a COMMAND refused while busy");

      // idle cycles let the write land
      set_traffic(MODE_RULE);
      wait_idle(status);
      close_window(item, mask);
      if (!status[STATUS_TIMEOUT])
        fail("STATUS.TIMEOUT did not stay set until cleared");
      write_register(ADDR_STATUS, 32'h4);
      read_register(ADDR_STATUS, status);
      if (status[STATUS_TIMEOUT])
        fail("STATUS.TIMEOUT does not clear once the write has landed");
      timeout_expected = 1'b0;
      run_cycles(40);
      probe_item(item, 4'hf, 3, probe);
      probe_item(refused, 4'hf, 3, probe);
    end
    focus.delete();

    // a partition word waits while its stream walks level 1 in every cycle
    for (int s = 0; s < STREAMS; s++) begin
      bit [3:0]   mask = 4'(1 << s);
      bit [10:0]  address = 11'(random_below(256));
      bit [127:0] data;
      bit [31:0]  status;
      bit [31:0]  unused;
      bit         ok;
      int         resp;
      int         waits;

      note($sformatf("timeout: level-1 word to copy %0d alone while its stream walks level 1 in every cycle", s));
      while (!image_valid[image_index(s, 3'd0, address)])
        address = 11'(random_below(256));
      data = image[image_index(s, 3'd0, address)];
      set_traffic(MODE_IDLE);
      fill_walk_pool(s);
      stream_mode[s] = MODE_FULL;
      load_data(data, ok);
      wait_idle(status);
      run_cycles(20);
      timeout_expected = 1'b1;
      bus_access(1'b1, ADDR_COMMAND, command_word(3'd0, mask, address), unused, resp, waits);
      expect_okay("COMMAND before the timeout", resp, waits, 24);
      note_image(3'd0, address, mask, data);
      commands_written++;
      await_timeout("level 1");

      // idle cycles let the word land
      stream_mode[s] = MODE_RULE;
      wait_idle(status);
      if (!status[STATUS_TIMEOUT])
        fail("STATUS.TIMEOUT did not stay set until cleared");
      write_register(ADDR_STATUS, 32'h4);
      timeout_expected = 1'b0;
      set_traffic(MODE_IDLE);
      key_pool[s].delete();
      run_cycles(40);
    end

    // A leaf word lands at once while every lookup of its stream ends at the
    // root. The keys are IPv4 twins of IPv6 leaves in bank 0, so that a leaf
    // check wrongly made for them would find a prefix of the other family.
    for (int s = 0; s < STREAMS; s++) begin
      bit [3:0] mask = 4'(1 << s);
      int       leaves [$];

      twin_leaves(s, leaves);
      note($sformatf("timeout: %0d leaf words to copy %0d alone while its stream requests in every cycle, all ending at the root",
                     leaves.size(), s));
      if (leaves.size() < 2)
        fail_stop($sformatf("fewer than two bank-0 leaves of copy %0d have an IPv4 twin under a terminal root entry", s));
      foreach (leaves[k]) begin
        bit [10:0]  address = {3'(random_below(8)), 8'(leaves[k])};
        bit [127:0] data = image[image_index(s, 3'(TARGET_LEAF0), address)];
        probe_t     twin = '0;
        bit [31:0]  status;
        bit [31:0]  unused;
        bit         ok;
        int         resp;
        int         waits;
        real        latest;

        twin.key = {32'(random_word()), data[63:32]};
        key_pool[s].delete();
        key_pool[s].push_back(twin);
        stream_mode[s] = MODE_FULL;
        load_data(data, ok);
        wait_idle(status);
        run_cycles(LATENCY + 4);
        bus_access(1'b1, ADDR_COMMAND, command_word(3'(TARGET_LEAF0), mask, address), unused, resp, waits);
        expect_okay("COMMAND of a leaf word", resp, waits, 24);
        note_image(3'(TARGET_LEAF0), address, mask, data);
        commands_written++;

        // no lookup reads the leaf bank, so the word never waits
        latest = command_accept_ns + 256.0 * period_ns;
        do
          read_register(ADDR_STATUS, status);
        while (status[STATUS_BUSY] && $realtime < latest);
        if (status[STATUS_BUSY] || status[STATUS_TIMEOUT])
          fail_stop($sformatf("leaf word %0d of copy %0d still pending %0.1f ns after the command, although no lookup reads a leaf",
                              address[7:0], s, $realtime - command_accept_ns));
      end
      set_traffic(MODE_IDLE);
      key_pool[s].delete();
      run_cycles(40);
    end
  endtask

  // Poll STATUS until the timeout, with BUSY held since the memory is read in every cycle.
  task automatic await_timeout(input string memory);
    bit [31:0] status;
    real       earliest = command_accept_ns + 256.0 * period_ns;
    real       latest = $realtime + 256.0 * period_ns + 24.0;
    do begin
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_BUSY])
        fail($sformatf("STATUS.BUSY fell although %s is read in every cycle", memory));
      if ($realtime > latest)
        fail_stop($sformatf("STATUS.TIMEOUT not set %0.1f ns after the command", $realtime - command_accept_ns));
    end while (!status[STATUS_TIMEOUT]);
    if ($realtime < earliest)
      fail($sformatf("STATUS.TIMEOUT set %0.1f ns after the command, before 256 cycles", $realtime - command_accept_ns));
    note($sformatf("timeout: STATUS.TIMEOUT seen %0.1f ns after the command", $realtime - command_accept_ns));
  endtask

  // Take keys of prefixes under node root entries, so that every lookup reads level 1.
  function automatic void fill_walk_pool(int stream);
    key_pool[stream].delete();
    for (int i = 0; i < pfx_count[0] && key_pool[stream].size() < 64; i++) begin
      int index = image_index(stream, 3'(TARGET_ROOT), root_index(pfx_family[0][i], pfx_bits[0][i]));
      if (pfx_length[0][i] > 10 && image_valid[index] && image[index][38:37] == 2'd2)
        key_pool[stream].push_back(key_from_prefix(0, i, 0));
    end
  endfunction

  // Find bank-0 leaves of IPv6 prefixes whose first 32 bits, read as an IPv4
  // address, fall under a terminal root entry: some that such a key matches
  // in full, and some that it leaves with a shorter prefix of 32 or fewer bits.
  function automatic void twin_leaves(int stream, ref int leaves [$]);
    int full = 0;
    int partial = 0;
    leaves.delete();
    for (int address = 0; address < 256; address++) begin
      int         index = image_index(stream, 3'(TARGET_LEAF0), address[10:0]);
      bit [127:0] word = image[index];
      int         root = image_index(stream, 3'(TARGET_ROOT), {1'b0, word[63:54]});
      bit [127:0] entry = image[image_index(stream, 3'(TARGET_BACKTRACK), {3'd0, word[93:86]})];
      if (!image_valid[index] || !image_valid[root] || image[root][38] ||
          !pfx_map.exists({1'b0, 1'b1, word[70:64], word[63:0]}))
        continue;
      if (word[31:0] == 32'd0 && full < 3) begin
        leaves.push_back(address);
        full++;
      end else if (word[31:0] != 32'd0 && word[85] && entry[6:0] <= 7'd32 && partial < 3) begin
        leaves.push_back(address);
        partial++;
      end
    end
  endfunction

  task automatic test_withdraw();
    bit [191:0] move [$];
    bit [31:0]  status;
    int         differ = 0;

    read_prefixes("r5_new", 1);
    load_case("r5_old");
    read_load("r5_move");
    for (int n = 0; n < load_count; n++)
      move.push_back(load_lines[n]);

    // keys whose answer changes
    focus.delete();
    for (int i = 0; i < pfx_count[0]; i++)
      if (!pfx_map.exists({1'b1, pfx_family[0][i], 7'(pfx_length[0][i]), pfx_bits[0][i]}))
        focus.push_back(i);
    for (int i = 0; i < pfx_count[1]; i++) begin
      bit [72:0] entry = {1'b0, pfx_family[1][i], 7'(pfx_length[1][i]), pfx_bits[1][i]};
      if (!pfx_map.exists(entry) || pfx_hop[0][pfx_map[entry]] != pfx_hop[1][i])
        focus.push_back(FOCUS_SET1 + i);
    end
    differ = focus.size();
    if (differ == 0)
      fail_stop("r5_old and r5_new hold the same prefixes");
    key_sets = 3;
    focus_percent = 60;
    set_traffic(MODE_RULE);
    note($sformatf("withdraw: traffic on r5_old, %0d prefixes differ in r5_new", differ));
    run_cycles(300);

    note($sformatf("withdraw: r5_move, %0d commands", move.size()));
    set_start = cycle - 30;
    foreach (move[n])
      write_word(move[n][130:128], move[n][146:136], move[n][135:132], move[n][127:0], 1'b0);
    wait_idle(status);
    set_end = cycle;
    note("withdraw: r5_new alone from here");
    run_cycles(600);
  endtask

  task automatic test_sparse();
    int resets = 4;
    load_case("base");
    set_traffic(MODE_SPARSE);
    note("sparse: single requests after long idle periods");
    run_cycles(3000);
    for (int k = 0; k < resets; k++) begin
      note($sformatf("sparse: lookup-domain reset %0d, requests in the first cycle after it", k));
      lookup_reset(16);
      run_cycles(600 + random_below(400));
    end
    note("sparse: AHB reset under sparse traffic");
    ahb_reset(8);
    run_cycles(600);
    check_reset_seen("the resets");
  endtask

  // One command with resets at the given offsets from its issue, then a
  // check of every copy, a rewrite and a check of the rewrite.
  task automatic serve_disturbed_edit(input int item, input bit [3:0] mask, input int rst_delay, input int rst_length,
                                input int hreset_delay, input int hreset_length, input int first_access);
    bit [13:0]  hop = other_hop(item_hop(item, mask));
    bit [2:0]   target;
    bit [10:0]  address;
    bit [127:0] data;
    bit [31:0]  command;
    bit [31:0]  status;
    bit [31:0]  readback;
    bit [31:0]  unused;
    bit         ok;
    int         resp;
    int         waits;
    int         id;
    int         probe;
    int         seen_class [STREAMS];

    item_word(item, 0, mask, hop, target, address, data);
    command = command_word(target, mask, address);
    if (item >= FOCUS_ROOT)
      open_root_window(item - FOCUS_ROOT, mask, hop);
    else
      open_hop_window(item, mask, hop);
    do
      load_data(data, ok);
    while (!ok);
    wait_idle(status);

    // schedule the resets, then issue the command
    @(negedge clk);
    if (rst_delay >= 0) begin
      rst_from = cycle + 2 + rst_delay;
      rst_until = rst_from + rst_length;
    end
    if (hreset_delay >= 0) begin
      hreset_from = NEVER;
      hreset_until = NEVER;
      command_hreset_delay = hreset_delay;
      command_hreset_length = hreset_length;
      hreset_on_command = 1'b1;
    end
    ahb_submit(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_COMMAND, 3'd2, command, id);
    ahb_wait(id);
    resp = xfer_resp[id % SLOTS];
    waits = xfer_waits[id % SLOTS];
    if (resp == RESP_ERROR && (rst_delay < 0 || rst_from > xfer_end_cycle[id % SLOTS] + 1))
      fail($sformatf("COMMAND 0x%08h ended with ERROR before any lookup-domain reset", command));
    if (resp == RESP_OKAY && waits > 24)
      fail($sformatf("COMMAND 0x%08h held for %0d wait states", command, waits));
    commands_written++;

    // an access in the first cycle after the AHB reset
    if (hreset_delay >= 0) begin
      while (hcycle < hreset_from)
        @(posedge hclk);
      case (first_access)
        0: ahb_submit(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0, id);
        1: ahb_submit(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_DATA0, 3'd2, data[31:0], id);
        default: ahb_submit(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_COMMAND, 3'd2, command, id);
      endcase
      ahb_wait(id);
      if (xfer_accept_hcycle[id % SLOTS] != hreset_until + 1)
        fail($sformatf("first access after hresetn taken in hclk cycle %0d, release in %0d",
                       xfer_accept_hcycle[id % SLOTS], hreset_until));
      if (first_access == 0) begin
        expect_okay("STATUS read in the first cycle after hresetn", xfer_resp[id % SLOTS], xfer_waits[id % SLOTS], 0);
        if (!xfer_rdata[id % SLOTS][STATUS_RESET_SEEN])
          fail("STATUS.RESET_SEEN is clear in the first cycle after hresetn");
        if (xfer_rdata[id % SLOTS][31:16] != STATUS_REVISION)
          fail($sformatf("STATUS reads 0x%08h in the first cycle after hresetn, expected bits 31:16 0x%04h",
                         xfer_rdata[id % SLOTS], STATUS_REVISION));
      end else if (first_access == 1) begin
        expect_okay("DATA0 write in the first cycle after hresetn", xfer_resp[id % SLOTS], xfer_waits[id % SLOTS], 40);
      end else if (xfer_resp[id % SLOTS] == RESP_RESET || xfer_waits[id % SLOTS] > 40) begin
        fail($sformatf("COMMAND in the first cycle after hresetn: response %0d after %0d wait states",
                       xfer_resp[id % SLOTS], xfer_waits[id % SLOTS]));
      end
    end

    // both resets over
    while ((rst_delay >= 0 && cycle < rst_until + 2) || (hreset_delay >= 0 && hcycle < hreset_until + 2))
      @(negedge clk);
    if (rst_delay >= 0 || hreset_delay >= 0)
      serve_check_reset_seen("a reset during a command");

    // the payload registers keep the word
    for (int n = 0; n < 4; n++) begin
      read_register(12'(4 * n), readback);
      if (readback != data[32 * n +: 32])
        fail($sformatf("DATA%0d reads 0x%08h after the resets, expected 0x%08h", n, readback, data[32 * n +: 32]));
    end
    if (resp == RESP_OKAY) begin
      read_register(ADDR_COMMAND, readback);
      if (readback != command)
        fail($sformatf("COMMAND reads 0x%08h after the resets, expected 0x%08h", readback, command));
    end

    // each copy holds the old or the new word, all alike after an AHB reset alone
    run_cycles(40);
    serve_probe_item(item, 4'hf, 3, probe);
    for (int s = 0; s < STREAMS; s++) begin
      seen_class[s] = probe_seen[s][probe];
      if (mask[s] && seen_class[s] != 1 && seen_class[s] != 2)
        fail($sformatf("stream %0d: copy gives neither one value nor the other for item %0d (class %0d)", s, item, seen_class[s]));
    end
    if (rst_delay < 0)
      for (int s = 0; s < STREAMS; s++)
        if (mask[s] && seen_class[s] != seen_class[first_stream(mask)])
          fail($sformatf("copies differ after an AHB reset alone: stream %0d class %0d, stream %0d class %0d",
                         s, seen_class[s], first_stream(mask), seen_class[first_stream(mask)]));

    // rewrite and check
    write_word(target, address, mask, data, 1'b1);
    close_window(item, mask);
    run_cycles(40);
    serve_probe_item(item, 4'hf, 2, probe);
  endtask

  task automatic test_lookup_reset();
    bit [31:0] status;
    bit [31:0] unused;
    bit        ok;
    int        resp;
    int        waits;
    int        probe;
    int        offsets = 64;
    int        resets = 4;

    load_case("base");
    note("lookup_reset: rst_n in each clk cycle of a command, 16 cycles long");
    for (int k = 0; k < offsets; k++) begin
      bit [3:0] mask = (k % 5 == 4) ? random_mask() : 4'hf;
      int       item = (k % 2 == 0) ? pick_leaf(1'b1) : pick_root();
      set_traffic(k % 3 == 2 ? MODE_IDLE : MODE_RULE);
      disturbed_edit(item, mask, k, 16, -1, 0, 0);
    end

    // a command while the engine is in reset is refused at once and lost
    note("lookup_reset: command while STATUS.IN_RESET is set");
    set_traffic(MODE_RULE);
    begin
      int         item = pick_leaf(1'b1);
      bit [2:0]   target;
      bit [10:0]  address;
      bit [127:0] data;
      item_word(item, 0, 4'hf, other_hop(item_hop(item, 4'hf)), target, address, data);
      load_data(data, ok);
      wait_idle(status);
      @(negedge clk);
      rst_from = cycle + 2;
      rst_until = rst_from + 120;
      do
        read_register(ADDR_STATUS, status);
      while (!status[STATUS_IN_RESET] && cycle < rst_from + 40);
      if (!status[STATUS_IN_RESET])
        fail("STATUS.IN_RESET not set 40 cycles into a lookup-domain reset");

      // the sticky flag stays while its cause does
      write_register(ADDR_STATUS, 32'h2);
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_RESET_SEEN])
        fail("STATUS.RESET_SEEN cleared while the lookup domain is in reset");
      bus_access(1'b1, ADDR_COMMAND, command_word(target, 4'hf, address), unused, resp, waits);
      if (resp != RESP_ERROR || waits != 1)
        fail($sformatf("COMMAND while IN_RESET: response %0d after %0d wait states, expected ERROR at once", resp, waits));
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_ERROR_SEEN])
        fail("STATUS.ERROR_SEEN is clear after a COMMAND refused while IN_RESET");
      if (cycle >= rst_until)
        fail("the reset ended before the refused command could be checked");
      while (cycle < rst_until + 2)
        @(negedge clk);
      check_reset_seen("a long lookup-domain reset");
      run_cycles(40);
      probe_item(item, 4'hf, 3, probe);
    end

    note("lookup_reset: reset under full traffic with no command");
    for (int k = 0; k < resets; k++) begin
      lookup_reset(16 + k * 5);
      run_cycles(100);
    end
    check_reset_seen("the resets");

    // read STATUS back to back through rst_n at its minimum length
    note("lookup_reset: STATUS reads in every hclk cycle before, during and after rst_n");
    for (int k = 0; k < resets; k++) begin
      bit [31:0] word;
      int        first_in_reset = -1;
      int        last_in_reset = -1;
      batch.delete();
      for (int n = 0; n < 24; n++)
        batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      @(negedge clk);
      rst_from = cycle + 2 + 3 * k;
      rst_until = rst_from + 16;
      batch_wait();
      foreach (batch[n]) begin
        word = xfer_rdata[batch[n] % SLOTS];
        batch_expect(n, $sformatf("STATUS read %0d around rst_n", n), RESP_OKAY, 0);
        if (word[31:16] != STATUS_REVISION)
          fail($sformatf("STATUS read %0d around rst_n gives 0x%08h, expected bits 31:16 0x%04h", n, word, STATUS_REVISION));
        if (word[STATUS_IN_RESET]) begin
          if (first_in_reset < 0)
            first_in_reset = n;
          last_in_reset = n;
        end
      end
      if (first_in_reset <= 0 || last_in_reset >= batch.size() - 1)
        fail($sformatf("STATUS reads around rst_n show IN_RESET in reads %0d to %0d of %0d, not inside them",
                       first_in_reset, last_in_reset, batch.size()));
      while (cycle < rst_until + 2)
        @(negedge clk);
      run_cycles(40);
    end
    check_reset_seen("the resets between STATUS reads");
  endtask

  task automatic test_ahb_reset();
    int offsets = 16;
    load_case("base");
    note("ahb_reset: hresetn in each hclk cycle of a command, 8 cycles long");
    set_traffic(MODE_RULE);
    for (int k = 0; k < offsets; k++) begin
      bit [3:0] mask = (k % 5 == 4) ? random_mask() : 4'hf;
      int       item = (k % 2 == 0) ? pick_leaf(1'b1) : pick_root();
      disturbed_edit(item, mask, -1, 0, k, 8, k % 3);
    end

    // Cut back-to-back STATUS reads with hresetn at its minimum length. The
    // read in flight is abandoned, and the queued ones go out from the first
    // cycle after the reset.
    note("ahb_reset: STATUS reads in every hclk cycle before and right after hresetn");
    for (int k = 0; k < 4; k++) begin
      bit [31:0] word;
      int        index;
      int        abandoned = 0;
      int        first_after = -1;
      batch.delete();
      for (int n = 0; n < 12; n++)
        batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      @(posedge hclk);
      hreset_from = hcycle + 4 + k;
      hreset_until = hreset_from + 8;
      batch_wait();
      foreach (batch[n]) begin
        index = batch[n] % SLOTS;
        word = xfer_rdata[index];
        if (xfer_resp[index] == RESP_RESET) begin
          abandoned++;
        end else begin
          expect_okay($sformatf("STATUS read %0d around hresetn", n), xfer_resp[index], xfer_waits[index], 0);
          if (word[31:16] != STATUS_REVISION)
            fail($sformatf("STATUS read %0d around hresetn gives 0x%08h, expected bits 31:16 0x%04h", n, word, STATUS_REVISION));
          if (abandoned > 0 && first_after < 0)
            first_after = n;
        end
      end
      if (abandoned == 0 || first_after < 0 || xfer_resp[batch[0] % SLOTS] == RESP_RESET) begin
        fail($sformatf("STATUS reads around hresetn do not span it: read 0 response %0d, %0d abandoned, first after it %0d",
                       xfer_resp[batch[0] % SLOTS], abandoned, first_after));
      end else begin
        index = batch[first_after] % SLOTS;
        if (xfer_accept_hcycle[index] != hreset_until + 1)
          fail($sformatf("first STATUS read after hresetn taken in hclk cycle %0d, release in %0d",
                         xfer_accept_hcycle[index], hreset_until));
        if (!xfer_rdata[index][STATUS_RESET_SEEN])
          fail("STATUS.RESET_SEEN is clear in the first cycle after hresetn");
      end
      run_cycles(40);
    end
    check_reset_seen("hresetn between STATUS reads");
  endtask

  // Register contents that the error_seen run expects to stay as written
  bit [31:0] known_data [4];
  bit [31:0] known_command = 32'd0;

  // Read every register and compare it with the last value written.
  task automatic check_register_file(input string where, input bit [31:0] status);
    bit [31:0] value;
    for (int n = 0; n < 6; n++) begin
      bit [11:0] addr = 12'(4 * n);
      bit [31:0] expected = n < 4 ? known_data[n % 4] : n == 4 ? known_command : status_value(status);
      read_register(addr, value);
      if (value != expected)
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", where, register_name(addr), value, expected));
    end
  endtask

  task automatic test_error_seen();
    bit [31:0]  status;
    bit [127:0] data;
    bit         found = 1'b0;
    int         root;
    int         cases = 17;
    bit         bad_write [17] = '{0, 1, 1, 1, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1};
    bit [11:0]  bad_addr [17] = '{ADDR_STATUS, ADDR_STATUS, ADDR_STATUS, ADDR_DATA0, ADDR_COMMAND, ADDR_COMMAND,
                                  ADDR_DATA3, 12'h018, 12'h01c, 12'h034, 12'h034, 12'h414, 12'h016, 12'h011,
                                  12'h404, 12'h210, 12'h800};
    bit [2:0]   bad_size [17] = '{3'd0, 3'd0, 3'd1, 3'd1, 3'd3, 3'd0, 3'd7, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
                                  3'd2, 3'd2, 3'd2, 3'd2};
    bit [31:0]  bad_data [17];

    load_case("base");
    set_traffic(MODE_RULE);

    // known DATA and COMMAND contents, from a root entry rewritten as it stands
    root = root_candidates[random_below(root_candidates.size())];
    data = image[image_index(0, 3'(TARGET_ROOT), 11'(root))];
    write_word(3'(TARGET_ROOT), 11'(root), 4'b0001, data, 1'b1);
    for (int n = 0; n < 4; n++)
      known_data[n] = data[32 * n +: 32];
    known_command = command_word(3'(TARGET_ROOT), 4'b0001, 11'(root));
    write_register(ADDR_STATUS, 32'h12);
    check_register_file("before the first ERROR", 32'd0);

    // Write data that a clear, a write of another register or a command would
    // take, so that a write that the slave must refuse shows if it lands.
    for (int k = 0; k < cases; k++)
      bad_data[k] = 32'h10;
    bad_data[2] = 32'hffff_ffff;
    bad_data[3] = ~known_data[0];
    bad_data[5] = ~known_command;
    bad_data[6] = ~known_data[3];
    bad_data[11] = 32'hffff_ffff;
    bad_data[14] = ~known_data[1];
    bad_data[15] = ~known_command;
    bad_data[16] = ~known_data[0];

    // each size and address cause, cleared before it, read right after it,
    // and kept by a STATUS write with bit 4 clear
    note($sformatf("error_seen: %0d transfers of another size or to an unlisted address", cases));
    for (int k = 0; k < cases; k++) begin
      string what = $sformatf("%s of 0x%03h size %0d", direction(bad_write[k]), bad_addr[k], bad_size[k]);
      batch.delete();
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h10);
      batch_add(HTRANS_NONSEQ, 1'b1, bad_write[k], bad_addr[k], bad_size[k], bad_data[k]);
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hffff_ffef);
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      batch_wait();
      batch_expect(0, "STATUS write before an ERROR", RESP_OKAY, 0);
      batch_expect(1, what, RESP_ERROR, 1);
      batch_expect_status(2, {"STATUS read right after the ", what}, 32'h10);
      batch_expect_status(4, {"STATUS write with bit 4 clear after the ", what}, 32'h10);
      check_register_file(what, 32'h10);
    end

    // A STATUS write right after the response clears the bit in the next
    // cycle. It cannot share a cycle with the response, since the bus carries
    // one data phase at a time.
    note("error_seen: STATUS writes right after an ERROR response");
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, 12'h018, 3'd2, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h10);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd0, 32'h10);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'hffff_ffef);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect(0, "read of 0x018", RESP_ERROR, 1);
    batch_expect_status(2, "STATUS write of 0x10 right after an ERROR", 32'd0);
    batch_expect(3, "byte write of 0x10 to STATUS", RESP_ERROR, 1);
    batch_expect_status(5, "STATUS write of 0xffffffef right after an ERROR", 32'h10);
    batch_expect_status(7, "STATUS write of 0", 32'h10);

    // writes of the other registers with bit 4 set leave it
    note("error_seen: DATA writes with bit 4 set, and transfers that must not set it");
    for (int n = 0; n < 4; n++)
      known_data[n] = 32'(random_word()) | 32'h10;
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_DATA0, 3'd2, known_data[0]);
    batch_add(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA1, 3'd2, known_data[1]);
    batch_add(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA2, 3'd2, known_data[2]);
    batch_add(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA3, 3'd2, known_data[3]);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect_status(4, "DATA writes with bit 4 set", 32'h10);
    check_register_file("DATA writes with bit 4 set", 32'h10);

    // IDLE, BUSY and unselected transfers end OKAY whatever their address and size
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h10);
    batch_add(HTRANS_IDLE, 1'b1, 1'b1, 12'h018, 3'd0, 32'h10);
    batch_add(HTRANS_NONSEQ, 1'b0, 1'b0, 12'h034, 3'd1, 32'd0);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_DATA0, 3'd2, known_data[0]);
    batch_add(HTRANS_BUSY, 1'b1, 1'b1, 12'h01c, 3'd0, 32'h10);
    batch_add(HTRANS_SEQ, 1'b1, 1'b1, ADDR_DATA1, 3'd2, known_data[1]);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect(1, "IDLE transfer to 0x018", RESP_OKAY, 0);
    batch_expect(2, "unselected read of 0x034", RESP_OKAY, 0);
    batch_expect(4, "BUSY transfer to 0x01c", RESP_OKAY, 0);
    batch_expect_status(6, "IDLE, BUSY and unselected transfers", 32'd0);
    check_register_file("IDLE, BUSY and unselected transfers", 32'd0);

    // COMMAND while BUSY: stream 0 reads its root array in every cycle, so
    // the root write to its copy waits and the engine stays busy.
    note("error_seen: COMMAND while BUSY");
    stream_mode[0] = MODE_FULL;
    run_cycles(LATENCY);
    write_word(3'(TARGET_ROOT), 11'(root), 4'b0001, data, 1'b0);
    for (int n = 0; n < 4; n++)
      known_data[n] = data[32 * n +: 32];
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h10);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_COMMAND, 3'd2, known_command);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect(1, "COMMAND while BUSY", RESP_ERROR, 1);
    batch_expect_status(2, "STATUS read right after a COMMAND refused while BUSY", 32'h11);
    check_register_file("COMMAND while BUSY", 32'h11);
    stream_mode[0] = MODE_RULE;
    wait_idle(status);
    check_register_file("the end of the write", 32'h10);

    // COMMAND while IN_RESET, in a long lookup-domain reset that starts with the bit set
    note("error_seen: COMMAND while IN_RESET");
    @(negedge clk);
    rst_from = cycle + 2;
    rst_until = rst_from + 120;
    do
      read_register(ADDR_STATUS, status);
    while (!status[STATUS_IN_RESET] && cycle < rst_from + 40);
    if (!status[STATUS_IN_RESET] || !status[STATUS_ERROR_SEEN])
      fail($sformatf("STATUS reads 0x%08h 40 cycles into a lookup-domain reset, expected IN_RESET and ERROR_SEEN", status));
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h10);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_COMMAND, 3'd2, known_command);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect(1, "COMMAND while IN_RESET", RESP_ERROR, 1);
    batch_expect_status(2, "STATUS read right after a COMMAND refused while IN_RESET", 32'h1a);
    check_register_file("COMMAND while IN_RESET", 32'h1a);
    if (cycle >= rst_until)
      fail("the reset ended before the refused command could be checked");
    while (cycle < rst_until + 2)
      @(negedge clk);
    wait_idle(status);
    check_register_file("the end of a lookup-domain reset", 32'h12);

    // rst_n alone at its minimum length keeps the bit
    note("error_seen: rst_n for 16 cycles while the bit is set");
    write_register(ADDR_STATUS, 32'h2);
    lookup_reset(16);
    wait_idle(status);
    check_register_file("rst_n for 16 cycles", 32'h12);

    // COMMAND during which the lookup domain enters reset, from a reset that
    // starts later at every try until the slave holds the command first
    note("error_seen: COMMAND during which the lookup domain enters reset");
    for (int delay = 0; delay < 24 && !found; delay++) begin
      int resp;
      int waits;
      bit seen;
      batch.delete();
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h12);
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      batch_wait();
      batch_expect_status(1, "STATUS write of 0x12", 32'd0);
      @(negedge clk);
      rst_from = cycle + 2 + delay;
      rst_until = rst_from + 16;
      batch.delete();
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_COMMAND, 3'd2, known_command);
      batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      batch_wait();
      resp = xfer_resp[batch[0] % SLOTS];
      waits = xfer_waits[batch[0] % SLOTS];
      seen = xfer_rdata[batch[1] % SLOTS][STATUS_ERROR_SEEN];
      if (resp == RESP_RESET || seen != (resp == RESP_ERROR))
        fail($sformatf("COMMAND with rst_n %0d cycles later: response %0d after %0d wait states, then ERROR_SEEN %0d",
                       delay, resp, waits, seen));
      found = resp == RESP_ERROR && waits >= 2;
      if (found)
        note($sformatf("error_seen: COMMAND held for %0d cycles and ended with ERROR, rst_n %0d cycles after it was queued",
                       waits - 1, delay));
      while (cycle < rst_until + 2)
        @(negedge clk);
      wait_idle(status);
      if (status[STATUS_ERROR_SEEN] != (resp == RESP_ERROR))
        fail($sformatf("STATUS reads 0x%08h after a COMMAND that ended with response %0d", status, resp));
    end
    if (!found)
      fail("no COMMAND was held and then ended with ERROR by a lookup-domain reset");
    check_register_file("COMMAND during which the lookup domain enters reset", 32'h12);

    // hresetn clears the bit, and the first access after it sees that
    note("error_seen: hresetn while the bit is set");
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b1, ADDR_STATUS, 3'd2, 32'h2);
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    batch_expect_status(1, "STATUS write of 0x2 before hresetn", 32'h10);
    @(posedge hclk);
    hreset_from = hcycle + 2;
    hreset_until = hreset_from + 8;
    while (hcycle < hreset_from)
      @(posedge hclk);
    batch.delete();
    batch_add(HTRANS_NONSEQ, 1'b1, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    batch_wait();
    if (xfer_accept_hcycle[batch[0] % SLOTS] != hreset_until + 1)
      fail($sformatf("first access after hresetn taken in hclk cycle %0d, release in %0d",
                     xfer_accept_hcycle[batch[0] % SLOTS], hreset_until));
    batch_expect_status(0, "STATUS read in the first cycle after hresetn", 32'h2);
    check_register_file("hresetn", 32'h2);
    write_register(ADDR_STATUS, 32'h2);
    check_register_file("the end of the run", 32'd0);
    set_traffic(MODE_IDLE);
  endtask

  task automatic test_random();
    int actions = 70;
    load_case("base");
    note($sformatf("random: %0d actions with traffic, writes and resets", actions));
    for (int n = 0; n < actions; n++) begin
      int choice = random_below(10);

      // new traffic for every stream
      for (int s = 0; s < STREAMS; s++) begin
        stream_mode[s] = random_below(5) == 0 ? MODE_IDLE : MODE_RULE + random_below(3);
        stream_percent[s] = 20 + random_below(81);
        rule_phase[s] = random_below(128);
      end
      sparse_min = 1 + random_below(20);
      sparse_max = sparse_min + random_below(200);
      focus_percent = random_below(60);

      if (choice < 4) begin
        random_edit(random_mask());
      end else if (choice < 7) begin
        int item = random_below(2) == 0 ? pick_leaf(1'b1) : pick_root();
        int kind = random_below(3);
        int rst_delay = kind != 1 ? random_below(70) : -1;
        int hreset_delay = kind != 0 ? random_below(20) : -1;
        disturbed_edit(item, random_mask(), rst_delay, 16 + random_below(3) * random_below(10),
                       hreset_delay, 8 + random_below(3) * random_below(5), random_below(3));
      end else if (choice < 9) begin
        int kind = random_below(3);
        int rst_length = 16 + random_below(20);
        int hreset_length = 8 + random_below(8);
        fork
          if (kind != 1)
            lookup_reset(rst_length);
          if (kind != 0)
            ahb_reset(hreset_length);
        join
        run_cycles(random_below(300));
        check_reset_seen("random resets");
      end else begin
        run_cycles(100 + random_below(900));
      end
    end
  endtask

  // main

  initial begin : main
    int period_ps;
    bit [63:0] mix;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    hclk_offset_ps = 50 + (seed * 7919) % 1900;

    // seed both generators from the seed and the test name
    mix = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'h1234_5678;
    for (int n = 0; n < test_name.len(); n++)
      mix = xorshift(mix ^ 64'(test_name[n]));
    rng_test = xorshift(mix | 64'd1);
    rng_traffic = xorshift(rng_test ^ 64'h5851_f42d_4c95_7f2d);
    rng_bus = xorshift(rng_traffic ^ 64'h1405_7b7e_f767_814f);
    for (int s = 0; s < STREAMS; s++)
      rule_phase[s] = s * 32 + traffic_below(32);

    // bench state that no declaration sets
    for (int n = 0; n < STREAMS * RING; n++)
      pending[n / RING][n % RING] = '0;
    for (int n = 0; n < STREAMS * 1024; n++)
      probe_seen[n / 1024][n % 1024] = 2'd0;
    for (int index = 0; index < 65536; index++)
      image_valid[index] = 1'b0;

    note($sformatf("lpm_tb: test %s, seed %0d, clk %0d ps, hclk 2000 ps from %0d ps", test_name, seed, period_ps, hclk_offset_ps));

    fork
      forever begin
        #(clk_low_ps * 1ps);
        clk = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #(hclk_offset_ps * 1ps);
        forever begin
          hclk = 1'b1;
          #1.0;
          hclk = 1'b0;
          #1.0;
        end
      end
      begin : watchdog
        int last;
        last = -1;
        forever begin
          #(24000.0 * period_ns);
          if (progress == last)
            fail_stop("watchdog: no progress for 24000 clk cycles");
          last = progress;
        end
      end
    join_none

    // first reset of both domains
    while (cycle < rst_until + 2 || hcycle < hreset_until + 2)
      @(negedge clk);
    for (int s = 0; s < STREAMS; s++)
      if ($isunknown(res_valid[s]))
        fail($sformatf("res%0d_valid is unknown after reset", s));
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
      fail("ahb_hreadyout or ahb_hresp is unknown after reset");
    note("reset released, control outputs known");
    check_registers();

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "updates": test_updates();
      "guard": test_guard();
      "same_copy": test_same_copy();
      "one_stream": test_one_stream();
      "timeout": test_timeout();
      "withdraw": test_withdraw();
      "sparse": test_sparse();
      "lookup_reset": test_lookup_reset();
      "ahb_reset": test_ahb_reset();
      "error_seen": test_error_seen();
      "random": test_random();
      default: fail_stop($sformatf("unknown test %s", test_name));
    endcase

    // final state
    drain();
    begin
      bit [31:0] status;
      wait_idle(status);
    end
    finish_run();
  end

endmodule
