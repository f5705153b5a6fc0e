// Configuration master on clk: takes ring commands across the handshake and drives the cfg bus.
module acl_top_config (
  input  logic             clk,
  input  logic             core_handshake_reset,
  input  logic             acknowledge_clear,
  input  logic             scan_en,

  input  logic             request_toggle,     // ring_clk domain
  input  logic             command_write,      // held by the ring stop while the request crosses
  input  logic [2:0]       command_block,
  input  logic [7:0]       command_addr,
  input  logic [31:0]      command_wdata,
  output logic             acknowledge_toggle,
  output logic [31:0]      acknowledge_data,   // held until the next command

  output logic [5:0]       cfg_sel,            // block 0 top registers, 1 frontend, 2..5 slices
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [5:0][31:0] cfg_rdata
);

  // REQUEST DETECTION
  logic       request_sync;
  logic       request_seen;
  logic [2:0] access_stage;          // cycles c, c+1, c+2 of an access
  logic       new_request;

  acl_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign new_request = request_sync != request_seen && access_stage == '0;

  // COMMAND ISSUE
  logic [2:0] block;
  logic       command_clk;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      request_seen <= 1'b0;
      access_stage <= '0;
      cfg_sel <= '0;
    end else begin
      access_stage <= {access_stage[1:0], new_request};
      if (new_request)
        request_seen <= request_sync;
      for (int k = 0; k < 6; k++)
        cfg_sel[k] <= new_request && command_block == 3'(k);
    end
  end

  acl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (new_request || core_handshake_reset),
    .test_enable (scan_en),
    .clk_gated   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (core_handshake_reset) begin
      block <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      block <= command_block;
      cfg_write <= command_write;
      cfg_addr <= command_addr;
      cfg_wdata <= command_wdata;
    end
  end

  // ACKNOWLEDGE
  // Read data is sampled at edge c+3 and the toggle flips at the same edge. The two-flop
  // synchronizer on ring_clk sees the toggle at least one ring cycle later.
  logic sample;
  logic data_clk;

  assign sample = access_stage[2];

  acl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  logic [31:0] selected_rdata;

  always_comb begin
    selected_rdata = '0;
    for (int k = 0; k < 6; k++) begin
      if (block == 3'(k))
        selected_rdata = cfg_rdata[k];
    end
  end

  // Never reset: the ring side may still be capturing it when a reset begins.
  always_ff @(posedge data_clk) begin
    acknowledge_data <= selected_rdata;
  end

  // The own toggle clears only once the ring side is seen in reset.
  always_ff @(posedge clk) begin
    if (acknowledge_clear)
      acknowledge_toggle <= 1'b0;
    else if (sample && !core_handshake_reset)
      acknowledge_toggle <= request_seen;
  end

endmodule
