// Key front end: maps the destination port to its interval index and cuts the addresses into chunks.
module acl_frontend (
  input  logic        clk,
  input  logic        rst_sync,

  input  logic        key_valid,
  input  logic        key_slot,
  input  logic        key_epoch,
  input  logic [63:0] key_addr,
  input  logic [15:0] key_port,
  input  logic [7:0]  key_proto,
  input  logic        key_frag,

  output logic        lu_valid,
  output logic        lu_slot,
  output logic        lu_epoch,
  output logic [63:0] lu_chunk,
  output logic [7:0]  lu_proto,
  output logic [5:0]  lu_index,

  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,          // no register here is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,            // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int BOUNDARIES = 60;

  localparam logic [7:0] ADDR_STATUS    = 8'h00;
  localparam logic [7:0] ADDR_LOOKUPS   = 8'h01;
  localparam logic [7:0] ADDR_FRAGMENTS = 8'h02;
  localparam logic [1:0] REGION_SET0    = 2'b01;
  localparam logic [1:0] REGION_SET1    = 2'b10;

  assign scan_out = '0;

  // INPUT REGISTER
  logic        input_valid;
  logic        input_slot;
  logic        input_epoch;
  logic [63:0] input_addr;
  logic [7:0]  input_proto;
  logic        input_frag;
  logic        current_epoch;             // epoch of the last lookup or slot cycle

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      input_valid <= 1'b0;
      input_slot <= 1'b0;
      input_epoch <= 1'b0;
    end else begin
      input_valid <= key_valid;
      input_slot <= key_slot;
      input_epoch <= key_epoch;
    end
  end

  always_ff @(posedge clk) begin
    input_addr <= key_addr;
    input_proto <= key_proto;
    input_frag <= key_frag;
  end

  // COMPARATOR COPIES
  // Each group of fifteen comparators reads its own copy of the port, and each comparator its own
  // copy of the epoch. With one register for all sixty boundaries, the epoch drove 960
  // multiplexers and the port's fan-out missed setup by 64 ps. With one epoch copy per group, its
  // 240 multiplexer selects took a three-level buffer tree and missed by 22.5 ps. The copies are
  // kept apart from each other through synthesis.
  localparam int GROUPS = 4;

  logic [BOUNDARIES-1:0]   comparator_epoch;
  logic [GROUPS-1:0][15:0] group_port;

  for (genvar i = 0; i < BOUNDARIES; i++) begin : g_epoch_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_sync)
        comparator_epoch[i] <= 1'b0;
      else
        comparator_epoch[i] <= key_epoch;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      group_port[g] <= key_port;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync)
      current_epoch <= 1'b0;
    else if (key_valid || key_slot)
      current_epoch <= key_epoch;
  end

  // CONFIGURATION INPUT REGISTER
  logic        cfg_sel_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (rst_sync)
      cfg_sel_q <= 1'b0;
    else
      cfg_sel_q <= cfg_sel;
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[15:0];
  end

  // REGISTER DECODE
  logic       write_strobe;
  logic       read_strobe;
  logic       boundary_address;
  logic       boundary_set;
  logic [5:0] boundary_index;
  logic       boundary_write;
  logic       boundary_refusal;
  logic       write_set0;
  logic       write_set1;

  assign write_strobe = cfg_sel_q && cfg_write_q;
  assign read_strobe = cfg_sel_q && !cfg_write_q;

  assign boundary_set = cfg_addr_q[7];
  assign boundary_index = cfg_addr_q[5:0];
  assign boundary_address = (cfg_addr_q[7:6] == REGION_SET0 || cfg_addr_q[7:6] == REGION_SET1)
                            && boundary_index < 6'(BOUNDARIES);

  // The set that lookups currently use is never written.
  assign boundary_write = write_strobe && boundary_address;
  assign boundary_refusal = boundary_write && boundary_set == current_epoch;
  assign write_set0 = boundary_write && !boundary_refusal && !boundary_set;
  assign write_set1 = boundary_write && !boundary_refusal && boundary_set;

  // BOUNDARY SETS
  logic [BOUNDARIES-1:0][15:0] boundary0;
  logic [BOUNDARIES-1:0][15:0] boundary1;
  logic [15:0]                 read_boundary0;
  logic [15:0]                 read_boundary1;

  acl_frontend_boundary_set u_set0 (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .scan_en      (scan_en),
    .write_enable (write_set0),
    .write_index  (boundary_index),
    .write_data   (cfg_wdata_q),
    .read_index   (boundary_index),
    .read_data    (read_boundary0),
    .boundary     (boundary0)
  );

  acl_frontend_boundary_set u_set1 (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .scan_en      (scan_en),
    .write_enable (write_set1),
    .write_index  (boundary_index),
    .write_data   (cfg_wdata_q),
    .read_index   (boundary_index),
    .read_data    (read_boundary1),
    .boundary     (boundary1)
  );

  // THERMOMETER STAGE
  logic                  compare_valid;
  logic                  compare_slot;
  logic                  compare_epoch;
  logic [63:0]           compare_chunk;
  logic [7:0]            compare_proto;
  logic                  compare_frag;   // kept beside the thermometer for the fragment index
  logic [3:0][3:0]       thermometer_count;
  logic [3:0][3:0]       group_count;
  logic [BOUNDARIES-1:0] port_above;

  for (genvar i = 0; i < BOUNDARIES; i++) begin : g_compare
    logic [15:0] selected;

    assign selected = comparator_epoch[i] ? boundary1[i] : boundary0[i];
    assign port_above[i] = group_port[i / 15] >= selected;
  end

  // The thermometer is counted in groups of fifteen in this stage, which leaves the index stage
  // only the final sum and keeps its slack for the fragment override.
  for (genvar g = 0; g < 4; g++) begin : g_group
    acl_frontend_count15 u_count (
      .bits  (port_above[15*g +: 15]),
      .count (group_count[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      compare_valid <= 1'b0;
      compare_slot <= 1'b0;
      compare_epoch <= 1'b0;
    end else begin
      compare_valid <= input_valid;
      compare_slot <= input_slot;
      compare_epoch <= input_epoch;
    end
  end

  // Chunk 0 (source bits 31:24) moves to the low byte.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      compare_chunk[8*k +: 8] <= input_addr[63-8*k -: 8];
    compare_proto <= input_proto;
    compare_frag <= input_frag;
    thermometer_count <= group_count;
  end

  // INDEX STAGE
  logic [5:0] interval_index;

  acl_frontend_popcount u_popcount (
    .group_count (thermometer_count),
    .count       (interval_index)
  );

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      lu_valid <= 1'b0;
      lu_slot <= 1'b0;
      lu_epoch <= 1'b0;
    end else begin
      lu_valid <= compare_valid;
      lu_slot <= compare_slot;
      lu_epoch <= compare_epoch;
    end
  end

  always_ff @(posedge clk) begin
    lu_chunk <= compare_chunk;
    lu_proto <= compare_proto;
    lu_index <= interval_index;
  end

  // COUNTERS
  logic [31:0] lookup_count;
  logic [31:0] fragment_count;

  // A clearing write wins over a lookup counted at the same edge.
  always_ff @(posedge clk) begin
    if (rst_sync || (write_strobe && cfg_addr_q == ADDR_LOOKUPS))
      lookup_count <= '0;
    else if (compare_valid)
      lookup_count <= lookup_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_sync || (write_strobe && cfg_addr_q == ADDR_FRAGMENTS))
      fragment_count <= '0;
    else if (compare_valid && compare_frag)
      fragment_count <= fragment_count + 32'd1;
  end

  // STATUS
  logic boundary_refused;

  always_ff @(posedge clk) begin
    if (rst_sync)
      boundary_refused <= 1'b0;
    else if (boundary_refusal)
      boundary_refused <= 1'b1;
    else if (write_strobe && cfg_addr_q == ADDR_STATUS && cfg_wdata_q[0])
      boundary_refused <= 1'b0;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (boundary_address)
      read_data[15:0] = boundary_set ? read_boundary1 : read_boundary0;
    else if (cfg_addr_q == ADDR_STATUS)
      read_data[1:0] = {current_epoch, boundary_refused};
    else if (cfg_addr_q == ADDR_LOOKUPS)
      read_data = lookup_count;
    else if (cfg_addr_q == ADDR_FRAGMENTS)
      read_data = fragment_count;
  end

  always_ff @(posedge clk) begin
    if (rst_sync)
      cfg_rdata <= '0;
    else if (read_strobe)
      cfg_rdata <= read_data;
  end

endmodule
