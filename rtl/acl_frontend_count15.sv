// Count of ones in a fifteen-bit group: a carry-save counter of eleven full adders.
module acl_frontend_count15 (
  input  logic [14:0] bits,
  output logic [3:0]  count
);

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    full_add = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  logic [1:0] level1 [5];
  logic [1:0] sum_low;
  logic [1:0] sum_ones;
  logic [1:0] pair_low;
  logic [1:0] pair_high;
  logic [1:0] sum_twos;
  logic [1:0] sum_fours;

  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign level1[i] = full_add(bits[3*i], bits[3*i+1], bits[3*i+2]);
  end

  assign sum_low = full_add(level1[0][0], level1[1][0], level1[2][0]);
  assign sum_ones = full_add(level1[3][0], level1[4][0], sum_low[0]);

  assign pair_low = full_add(level1[0][1], level1[1][1], level1[2][1]);
  assign pair_high = full_add(level1[3][1], level1[4][1], sum_low[1]);
  assign sum_twos = full_add(pair_low[0], pair_high[0], sum_ones[1]);

  assign sum_fours = full_add(pair_low[1], pair_high[1], sum_twos[1]);

  assign count = {sum_fours[1], sum_fours[0], sum_twos[0], sum_ones[0]};

endmodule
