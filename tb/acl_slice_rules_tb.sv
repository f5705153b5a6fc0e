`timescale 1ns/1ps

module acl_slice_rules_tb;

  // PARAMETERS
  localparam int RULES = 48;
  localparam real PERIOD_NS = 0.8888;
  localparam int RESET_CYCLES = 31;
  localparam int SLOT_PHASE = 15;            // cycle of the slot marker within every 16
  localparam int COMMIT_PHASE = 1;           // first cycle after the slice has taken the marker
  localparam int COMMAND_GAP = 4;
  localparam int WATCH_CYCLES = 400;         // past the swap of a one-table copy with no lookups
  localparam int BUSY_LIMIT = 8000;
  localparam int NORMAL_RULE = 5;
  localparam int CASES = 6;

  // registers
  localparam bit [7:0] SL_STATUS = 8'h00;
  localparam bit [7:0] SL_ENABLE_LO = 8'h01;
  localparam bit [7:0] SL_ENABLE_HI = 8'h02;
  localparam bit [7:0] SL_HOLD_LO = 8'h03;
  localparam bit [7:0] SL_HOLD_HI = 8'h04;
  localparam bit [7:0] SL_STAGE_CHUNK0 = 8'h08;
  localparam bit [7:0] SL_STAGE_PRIORITY = 8'h12;
  localparam bit [7:0] SL_COMMIT = 8'h13;
  localparam bit [7:0] SL_BANK_MAP_LO = 8'h19;
  localparam bit [7:0] SL_BANK_MAP_HI = 8'h1A;
  localparam bit [7:0] SL_PRIORITY = 8'h20;

  localparam bit [31:0] RESET_MAP_LO = 32'h7654_3210;
  localparam bit [31:0] RESET_MAP_HI = 32'h0000_09F8;
  localparam bit [3:0] CODE_CHUNK0 = 4'd0;
  localparam bit [3:0] CODE_IDLE = 4'd15;

  // bank map, enables, holds and the 16 priority words, in that order
  localparam int STATE_WORDS = 22;

  // CLOCK
  logic clk = 1'b0;
  int cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic rst_sync = 1'b1;
  logic lu_slot = 1'b0;
  logic win_hit;
  logic [7:0] win_priority;
  logic [5:0] win_rule;
  logic cfg_sel = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_port_ready;
  logic [3:0] scan_out;

  acl_slice #(.RULES(RULES)) dut (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .lu_valid       (1'b0),
    .lu_slot        (lu_slot),
    .lu_epoch       (1'b0),
    .lu_chunk       (64'd0),
    .lu_proto       (8'd0),
    .lu_index       (6'd0),
    .win_hit        (win_hit),
    .win_priority   (win_priority),
    .win_rule       (win_rule),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_port_ready (cfg_port_ready),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // SLOT MARKERS
  always @(negedge clk)
    lu_slot <= (cycle % 16) == SLOT_PHASE;

  // CHECKS
  bit revision_b1 = 0;
  string case_label = "reset";
  int passed = 0;
  int failed = 0;
  int cases_run = 0;
  int case_failures = 0;

  function automatic void check(bit good, string what);
    if (good) begin
      passed++;
      $display("PASS %s: %s", case_label, what);
    end else begin
      failed++;
      case_failures++;
      $display("FAIL %s: %s", case_label, what);
    end
  endfunction

  function automatic void report();
    if (cases_run != CASES)
      check(0, $sformatf("%0d of %0d cases ran", cases_run, CASES));
    $display("slice-rules: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 200000);
    check(0, $sformatf("watchdog expired at cycle %0d", cycle));
    report();
    $finish;
  end

  // PORT READY MONITOR
  // With the port table of epoch 0 in place and no copy running, cfg_port_ready is 01.
  bit watch_ports = 0;
  int port_misses = 0;
  logic [1:0] port_first_miss = 2'b01;

  always @(negedge clk)
    if (watch_ports && cfg_port_ready !== 2'b01) begin
      if (port_misses == 0)
        port_first_miss = cfg_port_ready;
      port_misses++;
    end

  // CONFIGURATION BUS
  // A command is driven in cycle c and registered at the edge that ends it. Read data loads at
  // edge c+2 and is sampled in the cycle after.
  int last_command = -100;

  task automatic command(input bit write, input bit [7:0] address, input bit [31:0] data, input int at,
                         output bit [31:0] read_data);
    bit timed;
    timed = at > 0;
    if (at < last_command + COMMAND_GAP)
      at = last_command + COMMAND_GAP;
    @(negedge clk);
    if (timed && cycle > at)
      check(0, $sformatf("command to %02h due in cycle %0d issued in cycle %0d", address, at, cycle));
    while (cycle < at)
      @(negedge clk);
    cfg_sel <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    last_command = cycle;
    @(negedge clk);
    cfg_sel <= 1'b0;
    cfg_write <= 1'b0;
    cfg_addr <= '0;
    cfg_wdata <= '0;
    @(negedge clk);
    read_data = cfg_rdata;
  endtask

  task automatic write_at(input bit [7:0] address, input bit [31:0] data, input int at);
    bit [31:0] ignored;
    command(1'b1, address, data, at, ignored);
  endtask

  task automatic read_at(input bit [7:0] address, input int at, output bit [31:0] data);
    command(1'b0, address, 32'd0, at, data);
  endtask

  function automatic int next_commit_cycle();
    int at;
    at = last_command + COMMAND_GAP;
    while (at % 16 != COMMIT_PHASE)
      at++;
    return at;
  endfunction

  function automatic bit [31:0] commit_word(int rule, bit [9:0] mask);
    return {6'd0, mask, 10'd0, 6'(rule)};
  endfunction

  task automatic wait_idle(output bit [31:0] status);
    int start;
    start = cycle;
    do
      read_at(SL_STATUS, 0, status);
    while (status[0] && cycle - start < BUSY_LIMIT);
  endtask

  // REGISTER STATE
  bit [31:0] state_before [STATE_WORDS];
  bit [31:0] state_after [STATE_WORDS];

  function automatic bit [7:0] state_address(int word);
    case (word)
      0: return SL_BANK_MAP_LO;
      1: return SL_BANK_MAP_HI;
      2: return SL_ENABLE_LO;
      3: return SL_ENABLE_HI;
      4: return SL_HOLD_LO;
      5: return SL_HOLD_HI;
      default: return SL_PRIORITY + 8'(word - 6);
    endcase
  endfunction

  task automatic read_state(input bit after);
    bit [31:0] value;
    for (int word = 0; word < STATE_WORDS; word++) begin
      read_at(state_address(word), 0, value);
      if (after)
        state_after[word] = value;
      else
        state_before[word] = value;
    end
  endtask

  // BANK MAP
  // The eleven 4-bit codes as {BANK_MAP_HI[11:0], BANK_MAP_LO}.
  function automatic int code_count(bit [43:0] map, bit [3:0] code);
    int count;
    count = 0;
    for (int bank = 0; bank < 11; bank++)
      if (map[4 * bank +: 4] == code)
        count++;
    return count;
  endfunction

  function automatic bit [43:0] swap_codes(bit [43:0] map, bit [3:0] first, bit [3:0] second);
    for (int bank = 0; bank < 11; bank++)
      if (map[4 * bank +: 4] == first)
        map[4 * bank +: 4] = second;
      else if (map[4 * bank +: 4] == second)
        map[4 * bank +: 4] = first;
    return map;
  endfunction

  // CASE
  // One out-of-range rule and table mask: the COMMIT from idle with STATUS read at c+4 and the
  // state watched past a one-table copy, and a STAGE_* write straight after one. Then a commit of a rule
  // in range from idle, with the out-of-range COMMIT repeated while it runs.
  task automatic run_case(input int rule, input bit [9:0] mask, input int number);
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit [43:0] map_before;
    bit [43:0] map_expected;
    bit [7:0] priority_first;
    bit [7:0] priority_second;
    bit [7:0] priority_third;
    int start;
    int reads;
    int status_misses;
    int map_misses;
    string status_first_miss;
    string map_first_miss;
    string first_miss;
    bit same;

    case_label = $sformatf("r=%0d mask %03h", rule, mask);
    case_failures = 0;
    cases_run++;

    // from idle
    wait_idle(status);
    write_at(SL_STATUS, 32'h0000_000E, 0);
    read_at(SL_STATUS, 0, status);
    check(status == 0, $sformatf("STATUS %08h when idle before the case", status));

    // staging while idle
    priority_first = 8'h40 + 8'(number);
    write_at(SL_STAGE_PRIORITY, {24'd0, priority_first}, 0);
    write_at(SL_STAGE_CHUNK0, 32'h0000_F000 | 32'(number), 0);
    read_at(SL_STATUS, 0, status);
    check(status == 0, $sformatf("STATUS %08h after staging while idle", status));
    read_state(0);

    // dropped commit from idle
    port_misses = 0;
    watch_ports = 1;
    start = next_commit_cycle();
    write_at(SL_COMMIT, commit_word(rule, mask), start);
    read_at(SL_STATUS, start + 4, status);
    check(status == 0, $sformatf("STATUS %08h at c+4 after COMMIT %08h, expected 0", status, commit_word(rule, mask)));
    read_at(SL_BANK_MAP_LO, start + 8, low);
    check(low == state_before[0], $sformatf("BANK_MAP_LO %08h at c+8, expected %08h", low, state_before[0]));
    read_at(SL_BANK_MAP_HI, start + 12, high);
    check(high == state_before[1], $sformatf("BANK_MAP_HI %08h at c+12, expected %08h", high, state_before[1]));

    reads = 0;
    status_misses = 0;
    map_misses = 0;
    status_first_miss = "";
    map_first_miss = "";
    while (last_command + COMMAND_GAP <= start + WATCH_CYCLES) begin
      bit [7:0] address;
      bit [31:0] expected;
      case (reads % 3)
        0: begin address = SL_STATUS; expected = 0; end
        1: begin address = SL_BANK_MAP_LO; expected = state_before[0]; end
        default: begin address = SL_BANK_MAP_HI; expected = state_before[1]; end
      endcase
      read_at(address, 0, value);
      reads++;
      if (value != expected && address == SL_STATUS) begin
        if (status_misses == 0)
          status_first_miss = $sformatf(", first %08h at c+%0d", value, last_command - start);
        status_misses++;
      end else if (value != expected) begin
        if (map_misses == 0)
          map_first_miss = $sformatf(", first %02h = %08h at c+%0d, expected %08h", address, value,
                                     last_command - start, expected);
        map_misses++;
      end
    end
    check(status_misses == 0, $sformatf("STATUS 0 up to c+%0d (%0d of %0d reads differ%s)", WATCH_CYCLES,
                                        status_misses, (reads + 2) / 3, status_first_miss));
    check(map_misses == 0, $sformatf("bank map unchanged up to c+%0d (%0d of %0d reads differ%s)", WATCH_CYCLES,
                                     map_misses, reads - (reads + 2) / 3, map_first_miss));

    read_state(1);
    same = 1;
    first_miss = "";
    for (int word = 2; word < STATE_WORDS; word++)
      if (state_after[word] != state_before[word]) begin
        if (same)
          first_miss = $sformatf(", first %02h = %08h, was %08h", state_address(word), state_after[word],
                                 state_before[word]);
        same = 0;
      end
    check(same, {"ENABLE, HOLD and PRIORITY unchanged", first_miss});
    same = state_after[3][31:RULES - 32] == 0 && state_after[5][31:RULES - 32] == 0;
    for (int word = 6 + RULES / 4; word < STATE_WORDS; word++)
      same &= state_after[word] == 0;
    check(same, $sformatf("enable, hold and priority of rules %0d to 63 read 0", RULES));
    watch_ports = 0;
    check(port_misses == 0, $sformatf("cfg_port_ready 01 throughout (%0d cycles differ, first %b)", port_misses,
                                      port_first_miss));

    // staging straight after a dropped commit
    priority_second = 8'h80 + 8'(number);
    start = next_commit_cycle();
    write_at(SL_COMMIT, commit_word(rule, mask), start);
    write_at(SL_STAGE_PRIORITY, {24'd0, priority_second}, start + 4);
    read_at(SL_STATUS, start + 8, status);
    check(status == 0, $sformatf("STATUS %08h at c+8 after a STAGE_PRIORITY write at c+4, expected 0", status));
    read_at(SL_STAGE_PRIORITY, 0, value);
    check(value == {24'd0, priority_second}, $sformatf("STAGE_PRIORITY %08h, written %08h", value, priority_second));

    $display("case %s: %0d checks failed", case_label, case_failures);

    // rule in range from idle
    case_label = $sformatf("r=%0d mask 001 after r=%0d mask %03h", NORMAL_RULE, rule, mask);
    case_failures = 0;
    wait_idle(status);
    write_at(SL_STATUS, 32'h0000_000E, 0);
    priority_third = 8'hC0 + 8'(number);
    write_at(SL_STAGE_PRIORITY, {24'd0, priority_third}, 0);
    read_at(SL_STATUS, 0, status);
    check(status == 0, $sformatf("STATUS %08h when idle and staged", status));
    read_at(SL_BANK_MAP_LO, 0, low);
    read_at(SL_BANK_MAP_HI, 0, high);
    map_before = {high[11:0], low};
    check(high[31:12] == 0 && code_count(map_before, CODE_CHUNK0) == 1 && code_count(map_before, CODE_IDLE) == 1,
          $sformatf("bank map %08h %08h holds chunk table 0 and the spare once each", high, low));
    start = next_commit_cycle();
    write_at(SL_COMMIT, commit_word(NORMAL_RULE, 10'h001), start);
    read_at(SL_STATUS, start + 4, status);
    check(status[0] && status[3:1] == 0,
          $sformatf("STATUS %08h at c+4 after COMMIT %08h, expected busy", status, commit_word(NORMAL_RULE, 10'h001)));

    // A0 records nothing for a COMMIT while busy. B1 sets commit_dropped (W1C).
    write_at(SL_COMMIT, commit_word(rule, mask), start + 8);
    read_at(SL_STATUS, start + 12, status);
    if (revision_b1) begin
      check(status[0] && status[3], $sformatf("STATUS %08h after COMMIT %08h while busy, expected busy and commit_dropped",
                                              status, commit_word(rule, mask)));
      write_at(SL_STATUS, 32'h0000_0008, 0);
      read_at(SL_STATUS, 0, status);
      check(status[0] && !status[3], $sformatf("STATUS %08h after clearing commit_dropped, expected busy", status));
    end else
      check(status[0] && !status[3], $sformatf("STATUS %08h after COMMIT %08h while busy, expected busy and bit 3 clear",
                                               status, commit_word(rule, mask)));

    wait_idle(status);
    check(status == 0, $sformatf("STATUS %08h at c+%0d, first read with busy clear, expected 0", status,
                                 last_command - start));
    map_expected = swap_codes(map_before, CODE_CHUNK0, CODE_IDLE);
    read_at(SL_BANK_MAP_LO, 0, low);
    read_at(SL_BANK_MAP_HI, 0, high);
    check({high, low} == {20'd0, map_expected}, $sformatf("bank map %08h %08h after the commit, expected %08h %08h",
          high, low, {20'd0, map_expected[43:32]}, map_expected[31:0]));
    read_at(SL_PRIORITY + 8'(NORMAL_RULE / 4), 0, value);
    check(value[8 * (NORMAL_RULE % 4) +: 8] == priority_third,
          $sformatf("priority of rule %0d is %02h, staged %02h", NORMAL_RULE, value[8 * (NORMAL_RULE % 4) +: 8],
                    priority_third));
    read_at(SL_HOLD_LO, 0, value);
    check(value == 0, $sformatf("HOLD_LO %08h after a one-table commit", value));

    $display("case %s: %0d checks failed", case_label, case_failures);
  endtask

  // MAIN
  initial begin
    string revision;
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    int number;

    revision = "a0";
    void'($value$plusargs("revision=%s", revision));
    if (revision == "b1")
      revision_b1 = 1;
    else if (revision != "a0")
      check(0, {"unknown revision ", revision});
    $display("slice-rules: RULES %0d, revision %s", RULES, revision_b1 ? "b1" : "a0");

    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_sync <= 1'b0;
    repeat (4)
      @(negedge clk);

    read_at(SL_STATUS, 0, status);
    check(status == 0, $sformatf("STATUS %08h after reset", status));
    read_at(SL_BANK_MAP_LO, 0, low);
    read_at(SL_BANK_MAP_HI, 0, high);
    check(low == RESET_MAP_LO && high == RESET_MAP_HI, $sformatf("bank map %08h %08h after reset", high, low));
    check(cfg_port_ready == 2'b01, $sformatf("cfg_port_ready %b after reset", cfg_port_ready));

    number = 0;
    for (int rule_index = 0; rule_index < 2; rule_index++)
      for (int mask_index = 0; mask_index < 3; mask_index++) begin
        number++;
        run_case(rule_index == 0 ? RULES : 63, mask_index == 0 ? 10'h000 : mask_index == 1 ? 10'h001 : 10'h3FF, number);
      end

    report();
    $finish;
  end

endmodule
