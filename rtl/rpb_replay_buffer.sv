// ============================================================================
// rpb_replay_buffer.sv
// Entry table, codeword and command SRAMs with their ports
// ============================================================================

module rpb_replay_buffer
  import rpb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Allocation
  input  logic                     alloc,
  output logic [TAG_W-1:0]         next_tag,

  // Entry lookup for the syndrome lane
  input  logic [TAG_W-1:0]         lookup_tag,
  output logic                     lookup_sent,

  // Entry table writes
  input  logic                     result_write,
  input  logic [TAG_W-1:0]         result_tag,
  input  entry_state_t             result_state,
  input  logic                     event_write,
  input  logic [TAG_W-1:0]         event_tag,
  input  entry_state_t             event_state,

  // Codeword writes
  input  logic                     beat_write,
  input  logic [TAG_W-1:0]         beat_tag,
  input  logic                     beat_last,
  input  logic [CW_BEAT_W-1:0]     codeword,

  // Replay reads
  input  logic                     replay_first,
  input  logic                     replay_second,
  input  logic [TAG_W-1:0]         replay_tag,
  output logic [CW_BEAT_W-1:0]     replay_codeword,
  output logic [BEAT_W-1:0]        replay_data,

  // Commands
  input  logic [CMD_W-1:0]         command,
  input  logic                     capture_command,
  output logic [CMD_W-1:0]         held_command,

  // Address reads for log records
  input  logic                     record_request,
  input  logic [TAG_W-1:0]         record_tag,
  output logic                     record_grant,
  output logic [ADDR_FIELD_W-1:0]  record_address
);

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------

  logic                next_valid;
  logic                table_clk;
  logic [ENTRIES-1:0]  free_bits;
  logic [ENTRIES-1:0]  sent_bits;
  logic [ENTRIES-1:0]  active_bits;

  rpb_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (alloc | result_write | event_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // One state register per entry. Kept as an array of enums in one
  // process, the table was mapped with its entry and bit indices swapped
  // in the register names, so netlist and RTL registers did not pair up.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    entry_state_t state_q;

    always_ff @(posedge table_clk) begin
      if (!rst_n) begin
        state_q <= ENTRY_FREE;
      end else if (alloc && int'(next_tag) == entry) begin
        state_q <= ENTRY_SENT;
      end else if (result_write && int'(result_tag) == entry) begin
        state_q <= result_state;
      end else if (event_write && int'(event_tag) == entry) begin
        state_q <= event_state;
      end
    end

    assign free_bits[entry]   = (state_q == ENTRY_FREE);
    assign sent_bits[entry]   = (state_q == ENTRY_SENT);
    assign active_bits[entry] = (state_q == ENTRY_ACTIVE);
  end

  always_ff @(posedge clk) begin
    lookup_sent <= (int'(lookup_tag) < ENTRIES) & sent_bits[lookup_tag];
  end

  // --------------------------------------------------------------------------
  // Free entry search
  // --------------------------------------------------------------------------

  // Binary tree over the free bits, lowest index first. The result is
  // registered, and an allocation invalidates it for one cycle while the
  // table takes the write, so one burst can be allocated every two cycles.
  for (genvar level = 0; level <= TAG_W; level++) begin : g_search
    localparam int NODES = (1 << TAG_W) >> level;

    logic [NODES-1:0] found;
    logic [TAG_W-1:0] index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        if (node < ENTRIES) begin : g_used
          assign found[node] = free_bits[node];
        end else begin : g_unused
          assign found[node] = 1'b0;
        end
        assign index[node] = '0;
      end else begin : g_pair
        assign found[node] = g_search[level-1].found[2*node] | g_search[level-1].found[2*node+1];
        assign index[node] = g_search[level-1].found[2*node] ? g_search[level-1].index[2*node] : (g_search[level-1].index[2*node+1] | TAG_W'(1 << (level-1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (alloc) begin
      next_valid <= 1'b0;
    end else if (!next_valid) begin
      next_valid <= g_search[TAG_W].found[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_tag <= g_search[TAG_W].index[0];
    end
  end

  // --------------------------------------------------------------------------
  // Data column addresses
  // --------------------------------------------------------------------------

  // One address register per SRAM column. A replay reads rows entry x 2 and
  // entry x 2 + 1 on two edges in a row, ahead of every codeword write.
  logic              replay_access;
  logic [ROW_W-1:0]  data_row;
  logic [TAG_W-1:0]  replay_tag_q;
  logic              west_enable_q;
  logic              west_write_q;
  logic [ROW_W-1:0]  west_row_q;
  logic              east_enable_q;
  logic              east_write_q;
  logic [ROW_W-1:0]  east_row_q;

  assign replay_access = replay_first | replay_second;

  always_comb begin
    if (replay_first) begin
      data_row = {replay_tag, 1'b0};
    end else if (replay_second) begin
      data_row = {replay_tag_q, 1'b1};
    end else begin
      data_row = {beat_tag, beat_last};
    end
  end

  always_ff @(posedge clk) begin
    if (replay_first) begin
      replay_tag_q <= replay_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_enable_q <= 1'b0;
      east_enable_q <= 1'b0;
    end else begin
      west_enable_q <= replay_access | beat_write;
      east_enable_q <= replay_access | beat_write;
    end
  end

  always_ff @(posedge clk) begin
    west_write_q <= ~replay_access;
    west_row_q   <= data_row;
    east_write_q <= ~replay_access;
    east_row_q   <= data_row;
  end

  // --------------------------------------------------------------------------
  // Data and check SRAMs
  // --------------------------------------------------------------------------

  logic [63:0]        data0_read;
  logic [63:0]        data1_read;
  logic [63:0]        data2_read;
  logic [63:0]        data3_read;
  logic [CHECK_W-1:0] check_read;
  logic [CHECK_W-1:0] check_write;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      check_write[8*word +: 8] = codeword[72*word+64 +: 8];
    end
  end

  rpb_sram_256x64 u_data0 (
    .clk        (clk),
    .enable     (west_enable_q),
    .write      (west_write_q),
    .address    (west_row_q),
    .write_data (codeword[0 +: 64]),
    .read_data  (data0_read)
  );

  rpb_sram_256x64 u_data1 (
    .clk        (clk),
    .enable     (west_enable_q),
    .write      (west_write_q),
    .address    (west_row_q),
    .write_data (codeword[72 +: 64]),
    .read_data  (data1_read)
  );

  rpb_sram_256x64 u_data2 (
    .clk        (clk),
    .enable     (east_enable_q),
    .write      (east_write_q),
    .address    (east_row_q),
    .write_data (codeword[144 +: 64]),
    .read_data  (data2_read)
  );

  rpb_sram_256x64 u_data3 (
    .clk        (clk),
    .enable     (east_enable_q),
    .write      (east_write_q),
    .address    (east_row_q),
    .write_data (codeword[216 +: 64]),
    .read_data  (data3_read)
  );

  rpb_sram_256x32 u_check (
    .clk        (clk),
    .enable     (east_enable_q),
    .write      (east_write_q),
    .address    (east_row_q),
    .write_data (check_write),
    .read_data  (check_read)
  );

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  logic [63:0]         data0_q;
  logic [63:0]         data1_q;
  logic [63:0]         data2_q;
  logic [63:0]         data3_q;
  logic [CHECK_W-1:0]  check_q;

  always_ff @(posedge clk) begin
    data0_q <= data0_read;
    data1_q <= data1_read;
    data2_q <= data2_read;
    data3_q <= data3_read;
    check_q <= check_read;
  end

  assign replay_data = {data3_q, data2_q, data1_q, data0_q};

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      replay_codeword[72*word +: 64]   = replay_data[64*word +: 64];
      replay_codeword[72*word+64 +: 8] = check_q[8*word +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Command port
  // --------------------------------------------------------------------------

  // The command arrives with beat 0 in the ingress register and is written
  // at the next edge. A replay read at that edge wins, and the write follows
  // one edge later from the holding register. Log address reads take the
  // port only when neither wants it.
  logic              hold_clk;
  logic [CMD_W-1:0]  hold_command_q;
  logic [TAG_W-1:0]  hold_tag_q;
  logic              pending_q;
  logic              command_write;
  logic [TAG_W-1:0]  command_row;
  logic              command_enable_q;
  logic              command_write_q;
  logic [TAG_W-1:0]  command_row_q;
  logic [CMD_W-1:0]  command_read;

  rpb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_command_q <= command;
    hold_tag_q     <= next_tag;
  end

  assign command_write = alloc | pending_q;
  assign record_grant  = record_request & ~replay_first & ~command_write;

  always_comb begin
    if (replay_first) begin
      command_row = replay_tag;
    end else if (alloc) begin
      command_row = next_tag;
    end else if (pending_q) begin
      command_row = hold_tag_q;
    end else begin
      command_row = record_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q        <= 1'b0;
      command_enable_q <= 1'b0;
    end else begin
      pending_q        <= alloc & replay_first;
      command_enable_q <= replay_first | command_write | record_request;
    end
  end

  always_ff @(posedge clk) begin
    command_write_q <= ~replay_first & command_write;
    command_row_q   <= command_row;
  end

  rpb_sram_128x64 u_command (
    .clk        (clk),
    .enable     (command_enable_q),
    .write      (command_write_q),
    .address    (command_row_q),
    .write_data (hold_command_q),
    .read_data  (command_read)
  );

  // --------------------------------------------------------------------------
  // Command reads
  // --------------------------------------------------------------------------

  logic held_clk;

  rpb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture_command),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_command <= command_read;
  end

  always_ff @(posedge clk) begin
    record_address <= command_read[ADDR_FIELD_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Simulation can start from random state, the reset path included, so the
  // assertions are judged only after the reset has been sampled low at three
  // edges in a row. The flag exists for the assertions alone.
  logic [1:0] reset_edges_q = 2'd0;
  logic       checked;

  always_ff @(posedge clk) begin
    if (reset_edges_q != 2'd3) begin
      reset_edges_q <= rst_n ? 2'd0 : reset_edges_q + 1'b1;
    end
  end

  assign checked = rst_n & (reset_edges_q == 2'd3);

  a_one_active: assert property (@(posedge clk) disable iff (!checked)
    $onehot0(active_bits));

  a_no_write_collision: assert property (@(posedge clk) disable iff (!checked)
    !(result_write && event_write && result_tag == event_tag) &&
    !(alloc && result_write && next_tag == result_tag) &&
    !(alloc && event_write && next_tag == event_tag));

  a_alloc_free: assert property (@(posedge clk) disable iff (!checked)
    !alloc || next_valid);

  a_no_beat_under_replay: assert property (@(posedge clk) disable iff (!checked)
    !(beat_write && replay_access));

  a_command_write_kept: assert property (@(posedge clk) disable iff (!checked)
    !(pending_q && replay_first));

endmodule
