// Two-flop synchronizer for level signals entering the clock domain of clk.
module acl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;  // may go metastable

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
