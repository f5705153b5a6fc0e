// Rule priorities and the two-stage lowest-priority winner select.
module acl_slice_priority #(
  parameter int RULES = 64
) (
  input  logic                  clk,
  input  logic                  rst_sync,
  input  logic                  scan_en,
  input  logic [RULES-1:0]      match,
  input  logic                  match_valid,
  input  logic                  apply,
  input  logic [5:0]            apply_rule,
  input  logic [7:0]            apply_priority,
  output logic [RULES-1:0][7:0] rule_priority,
  output logic                  win_hit,
  output logic [7:0]            win_priority,
  output logic [5:0]            win_rule
);

  logic [RULES-1:0]     priority_clock;
  logic [7:0][7:0]      group_hit_in;
  logic [7:0][7:0][7:0] group_priority_in;
  logic [7:0][7:0][2:0] group_tag_in;
  logic [7:0]           group_hit;
  logic [7:0][7:0]      group_priority;
  logic [7:0][2:0]      group_tag;
  logic [7:0]           group_hit_q;
  logic [7:0][7:0]      group_priority_q;
  logic [7:0][2:0]      group_tag_q;
  logic                 group_valid_q;
  logic [7:0][5:0]      final_tag_in;
  logic                 final_hit;
  logic [7:0]           final_priority;
  logic [5:0]           final_tag;
  logic                 valid_hit;

  // PRIORITY REGISTERS
  for (genvar r = 0; r < RULES; r++) begin : gen_rule
    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst_sync | (apply && apply_rule == 6'(r))),
      .test_enable (scan_en),
      .clk_gated   (priority_clock[r])
    );

    logic [7:0] value_q;

    always_ff @(posedge priority_clock[r]) begin
      if (rst_sync)
        value_q <= '0;
      else
        value_q <= apply_priority;
    end

    assign rule_priority[r] = value_q;
  end

  // STAGE 1 SELECT
  for (genvar g = 0; g < 8; g++) begin : gen_group
    for (genvar j = 0; j < 8; j++) begin : gen_candidate
      assign group_tag_in[g][j] = 3'(j);

      if (8 * g + j < RULES) begin : gen_used
        assign group_hit_in[g][j] = match[8*g+j];
        assign group_priority_in[g][j] = rule_priority[8*g+j];
      end else begin : gen_unused
        assign group_hit_in[g][j] = 1'b0;
        assign group_priority_in[g][j] = 8'hff;
      end
    end

    acl_slice_select #(
      .TAG_WIDTH (3)
    ) u_select (
      .candidate_hit      (group_hit_in[g]),
      .candidate_priority (group_priority_in[g]),
      .candidate_tag      (group_tag_in[g]),
      .winner_hit         (group_hit[g]),
      .winner_priority    (group_priority[g]),
      .winner_tag         (group_tag[g])
    );
  end

  always_ff @(posedge clk) begin
    group_hit_q <= group_hit;
    group_priority_q <= group_priority;
    group_tag_q <= group_tag;
  end

  always_ff @(posedge clk) begin
    if (rst_sync)
      group_valid_q <= 1'b0;
    else
      group_valid_q <= match_valid;
  end

  // STAGE 2 SELECT
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      final_tag_in[g] = {3'(g), group_tag_q[g]};
    end
  end

  acl_slice_select #(
    .TAG_WIDTH (6)
  ) u_select_final (
    .candidate_hit      (group_hit_q),
    .candidate_priority (group_priority_q),
    .candidate_tag      (final_tag_in),
    .winner_hit         (final_hit),
    .winner_priority    (final_priority),
    .winner_tag         (final_tag)
  );

  // WINNER REGISTER
  assign valid_hit = final_hit & group_valid_q;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      win_hit <= 1'b0;
      win_priority <= '0;
      win_rule <= '0;
    end else begin
      win_hit <= valid_hit;
      win_priority <= valid_hit ? final_priority : 8'h00;
      win_rule <= valid_hit ? final_tag : 6'h00;
    end
  end

endmodule
