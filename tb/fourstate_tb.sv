`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 1.37;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int KEY_COUNT = 40;
  localparam int LATENCY = 9;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  // Data inputs stay unknown whenever their valid is 0, and every input but the mode pins starts unknown.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         key_valid = 1'bx;
  logic [111:0] key_data = 'x;
  logic         key_ready;
  logic         result_valid;
  logic [31:0]  result_data;
  logic [575:0] pt_in = 'x;
  logic [575:0] pt_out;
  logic         ring_in_valid = 1'bx;
  logic [15:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [24:0]  scan_in = 'x;
  logic [24:0]  scan_out;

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

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;
  int clk_checks = 0;
  int ring_checks = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Outputs are sampled at the falling edge of their own clock, away from every register update.
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(key_ready))
        report($sformatf("key_ready is %b", key_ready));
      if ($isunknown(result_valid))
        report($sformatf("result_valid is %b", result_valid));
      else if (result_valid && $isunknown(result_data))
        report($sformatf("result_data is %h while result_valid is 1", result_data));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %h", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid))
        report($sformatf("ring_out_valid is %b", ring_out_valid));
      else if (ring_out_valid && $isunknown(ring_out_data))
        report($sformatf("ring_out_data is %h while ring_out_valid is 1", ring_out_data));
    end
  end

  // A glitch to X between two samples is caught as well.
  // Icarus 13 gives a wrong $isunknown of a concatenation, so each output is tested alone.
  bit started_unknown = 1'b0;
  realtime known_from = -1.0;

  always @(key_ready or result_valid or ring_out_valid) begin
    #0;
    if (!($isunknown(key_ready) || $isunknown(result_valid) || $isunknown(ring_out_valid))) begin
      if (known_from < 0.0)
        known_from = $realtime;
    end else begin
      started_unknown = 1'b1;
      known_from = -1.0;
      if (checking)
        report($sformatf("control output unknown: key_ready %b result_valid %b ring_out_valid %b", key_ready,
                         result_valid, ring_out_valid));
    end
  end

  // KEYS AND RESULTS
  int keys_sent = 0;
  int keys_accepted = 0;
  int results_seen = 0;
  int hits_seen = 0;
  logic [22:0] tag_expected [$];

  always @(posedge clk) begin
    if (checking && key_valid === 1'b1 && key_ready === 1'b1) begin
      keys_accepted++;
      tag_expected.push_back(key_data[22:0]);
    end
    if (checking && result_valid === 1'b1) begin
      logic [22:0] tag;
      results_seen++;
      if (tag_expected.size() == 0)
        report("result with no key accepted");
      else begin
        tag = tag_expected.pop_front();
        if (result_data[31:9] !== tag)
          report($sformatf("result tag %h, expected %h", result_data[31:9], tag));
      end
      // Reset disables every rule, so nothing may match.
      if (result_data[8] !== 1'b0)
        hits_seen++;
    end
  end

  task automatic send_keys(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      key_valid = 1'b1;
      key_data = {$urandom, $urandom, $urandom, $urandom};
      key_data[22:0] = 23'(keys_sent);
      @(posedge clk);
      if (key_ready === 1'b1) begin
        sent++;
        keys_sent++;
      end
      #(CLK_PERIOD / 4.0);
      key_valid = 1'b0;
      key_data = 'x;
      if (sent % 4 == 3)
        repeat (3)
          @(posedge clk);
    end
  endtask

  // RING
  int ring_responses = 0;
  int ring_words = 0;
  logic [15:0] response [4];

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      response[ring_words % 4] = ring_out_data;
      ring_words++;
      if (ring_words % 4 == 0)
        ring_responses++;
    end
  end

  task automatic ring_word(logic valid, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 16'hxxxx;
  endtask

  task automatic ring_read(logic [7:0] block, logic [7:0] register);
    ring_word(1'b1, 16'h4000);
    ring_word(1'b1, {block, register});
    ring_word(1'b1, 16'h0000);
    ring_word(1'b1, 16'h0000);
    ring_word(1'b0, 16'h0);
  endtask

  // RESETS
  // Both resets start asserted and are held for exactly their minimum lengths.
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #(CLK_PERIOD * 0.3);
    key_valid = 1'b0;
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES)
      @(posedge ring_clk);
    #(RING_PERIOD * 0.4);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // MAIN
  initial begin
    int responses_before;
    wait (core_released && ring_released);
    checking = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);

    // The outputs must have started unknown, or the run proves nothing about the resets.
    if (!started_unknown)
      report("no control output was ever unknown before the resets released");
    else
      $display("control outputs known from %0.3f ns", known_from);

    // idle
    repeat (IDLE_CYCLES)
      @(posedge clk);

    // keys
    send_keys(KEY_COUNT);
    repeat (LATENCY + 20)
      @(posedge clk);

    // ring reads of the ID and of an unmapped block
    responses_before = ring_responses;
    ring_read(8'h00, 8'h00);
    repeat (20)
      @(posedge ring_clk);
    if (ring_responses != responses_before + 1)
      report($sformatf("ID read gave %0d responses", ring_responses - responses_before));
    else if (response[0] !== 16'hC000 || response[1] !== 16'h0000 || {response[2], response[3]} !== 32'h4143_4C00)
      report($sformatf("ID read response %h %h %h %h", response[0], response[1], response[2], response[3]));
    ring_read(8'h07, 8'h00);
    repeat (20)
      @(posedge ring_clk);
    if (ring_responses != responses_before + 2)
      report("unmapped read gave no response");
    else if (response[0] !== 16'hE000 || {response[2], response[3]} !== 32'h0)
      report($sformatf("unmapped read response %h %h %h %h", response[0], response[1], response[2], response[3]));

    // keys again after the ring traffic, then idle
    send_keys(KEY_COUNT / 2);
    repeat (IDLE_CYCLES)
      @(posedge clk);

    if (keys_accepted != keys_sent || results_seen != keys_sent)
      report($sformatf("%0d keys sent, %0d accepted, %0d results", keys_sent, keys_accepted, results_seen));
    if (hits_seen != 0)
      report($sformatf("%0d results hit with every rule disabled", hits_seen));
    if (clk_checks < 300 || ring_checks < 50)
      report($sformatf("only %0d clk and %0d ring_clk samples checked", clk_checks, ring_checks));
    $display("checked %0d clk and %0d ring_clk cycles, %0d keys, %0d results, %0d ring responses", clk_checks,
             ring_checks, keys_sent, results_seen, ring_responses);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    $display("ERROR watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
