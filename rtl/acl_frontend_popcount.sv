// Sum of four fifteen-bit group counts: two carry-save rows and one adder.
module acl_frontend_popcount (
  input  logic [3:0][3:0] group_count,
  output logic [5:0]      count
);

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    full_add = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  logic [1:0] first_row [4];
  logic [1:0] second_row [4];
  logic [5:0] sum_bits;
  logic [5:0] carry_bits;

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
