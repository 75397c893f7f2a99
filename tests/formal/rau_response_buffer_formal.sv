// ----------------------------------------------------------------------------
// rau_response_buffer_formal.sv
// Proof harness of the response buffer read ahead
// ----------------------------------------------------------------------------

module rau_response_buffer_formal
  import rau_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                write_early,
  input  logic                write_valid,
  input  logic [ROW_W-1:0]    write_id,
  input  logic [WORDS*32-1:0] write_data,
  input  logic                pop
);

  logic                head_valid;
  logic [ROW_W-1:0]    head_id;
  logic                pop_allowed;
  logic [WORDS*32-1:0] read_data;

  rau_response_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .write_early (write_early),
    .write_valid (write_valid),
    .write_id    (write_id),
    .write_data  (write_data),
    .head_valid  (head_valid),
    .head_id     (head_id),
    .pop_allowed (pop_allowed),
    .pop         (pop),
    .read_data   (read_data)
  );

  // ==========================================================================
  // Return behaviour
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Slots written and popped, counted at the ports
  logic [SLOT_IDX_W:0] written;
  logic [SLOT_IDX_W:0] popped;
  logic [SLOT_IDX_W:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      popped  <= '0;
    end else begin
      written <= written + (SLOT_IDX_W + 1)'(write_valid);
      popped  <= popped + (SLOT_IDX_W + 1)'(pop);
    end
  end

  assign occupancy = written - popped;

  // Slot credits bound the writes, and the walk pops only an allowed head
  always_comb begin
    if (!started) begin
      assume (rst);
    end
`ifdef ACCEPT_ALL
    // No response in E0 is dropped
    assume (write_valid == write_early);
`endif
    if (write_valid) begin
      assume (write_early);
      assume (occupancy < (SLOT_IDX_W + 1)'(SLOTS));
    end
    if (pop) begin
      assume (head_valid && pop_allowed);
    end
  end

  // ==========================================================================
  // Last read of each bank
  // ==========================================================================

  // The ghost keeps the full slot number of each bank's last read and
  // whether that slot held its current write when it was read.
  logic [1:0]               bank_read;
  logic [1:0][5:0]          bank_address;
  logic [1:0][SLOT_IDX_W:0] last_slot;
  logic [1:0]               last_written;
  logic [1:0][SLOT_IDX_W:0] read_slot;
  logic [1:0][SLOT_IDX_W:0] read_offset;

  always_comb begin
    bank_read[0]    = u_buffer.g_bank[0].u_response.enable && !u_buffer.g_bank[0].u_response.write_enable;
    bank_read[1]    = u_buffer.g_bank[1].u_response.enable && !u_buffer.g_bank[1].u_response.write_enable;
    bank_address[0] = u_buffer.g_bank[0].u_response.address;
    bank_address[1] = u_buffer.g_bank[1].u_response.address;
    for (int b = 0; b < 2; b++) begin
      read_offset[b] = {1'b0, SLOT_IDX_W'({bank_address[b], b[0]} - popped[SLOT_IDX_W-1:0])};
      read_slot[b]   = popped + read_offset[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        last_written[b] <= 1'b0;
      end else if (bank_read[b]) begin
        last_slot[b]    <= read_slot[b];
        last_written[b] <= read_offset[b] < occupancy;
      end
    end
  end

  // ==========================================================================
  // Tracked slot
  // ==========================================================================

  logic [255:0]        tracked_value;
  logic [SLOT_IDX_W:0] tracked_slot;
  logic [WORDS*32-1:0] tracked_data;

  formal_anyconst u_tracked (
    .value (tracked_value)
  );

  assign tracked_slot = tracked_value[SLOT_IDX_W:0];

  always_comb begin
    assume (u_buffer.g_bank[0].u_response.u_macro.tracked_address == tracked_slot[SLOT_IDX_W-1:1]);
    assume (u_buffer.g_bank[1].u_response.u_macro.tracked_address == tracked_slot[SLOT_IDX_W-1:1]);
  end

  always_ff @(posedge clk) begin
    if (write_valid && written == tracked_slot) begin
      tracked_data <= write_data;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  logic [SLOT_IDX_W:0] fetched;
  logic [SLOT_IDX_W:0] tracked_offset;
  logic [1:0]          tracked_bank;

  always_comb begin
    fetched        = u_buffer.fetch_pointer - u_buffer.read_pointer;
    tracked_offset = tracked_slot - popped;
    tracked_bank   = {tracked_slot[0], !tracked_slot[0]};
  end

  // Pointers and the read-ahead window
  always_comb begin
    if (started) begin
      pointers: assert (u_buffer.write_pointer == written && u_buffer.read_pointer == popped);
      window: assert (occupancy <= (SLOT_IDX_W + 1)'(SLOTS) && fetched <= 2 && fetched <= occupancy);
    end
  end

`ifdef POPPED_DATA
  // Fetched slots wait at their bank outputs
  always_comb begin
    if (started && fetched != 0) begin
      head_fetched: assert (last_written[popped[0]] && last_slot[popped[0]] == popped);
    end
    if (started && fetched == 2) begin
      next_fetched: assert (last_written[!popped[0]] && last_slot[!popped[0]] == popped + 1'b1);
    end
  end

  // Tracked slot in its macro and at its bank output
  always_comb begin
    if (started && tracked_offset < occupancy) begin
      if (tracked_bank[0]) begin
        tracked_stored_0: assert (u_buffer.g_bank[0].u_response.u_macro.tracked_word == tracked_data);
      end
      if (tracked_bank[1]) begin
        tracked_stored_1: assert (u_buffer.g_bank[1].u_response.u_macro.tracked_word == tracked_data);
      end
    end
    if (started && tracked_offset < fetched) begin
      if (tracked_bank[0]) begin
        tracked_output_0: assert (u_buffer.g_bank[0].u_response.u_macro.rd_out == tracked_data);
      end
      if (tracked_bank[1]) begin
        tracked_output_1: assert (u_buffer.g_bank[1].u_response.u_macro.rd_out == tracked_data);
      end
    end
  end
`endif

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic                pop_before;
  logic [SLOT_IDX_W:0] pop_slot;

  always_ff @(posedge clk) begin
    pop_before <= pop && !rst;
    pop_slot   <= popped;
  end

`ifdef HEAD_READY
  // Head never waits
  always_comb begin
    if (started) begin
      head_ready: assert (!head_valid || pop_allowed);
    end
  end
`endif

`ifdef POPPED_DATA
  // Popped slot was the last read of its bank
  always_comb begin
    if (started && pop_before) begin
      last_read: assert (u_buffer.read_bank == pop_slot[0] && last_written[pop_slot[0]]
                         && last_slot[pop_slot[0]] == pop_slot);
    end
  end

  // Walk takes the popped slot's data
  always_comb begin
    if (started && pop_before && pop_slot == tracked_slot) begin
      popped_data: assert (read_data == tracked_data);
    end
  end
`endif

`ifdef COVER
  // Reachable cases
  always_comb begin
    if (started) begin
      both_read: cover (u_buffer.fetch == 2'b11);
      fetch_lost: cover (!u_buffer.fetch[0] && fetched == 0 && head_valid && write_valid);
      pop_unread: cover (pop && fetched == 0);
      pop_dropped: cover (pop && write_early && !write_valid);
      tracked_popped: cover (pop_before && pop_slot == tracked_slot && tracked_slot == 8'd5);
    end
  end
`endif

endmodule
