// Configuration registers of the rule slice and their command decode.
module acl_slice_config #(
  parameter int RULES = 64
) (
  input  logic                  clk,
  input  logic                  rst_sync,
  input  logic                  scan_en,
  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  input  logic                  engine_busy,
  input  logic                  copying,
  input  logic                  registered,
  input  logic                  epoch,
  input  logic [10:0][3:0]      bank_map,
  input  logic                  hold_active,
  input  logic [5:0]            engine_rule,
  input  logic [RULES-1:0][7:0] rule_priority,
  output logic [RULES-1:0]      rule_enable,
  output logic [7:0][7:0]       stage_chunk_value,
  output logic [7:0][7:0]       stage_chunk_mask,
  output logic [7:0]            stage_proto_value,
  output logic [7:0]            stage_proto_mask,
  output logic [5:0]            stage_port_low,
  output logic [5:0]            stage_port_high,
  output logic                  stage_port_any,
  output logic [7:0]            stage_priority,
  output logic                  commit_start,
  output logic [5:0]            commit_rule,
  output logic [9:0]            commit_tables,
  output logic                  replace_start,
  output logic [3:0]            replace_table,
  output logic                  register_start,
  output logic                  register_cancel,
  input  logic                  cancel_refused,
  output logic                  direct_write,
  output logic [7:0]            direct_entry,
  output logic [63:0]           direct_data
);

  localparam logic [7:0] ADDR_STATUS          = 8'h00;
  localparam logic [7:0] ADDR_ENABLE_LO       = 8'h01;
  localparam logic [7:0] ADDR_ENABLE_HI       = 8'h02;
  localparam logic [7:0] ADDR_HOLD_LO         = 8'h03;
  localparam logic [7:0] ADDR_HOLD_HI         = 8'h04;
  localparam logic [7:0] ADDR_STAGE_CHUNK     = 8'h08;
  localparam logic [7:0] ADDR_STAGE_PROTO     = 8'h10;
  localparam logic [7:0] ADDR_STAGE_PORT      = 8'h11;
  localparam logic [7:0] ADDR_STAGE_PRIORITY  = 8'h12;
  localparam logic [7:0] ADDR_COMMIT          = 8'h13;
  localparam logic [7:0] ADDR_DIRECT_ENTRY    = 8'h14;
  localparam logic [7:0] ADDR_DIRECT_DATA_LO  = 8'h15;
  localparam logic [7:0] ADDR_DIRECT_DATA_HI  = 8'h16;
  localparam logic [7:0] ADDR_PORT_REGISTER   = 8'h17;
  localparam logic [7:0] ADDR_TABLE_REPLACE   = 8'h18;
  localparam logic [7:0] ADDR_BANK_MAP_LO     = 8'h19;
  localparam logic [7:0] ADDR_BANK_MAP_HI     = 8'h1a;
  localparam logic [7:0] ADDR_PRIORITY        = 8'h20;

  localparam int ENABLE_HI_BITS = RULES - 32;

  // COMMAND REGISTER
  logic        sel_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst_sync)
      sel_q <= 1'b0;
    else
      sel_q <= cfg_sel;
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // DECODE
  logic       command_write;
  logic       command_read;
  logic       busy;
  logic       status_write;
  logic       enable_low_write;
  logic       enable_high_write;
  logic       stage_access;
  logic       commit_access;
  logic [7:0] chunk_write;
  logic       proto_write;
  logic       port_write;
  logic       priority_write;
  logic       direct_access;
  logic       entry_write;
  logic       data_low_write;
  logic       register_access;
  logic       replace_access;
  logic       stage_refusal;
  logic       direct_refusal;

  assign command_write = sel_q && write_q;
  assign command_read = sel_q && !write_q;
  assign busy = engine_busy || registered;

  assign status_write = command_write && addr_q == ADDR_STATUS;
  assign enable_low_write = command_write && addr_q == ADDR_ENABLE_LO;
  assign enable_high_write = command_write && addr_q == ADDR_ENABLE_HI;

  assign stage_access = command_write && addr_q >= ADDR_STAGE_CHUNK && addr_q <= ADDR_STAGE_PRIORITY;
  assign stage_refusal = stage_access && busy;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      chunk_write[k] = stage_access && !busy && addr_q == ADDR_STAGE_CHUNK + 8'(k);
    end
  end

  assign proto_write = stage_access && !busy && addr_q == ADDR_STAGE_PROTO;
  assign port_write = stage_access && !busy && addr_q == ADDR_STAGE_PORT;
  assign priority_write = stage_access && !busy && addr_q == ADDR_STAGE_PRIORITY;

  assign commit_access = command_write && addr_q == ADDR_COMMIT;
  assign commit_start = commit_access && !busy && int'(commit_rule) < RULES;
  assign commit_rule = wdata_q[5:0];
  assign commit_tables = wdata_q[25:16];

  assign direct_access = command_write && addr_q >= ADDR_DIRECT_ENTRY && addr_q <= ADDR_DIRECT_DATA_HI;
  assign entry_write = direct_access && !busy && addr_q == ADDR_DIRECT_ENTRY;
  assign data_low_write = direct_access && !busy && addr_q == ADDR_DIRECT_DATA_LO;
  assign direct_write = direct_access && !busy && addr_q == ADDR_DIRECT_DATA_HI;

  assign register_access = command_write && addr_q == ADDR_PORT_REGISTER;
  assign register_start = register_access && wdata_q[0] && !busy;
  assign register_cancel = register_access && !wdata_q[0];

  assign replace_access = command_write && addr_q == ADDR_TABLE_REPLACE;
  assign replace_start = replace_access && !busy && wdata_q[3:0] <= 4'd8;
  assign replace_table = wdata_q[3:0];

  assign direct_refusal = (busy && (direct_access || (register_access && wdata_q[0]) || replace_access))
                        || (replace_access && wdata_q[3:0] > 4'd8)
                        || cancel_refused;

  // STATUS
  logic stage_refused_q;
  logic direct_refused_q;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      stage_refused_q <= 1'b0;
      direct_refused_q <= 1'b0;
    end else begin
      stage_refused_q <= stage_refusal || (stage_refused_q && !(status_write && wdata_q[1]));
      direct_refused_q <= direct_refusal || (direct_refused_q && !(status_write && wdata_q[2]));
    end
  end

  // RULE ENABLES
  logic                      enable_low_clock;
  logic                      enable_high_clock;
  logic [31:0]               enable_low_q;
  logic [ENABLE_HI_BITS-1:0] enable_high_q;

  acl_clock_gate u_enable_low_gate (
    .clk         (clk),
    .enable      (rst_sync | enable_low_write),
    .test_enable (scan_en),
    .clk_gated   (enable_low_clock)
  );

  acl_clock_gate u_enable_high_gate (
    .clk         (clk),
    .enable      (rst_sync | enable_high_write),
    .test_enable (scan_en),
    .clk_gated   (enable_high_clock)
  );

  always_ff @(posedge enable_low_clock) begin
    if (rst_sync)
      enable_low_q <= '0;
    else
      enable_low_q <= wdata_q;
  end

  always_ff @(posedge enable_high_clock) begin
    if (rst_sync)
      enable_high_q <= '0;
    else
      enable_high_q <= wdata_q[ENABLE_HI_BITS-1:0];
  end

  assign rule_enable = {enable_high_q, enable_low_q};

  // STAGING REGISTERS
  logic [7:0] chunk_clock;
  logic       proto_clock;
  logic       port_clock;
  logic       priority_clock;

  for (genvar k = 0; k < 8; k++) begin : gen_chunk
    acl_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (rst_sync | chunk_write[k]),
      .test_enable (scan_en),
      .clk_gated   (chunk_clock[k])
    );

    logic [7:0] value_q;
    logic [7:0] mask_q;

    always_ff @(posedge chunk_clock[k]) begin
      if (rst_sync) begin
        value_q <= '0;
        mask_q <= '0;
      end else begin
        value_q <= wdata_q[7:0];
        mask_q <= wdata_q[15:8];
      end
    end

    assign stage_chunk_value[k] = value_q;
    assign stage_chunk_mask[k] = mask_q;
  end

  acl_clock_gate u_proto_gate (
    .clk         (clk),
    .enable      (rst_sync | proto_write),
    .test_enable (scan_en),
    .clk_gated   (proto_clock)
  );

  always_ff @(posedge proto_clock) begin
    if (rst_sync) begin
      stage_proto_value <= '0;
      stage_proto_mask <= '0;
    end else begin
      stage_proto_value <= wdata_q[7:0];
      stage_proto_mask <= wdata_q[15:8];
    end
  end

  acl_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rst_sync | port_write),
    .test_enable (scan_en),
    .clk_gated   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (rst_sync) begin
      stage_port_low <= '0;
      stage_port_high <= '0;
      stage_port_any <= 1'b0;
    end else begin
      stage_port_low <= wdata_q[5:0];
      stage_port_high <= wdata_q[13:8];
      stage_port_any <= wdata_q[16];
    end
  end

  acl_clock_gate u_priority_gate (
    .clk         (clk),
    .enable      (rst_sync | priority_write),
    .test_enable (scan_en),
    .clk_gated   (priority_clock)
  );

  always_ff @(posedge priority_clock) begin
    if (rst_sync)
      stage_priority <= '0;
    else
      stage_priority <= wdata_q[7:0];
  end

  // DIRECT WRITE
  logic        direct_low_clock;
  logic [31:0] direct_low_q;

  always_ff @(posedge clk) begin
    if (rst_sync)
      direct_entry <= '0;
    else if (entry_write)
      direct_entry <= wdata_q[7:0];
    else if (direct_write)
      direct_entry <= direct_entry + 8'd1;
  end

  acl_clock_gate u_direct_low_gate (
    .clk         (clk),
    .enable      (rst_sync | data_low_write),
    .test_enable (scan_en),
    .clk_gated   (direct_low_clock)
  );

  always_ff @(posedge direct_low_clock) begin
    if (rst_sync)
      direct_low_q <= '0;
    else
      direct_low_q <= wdata_q;
  end

  assign direct_data = {wdata_q, direct_low_q};

  // READ MUX
  logic [63:0]      hold_vector;
  logic [63:0]      enable_vector;
  logic [63:0][7:0] priority_vector;
  logic [2:0]       chunk_index;
  logic [3:0]       priority_index;
  logic             chunk_address;
  logic             priority_address;
  logic [31:0]      status_word;
  logic [31:0]      enable_low_word;
  logic [31:0]      enable_high_word;
  logic [31:0]      hold_low_word;
  logic [31:0]      hold_high_word;
  logic [31:0]      map_low_word;
  logic [31:0]      map_high_word;
  logic [31:0]      chunk_word;
  logic [31:0]      priority_word;
  logic [31:0]      read_data;

  always_comb begin
    hold_vector = '0;
    enable_vector = '0;
    priority_vector = '0;
    for (int r = 0; r < RULES; r++) begin
      hold_vector[r] = hold_active && engine_rule == 6'(r);
      enable_vector[r] = rule_enable[r];
      priority_vector[r] = rule_priority[r];
    end
  end

  assign chunk_index = addr_q[2:0];
  assign priority_index = addr_q[3:0];
  assign chunk_address = (addr_q[7:3] == ADDR_STAGE_CHUNK[7:3]);
  assign priority_address = (addr_q[7:4] == ADDR_PRIORITY[7:4]);

  assign status_word = {25'd0, epoch, registered, copying, 1'b0, direct_refused_q, stage_refused_q, busy};
  assign enable_low_word = enable_vector[31:0];
  assign enable_high_word = enable_vector[63:32];
  assign hold_low_word = hold_vector[31:0];
  assign hold_high_word = hold_vector[63:32];
  assign map_low_word = {bank_map[7], bank_map[6], bank_map[5], bank_map[4], bank_map[3], bank_map[2], bank_map[1], bank_map[0]};
  assign map_high_word = {20'd0, bank_map[10], bank_map[9], bank_map[8]};
  assign chunk_word = {16'd0, stage_chunk_mask[chunk_index], stage_chunk_value[chunk_index]};
  assign priority_word = {priority_vector[{priority_index, 2'd3}], priority_vector[{priority_index, 2'd2}], priority_vector[{priority_index, 2'd1}], priority_vector[{priority_index, 2'd0}]};

  always_comb begin
    case (addr_q)
      ADDR_STATUS:         read_data = status_word;
      ADDR_ENABLE_LO:      read_data = enable_low_word;
      ADDR_ENABLE_HI:      read_data = enable_high_word;
      ADDR_HOLD_LO:        read_data = hold_low_word;
      ADDR_HOLD_HI:        read_data = hold_high_word;
      ADDR_STAGE_PROTO:    read_data = {16'd0, stage_proto_mask, stage_proto_value};
      ADDR_STAGE_PORT:     read_data = {15'd0, stage_port_any, 2'd0, stage_port_high, 2'd0, stage_port_low};
      ADDR_STAGE_PRIORITY: read_data = {24'd0, stage_priority};
      ADDR_DIRECT_ENTRY:   read_data = {24'd0, direct_entry};
      ADDR_DIRECT_DATA_LO: read_data = direct_low_q;
      ADDR_BANK_MAP_LO:    read_data = map_low_word;
      ADDR_BANK_MAP_HI:    read_data = map_high_word;
      default:             read_data = chunk_address ? chunk_word : (priority_address ? priority_word : 32'h0000_0000);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_sync)
      cfg_rdata <= '0;
    else if (command_read)
      cfg_rdata <= read_data;
  end

endmodule
