// Count of ones in the sixty-bit thermometer: four 15:4 counters, two carry-save rows, one adder.
module acl_frontend_popcount (
  input  logic [59:0] bits,
  output logic [5:0]  count
);

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    full_add = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Carry-save 15:4 counter of eleven full adders, five adder levels deep
  function automatic logic [3:0] count15(input logic [14:0] group);
    logic [1:0] level1 [5];
    logic [1:0] sum_low;
    logic [1:0] sum_ones;
    logic [1:0] pair_low;
    logic [1:0] pair_high;
    logic [1:0] sum_twos;
    logic [1:0] sum_fours;

    for (int i = 0; i < 5; i++)
      level1[i] = full_add(group[3*i], group[3*i+1], group[3*i+2]);

    sum_low = full_add(level1[0][0], level1[1][0], level1[2][0]);
    sum_ones = full_add(level1[3][0], level1[4][0], sum_low[0]);

    pair_low = full_add(level1[0][1], level1[1][1], level1[2][1]);
    pair_high = full_add(level1[3][1], level1[4][1], sum_low[1]);
    sum_twos = full_add(pair_low[0], pair_high[0], sum_ones[1]);

    sum_fours = full_add(pair_low[1], pair_high[1], sum_twos[1]);

    count15 = {sum_fours[1], sum_fours[0], sum_twos[0], sum_ones[0]};
  endfunction

  logic [3:0] group_count [4];
  logic [1:0] first_row [4];
  logic [1:0] second_row [4];
  logic [5:0] sum_bits;
  logic [5:0] carry_bits;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_count[g] = count15(bits[15*g +: 15]);
  end

  // Carry-save rows over the four group counts, so only one carry chain remains
  for (genvar j = 0; j < 4; j++) begin : g_column
    assign first_row[j] = full_add(group_count[0][j], group_count[1][j], group_count[2][j]);
    if (j == 0) begin : g_first
      assign second_row[j] = full_add(first_row[j][0], group_count[3][j], 1'b0);
    end else begin : g_next
      assign second_row[j] = full_add(first_row[j][0], group_count[3][j], first_row[j-1][1]);
    end
  end

  assign sum_bits = {1'b0, first_row[3][1], second_row[3][0], second_row[2][0], second_row[1][0], second_row[0][0]};
  assign carry_bits = {1'b0, second_row[3][1], second_row[2][1], second_row[1][1], second_row[0][1], 1'b0};
  assign count = sum_bits + carry_bits;

endmodule
