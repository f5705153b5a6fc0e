// Copy engine, bank map, epoch tracking and the SRAM write port of the slice.
module acl_slice_engine #(
  parameter int RULES = 64
) (
  input  logic                 clk,
  input  logic                 rst_sync,
  input  logic                 scan_en,
  input  logic                 lookup_valid,
  input  logic                 lookup_slot,
  input  logic                 lookup_epoch,
  input  logic                 commit_start,
  input  logic [5:0]           commit_rule,
  input  logic [9:0]           commit_tables,
  input  logic                 replace_start,
  input  logic [3:0]           replace_table,
  input  logic                 register_start,
  input  logic                 register_cancel,
  output logic                 cancel_refused,
  input  logic                 direct_write,
  input  logic [7:0]           direct_entry,
  input  logic [63:0]          direct_data,
  input  logic [7:0][7:0]      stage_chunk_value,
  input  logic [7:0][7:0]      stage_chunk_mask,
  input  logic [7:0]           stage_proto_value,
  input  logic [7:0]           stage_proto_mask,
  input  logic [5:0]           stage_port_low,
  input  logic [5:0]           stage_port_high,
  input  logic                 stage_port_any,
  input  logic [RULES-1:0]     match,
  output logic [10:0][3:0]     bank_map,
  output logic                 engine_busy,
  output logic                 copying,
  output logic                 registered,
  output logic                 epoch,
  output logic                 hold_active,
  output logic [5:0]           engine_rule,
  output logic                 apply,
  output logic                 copy_read,
  output logic [3:0]           copy_bank,
  output logic [7:0]           copy_entry,
  output logic                 write_valid,
  output logic [3:0]           write_bank,
  output logic [7:0]           write_entry,
  output logic [63:0]          write_data,
  output logic [1:0]           port_ready
);

  localparam logic [3:0] CODE_PROTO = 4'd8;
  localparam logic [3:0] CODE_PORT0 = 4'd9;
  localparam logic [3:0] CODE_PORT1 = 4'd10;
  localparam logic [3:0] CODE_IDLE  = 4'd15;
  localparam logic [3:0] BANK_PORT  = 4'd10;
  localparam logic [8:0] PORT_ENTRIES  = 9'd64;
  localparam logic [8:0] TABLE_ENTRIES = 9'd256;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_NEXT,
    PHASE_COPY
  } phase_t;

  // ENGINE STATE
  phase_t           phase_q;
  logic [9:0]       remaining_q;    // tables of the commit still to copy
  logic [5:0]       rule_q;
  logic [3:0]       table_q;        // code the target takes at the swap
  logic [3:0]       source_q;
  logic [3:0]       target_q;
  logic [8:0]       limit_q;        // entries to copy
  logic             last_q;         // swap of the commit's last table
  logic             remap_q;        // swap changes the bank map
  logic             recompute_q;    // rewrite column rule_q while copying
  logic             copying_q;
  logic [8:0]       read_count_q;
  logic             reads_done_q;   // every entry of the table has been read
  logic [7:0]       entry_q;        // entry of the word in the match register
  logic             read_data_q;    // read in the SRAM address stage
  logic             read_match_q;   // read word in the match register
  logic             hold_q;
  logic             apply_q;
  logic             registered_q;
  logic             cancel_pending_q;  // cancel waits for the next slot marker
  logic             epoch_q;
  logic [10:0][3:0] bank_map_q;
  logic [1:0]       port_ready_q;

  phase_t           phase_d;
  logic [9:0]       remaining_d;
  logic [5:0]       rule_d;
  logic [3:0]       table_d;
  logic [3:0]       source_d;
  logic [3:0]       target_d;
  logic [8:0]       limit_d;
  logic             last_d;
  logic             remap_d;
  logic             recompute_d;
  logic             copying_d;
  logic [8:0]       read_count_d;
  logic             reads_done_d;
  logic [7:0]       entry_d;
  logic             hold_d;
  logic             registered_d;
  logic             cancel_pending_d;
  logic             epoch_d;
  logic [10:0][3:0] bank_map_d;
  logic [1:0]       port_ready_d;

  logic [3:0]       current_port_code;
  logic [3:0]       other_port_code;
  logic [3:0]       next_table;
  logic [9:0]       next_onehot;
  logic [3:0]       next_code;
  logic [3:0]       search_code;
  logic [3:0]       source_bank;
  logic [3:0]       registered_bank;
  logic [3:0]       spare_bank;
  logic             epoch_seen;
  logic             epoch_change;
  logic             last_read;
  logic             drained;
  logic             swap;
  logic             write_clock;
  logic             new_bit;
  logic [7:0]       chunk_value;
  logic [7:0]       chunk_mask;
  logic [5:0]       port_entry;
  logic [63:0]      copy_word;

  // TABLE AND BANK SEARCH
  assign current_port_code = epoch_q ? CODE_PORT1 : CODE_PORT0;
  assign other_port_code = epoch_q ? CODE_PORT0 : CODE_PORT1;

  always_comb begin
    next_table = 4'd0;
    for (int t = 9; t >= 0; t--) begin
      if (remaining_q[t])
        next_table = 4'(t);
    end
    next_onehot = 10'd1 << next_table;
    next_code = (next_table == 4'd9) ? current_port_code : next_table;
    search_code = (phase_q == PHASE_NEXT) ? next_code : replace_table;
  end

  always_comb begin
    source_bank = 4'd0;
    registered_bank = 4'd0;
    spare_bank = 4'd0;
    for (int b = 10; b >= 0; b--) begin
      if (bank_map_q[b] == search_code)
        source_bank = 4'(b);
      if (bank_map_q[b] == other_port_code)
        registered_bank = 4'(b);
    end
    for (int b = 9; b >= 0; b--) begin
      if (bank_map_q[b] == CODE_IDLE)
        spare_bank = 4'(b);
    end
  end

  // COPY CONTROL
  assign epoch_seen = lookup_valid | lookup_slot;
  assign epoch_change = epoch_seen && (lookup_epoch != epoch_q);
  assign last_read = (read_count_q == limit_q - 9'd1);
  assign drained = !read_data_q && !read_match_q && !write_valid;
  assign copy_read = (phase_q == PHASE_COPY) && !reads_done_q && !lookup_valid;
  assign swap = (phase_q == PHASE_COPY) && reads_done_q && drained && lookup_slot;

  // NEXT STATE
  always_comb begin
    phase_d = phase_q;
    remaining_d = remaining_q;
    rule_d = rule_q;
    table_d = table_q;
    source_d = source_q;
    target_d = target_q;
    limit_d = limit_q;
    last_d = last_q;
    remap_d = remap_q;
    recompute_d = recompute_q;
    copying_d = copying_q;
    read_count_d = read_count_q;
    reads_done_d = reads_done_q;
    entry_d = entry_q;
    hold_d = hold_q;
    registered_d = registered_q;
    cancel_pending_d = cancel_pending_q;
    cancel_refused = 1'b0;
    epoch_d = epoch_q;
    bank_map_d = bank_map_q;

    // COMMANDS
    if (commit_start) begin
      phase_d = PHASE_NEXT;
      remaining_d = commit_tables;
      rule_d = commit_rule;
      hold_d = |(commit_tables & (commit_tables - 10'd1));
      copying_d = |commit_tables;
    end

    if (replace_start) begin
      phase_d = PHASE_COPY;
      table_d = replace_table;
      source_d = source_bank;
      target_d = spare_bank;
      limit_d = 9'd0;
      last_d = 1'b0;
      remap_d = 1'b1;
      recompute_d = 1'b0;
      read_count_d = 9'd0;
      reads_done_d = 1'b1;
      entry_d = 8'd0;
    end

    if (register_start) begin
      bank_map_d[spare_bank] = other_port_code;
      registered_d = 1'b1;
    end

    // A cancel is applied at the next slot marker, so that it can't cross an epoch swap that the
    // top has already made. A marker that carries the registered epoch means the swap won, also
    // when it arrives in the cancel's own cycle: the cancel is then refused at once.
    if (register_cancel && (!registered_q || epoch_change))
      cancel_refused = 1'b1;

    if (register_cancel && registered_q && !epoch_change)
      cancel_pending_d = 1'b1;

    if (cancel_pending_q && lookup_slot && !epoch_change) begin
      bank_map_d[registered_bank] = CODE_IDLE;
      registered_d = 1'b0;
      cancel_pending_d = 1'b0;
    end

    if (cancel_pending_q && epoch_change) begin
      cancel_refused = 1'b1;
      cancel_pending_d = 1'b0;
    end

    // EPOCH CHANGE
    if (epoch_seen)
      epoch_d = lookup_epoch;

    if (epoch_change && registered_q) begin
      phase_d = PHASE_COPY;
      table_d = other_port_code;
      source_d = registered_bank;
      target_d = BANK_PORT;
      limit_d = PORT_ENTRIES;
      last_d = 1'b0;
      remap_d = 1'b1;
      recompute_d = 1'b0;
      copying_d = 1'b1;
      read_count_d = 9'd0;
      reads_done_d = 1'b0;
      entry_d = 8'd0;
      registered_d = 1'b0;
      bank_map_d[BANK_PORT] = CODE_IDLE;
    end

    // TABLE START
    if (phase_q == PHASE_NEXT) begin
      phase_d = PHASE_COPY;
      read_count_d = 9'd0;
      entry_d = 8'd0;
      if (remaining_q == 10'd0) begin
        limit_d = 9'd0;
        reads_done_d = 1'b1;
        last_d = 1'b1;
        remap_d = 1'b0;
        recompute_d = 1'b0;
      end else begin
        table_d = next_code;
        source_d = source_bank;
        target_d = spare_bank;
        limit_d = (next_table == 4'd9) ? PORT_ENTRIES : TABLE_ENTRIES;
        reads_done_d = 1'b0;
        last_d = ((remaining_q & ~next_onehot) == 10'd0);
        remap_d = 1'b1;
        recompute_d = 1'b1;
        remaining_d = remaining_q & ~next_onehot;
      end
    end

    // COPY PROGRESS
    if (copy_read)
      read_count_d = read_count_q + 9'd1;
    if (copy_read && last_read)
      reads_done_d = 1'b1;
    if (read_match_q)
      entry_d = entry_q + 8'd1;

    // SWAP
    // A port table that landed in a 256-deep bank is copied back into B10
    // before the engine lets go, so the spare is always 256 entries deep.
    if (swap) begin
      if (remap_q) begin
        bank_map_d[target_q] = table_q;
        bank_map_d[source_q] = CODE_IDLE;
      end
      if (last_q)
        hold_d = 1'b0;
      if (table_q >= CODE_PORT0 && target_q != BANK_PORT) begin
        source_d = target_q;
        target_d = BANK_PORT;
        limit_d = PORT_ENTRIES;
        last_d = 1'b0;
        recompute_d = 1'b0;
        read_count_d = 9'd0;
        reads_done_d = 1'b0;
        entry_d = 8'd0;
      end else if (remaining_q != 10'd0) begin
        phase_d = PHASE_NEXT;
      end else begin
        phase_d = PHASE_IDLE;
        copying_d = 1'b0;
      end
    end
  end

  // PORT READY
  always_comb begin
    port_ready_d = 2'b00;
    for (int b = 0; b < 11; b++) begin
      if (bank_map_d[b] == CODE_PORT0)
        port_ready_d[0] = 1'b1;
      if (bank_map_d[b] == CODE_PORT1)
        port_ready_d[1] = 1'b1;
    end
    if (phase_d != PHASE_IDLE)
      port_ready_d = 2'b00;
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      phase_q <= PHASE_IDLE;
      remaining_q <= '0;
      rule_q <= '0;
      table_q <= '0;
      source_q <= '0;
      target_q <= '0;
      limit_q <= '0;
      last_q <= 1'b0;
      remap_q <= 1'b0;
      recompute_q <= 1'b0;
      copying_q <= 1'b0;
      read_count_q <= '0;
      reads_done_q <= 1'b1;
      entry_q <= '0;
      read_data_q <= 1'b0;
      read_match_q <= 1'b0;
      hold_q <= 1'b0;
      apply_q <= 1'b0;
      registered_q <= 1'b0;
      cancel_pending_q <= 1'b0;
      epoch_q <= 1'b0;
      bank_map_q <= {CODE_PORT0, CODE_IDLE, CODE_PROTO, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0};
      port_ready_q <= 2'b01;
      write_valid <= 1'b0;
    end else begin
      phase_q <= phase_d;
      remaining_q <= remaining_d;
      rule_q <= rule_d;
      table_q <= table_d;
      source_q <= source_d;
      target_q <= target_d;
      limit_q <= limit_d;
      last_q <= last_d;
      remap_q <= remap_d;
      recompute_q <= recompute_d;
      copying_q <= copying_d;
      read_count_q <= read_count_d;
      reads_done_q <= reads_done_d;
      entry_q <= entry_d;
      read_data_q <= copy_read;
      read_match_q <= read_data_q;
      hold_q <= hold_d;
      // The priority update trails the swap by one cycle, so it lands while the
      // slot bubble is in the first select stage and no lookup sees a mix.
      apply_q <= swap && last_q;
      registered_q <= registered_d;
      cancel_pending_q <= cancel_pending_d;
      epoch_q <= epoch_d;
      bank_map_q <= bank_map_d;
      port_ready_q <= port_ready_d;
      write_valid <= read_match_q || direct_write;
    end
  end

  // WRITE PORT
  assign chunk_value = stage_chunk_value[table_q[2:0]];
  assign chunk_mask = stage_chunk_mask[table_q[2:0]];
  assign port_entry = entry_q[5:0];

  always_comb begin
    if (table_q == CODE_PROTO)
      new_bit = ((entry_q ^ stage_proto_value) & stage_proto_mask) == 8'h00;
    else if (table_q >= CODE_PORT0)
      new_bit = stage_port_any || (port_entry != 6'd63 && stage_port_low <= port_entry && port_entry <= stage_port_high);
    else
      new_bit = ((entry_q ^ chunk_value) & chunk_mask) == 8'h00;
  end

  // The source word reaches the match register two cycles after its read,
  // because the copy read borrows the lookup AND as its read mux.
  always_comb begin
    copy_word = '1;
    copy_word[RULES-1:0] = match;
    if (recompute_q)
      copy_word[rule_q] = new_bit;
  end

  acl_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_match_q | direct_write),
    .test_enable (scan_en),
    .clk_gated   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (read_match_q) begin
      write_bank <= target_q;
      write_entry <= entry_q;
      write_data <= copy_word;
    end else begin
      write_bank <= spare_bank;
      write_entry <= direct_entry;
      write_data <= direct_data;
    end
  end

  // OUTPUTS
  assign bank_map = bank_map_q;
  assign engine_busy = (phase_q != PHASE_IDLE);
  assign copying = copying_q;
  assign registered = registered_q;
  assign epoch = epoch_q;
  assign hold_active = hold_q;
  assign engine_rule = rule_q;
  assign apply = apply_q;
  assign copy_bank = source_q;
  assign copy_entry = read_count_q[7:0];
  assign port_ready = port_ready_q;

endmodule
