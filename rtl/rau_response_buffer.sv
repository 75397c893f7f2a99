// ----------------------------------------------------------------------------
// rau_response_buffer.sv
// Response FIFO over two single-port banks
// ----------------------------------------------------------------------------

module rau_response_buffer
  import rau_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Push from the east pin registers, always wins its bank
  input  logic                  write_early,     // a response is in E0 and may write
  input  logic                  write_valid,
  input  logic [ROW_W-1:0]      write_id,
  input  logic [WORDS*32-1:0]   write_data,

  // Pop to the walk
  output logic                  head_valid,
  output logic [ROW_W-1:0]      head_id,
  output logic                  pop_allowed,
  input  logic                  pop,
  output logic [WORDS*32-1:0]   read_data
);

  logic [SLOT_IDX_W:0] write_pointer;
  logic [SLOT_IDX_W:0] read_pointer;
  logic [SLOT_IDX_W:0] fetch_pointer;
  logic [SLOT_IDX_W:0] fetch_distance;
  logic [SLOT_IDX_W:0] fetch_next;
  logic [1:0]          fetch;
  logic [ROW_W-1:0]    slot_id [SLOTS];
  logic                read_bank;

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fetch_pointer <= fetch_pointer + (SLOT_IDX_W + 1)'(fetch[0]) + (SLOT_IDX_W + 1)'(fetch[1]);
    end
  end

  // Read ahead
  // The head and the slot after it are read before their pop, and a read's
  // data waits at its bank output. The next read of that bank is the slot
  // after next, which waits for the pop of the slot between, so the data
  // holds until the walk has taken it. With the head unread, the slot after
  // it is read in the same cycle when both banks are free, so a slot that
  // loses its bank to the E0 write is read in the next cycle, when the
  // write pointer has moved to the other bank. Any response in E0 holds its
  // bank, even one that is dropped, to keep the outstanding-map lookup out
  // of the walk's read path.
  always_comb begin
    fetch_distance = fetch_pointer - read_pointer;
    fetch_next     = fetch_pointer + 1'b1;
    fetch[0]       = fetch_pointer != write_pointer && fetch_distance < 2
                     && !(write_early && write_pointer[0] == fetch_pointer[0]);
    fetch[1]       = fetch[0] && !write_early && fetch_next != write_pointer && fetch_distance == 0;
    head_valid     = write_pointer != read_pointer;
    head_id        = slot_id[read_pointer[SLOT_IDX_W-1:0]];
    pop_allowed    = fetch_distance != 0 || fetch[0];
  end

  // Op ids beside the data
  logic [SLOTS/8-1:0] write_high;
  logic [7:0]         write_low;

  always_comb begin
    for (int j = 0; j < SLOTS / 8; j++) begin
      write_high[j] = write_valid && write_pointer[SLOT_IDX_W-1:3] == (SLOT_IDX_W - 3)'(j);
    end
    for (int j = 0; j < 8; j++) begin
      write_low[j] = write_pointer[2:0] == 3'(j);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    rau_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_high[s/8] && write_low[s%8]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [ROW_W-1:0] id;

    always_ff @(posedge slot_clk) begin
      id <= write_id;
    end

    assign slot_id[s] = id;
  end

  // Banks
  logic [WORDS*32-1:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [5:0] address;

    always_comb begin
      write_here = write_valid && write_pointer[0] == b[0];
      read_here  = (fetch[0] && fetch_pointer[0] == b[0]) || (fetch[1] && fetch_next[0] == b[0]);
      address    = write_here                ? write_pointer[SLOT_IDX_W-1:1] :
                   fetch_pointer[0] == b[0]  ? fetch_pointer[SLOT_IDX_W-1:1] : fetch_next[SLOT_IDX_W-1:1];
    end

    rau_ram_response u_response (
      .clk          (clk),
      .enable       (write_here || read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // Read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (pop) begin
      read_bank <= read_pointer[0];
    end
  end

  always_comb begin
    read_data = bank_data[read_bank];
  end

endmodule
