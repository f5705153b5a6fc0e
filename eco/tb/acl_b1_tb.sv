`timescale 1ns/1ps

module acl_b1_tb;

  localparam int LATENCY = 9;                // accepting edge to result register
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 1.37;
  localparam int KEYS_MAX = 4096;

  // CLOCKS
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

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

  always @(posedge clk)
    cycle <= cycle + 1;

  `include "acl_b1_common.svh"

  // DUT
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [111:0] key_data = '0;
  logic key_ready;
  logic result_valid;
  logic [31:0] result_data;
  logic [575:0] pt_out;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [24:0] scan_out;

  acl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .pt_in          ('0),
    .pt_out         (pt_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // WATCHDOG
  initial begin
    realtime limit_ns;
    limit_ns = 4.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR watchdog expired at %0t ns in case %0d", $realtime, case_now);
    report();
    $display("BENCH FAIL");
    $finish;
  end

  // KEYS AND RESULTS
  bit [111:0] key_file [KEYS_MAX];
  bit [35:0] result_file [KEYS_MAX];         // {B1-only, result}
  int key_next = 0;
  int key_limit = 0;
  int key_accepted [$];
  longint key_cycle [$];
  int results_seen = 0;

  always @(negedge clk) begin
    if (key_next < key_limit) begin
      key_valid <= 1'b1;
      key_data <= key_file[key_next];
    end else begin
      key_valid <= 1'b0;
      key_data <= '0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && key_valid && key_ready === 1'b1) begin
      key_accepted.push_back(key_next);
      key_cycle.push_back(cycle);
      key_next++;
    end
    if (result_valid === 1'b1) begin
      if (key_accepted.size() == 0)
        check(COMMON, 0, $sformatf("result %h with no key in flight", result_data));
      else begin
        int index;
        longint accepted;
        bit [35:0] expected;
        index = key_accepted.pop_front();
        accepted = key_cycle.pop_front();
        expected = result_file[index];
        results_seen++;
        check(expected[32] ? B1_ONLY : COMMON, result_data === expected[31:0],
              $sformatf("key %0d (%h, fragment %b): result %h, model %h", index, key_file[index], key_file[index][23],
                        result_data, expected[31:0]));
        check(COMMON, cycle - accepted == LATENCY + 1,
              $sformatf("key %0d: result %0d cycles after it was accepted", index, cycle - accepted - 1));
      end
    end
  end

  task automatic drain_keys();
    int waited;
    waited = 0;
    while ((key_next < key_limit || key_accepted.size() > 0) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 100000)
      bench_error($sformatf("keys stay in flight (%0d of %0d sent)", key_next, key_limit));
    repeat (4)
      @(posedge clk);
  endtask

  // RING ACCESS
  // One request at a time: the next header goes out after the response has left the stop.
  task automatic ring_access(bit write, int block, int register, bit [31:0] data, output bit [31:0] read_data,
                             output int status);
    bit [15:0] words [4];
    bit [15:0] response [4];
    int got;
    int waited;
    words[0] = write ? 16'h8000 : 16'h4000;
    words[1] = {8'(block), 8'(register)};
    words[2] = write ? data[31:16] : 16'h0;
    words[3] = write ? data[15:0] : 16'h0;
    for (int w = 0; w < 4; w++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= words[w];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    got = 0;
    waited = 0;
    while (got < 4 && waited < 64) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1)
        response[got++] = ring_out_data;
      else if (got > 0)
        break;
    end
    read_data = 0;
    status = -1;
    if (got != 4) begin
      bench_error($sformatf("ring access %02h:%02h got %0d response words", block, register, got));
      return;
    end
    if (response[0][15:14] != 2'b11 || response[1] != words[1])
      bench_error($sformatf("ring access %02h:%02h: response %h %h", block, register, response[0], response[1]));
    status = response[0][13:12];
    read_data = {response[2], response[3]};
  endtask

  task automatic write_reg(int block, int register, bit [31:0] data);
    bit [31:0] ignored;
    int status;
    ring_access(1, block, register, data, ignored, status);
    check(COMMON, status == 0, $sformatf("write %02h:%02h answered status %0d", block, register, status));
  endtask

  task automatic read_reg(int block, int register, output bit [31:0] data);
    int status;
    ring_access(0, block, register, 0, data, status);
    check(COMMON, status == 0, $sformatf("read %02h:%02h answered status %0d", block, register, status));
  endtask

  task automatic wait_idle(int block);
    bit [31:0] data;
    int polls;
    if (block == 0) begin
      polls = 0;
      do begin
        read_reg(0, TOP_STATUS, data);
        polls++;
      end while (data[0] && polls < 5000);
      if (data[0])
        bench_error("epoch swap stays pending");
    end
    for (int b = 2; b <= 5; b++) begin
      if (block != 0 && block != b)
        continue;
      polls = 0;
      do begin
        read_reg(b, SL_STATUS, data);
        polls++;
      end while (data[0] && polls < 5000);
      if (data[0])
        bench_error($sformatf("slice %0d stays busy", b - 2));
    end
  endtask

  // RESETS
  task automatic core_reset();
    if (key_accepted.size() != 0 || key_next != key_limit)
      bench_error("core reset with keys in flight");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
    repeat (4)
      @(posedge ring_clk);
  endtask

  task automatic start_up();
    repeat (10)
      @(posedge ring_clk);
    #(RING_PERIOD * 0.4);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
    repeat (4)
      @(posedge ring_clk);
  endtask

  // PROGRAM PLAYER
  task automatic run_program();
    int line;
    line = 0;
    forever begin
      bit [7:0] kind;
      bit [7:0] block;
      bit [7:0] register;
      bit [7:0] argument;
      bit [31:0] data;
      bit [31:0] value;
      {kind, block, register, argument, data} = program_line[line];
      case (kind)
        KIND_WRITE: write_reg(block, register, data);
        KIND_WAIT_IDLE: wait_idle(block);
        KIND_READ_CHECK: begin
          read_reg(block, register, value);
          check(argument[7] ? B1_ONLY : COMMON, value == data,
                $sformatf("%02h:%02h reads %h, model %h", block, register, value, data));
        end
        KIND_KEYS: begin
          if (key_limit + int'(data) > KEYS_MAX)
            bench_error("key file overrun");
          key_limit += data;
        end
        KIND_DRAIN: drain_keys();
        KIND_CORE_RESET: core_reset();
        KIND_CASE: begin
          start_case(data);
          $display("case %0d at %0.1f ns: %s", case_now, $realtime, case_name[case_now]);
        end
        KIND_END: break;
        default: begin
          bench_error($sformatf("program line %0d has kind %0d", line, kind));
          break;
        end
      endcase
      line++;
      if (line >= PROGRAM_MAX) begin
        bench_error("program has no end");
        break;
      end
    end
  endtask

  // MAIN
  initial begin
    load_cases();
    for (int i = 0; i < KEYS_MAX; i++)
      key_file[i] = '1;
    if (load_program("b1_top_program.hex")) begin
      $readmemh({cases_dir, "/b1_top_keys.hex"}, key_file);
      $readmemh({cases_dir, "/b1_top_results.hex"}, result_file);
      start_up();
      run_program();
      drain_keys();
      $display("results checked %0d", results_seen);
      if (results_seen != key_limit)
        bench_error($sformatf("%0d of %0d results seen", results_seen, key_limit));
    end else
      bench_error("no program");
    report();
    $finish;
  end

endmodule
