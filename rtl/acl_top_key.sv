// Key register with the reserved-slot counter and key_ready.
module acl_top_key (
  input  logic         clk,
  input  logic         rst_req,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         key_valid,
  input  logic [111:0] key_data,
  output logic         key_ready,

  output logic         slot_edge,          // the key register takes the slot marker at this edge

  output logic         lookup_valid,
  output logic         lookup_slot,
  output logic [63:0]  lookup_addr,
  output logic [15:0]  lookup_port,
  output logic [7:0]   lookup_proto,
  output logic         lookup_frag,
  output logic [22:0]  lookup_tag
);

  localparam logic [3:0] SLOT_LAST = 4'd15;
  localparam logic [3:0] SLOT_BEFORE_LAST = 4'd14;

  // SLOT COUNTER
  logic [3:0] slot_count;

  always_ff @(posedge clk) begin
    if (rst_core)
      slot_count <= '0;
    else
      slot_count <= slot_count + 4'd1;
  end

  assign slot_edge = slot_count == SLOT_LAST;

  // key_ready is a flop so that it only ever changes at a clock edge.
  always_ff @(posedge clk) begin
    key_ready <= !rst_req && slot_count != SLOT_BEFORE_LAST;
  end

  // KEY REGISTER
  logic         accept;
  logic         key_clk;
  logic [111:0] key_q;

  assign accept = key_valid && key_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      lookup_valid <= 1'b0;
      lookup_slot <= 1'b0;
    end else begin
      lookup_valid <= accept;
      lookup_slot <= slot_edge;
    end
  end

  acl_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept || rst_core),
    .test_enable (scan_en),
    .clk_gated   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= key_data & {112{!rst_core}};
  end

  assign lookup_addr = key_q[111:48];
  assign lookup_port = key_q[47:32];
  assign lookup_proto = key_q[31:24];
  assign lookup_frag = key_q[23];
  assign lookup_tag = key_q[22:0];

endmodule
