  // PROGRAM LINE KINDS
  // The numbers are those of eco/tb/gen_b1_cases.py.
  localparam int KIND_WRITE = 1;
  localparam int KIND_WAIT_IDLE = 2;
  localparam int KIND_READ_CHECK = 3;
  localparam int KIND_KEYS = 4;
  localparam int KIND_DRAIN = 5;
  localparam int KIND_CORE_RESET = 6;
  localparam int KIND_TIMING = 7;
  localparam int KIND_CALIBRATE = 8;
  localparam int KIND_EITHER = 9;
  localparam int KIND_TRAFFIC = 10;
  localparam int KIND_ALIGN = 11;
  localparam int KIND_CASE = 12;
  localparam int KIND_END = 15;

  localparam int PHASE_FIRST = 1;
  localparam int PHASE_MID = 2;
  localparam int PHASE_SWAP = 3;
  localparam int PHASE_BETWEEN = 4;

  localparam int PROGRAM_MAX = 8192;
  localparam int CASES_MAX = 64;

  // CHECK CLASSES
  localparam int COMMON = 0;                 // A0 and B1 agree
  localparam int B1_ONLY = 1;                // the A0 model gives another value
  localparam int EITHER = 2;                 // dropped or accepted at the end of a copy

  localparam int SL_STATUS = 8'h00;
  localparam int SL_BANK_MAP_LO = 8'h19;
  localparam int SL_BANK_MAP_HI = 8'h1A;
  localparam int TOP_STATUS = 8'h01;

  // PROGRAM
  bit [63:0] program_line [PROGRAM_MAX];
  string cases_dir = "build/b1_test/cases";
  string case_name [CASES_MAX];
  int case_count = 0;
  int case_now = 0;
  bit case_run [CASES_MAX];

  function automatic void load_cases();
    int handle;
    int number;
    string line;
    string name;
    void'($value$plusargs("cases=%s", cases_dir));
    for (int i = 0; i < CASES_MAX; i++)
      case_name[i] = "";
    handle = $fopen({cases_dir, "/b1_cases.txt"}, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s/b1_cases.txt", cases_dir);
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%d", number) == 1 && number > 0 && number < CASES_MAX) begin
        int space;
        space = 0;
        while (space < line.len() && line[space] != " ")
          space++;
        name = line.substr(space + 1, line.len() - 2);
        case_name[number] = name;
        if (number > case_count)
          case_count = number;
      end
    end
    $fclose(handle);
  endfunction

  // ERRORS
  int checks [3];
  int misses [3];
  int case_misses [CASES_MAX][3];
  int messages = 0;

  function automatic void check(int kind, bit good, string message);
    checks[kind]++;
    if (good)
      return;
    misses[kind]++;
    case_misses[case_now][kind]++;
    messages++;
    if (messages <= 40)
      $display("MISS %s case %0d cycle %0d: %s", (kind == B1_ONLY) ? "b1-only" : (kind == EITHER) ? "either" : "common",
               case_now, cycle, message);
  endfunction

  function automatic void bench_error(string message);
    check(COMMON, 0, {"bench: ", message});
  endfunction

  function automatic void report();
    bit good;
    for (int n = 1; n <= case_count; n++) begin
      int missed;
      if (!case_run[n])
        continue;
      missed = case_misses[n][COMMON] + case_misses[n][B1_ONLY] + case_misses[n][EITHER];
      $display("CASE %0d %s: %s (common %0d, b1-only %0d, either %0d missed)", n, missed ? "FAIL" : "PASS",
               case_name[n], case_misses[n][COMMON], case_misses[n][B1_ONLY], case_misses[n][EITHER]);
    end
    $display("CHECKS common %0d of %0d missed, b1-only %0d of %0d missed, either %0d of %0d missed",
             misses[COMMON], checks[COMMON], misses[B1_ONLY], checks[B1_ONLY], misses[EITHER], checks[EITHER]);
    good = case_count > 0 && checks[COMMON] > 0 && checks[B1_ONLY] > 0;
    if (!good)
      $display("ERROR no case was run");
    good &= misses[COMMON] + misses[B1_ONLY] + misses[EITHER] == 0;
    if (good)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

  function automatic void start_case(int number);
    case_now = number;
    if (number > 0 && number < CASES_MAX)
      case_run[number] = 1;
  endfunction

  function automatic bit load_program(string name);
    for (int i = 0; i < PROGRAM_MAX; i++)
      program_line[i] = '1;
    $readmemh({cases_dir, "/", name}, program_line);
    if (program_line[0] == '1) begin
      $display("ERROR program %s/%s missing", cases_dir, name);
      return 0;
    end
    return 1;
  endfunction
