// Tag and valid delay line, merge of the four slice winners and the result register.
module acl_top_result (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        rst_core_next,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [22:0] lookup_tag,

  input  logic [3:0]  win_hit,
  input  logic [7:0]  win_priority [4],
  input  logic [5:0]  win_rule [4],

  output logic        result_valid,
  output logic [31:0] result_data
);

  // Key register at edge 0, result register at edge 9
  localparam int DELAY = 8;

  // TAG AND VALID DELAY LINE
  logic [DELAY:1] line_valid;
  logic [22:0]    line_tag [1:DELAY];

  always_ff @(posedge clk) begin
    if (rst_core)
      line_valid <= '0;
    else
      line_valid <= {line_valid[DELAY-1:1], lookup_valid};
  end

  // Tags need no reset because the key register holds 0 throughout a reset.
  always_ff @(posedge clk) begin
    line_tag[1] <= lookup_tag;
    for (int k = 2; k <= DELAY; k++)
      line_tag[k] <= line_tag[k-1];
  end

  // MERGE
  // Lowest priority wins, a tie goes to the lower slice.
  logic       upper_first;
  logic       upper_second;
  logic       first_hit;
  logic       second_hit;
  logic [7:0] first_priority;
  logic [7:0] second_priority;
  logic [6:0] first_rule;
  logic [6:0] second_rule;
  logic       upper_pair;
  logic       any_hit;
  logic [7:0] rule_id;

  assign upper_first = win_hit[1] && (!win_hit[0] || win_priority[1] < win_priority[0]);
  assign upper_second = win_hit[3] && (!win_hit[2] || win_priority[3] < win_priority[2]);

  assign first_hit = win_hit[0] || win_hit[1];
  assign second_hit = win_hit[2] || win_hit[3];
  assign first_priority = upper_first ? win_priority[1] : win_priority[0];
  assign second_priority = upper_second ? win_priority[3] : win_priority[2];
  assign first_rule = upper_first ? {1'b1, win_rule[1]} : {1'b0, win_rule[0]};
  assign second_rule = upper_second ? {1'b1, win_rule[3]} : {1'b0, win_rule[2]};

  assign upper_pair = second_hit && (!first_hit || second_priority < first_priority);
  assign any_hit = first_hit || second_hit;

  always_comb begin
    rule_id = '0;
    if (any_hit)
      rule_id = upper_pair ? {1'b1, second_rule} : {1'b0, first_rule};
  end

  // RESULT REGISTER
  logic result_clk;

  // result_valid is already 0 in the first cycle of rst_core.
  always_ff @(posedge clk) begin
    if (rst_core || rst_core_next)
      result_valid <= 1'b0;
    else
      result_valid <= line_valid[DELAY];
  end

  // Result data only loads for a valid lookup and holds between results.
  acl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (line_valid[DELAY] || rst_core),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst_core)
      result_data <= '0;
    else
      result_data <= {line_tag[DELAY], any_hit, rule_id};
  end

endmodule
