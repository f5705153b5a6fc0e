// One register stage of the 576-bit pass-through bus.
module acl_top_pt_stage (
  input  logic         clk,
  input  logic [575:0] d,
  output logic [575:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
