// Lowest-priority pick among eight candidates, ties going to the lower position.
module acl_slice_select #(
  parameter int TAG_WIDTH = 3
) (
  input  logic [7:0]                candidate_hit,
  input  logic [7:0][7:0]           candidate_priority,
  input  logic [7:0][TAG_WIDTH-1:0] candidate_tag,
  output logic                      winner_hit,
  output logic [7:0]                winner_priority,
  output logic [TAG_WIDTH-1:0]      winner_tag
);

  // The first level takes four candidates at once, with all six comparisons
  // side by side, so a stage holds two comparator delays instead of three.
  logic [1:0]                hit_quad;
  logic [1:0][7:0]           priority_quad;
  logic [1:0][TAG_WIDTH-1:0] tag_quad;
  logic                      left_final;

  // QUAD LEVEL
  for (genvar q = 0; q < 2; q++) begin : gen_quad
    logic [3:0]                hit;
    logic [3:0][7:0]           value;
    logic [3:0][TAG_WIDTH-1:0] tag;
    logic [3:0]                wins;
    logic [7:0]                best_value;
    logic [TAG_WIDTH-1:0]      best_tag;

    assign hit = candidate_hit[4*q+:4];
    assign value = candidate_priority[4*q+:4];
    assign tag = candidate_tag[4*q+:4];

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        wins[i] = hit[i];
        for (int j = 0; j < 4; j++) begin
          if (j < i)
            wins[i] = wins[i] & (!hit[j] || value[i] < value[j]);
          if (j > i)
            wins[i] = wins[i] & (!hit[j] || value[i] <= value[j]);
        end
      end
    end

    always_comb begin
      best_value = 8'h00;
      best_tag = '0;
      for (int i = 0; i < 4; i++) begin
        best_value = best_value | ({8{wins[i]}} & value[i]);
        best_tag = best_tag | ({TAG_WIDTH{wins[i]}} & tag[i]);
      end
    end

    assign hit_quad[q] = |hit;
    assign priority_quad[q] = best_value;
    assign tag_quad[q] = best_tag;
  end

  // PAIR LEVEL
  assign left_final = hit_quad[0] && (!hit_quad[1] || priority_quad[0] <= priority_quad[1]);
  assign winner_hit = hit_quad[0] | hit_quad[1];
  assign winner_priority = left_final ? priority_quad[0] : priority_quad[1];
  assign winner_tag = left_final ? tag_quad[0] : tag_quad[1];

endmodule
