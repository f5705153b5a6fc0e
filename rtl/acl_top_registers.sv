// Top configuration registers (ID, STATUS, EPOCH_SWAP, SCRATCH) and the epoch register.
module acl_top_registers (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic [7:0]  slice_port_ready,   // slice k, epoch e in bit 2k+e
  input  logic        slot_edge,
  output logic        epoch               // carried by every key and slot marker
);

  localparam logic [31:0] IDENTITY = 32'h4143_4C00;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_EPOCH_SWAP = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h03;

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = cfg_sel && cfg_write;
  assign read_strobe = cfg_sel && !cfg_write;

  // PORT READY CAPTURE
  logic [7:0] port_ready;
  logic [1:0] epoch_ready;            // every slice has a port bank for epoch e

  always_ff @(posedge clk) begin
    if (rst_core)
      port_ready <= '0;
    else
      port_ready <= slice_port_ready;
  end

  assign epoch_ready[0] = &{port_ready[6], port_ready[4], port_ready[2], port_ready[0]};
  assign epoch_ready[1] = &{port_ready[7], port_ready[5], port_ready[3], port_ready[1]};

  // EPOCH SWAP
  logic swap_write;
  logic swap_accept;
  logic swap_pending;
  logic target;
  logic swap_apply;
  logic swap_drop;
  logic swap_refused;

  assign swap_write = write_strobe && cfg_addr == ADDR_EPOCH_SWAP;
  assign swap_accept = swap_write && epoch_ready[cfg_wdata[0]] && !swap_pending;

  // Readiness is checked again in the slot cycle, so a swap whose port registration was
  // cancelled meanwhile is dropped.
  assign swap_apply = swap_pending && slot_edge && epoch_ready[target];
  assign swap_drop = swap_pending && slot_edge && !epoch_ready[target];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      swap_pending <= 1'b0;
      target <= 1'b0;
    end else if (swap_accept) begin
      swap_pending <= 1'b1;
      target <= cfg_wdata[0];
    end else if (swap_pending && slot_edge) begin
      swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core)
      epoch <= 1'b0;
    else if (swap_apply)
      epoch <= target;
  end

  // A new refusal wins over a clearing write at the same edge.
  always_ff @(posedge clk) begin
    if (rst_core)
      swap_refused <= 1'b0;
    else if ((swap_write && !swap_accept) || swap_drop)
      swap_refused <= 1'b1;
    else if (write_strobe && cfg_addr == ADDR_STATUS && cfg_wdata[1])
      swap_refused <= 1'b0;
  end

  // SCRATCH
  logic        scratch_clk;
  logic [31:0] scratch;

  acl_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      ((write_strobe && cfg_addr == ADDR_SCRATCH) || rst_core),
    .test_enable (scan_en),
    .clk_gated   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= cfg_wdata & {32{!rst_core}};
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (cfg_addr)
      ADDR_ID:      read_data = IDENTITY;
      ADDR_STATUS:  read_data[2:0] = {epoch, swap_refused, swap_pending};
      ADDR_SCRATCH: read_data = scratch;
      default:      read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_core)
      cfg_rdata <= '0;
    else if (read_strobe)
      cfg_rdata <= read_data;
  end

endmodule
