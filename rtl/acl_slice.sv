// Rule slice with eleven table banks, the copy engine and the winner select.
module acl_slice #(
  parameter int RULES = 64
) (
  input  logic        clk,
  input  logic        rst_sync,
  input  logic        lu_valid,
  input  logic        lu_slot,
  input  logic        lu_epoch,
  input  logic [63:0] lu_chunk,
  input  logic [7:0]  lu_proto,
  input  logic [5:0]  lu_index,
  output logic        win_hit,
  output logic [7:0]  win_priority,
  output logic [5:0]  win_rule,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_port_ready,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // LOOKUP INPUT REGISTER
  logic        lookup_valid;
  logic        lookup_slot;
  logic        lookup_epoch;
  logic [63:0] lookup_chunk;
  logic [7:0]  lookup_proto;
  logic [5:0]  lookup_index;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      lookup_valid <= 1'b0;
      lookup_slot <= 1'b0;
    end else begin
      lookup_valid <= lu_valid;
      lookup_slot <= lu_slot;
    end
  end

  always_ff @(posedge clk) begin
    lookup_epoch <= lu_epoch;
    lookup_chunk <= lu_chunk;
    lookup_proto <= lu_proto;
    lookup_index <= lu_index;
  end

  // CONFIGURATION
  logic [RULES-1:0]      rule_enable;
  logic [7:0][7:0]       stage_chunk_value;
  logic [7:0][7:0]       stage_chunk_mask;
  logic [7:0]            stage_proto_value;
  logic [7:0]            stage_proto_mask;
  logic [5:0]            stage_port_low;
  logic [5:0]            stage_port_high;
  logic                  stage_port_any;
  logic [7:0]            stage_priority;
  logic                  commit_start;
  logic [5:0]            commit_rule;
  logic [9:0]            commit_tables;
  logic                  replace_start;
  logic [3:0]            replace_table;
  logic                  register_start;
  logic                  register_cancel;
  logic                  cancel_refused;
  logic                  direct_write;
  logic [7:0]            direct_entry;
  logic [63:0]           direct_data;
  logic [RULES-1:0][7:0] rule_priority;

  // ENGINE
  logic [10:0][3:0]      bank_map;
  logic                  engine_busy;
  logic                  copying;
  logic                  registered;
  logic                  epoch;
  logic                  hold_active;
  logic [5:0]            engine_rule;
  logic                  apply;
  logic                  copy_read;
  logic [3:0]            copy_bank;
  logic [7:0]            copy_entry;
  logic                  write_valid;
  logic [3:0]            write_bank;
  logic [7:0]            write_entry;
  logic [63:0]           write_data;

  // BANKS
  logic [10:0]           bank_enable;
  logic [10:0]           bank_write;
  logic [10:0][7:0]      bank_address;
  logic [10:0][63:0]     bank_data;
  logic [10:0]           bank_inactive;
  logic [RULES-1:0]      rule_mask;
  logic                  data_valid;
  logic [RULES-1:0]      match;
  logic                  match_valid;

  acl_slice_config #(
    .RULES (RULES)
  ) u_config (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .scan_en           (scan_en),
    .cfg_sel           (cfg_sel),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .engine_busy       (engine_busy),
    .copying           (copying),
    .registered        (registered),
    .epoch             (epoch),
    .bank_map          (bank_map),
    .hold_active       (hold_active),
    .engine_rule       (engine_rule),
    .rule_priority     (rule_priority),
    .rule_enable       (rule_enable),
    .stage_chunk_value (stage_chunk_value),
    .stage_chunk_mask  (stage_chunk_mask),
    .stage_proto_value (stage_proto_value),
    .stage_proto_mask  (stage_proto_mask),
    .stage_port_low    (stage_port_low),
    .stage_port_high   (stage_port_high),
    .stage_port_any    (stage_port_any),
    .stage_priority    (stage_priority),
    .commit_start      (commit_start),
    .commit_rule       (commit_rule),
    .commit_tables     (commit_tables),
    .replace_start     (replace_start),
    .replace_table     (replace_table),
    .register_start    (register_start),
    .register_cancel   (register_cancel),
    .cancel_refused    (cancel_refused),
    .direct_write      (direct_write),
    .direct_entry      (direct_entry),
    .direct_data       (direct_data)
  );

  acl_slice_engine #(
    .RULES (RULES)
  ) u_engine (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_epoch      (lookup_epoch),
    .commit_start      (commit_start),
    .commit_rule       (commit_rule),
    .commit_tables     (commit_tables),
    .replace_start     (replace_start),
    .replace_table     (replace_table),
    .register_start    (register_start),
    .register_cancel   (register_cancel),
    .cancel_refused    (cancel_refused),
    .direct_write      (direct_write),
    .direct_entry      (direct_entry),
    .direct_data       (direct_data),
    .stage_chunk_value (stage_chunk_value),
    .stage_chunk_mask  (stage_chunk_mask),
    .stage_proto_value (stage_proto_value),
    .stage_proto_mask  (stage_proto_mask),
    .stage_port_low    (stage_port_low),
    .stage_port_high   (stage_port_high),
    .stage_port_any    (stage_port_any),
    .match             (match),
    .bank_map          (bank_map),
    .engine_busy       (engine_busy),
    .copying           (copying),
    .registered        (registered),
    .epoch             (epoch),
    .hold_active       (hold_active),
    .engine_rule       (engine_rule),
    .apply             (apply),
    .copy_read         (copy_read),
    .copy_bank         (copy_bank),
    .copy_entry        (copy_entry),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_entry       (write_entry),
    .write_data        (write_data),
    .port_ready        (cfg_port_ready)
  );

  acl_slice_address #(
    .RULES (RULES)
  ) u_address (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .lookup_valid  (lookup_valid),
    .lookup_epoch  (lookup_epoch),
    .lookup_chunk  (lookup_chunk),
    .lookup_proto  (lookup_proto),
    .lookup_index  (lookup_index),
    .bank_map      (bank_map),
    .rule_enable   (rule_enable),
    .hold_active   (hold_active),
    .hold_rule     (engine_rule),
    .copy_read     (copy_read),
    .copy_bank     (copy_bank),
    .copy_entry    (copy_entry),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_entry   (write_entry),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_inactive (bank_inactive),
    .rule_mask     (rule_mask),
    .data_valid    (data_valid)
  );

  // TABLE BANKS
  acl_sram_256x64 u_bank0 (.clk (clk), .ce (bank_enable[0]), .we (bank_write[0]), .addr (bank_address[0]), .wdata (write_data), .rdata (bank_data[0]));
  acl_sram_256x64 u_bank1 (.clk (clk), .ce (bank_enable[1]), .we (bank_write[1]), .addr (bank_address[1]), .wdata (write_data), .rdata (bank_data[1]));
  acl_sram_256x64 u_bank2 (.clk (clk), .ce (bank_enable[2]), .we (bank_write[2]), .addr (bank_address[2]), .wdata (write_data), .rdata (bank_data[2]));
  acl_sram_256x64 u_bank3 (.clk (clk), .ce (bank_enable[3]), .we (bank_write[3]), .addr (bank_address[3]), .wdata (write_data), .rdata (bank_data[3]));
  acl_sram_256x64 u_bank4 (.clk (clk), .ce (bank_enable[4]), .we (bank_write[4]), .addr (bank_address[4]), .wdata (write_data), .rdata (bank_data[4]));
  acl_sram_256x64 u_bank5 (.clk (clk), .ce (bank_enable[5]), .we (bank_write[5]), .addr (bank_address[5]), .wdata (write_data), .rdata (bank_data[5]));
  acl_sram_256x64 u_bank6 (.clk (clk), .ce (bank_enable[6]), .we (bank_write[6]), .addr (bank_address[6]), .wdata (write_data), .rdata (bank_data[6]));
  acl_sram_256x64 u_bank7 (.clk (clk), .ce (bank_enable[7]), .we (bank_write[7]), .addr (bank_address[7]), .wdata (write_data), .rdata (bank_data[7]));
  acl_sram_256x64 u_bank8 (.clk (clk), .ce (bank_enable[8]), .we (bank_write[8]), .addr (bank_address[8]), .wdata (write_data), .rdata (bank_data[8]));
  acl_sram_256x64 u_bank9 (.clk (clk), .ce (bank_enable[9]), .we (bank_write[9]), .addr (bank_address[9]), .wdata (write_data), .rdata (bank_data[9]));

  // B10 holds only the 64 port entries, so its top address bit is always 0.
  acl_sram_128x64 u_bank10 (.clk (clk), .ce (bank_enable[10]), .we (bank_write[10]), .addr (bank_address[10][6:0]), .wdata (write_data), .rdata (bank_data[10]));

  // MATCH
  acl_slice_match #(
    .RULES (RULES)
  ) u_match (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .bank_data     (bank_data),
    .bank_inactive (bank_inactive),
    .rule_mask     (rule_mask),
    .data_valid    (data_valid),
    .match         (match),
    .match_valid   (match_valid)
  );

  // WINNER
  acl_slice_priority #(
    .RULES (RULES)
  ) u_priority (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .match          (match),
    .match_valid    (match_valid),
    .apply          (apply),
    .apply_rule     (engine_rule),
    .apply_priority (stage_priority),
    .rule_priority  (rule_priority),
    .win_hit        (win_hit),
    .win_priority   (win_priority),
    .win_rule       (win_rule)
  );

  // SCAN
  // Chains are stitched after synthesis, so the RTL only ties the outputs.
  assign scan_out = 4'b0000;

endmodule
