`timescale 1ns/1ps

module acl_b1_slice_tb;

  localparam int SLOT_PHASE = 15;            // cycle of the slot marker within every 16
  localparam int ALIGN_PHASE = 1;            // cycle of an aligned job start
  localparam int COMMAND_GAP = 4;            // the configuration bus takes a command every 4 cycles
  localparam int SWAPS_MAX = 8;

  // CLOCK
  real period_ns = 0.8888;
  logic clk = 1'b0;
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

  always @(posedge clk)
    cycle <= cycle + 1;

  `include "acl_b1_common.svh"

  // DUT
  logic rst_sync = 1'b1;
  logic lu_valid = 1'b0;
  logic lu_slot = 1'b0;
  logic [63:0] lu_chunk = '0;
  logic [7:0] lu_proto = '0;
  logic [5:0] lu_index = '0;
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

  acl_slice dut (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .lu_valid       (lu_valid),
    .lu_slot        (lu_slot),
    .lu_epoch       (1'b0),
    .lu_chunk       (lu_chunk),
    .lu_proto       (lu_proto),
    .lu_index       (lu_index),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // WATCHDOG
  initial begin
    realtime limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR watchdog expired at %0t ns in case %0d", $realtime, case_now);
    report();
    $display("BENCH FAIL");
    $finish;
  end

  // LOOKUPS AND SLOT MARKERS
  // Lookups only make the copy engine wait for slot cycles, so their results are not judged here.
  bit traffic = 0;
  int unsigned seed = 1;

  function automatic int unsigned random32();
    seed = seed * 1664525 + 1013904223;
    return seed ^ (seed >> 15);
  endfunction

  always @(negedge clk) begin
    lu_slot <= (cycle % 16) == SLOT_PHASE;
    lu_valid <= traffic && (cycle % 16) != SLOT_PHASE;
    lu_chunk <= {random32(), random32()};
    lu_proto <= 8'(random32());
    lu_index <= 6'(random32());
  end

  // CONFIGURATION BUS
  // A command is driven in cycle c and the slice registers it at the edge that ends c. Read data
  // loads at edge c+2, where it is sampled.
  longint last_command = -100;

  task automatic command(bit write, int register, bit [31:0] data, longint at, output bit [31:0] read_data);
    if (at < last_command + COMMAND_GAP)
      at = last_command + COMMAND_GAP;
    @(negedge clk);
    while (cycle < at)
      @(negedge clk);
    cfg_sel <= 1'b1;
    cfg_write <= write;
    cfg_addr <= 8'(register);
    cfg_wdata <= data;
    last_command = cycle;
    @(negedge clk);
    cfg_sel <= 1'b0;
    cfg_write <= 1'b0;
    cfg_wdata <= '0;
    @(negedge clk);
    read_data = cfg_rdata;
  endtask

  task automatic write_at(int register, bit [31:0] data, longint at);
    bit [31:0] ignored;
    command(1, register, data, at, ignored);
  endtask

  task automatic read_at(int register, longint at, output bit [31:0] data);
    command(0, register, 0, at, data);
  endtask

  task automatic wait_idle();
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_at(SL_STATUS, 0, data);
      polls++;
    end while (data[0] && polls < 50000);
    if (data[0])
      bench_error("slice stays busy");
  endtask

  function automatic longint next_aligned();
    longint at;
    at = last_command + COMMAND_GAP;
    while (at % 16 != ALIGN_PHASE)
      at++;
    return at;
  endfunction

  // CALIBRATION
  // The job runs once with the bank map read after every slot marker. A map that differs from
  // the one read after the marker before belongs to a swap at that marker. A replay from the same
  // slot phase and the same traffic takes the same cycles.
  longint swap_at [SWAPS_MAX];               // marker cycle of each swap, from the job's start
  int swap_count = 0;
  longint job_start = 0;

  task automatic calibrate_job(int register, bit [31:0] data);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] status;
    bit [31:0] last_low;
    bit [31:0] last_high;
    longint marker;
    read_at(SL_BANK_MAP_LO, 0, last_low);
    read_at(SL_BANK_MAP_HI, 0, last_high);
    job_start = next_aligned();
    write_at(register, data, job_start);
    swap_count = 0;
    marker = job_start - ALIGN_PHASE + SLOT_PHASE;
    do begin
      read_at(SL_BANK_MAP_LO, marker + 6, low);
      read_at(SL_BANK_MAP_HI, marker + 10, high);
      read_at(SL_STATUS, marker + 14, status);
      if ({low, high} != {last_low, last_high}) begin
        if (swap_count < SWAPS_MAX)
          swap_at[swap_count] = marker - job_start;
        swap_count++;
      end
      last_low = low;
      last_high = high;
      marker += 16;
    end while (status[0] && marker < job_start + 100000);
    if (status[0] || swap_count == 0 || swap_count > SWAPS_MAX)
      bench_error($sformatf("calibration found %0d swaps", swap_count));
    $display("calibration: %0d swaps, first at %0d, last at %0d cycles after the start", swap_count, swap_at[0],
             swap_at[(swap_count > 0) ? swap_count - 1 : 0]);
  endtask

  function automatic longint timing_target(int phase, int swap, int offset);
    if (swap_count == 0 || swap > swap_count || (phase == PHASE_SWAP && swap < 1) || (phase == PHASE_BETWEEN && swap < 2)) begin
      bench_error($sformatf("timing names swap %0d of %0d", swap, swap_count));
      return 0;
    end
    case (phase)
      PHASE_MID: return job_start + swap_at[0] / 2;
      PHASE_SWAP: return job_start + swap_at[swap - 1] + offset;
      PHASE_BETWEEN: return job_start + (swap_at[swap - 2] + swap_at[swap - 1]) / 2;
      default: bench_error($sformatf("unknown timing phase %0d", phase));
    endcase
    return 0;
  endfunction

  // PROGRAM PLAYER
  task automatic run_program();
    int line;
    bit aligned;
    bit calibrating;
    bit timed;
    longint target;
    line = 0;
    aligned = 0;
    calibrating = 0;
    timed = 0;
    target = 0;
    forever begin
      bit [7:0] kind;
      bit [7:0] block;
      bit [7:0] register;
      bit [7:0] argument;
      bit [31:0] data;
      bit [31:0] value;
      {kind, block, register, argument, data} = program_line[line];
      if (kind == KIND_WRITE || kind == KIND_READ_CHECK || kind == KIND_WAIT_IDLE)
        if (block != 2)
          bench_error($sformatf("program line %0d names block %0d", line, block));
      case (kind)
        KIND_WRITE: begin
          if (calibrating)
            calibrate_job(register, data);
          else if (aligned) begin
            job_start = next_aligned();
            write_at(register, data, job_start);
          end else if (timed) begin
            if (target < last_command + COMMAND_GAP)
              bench_error($sformatf("timed command at cycle %0d falls before the bus is free", target));
            write_at(register, data, target);
          end else
            write_at(register, data, 0);
          aligned = 0;
          calibrating = 0;
          timed = 0;
        end
        KIND_WAIT_IDLE: wait_idle();
        KIND_READ_CHECK: begin
          read_at(register, 0, value);
          check(argument[7] ? B1_ONLY : COMMON, value == data,
                $sformatf("%02h reads %h, model %h", register, value, data));
        end
        KIND_ALIGN: aligned = 1;
        KIND_CALIBRATE: calibrating = 1;
        KIND_TIMING: begin
          timed = 1;
          if (argument[3:0] == PHASE_FIRST)
            target = last_command + COMMAND_GAP;
          else
            target = timing_target(argument[3:0], argument[7:4], int'(data));
        end
        KIND_EITHER: begin
          // Read 8 cycles after the commit: the copy has ended, and an accepted mask-0 commit
          // still waits for its slot.
          read_at(SL_STATUS, last_command + 8, value);
          check(EITHER, value[0] ^ value[3], $sformatf("STATUS %h after a commit at the last swap", value));
          $display("either: commit %s at cycle %0d", value[0] ? "accepted" : value[3] ? "dropped" : "lost",
                   last_command);
        end
        KIND_TRAFFIC: traffic = data[0];
        KIND_CORE_RESET: begin
          @(negedge clk);
          rst_sync <= 1'b1;
          repeat (8)
            @(negedge clk);
          rst_sync <= 1'b0;
          repeat (4)
            @(negedge clk);
        end
        KIND_CASE: begin
          start_case(data);
          $display("case %0d at cycle %0d: %s", case_now, cycle, case_name[case_now]);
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
    if (load_program("b1_slice_program.hex")) begin
      repeat (8)
        @(negedge clk);
      rst_sync <= 1'b0;
      repeat (4)
        @(negedge clk);
      run_program();
    end else
      bench_error("no program");
    report();
    $finish;
  end

endmodule
