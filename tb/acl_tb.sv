`timescale 1ns/1ps

module acl_tb;

  // PARAMETERS
  localparam int LATENCY = 9;                // accepting edge to result register
  localparam int RING_DELAY = 12;            // ring_in cycle to ring_out cycle
  localparam int KEYS_MAX = 1 << 16;
  localparam int PACKETS_MAX = 1 << 14;
  localparam int HISTORY = 64;
  localparam int IDLE = 15;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 1.37;

  // phases of a configuration change seen by lookups
  localparam int OLD = 0;
  localparam int HELD = 1;
  localparam int NEW = 2;

  // ring statuses
  localparam int OK = 0;
  localparam int CORE_RESET = 1;
  localparam int BAD_ADDRESS = 2;
  localparam int NO_TIME = 3;

  // packet modes at ring_out
  localparam int FORWARD = 0;
  localparam int ALL_OR_NONE = 1;
  localparam int DROP = 2;

  // registers
  localparam int TOP_ID = 8'h00;
  localparam int TOP_STATUS = 8'h01;
  localparam int TOP_EPOCH_SWAP = 8'h02;
  localparam int TOP_SCRATCH = 8'h03;
  localparam int FE_STATUS = 8'h00;
  localparam int FE_LOOKUPS = 8'h01;
  localparam int FE_FRAGMENTS = 8'h02;
  localparam int FE_BOUNDARY0 = 8'h40;
  localparam int FE_BOUNDARY1 = 8'h80;
  localparam int SL_STATUS = 8'h00;
  localparam int SL_ENABLE_LO = 8'h01;
  localparam int SL_ENABLE_HI = 8'h02;
  localparam int SL_HOLD_LO = 8'h03;
  localparam int SL_HOLD_HI = 8'h04;
  localparam int SL_STAGE_CHUNK = 8'h08;
  localparam int SL_STAGE_PROTO = 8'h10;
  localparam int SL_STAGE_PORT = 8'h11;
  localparam int SL_STAGE_PRIORITY = 8'h12;
  localparam int SL_COMMIT = 8'h13;
  localparam int SL_DIRECT_ENTRY = 8'h14;
  localparam int SL_DIRECT_DATA_LO = 8'h15;
  localparam int SL_DIRECT_DATA_HI = 8'h16;
  localparam int SL_PORT_REGISTER = 8'h17;
  localparam int SL_TABLE_REPLACE = 8'h18;
  localparam int SL_BANK_MAP_LO = 8'h19;
  localparam int SL_BANK_MAP_HI = 8'h1A;
  localparam int SL_PRIORITY = 8'h20;

  typedef struct packed {
    logic [7:0][15:0] chunk;                 // {mask, value} of chunks 7..0
    logic [15:0] proto;
    logic [16:0] port;                       // {any, 2'b0, high, 2'b0, low}
    logic [7:0] precedence;
  } rule_t;

  // CLOCKS
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;                         // posedges of clk so far
  longint ring_cycle = 0;
  realtime clk_edge_time = 0.0;

  initial begin
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", period_ns));
    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period_ns / 2.0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [111:0] key_data = '0;
  logic key_ready;
  logic result_valid;
  logic [31:0] result_data;
  logic [575:0] pt_in = '0;
  logic [575:0] pt_out;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  acl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors == 1 && key_trace)
      dump_state();
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void dump_state();
    for (int s = 0; s < 4; s++)
      $display("slice %0d enable %h/%h commit %b replace %b enable_pending %b registered %0d map %h", s,
               sb_enable[0][s], sb_enable[1][s], job_commit[s], job_replace[s], enable_pending[s], registered[s],
               {sb_map[0][s][10], sb_map[0][s][9], sb_map[0][s][8], sb_map[0][s][7], sb_map[0][s][6], sb_map[0][s][5],
                sb_map[0][s][4], sb_map[0][s][3], sb_map[0][s][2], sb_map[0][s][1], sb_map[0][s][0]});
    $display("epoch %b/%b pending %b change %b transition %0d", sb_epoch[0], sb_epoch[1], epoch_pending, change_open,
             transition);
  endfunction

  // WATCHDOG
  initial begin
    realtime limit_ns;
    limit_ns = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR watchdog expired at %0t ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // SYNCHRONIZER JITTER
  // The race runs compile a synchronizer model that may resolve each change one edge late, as the
  // interface allows in silicon. The reset figures then get one edge of slack here.
  int sync_jitter = 0;
  int sync_slack = 0;

  initial begin
    void'($value$plusargs("sync_jitter=%d", sync_jitter));
    sync_slack = (sync_jitter != 0) ? 1 : 0;
  end

  // RANDOM
  int unsigned seed = 1;

  function automatic int unsigned random32();
    seed = seed * 1664525 + 1013904223;
    return {seed[15:0], 16'h0} ^ (seed >> 16) ^ (seed * 32'h9E3779B9);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // PASS-THROUGH CHECK
  logic [575:0] pt_history [3];
  int pt_count = 0;

  always @(posedge clk) begin
    if (pt_count >= 2 && pt_out !== pt_history[1])
      fail($sformatf("pt_out is not pt_in delayed by 2 cycles"));
    pt_history[1] <= pt_history[0];
    pt_history[0] <= pt_in;
    if (pt_count < 3)
      pt_count <= pt_count + 1;
  end

  always @(negedge clk) begin
    for (int i = 0; i < 18; i++)
      pt_in[32 * i +: 32] <= random32();
  end

  //==========================================================================
  // SCOREBOARD
  //==========================================================================

  // Loop bounds of the scoreboard are variables, so that Verilator keeps its loops rolled.
  int slice_count = 4;
  int table_count = 10;
  int bank_count = 11;
  int rule_count = 64;
  int boundary_count = 60;

  // Index 0 of the state arrays is the state in force, index 1 the state after the change in flight.
  bit [63:0] sb_value [4][11][256];
  bit [63:0] sb_known [4][11][256];
  bit [3:0] sb_map [2][4][11];
  bit [63:0] sb_enable [2][4];
  bit [7:0] sb_priority [2][4][64];
  bit [15:0] sb_boundary [2][60];
  bit sb_epoch [2];

  // copy engine jobs
  bit job_commit [4];
  bit job_replace [4];
  int job_rule [4];
  bit [9:0] job_mask [4];
  rule_t job_stage [4];
  bit job_hold [4];
  bit enable_pending [4];
  bit epoch_pending = 1'b0;
  int registered [4];                        // epoch of a held port registration, -1 none

  // registers
  rule_t sb_stage [4];
  bit [7:0] sb_direct_entry [4];
  bit [31:0] sb_direct_lo [4];
  bit sb_stage_refused [4];
  bit sb_direct_refused [4];
  bit [31:0] sb_scratch = 0;
  bit sb_swap_refused = 0;
  bit sb_boundary_refused = 0;
  bit [31:0] sb_lookups = 0;
  bit [31:0] sb_fragments = 0;
  bit swap_uncertain = 0;                    // a refused or repeated swap whose bit is open

  int unsigned transition = 0;               // increments when a change starts
  bit change_open = 0;

  function automatic bit pending_any();
    bit any;
    any = epoch_pending;
    for (int s = 0; s < slice_count; s++)
      any |= job_commit[s] | job_replace[s] | enable_pending[s];
    return any;
  endfunction

  function automatic void open_change();
    if (!change_open) begin
      transition++;
      change_open = 1;
    end
  endfunction

  function automatic void close_change();
    if (!pending_any())
      change_open = 0;
  endfunction

  function automatic int bank_of(int sel, int s, int code);
    for (int b = 0; b < bank_count; b++)
      if (sb_map[sel][s][b] == code)
        return b;
    return -1;
  endfunction

  function automatic int spare_of(int sel, int s);
    for (int b = 0; b < bank_count - 1; b++)
      if (sb_map[sel][s][b] == IDLE)
        return b;
    return -1;
  endfunction

  function automatic bit column_bit(rule_t rule, int table_index, int entry);
    bit [7:0] value;
    bit [7:0] mask;
    int low;
    int high;
    if (table_index < 9) begin
      value = (table_index < 8) ? rule.chunk[table_index][7:0] : rule.proto[7:0];
      mask = (table_index < 8) ? rule.chunk[table_index][15:8] : rule.proto[15:8];
      return (entry[7:0] & mask) == (value & mask);
    end
    low = rule.port[5:0];
    high = rule.port[13:8];
    if (entry == 63)
      return rule.port[16];
    return rule.port[16] || (low <= entry && high >= entry);
  endfunction

  function automatic int busy_of(int s);
    return job_commit[s] || job_replace[s] || registered[s] >= 0;
  endfunction

  function automatic void sb_reset_core();
    sb_version++;
    for (int s = 0; s < slice_count; s++) begin
      if (job_commit[s] || job_replace[s])
        for (int b = 0; b < bank_count; b++)
          for (int e = 0; e < 256; e++)
            sb_known[s][b][e] = 0;
      for (int sel = 0; sel < 2; sel++) begin
        for (int b = 0; b < bank_count; b++)
          sb_map[sel][s][b] = (b < 9) ? 4'(b) : (b == 9) ? 4'(IDLE) : 4'd9;
        sb_enable[sel][s] = 0;
        for (int r = 0; r < rule_count; r++)
          sb_priority[sel][s][r] = 0;
      end
      job_commit[s] = 0;
      job_replace[s] = 0;
      job_hold[s] = 0;
      enable_pending[s] = 0;
      registered[s] = -1;
      sb_stage[s] = '0;
      sb_direct_entry[s] = 0;
      sb_direct_lo[s] = 0;
      sb_stage_refused[s] = 0;
      sb_direct_refused[s] = 0;
    end
    for (int i = 0; i < boundary_count; i++) begin
      sb_boundary[0][i] = 0;
      sb_boundary[1][i] = 0;
    end
    sb_epoch[0] = 0;
    sb_epoch[1] = 0;
    epoch_pending = 0;
    sb_scratch = 0;
    sb_swap_refused = 0;
    sb_boundary_refused = 0;
    swap_uncertain = 0;
    sb_lookups = 0;
    sb_fragments = 0;
    change_open = 0;
    transition++;
  endfunction

  initial begin
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 11; b++)
        for (int e = 0; e < 256; e++) begin
          sb_value[s][b][e] = 0;
          sb_known[s][b][e] = 0;
        end
    for (int s = 0; s < 4; s++) begin
      job_commit[s] = 0;
      job_replace[s] = 0;
    end
    bank_version[0] = -1;
    bank_version[1] = -1;
    sorted_version[0] = -1;
    sorted_version[1] = -1;
    sb_reset_core();
  end

  // bank copy with an optional column rewrite
  function automatic void copy_bank(int s, int source, int target, int entries, bit rewrite, int rule,
                                    rule_t stage, int table_index);
    for (int e = 0; e < entries; e++) begin
      bit [63:0] word;
      bit [63:0] known;
      word = sb_value[s][source][e];
      known = sb_known[s][source][e];
      if (rewrite) begin
        word[rule] = column_bit(stage, table_index, e);
        known[rule] = 1'b1;
      end
      sb_value[s][target][e] = word;
      sb_known[s][target][e] = known;
    end
  endfunction

  // Applies the slice's finished job to the banks, as the copy engine leaves them.
  function automatic void finish_slice(int s);
    if (job_commit[s]) begin
      for (int t = 0; t < table_count; t++) begin
        int source;
        int target;
        bit [3:0] code;
        if (!job_mask[s][t])
          continue;
        source = bank_of(0, s, (t < 9) ? t : 9 + sb_epoch[0]);
        target = spare_of(0, s);
        if (source < 0 || target < 0) begin
          fail($sformatf("bench: slice %0d has no bank for a commit of table %0d", s, t));
          continue;
        end
        copy_bank(s, source, target, (t == 9) ? 64 : 256, 1, job_rule[s], job_stage[s], t);
        code = sb_map[0][s][source];
        sb_map[0][s][target] = code;
        sb_map[0][s][source] = IDLE;
        if (t == 9) begin
          copy_bank(s, target, 10, 64, 0, 0, '0, 0);
          sb_map[0][s][10] = code;
          sb_map[0][s][target] = IDLE;
        end
      end
      sb_priority[0][s][job_rule[s]] = job_stage[s].precedence;
      job_commit[s] = 0;
      job_hold[s] = 0;
    end
    if (job_replace[s]) begin
      job_replace[s] = 0;
      for (int b = 0; b < bank_count; b++)
        sb_map[0][s][b] = sb_map[1][s][b];
    end
    sb_enable[0][s] = sb_enable[1][s];
    enable_pending[s] = 0;
    for (int r = 0; r < rule_count; r++)
      sb_priority[1][s][r] = sb_priority[0][s][r];
    for (int b = 0; b < bank_count; b++)
      sb_map[1][s][b] = sb_map[0][s][b];
    close_change();
  endfunction

  function automatic void finish_epoch();
    if (!epoch_pending)
      return;
    epoch_pending = 0;
    if (sb_epoch[1] != sb_epoch[0]) begin
      sb_epoch[0] = sb_epoch[1];
      for (int s = 0; s < slice_count; s++) begin
        int old_bank;
        int new_bank;
        if (registered[s] != sb_epoch[0])
          continue;
        old_bank = bank_of(0, s, 9 + (1 - sb_epoch[0]));
        new_bank = bank_of(0, s, 9 + sb_epoch[0]);
        sb_map[0][s][old_bank] = IDLE;
        copy_bank(s, new_bank, 10, 64, 0, 0, '0, 0);
        sb_map[0][s][10] = 9 + sb_epoch[0];
        sb_map[0][s][new_bank] = IDLE;
        registered[s] = -1;
        for (int b = 0; b < bank_count; b++)
          sb_map[1][s][b] = sb_map[0][s][b];
      end
    end
    close_change();
  endfunction

  // LOOKUP EVALUATION
  // Lookup caches, rebuilt after any scoreboard request
  int sb_version = 0;
  int bank_version [2];
  int bank_cache [2][4][11];
  int sorted_version [2];
  bit [15:0] sorted_boundary [2][60];

  function automatic void refresh_caches(int sel, bit epoch);
    if (bank_version[sel] != sb_version) begin
      for (int s = 0; s < slice_count; s++)
        for (int code = 0; code < bank_count; code++)
          bank_cache[sel][s][code] = bank_of(sel, s, code);
      bank_version[sel] = sb_version;
    end
    if (sorted_version[epoch] != sb_version) begin
      for (int i = 0; i < boundary_count; i++) begin
        int j;
        bit [15:0] value;
        value = sb_boundary[epoch][i];
        j = i;
        while (j > 0 && sorted_boundary[epoch][j - 1] > value) begin
          sorted_boundary[epoch][j] = sorted_boundary[epoch][j - 1];
          j--;
        end
        sorted_boundary[epoch][j] = value;
      end
      sorted_version[epoch] = sb_version;
    end
  endfunction

  function automatic int interval_index(bit [15:0] port, bit epoch);
    int low;
    int high;
    low = 0;
    high = boundary_count;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (sorted_boundary[epoch][middle] <= port)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Returns the result word of one key under one phase; determinate is 0 when an active rule reads an unknown bit.
  function automatic bit [31:0] evaluate(bit [111:0] key, int phase, output bit determinate);
    int sel;
    bit epoch;
    int index;
    int entries [10];
    bit [63:0] address;
    int best_priority;
    int best_slice;
    int best_rule;
    sel = (phase == NEW) ? 1 : 0;
    epoch = sb_epoch[sel];
    refresh_caches(sel, epoch);
    index = interval_index(key[47:32], epoch);
    address = key[111:48];
    for (int k = 0; k < table_count - 2; k++)
      entries[k] = address[63 - 8 * k -: 8];
    entries[8] = key[31:24];
    entries[9] = index;
    determinate = 1;
    best_priority = 256;
    best_slice = 0;
    best_rule = 0;
    for (int s = 0; s < slice_count; s++) begin
      bit [63:0] active;
      bit [63:0] all_ones;
      bit [63:0] known_zero;
      active = sb_enable[sel][s];
      if (phase == HELD && job_commit[s] && job_hold[s])
        active[job_rule[s]] = 1'b0;
      all_ones = '1;
      known_zero = '0;
      for (int t = 0; t < table_count; t++) begin
        int bank;
        bit [63:0] word;
        bit [63:0] known;
        bank = bank_cache[sel][s][(t < 9) ? t : 9 + epoch];
        if (bank < 0) begin
          determinate = 0;
          continue;
        end
        word = sb_value[s][bank][entries[t]];
        known = sb_known[s][bank][entries[t]];
        if (phase == NEW && job_commit[s] && job_mask[s][t]) begin
          word[job_rule[s]] = column_bit(job_stage[s], t, entries[t]);
          known[job_rule[s]] = 1'b1;
        end
        all_ones &= word & known;
        known_zero |= ~word & known;
      end
      if ((active & ~all_ones & ~known_zero) != 0)
        determinate = 0;
      active &= all_ones;
      while (active != 0) begin
        bit [63:0] lowest;
        int r;
        int p;
        lowest = active & (~active + 64'h1);
        r = $clog2(lowest);
        active &= ~lowest;
        p = (phase == NEW && job_commit[s] && r == job_rule[s]) ? int'(job_stage[s].precedence)
                                                                 : int'(sb_priority[sel][s][r]);
        if (p < best_priority) begin
          best_priority = p;
          best_slice = s;
          best_rule = r;
        end
      end
    end
    if (best_priority == 256)
      return {key[22:0], 9'h000};
    return {key[22:0], 1'b1, 2'(best_slice), 6'(best_rule)};
  endfunction

  //==========================================================================
  // KEY LINK
  //==========================================================================

  typedef struct packed {
    bit [31:0] expect_old;
    bit [31:0] expect_held;
    bit [31:0] expect_new;
    bit [2:0] phases;
    bit aligned;
    int unsigned transition;
    longint accepted;
    longint group;
    bit [31:0] from_file;
    bit file_check;
    bit [111:0] key;
  } key_record_t;

  key_record_t key_records [KEYS_MAX];
  int unsigned key_head = 0;
  int unsigned key_tail = 0;
  key_record_t pending_record;
  int pending_version = -1;

  function automatic int keys_in_flight();
    return int'(key_tail - key_head);
  endfunction

  int key_mode = 0;                          // 0 off, 1 every cycle, 2 random rate
  int key_rate = 50;
  bit key_file_mode = 0;
  int key_file_index = 0;
  int key_file_count = 0;
  int key_file_passes = 1;
  bit [111:0] key_file [0:8191];
  bit [31:0] result_file [0:8191];
  bit [111:0] pool_key [$];
  bit [111:0] pool_random [$];
  localparam int LIST_MAX = 1 << 13;
  bit [111:0] key_list [LIST_MAX];           // keys sent once each, in order
  int unsigned key_list_head = 0;
  int unsigned key_list_tail = 0;
  bit key_list_mode = 0;
  bit [22:0] tag_counter = 0;
  bit judge_keys = 0;
  longint slot_group = 0;
  longint accepted_count = 0;
  longint fragment_count = 0;
  longint steady_first_cycle = -1;
  longint steady_first_count = 0;
  int measured_latency = -1;
  int results_checked = 0;
  int results_hit = 0;
  int file_results_checked = 0;

  // core reset tracking, in clk samples
  int rst_low_samples = 0;
  int rst_high_samples = 1000;
  longint rst_fall_sample = -1000;
  bit last_dropped = 0;
  longint last_slot_sample = -1;
  int reset_count = 0;

  function automatic bit [111:0] next_key();
    bit [111:0] key;
    if (key_list_mode) begin
      key = key_list[key_list_head % LIST_MAX];
      key_list_head++;
      key[22:0] = tag_counter;
      return key;
    end
    if (key_file_mode) begin
      key = key_file[key_file_index % key_file_count];
      if (key_file_index >= key_file_count)
        key[22] = ~key[22];
      return key;
    end
    if (pool_key.size() > 0 && random_below(100) < 85) begin
      int i;
      i = random_below(pool_key.size());
      key = pool_key[i];
      for (int w = 0; w < 4; w++)
        key[28 * w +: 28] = (key[28 * w +: 28] & ~pool_random[i][28 * w +: 28])
                          | (28'(random32()) & pool_random[i][28 * w +: 28]);
    end else begin
      for (int w = 0; w < 4; w++)
        key[28 * w +: 28] = 28'(random32());
      case (random_below(6))
        0: key[47:32] = 16'h0000;
        1: key[47:32] = 16'hFFFF;
        2: key[47:32] = sb_boundary[sb_epoch[0]][random_below(60)];
        default: ;
      endcase
    end
    key[22:0] = tag_counter;
    return key;
  endfunction

  // Expectations are taken at the accepting edge, so configuration changes in flight give several phases.
  function automatic key_record_t expect_key(bit [111:0] key);
    key_record_t record;
    bit determinate;
    bit all_determinate;
    record = '0;
    all_determinate = 1;
    record.expect_old = evaluate(key, OLD, determinate);
    all_determinate &= determinate;
    record.phases = 3'b001;
    if (change_open) begin
      bit held;
      held = 0;
      for (int s = 0; s < slice_count; s++)
        held |= job_commit[s] & job_hold[s];
      record.expect_new = evaluate(key, NEW, determinate);
      all_determinate &= determinate;
      record.phases |= 3'b100;
      if (held) begin
        record.expect_held = evaluate(key, HELD, determinate);
        all_determinate &= determinate;
        record.phases |= 3'b010;
      end
      record.aligned = epoch_pending;
      for (int s = 0; s < slice_count; s++)
        record.aligned |= job_commit[s] | job_replace[s];
    end
    record.transition = change_open ? transition : 0;
    if (!all_determinate)
      record.phases = 3'b000;
    return record;
  endfunction

  bit key_accepted_last = 0;
  bit key_trace = 0;
  initial key_trace = $test$plusargs("key_trace");
  int determinate_misses = 0;

  always @(negedge clk) begin
    if (key_accepted_last || !key_valid) begin
      bit want;
      want = (key_mode == 1) || (key_mode == 2 && random_below(100) < key_rate);
      if (key_file_mode && key_file_index >= key_file_count * key_file_passes)
        want = 0;
      if (key_list_mode && key_list_head == key_list_tail)
        want = 0;
      if (want) begin
        bit [111:0] key;
        key_record_t record;
        int tries;
        tries = 0;
        do begin
          key = next_key();
          record = expect_key(key);
          tries++;
        end while (record.phases == 0 && tries < 16 && !key_file_mode && !key_list_mode);
        if (record.phases == 0) begin
          determinate_misses++;
          if (determinate_misses == 1 || key_file_mode || key_list_mode)
            fail($sformatf("bench: no key with a determinate result (key %h)", key));
        end
        key_data <= key;
        key_valid <= 1'b1;
        pending_record = record;
        pending_version = sb_version;
      end else begin
        key_valid <= 1'b0;
        key_data <= '0;
      end
    end
  end

  // key_ready is a flop output, so it must change only at a rising clk edge.
  always @(key_ready) begin
    if (judge_keys && $realtime != clk_edge_time)
      fail($sformatf("key_ready changed at %0t ns, not at a clk edge (%0t ns)", $realtime, clk_edge_time));
  end

  // ACCEPT AND CHECK
  longint group_tracked = -1;
  int unsigned transition_tracked = 0;
  int phase_now = 0;
  bit path_new_ok = 0;
  bit path_old_ok = 0;
  int phase_old_path = 0;

  function automatic bit [2:0] consistent(key_record_t record, bit [31:0] seen);
    bit [2:0] set;
    set[0] = record.phases[0] && record.expect_old == seen;
    set[1] = record.phases[1] && record.expect_held == seen;
    set[2] = record.phases[2] && record.expect_new == seen;
    return set;
  endfunction

  // Lookups see each change as old, then held, then new; new only starts at a reserved slot when aligned.
  function automatic bit order_check(key_record_t record, bit [2:0] set);
    if (record.transition == 0)
      return set[0];
    if (record.transition != transition_tracked) begin
      transition_tracked = record.transition;
      phase_now = 0;
      group_tracked = -1;
    end
    if (!record.aligned) begin
      for (int p = phase_now; p < 3; p++)
        if (set[p]) begin
          phase_now = p;
          return 1;
        end
      return 0;
    end
    if (record.group != group_tracked) begin
      if (group_tracked >= 0)
        phase_now = path_old_ok ? phase_old_path : 2;
      group_tracked = record.group;
      path_new_ok = 1;
      path_old_ok = (phase_now < 2);
      phase_old_path = phase_now;
    end
    path_new_ok &= set[2];
    if (path_old_ok) begin
      bit found;
      found = 0;
      for (int p = phase_old_path; p < 2; p++)
        if (!found && set[p]) begin
          phase_old_path = p;
          found = 1;
        end
      path_old_ok = found;
    end
    return path_new_ok || path_old_ok;
  endfunction

  always @(posedge clk) begin
    // reset samples
    if (!rst_n) begin
      if (rst_low_samples == 0)
        rst_fall_sample = cycle;
      rst_low_samples++;
      rst_high_samples = 0;
    end else begin
      if (rst_high_samples == 0 && rst_low_samples >= 4)
        judge_keys = 1;
      rst_high_samples++;
      if (rst_high_samples > 3 + sync_slack)
        rst_low_samples = 0;
    end

    // key_ready low while in reset, with the synchronizer's timing
    if (judge_keys && !scan_mode && key_ready === 1'b1 &&
        (rst_low_samples >= 4 + sync_slack && (rst_n == 0 || rst_high_samples <= 3)))
      fail($sformatf("key_ready is 1 while the core is in reset (low %0d, high %0d samples)",
                     rst_low_samples, rst_high_samples));

    // reserved slot every 16 cycles
    if (judge_keys && key_ready === 1'b0 && rst_low_samples == 0) begin
      if (last_slot_sample >= 0 && cycle - last_slot_sample != 16)
        fail($sformatf("key_ready low %0d cycles after the previous slot, not 16", cycle - last_slot_sample));
      last_slot_sample = cycle;
    end
    if (rst_low_samples != 0)
      last_slot_sample = -1;
    if (key_ready !== 1'b1)
      slot_group++;

    // accept
    key_accepted_last = 0;
    if (key_valid && key_ready === 1'b1 && judge_keys) begin
      key_record_t record;
      if (pending_version == sb_version)
        record = pending_record;
      else
        record = expect_key(key_data);
      record.accepted = cycle;
      record.group = slot_group;
      record.key = key_data;
      if (key_file_mode) begin
        record.file_check = 1;
        record.from_file = result_file[key_file_index % key_file_count];
        if (key_file_index >= key_file_count)
          record.from_file[31] = ~record.from_file[31];
        key_file_index++;
      end
      key_records[key_tail % KEYS_MAX] = record;
      key_tail++;
      key_accepted_last = 1;
      tag_counter <= tag_counter + 1;
      accepted_count++;
      fragment_count += key_data[23];
      sb_lookups = sb_lookups + 1;
      sb_fragments = sb_fragments + 32'(key_data[23]);
    end

    // results at the fixed latency
    while (judge_keys && keys_in_flight() > 0 && key_records[key_head % KEYS_MAX].accepted + LATENCY + 1 < cycle) begin
      key_record_t stale;
      stale = key_records[key_head % KEYS_MAX];
      key_head++;
      fail($sformatf("key with tag %h accepted at cycle %0d was never checked", stale.expect_old[31:9], stale.accepted));
    end
    if (judge_keys) begin
      bit due;
      due = keys_in_flight() > 0 && key_records[key_head % KEYS_MAX].accepted + LATENCY + 1 == cycle;
      if (due) begin
        key_record_t record;
        bit droppable;
        bit must_drop;
        record = key_records[key_head % KEYS_MAX];
        key_head++;
        droppable = rst_fall_sample >= record.accepted - 2 - sync_slack && cycle >= rst_fall_sample + 4;
        must_drop = droppable && (cycle >= rst_fall_sample + 6 + sync_slack || last_dropped);
        if (must_drop) begin
          if (result_valid !== 1'b0)
            fail($sformatf("result returned for a key accepted before a core reset (tag %h)",
                           record.expect_old[31:9]));
          last_dropped = 1;
        end else if (result_valid !== 1'b1) begin
          if (droppable)
            last_dropped = 1;
          else
            fail($sformatf("no result %0d cycles after the key with tag %h was accepted at cycle %0d (last reset sample %0d)",
                           LATENCY, record.expect_old[31:9], record.accepted, rst_fall_sample));
        end else begin
          bit [2:0] set;
          last_dropped = 0;
          set = consistent(record, result_data);
          if (measured_latency < 0)
            measured_latency = int'(cycle - 1 - record.accepted);
          results_checked++;
          results_hit += result_data[8];
          if (record.file_check) begin
            file_results_checked++;
            if (record.from_file != result_data)
              fail($sformatf("result %h, model vectors expect %h", result_data, record.from_file));
            if (record.phases != 3'b001 || record.expect_old != record.from_file)
              fail($sformatf("bench: scoreboard %h disagrees with model vectors %h",
                             record.expect_old, record.from_file));
          end
          if (set == 0)
            fail($sformatf("key %h: result %h matches no state: old %h held %h new %h (phases %b)", record.key,
                           result_data, record.expect_old, record.expect_held, record.expect_new, record.phases));
          else if (!order_check(record, set))
            fail($sformatf("key %h: result %h breaks the old/held/new order at slot group %0d (old %h held %h new %h)",
                           record.key, result_data, record.group, record.expect_old, record.expect_held,
                           record.expect_new));
          if (key_trace)
            $display("key %h accepted %0d group %0d result %h phases %b set %b phase %0d", record.key,
                     record.accepted, record.group, result_data, record.phases, set, phase_now);
        end
      end else begin
        if (result_valid === 1'b1)
          fail($sformatf("result_valid with no key due (data %h)", result_data));
      end
      if (!due && rst_n && rst_high_samples > 3)
        last_dropped = 0;
    end
  end

  //==========================================================================
  // RING
  //==========================================================================

  typedef struct packed {
    bit valid;
    bit [15:0] data;
    int packet;                              // 0 for a gap or an unchecked word
    int word;
  } ring_entry_t;

  // A plain ring buffer, since a queue of wide structs lost its last element in Verilator.
  localparam int SEND_MAX = 1 << 15;
  ring_entry_t send_buffer [SEND_MAX];
  int unsigned send_head = 0;
  int unsigned send_tail = 0;

  function automatic int send_size();
    return int'(send_tail - send_head);
  endfunction

  function automatic void send_push(ring_entry_t entry);
    if (send_tail - send_head >= SEND_MAX)
      fail("bench: ring send buffer overflow");
    send_buffer[send_tail % SEND_MAX] = entry;
    send_tail++;
  endfunction
  ring_entry_t ring_history [HISTORY];

  bit [15:0] pk_word [PACKETS_MAX][4];
  bit [15:0] pk_out [PACKETS_MAX][4];
  bit [3:0] pk_seen [PACKETS_MAX];
  bit [3:0] pk_expected_valid [PACKETS_MAX];
  int pk_words [PACKETS_MAX];
  int pk_mode [PACKETS_MAX];
  longint pk_first [PACKETS_MAX];
  longint pk_last [PACKETS_MAX];
  bit pk_done [PACKETS_MAX];
  bit pk_checked [PACKETS_MAX];
  bit [3:0] pk_allowed [PACKETS_MAX];        // statuses allowed, one bit each
  bit [31:0] pk_expect [PACKETS_MAX];
  bit [31:0] pk_expect_mask [PACKETS_MAX];
  int pk_status [PACKETS_MAX];
  bit [31:0] pk_data [PACKETS_MAX];
  int packet_count = 0;
  bit judge_ring = 0;
  int ring_low_samples = 0;
  int ring_high_samples = 1000;
  longint ring_fall_sample = -1000;
  longint ring_rise_sample = -1000;
  longint ring_zero_sample = -1000;          // last sample with ring_in_valid 0
  longint affected_from = -1000;             // inputs sampled in this window may be lost
  longint affected_to = -1000;

  // frame file replay
  bit [39:0] frame_line [0:255];
  int frame_count = 0;
  longint frame_start = -1;
  int frame_errors = 0;

  function automatic bit is_taken(bit [15:0] header);
    return (header[15:14] == 2'b01 || header[15:14] == 2'b10) && header[7:0] == 0;
  endfunction

  function automatic bit [15:0] expected_word(int p, int w);
    bit [15:0] header;
    header = pk_word[p][0];
    if (header[15:14] == 2'b00 || header[15:14] == 2'b11)
      return pk_word[p][w];
    if (header[7:0] != 0)
      return (w == 0) ? {header[15:8], header[7:0] - 8'd1} : pk_word[p][w];
    return pk_word[p][w];
  endfunction

  // ring driver: one word per ring cycle, gaps when the queue is empty
  always @(negedge ring_clk) begin
    ring_entry_t entry;
    entry = '0;
    if (send_tail != send_head) begin
      entry = send_buffer[send_head % SEND_MAX];
      send_head++;
    end
    ring_in_valid <= entry.valid;
    ring_in_data <= entry.data;
    ring_history[ring_cycle % HISTORY] <= entry;
  end

  function automatic void judge_output(longint m);
    ring_entry_t entry;
    longint n;
    int p;
    int w;
    bit in_zone;
    bit affected;
    n = m - RING_DELAY;
    if (n < 0)
      return;
    entry = ring_history[n % HISTORY];
    in_zone = ring_low_samples >= 4 + sync_slack && (!ring_rst_n || ring_high_samples <= 1);
    if (in_zone && ring_out_valid !== 1'b0)
      fail("ring_out_valid is 1 while the ring domain is in reset");
    if (entry.packet < 0) begin
      // frame replay: exact word by word
      int line;
      line = entry.word;
      if (line >= 0 && line < frame_count) begin
        if (ring_out_valid !== frame_line[line][16] ||
            (frame_line[line][16] && ring_out_data !== frame_line[line][15:0])) begin
          frame_errors++;
          fail($sformatf("ring frame line %0d: ring_out %b/%h, model expects %b/%h", line, ring_out_valid,
                         ring_out_data, frame_line[line][16], frame_line[line][15:0]));
        end
      end
      return;
    end
    if (entry.packet == 0) begin
      if (ring_out_valid !== 1'b0 && !in_zone)
        fail($sformatf("ring_out_valid 1 (data %h) for a ring cycle that carried no packet", ring_out_data));
      return;
    end
    p = entry.packet;
    w = entry.word;
    affected = n >= affected_from && n <= affected_to;
    if (ring_out_valid === 1'b1) begin
      bit [15:0] want;
      pk_seen[p][w] = 1'b1;
      pk_out[p][w] = ring_out_data;
      if (pk_mode[p] == DROP)
        fail($sformatf("ring packet %0d word %0d forwarded (%h) but it must be dropped", p, w, ring_out_data));
      if (w > 0 && !pk_seen[p][w - 1])
        fail($sformatf("ring packet %0d word %0d forwarded after a missing word", p, w));
      want = expected_word(p, w);
      if (is_taken(pk_word[p][0])) begin
        if (w == 0 && (ring_out_data[15:14] != 2'b11 || ring_out_data[11:0] != 0))
          fail($sformatf("ring packet %0d: response header %h", p, ring_out_data));
        if (w == 1 && ring_out_data != want)
          fail($sformatf("ring packet %0d: response address %h, sent %h", p, ring_out_data, want));
        if (w >= 2 && pk_word[p][0][15:14] == 2'b10 && ring_out_data != want)
          fail($sformatf("ring packet %0d: write response data %h, sent %h", p, ring_out_data, want));
      end else if (ring_out_data != want)
        fail($sformatf("ring packet %0d word %0d: ring_out %h, expected %h", p, w, ring_out_data, want));
    end else begin
      if (pk_mode[p] == FORWARD && !affected && !in_zone)
        fail($sformatf("ring packet %0d word %0d was not forwarded", p, w));
      if (pk_mode[p] == ALL_OR_NONE && w > 0 && pk_seen[p][0] && !affected)
        fail($sformatf("ring packet %0d forwarded in part", p));
    end
    if (w == 3) begin
      pk_done[p] = 1;
      if (pk_seen[p] == 4'hF && is_taken(pk_word[p][0])) begin
        pk_status[p] = pk_out[p][0][13:12];
        pk_data[p] = (pk_word[p][0][15:14] == 2'b01) ? {pk_out[p][2], pk_out[p][3]} : {pk_word[p][2], pk_word[p][3]};
        if (pk_word[p][0][15:14] == 2'b01 && pk_status[p] != OK && pk_data[p] != 0)
          fail($sformatf("ring packet %0d: read with status %0d returns data %h, not 0", p, pk_status[p],
                         pk_data[p]));
        if (!pk_allowed[p][pk_status[p]])
          fail($sformatf("ring packet %0d (%h %h): status %0d, allowed %b", p, pk_word[p][0], pk_word[p][1],
                         pk_status[p], pk_allowed[p]));
        else if (pk_word[p][0][15:14] == 2'b01 && pk_status[p] == OK &&
                 ((pk_data[p] ^ pk_expect[p]) & pk_expect_mask[p]) != 0)
          fail($sformatf("ring read %02h:%02h returns %h, expected %h (mask %h)", pk_word[p][1][15:8],
                         pk_word[p][1][7:0], pk_data[p], pk_expect[p], pk_expect_mask[p]));
        pk_checked[p] = 1;
      end else if (pk_seen[p] != 0 && pk_seen[p] != 4'hF && !affected)
        fail($sformatf("ring packet %0d left in part (%b)", p, pk_seen[p]));
    end
  endfunction

  // ring samples
  bit ring_trace = 0;
  initial ring_trace = $test$plusargs("ring_trace");

  always @(posedge ring_clk) begin
    ring_entry_t entry;
    entry = ring_history[ring_cycle % HISTORY];
    if (!ring_rst_n) begin
      if (ring_low_samples == 0) begin
        ring_fall_sample = ring_cycle;
        affected_from = ring_cycle - RING_DELAY - 4;
        affected_to = 64'h7FFF_FFFF_FFFF;
      end
      ring_low_samples++;
      ring_high_samples = 0;
    end else begin
      if (ring_high_samples == 0 && ring_low_samples > 0) begin
        ring_rise_sample = ring_cycle;
        affected_to = ring_cycle + 2 + sync_slack;
        if (ring_low_samples >= 4)
          judge_ring = 1;
      end
      ring_high_samples++;
      if (ring_high_samples > 1)
        ring_low_samples = 0;
    end

    // input side: packet modes from the reset history
    if (entry.packet > 0) begin
      int p;
      p = entry.packet;
      if (entry.word == 0) begin
        pk_first[p] = ring_cycle;
        pk_mode[p] = FORWARD;
        if (ring_rise_sample >= 0 && ring_cycle >= ring_rise_sample && ring_rst_n) begin
          if (ring_zero_sample < ring_rise_sample)
            pk_mode[p] = DROP;
          else if (ring_zero_sample < ring_rise_sample + 3 + sync_slack)
            pk_mode[p] = ALL_OR_NONE;
        end
      end
      if (!ring_rst_n || (ring_high_samples <= 2 && ring_rise_sample >= 0 && ring_cycle - ring_rise_sample <= 2))
        pk_mode[p] = DROP;
      pk_last[p] = ring_cycle;
      if (pk_words[p] < 4 && entry.word == pk_words[p] - 1)
        pk_mode[p] = DROP;
    end
    if (!ring_in_valid)
      ring_zero_sample = ring_cycle;

    // output side
    if (ring_trace)
      $display("ring %0d: in %b %h (packet %0d.%0d)  out %b %h", ring_cycle, ring_in_valid, ring_in_data,
               entry.packet, entry.word, ring_out_valid, ring_out_data);
    if (judge_ring)
      judge_output(ring_cycle);
  end

  // TRANSACTIONS
  function automatic int packet_new(bit [15:0] w0, bit [15:0] w1, bit [15:0] w2, bit [15:0] w3, int words);
    int p;
    packet_count++;
    if (packet_count >= PACKETS_MAX)
      packet_count = 1;
    p = packet_count;
    pk_word[p][0] = w0;
    pk_word[p][1] = w1;
    pk_word[p][2] = w2;
    pk_word[p][3] = w3;
    pk_seen[p] = 0;
    pk_words[p] = words;
    pk_mode[p] = FORWARD;
    pk_first[p] = -1;
    pk_done[p] = 0;
    pk_checked[p] = 0;
    pk_allowed[p] = 4'b0001;
    pk_expect[p] = 0;
    pk_expect_mask[p] = 0;
    pk_status[p] = -1;
    pk_data[p] = 0;
    return p;
  endfunction

  function automatic void packet_queue(int p);
    for (int w = 0; w < pk_words[p]; w++) begin
      ring_entry_t entry;
      entry.valid = 1;
      entry.data = pk_word[p][w];
      entry.packet = p;
      entry.word = w;
      send_push(entry);
    end
  endfunction

  function automatic void ring_gap(int cycles);
    ring_entry_t entry;
    entry = '0;
    for (int i = 0; i < cycles; i++)
      send_push(entry);
  endfunction

  task automatic ring_wait(int p, output bit seen);
    realtime start;
    start = $realtime;
    while (pk_first[p] < 0 && send_size() > 0)
      @(posedge ring_clk);
    start = $realtime;
    while (!pk_done[p] && $realtime - start < 2000.0)
      @(posedge ring_clk);
    seen = pk_done[p] && pk_seen[p] == 4'hF;
  endtask

  task automatic ring_idle();
    while (send_size() > 0)
      @(posedge ring_clk);
    repeat (RING_DELAY + 4)
      @(posedge ring_clk);
  endtask

  //==========================================================================
  // REGISTER SCOREBOARD
  //==========================================================================

  function automatic bit [15:0] address_of(int block, int register);
    return {8'(block), 8'(register)};
  endfunction

  // Expected read data with the mask of bits that are determinate now.
  function automatic void sb_read(int block, int register, output bit [31:0] value, output bit [31:0] mask);
    value = 0;
    mask = '1;
    if (block == 0) begin
      case (register)
        TOP_ID: value = 32'h4143_4C00;
        TOP_STATUS: begin
          value = {29'h0, sb_epoch[0], sb_swap_refused, 1'b0};
          if (epoch_pending)
            mask = 32'hFFFF_FFF8;
          if (swap_uncertain)
            mask[1] = 1'b0;
        end
        TOP_SCRATCH: value = sb_scratch;
        default: value = 0;
      endcase
    end else if (block == 1) begin
      if (register == FE_STATUS) begin
        value = {30'h0, sb_epoch[0], sb_boundary_refused};
        if (epoch_pending)
          mask[1] = 1'b0;
      end else if (register == FE_LOOKUPS) begin
        value = sb_lookups;
        if (key_mode != 0 || keys_in_flight() > 0)
          mask = 0;
      end else if (register == FE_FRAGMENTS) begin
        value = sb_fragments;
        if (key_mode != 0 || keys_in_flight() > 0)
          mask = 0;
      end else if (register >= FE_BOUNDARY0 && register < FE_BOUNDARY0 + 60)
        value = sb_boundary[0][register - FE_BOUNDARY0];
      else if (register >= FE_BOUNDARY1 && register < FE_BOUNDARY1 + 60)
        value = sb_boundary[1][register - FE_BOUNDARY1];
    end else if (block >= 2 && block <= 5) begin
      int s;
      bit job;
      s = block - 2;
      job = job_commit[s] || job_replace[s] || (epoch_pending && registered[s] >= 0);
      case (register)
        SL_STATUS: begin
          value = {25'h0, sb_epoch[0], 1'(registered[s] >= 0), 1'(job_commit[s]), 1'b0, sb_direct_refused[s],
                   sb_stage_refused[s], 1'(busy_of(s))};
          if (job)
            mask = 32'hFFFF_FF8E;
          if (epoch_pending)
            mask[6] = 1'b0;
        end
        SL_ENABLE_LO: value = sb_enable[1][s][31:0];
        SL_ENABLE_HI: value = sb_enable[1][s][63:32];
        SL_HOLD_LO, SL_HOLD_HI: begin
          value = 0;
          if (job_commit[s] && job_hold[s] && (job_rule[s] >= 32) == (register == SL_HOLD_HI))
            mask[job_rule[s] % 32] = 1'b0;
        end
        SL_STAGE_PROTO: value = sb_stage[s].proto;
        SL_STAGE_PORT: value = sb_stage[s].port;
        SL_STAGE_PRIORITY: value = sb_stage[s].precedence;
        SL_DIRECT_ENTRY: value = sb_direct_entry[s];
        SL_DIRECT_DATA_LO: value = sb_direct_lo[s];
        SL_BANK_MAP_LO: begin
          for (int b = 0; b < 8; b++)
            value[4 * b +: 4] = sb_map[0][s][b];
          if (job)
            mask = 0;
        end
        SL_BANK_MAP_HI: begin
          for (int b = 0; b < 3; b++)
            value[4 * b +: 4] = sb_map[0][s][8 + b];
          if (job)
            mask = 0;
        end
        default: begin
          if (register >= SL_STAGE_CHUNK && register < SL_STAGE_CHUNK + 8)
            value = sb_stage[s].chunk[register - SL_STAGE_CHUNK];
          else if (register >= SL_PRIORITY && register < SL_PRIORITY + 16) begin
            for (int j = 0; j < 4; j++) begin
              int r;
              r = 4 * (register - SL_PRIORITY) + j;
              value[8 * j +: 8] = sb_priority[0][s][r];
              if (job_commit[s] && job_rule[s] == r)
                mask[8 * j +: 8] = 0;
            end
          end
        end
      endcase
    end
  endfunction

  // Applies a write to the scoreboard in issue order; lookup-visible changes open a change.
  function automatic void sb_write(int block, int register, bit [31:0] data);
    if (block == 0) begin
      if (register == TOP_STATUS && data[1])
        sb_swap_refused = 0;
      else if (register == TOP_SCRATCH)
        sb_scratch = data;
      else if (register == TOP_EPOCH_SWAP) begin
        bit ready;
        ready = !epoch_pending;
        for (int s = 0; s < slice_count; s++)
          ready &= bank_of(0, s, 9 + data[0]) >= 0 && !job_commit[s];
        if (ready && data[0] != sb_epoch[0]) begin
          open_change();
          epoch_pending = 1;
          sb_epoch[1] = data[0];
        end else if (ready)
          swap_uncertain = 1;
        else
          sb_swap_refused = 1;
      end
    end else if (block == 1) begin
      if (register == FE_STATUS && data[0])
        sb_boundary_refused = 0;
      else if (register == FE_LOOKUPS)
        sb_lookups = 0;
      else if (register == FE_FRAGMENTS)
        sb_fragments = 0;
      else if (register >= FE_BOUNDARY0 && register < FE_BOUNDARY0 + 60) begin
        if (sb_epoch[0] == 0 || epoch_pending)
          sb_boundary_refused = 1;
        else
          sb_boundary[0][register - FE_BOUNDARY0] = data[15:0];
      end else if (register >= FE_BOUNDARY1 && register < FE_BOUNDARY1 + 60) begin
        if (sb_epoch[0] == 1 || epoch_pending)
          sb_boundary_refused = 1;
        else
          sb_boundary[1][register - FE_BOUNDARY1] = data[15:0];
      end
    end else if (block >= 2 && block <= 5) begin
      int s;
      s = block - 2;
      if (register == SL_STATUS) begin
        if (data[1])
          sb_stage_refused[s] = 0;
        if (data[2])
          sb_direct_refused[s] = 0;
      end else if (register == SL_ENABLE_LO || register == SL_ENABLE_HI) begin
        open_change();
        if (register == SL_ENABLE_LO)
          sb_enable[1][s][31:0] = data;
        else
          sb_enable[1][s][63:32] = data;
        enable_pending[s] = 1;
      end else if (register >= SL_STAGE_CHUNK && register <= SL_STAGE_PRIORITY) begin
        if (busy_of(s))
          sb_stage_refused[s] = 1;
        else if (register < SL_STAGE_PROTO)
          sb_stage[s].chunk[register - SL_STAGE_CHUNK] = data[15:0];
        else if (register == SL_STAGE_PROTO)
          sb_stage[s].proto = data[15:0];
        else if (register == SL_STAGE_PORT)
          sb_stage[s].port = data[16:0] & 17'h13F3F;
        else if (register == SL_STAGE_PRIORITY)
          sb_stage[s].precedence = data[7:0];
      end else if (register == SL_COMMIT) begin
        if (!busy_of(s)) begin
          open_change();
          job_commit[s] = 1;
          job_rule[s] = data[5:0];
          job_mask[s] = data[25:16];
          job_stage[s] = sb_stage[s];
          job_hold[s] = $countones(data[25:16]) >= 2;
        end
      end else if (register == SL_DIRECT_ENTRY || register == SL_DIRECT_DATA_LO || register == SL_DIRECT_DATA_HI) begin
        if (busy_of(s))
          sb_direct_refused[s] = 1;
        else if (register == SL_DIRECT_ENTRY)
          sb_direct_entry[s] = data[7:0];
        else if (register == SL_DIRECT_DATA_LO)
          sb_direct_lo[s] = data;
        else begin
          int spare;
          spare = spare_of(0, s);
          sb_value[s][spare][sb_direct_entry[s]] = {data, sb_direct_lo[s]};
          sb_known[s][spare][sb_direct_entry[s]] = '1;
          sb_direct_entry[s] = sb_direct_entry[s] + 1;
        end
      end else if (register == SL_PORT_REGISTER) begin
        if (data[0]) begin
          if (busy_of(s))
            sb_direct_refused[s] = 1;
          else begin
            int spare;
            spare = spare_of(0, s);
            registered[s] = 1 - sb_epoch[0];
            sb_map[0][s][spare] = 9 + registered[s];
            sb_map[1][s][spare] = 9 + registered[s];
          end
        end else if (registered[s] >= 0 && !epoch_pending) begin
          int bank;
          bank = bank_of(0, s, 9 + registered[s]);
          sb_map[0][s][bank] = IDLE;
          sb_map[1][s][bank] = IDLE;
          registered[s] = -1;
        end else
          sb_direct_refused[s] = 1;
      end else if (register == SL_TABLE_REPLACE) begin
        if (busy_of(s))
          sb_direct_refused[s] = 1;
        else if (data[3:0] <= 8) begin
          int spare;
          int bank;
          open_change();
          job_replace[s] = 1;
          spare = spare_of(0, s);
          bank = bank_of(0, s, data[3:0]);
          sb_map[1][s][spare] = data[3:0];
          sb_map[1][s][bank] = IDLE;
        end else
          sb_direct_refused[s] = 1;
      end
    end
  endfunction

  // RING ACCESS SERVER
  // Every scoreboard update runs in this one process, so that Verilator inlines the large functions once.
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_FINISH_SLICE = 2;
  localparam int REQUEST_FINISH_EPOCH = 3;
  localparam int REQUEST_SETTLE = 4;
  localparam int REQUEST_RESET = 5;

  typedef struct packed {
    int kind;
    int block;
    int register;
    bit [31:0] data;
    bit [15:0] hop;
  } request_t;

  request_t requests [$];

  // A round trip with both toggles one edge late takes over four ring cycles, so packets at full
  // rate would pile up and end NO_TIME. With jitter on, the server leaves two idle cycles after
  // each of its packets.
  function automatic void request_gap();
    if (sync_jitter != 0)
      ring_gap(2);
  endfunction
  event request_event;
  event served_event;
  int unsigned tickets_issued = 0;
  int unsigned tickets_served = 0;
  int ticket_packet [1024];

  initial begin
    forever begin
      request_t request;
      int p;
      while (requests.size() == 0)
        @(request_event);
      request = requests.pop_front();
      p = 0;
      case (request.kind)
        REQUEST_WRITE: begin
          p = packet_new({2'b10, 6'h0, request.hop[7:0]}, address_of(request.block, request.register),
                         request.data[31:16], request.data[15:0], 4);
          pk_allowed[p] = (request.block > 5) ? 4'b0100 : 4'b0001;
          if (request.hop == 0)
            sb_write(request.block, request.register, request.data);
          packet_queue(p);
          request_gap();
        end
        REQUEST_READ: begin
          bit [31:0] value;
          bit [31:0] mask;
          p = packet_new(16'h4000, address_of(request.block, request.register), 16'hFFFF, 16'hFFFF, 4);
          pk_allowed[p] = (request.block > 5) ? 4'b0100 : 4'b0001;
          sb_read(request.block, request.register, value, mask);
          pk_expect[p] = value;
          pk_expect_mask[p] = mask;
          packet_queue(p);
          request_gap();
        end
        REQUEST_FINISH_SLICE:
          finish_slice(request.block);
        REQUEST_FINISH_EPOCH:
          finish_epoch();
        REQUEST_SETTLE: begin
          for (int s = 0; s < slice_count; s++)
            if (enable_pending[s] && !job_commit[s] && !job_replace[s])
              finish_slice(s);
          close_change();
        end
        REQUEST_RESET:
          sb_reset_core();
        default: ;
      endcase
      ticket_packet[(tickets_served + 1) % 1024] = p;
      sb_version++;
      tickets_served++;
      -> served_event;
    end
  end

  task automatic serve(int kind, int block, int register, bit [31:0] data, bit [15:0] hop, output int p);
    request_t request;
    int unsigned ticket;
    request.kind = kind;
    request.block = block;
    request.register = register;
    request.data = data;
    request.hop = hop;
    requests.push_back(request);
    tickets_issued++;
    ticket = tickets_issued;
    -> request_event;
    // A picosecond per request keeps long request sequences out of one simulation step.
    #0.001;
    while (tickets_served < ticket)
      @(served_event);
    p = ticket_packet[ticket % 1024];
  endtask

  task automatic send_write(int block, int register, bit [31:0] data, output int p, input bit [15:0] hop = 0);
    serve(REQUEST_WRITE, block, register, data, hop, p);
  endtask

  task automatic send_read(int block, int register, output int p);
    serve(REQUEST_READ, block, register, 0, 0, p);
  endtask

  task automatic write_reg(int block, int register, bit [31:0] data);
    int p;
    serve(REQUEST_WRITE, block, register, data, 0, p);
  endtask

  task automatic read_expect(int block, int register);
    int p;
    serve(REQUEST_READ, block, register, 0, 0, p);
  endtask

  task automatic read_reg(int block, int register, output bit [31:0] data);
    int p;
    bit seen;
    serve(REQUEST_READ, block, register, 0, 0, p);
    ring_wait(p, seen);
    if (!seen)
      fail($sformatf("ring read %02h:%02h got no response", block, register));
    data = pk_data[p];
  endtask

  task automatic check_reg(int block, int register, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    read_reg(block, register, data);
    if (((data ^ value) & mask) != 0)
      fail($sformatf("register %02h:%02h reads %h, expected %h (mask %h)", block, register, data, value, mask));
  endtask

  task automatic wait_write(int block, int register, bit [31:0] data);
    int p;
    bit seen;
    serve(REQUEST_WRITE, block, register, data, 0, p);
    ring_wait(p, seen);
    if (!seen)
      fail($sformatf("ring write %02h:%02h got no response", block, register));
  endtask

  task automatic settle();
    int p;
    // Changes that are not tied to a reserved slot take effect before the response returns.
    repeat (40)
      @(posedge clk);
    serve(REQUEST_SETTLE, 0, 0, 0, 0, p);
  endtask

  task automatic wait_slice(int s);
    bit [31:0] data;
    int polls;
    int p;
    polls = 0;
    do begin
      read_reg(2 + s, SL_STATUS, data);
      polls++;
    end while (data[0] && polls < 2000);
    if (data[0])
      fail($sformatf("slice %0d stays busy", s));
    repeat (2)
      @(posedge clk);
    serve(REQUEST_FINISH_SLICE, s, 0, 0, 0, p);
  endtask

  task automatic wait_all();
    bit [31:0] data;
    int polls;
    int p;
    polls = 0;
    do begin
      read_reg(0, TOP_STATUS, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail("epoch swap stays pending");
    for (int s = 0; s < 4; s++) begin
      polls = 0;
      do begin
        read_reg(2 + s, SL_STATUS, data);
        polls++;
      end while (data[0] && polls < 2000);
      if (data[0])
        fail($sformatf("slice %0d stays busy", s));
    end
    repeat (2)
      @(posedge clk);
    serve(REQUEST_FINISH_EPOCH, 0, 0, 0, 0, p);
    for (int s = 0; s < 4; s++)
      serve(REQUEST_FINISH_SLICE, s, 0, 0, 0, p);
    settle();
  endtask

  //==========================================================================
  // CONFIGURATION HELPERS
  //==========================================================================

  function automatic rule_t rule_any(int precedence);
    rule_t rule;
    rule = '0;
    rule.port = 17'h10000;
    rule.precedence = 8'(precedence);
    return rule;
  endfunction

  function automatic rule_t rule_byte(rule_t rule, int chunk, int value, int mask = 8'hFF);
    rule_t changed;
    changed = rule;
    changed.chunk[chunk] = {8'(mask), 8'(value)};
    return changed;
  endfunction

  function automatic rule_t rule_ports(rule_t rule, int low, int high, bit any = 0);
    rule_t changed;
    changed = rule;
    changed.port = {any, 2'b00, 6'(high), 2'b00, 6'(low)};
    return changed;
  endfunction

  task automatic stage_rule(int s, rule_t rule);
    for (int k = 0; k < 8; k++)
      write_reg(2 + s, SL_STAGE_CHUNK + k, rule.chunk[k]);
    write_reg(2 + s, SL_STAGE_PROTO, rule.proto);
    write_reg(2 + s, SL_STAGE_PORT, rule.port);
    write_reg(2 + s, SL_STAGE_PRIORITY, rule.precedence);
  endtask

  task automatic commit(int s, int rule_index, bit [9:0] mask);
    write_reg(2 + s, SL_COMMIT, {6'h0, mask, 10'h0, 6'(rule_index)});
  endtask

  task automatic program_rule(int s, int rule_index, rule_t rule, bit [9:0] mask = 10'h3FF);
    stage_rule(s, rule);
    commit(s, rule_index, mask);
  endtask

  task automatic set_enable(int s, bit [63:0] enable);
    write_reg(2 + s, SL_ENABLE_LO, enable[31:0]);
    write_reg(2 + s, SL_ENABLE_HI, enable[63:32]);
  endtask

  function automatic bit [111:0] make_key(bit [31:0] source, bit [31:0] destination, bit [15:0] port, bit [7:0] proto,
                                          bit fragment = 0);
    return {source, destination, port, proto, fragment, 23'h0};
  endfunction

  function automatic void pool_add(bit [111:0] key, bit [111:0] random_bits = '0);
    pool_key.push_back(key);
    pool_random.push_back(random_bits | 112'h7F_FFFF);
  endfunction

  function automatic void list_add(bit [111:0] key);
    if (key_list_tail - key_list_head >= LIST_MAX)
      fail("bench: key list overflow");
    key_list[key_list_tail % LIST_MAX] = key;
    key_list_tail++;
  endfunction

  task automatic clk_wait(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic traffic(int mode, int rate = 50);
    key_mode = mode;
    key_rate = rate;
  endtask

  task automatic drain_keys();
    key_mode = 0;
    clk_wait(4);
    while (keys_in_flight() > 0)
      @(posedge clk);
    clk_wait(2);
  endtask

  // RESETS
  // Each reset has its own driver process, so two resets can overlap without fork.
  int core_reset_length = 32;
  int ring_reset_length = 8;
  bit core_reset_active = 0;
  bit ring_reset_active = 0;
  realtime core_rise_time = 0.0;

  initial begin
    forever begin
      while (!core_reset_active)
        @(core_reset_active);
      rst_n = 1'b0;
      clk_wait(core_reset_length);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      core_rise_time = $realtime;
      core_reset_active = 0;
    end
  end

  initial begin
    forever begin
      while (!ring_reset_active)
        @(ring_reset_active);
      ring_rst_n = 1'b0;
      repeat (ring_reset_length)
        @(posedge ring_clk);
      #(RING_PERIOD * 0.4);
      ring_rst_n = 1'b1;
      ring_reset_active = 0;
    end
  end

  task automatic core_reset_start(int cycles);
    int p;
    serve(REQUEST_RESET, 0, 0, 0, 0, p);
    core_reset_length = cycles;
    core_reset_active = 1;
    reset_count++;
    #0.001;
  endtask

  task automatic core_reset_wait();
    while (core_reset_active)
      @(core_reset_active);
  endtask

  task automatic ring_reset_start(int cycles);
    ring_reset_length = cycles;
    ring_reset_active = 1;
    #0.001;
  endtask

  task automatic ring_reset_wait();
    while (ring_reset_active)
      @(ring_reset_active);
  endtask

  // Edges at chosen instants for the sweeps. The caller waits for the fall.
  task automatic core_reset_until(realtime rise);
    int p;
    serve(REQUEST_RESET, 0, 0, 0, 0, p);
    rst_n = 1'b0;
    reset_count++;
    #(rise - $realtime);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic ring_reset_until(realtime rise);
    ring_rst_n = 1'b0;
    #(rise - $realtime);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_start(cycles);
    core_reset_wait();
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_start(cycles);
    ring_reset_wait();
  endtask

  task automatic start_up();
    int probe;
    // Both resets at their minimum lengths, asserted together from the first instant.
    core_reset_length = 32;
    ring_reset_length = 8;
    core_reset_active = 1;
    ring_reset_active = 1;
    ring_reset_wait();
    probe = packet_new(16'h4000, address_of(0, TOP_ID), 16'h0, 16'h0, 4);
    packet_queue(probe);
    ring_gap(1);
    core_reset_wait();
    clk_wait(8);
    ring_idle();
    if (pk_seen[probe] != 0)
      fail("ring packet in the first cycle after the ring reset was forwarded");
  endtask

  //==========================================================================
  // TESTS
  //==========================================================================

  task automatic check_slice_registers(int s);
    read_expect(2 + s, SL_STATUS);
    read_expect(2 + s, SL_ENABLE_LO);
    read_expect(2 + s, SL_ENABLE_HI);
    read_expect(2 + s, SL_HOLD_LO);
    read_expect(2 + s, SL_HOLD_HI);
    read_expect(2 + s, SL_BANK_MAP_LO);
    read_expect(2 + s, SL_BANK_MAP_HI);
    for (int i = 0; i < 16; i++)
      read_expect(2 + s, SL_PRIORITY + i);
    ring_idle();
  endtask

  task automatic wait_round(int slices);
    for (int s = 0; s < 4; s++)
      if (slices[s])
        wait_slice(s);
  endtask

  // WORKLOAD
  task automatic test_workload();
    bit [63:0] config_line [0:8191];
    int line;
    int kind;
    longint count0;
    longint cycle0;
    realtime time0;
    real mlps;
    bit [31:0] data;
    for (int i = 0; i < 8192; i++)
      config_line[i] = {8'hFF, 56'h0};
    for (int i = 0; i < 8192; i++)
      key_file[i] = '1;
    $readmemh("tests/cases/workload_config.hex", config_line);
    $readmemh("tests/cases/workload_keys.hex", key_file);
    $readmemh("tests/cases/workload_results.hex", result_file);
    key_file_count = 0;
    while (key_file_count < 8192 && key_file[key_file_count] != '1)
      key_file_count++;
    if (key_file_count < 1000 || config_line[0][63:56] != 1) begin
      fail($sformatf("workload vectors missing (%0d keys)", key_file_count));
      return;
    end

    // program
    line = 0;
    kind = config_line[0][63:56];
    while (kind != 4 && kind != 15 && line < 8191) begin
      bit [7:0] block;
      bit [7:0] register;
      block = config_line[line][55:48];
      register = config_line[line][47:40];
      if (kind == 1)
        write_reg(block, register, config_line[line][31:0]);
      else if (kind == 2) begin
        if (block == 0)
          wait_all();
        else
          wait_slice(block - 2);
      end else
        fail($sformatf("workload configuration line %0d has kind %0d", line, kind));
      line++;
      kind = config_line[line][63:56];
    end
    ring_idle();
    settle();
    $display("workload: %0d configuration lines, %0d ring packets, programmed at %0t ns", line, packet_count, $realtime);

    // sustained traffic
    key_file_mode = 1;
    key_file_index = 0;
    key_file_passes = 2;
    accepted_count = 0;
    traffic(1);
    while (accepted_count < 512)
      @(posedge clk);
    @(negedge clk);
    while (key_ready !== 1'b0)
      @(negedge clk);
    count0 = accepted_count;
    cycle0 = cycle;
    time0 = $realtime;
    clk_wait(16 * 700);
    mlps = real'(accepted_count - count0) / ($realtime - time0) * 1000.0;
    $display("steady window: %0d lookups in %0d cycles, %0.1f ns", accepted_count - count0, cycle - cycle0,
             $realtime - time0);
    if (accepted_count - count0 < 10000)
      fail("steady window holds fewer than 10,000 lookups");
    $display("FIGURE lookup_mlps %0.2f", mlps);
    while (key_file_index < key_file_count * key_file_passes)
      @(posedge clk);
    drain_keys();
    key_file_mode = 0;
    $display("FIGURE latency_cycles %0d", measured_latency);
    if (measured_latency != LATENCY)
      fail($sformatf("latency %0d cycles, specified %0d", measured_latency, LATENCY));
    if (file_results_checked != key_file_count * key_file_passes)
      fail($sformatf("%0d of %0d workload results checked", file_results_checked, key_file_count * key_file_passes));

    // counters and state after traffic
    check_reg(1, FE_LOOKUPS, sb_lookups);
    check_reg(1, FE_FRAGMENTS, sb_fragments);
    if (sb_lookups != 32'(key_file_count * key_file_passes))
      fail("bench: lookup count");
    line++;
    kind = config_line[line][63:56];
    while (kind == 3 && line < 8191) begin
      check_reg(config_line[line][55:48], config_line[line][47:40], config_line[line][31:0]);
      line++;
      kind = config_line[line][63:56];
    end
    if (kind != 15)
      fail($sformatf("workload configuration ends with kind %0d", kind));
  endtask

  // COMMITS UNDER TRAFFIC
  task automatic test_commit();
    rule_t r17;
    rule_t r40;
    rule_t r3;
    rule_t r63;
    rule_t r5;
    rule_t r6;
    rule_t held_old [4];
    rule_t held_new [4];
    int held_rule [4];
    drain_keys();
    held_rule = '{0, 44, 9, 58};
    for (int s = 1; s < 4; s++) begin
      held_old[s] = rule_any(3);
      held_old[s] = rule_byte(held_old[s], 0, 8'h0B);
      held_old[s] = rule_byte(held_old[s], 1, 8'h40 + s);
      held_old[s] = rule_byte(held_old[s], 4, 8'hC0);
      held_old[s] = rule_byte(held_old[s], 5, 8'hA8);
      held_new[s] = rule_byte(held_old[s], 0, 8'h0C);
      held_new[s] = rule_byte(held_new[s], 5, 8'hA9);
      held_new[s].precedence = 2;
    end
    r17 = rule_any(5);
    r17 = rule_byte(r17, 4, 10);
    r17.proto = 16'hFF06;
    r17 = rule_ports(r17, 60, 60);
    r40 = rule_any(100);
    r3 = rule_any(5);
    r3 = rule_byte(r3, 4, 10);
    r63 = rule_any(5);
    r63 = rule_byte(r63, 4, 10);
    r63 = rule_byte(r63, 5, 1);
    r5 = rule_any(7);
    r5 = rule_byte(r5, 0, 8'h0B);
    r5 = rule_byte(r5, 4, 8'hC0);
    r5 = rule_byte(r5, 5, 8'hA8);
    r6 = rule_any(7);
    r6 = rule_byte(r6, 0, 8'h0B);

    // setup
    program_rule(0, 17, r17);
    program_rule(1, 40, r40);
    program_rule(2, 3, r3);
    program_rule(3, 63, r63);
    wait_round(4'hF);
    program_rule(0, 5, r5);
    wait_slice(0);
    program_rule(0, 6, r6);
    wait_slice(0);
    for (int s = 1; s < 4; s++)
      program_rule(s, held_rule[s], held_old[s]);
    wait_round(4'hE);
    set_enable(0, (64'h1 << 17) | (64'h1 << 5) | (64'h1 << 6));
    set_enable(1, 64'h1 << 40);
    set_enable(2, 64'h1 << 3);
    set_enable(3, 64'h1 << 63);
    ring_idle();
    settle();
    pool_add(make_key(32'h0, 32'h0A01_0000, 0, 6), {32'hFFFF_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0A02_0000, 0, 6), {32'hFFFF_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0A00_0000, 0, 17), {32'hFFFF_FFFF, 32'h00FF_FFFF, 16'hFFFF, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0B00_0000, 32'hC0A8_0000, 0, 0), {32'h00FF_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h0C00_0000, 32'hC0A9_0000, 0, 0), {32'h00FF_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h0C00_0000, 32'hC0A8_0000, 0, 0), {32'h00FF_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h0B00_0000, 32'hC0A9_0000, 0, 0), {32'h00FF_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    traffic(1);
    clk_wait(200);

    // one-table commit: rule 17 narrowed in chunk 5, new precedence rides with the swap
    r17.precedence = 4;
    r17 = rule_byte(r17, 5, 1);
    program_rule(0, 17, r17, 10'h020);
    check_reg(2, SL_STATUS, 32'h11, 32'h11);
    check_reg(2, SL_HOLD_LO, 0);
    wait_slice(0);
    check_slice_registers(0);

    // two-table commit, with rule 5 disabled while it is held
    r5.precedence = 6;
    r5 = rule_byte(r5, 0, 8'h0C);
    r5 = rule_byte(r5, 5, 8'hA9);
    program_rule(0, 5, r5, 10'h021);
    check_reg(2, SL_HOLD_LO, 32'h20);
    check_reg(2, SL_STATUS, 32'h11, 32'h11);
    clk_wait(600);
    set_enable(0, (64'h1 << 17) | (64'h1 << 6));
    check_reg(2, SL_ENABLE_LO, (32'h1 << 17) | (32'h1 << 6));
    check_reg(2, SL_HOLD_LO, 32'h20);
    wait_slice(0);
    check_reg(2, SL_ENABLE_LO, (32'h1 << 17) | (32'h1 << 6));
    check_slice_registers(0);

    // two-table commit back, with rule 5 enabled while it is held
    r5.precedence = 7;
    r5 = rule_byte(r5, 0, 8'h0B);
    r5 = rule_byte(r5, 5, 8'hA8);
    program_rule(0, 5, r5, 10'h021);
    clk_wait(600);
    set_enable(0, (64'h1 << 17) | (64'h1 << 5) | (64'h1 << 6));
    check_reg(2, SL_HOLD_LO, 32'h20);
    wait_slice(0);
    check_slice_registers(0);

    // precedence alone: rule 17 falls behind the tie of slices 2 and 3
    r17.precedence = 6;
    program_rule(0, 17, r17, 10'h000);
    wait_slice(0);
    check_slice_registers(0);

    // port table alone, with its copy-back
    r17 = rule_ports(r17, 0, 59);
    program_rule(0, 17, r17, 10'h200);
    check_reg(2, SL_HOLD_LO, 0);
    wait_slice(0);
    check_slice_registers(0);

    // port table back, then protocol and chunk 4 together on rule 63 of slice 3
    r17 = rule_ports(r17, 60, 60);
    program_rule(0, 17, r17, 10'h200);
    wait_slice(0);
    r63.proto = 16'hFF11;
    r63 = rule_byte(r63, 4, 10, 8'hFE);
    program_rule(3, 63, r63, 10'h110);
    wait_slice(3);
    check_slice_registers(3);
    clk_wait(300);

    // two-table commit held under traffic in slices 1 to 3
    // Chunk 0 swaps first, so the key 0C/A8 would meet the new chunk 0 and the old chunk 5 without hold.
    for (int s = 1; s < 4; s++) begin
      int rule_index;
      rule_index = held_rule[s];
      pool_key.delete();
      pool_random.delete();
      for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++)
          pool_add(make_key({8'h0B + 8'(a), 8'h40 + 8'(s), 16'h0}, {8'hC0, 8'hA8 + 8'(b), 16'h0}, 0, 0),
                   {32'h0000_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
      pool_add(make_key({8'h0C, 8'h40 + 8'(s), 16'h0}, {8'hC0, 8'hA8, 16'h0}, 0, 0),
               {32'h0000_FFFF, 32'h0000_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
      traffic(2, 50);
      set_enable(s, sb_enable[1][s] | (64'h1 << rule_index));
      ring_idle();
      settle();
      clk_wait(200);
      program_rule(s, rule_index, held_new[s], 10'h021);
      check_reg(2 + s, (rule_index >= 32) ? SL_HOLD_HI : SL_HOLD_LO, 32'h1 << (rule_index % 32));
      check_reg(2 + s, SL_STATUS, 32'h11, 32'h11);
      wait_slice(s);
      check_reg(2 + s, (rule_index >= 32) ? SL_HOLD_HI : SL_HOLD_LO, 0);
      check_slice_registers(s);
      clk_wait(200);
    end
    port_commits_every_bank();
  endtask

  // PORT COMMITS FROM EVERY SPARE BANK
  // A one-table commit leaves the spare where that table was, so the spare is moved through B0 to B9,
  // and a port commit from each place keeps the new port table in that bank until its copy-back.
  // Every port has index 60 before the first boundary change, so rule 50 never matches and a lookup
  // that skipped the port table would return it ahead of rule 51.
  task automatic port_commits_every_bank();
    rule_t narrow;
    rule_t fallback;
    drain_keys();
    fallback = rule_any(2);
    fallback = rule_byte(fallback, 2, 8'hE7);
    narrow = rule_any(1);
    narrow = rule_byte(narrow, 2, 8'hE7);
    narrow = rule_ports(narrow, 0, 29);
    for (int s = 0; s < 4; s++)
      program_rule(s, 51, fallback);
    wait_round(4'hF);
    for (int s = 0; s < 4; s++)
      program_rule(s, 50, narrow);
    wait_round(4'hF);
    for (int s = 0; s < 4; s++)
      set_enable(s, sb_enable[1][s] | (64'h3 << 50));
    ring_idle();
    settle();
    pool_key.delete();
    pool_random.delete();
    pool_add(make_key(32'h0000_E700, 32'h0, 0, 0), {32'hFFFF_00FF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});

    for (int bank = 0; bank < 10; bank++) begin
      bit [3:0] moved;

      // spare to this bank, with no keys so that the copy takes every cycle
      drain_keys();
      moved = 0;
      for (int s = 0; s < 4; s++)
        if (spare_of(0, s) != bank) begin
          commit(s, 50, 10'h1 << sb_map[0][s][bank]);
          moved[s] = 1;
        end
      wait_round(moved);
      for (int s = 0; s < 4; s++) begin
        read_expect(2 + s, SL_BANK_MAP_LO);
        read_expect(2 + s, SL_BANK_MAP_HI);
        if (spare_of(0, s) != bank)
          fail($sformatf("bench: the spare of slice %0d is not B%0d", s, bank));
      end

      // port commit under traffic, alternating between two ranges that leave out index 60
      narrow = rule_ports(narrow, (bank % 2) ? 0 : 30, (bank % 2) ? 29 : 59);
      traffic(2, 60);
      for (int s = 0; s < 4; s++) begin
        write_reg(2 + s, SL_STAGE_PORT, narrow.port);
        commit(s, 50, 10'h200);
      end
      wait_round(4'hF);
    end
    drain_keys();
    for (int s = 0; s < 4; s++)
      check_slice_registers(s);
  endtask

  // REFUSALS WHILE BUSY, DIRECT WRITES, TABLE REPLACE, PORT ENTRY 63
  task automatic test_busy();
    rule_t r9;
    rule_t r40;
    rule_t r20;
    rule_t r21;
    rule_t r30;
    rule_t r10;
    drain_keys();
    r9 = rule_any(8'h21);
    r9 = rule_byte(r9, 0, 8'hC8);
    r10 = rule_any(8'h02);
    r10 = rule_byte(r10, 0, 8'h0B);
    r10 = rule_byte(r10, 1, 8'h00, 8'h80);
    r40 = rule_any(9);
    r20 = rule_any(3);
    r20 = rule_ports(r20, 58, 63);
    r21 = rule_any(8);
    r30 = rule_any(1);
    r30 = rule_byte(r30, 7, 8'h77);
    r30 = rule_ports(r30, 60, 60);

    // setup
    program_rule(2, 40, r40);
    program_rule(3, 20, r20);
    program_rule(0, 30, r30);
    program_rule(1, 10, r10);
    wait_round(4'hF);
    program_rule(3, 21, r21);
    wait_slice(3);
    set_enable(0, 64'h1 << 30);
    set_enable(1, 64'h1 << 10);
    set_enable(2, 64'h1 << 40);
    set_enable(3, (64'h1 << 20) | (64'h1 << 21));
    ring_idle();
    settle();
    pool_add(make_key(32'hC800_0000, 32'h0, 0, 0), {32'h00FF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h0B00_0000, 32'h0, 0, 0), {32'h00FF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h77, 0, 0, 1'b1), {32'h3FFF_FFFF, 32'hFFFF_FF00, 16'hFFFF, 8'hFF, 1'b0, 23'h0});
    pool_add(make_key(32'h0, 32'h77, 0, 0, 1'b0), {32'h3FFF_FFFF, 32'hFFFF_FF00, 16'hFFFF, 8'hFF, 1'b0, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 0, 6), {32'h3FFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 0, 17), {32'h3FFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 0, 0), {32'h3FFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    traffic(2, 60);
    clk_wait(100);

    // staging, direct writes and commits during a copy are refused
    write_reg(3, SL_DIRECT_ENTRY, 8'h33);
    write_reg(3, SL_DIRECT_DATA_LO, 32'h600D_600D);
    program_rule(1, 9, r9);
    check_reg(3, SL_STATUS, 32'h11, 32'h11);
    write_reg(3, SL_STAGE_CHUNK, 16'hFF0B);
    write_reg(3, SL_STAGE_PRIORITY, 8'h44);
    commit(1, 10, 10'h3FF);
    write_reg(3, SL_DIRECT_ENTRY, 8'h05);
    write_reg(3, SL_DIRECT_DATA_LO, 32'h1234_5678);
    write_reg(3, SL_DIRECT_DATA_HI, 32'h9ABC_DEF0);
    write_reg(3, SL_TABLE_REPLACE, 3);
    write_reg(3, SL_PORT_REGISTER, 1);
    set_enable(1, (64'h1 << 9) | (64'h1 << 10));
    check_reg(3, SL_STATUS, 32'h17, 32'h17);
    check_reg(3, SL_STAGE_CHUNK, 16'hFFC8);
    check_reg(3, SL_STAGE_PRIORITY, 8'h21);
    check_reg(3, SL_DIRECT_ENTRY, 8'h33);
    check_reg(3, SL_DIRECT_DATA_LO, 32'h600D_600D);
    check_reg(3, SL_HOLD_LO, 32'h200);
    wait_slice(1);
    check_slice_registers(1);
    if (sb_priority[0][1][10] != 8'h02 || job_commit[1])
      fail("bench: dropped commit reached the scoreboard");

    // W1C status bits, then staging works again
    check_reg(3, SL_STATUS, 32'h06);
    write_reg(3, SL_STATUS, 32'h2);
    check_reg(3, SL_STATUS, 32'h04);
    write_reg(3, SL_STATUS, 32'h4);
    check_reg(3, SL_STATUS, 32'h00);
    write_reg(3, SL_STAGE_CHUNK, 16'hFF0B);
    check_reg(3, SL_STAGE_CHUNK, 16'hFF0B);
    write_reg(3, SL_STAGE_CHUNK, 16'hFFC8);

    // bulk protocol table for slice 2 by direct writes, then TABLE_REPLACE
    write_reg(4, SL_DIRECT_ENTRY, 0);
    write_reg(4, SL_DIRECT_DATA_LO, 32'hFFFF_FFFF);
    for (int e = 0; e < 256; e++)
      write_reg(4, SL_DIRECT_DATA_HI, (e == 6 || e == 17) ? 32'h100 : 32'h0);
    check_reg(4, SL_DIRECT_ENTRY, 0);
    write_reg(4, SL_DIRECT_ENTRY, 250);
    for (int e = 0; e < 3; e++)
      write_reg(4, SL_DIRECT_DATA_HI, 32'h0);
    check_reg(4, SL_DIRECT_ENTRY, 253);
    traffic(1);
    write_reg(4, SL_TABLE_REPLACE, 8);
    wait_slice(2);
    check_slice_registers(2);
    clk_wait(400);

    // port entry 63: the spare holds the last port image, so chunk 0 of slice 3 reads it
    pool_add(make_key(32'h0, 32'h0, 0, 0), {32'h3FFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h3F00_0000, 32'h0, 0, 0), {32'h00FF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    pool_add(make_key(32'h3E00_0000, 32'h0, 0, 0), {32'h00FF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    write_reg(5, SL_TABLE_REPLACE, 0);
    wait_slice(3);
    check_slice_registers(3);
    clk_wait(600);

    // lookup and fragment counters
    drain_keys();
    write_reg(1, FE_LOOKUPS, 0);
    write_reg(1, FE_FRAGMENTS, 32'h1234);
    ring_idle();
    traffic(2, 70);
    clk_wait(500);
    drain_keys();
    if (sb_fragments == 0)
      fail("bench: no fragment key was sent");
    check_reg(1, FE_LOOKUPS, sb_lookups);
    check_reg(1, FE_FRAGMENTS, sb_fragments);
    traffic(2, 60);
    clk_wait(200);
    priority_selection();
  endtask

  // PRIORITY SELECTION IN EVERY SLICE
  // Chunk 0 picks a set of rules (a quad, a group or a wide set) and chunk 1 a pattern inside it. The
  // protocol picks one slice alone (1 to 4) or all four (0x40), so each slice's own winner shows.
  bit [63:0] load_word [64];
  int load_count = 0;
  bit [7:0] priority_codes [8] = '{8'h02, 8'h15, 8'h2B, 8'h4C, 8'hB3, 8'hD4, 8'hEA, 8'hFD};
  int priority_index [4][64];

  task automatic write_spare(int s, int first);
    write_reg(2 + s, SL_DIRECT_ENTRY, first);
    for (int i = 0; i < load_count; i++) begin
      if (load_word[i][31:0] != sb_direct_lo[s])
        write_reg(2 + s, SL_DIRECT_DATA_LO, load_word[i][31:0]);
      write_reg(2 + s, SL_DIRECT_DATA_HI, load_word[i][63:32]);
    end
    read_expect(2 + s, SL_DIRECT_ENTRY);
    read_expect(2 + s, SL_DIRECT_DATA_LO);
  endtask

  task automatic replace_tables(int table_index);
    for (int s = 0; s < 4; s++) begin
      write_spare(s, 0);
      write_reg(2 + s, SL_TABLE_REPLACE, table_index);
    end
    wait_round(4'hF);
  endtask

  // Priority commits with mask 0, rule by rule in all four slices
  // No key is in flight, so the scoreboard ends each commit at once. Six packets pass before the
  // next command to the same slice, which is well after the slot that applies the priority.
  task automatic program_priorities(bit invert);
    int p;
    drain_keys();
    for (int r = 0; r < 64; r++)
      for (int s = 0; s < 4; s++) begin
        int code;
        code = invert ? 7 - priority_index[s][r] : priority_index[s][r];
        write_reg(2 + s, SL_STAGE_PRIORITY, priority_codes[code]);
        commit(s, r, 10'h000);
        serve(REQUEST_FINISH_SLICE, s, 0, 0, 0, p);
      end
    ring_idle();
    for (int s = 0; s < 4; s++)
      check_slice_registers(s);
  endtask

  task automatic send_selection_keys();
    bit [7:0] modes [5] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h40};
    int count;
    int hits;
    key_list_head = 0;
    key_list_tail = 0;
    for (int m = 0; m < 5; m++) begin
      for (int q = 0; q < 16; q++)
        for (int n = 1; n < 16; n++)
          list_add(make_key({8'(q), 8'(n), 16'h0}, 32'h0, 16'd4000, modes[m]));
      for (int g = 0; g < 8; g++)
        for (int f = 16; f < 32; f++)
          list_add(make_key({8'(16 + g), 8'(f), 16'h0}, 32'h0, (f % 2) ? 16'd500 : 16'd4000, modes[m]));
      for (int a = 24; a < 36; a++)
        for (int b = 32; b < 41; b++)
          list_add(make_key({8'(a), 8'(b), 16'h0}, 32'h0, ((a + b) % 2) ? 16'd500 : 16'd4000, modes[m]));
    end
    count = results_checked;
    hits = results_hit;
    key_list_mode = 1;
    traffic(1);
    while (key_list_head != key_list_tail)
      @(posedge clk);
    drain_keys();
    key_list_mode = 0;
    // A few dense keys miss, when their random words share no rule with the port pattern.
    if (results_checked - count != int'(key_list_tail) || results_hit - hits < int'(key_list_tail) - 40)
      fail($sformatf("bench: %0d selection keys gave %0d results and %0d hits", key_list_tail,
                     results_checked - count, results_hit - hits));
  endtask

  task automatic priority_selection();
    bit [7:0] pattern_bytes [16] = '{8'h11, 8'h21, 8'h81, 8'h18, 8'h3C, 8'hC3, 8'h5A, 8'hA5,
                                     8'h0F, 8'hF0, 8'h96, 8'h69, 8'hFF, 8'h7E, 8'h24, 8'h42};
    bit [63:0] port_word;

    // rules off while the tables are loaded under traffic
    // Keys are drained first, because the four enable writes land at different times.
    drain_keys();
    for (int s = 0; s < 4; s++)
      set_enable(s, 0);
    ring_idle();
    settle();
    traffic(2, 60);

    // chunk 0: quads at entries 0 to 15, groups at 16 to 23, wide sets at 24 to 35
    load_count = 0;
    for (int q = 0; q < 16; q++)
      load_word[load_count++] = 64'hF << (4 * q);
    for (int g = 0; g < 8; g++)
      load_word[load_count++] = 64'hFF << (8 * g);
    load_word[load_count++] = '1;
    for (int i = 0; i < 7; i++)
      load_word[load_count++] = {random32(), random32()};
    load_word[load_count++] = 64'h00FF_00FF_00FF_00FF;
    load_word[load_count++] = 64'hFF00_FF00_FF00_FF00;
    load_word[load_count++] = 64'h0000_FFFF_0000_FFFF;
    load_word[load_count++] = 64'hFFFF_0000_FFFF_0000;
    replace_tables(0);

    // chunk 1: every nibble at 0 to 15, byte patterns at 16 to 31, dense words at 32 to 40
    load_count = 0;
    for (int n = 0; n < 16; n++)
      load_word[load_count++] = 64'(n) * 64'h1111_1111_1111_1111;
    for (int f = 0; f < 16; f++)
      load_word[load_count++] = {8{pattern_bytes[f]}};
    for (int i = 0; i < 8; i++)
      load_word[load_count++] = {random32(), random32()} | {random32(), random32()};
    load_word[load_count++] = '1;
    replace_tables(1);

    // chunks 2 to 7 match every rule at entry 0
    load_count = 1;
    load_word[0] = '1;
    for (int t = 2; t < 8; t++)
      replace_tables(t);

    // protocol entry 1 + s in slice s alone, 0x40 in all slices
    for (int s = 0; s < 4; s++) begin
      load_count = 4;
      for (int i = 0; i < 4; i++)
        load_word[i] = (i == s) ? '1 : '0;
      write_spare(s, 1);
      load_count = 1;
      load_word[0] = '1;
      write_spare(s, 8'h40);
      write_reg(2 + s, SL_TABLE_REPLACE, 8);
    end
    wait_round(4'hF);

    // port bank of epoch 1: index 59 below port 1000 takes a pattern, index 60 every rule
    write_reg(1, FE_BOUNDARY1 + 59, 1000);
    port_word = {random32(), random32()} | {random32(), random32()};
    for (int s = 0; s < 4; s++) begin
      load_count = 2;
      load_word[0] = port_word;
      load_word[1] = '1;
      write_spare(s, 59);
      write_reg(2 + s, SL_PORT_REGISTER, 1);
    end
    write_reg(0, TOP_EPOCH_SWAP, 1);
    wait_all();
    check_reg(0, TOP_STATUS, 32'h4);

    // priorities from eight codes, then every bit inverted, so each pair is compared both ways
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 64; r++)
        priority_index[s][r] = random_below(8);
    program_priorities(0);
    for (int s = 0; s < 4; s++)
      set_enable(s, '1);
    ring_idle();
    settle();
    send_selection_keys();
    program_priorities(1);
    send_selection_keys();
  endtask

  // BOUNDARY CHANGE AND EPOCH SWAPS
  rule_t epoch_rules [4];
  bit [5:0] epoch_low [4];
  bit [5:0] epoch_high [4];
  bit epoch_any [4];

  task automatic fill_port_table(int s);
    bit [31:0] last;
    write_reg(2 + s, SL_DIRECT_ENTRY, 0);
    write_reg(2 + s, SL_DIRECT_DATA_LO, 0);
    last = 0;
    for (int e = 0; e < 64; e++) begin
      bit [31:0] word;
      word = 0;
      for (int i = 0; i < 4; i++)
        if (i == s)
          word[1 + i] = (e == 63) ? epoch_any[i] : (epoch_any[i] || (e >= epoch_low[i] && e <= epoch_high[i]));
      if (word != last)
        write_reg(2 + s, SL_DIRECT_DATA_LO, word);
      last = word;
      write_reg(2 + s, SL_DIRECT_DATA_HI, 32'h0);
    end
  endtask

  task automatic epoch_change(int target);
    // boundaries of the idle set
    for (int i = 0; i < 60; i++) begin
      int value;
      value = (i < 58) ? 500 + 1000 * i + 37 * target : (i == 58) ? 65000 : 65535;
      if (i == 21)
        value = 500 + 1000 * 20 + 37 * target;
      write_reg(1, (target ? FE_BOUNDARY1 : FE_BOUNDARY0) + i, value);
    end
    check_reg(1, FE_STATUS, {30'h0, 1'(1 - target), 1'b0});

    // early swap: nothing registered
    write_reg(0, TOP_EPOCH_SWAP, target);
    check_reg(0, TOP_STATUS, {29'h0, 1'(1 - target), 2'b10});
    write_reg(0, TOP_STATUS, 32'h2);

    // slice 0 registers first; a commit, staging and direct writes inside the window are refused
    fill_port_table(0);
    write_reg(2, SL_PORT_REGISTER, 1);
    check_reg(2, SL_STATUS, {25'h0, 1'(1 - target), 1'b1, 4'h0, 1'b1});
    commit(0, 7, 10'h3FF);
    check_reg(2, SL_STATUS, {25'h0, 1'(1 - target), 1'b1, 4'h0, 1'b1});
    write_reg(2, SL_STAGE_CHUNK + 1, 16'hFF01);
    write_reg(2, SL_DIRECT_DATA_LO, 32'h0BAD_0BAD);
    check_reg(2, SL_STATUS, {25'h0, 1'(1 - target), 1'b1, 4'h3, 1'b1});
    read_expect(2, SL_BANK_MAP_LO);
    read_expect(2, SL_BANK_MAP_HI);
    write_reg(2, SL_STATUS, 32'h6);

    // early swap: slices 1 to 3 not registered
    write_reg(0, TOP_EPOCH_SWAP, target);
    check_reg(0, TOP_STATUS, {29'h0, 1'(1 - target), 2'b10});
    write_reg(0, TOP_STATUS, 32'h2);

    for (int s = 1; s < 4; s++) begin
      fill_port_table(s);
      write_reg(2 + s, SL_PORT_REGISTER, 1);
    end

    // each slice in turn unregistered: the swap is refused and the epoch stays
    for (int s = 0; s < 4; s++) begin
      write_reg(2 + s, SL_PORT_REGISTER, 0);
      check_reg(2 + s, SL_STATUS, {25'h0, 1'(1 - target), 6'h00});
      write_reg(0, TOP_EPOCH_SWAP, target);
      check_reg(0, TOP_STATUS, {29'h0, 1'(1 - target), 2'b10});
      write_reg(0, TOP_STATUS, 32'h2);
      write_reg(2 + s, SL_PORT_REGISTER, 1);
      check_reg(2 + s, SL_STATUS, {25'h0, 1'(1 - target), 6'h21});
    end

    // cancel and register again
    write_reg(5, SL_PORT_REGISTER, 0);
    check_reg(5, SL_STATUS, {25'h0, 1'(1 - target), 6'h00});
    read_expect(5, SL_BANK_MAP_LO);
    read_expect(5, SL_BANK_MAP_HI);
    write_reg(5, SL_PORT_REGISTER, 1);
    ring_idle();

    // swap, then a repeated one and one to the old epoch inside the copy-back
    // The second write lands in the pending window or in the copy-back, so only its refusal is open.
    write_reg(0, TOP_EPOCH_SWAP, target);
    write_reg(0, TOP_EPOCH_SWAP, target);
    swap_uncertain = 1;
    read_expect(0, TOP_STATUS);
    write_reg(0, TOP_STATUS, 32'h2);
    swap_uncertain = 0;
    ring_idle();
    repeat (120)
      @(posedge ring_clk);
    write_reg(0, TOP_EPOCH_SWAP, target);
    write_reg(0, TOP_EPOCH_SWAP, 1 - target);
    wait_all();
    check_reg(0, TOP_STATUS, {29'h0, 1'(target), 2'b10});
    write_reg(0, TOP_STATUS, 32'h2);
    check_reg(1, FE_STATUS, {30'h0, 1'(target), 1'b0});
    for (int s = 0; s < 4; s++)
      check_slice_registers(s);

    // boundary writes to the current set are refused, the idle set takes them
    write_reg(1, (target ? FE_BOUNDARY1 : FE_BOUNDARY0) + 3, 16'h7777);
    check_reg(1, FE_STATUS, {30'h0, 1'(target), 1'b1});
    check_reg(1, (target ? FE_BOUNDARY1 : FE_BOUNDARY0) + 3, 500 + 3000 + 37 * target);
    write_reg(1, FE_STATUS, 1);
    write_reg(1, (target ? FE_BOUNDARY0 : FE_BOUNDARY1) + 3, 16'h0123);
    check_reg(1, (target ? FE_BOUNDARY0 : FE_BOUNDARY1) + 3, 16'h0123);
    check_reg(1, FE_STATUS, {30'h0, 1'(target), 1'b0});
  endtask

  task automatic test_epoch();
    drain_keys();
    epoch_rules[0] = rule_any(10);
    epoch_rules[0] = rule_byte(epoch_rules[0], 4, 10);
    epoch_rules[1] = rule_any(4);
    epoch_rules[1] = rule_ports(epoch_rules[1], 60, 60);
    epoch_rules[2] = rule_any(6);
    epoch_rules[2].proto = 16'hFF11;
    epoch_rules[2] = rule_ports(epoch_rules[2], 60, 60);
    epoch_rules[3] = rule_any(200);
    for (int s = 0; s < 4; s++)
      program_rule(s, 1 + s, epoch_rules[s]);
    wait_round(4'hF);
    for (int s = 0; s < 4; s++)
      set_enable(s, 64'h1 << (1 + s));
    ring_idle();
    settle();

    // keys at the limits of the port range and at each boundary
    pool_add(make_key(32'h0, 32'h0A00_0000, 0, 17), {32'hFFFF_FFFF, 32'h00FF_FFFF, 16'h0000, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 16'hFFFF, 17), {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h0000, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 16'hFFFE, 6), {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h0000, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 0, 17), {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h01FF, 8'h00, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 16'd65000, 17), {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h0001, 8'h00, 1'b1, 23'h0});
    for (int i = 0; i < 6; i++)
      pool_add(make_key(32'h0, 32'h0, 0, 17), {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'h0000, 8'h00, 1'b1, 23'h0});
    traffic(1);
    clk_wait(100);

    // boundary set 0 belongs to the current epoch
    write_reg(1, FE_BOUNDARY0 + 5, 16'h1234);
    check_reg(1, FE_STATUS, 32'h1);
    check_reg(1, FE_BOUNDARY0 + 5, 0);
    write_reg(1, FE_STATUS, 1);
    check_reg(1, FE_STATUS, 32'h0);

    // epoch 1: rule 2 covers indices 10 to 21, rule 3 index 0 only
    epoch_low[0] = 0;
    epoch_high[0] = 0;
    epoch_any[0] = 1;
    epoch_low[1] = 10;
    epoch_high[1] = 21;
    epoch_any[1] = 0;
    epoch_low[2] = 0;
    epoch_high[2] = 0;
    epoch_any[2] = 0;
    epoch_low[3] = 0;
    epoch_high[3] = 0;
    epoch_any[3] = 1;
    epoch_change(1);
    for (int i = 0; i < 6; i++) begin
      pool_key[5 + i][47:32] = 16'(500 + 1000 * (i * 4) + ((i % 2) ? 37 : 36));
      pool_random[5 + i][47:32] = 0;
    end
    pool_key[5][47:32] = 16'd20537;
    pool_key[6][47:32] = 16'd20536;
    pool_key[7][47:32] = 16'd21537;
    clk_wait(600);

    // port table commit in epoch 1, then a commit of a chunk table on the same slice
    epoch_rules[1] = rule_ports(epoch_rules[1], 22, 40);
    program_rule(1, 2, epoch_rules[1], 10'h200);
    wait_slice(1);
    clk_wait(300);

    // back to epoch 0 with new port tables
    epoch_low[1] = 0;
    epoch_high[1] = 5;
    epoch_low[2] = 59;
    epoch_high[2] = 63;
    epoch_change(0);
    for (int i = 0; i < 6; i++)
      pool_key[5 + i][47:32] = 16'(500 + 1000 * (i * 10) + ((i % 2) ? 1 : 0));
    clk_wait(600);
  endtask

  // RING PROTOCOL AND REGISTER MAP
  task automatic test_ring();
    int p1;
    int p2;
    int p;
    bit seen;
    bit [15:0] response [4];

    traffic(2, 40);

    // model frames, cycle by cycle
    for (int i = 0; i < 256; i++)
      frame_line[i] = '1;
    $readmemh("tests/cases/ring_frames.hex", frame_line);
    frame_count = 0;
    while (frame_count < 256 && frame_line[frame_count] != '1)
      frame_count++;
    if (frame_count < 50)
      fail($sformatf("ring frame vectors missing (%0d lines)", frame_count));
    for (int i = 0; i < frame_count; i++) begin
      ring_entry_t entry;
      entry.valid = frame_line[i][36];
      entry.data = frame_line[i][35:20];
      entry.packet = -1;
      entry.word = i;
      send_push(entry);
    end
    ring_idle();
    sb_scratch = 32'hA5A5_0F0F;
    check_reg(0, TOP_SCRATCH, 32'hA5A5_0F0F);

    // reset values and the register map of every block
    check_reg(0, TOP_ID, 32'h4143_4C00);
    write_reg(0, TOP_ID, 32'h0);
    read_expect(0, TOP_ID);
    for (int a = 0; a < 256; a += 17)
      read_expect(0, a);
    read_expect(0, 8'h04);
    read_expect(0, 8'hFF);
    for (int a = 0; a < 256; a += 7)
      read_expect(1, a);
    for (int b = 2; b < 6; b++) begin
      for (int a = 0; a < 256; a += (b == 2) ? 1 : 13)
        read_expect(b, a);
    end
    ring_idle();

    // back-to-back writes and reads; enables of uncommitted rules are written, so lookups pause
    drain_keys();
    for (int i = 0; i < 40; i++) begin
      bit [31:0] value;
      value = random32();
      write_reg(0, TOP_SCRATCH, value);
      read_expect(0, TOP_SCRATCH);
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++) begin
        write_reg(2 + s, SL_STAGE_CHUNK + k, random32());
        read_expect(2 + s, SL_STAGE_CHUNK + k);
      end
      write_reg(2 + s, SL_STAGE_PROTO, 32'hFFFF_FFFF);
      write_reg(2 + s, SL_STAGE_PORT, 32'hFFFF_FFFF);
      write_reg(2 + s, SL_STAGE_PRIORITY, 32'hFFFF_FFFF);
      write_reg(2 + s, SL_DIRECT_ENTRY, 32'hFFFF_FFFF);
      write_reg(2 + s, SL_DIRECT_DATA_LO, 32'hFFFF_FFFF);
      for (int a = SL_STAGE_PROTO; a <= SL_DIRECT_DATA_LO; a++)
        read_expect(2 + s, a);
      write_reg(2 + s, SL_HOLD_LO, 32'hFFFF_FFFF);
      write_reg(2 + s, SL_BANK_MAP_LO, 32'h0);
      write_reg(2 + s, SL_PRIORITY, 32'hFFFF_FFFF);
      write_reg(2 + s, SL_ENABLE_HI, random32() & 32'h0F0F_0000);
      read_expect(2 + s, SL_HOLD_LO);
      read_expect(2 + s, SL_BANK_MAP_LO);
      read_expect(2 + s, SL_PRIORITY);
      read_expect(2 + s, SL_ENABLE_HI);
      write_reg(2 + s, SL_STATUS, 32'hFFFF_FFFF);
      read_expect(2 + s, SL_STATUS);
      write_reg(2 + s, SL_ENABLE_HI, 0);
      read_expect(2 + s, SL_ENABLE_HI);
    end
    for (int i = 0; i < 60; i++) begin
      write_reg(1, FE_BOUNDARY1 + i, random32());
      read_expect(1, FE_BOUNDARY1 + i);
      if (i % 10 == 0) begin
        write_reg(1, FE_BOUNDARY0 + i, 32'h5555);
        read_expect(1, FE_BOUNDARY0 + i);
        read_expect(1, FE_STATUS);
        write_reg(1, FE_STATUS, 32'hFFFF_FFFF);
        read_expect(1, FE_STATUS);
      end
    end
    write_reg(0, TOP_STATUS, 32'hFFFF_FFFF);
    write_reg(0, TOP_EPOCH_SWAP, 32'h1);
    read_expect(0, TOP_STATUS);
    read_expect(0, TOP_EPOCH_SWAP);
    write_reg(0, TOP_STATUS, 32'h2);
    read_expect(0, TOP_STATUS);
    ring_idle();
    settle();
    traffic(2, 40);

    // unmapped block selects are not executed
    send_write(6, TOP_SCRATCH, 32'h0BAD_0BAD, p);
    send_write(8'h80, TOP_SCRATCH, 32'h0BAD_0BAD, p);
    send_read(8'hFF, TOP_SCRATCH, p);
    read_expect(0, TOP_SCRATCH);
    ring_idle();

    // a response passes unchanged and is not executed again
    send_write(0, TOP_SCRATCH, 32'h1111_1111, p1);
    send_write(0, TOP_SCRATCH, 32'h2222_2222, p2);
    ring_wait(p1, seen);
    ring_wait(p2, seen);
    for (int w = 0; w < 4; w++)
      response[w] = pk_out[p1][w];
    p = packet_new(response[0], response[1], response[2], response[3], 4);
    packet_queue(p);
    p = packet_new({2'b11, 2'b00, 4'h0, 8'h00}, address_of(0, TOP_SCRATCH), 16'h3333, 16'h3333, 4);
    packet_queue(p);
    read_expect(0, TOP_SCRATCH);
    ring_idle();

    // hop counts: a request is taken only when it arrives with count 0
    send_write(0, TOP_SCRATCH, 32'h4444_4444, p, 2);
    ring_wait(p, seen);
    read_expect(0, TOP_SCRATCH);
    for (int hop = 1; hop >= 0; hop--) begin
      bit [15:0] words [4];
      for (int w = 0; w < 4; w++)
        words[w] = pk_out[p][w];
      if (words[0][7:0] != hop)
        fail($sformatf("forwarded hop count %0d, expected %0d", words[0][7:0], hop));
      if (hop == 0)
        sb_scratch = 32'h4444_4444;
      p = packet_new(words[0], words[1], words[2], words[3], 4);
      packet_queue(p);
      ring_wait(p, seen);
    end
    check_reg(0, TOP_SCRATCH, 32'h4444_4444);
    p = packet_new({2'b01, 6'h0, 8'h01}, address_of(0, TOP_SCRATCH), 16'h5A5A, 16'hA5A5, 4);
    packet_queue(p);
    ring_wait(p, seen);
    if (pk_out[p][2] != 16'h5A5A || pk_out[p][3] != 16'hA5A5)
      fail("forwarded read request carries changed data");
    ring_idle();
    clk_wait(200);
  endtask

  // CORE RESET ACROSS A RING TRANSFER
  function automatic realtime ring_sample_time(longint sample);
    return RING_PHASE + RING_PERIOD * real'(sample);
  endfunction

  // Keeps an asynchronous reset edge at least 50 ps from any clk edge, so the sampling edge is known.
  function automatic realtime away_from_edge(realtime moment);
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = moment - half * $floor(moment / half);
    if (phase < 0.05)
      return moment + 0.05;
    if (phase > half - 0.05)
      return moment + 0.1;
    return moment;
  endfunction

  task automatic test_core_reset();
    rule_t r1;
    drain_keys();
    r1 = rule_any(3);
    program_rule(0, 1, r1);
    wait_slice(0);
    set_enable(0, 64'h2);
    ring_idle();
    settle();
    traffic(1);
    clk_wait(100);
    for (int k = 0; k < 92; k++) begin
      int p1;
      int p2;
      int p3;
      bit waiting;
      bit seen;
      bit [31:0] value;
      realtime header_time;
      realtime fall_time;
      realtime rise_time;
      realtime last_time;
      value = 32'h5C00_0000 | k;
      waiting = (k % 2) == 0;
      wait_write(0, TOP_SCRATCH, value);
      wait_write(2, SL_DIRECT_ENTRY, 8'h40 + k);
      while (send_size() > 0)
        @(posedge ring_clk);
      @(posedge ring_clk);
      header_time = $realtime + RING_PERIOD;
      p1 = 0;
      if (waiting) begin
        p1 = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'h1, 4);
        pk_allowed[p1] = 4'b0011;
        packet_queue(p1);
      end
      p2 = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
      pk_allowed[p2] = 4'b0011;
      packet_queue(p2);
      fall_time = header_time - 4.0 + period_ns * real'(k) + 0.13;
      fall_time = away_from_edge(fall_time);
      #(fall_time - $realtime);
      fall_time = $realtime;
      core_reset(32);
      rise_time = $realtime;

      // an access in the first ring cycle after the reset ends
      p3 = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
      pk_allowed[p3] = 4'b0011;
      packet_queue(p3);
      if (p1 != 0)
        ring_wait(p1, seen);
      ring_wait(p2, seen);
      if (!seen)
        fail("read across a core reset got no response");
      last_time = ring_sample_time(pk_last[p2]);
      if (pk_status[p2] == OK) begin
        if (pk_data[p2] == value) begin
          if (last_time > fall_time + RING_PERIOD)
            fail($sformatf("offset %0d: read completed %0.1f ns after the reset fell returns its old data", k,
                           last_time - fall_time));
        end else if (pk_data[p2] == 0) begin
          if (last_time < rise_time)
            fail($sformatf("offset %0d: read that arrived in reset returns OK with reset data", k));
        end else
          fail($sformatf("offset %0d: read across a core reset returns %h", k, pk_data[p2]));
      end else if (!waiting && last_time > fall_time + RING_PERIOD && last_time < rise_time && pk_status[p2] != CORE_RESET)
        fail($sformatf("offset %0d: read in reset has status %0d", k, pk_status[p2]));
      ring_wait(p3, seen);
      if (!seen)
        fail("access after a core reset got no response");
      else if (pk_status[p3] == OK && pk_data[p3] != 0)
        fail($sformatf("offset %0d: first read after the reset returns %h", k, pk_data[p3]));
      repeat (12)
        @(posedge ring_clk);
      check_reg(0, TOP_SCRATCH, 0);
      check_reg(2, SL_DIRECT_ENTRY, 0);
    end
    reset_sweep(CORE_ONLY, 72);
    core_release_sweep(52);
    check_slice_registers(0);
    clk_wait(200);
  endtask

  // RING RESET ACROSS A TRANSFER AND IN MID-PACKET
  task automatic test_ring_reset();
    rule_t r1;
    drain_keys();
    r1 = rule_any(3);
    r1 = rule_byte(r1, 0, 8'h80, 8'h80);
    program_rule(0, 1, r1);
    wait_slice(0);
    set_enable(0, 64'h2);
    ring_idle();
    settle();
    traffic(1);
    clk_wait(100);

    // ring reset at each cycle of a transfer
    for (int k = 0; k < 20; k++) begin
      int p1;
      int p2;
      int p3;
      int p4;
      bit seen;
      bit [7:0] entry;
      bit [31:0] data;
      entry = 8'h20 + k;
      wait_write(2, SL_DIRECT_ENTRY, entry);
      if (k % 2)
        wait_write(0, TOP_SCRATCH, k);
      p1 = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(k), 4);
      packet_queue(p1);
      p2 = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
      pk_expect[p2] = sb_scratch;
      pk_expect_mask[p2] = '1;
      packet_queue(p2);
      while (pk_first[p1] < 0)
        @(posedge ring_clk);
      repeat (k)
        @(posedge ring_clk);
      #(RING_PERIOD * 0.3);
      ring_reset(8);
      p3 = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
      pk_expect[p3] = sb_scratch;
      pk_expect_mask[p3] = '1;
      packet_queue(p3);
      ring_gap(1);
      p4 = packet_new(16'h4000, address_of(2, SL_DIRECT_ENTRY), 16'h0, 16'h0, 4);
      packet_queue(p4);
      ring_wait(p4, seen);
      if (!seen)
        fail($sformatf("offset %0d: no response after the ring reset", k));
      data = pk_data[p4];
      if (pk_seen[p3] != 0)
        fail($sformatf("offset %0d: packet in the first cycle after the ring reset was forwarded", k));
      if (pk_seen[p1] == 4'hF && data != 32'(entry) + 1)
        fail($sformatf("offset %0d: write answered OK but DIRECT_ENTRY is %h, not %h", k, data, entry + 1));
      else if (data != 32'(entry) && data != 32'(entry) + 1)
        fail($sformatf("offset %0d: DIRECT_ENTRY %h after one write from %h (repeated or lost)", k, data, entry));
      sb_direct_entry[0] = data[7:0];
      clk_wait(60);
      check_reg(2, SL_DIRECT_ENTRY, data);
    end

    // reset in mid-packet with back-to-back traffic; data words look like a write to SCRATCH
    wait_write(0, TOP_SCRATCH, 32'h1111_2222);
    for (int j = 0; j < 8; j++) begin
      int first;
      int p;
      bit seen;
      first = 0;
      for (int i = 0; i < 14; i++) begin
        p = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_LO), 16'h8000, 16'h0003, 4);
        pk_allowed[p] = 4'b0001;
        if (i == 0)
          first = p;
        packet_queue(p);
      end
      while (pk_first[first + 3] < 0)
        @(posedge ring_clk);
      repeat (j % 4)
        @(posedge ring_clk);
      #(RING_PERIOD * ((j < 4) ? 0.3 : 0.7));
      ring_reset(8 + j / 4);
      while (send_size() > 0)
        @(posedge ring_clk);
      ring_gap(1 + j % 2);
      sb_direct_lo[0] = 32'h8000_0003;
      wait_write(2, SL_DIRECT_DATA_LO, 32'h4000_0000 | j);
      check_reg(0, TOP_SCRATCH, 32'h1111_2222);
      check_reg(2, SL_DIRECT_DATA_LO, 32'h4000_0000 | j);
    end
    reset_sweep(RING_ONLY, 72);
    ring_release_sweep(52);
    ring_idle();
    clk_wait(200);
  endtask

  // RESET EDGES SWEPT ACROSS A TRANSFER
  // A step of 0.47 ns is about half a clk period and shares no short period with either clock, so
  // the edges meet every cycle of the crossing at many phases.
  localparam int CORE_ONLY = 0;
  localparam int RING_ONLY = 1;
  localparam int BOTH_RESETS = 2;
  localparam real SWEEP_STEP = 0.47;

  function automatic realtime away_from_edges(realtime moment);
    for (int i = 0; i < 4; i++) begin
      real phase;
      moment = away_from_edge(moment);
      phase = moment - RING_PHASE - 2.0 * $floor((moment - RING_PHASE) / 2.0);
      if (phase < 0.05)
        moment = moment + 0.05;
      else if (phase > 1.95)
        moment = moment + 0.1;
    end
    return moment;
  endfunction

  task automatic resets_of_mode(int mode);
    if (mode != RING_ONLY)
      core_reset_start(32);
    if (mode != CORE_ONLY)
      ring_reset_start(8);
    core_reset_wait();
    ring_reset_wait();
  endtask

  function automatic void forget_spare_entries(int s, bit [7:0] first, int count);
    int spare;
    spare = spare_of(0, s);
    for (int e = 0; e < count; e++)
      sb_known[s][spare][8'(int'(first) + e)] = '0;
  endfunction

  // A reset at minimum length falls in steps of 0.47 ns from 6 to 40 ns after the header of a read
  // of SCRATCH, which runs alone or waits behind a DIRECT_DATA_HI write. Both toggles are 0 after
  // a reset and every request in between is answered OK, so the bench knows the toggle value that
  // the read carries and gives it each value in turn.
  task automatic reset_sweep(int mode, int steps);
    bit core;
    int launched;
    int answers [5];
    int writes;
    core = mode != RING_ONLY;
    answers = '{0, 0, 0, 0, 0};
    writes = 0;
    ring_idle();
    resets_of_mode(mode);
    repeat (12)
      @(posedge ring_clk);
    read_expect(0, TOP_SCRATCH);
    read_expect(2, SL_DIRECT_ENTRY);
    launched = 2;
    for (int k = 0; k < steps; k++) begin
      int p1;
      int p2;
      bit waiting;
      bit toggle;
      bit seen;
      bit written;
      bit [31:0] value;
      bit [7:0] entry;
      bit [31:0] data;
      realtime header_time;
      realtime fall_time;
      realtime rise_time;
      realtime last_time;
      waiting = k % 2;
      toggle = (k / 2) % 2 == 0;
      value = 32'h5D00_0000 | (32'(mode) << 16) | 32'(k);
      entry = 8'h80 + 8'(k);
      write_reg(0, TOP_SCRATCH, value);
      write_reg(2, SL_DIRECT_ENTRY, entry);
      launched += 2;
      if ((launched + int'(waiting) + 1) % 2 != int'(toggle)) begin
        write_reg(0, TOP_SCRATCH, value);
        launched++;
      end
      ring_idle();
      @(posedge ring_clk);
      header_time = $realtime + RING_PERIOD;
      p1 = 0;
      if (waiting) begin
        p1 = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(k), 4);
        pk_allowed[p1] = 4'b0011;
        packet_queue(p1);
      end
      p2 = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
      pk_allowed[p2] = 4'b0011;
      packet_queue(p2);
      fall_time = away_from_edges(header_time + 6.0 + SWEEP_STEP * real'(k));
      #(fall_time - $realtime);
      fall_time = $realtime;
      resets_of_mode(mode);
      rise_time = core_rise_time;
      if (p1 != 0)
        ring_wait(p1, seen);
      ring_wait(p2, seen);
      last_time = ring_sample_time(pk_last[p2]);
      answers[pk_checked[p2] ? pk_status[p2] : 4]++;

      // the read
      if (pk_checked[p2] && pk_status[p2] == OK) begin
        if (pk_data[p2] == value) begin
          if (core && last_time > fall_time + RING_PERIOD)
            fail($sformatf("sweep %0d step %0d: read whose last word came %0.2f ns after rst_n fell returns its old data",
                           mode, k, last_time - fall_time));
        end else if (pk_data[p2] == 0)
          fail($sformatf("sweep %0d step %0d (toggle %0d, waiting %0d): read answered OK with reset data, reset %0.2f ns after its header",
                         mode, k, toggle, waiting, fall_time - header_time));
        else
          fail($sformatf("sweep %0d step %0d: read across the reset returns %h, not %h", mode, k, pk_data[p2], value));
      end else if (pk_checked[p2] && core && !waiting && last_time > fall_time + RING_PERIOD && last_time < rise_time &&
                   pk_status[p2] != CORE_RESET)
        fail($sformatf("sweep %0d step %0d: read in reset has status %0d", mode, k, pk_status[p2]));

      // nothing replayed: a core reset clears both registers, a ring reset keeps them
      repeat (12)
        @(posedge ring_clk);
      read_unchecked(2, SL_DIRECT_ENTRY, data);
      written = data == 32'(entry) + 1;
      writes += written;
      if (core && data != 0)
        fail($sformatf("sweep %0d step %0d: DIRECT_ENTRY %h after a core reset (a command replayed)", mode, k, data));
      else if (!core && (data != 32'(entry) && !(waiting && written)))
        fail($sformatf("sweep %0d step %0d: DIRECT_ENTRY %h after one write from %h (repeated or lost)", mode, k, data, entry));
      else if (!core && waiting && pk_checked[p1] && pk_status[p1] == OK && !written)
        fail($sformatf("sweep %0d step %0d: write answered OK but DIRECT_ENTRY is %h", mode, k, data));
      if (!core) begin
        sb_direct_entry[0] = data[7:0];
        if (written)
          forget_spare_entries(0, entry, 1);
      end else
        forget_spare_entries(0, entry, 1);
      read_unchecked(0, TOP_SCRATCH, data);
      if (data != (core ? 0 : value))
        fail($sformatf("sweep %0d step %0d: SCRATCH %h after the reset", mode, k, data));
      launched = 2;
    end
    $display("reset sweep %0d: %0d steps of %0.2f ns, reads answered OK %0d, CORE_RESET %0d, unanswered %0d, writes kept %0d",
             mode, steps, SWEEP_STEP, answers[OK], answers[CORE_RESET], answers[4], writes);
    ring_idle();
  endtask

  // CORE RESET RELEASE AGAINST A RING TRANSFER
  // rst_n is low for 33 clk periods and rises in steps of 0.47 ns from 12 ns before the header of
  // a DIRECT_DATA_HI write to 12 ns after it. The command held in the stop before the reset is also
  // a DIRECT_DATA_HI write, so a replay after the reset shows in DIRECT_ENTRY.
  task automatic core_release_sweep(int steps);
    int executed_count;
    executed_count = 0;
    for (int k = 0; k < steps; k++) begin
      int p1;
      int p2;
      bit seen;
      bit executed;
      bit [31:0] data;
      realtime edge_time;
      realtime header_time;
      realtime fall_time;
      realtime rise_time;
      if (k % 2)
        write_reg(0, TOP_SCRATCH, 32'h600D_0000 | 32'(k));
      write_reg(2, SL_DIRECT_DATA_HI, k);
      ring_idle();
      @(posedge ring_clk);
      edge_time = $realtime;
      ring_gap(11);
      header_time = edge_time + 12.0 * RING_PERIOD;
      p1 = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(k), 4);
      pk_allowed[p1] = 4'b0011;
      packet_queue(p1);
      p2 = packet_new(16'h4000, address_of(2, SL_DIRECT_ENTRY), 16'h0, 16'h0, 4);
      pk_allowed[p2] = 4'b0011;
      packet_queue(p2);
      rise_time = away_from_edges(header_time - 12.0 + SWEEP_STEP * real'(k));
      fall_time = away_from_edges(rise_time - 33.0 * period_ns);
      #(fall_time - $realtime);
      core_reset_until(rise_time);
      rise_time = $realtime;
      ring_wait(p1, seen);
      ring_wait(p2, seen);
      if (!pk_checked[p1] || !pk_checked[p2])
        fail($sformatf("release step %0d: a request around the release got no response", k));
      else begin
        if (header_time >= rise_time + 2.0 * RING_PERIOD && pk_status[p1] != OK)
          fail($sformatf("release step %0d: write with its header %0.2f ns after the release has status %0d", k,
                         header_time - rise_time, pk_status[p1]));
        if (header_time + 4.0 * RING_PERIOD >= rise_time + 2.0 * RING_PERIOD && pk_status[p2] != OK)
          fail($sformatf("release step %0d: read with its header %0.2f ns after the release has status %0d", k,
                         header_time + 4.0 * RING_PERIOD - rise_time, pk_status[p2]));
      end
      executed = pk_checked[p1] && pk_status[p1] == OK;
      executed_count += executed;
      if (pk_checked[p2] && pk_status[p2] == OK && pk_data[p2] != 32'(executed))
        fail($sformatf("release step %0d: DIRECT_ENTRY reads %h behind a write answered %0d", k, pk_data[p2],
                       pk_status[p1]));
      repeat (12)
        @(posedge ring_clk);
      read_unchecked(2, SL_DIRECT_ENTRY, data);
      if (data != 32'(executed))
        fail($sformatf("release step %0d: DIRECT_ENTRY %h after the release with the write answered %0d (replayed or lost)",
                       k, data, pk_status[p1]));
      sb_direct_entry[0] = data[7:0];
      forget_spare_entries(0, 0, 1);
    end
    $display("core release sweep: %0d steps, write answered OK in %0d", steps, executed_count);
    ring_idle();
  endtask

  // RING RESET RELEASE AGAINST A STREAM OF PACKETS
  // ring_rst_n is low for a little over 8 ring_clk periods and rises in steps of 0.47 ns from 12 ns
  // before to 12 ns after the one idle cycle of a stream of writes, which come back to back on both
  // sides of it. Their data words read as a write to SCRATCH if they were framed as a header.
  task automatic ring_release_sweep(int steps);
    bit [31:0] data;
    bit [7:0] entry;
    int taken;
    taken = 0;
    wait_write(0, TOP_SCRATCH, 32'h2222_1111);
    read_unchecked(2, SL_DIRECT_ENTRY, data);
    entry = data[7:0];
    for (int k = 0; k < steps; k++) begin
      int stream [4];
      int probe;
      int executed;
      bit seen;
      realtime edge_time;
      realtime gap_time;
      realtime fall_time;
      realtime rise_time;
      // the command held before the reset is a DIRECT_DATA_HI write, with either toggle value
      if (k % 2)
        write_reg(0, TOP_SCRATCH, 32'h2222_1111);
      write_reg(2, SL_DIRECT_DATA_HI, k);
      entry++;
      ring_idle();
      @(posedge ring_clk);
      edge_time = $realtime;
      ring_gap(8);
      for (int i = 0; i < 4; i++) begin
        stream[i] = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h8000, 16'h0003, 4);
        pk_allowed[stream[i]] = 4'b0011;
        packet_queue(stream[i]);
        if (i == 0)
          ring_gap(1);
      end
      ring_gap(1);
      probe = packet_new(16'h4000, address_of(2, SL_DIRECT_ENTRY), 16'h0, 16'h0, 4);
      packet_queue(probe);
      gap_time = edge_time + 13.0 * RING_PERIOD;
      rise_time = away_from_edges(gap_time - 12.0 + SWEEP_STEP * real'(k));
      fall_time = away_from_edges(rise_time - 8.1 * RING_PERIOD);
      #(fall_time - $realtime);
      ring_reset_until(rise_time);
      ring_wait(probe, seen);
      if (!seen)
        fail($sformatf("ring release step %0d: no response to the probe", k));
      executed = 0;
      for (int i = 0; i < 4; i++)
        if (pk_checked[stream[i]] && pk_status[stream[i]] == OK)
          executed++;
      if (pk_data[probe] != 32'(int'(entry) + executed))
        fail($sformatf("ring release step %0d: %0d writes answered OK, DIRECT_ENTRY moved from %h to %h", k, executed,
                       entry, pk_data[probe]));
      forget_spare_entries(0, entry, executed);
      taken += executed;
      entry = pk_data[probe][7:0];
      sb_direct_entry[0] = entry;
      check_reg(0, TOP_SCRATCH, 32'h2222_1111);
    end
    $display("ring release sweep: %0d steps, %0d of %0d stream writes answered OK", steps, taken, 4 * steps);
    ring_idle();
  endtask

  // RESETS FROM RANDOM STATES
  // Each round puts a core reset, a ring reset or both, at minimum length, at a random instant, with
  // keys at a random rate, a random burst of ring accesses in flight and in some rounds a commit
  // copying. The two resets of a pair overlap with a random offset.
  task automatic resets_from_random_states(int rounds);
    bit [31:0] data;
    bit [7:0] entry;
    for (int i = 0; i < rounds; i++) begin
      int mode;
      int count;
      int packets [3];
      int kinds [3];
      bit core;
      bit copying;
      bit scratch_ok;
      bit scratch_after;
      int high_ok;
      int high_after;
      int high_open;
      bit [31:0] old_value;
      bit [31:0] new_value;
      realtime fall_time;
      realtime offset;
      mode = i % 3;
      core = mode != RING_ONLY;
      old_value = random32() | 32'h1;
      new_value = old_value ^ 32'h0100_0000;
      traffic(2, 20 + random_below(80));
      write_reg(2, SL_DIRECT_ENTRY, 8'h10);
      wait_write(0, TOP_SCRATCH, old_value);
      entry = 8'h10;
      copying = random_below(3) == 0;
      if (copying) begin
        rule_t rule;
        traffic(2, 20 + random_below(40));
        rule = rule_any(1 + random_below(200));
        rule = rule_byte(rule, random_below(8), random_below(256));
        program_rule(2, random_below(64), rule, 10'(1) << random_below(9));
        ring_idle();
      end

      // burst in flight
      count = 1 + random_below(3);
      for (int j = 0; j < count; j++) begin
        kinds[j] = random_below(3);
        case (kinds[j])
          0: packets[j] = packet_new(16'h8000, address_of(0, TOP_SCRATCH), new_value[31:16], new_value[15:0], 4);
          1: packets[j] = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(i), 4);
          default: packets[j] = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
        endcase
        pk_allowed[packets[j]] = 4'b0011;
        packet_queue(packets[j]);
        if (random_below(2))
          ring_gap(random_below(3));
      end
      repeat (random_below(4 * count + 14))
        @(posedge ring_clk);
      fall_time = away_from_edges($realtime + real'(random_below(4000)) / 1000.0);
      #(fall_time - $realtime);
      if (mode == BOTH_RESETS) begin
        offset = real'(random_below(16000)) / 1000.0 - 8.0;
        if (offset >= 0.0) begin
          core_reset_start(32);
          #(away_from_edges($realtime + offset) - $realtime);
          ring_reset_start(8);
        end else begin
          ring_reset_start(8);
          #(away_from_edges($realtime - offset) - $realtime);
          core_reset_start(32);
        end
        core_reset_wait();
        ring_reset_wait();
      end else
        resets_of_mode(mode);
      ring_idle();
      repeat (12)
        @(posedge ring_clk);

      // each answer against the order of the burst
      scratch_ok = 0;
      scratch_after = 0;
      high_ok = 0;
      high_after = 0;
      high_open = 0;
      for (int j = 0; j < count; j++) begin
        int p;
        bit answered;
        bit after;
        p = packets[j];
        answered = pk_checked[p];
        after = core && ring_sample_time(pk_last[p]) > core_rise_time;
        if (kinds[j] == 0 && answered && pk_status[p] == OK) begin
          scratch_ok = 1;
          scratch_after |= after;
        end else if (kinds[j] == 1) begin
          if (answered && pk_status[p] == OK) begin
            high_ok++;
            high_after += after;
          end else if (!core)
            high_open++;
        end else if (kinds[j] == 2 && answered && pk_status[p] == OK) begin
          if (core && after ? (pk_data[p] != 0 && pk_data[p] != new_value) :
              (pk_data[p] != old_value && pk_data[p] != new_value) || (scratch_ok && pk_data[p] != new_value))
            fail($sformatf("random round %0d (mode %0d): read %0d of the burst answered OK with %h (old %h, new %h)", i,
                           mode, j, pk_data[p], old_value, new_value));
        end
      end
      read_unchecked(0, TOP_SCRATCH, data);
      if (core ? data != (scratch_after ? new_value : 0) :
          (data != old_value && data != new_value) || (scratch_ok && data != new_value))
        fail($sformatf("random round %0d (mode %0d): SCRATCH %h after the reset (old %h, new %h)", i, mode, data,
                       old_value, new_value));
      sb_scratch = data;
      read_unchecked(2, SL_DIRECT_ENTRY, data);
      if (core ? data != 32'(high_after) :
          (data < 32'(int'(entry) + high_ok) || data > 32'(int'(entry) + high_ok + high_open)))
        fail($sformatf("random round %0d (mode %0d): DIRECT_ENTRY %h, from %h with %0d writes answered OK and %0d open",
                       i, mode, data, core ? 8'h00 : entry, core ? high_after : high_ok, high_open));
      forget_spare_entries(0, entry, 4);
      forget_spare_entries(0, 8'h00, 4);
      sb_direct_entry[0] = data[7:0];
      if (copying && !core)
        wait_slice(2);
      check_slice_registers(2);
    end
    traffic(1);
    clk_wait(100);
  endtask

  // RESETS AT MINIMUM LENGTH, ALONE AND TOGETHER
  task automatic first_ring_access();
    int p;
    int q;
    bit seen;
    p = packet_new(16'h4000, address_of(0, TOP_ID), 16'h0, 16'h0, 4);
    packet_queue(p);
    ring_gap(1);
    send_read(0, TOP_ID, q);
    ring_wait(q, seen);
    if (pk_seen[p] != 0)
      fail("ring packet in the first cycle after the ring reset was forwarded");
    if (!seen)
      fail("ring read after the ring reset got no response");
  endtask

  task automatic test_resets();
    rule_t r2;
    rule_t r3;
    rule_t r7;
    int p;
    bit seen;
    drain_keys();
    check_slice_registers(0);
    check_slice_registers(3);
    read_expect(0, TOP_STATUS);
    read_expect(1, FE_STATUS);
    ring_idle();

    r2 = rule_any(5);
    r2.proto = 16'hC000;
    r3 = rule_any(1);
    r3 = rule_byte(r3, 0, 8'h0A);
    program_rule(0, 2, r2);
    program_rule(1, 3, r3);
    wait_round(4'h3);
    program_rule(0, 2, r2);
    wait_slice(0);
    set_enable(0, 64'h4);
    set_enable(1, 64'h8);
    ring_idle();
    settle();
    pool_add(make_key(32'h0A00_0000, 32'h0, 0, 0), {32'h00FF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'h3F, 1'b1, 23'h0});
    pool_add(make_key(32'h0, 32'h0, 0, 0), {32'hFFFF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'h3F, 1'b1, 23'h0});
    traffic(1);
    clk_wait(200);

    // core reset alone, with a ring access in the first ring cycle after it
    core_reset(32);
    send_read(0, TOP_SCRATCH, p);
    pk_allowed[p] = 4'b0011;
    ring_wait(p, seen);
    clk_wait(40);
    check_slice_registers(0);
    check_slice_registers(1);

    // SRAM contents are kept: enabled again, the rules match under the reset bank map
    drain_keys();
    set_enable(0, 64'h4);
    set_enable(1, 64'h8);
    ring_idle();
    settle();
    traffic(1);
    clk_wait(400);

    // ring reset alone, with traffic running
    ring_reset(8);
    first_ring_access();
    clk_wait(200);

    // both together, then the ring reset inside the core reset
    core_reset_start(32);
    ring_reset_start(8);
    core_reset_wait();
    ring_reset_wait();
    first_ring_access();
    clk_wait(100);
    core_reset_start(40);
    repeat (2)
      @(posedge ring_clk);
    ring_reset_start(8);
    core_reset_wait();
    ring_reset_wait();
    first_ring_access();
    set_enable(0, 64'h4);
    ring_idle();
    settle();
    clk_wait(200);

    // core reset during a commit: the copy engine stops and the slice comes back idle
    r7 = rule_any(2);
    r7 = rule_byte(r7, 0, 8'h0A);
    traffic(2, 30);
    program_rule(1, 7, r7);
    ring_idle();
    clk_wait(300);
    core_reset(32);
    repeat (12)
      @(posedge ring_clk);
    check_slice_registers(1);
    program_rule(1, 7, r7);
    wait_slice(1);
    set_enable(1, 64'h80);
    ring_idle();
    settle();
    pool_add(make_key(32'h0A00_0000, 32'h0, 0, 0), {32'h00FF_FFFF, 32'hFFFF_FFFF, 16'hFFFF, 8'hFF, 1'b1, 23'h0});
    clk_wait(400);

    reset_sweep(BOTH_RESETS, 72);
    resets_from_random_states(18);
    statuses_in_reset();
    scan_bypass();
  endtask

  // STATUSES INSIDE A LONG CORE RESET
  // The stop decides BAD_ADDRESS alone, so it is given ahead of CORE_RESET.
  task automatic statuses_in_reset();
    int p1;
    int p2;
    int p3;
    bit seen;
    ring_idle();
    core_reset_start(64);
    repeat (2)
      @(posedge ring_clk);
    p1 = packet_new(16'h4000, address_of(6, TOP_ID), 16'h0, 16'h0, 4);
    pk_allowed[p1] = 4'b0100;
    packet_queue(p1);
    p2 = packet_new(16'h4000, address_of(0, TOP_ID), 16'h0, 16'h0, 4);
    pk_allowed[p2] = 4'b0010;
    packet_queue(p2);
    p3 = packet_new(16'h8000, address_of(8'hA0, TOP_SCRATCH), 16'hDEAD, 16'hBEEF, 4);
    pk_allowed[p3] = 4'b0100;
    packet_queue(p3);
    core_reset_wait();
    ring_wait(p3, seen);
    if (!pk_checked[p1] || !pk_checked[p2] || !pk_checked[p3])
      fail("a request inside the core reset got no response");
    ring_idle();
    read_expect(0, TOP_SCRATCH);
    ring_idle();
  endtask

  // RESET BYPASS IN SCAN MODE
  // With scan_mode 1 each reset acts at the first edge of its own clock, two edges ahead of the
  // synchronized path. scan_en stays 0, so the flops keep their function.
  task automatic scan_bypass();
    int p;
    drain_keys();
    ring_idle();
    @(negedge clk);
    scan_mode = 1'b1;
    clk_wait(20);

    // core reset, started in the cycle after a slot so that key_ready would otherwise stay 1
    @(negedge clk);
    while (key_ready !== 1'b0)
      @(negedge clk);
    @(negedge clk);
    core_reset_start(32);
    @(posedge clk);
    @(negedge clk);
    if (key_ready !== 1'b0)
      fail("key_ready still 1 one clk edge after rst_n fell in scan mode");
    if (result_valid !== 1'b0)
      fail("result_valid is 1 in a core reset");
    core_reset_wait();
    @(posedge clk);
    @(negedge clk);
    if (key_ready !== 1'b1)
      fail("key_ready still 0 one clk edge after rst_n rose in scan mode");
    clk_wait(20);

    // ring reset while forwarded words leave
    for (int i = 0; i < 5; i++) begin
      p = packet_new({8'h00, 8'(i)}, 16'h0600 + 16'(i), 16'h1234, 16'h5678, 4);
      packet_queue(p);
    end
    while (ring_out_valid !== 1'b1)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_start(8);
    @(posedge ring_clk);
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid still 1 one ring_clk edge after ring_rst_n fell in scan mode");
    ring_reset_wait();
    first_ring_access();
    read_expect(0, TOP_ID);
    ring_idle();

    // back to functional mode through both resets; the tables are kept
    @(negedge clk);
    scan_mode = 1'b0;
    core_reset_start(32);
    ring_reset_start(8);
    core_reset_wait();
    ring_reset_wait();
    first_ring_access();
    check_slice_registers(0);
    check_slice_registers(1);
    set_enable(0, 64'h4);
    set_enable(1, 64'h80);
    ring_idle();
    settle();
    traffic(2, 50);
    clk_wait(400);
  endtask

  // REFUSALS AND UNLISTED ADDRESSES
  task automatic test_registers();
    bit [7:0] unlisted_top [3] = '{8'h04, 8'h7F, 8'hFF};
    bit [7:0] unlisted_frontend [8] = '{8'h03, 8'h3F, 8'h7C, 8'h7F, 8'hBC, 8'hBF, 8'hC0, 8'hFF};
    bit [7:0] unlisted_slice [8] = '{8'h05, 8'h07, 8'h1B, 8'h1F, 8'h30, 8'h80, 8'hC4, 8'hFF};
    drain_keys();
    traffic(2, 40);

    // a cancel with no registration held is refused, as is a replace of code 9 to 15
    for (int s = 0; s < 4; s++) begin
      write_reg(2 + s, SL_PORT_REGISTER, 0);
      check_reg(2 + s, SL_STATUS, 32'h04);
      write_reg(2 + s, SL_STATUS, 32'h4);
      check_reg(2 + s, SL_STATUS, 32'h00);
    end
    for (int t = 9; t < 16; t++) begin
      int s;
      s = t % 4;
      write_reg(2 + s, SL_TABLE_REPLACE, t);
      check_reg(2 + s, SL_STATUS, 32'h04);
      read_expect(2 + s, SL_BANK_MAP_LO);
      read_expect(2 + s, SL_BANK_MAP_HI);
      write_reg(2 + s, SL_STATUS, 32'h4);
    end

    // writes to unlisted addresses change nothing and read back 0
    // 0x7C and 0xBC sit in the boundary regions past the last boundary, so nothing is refused.
    for (int i = 0; i < 3; i++)
      write_reg(0, unlisted_top[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      write_reg(1, unlisted_frontend[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      write_reg(2 + i % 4, unlisted_slice[i], 32'hFFFF_FFFF);
    check_reg(0, TOP_STATUS, 32'h0);
    check_reg(1, FE_STATUS, 32'h0);
    for (int i = 0; i < 3; i++)
      read_expect(0, unlisted_top[i]);
    for (int i = 0; i < 8; i++)
      read_expect(1, unlisted_frontend[i]);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++)
        read_expect(2 + s, unlisted_slice[i]);
      for (int a = SL_STAGE_CHUNK; a <= SL_DIRECT_DATA_LO; a++)
        read_expect(2 + s, a);
      check_slice_registers(s);
    end
    clk_wait(200);
  endtask

  // CANCELS AGAINST AN EPOCH SWAP
  task automatic test_swap_cancel();
    bit [31:0] data;
    int target;
    int polls;
    drain_keys();
    traffic(2, 40);
    target = 1;

    // cancel first, swap next: the cancel is applied at its slot marker and the swap is refused
    // or dropped at its slot
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 4; t++)
        write_reg(2 + t, SL_PORT_REGISTER, 1);
      ring_idle();
      repeat (k)
        @(posedge ring_clk);
      write_reg(2 + k, SL_PORT_REGISTER, 0);
      write_reg(0, TOP_EPOCH_SWAP, target);
      polls = 0;
      do begin
        read_reg(0, TOP_STATUS, data);
        polls++;
      end while (data[0] && polls < 20);
      check_reg(0, TOP_STATUS, {29'h0, 1'(1 - target), 2'b10});
      write_reg(0, TOP_STATUS, 32'h2);
      for (int t = 0; t < 4; t++)
        if (t != k)
          write_reg(2 + t, SL_PORT_REGISTER, 0);
      ring_idle();
      clk_wait(40);
      for (int t = 0; t < 4; t++) begin
        check_reg(2 + t, SL_STATUS, {25'h0, 1'(1 - target), 6'h00});
        check_slice_registers(t);
      end
    end

    // swap first, cancel next: the slot marker of the swap reaches the slice before the cancel
    // can be applied, so the cancel is refused. Each round starts the swap a clk cycle later
    // after a slot cycle, which key_ready shows, so the cancel meets every cycle of the slot.
    for (int k = 0; k < 32; k++) begin
      int s;
      s = k % 4;
      for (int t = 0; t < 4; t++)
        write_reg(2 + t, SL_PORT_REGISTER, 1);
      ring_idle();
      @(negedge clk);
      while (key_ready !== 1'b0)
        @(negedge clk);
      clk_wait(k % 16);
      write_reg(0, TOP_EPOCH_SWAP, target);
      write_reg(2 + s, SL_PORT_REGISTER, 0);
      wait_all();
      check_reg(0, TOP_STATUS, {29'h0, 1'(target), 2'b00});
      check_reg(2 + s, SL_STATUS, {25'h0, 1'(target), 6'h04});
      write_reg(2 + s, SL_STATUS, 32'h4);
      check_slice_registers(s);
      target = 1 - target;
    end
    read_expect(1, FE_STATUS);
    clk_wait(200);
  endtask

  // A read answered OK whose value the test judges itself
  task automatic read_unchecked(int block, int register, output bit [31:0] data);
    int p;
    bit seen;
    p = packet_new(16'h4000, address_of(block, register), 16'h0, 16'h0, 4);
    packet_queue(p);
    ring_wait(p, seen);
    if (!seen)
      fail($sformatf("ring read %02h:%02h got no response", block, register));
    data = pk_data[p];
  endtask

  // SECOND SWAP INSIDE THE PENDING WINDOW
  // At the specified clocks two ring commands reach the top at least 18 clk cycles apart, after the
  // slot that ends the pending window. With clk at 2.9 ns a back-to-back pair is about ten cycles
  // apart, and each round starts it one cycle later after a slot cycle. The second swap must be
  // refused in every round, while the first is pending or during the copy-back after it.
  task automatic swap_while_pending();
    real specified;
    specified = period_ns;
    for (int k = 0; k < 16; k++) begin
      int target;
      int p;
      target = 1 - sb_epoch[0];
      for (int s = 0; s < 4; s++)
        write_reg(2 + s, SL_PORT_REGISTER, 1);
      ring_idle();
      period_ns = 2.9;
      clk_wait(4);
      @(negedge clk);
      while (key_ready !== 1'b0)
        @(negedge clk);
      clk_wait(k);
      for (int i = 0; i < 2; i++) begin
        send_write(0, TOP_EPOCH_SWAP, target, p);
        pk_allowed[p] = 4'b1001;
      end
      ring_idle();
      clk_wait(20);
      period_ns = specified;
      clk_wait(40);
      wait_all();
      check_reg(0, TOP_STATUS, {29'h0, 1'(target), 2'b10});
      write_reg(0, TOP_STATUS, 32'h2);
    end
    for (int s = 0; s < 4; s++)
      check_slice_registers(s);
  endtask

  // RING STATUSES WITH A SLOW CORE CLOCK
  // Bursts of back-to-back requests while clk runs slower than specified. A request answered OK
  // was executed once, one answered NO_TIME at most once, and the count of DIRECT_DATA_HI writes
  // that DIRECT_ENTRY shows afterwards must lie between the two.
  task automatic test_ring_slow();
    real periods [10] = '{1.0, 1.15, 1.3, 1.5, 1.75, 2.0, 2.5, 3.5, 6.0, 10.0};
    real pair_periods [2] = '{1.5, 1.75};
    real specified;
    bit [31:0] data;
    bit [7:0] entry;
    int late_total;
    specified = period_ns;
    late_total = 0;
    traffic(2, 40);
    wait_write(0, TOP_SCRATCH, 32'h5105_0A7E);
    wait_write(2, SL_DIRECT_DATA_LO, 32'h0);
    read_unchecked(2, SL_DIRECT_ENTRY, data);
    entry = data[7:0];
    for (int i = 0; i < 10; i++) begin
      int packets [8];
      int executed;
      int on_time;
      int late;
      int late_burst;
      int spare;
      bit seen;
      period_ns = periods[i];
      clk_wait(4);
      for (int j = 0; j < 8; j++) begin
        if (j % 2 == 0)
          packets[j] = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(j), 4);
        else begin
          packets[j] = packet_new(16'h4000, address_of(0, TOP_SCRATCH), 16'h0, 16'h0, 4);
          pk_expect[packets[j]] = sb_scratch;
          pk_expect_mask[packets[j]] = '1;
        end
        pk_allowed[packets[j]] = 4'b1001;
        packet_queue(packets[j]);
      end
      ring_wait(packets[7], seen);

      // a request that was late still runs to its acknowledge
      clk_wait(20);
      period_ns = specified;
      clk_wait(40);
      on_time = 0;
      late = 0;
      late_burst = 0;
      for (int j = 0; j < 8; j++) begin
        if (!pk_checked[packets[j]])
          fail($sformatf("clk %0.2f ns: request %0d of a burst got no response", periods[i], j));
        else if (j % 2 == 0 && pk_status[packets[j]] == OK)
          on_time++;
        else if (j % 2 == 0)
          late++;
        late_burst += (pk_status[packets[j]] == NO_TIME);
      end
      late_total += late_burst;
      if (periods[i] >= 10.0 && pk_status[packets[0]] != NO_TIME)
        fail($sformatf("clk %0.2f ns: first request of a burst answered %0d, not NO_TIME", periods[i],
                       pk_status[packets[0]]));
      read_unchecked(2, SL_DIRECT_ENTRY, data);
      executed = (int'(data[7:0]) - int'(entry) + 256) % 256;
      if (executed < on_time || executed > on_time + late)
        fail($sformatf("clk %0.2f ns: %0d writes executed, %0d answered OK and %0d NO_TIME", periods[i], executed,
                       on_time, late));
      $display("clk %0.2f ns: %0d of 4 writes answered OK, %0d executed, %0d of 8 requests NO_TIME", periods[i],
               on_time, executed, late_burst);
      spare = spare_of(0, 0);
      for (int e = 0; e < executed; e++)
        sb_known[0][spare][8'(int'(entry) + e)] = '0;
      entry = data[7:0];
      sb_direct_entry[0] = entry;
    end
    if (late_total == 0)
      fail("no request of the slow bursts was answered NO_TIME");

    // a request that waits for one in flight
    // A round trip takes at most six clk cycles and two ring_clk edges. Up to a clk period of 2 ns the
    // second write of a back-to-back pair can therefore wait for the first and still be answered OK
    // before its header leaves the line. The pairs run at 1.5 and 1.75 ns, where the second one waits.
    for (int i = 0; i < 2; i++) begin
      int executed;
      int spare;
      period_ns = pair_periods[i];
      for (int k = 0; k < 6; k++) begin
        int first;
        int second;
        bit seen;
        clk_wait(1 + k);
        first = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(2 * k), 4);
        second = packet_new(16'h8000, address_of(2, SL_DIRECT_DATA_HI), 16'h0, 16'(2 * k + 1), 4);
        packet_queue(first);
        packet_queue(second);
        ring_wait(second, seen);
        if (!pk_checked[first] || !pk_checked[second])
          fail($sformatf("clk %0.2f ns: a write of a back-to-back pair got no response", pair_periods[i]));
        else if (pk_status[first] != OK || pk_status[second] != OK)
          fail($sformatf("clk %0.2f ns: back-to-back writes answered %0d and %0d, not OK", pair_periods[i],
                         pk_status[first], pk_status[second]));
      end
      period_ns = specified;
      clk_wait(40);
      read_unchecked(2, SL_DIRECT_ENTRY, data);
      executed = (int'(data[7:0]) - int'(entry) + 256) % 256;
      if (executed != 12)
        fail($sformatf("clk %0.2f ns: %0d of 12 back-to-back writes executed", pair_periods[i], executed));
      spare = spare_of(0, 0);
      for (int e = 0; e < executed; e++)
        sb_known[0][spare][8'(int'(entry) + e)] = '0;
      entry = data[7:0];
      sb_direct_entry[0] = entry;
    end
    check_reg(0, TOP_SCRATCH, 32'h5105_0A7E);
    read_expect(2, SL_DIRECT_ENTRY);
    check_slice_registers(0);
    swap_while_pending();
    clk_wait(200);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed = seed ^ 32'h5EED_0000;
    for (int p = 0; p < PACKETS_MAX; p++)
      pk_done[p] = 0;
    for (int i = 0; i < HISTORY; i++)
      ring_history[i] = '0;
    $display("test %s, clk period %0.4f ns", test_name, period_ns);
    if (test_name != "workload")
      traffic(1);
    start_up();
    if (test_name == "workload")
      traffic(0);
    case (test_name)
      "workload": test_workload();
      "commit": test_commit();
      "busy": test_busy();
      "epoch": test_epoch();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "registers": test_registers();
      "swap_cancel": test_swap_cancel();
      "ring_slow": test_ring_slow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_keys();
    ring_idle();
    if (results_checked == 0)
      fail("no result was checked");
    $display("results checked %0d, ring packets %0d, core resets %0d", results_checked, packet_count, reset_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
