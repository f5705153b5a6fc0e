// Match vector from the AND of all bank words, registered at the SRAM data stage.
module acl_slice_match #(
  parameter int RULES = 64
) (
  input  logic              clk,
  input  logic              rst_sync,
  input  logic [10:0][63:0] bank_data,
  input  logic [10:0]       bank_inactive,
  input  logic [RULES-1:0]  rule_mask,
  input  logic              data_valid,
  output logic [RULES-1:0]  match,
  output logic              match_valid
);

  logic [RULES-1:0] match_next;

  // RULE COLUMNS
  for (genvar r = 0; r < RULES; r++) begin : gen_rule
    logic [10:0] column;

    for (genvar b = 0; b < 11; b++) begin : gen_bank
      assign column[b] = bank_data[b][r] | bank_inactive[b];
    end

    assign match_next[r] = rule_mask[r] & (&column);
  end

  always_ff @(posedge clk) begin
    match <= match_next;
  end

  always_ff @(posedge clk) begin
    if (rst_sync)
      match_valid <= 1'b0;
    else
      match_valid <= data_valid;
  end

endmodule
