`timescale 1ns/1ps

module acl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] late;

  // SETTINGS
  int unsigned jitter = 0;
  int unsigned seed = 1;
  int unsigned state;
  longint changes = 0;
  longint lengthened = 0;

  // Each instance draws from its own stream, seeded from +sync_seed and its hierarchical name, so
  // a run repeats and a change elsewhere in the design does not move the draws of this one.
  initial begin
    string path;
    void'($value$plusargs("sync_jitter=%d", jitter));
    void'($value$plusargs("sync_seed=%d", seed));
    path = $sformatf("%m");
    state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    late = '0;
  end

  function automatic bit draw();
    state = state * 32'd1664525 + 32'd1013904223;
    return state[31];
  endfunction

  // FLOPS
  // With jitter on, a first flop that meets a change keeps its old value at that edge in half the
  // draws, as a flop resolving the wrong way would, and takes the new value at the next edge.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (jitter != 0 && d[i] != stage1[i] && !late[i]) begin
        changes++;
        if (draw()) begin
          lengthened++;
          late[i] <= 1'b1;
        end else
          stage1[i] <= d[i];
      end else begin
        stage1[i] <= d[i];
        late[i] <= 1'b0;
      end
    end
    q <= stage1;
  end

  final begin
    if (jitter != 0)
      $display("sync jitter %m: %0d changes, %0d took a third cycle", changes, lengthened);
  end

endmodule
