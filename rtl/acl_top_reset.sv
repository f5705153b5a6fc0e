// Reset synchronizers of both clock domains and the cross copies used by the ring handshake.
module acl_top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,

  output logic rst_req,                   // clk: first stage, clears key_ready
  output logic rst_core,                  // clk: core reset of the top
  output logic rst_core_next,             // clk: rst_core of the next cycle
  output logic rst_sync,                  // clk: registered copy for the partitions
  output logic core_handshake_reset,      // clk: core or ring domain in reset
  output logic acknowledge_clear,         // clk: ring handshake reset seen in the core

  output logic ring_rst,                  // ring_clk: ring reset
  output logic ring_handshake_reset,      // ring_clk: ring or core domain in reset
  output logic request_clear,             // ring_clk: core handshake reset seen in the ring
  output logic core_reset_seen            // ring_clk: core domain in reset, return window included
);

  // CORE DOMAIN
  logic core_reset_sync;
  logic rst_req_delay;
  logic rst_core_q;
  logic rst_sync_q;

  acl_sync u_core_reset_sync (
    .clk (clk),
    .d   (!rst_n),
    .q   (core_reset_sync)
  );

  assign rst_req = scan_mode ? !rst_n : core_reset_sync;

  // Assertion reaches rst_core one cycle after key_ready falls, release reaches both at once.
  always_ff @(posedge clk) begin
    rst_req_delay <= rst_req;
    rst_core_q <= rst_req && rst_req_delay;
    rst_sync_q <= rst_core;
  end

  assign rst_core = scan_mode ? !rst_n : rst_core_q;
  assign rst_core_next = scan_mode ? !rst_n : rst_req && rst_req_delay;
  assign rst_sync = scan_mode ? !rst_n : rst_sync_q;

  // RING DOMAIN
  logic ring_reset_sync;

  acl_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (!ring_rst_n),
    .q   (ring_reset_sync)
  );

  assign ring_rst = scan_mode ? !ring_rst_n : ring_reset_sync;

  // CROSS COPIES
  logic ring_reset_in_core_sync;
  logic ring_reset_in_core;
  logic core_reset_in_ring_sync;
  logic core_reset_in_ring;

  acl_sync u_ring_reset_to_core (
    .clk (clk),
    .d   (ring_reset_sync),
    .q   (ring_reset_in_core_sync)
  );

  acl_sync u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (rst_core_q),
    .q   (core_reset_in_ring_sync)
  );

  assign ring_reset_in_core = scan_mode ? !ring_rst_n : ring_reset_in_core_sync;
  assign core_reset_in_ring = scan_mode ? !rst_n : core_reset_in_ring_sync;

  assign core_handshake_reset = rst_core || ring_reset_in_core;
  assign ring_handshake_reset = ring_rst || core_reset_in_ring;

  // RETURN COPIES
  // Each side's handshake reset is registered before it crosses, so the synchronizer input
  // never sees a glitch of the OR.
  logic core_handshake_reset_q;
  logic ring_handshake_reset_q;
  logic request_clear_sync;
  logic acknowledge_clear_sync;

  always_ff @(posedge clk) begin
    core_handshake_reset_q <= core_handshake_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_handshake_reset_q <= ring_handshake_reset;
  end

  acl_sync u_core_handshake_to_ring (
    .clk (ring_clk),
    .d   (core_handshake_reset_q),
    .q   (request_clear_sync)
  );

  acl_sync u_ring_handshake_to_core (
    .clk (clk),
    .d   (ring_handshake_reset_q),
    .q   (acknowledge_clear_sync)
  );

  assign request_clear = scan_mode ? (!rst_n || !ring_rst_n) : request_clear_sync;
  assign acknowledge_clear = scan_mode ? (!rst_n || !ring_rst_n) : acknowledge_clear_sync;

  assign core_reset_seen = core_reset_in_ring || request_clear;

endmodule
