// Bank address mux and the bank map sample that travels with each lookup.
module acl_slice_address #(
  parameter int RULES = 64
) (
  input  logic              clk,
  input  logic              rst_sync,
  input  logic              lookup_valid,
  input  logic              lookup_epoch,
  input  logic [63:0]       lookup_chunk,
  input  logic [7:0]        lookup_proto,
  input  logic [5:0]        lookup_index,
  input  logic [10:0][3:0]  bank_map,
  input  logic [RULES-1:0]  rule_enable,
  input  logic              hold_active,
  input  logic [5:0]        hold_rule,
  input  logic              copy_read,
  input  logic [3:0]        copy_bank,
  input  logic [7:0]        copy_entry,
  input  logic              write_valid,
  input  logic [3:0]        write_bank,
  input  logic [7:0]        write_entry,
  output logic [10:0]       bank_enable,
  output logic [10:0]       bank_write,
  output logic [10:0][7:0]  bank_address,
  output logic [10:0]       bank_inactive,
  output logic [RULES-1:0]  rule_mask,
  output logic              data_valid
);

  localparam logic [3:0] CODE_PROTO = 4'd8;
  localparam logic [3:0] CODE_PORT0 = 4'd9;
  localparam logic [3:0] CODE_PORT1 = 4'd10;

  logic [3:0]       port_code;
  logic [10:0]      lookup_active;
  logic [10:0]      copy_select;
  logic [10:0]      write_select;
  logic [10:0]      inactive_next;
  logic [RULES-1:0] mask_next;

  assign port_code = lookup_epoch ? CODE_PORT1 : CODE_PORT0;

  // BANK ADDRESS
  always_comb begin
    for (int b = 0; b < 11; b++) begin
      lookup_active[b] = (bank_map[b] <= CODE_PROTO) || (bank_map[b] == port_code);
      copy_select[b] = copy_read && (copy_bank == 4'(b));
      write_select[b] = write_valid && (write_bank == 4'(b));
      bank_address[b] = {8{copy_select[b]}} & copy_entry;
      bank_address[b] = bank_address[b] | ({8{write_select[b]}} & write_entry);
      for (int k = 0; k < 8; k++) begin
        bank_address[b] = bank_address[b] | ({8{lookup_valid && bank_map[b] == 4'(k)}} & lookup_chunk[8*k+:8]);
      end
      bank_address[b] = bank_address[b] | ({8{lookup_valid && bank_map[b] == CODE_PROTO}} & lookup_proto);
      bank_address[b] = bank_address[b] | ({8{lookup_valid && bank_map[b] == port_code}} & {2'b00, lookup_index});
      bank_enable[b] = (lookup_valid && lookup_active[b]) || copy_select[b] || write_select[b];
      bank_write[b] = write_select[b];
    end
  end

  // MAP SAMPLE
  // A copy read borrows the match AND as its read mux, so every bank but the
  // source is forced inactive and the rule mask is opened for that cycle.
  always_comb begin
    for (int b = 0; b < 11; b++) begin
      inactive_next[b] = copy_read ? !copy_select[b] : !lookup_active[b];
    end
    for (int r = 0; r < RULES; r++) begin
      mask_next[r] = copy_read || (lookup_valid && rule_enable[r] && !(hold_active && hold_rule == 6'(r)));
    end
  end

  always_ff @(posedge clk) begin
    bank_inactive <= inactive_next;
    rule_mask <= mask_next;
  end

  always_ff @(posedge clk) begin
    if (rst_sync)
      data_valid <= 1'b0;
    else
      data_valid <= lookup_valid;
  end

endmodule
