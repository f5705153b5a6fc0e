// Configuration ring stop on ring_clk: fixed delay line, framing, responses and the request handshake.
module acl_top_ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_handshake_reset,
  input  logic        request_clear,        // core handshake reset, returned
  input  logic        core_reset_seen,      // core domain in reset as seen from here

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request_toggle,
  output logic        command_write,
  output logic [2:0]  command_block,
  output logic [7:0]  command_addr,
  output logic [31:0] command_wdata,
  input  logic        acknowledge_toggle,   // clk domain
  input  logic [31:0] acknowledge_data      // held by the core while the acknowledge crosses
);

  localparam int DELAY = 12;

  localparam logic [1:0] OPCODE_READ     = 2'b01;
  localparam logic [1:0] OPCODE_WRITE    = 2'b10;
  localparam logic [1:0] OPCODE_RESPONSE = 2'b11;

  localparam logic [1:0] STATUS_OK          = 2'b00;
  localparam logic [1:0] STATUS_CORE_RESET  = 2'b01;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'b10;
  localparam logic [1:0] STATUS_NO_TIME     = 2'b11;

  localparam logic [7:0] LAST_BLOCK = 8'h05;

  // FRAMING
  logic        armed;                 // ring_in_valid has been 0 since the ring reset
  logic [1:0]  word_count;            // words of the current packet already taken
  logic        accept_word;
  logic        partial;
  logic        packet_complete;
  logic [1:0]  packet_opcode;
  logic [7:0]  packet_hop;
  logic [15:0] packet_address;
  logic [15:0] packet_data0;

  assign accept_word = ring_in_valid && armed;
  assign partial = armed && !ring_in_valid && word_count != 2'd0;
  assign packet_complete = accept_word && word_count == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      armed <= 1'b0;
      word_count <= '0;
    end else begin
      if (!ring_in_valid)
        armed <= 1'b1;
      word_count <= accept_word ? word_count + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept_word && word_count == 2'd0) begin
      packet_opcode <= ring_in_data[15:14];
      packet_hop <= ring_in_data[7:0];
    end
    if (accept_word && word_count == 2'd1)
      packet_address <= ring_in_data;
    if (accept_word && word_count == 2'd2)
      packet_data0 <= ring_in_data;
  end

  // DELAY LINE
  // A partial packet is removed from the stages it already holds, so none of its words leave.
  logic [DELAY:1] line_valid;
  logic [1:0]     line_index [1:DELAY-1];
  logic [15:0]    line_data [1:DELAY];
  logic [15:0]    output_word;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      line_valid <= '0;
      for (int k = 1; k < DELAY; k++)
        line_index[k] <= '0;
      for (int k = 1; k <= DELAY; k++)
        line_data[k] <= '0;
    end else begin
      line_valid[1] <= accept_word;
      line_index[1] <= word_count;
      line_data[1] <= ring_in_data & {16{accept_word}};
      for (int k = 2; k < DELAY; k++) begin
        line_valid[k] <= line_valid[k-1] && !(partial && k - 1 <= int'(word_count));
        line_index[k] <= line_index[k-1];
        line_data[k] <= line_data[k-1];
      end
      line_valid[DELAY] <= line_valid[DELAY-1];
      line_data[DELAY] <= output_word;
    end
  end

  assign ring_out_valid = line_valid[DELAY];
  assign ring_out_data = line_data[DELAY];

  // PACKET DECODE
  logic       push;                   // a complete request for this stop
  logic       push_mapped;
  logic       push_core;
  logic       push_write;
  logic [2:0] push_block;

  assign push = packet_complete && !ring_rst
                && (packet_opcode == OPCODE_READ || packet_opcode == OPCODE_WRITE)
                && packet_hop == 8'h00;
  assign push_mapped = packet_address[15:8] <= LAST_BLOCK;
  assign push_core = push && push_mapped && !core_reset_seen;
  assign push_write = packet_opcode == OPCODE_WRITE;
  assign push_block = packet_address[10:8];

  // DEPARTING WORD
  logic [15:0] departing;
  logic        departing_header;
  logic        departing_request;
  logic        pop;                   // header of a request for this stop leaves
  logic        forward;

  assign departing = line_data[DELAY-1];
  assign departing_header = line_valid[DELAY-1] && line_index[DELAY-1] == 2'd0;
  assign departing_request = departing[15:14] == OPCODE_READ || departing[15:14] == OPCODE_WRITE;
  assign pop = departing_header && departing_request && departing[7:0] == 8'h00;
  assign forward = departing_header && departing_request && departing[7:0] != 8'h00;

  // RESPONSE RECORDS
  // Two records cover every request between its last word and its header leaving, because
  // packets are at least four cycles apart and a record lives eight.
  logic [1:0]  slot_live;
  logic [1:0]  slot_done;
  logic [1:0]  slot_status [2];
  logic [31:0] slot_data [2];
  logic        write_pointer;
  logic        read_pointer;

  // REQUEST QUEUE
  logic        waiting;               // one request waits for the acknowledge of another
  logic        waiting_slot;
  logic        pending_write;
  logic [2:0]  pending_block;
  logic [7:0]  pending_addr;
  logic [31:0] pending_wdata;
  logic        outstanding;
  logic        owner_valid;           // the outstanding request still has its record
  logic        owner_slot;

  logic        acknowledge_sync;
  logic        acknowledge_now;
  logic        channel_free;
  logic        cancel_waiting;
  logic        waiting_remains;
  logic        launch_waiting;
  logic        launch_new;
  logic        queue_new;
  logic        refuse_new;
  logic        launch;
  logic [1:0]  push_status;

  acl_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  assign acknowledge_now = outstanding && acknowledge_sync == request_toggle;
  assign channel_free = (!outstanding || acknowledge_now) && !core_reset_seen && !ring_rst;

  assign cancel_waiting = pop && waiting && waiting_slot == read_pointer;
  assign waiting_remains = waiting && !cancel_waiting;
  assign launch_waiting = waiting_remains && channel_free;
  assign launch_new = push_core && channel_free && !waiting_remains;
  assign queue_new = push_core && !launch_new && (!waiting_remains || launch_waiting);
  assign refuse_new = push_core && !launch_new && !queue_new;
  assign launch = launch_waiting || launch_new;

  always_comb begin
    if (!push_mapped)
      push_status = STATUS_BAD_ADDRESS;
    else if (core_reset_seen)
      push_status = STATUS_CORE_RESET;
    else
      push_status = STATUS_NO_TIME;
  end

  // Record slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        slot_live[s] <= 1'b0;
        slot_done[s] <= 1'b0;
        slot_status[s] <= STATUS_OK;
        slot_data[s] <= '0;
      end else if (push && write_pointer == 1'(s)) begin
        slot_live[s] <= 1'b1;
        slot_done[s] <= !push_core || refuse_new;
        slot_status[s] <= push_status;
        slot_data[s] <= '0;
      end else if (pop && read_pointer == 1'(s)) begin
        slot_live[s] <= 1'b0;
      end else if (core_reset_seen && slot_live[s] && !slot_done[s]) begin
        slot_done[s] <= 1'b1;
        slot_status[s] <= STATUS_CORE_RESET;
      end else if (acknowledge_now && owner_valid && owner_slot == 1'(s)) begin
        slot_done[s] <= 1'b1;
        slot_status[s] <= STATUS_OK;
        slot_data[s] <= acknowledge_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_reset_seen)
      waiting <= 1'b0;
    else if (queue_new)
      waiting <= 1'b1;
    else if (launch_waiting || cancel_waiting)
      waiting <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (queue_new) begin
      waiting_slot <= write_pointer;
      pending_write <= push_write;
      pending_block <= push_block;
      pending_addr <= packet_address[7:0];
      pending_wdata <= {packet_data0, ring_in_data};
    end
  end

  // HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (ring_handshake_reset || core_reset_seen) begin
      outstanding <= 1'b0;
      owner_valid <= 1'b0;
      owner_slot <= 1'b0;
    end else if (launch) begin
      outstanding <= 1'b1;
      owner_valid <= 1'b1;
      owner_slot <= launch_new ? write_pointer : waiting_slot;
    end else if (acknowledge_now) begin
      outstanding <= 1'b0;
      owner_valid <= 1'b0;
    end else if (pop && owner_slot == read_pointer) begin
      owner_valid <= 1'b0;
    end
  end

  // The own toggle clears only once the core side is seen in reset, so a reset never
  // shows the core a request edge.
  always_ff @(posedge ring_clk) begin
    if (request_clear)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= !request_toggle;
  end

  // The command is never reset, because the core may still be sampling it.
  always_ff @(posedge ring_clk) begin
    if (launch_new) begin
      command_write <= push_write;
      command_block <= push_block;
      command_addr <= packet_address[7:0];
      command_wdata <= {packet_data0, ring_in_data};
    end else if (launch_waiting) begin
      command_write <= pending_write;
      command_block <= pending_block;
      command_addr <= pending_addr;
      command_wdata <= pending_wdata;
    end
  end

  // RESPONSE
  logic        reply_read;
  logic [31:0] reply_data;
  logic [1:0]  reply_status;
  logic        reply_ok;

  assign reply_status = slot_done[read_pointer] ? slot_status[read_pointer] : STATUS_NO_TIME;
  assign reply_ok = reply_status == STATUS_OK;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reply_read <= 1'b0;
      reply_data <= '0;
    end else if (departing_header) begin
      reply_read <= pop && departing[15:14] == OPCODE_READ;
      reply_data <= reply_ok ? slot_data[read_pointer] : '0;
    end
  end

  always_comb begin
    output_word = departing;
    if (pop)
      output_word = {OPCODE_RESPONSE, reply_status, 4'h0, 8'h00};
    else if (forward)
      output_word[7:0] = departing[7:0] - 8'd1;
    else if (reply_read && line_index[DELAY-1] == 2'd2)
      output_word = reply_data[31:16];
    else if (reply_read && line_index[DELAY-1] == 2'd3)
      output_word = reply_data[15:0];
  end

endmodule
