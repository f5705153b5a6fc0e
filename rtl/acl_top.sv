// Bengaline-ACL top level: key front end, four rule slices, result merge, pass-through and ring stop.
module acl_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic [111:0] key_data,
  output logic         key_ready,

  output logic         result_valid,
  output logic [31:0]  result_data,

  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,           // top chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  localparam int SLICES = 4;

  // RESET CONTROL
  logic rst_req;
  logic rst_core;
  logic rst_core_next;
  logic rst_sync;
  logic core_handshake_reset;
  logic acknowledge_clear;
  logic ring_rst;
  logic ring_handshake_reset;
  logic request_clear;
  logic core_reset_seen;

  acl_top_reset u_reset (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .scan_mode            (scan_mode),
    .rst_req              (rst_req),
    .rst_core             (rst_core),
    .rst_core_next        (rst_core_next),
    .rst_sync             (rst_sync),
    .core_handshake_reset (core_handshake_reset),
    .acknowledge_clear    (acknowledge_clear),
    .ring_rst             (ring_rst),
    .ring_handshake_reset (ring_handshake_reset),
    .request_clear        (request_clear),
    .core_reset_seen      (core_reset_seen)
  );

  // KEY REGISTER
  logic        slot_edge;
  logic        epoch;
  logic        lookup_valid;
  logic        lookup_slot;
  logic [63:0] lookup_addr;
  logic [15:0] lookup_port;
  logic [7:0]  lookup_proto;
  logic        lookup_frag;
  logic [22:0] lookup_tag;

  acl_top_key u_key (
    .clk          (clk),
    .rst_req      (rst_req),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_ready    (key_ready),
    .slot_edge    (slot_edge),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot),
    .lookup_addr  (lookup_addr),
    .lookup_port  (lookup_port),
    .lookup_proto (lookup_proto),
    .lookup_frag  (lookup_frag),
    .lookup_tag   (lookup_tag)
  );

  // CONFIGURATION BUS
  logic [5:0]       cfg_sel;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [5:0][31:0] cfg_rdata;
  logic [7:0]       slice_port_ready;

  // FRONT END
  logic        lu_valid;
  logic        lu_slot;
  logic        lu_epoch;
  logic [63:0] lu_chunk;
  logic [7:0]  lu_proto;
  logic [5:0]  lu_index;

  acl_frontend u_frontend (
    .clk       (clk),
    .rst_sync  (rst_sync),
    .key_valid (lookup_valid),
    .key_slot  (lookup_slot),
    .key_epoch (epoch),
    .key_addr  (lookup_addr),
    .key_port  (lookup_port),
    .key_proto (lookup_proto),
    .key_frag  (lookup_frag),
    .lu_valid  (lu_valid),
    .lu_slot   (lu_slot),
    .lu_epoch  (lu_epoch),
    .lu_chunk  (lu_chunk),
    .lu_proto  (lu_proto),
    .lu_index  (lu_index),
    .cfg_sel   (cfg_sel[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  // RULE SLICES
  logic [SLICES-1:0] win_hit;
  logic [7:0]        win_priority [SLICES];
  logic [5:0]        win_rule [SLICES];

  acl_slice u_slice0 (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .lu_valid       (lu_valid),
    .lu_slot        (lu_slot),
    .lu_epoch       (lu_epoch),
    .lu_chunk       (lu_chunk),
    .lu_proto       (lu_proto),
    .lu_index       (lu_index),
    .win_hit        (win_hit[0]),
    .win_priority   (win_priority[0]),
    .win_rule       (win_rule[0]),
    .cfg_sel        (cfg_sel[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_port_ready (slice_port_ready[1:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  acl_slice u_slice1 (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .lu_valid       (lu_valid),
    .lu_slot        (lu_slot),
    .lu_epoch       (lu_epoch),
    .lu_chunk       (lu_chunk),
    .lu_proto       (lu_proto),
    .lu_index       (lu_index),
    .win_hit        (win_hit[1]),
    .win_priority   (win_priority[1]),
    .win_rule       (win_rule[1]),
    .cfg_sel        (cfg_sel[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_port_ready (slice_port_ready[3:2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  acl_slice u_slice2 (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .lu_valid       (lu_valid),
    .lu_slot        (lu_slot),
    .lu_epoch       (lu_epoch),
    .lu_chunk       (lu_chunk),
    .lu_proto       (lu_proto),
    .lu_index       (lu_index),
    .win_hit        (win_hit[2]),
    .win_priority   (win_priority[2]),
    .win_rule       (win_rule[2]),
    .cfg_sel        (cfg_sel[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[4]),
    .cfg_port_ready (slice_port_ready[5:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  acl_slice u_slice3 (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .lu_valid       (lu_valid),
    .lu_slot        (lu_slot),
    .lu_epoch       (lu_epoch),
    .lu_chunk       (lu_chunk),
    .lu_proto       (lu_proto),
    .lu_index       (lu_index),
    .win_hit        (win_hit[3]),
    .win_priority   (win_priority[3]),
    .win_rule       (win_rule[3]),
    .cfg_sel        (cfg_sel[5]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[5]),
    .cfg_port_ready (slice_port_ready[7:6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Top chains are stitched by the flow
  assign scan_out[24:20] = '0;

  // RESULT
  acl_top_result u_result (
    .clk           (clk),
    .rst_core      (rst_core),
    .rst_core_next (rst_core_next),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .win_hit       (win_hit),
    .win_priority  (win_priority),
    .win_rule      (win_rule),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  // PASS-THROUGH
  logic [575:0] pt_middle;

  acl_top_pt_stage u_pt_stage1 (
    .clk (clk),
    .d   (pt_in),
    .q   (pt_middle)
  );

  acl_top_pt_stage u_pt_stage2 (
    .clk (clk),
    .d   (pt_middle),
    .q   (pt_out)
  );

  // CONFIGURATION MASTER AND TOP REGISTERS
  logic        request_toggle;
  logic        command_write;
  logic [2:0]  command_block;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;

  acl_top_config u_config (
    .clk                  (clk),
    .core_handshake_reset (core_handshake_reset),
    .acknowledge_clear    (acknowledge_clear),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle),
    .command_write        (command_write),
    .command_block        (command_block),
    .command_addr         (command_addr),
    .command_wdata        (command_wdata),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_data     (acknowledge_data),
    .cfg_sel              (cfg_sel),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rdata            (cfg_rdata)
  );

  acl_top_registers u_registers (
    .clk              (clk),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .cfg_sel          (cfg_sel[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[0]),
    .slice_port_ready (slice_port_ready),
    .slot_edge        (slot_edge),
    .epoch            (epoch)
  );

  // RING STOP
  acl_top_ring_stop u_ring_stop (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_handshake_reset (ring_handshake_reset),
    .request_clear        (request_clear),
    .core_reset_seen      (core_reset_seen),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .request_toggle       (request_toggle),
    .command_write        (command_write),
    .command_block        (command_block),
    .command_addr         (command_addr),
    .command_wdata        (command_wdata),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_data     (acknowledge_data)
  );

endmodule
