// ----------------------------------------------------------------------------
// rau_tb.sv
// Self-checking top-level testbench of the RAU
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rau_tb;

  import rau_check_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Must match the design's default ENTRIES, which sets the round-trip bound
  localparam int     ENTRIES         = 16;
  localparam int     TAGS            = 128;
  localparam int     ROWS            = 512;
  localparam int     SLOT_COUNT      = 128;
  localparam longint CYCLE_LIMIT     = 200_000;
  localparam int     PROGRESS_LIMIT  = 3_000;
  localparam int     REGISTER_LIMIT  = 400;

  // First-result latency of the built design, to which the return check holds it
  localparam longint FIRST_RESULT_CYCLES = 5;

  localparam bit [9:0]  REG_ID        = 10'h000;
  localparam bit [9:0]  REG_CONTROL   = 10'h001;
  localparam bit [9:0]  REG_STATUS    = 10'h002;
  localparam bit [9:0]  REG_BEATS     = 10'h004;
  localparam bit [9:0]  REG_OPS       = 10'h005;
  localparam bit [9:0]  REG_RESPONSES = 10'h006;
  localparam bit [9:0]  REG_RETIRED   = 10'h007;
  localparam bit [9:0]  REG_DROPPED   = 10'h008;
  localparam bit [31:0] ID_VALUE      = 32'h5241_5501;

  // Traffic shapes
  localparam int SHAPE_SCATTER   = 0;
  localparam int SHAPE_COMBINE   = 1;
  localparam int SHAPE_HOT_WORD  = 2;
  localparam int SHAPE_ROTATE    = 3;
  localparam int SHAPE_MULTI     = 4;
  localparam int SHAPE_POOL      = 5;
  localparam int SHAPE_PATTERN   = 6;
  localparam int SHAPE_MIXED     = 7;
  localparam int SHAPE_PAIR      = 8;
  localparam int SHAPE_ALTERNATE = 9;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;

  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_op;
  logic [6:0]   req_tag;
  logic [1:0]   req_beat;
  logic [7:0]   req_mask;
  logic [383:0] req_addr;
  logic [255:0] req_data;

  logic         res_valid;
  logic [6:0]   res_tag;
  logic [1:0]   res_beat;
  logic [7:0]   res_mask;
  logic [255:0] res_data;
  logic         res_error;
  logic         res_active;

  logic         rop_valid;
  logic [8:0]   rop_id;
  logic [2:0]   rop_op;
  logic [42:0]  rop_addr;
  logic [7:0]   rop_mask;
  logic [255:0] rop_data;
  logic         rop_active;
  logic         rop_credit;

  logic         rsp_valid;
  logic [8:0]   rsp_id;
  logic [255:0] rsp_data;
  logic         rsp_active;
  logic         rsp_credit;

  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  rau dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_tag    (req_tag),
    .req_beat   (req_beat),
    .req_mask   (req_mask),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_beat   (res_beat),
    .res_mask   (res_mask),
    .res_data   (res_data),
    .res_error  (res_error),
    .res_active (res_active),
    .rop_valid  (rop_valid),
    .rop_id     (rop_id),
    .rop_op     (rop_op),
    .rop_addr   (rop_addr),
    .rop_mask   (rop_mask),
    .rop_data   (rop_data),
    .rop_active (rop_active),
    .rop_credit (rop_credit),
    .rsp_valid  (rsp_valid),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .rsp_active (rsp_active),
    .rsp_credit (rsp_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct packed {
    bit [2:0]        op;
    bit [6:0]        tag;
    bit [1:0]        beat;
    bit [7:0]        mask;
    bit [7:0][47:0]  address;
    bit [7:0][31:0]  data;
  } beat_t;

  typedef struct packed {
    bit              taken;
    bit [7:0]        words;
    bit [7:0][31:0]  totals;
  } pass_t;

  string        test_name;
  string        run_tests;
  string        test_list [$];
  bit           verbose;
  int           forced_op;
  int unsigned  seed;
  real          period_ns;
  longint       cycle;
  bit           monitoring;
  bit           finished;

  random_source random;
  remote_side   remote;
  serial_order  order;

  // Requester
  beat_t        offers [$];
  beat_t        current_offer;
  bit           offering;
  bit           generating;
  int           offer_percent;
  bit           layer_request;

  // Outstanding beats by {tag, beat}
  bit [7:0]     beat_open_mask  [512];
  bit [7:0]     beat_full_mask  [512];
  int           beat_lane       [512][8];
  bit [42:0]    beat_sector     [512][8];
  int           tag_lanes       [TAGS];
  int           tag_queued      [TAGS];
  bit           tag_busy        [TAGS];
  int           tag_free        [$];
  int           tag_limit;
  int           lanes_outstanding;

  // Traffic shape
  int           shape;
  int           warp_beats_min;
  int           warp_beats_max;
  bit           random_op;
  bit [2:0]     fixed_op;
  int           extreme_percent;
  int           sparse_percent;
  int           empty_percent;
  int           pool_size;
  int           rotate_count;
  int           multi_min;
  int           multi_max;
  int           word_spread;
  longint       beat_sequence;
  longint       warp_sequence;
  bit [42:0]    sector_base;
  bit [45:0]    hot_word;

  // Monitors
  bit           last_res_active;
  bit           res_loaded;
  bit           rop_loaded;
  longint       last_progress;
  longint       total_beats;
  longint       total_results;
  longint       total_errors;
  longint       total_retired_lanes;
  longint       rsp_sample_cycle;
  longint       first_result_cycle;
  longint       last_transfer_cycle;
  longint       last_rop_cycle;
  int           beats_since_reset;
  longint       tag_starved;
  longint       beat_taken_cycle [512];
  int           rsp_low_cycles;
  int           rsp_low_pulse;

  // Transfers in a fixed window from the first offer
  bit           window_armed;
  longint       window_start;
  int           window_length;
  int           window_beats;
  int           window_refused;
  longint       first_refusal;
  int           fewest_free_tags;

  // Remote ops by sector, kept while watched
  bit           rop_watch;
  longint       rop_seen_cycle [bit [42:0]];
  bit [7:0]     rop_seen_mask  [bit [42:0]];
  bit [255:0]   rop_seen_data  [bit [42:0]];

  // Return check: passes by {opcode, sector}, passes of each op id, and
  // results owed from the cycle named beside them
  bit           return_watch;
  pass_t        watch_passes   [bit [45:0]][$];
  int           rop_passes     [512];
  longint       owed_cycle     [$];
  longint       owed_passes    [$];
  longint       results_owed;
  longint       results_given;
  int           lag_cycles;
  int           lag_in_window;
  longint       first_lag_cycle;
  longint       first_lag_owed;
  longint       most_owed;
  string        held_misses    [$];
  int           held_cases;

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d)", reason, test_name, seed, cycle);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int total_ps;
    int high_ps;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    high_ps  = total_ps / 2;
    clk = 1'b0;
    forever begin
      #((total_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Register clock at 100 MHz with an offset phase
  initial begin
    reg_clk = 1'b0;
    #3.217ns;
    forever begin
      reg_clk = 1'b1;
      #5ns;
      reg_clk = 1'b0;
      #5ns;
    end
  end

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic bit [42:0] spread_sector(input longint index);
    bit [63:0] value;
    value = (index * 64'h0000_0123_4567_89ab) + sector_base;
    return value[42:0];
  endfunction

  function automatic bit [31:0] pick_operand();
    if (random.chance(extreme_percent)) begin
      return extreme(random.below(5));
    end
    if (random.chance(12)) begin
      return structured(random.next());
    end
    if (random.chance(20)) begin
      return random.below(16);
    end
    return random.next();
  endfunction

  function automatic bit [47:0] lane_address(input bit [42:0] sector, input int word);
    bit [1:0] offset;
    offset = random.below(4);
    return {sector, word[2:0], offset};
  endfunction

  function automatic bit [42:0] beat_sector_of(input longint index);
    longint group;
    case (shape)
      SHAPE_SCATTER: return spread_sector(index);
      SHAPE_COMBINE: begin
        group = index / 16;
        return spread_sector(group * 4 + (index % 4));
      end
      SHAPE_HOT_WORD: return hot_word[45:3];
      SHAPE_ROTATE:   return spread_sector(index % rotate_count);
      SHAPE_ALTERNATE: return spread_sector(index % 2 == 0 ? index : 1);
      SHAPE_PATTERN: begin
        group = index / 3;
        return spread_sector(group * 2 + ((index % 3) == 0 ? 0 : 1));
      end
      default: return spread_sector(random.below(pool_size));
    endcase
  endfunction

  function automatic beat_t make_beat(input bit [6:0] tag, input int beat, input bit [2:0] op);
    beat_t     item;
    bit [42:0] sector;
    bit [42:0] choices [8];
    int        count;
    int        words;
    int        base_word;
    int        kind;

    item      = '0;
    item.op   = op;
    item.tag  = tag;
    item.beat = beat[1:0];
    kind      = shape;
    if (shape == SHAPE_MIXED) begin
      kind = random.chance(50) ? SHAPE_MULTI : SHAPE_POOL;
    end

    // Lane mask
    item.mask = 8'hff;
    if (random.chance(sparse_percent)) begin
      item.mask = random.next();
    end
    if (random.chance(empty_percent)) begin
      item.mask = 8'h00;
    end

    // Lane addresses
    sector    = beat_sector_of(beat_sequence);
    words     = (word_spread < 1) ? 1 : word_spread;
    base_word = random.below(8);
    count     = random.between(multi_min, multi_max);
    for (int s = 0; s < 8; s++) begin
      choices[s] = (kind == SHAPE_MULTI) ? spread_sector(random.below(pool_size)) : sector;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (shape == SHAPE_HOT_WORD) begin
        item.address[lane] = lane_address(hot_word[45:3], hot_word[2:0]);
      end else if (kind == SHAPE_PAIR) begin
        item.address[lane] = lane_address(spread_sector(2 * beat_sequence + lane % 2), random.below(8));
      end else if (kind == SHAPE_MULTI) begin
        item.address[lane] = lane_address(choices[random.below(count)], random.below(8));
      end else if (word_spread >= 8) begin
        item.address[lane] = lane_address(sector, random.chance(50) ? lane : random.below(8));
      end else begin
        item.address[lane] = lane_address(sector, (base_word + random.below(words)) % 8);
      end
      item.data[lane] = pick_operand();
    end
    beat_sequence++;
    return item;
  endfunction

  // One warp instruction into the offer queue
  function automatic void make_warp();
    int       tag;
    int       beats;
    bit [2:0] op;

    if (tag_free.size() == 0) begin
      return;
    end
    tag = tag_free.pop_front();
    tag_busy[tag] = 1'b1;
    beats = random.between(warp_beats_min, warp_beats_max);
    op    = random_op ? random.below(8) : fixed_op;

    // Warps that share sectors in the combining shape share the opcode too
    if (shape == SHAPE_COMBINE && random_op) begin
      op = scramble(beat_sequence / 16) % 8;
    end
    if (forced_op >= 0) begin
      op = forced_op;
    end
    for (int beat = 0; beat < beats; beat++) begin
      offers.push_back(make_beat(tag[6:0], beat, op));
      tag_queued[tag]++;
    end
    warp_sequence++;
  endfunction

  function automatic void release_tag(input int tag, input bit first = 1'b0);
    if (tag_busy[tag] && tag_lanes[tag] == 0 && tag_queued[tag] == 0) begin
      tag_busy[tag] = 1'b0;
      if (tag < tag_limit && first) begin
        tag_free.push_front(tag);
      end else if (tag < tag_limit) begin
        tag_free.push_back(tag);
      end
    end
  endfunction

  function automatic void set_tag_limit(input int limit);
    tag_limit = limit;
    tag_free.delete();
    for (int tag = 0; tag < limit; tag++) begin
      if (!tag_busy[tag]) begin
        tag_free.push_back(tag);
      end
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // A transfer at the coming edge
  function automatic void take_beat(input beat_t item);
    int key;
    key = {item.tag, item.beat};
    if (beat_open_mask[key] != 8'd0) begin
      fail($sformatf("requester reused tag %0d beat %0d while outstanding", item.tag, item.beat));
    end
    tag_queued[item.tag]--;
    beat_full_mask[key]   = item.mask;
    beat_open_mask[key]   = item.mask;
    beat_taken_cycle[key] = cycle;
    for (int lane = 0; lane < 8; lane++) begin
      beat_sector[key][lane] = item.address[lane][47:5];
      if (item.mask[lane]) begin
        beat_lane[key][lane] = order.add_lane(item.address[lane][47:2], item.op, item.data[lane],
                                              {key, lane[2:0]}, cycle);
        tag_lanes[item.tag]++;
        lanes_outstanding++;
      end
    end
    release_tag(item.tag);
    if (return_watch) begin
      record_passes(item.op, item.mask, item.address, item.data);
    end
    if (window_start >= 0 && cycle < window_start + window_length) begin
      window_beats++;
    end
    total_beats++;
    beats_since_reset++;
    last_transfer_cycle = cycle;
  endfunction

  function automatic void take_result();
    int        key;
    bit [42:0] sector;
    bit [7:0]  pass_mask;
    int        first;
    int        lane_index;

    key = {res_tag, res_beat};
    if (res_mask == 8'd0) begin
      fail($sformatf("result with an empty res_mask (tag %0d beat %0d)", res_tag, res_beat));
      return;
    end
    if ((res_mask & ~beat_open_mask[key]) != 8'd0) begin
      fail($sformatf("result lanes %02h of tag %0d beat %0d not outstanding (open %02h)",
                     res_mask, res_tag, res_beat, beat_open_mask[key]));
      return;
    end

    // One result per pass: exactly the beat's lanes on one sector
    first = 0;
    while (!res_mask[first]) begin
      first++;
    end
    sector    = beat_sector[key][first];
    pass_mask = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (beat_full_mask[key][lane] && beat_sector[key][lane] == sector) begin
        pass_mask[lane] = 1'b1;
      end
    end
    if (pass_mask != res_mask) begin
      fail($sformatf("res_mask %02h of tag %0d beat %0d is not one pass (lanes on its sector %02h)",
                     res_mask, res_tag, res_beat, pass_mask));
      return;
    end

    for (int lane = 0; lane < 8; lane++) begin
      if (!res_mask[lane] && res_data[lane*32 +: 32] != 32'd0) begin
        fail($sformatf("res_data lane %0d not zero outside res_mask %02h", lane, res_mask));
        return;
      end
      if (res_mask[lane]) begin
        lane_index = beat_lane[key][lane];
        if (res_error) begin
          if (!order.lane_may_fail[lane_index]) begin
            fail($sformatf("res_error for tag %0d beat %0d lane %0d without a transaction-layer reset",
                           res_tag, res_beat, lane));
            return;
          end
          if (res_data[lane*32 +: 32] != 32'd0) begin
            fail($sformatf("res_data lane %0d not zero with res_error", lane));
            return;
          end
          order.make_optional(lane_index);
        end else begin
          order.answer(lane_index, res_data[lane*32 +: 32], cycle);
        end
        tag_lanes[res_tag]--;
        lanes_outstanding--;
      end
    end
    beat_open_mask[key] = beat_open_mask[key] & ~res_mask;
    release_tag(res_tag);
    total_results++;
    if (res_error) begin
      total_errors++;
    end
    last_progress = cycle;
  endfunction

  // The requester retires every outstanding tag when res_active falls
  function automatic void retire_outstanding();
    for (int key = 0; key < 512; key++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (beat_open_mask[key][lane]) begin
          order.make_optional(beat_lane[key][lane]);
          tag_lanes[key >> 2]--;
          lanes_outstanding--;
          total_retired_lanes++;
        end
      end
      beat_open_mask[key] = 8'd0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      release_tag(tag, 1'b1);
    end
  endfunction

  // Lanes in flight when the transaction layer resets may come back with res_error
  function automatic void mark_may_fail();
    for (int key = 0; key < 512; key++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (beat_open_mask[key][lane]) begin
          order.lane_may_fail[beat_lane[key][lane]] = 1'b1;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Return check
  // ==========================================================================

  // Each pass of a beat, as its word mask and per-word fold
  function automatic void record_passes(input bit [2:0]       op,
                                        input bit [7:0]       mask,
                                        input bit [7:0][47:0] address,
                                        input bit [7:0][31:0] data);
    bit [7:0]  left;
    bit [42:0] sector;
    bit [2:0]  word;
    pass_t     pass;
    int        first;

    left = mask;
    while (left != 8'd0) begin
      first = 0;
      while (!left[first]) begin
        first++;
      end
      sector = address[first][47:5];
      pass   = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (left[lane] && address[lane][47:5] == sector) begin
          word = address[lane][4:2];
          pass.totals[word] = pass.words[word] ? operate(op, pass.totals[word], data[lane]) : data[lane];
          pass.words[word]  = 1'b1;
          left[lane]        = 1'b0;
        end
      end
      watch_passes[{op, sector}].push_back(pass);
    end
  endfunction

  // An op holds one to four passes of its sector that follow one another in
  // transfer order, and ops of one sector may leave in either order. The run
  // is found by the op's word mask and fold; with random operands only one
  // run matches, and the earliest is taken if several do.
  function automatic string attribute_op();
    bit [45:0]  key;
    bit [7:0]   words;
    bit [255:0] fold;
    bit [2:0]   word;
    pass_t      pass;
    int         size;

    key = {rop_op, rop_addr};
    if (!watch_passes.exists(key)) begin
      return $sformatf("remote op id %0d on sector %011h op %0d without a pass taken on it", rop_id, rop_addr, rop_op);
    end
    size = watch_passes[key].size();
    for (int start = 0; start < size; start++) begin
      words = 8'd0;
      fold  = '0;
      for (int count = 1; count <= 4 && start + count <= size; count++) begin
        pass = watch_passes[key][start + count - 1];
        if (pass.taken) begin
          break;
        end
        for (int w = 0; w < 8; w++) begin
          word = w[2:0];
          if (pass.words[word]) begin
            fold[w*32 +: 32] = words[word] ? operate(rop_op, fold[w*32 +: 32], pass.totals[word]) : pass.totals[word];
          end
        end
        words = words | pass.words;
        if (words == rop_mask && fold == rop_data) begin
          for (int k = start; k < start + count; k++) begin
            watch_passes[key][k].taken = 1'b1;
          end
          while (watch_passes[key].size() > 0 && watch_passes[key][0].taken) begin
            void'(watch_passes[key].pop_front());
          end
          if (watch_passes[key].size() == 0) begin
            watch_passes.delete(key);
          end
          rop_passes[rop_id] = count;
          return "";
        end
      end
    end
    return $sformatf("remote op id %0d on sector %011h is no run of one to four passes on that sector (rop_mask %02h)",
                     rop_id, rop_addr, rop_mask);
  endfunction

  // The passes of a response are owed from FIRST_RESULT_CYCLES after the edge
  // that samples it. The walk gives one result a cycle, so a cycle without a
  // result while any are owed is a lost cycle.
  function automatic void watch_results();
    while (owed_cycle.size() > 0 && owed_cycle[0] <= cycle) begin
      results_owed += owed_passes.pop_front();
      void'(owed_cycle.pop_front());
    end
    if (results_owed - results_given > most_owed) begin
      most_owed = results_owed - results_given;
    end
    if (!res_valid && results_owed > results_given) begin
      lag_cycles++;
      if (window_start >= 0 && cycle < window_start + longint'(window_length)) begin
        lag_in_window++;
      end
      if (first_lag_cycle < 0) begin
        first_lag_cycle = cycle;
        first_lag_owed  = results_owed - results_given;
      end
    end
    if (res_valid) begin
      results_given++;
    end
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge, so every
  // value is stable around the rising edge that the unit samples.
  always @(negedge clk) begin
    string text;
    bit    transfer;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
    end

    if (monitoring && !finished) begin

      // Unknown control outputs
      if ($isunknown({req_ready, res_valid, res_active, rop_valid, rop_active, rsp_credit})) begin
        fail("unknown value on a control output");
      end
      if (res_valid && $isunknown({res_tag, res_beat, res_mask, res_error, res_data})) begin
        fail("unknown value on the result port");
      end
      if (rop_valid && $isunknown({rop_id, rop_op, rop_addr, rop_mask, rop_data})) begin
        fail("unknown value on the remote-op port");
      end

      // The zero rules of the data buses hold between transfers as well,
      // once the port registers have been loaded after the last core reset
      // (data registers need no reset, so they may start unknown).
      res_loaded = (res_loaded && res_active) || res_valid;
      rop_loaded = (rop_loaded && rop_active) || rop_valid;
      for (int lane = 0; lane < 8; lane++) begin
        if (res_loaded && !res_mask[lane] && res_data[lane*32 +: 32] != 32'd0) begin
          fail($sformatf("res_data lane %0d not zero outside res_mask %02h (res_valid %0b)", lane, res_mask, res_valid));
        end
        if (rop_loaded && !rop_mask[lane] && rop_data[lane*32 +: 32] != 32'd0) begin
          fail($sformatf("rop_data word %0d not zero outside rop_mask %02h (rop_valid %0b)", lane, rop_mask, rop_valid));
        end
      end

      // Handshakes only while out of reset
      if (res_valid && !res_active) begin
        fail("res_valid while res_active is low");
      end

      // Trace
      if (verbose && res_valid) begin
        $display("%0d res tag %0d beat %0d mask %02h error %0b data %h", cycle, res_tag, res_beat, res_mask, res_error, res_data);
      end
      if (verbose && rop_valid) begin
        $display("%0d rop id %0d op %0d sector %011h mask %02h data %h", cycle, rop_id, rop_op, rop_addr, rop_mask, rop_data);
      end
      if (verbose && rsp_valid) begin
        $display("%0d rsp id %0d data %h", cycle, rsp_id, rsp_data);
      end

      // Results
      if (return_watch) begin
        watch_results();
      end
      if (res_valid) begin
        if (first_result_cycle < 0) begin
          first_result_cycle = cycle;
        end
        take_result();
      end

      // Core reset seen at the west edge
      if (last_res_active && !res_active) begin
        retire_outstanding();
        beats_since_reset = 0;
      end
      last_res_active = res_active;

      // East edge
      remote.core_level(rop_active);
      text = remote.observe(cycle, rop_valid, rop_id, rop_op, rop_addr, rop_mask, rop_data, rsp_credit);
      if (text != "") begin
        fail(text);
      end
      if (rop_valid) begin
        last_rop_cycle = cycle;
      end
      if (rop_valid && return_watch) begin
        text = attribute_op();
        if (text != "") begin
          fail(text);
        end
      end
      if (rop_valid && rop_watch) begin
        rop_seen_cycle[rop_addr] = cycle;
        rop_seen_mask[rop_addr]  = rop_mask;
        rop_seen_data[rop_addr]  = rop_data;
      end
      if (!rsp_active) begin
        rsp_low_cycles++;
      end else if (rsp_low_cycles > 0) begin
        rsp_low_pulse  = rsp_low_cycles;
        rsp_low_cycles = 0;
      end
      if (remote.up && !layer_request) begin
        mark_may_fail();
      end
      remote.set_up(layer_request, cycle);
      remote.drive(cycle);
      rsp_valid  <= remote.drive_rsp_valid;
      rsp_id     <= remote.drive_rsp_id;
      rsp_data   <= remote.drive_rsp_data;
      rop_credit <= remote.drive_rop_credit;
      rsp_active <= remote.up;
      if (remote.drive_rsp_valid) begin
        rsp_sample_cycle = cycle + 1;
      end
      if (remote.drive_rsp_valid && return_watch) begin
        owed_cycle.push_back(cycle + FIRST_RESULT_CYCLES);
        owed_passes.push_back(longint'(rop_passes[remote.drive_rsp_id]));
      end

      // Requester
      if (!offering) begin
        if (offers.size() == 0 && generating) begin
          make_warp();
          if (offers.size() == 0) begin
            tag_starved++;
          end
        end
        if (offers.size() > 0 && random.chance(offer_percent)) begin
          current_offer = offers.pop_front();
          offering      = 1'b1;
        end
      end
      if (window_armed && offering) begin
        window_start = cycle;
        window_armed = 1'b0;
      end
      if (window_start >= 0 && cycle < window_start + window_length && tag_free.size() < fewest_free_tags) begin
        fewest_free_tags = tag_free.size();
      end
      req_valid <= offering;
      req_op    <= current_offer.op;
      req_tag   <= current_offer.tag;
      req_beat  <= current_offer.beat;
      req_mask  <= current_offer.mask;
      req_addr  <= current_offer.address;
      req_data  <= current_offer.data;
      transfer = offering && req_ready;
      if (offering && !req_ready && window_start >= 0 && cycle < window_start + window_length) begin
        if (window_refused == 0) begin
          first_refusal = cycle - window_start;
        end
        window_refused++;
      end
      if (transfer && verbose) begin
        $display("%0d req tag %0d beat %0d op %0d mask %02h", cycle, current_offer.tag, current_offer.beat,
                 current_offer.op, current_offer.mask);
        for (int lane = 0; lane < 8; lane++) begin
          $display("      lane %0d word %012h operand %08h", lane, current_offer.address[lane][47:2], current_offer.data[lane]);
        end
      end
      if (transfer) begin
        if (!res_active) begin
          fail("transfer accepted while res_active is low");
        end
        take_beat(current_offer);
        offering = 1'b0;
      end

      // Progress
      if (lanes_outstanding == 0 && !offering) begin
        last_progress = cycle;
      end
      if (transfer) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles (%0d lanes outstanding)",
                       PROGRESS_LIMIT, lanes_outstanding));
      end
    end
  end

  // Register port must stay quiet while its domain is held in reset
  int reg_reset_cycles;
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_cycles++;
    end else begin
      reg_reset_cycles = 0;
    end
    if (monitoring && reg_reset_cycles > 6 && reg_ack !== 1'b0) begin
      fail("reg_ack not low while reg_rst_n is held low");
    end
    if (monitoring && $isunknown(reg_ack)) begin
      fail("unknown value on reg_ack");
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // With at_once the request rises without waiting for a falling edge and
  // falls at the first acknowledge seen, so that reads run back to back.
  task automatic register_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, input bit at_once = 1'b0);
    int waited;

    if (!at_once) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0 && reg_rst_n) begin
      fail("reg_ack high before a request");
    end
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_LIMIT) begin
        fail($sformatf("watchdog: no reg_ack for address %03h", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if ($isunknown(reg_rdata) && !write) begin
      fail($sformatf("unknown reg_rdata at address %03h", address));
    end

    // Acknowledge and read data hold while the request stays high
    if (!at_once) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 || (!write && reg_rdata !== read_data)) begin
        fail($sformatf("reg_ack or reg_rdata changed while reg_req was still high (address %03h)", address));
      end
    end
    reg_req   = 1'b0;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_LIMIT) begin
        fail($sformatf("watchdog: reg_ack stuck high for address %03h", address));
      end
    end while (reg_ack !== 1'b0);
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic register_write(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_expect(input bit [9:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // Wait for two quiet STATUS reads in a row, so that a transfer starting a
  // cycle after the core-out-of-reset level rises is not missed.
  task automatic configuration_settle();
    bit [31:0] value;
    int        tries;
    int        quiet;
    tries = 0;
    quiet = 0;
    while (quiet < 2) begin
      register_access(1'b0, REG_STATUS, 32'd0, value);
      quiet = (value[0] === 1'b1 && value[1] === 1'b0) ? quiet + 1 : 0;
      tries++;
      if (tries > 50) begin
        fail($sformatf("configuration transfer never completes (STATUS %08h)", value));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (!(res_active && rop_active && remote.slots == SLOT_COUNT)) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("link not up after reset (res_active %0b rop_active %0b slots %0d)",
                       res_active, rop_active, remote.slots));
      end
    end
  endtask

  task automatic wait_active();
    int waited;
    waited = 0;
    while (!(res_active && rop_active)) begin
      @(negedge clk);
      waited++;
      if (waited > 40) begin
        fail("res_active or rop_active still low 40 cycles after rst_n rose");
      end
    end
  endtask

  // Stop offering and wait for every lane and op to finish
  task automatic drain();
    int waited;
    generating = 1'b0;
    waited = 0;
    while (offers.size() > 0 || offering || lanes_outstanding > 0 || remote.flights.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20_000) begin
        fail($sformatf("watchdog: drain incomplete (%0d lanes outstanding, %0d ops in flight, %0d response slots, %0d credits)",
                       lanes_outstanding, remote.flights.size(), remote.slots, remote.credits_unused));
      end
    end
    wait_cycles(40);
  endtask

  // Both domains from reset with the link released a few cycles later
  task automatic start_up(input int layer_delay);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    repeat (4) @(negedge reg_clk);
    monitoring = 1'b1;
    wait_cycles(2);
    #0.3ns;
    rst_n = 1'b1;
    @(negedge reg_clk);
    #1.7ns;
    reg_rst_n = 1'b1;
    wait_cycles(layer_delay);
    layer_request = 1'b1;
    wait_link();
  endtask

  task automatic shape_defaults();
    shape           = SHAPE_POOL;
    warp_beats_min  = 4;
    warp_beats_max  = 4;
    random_op       = 1'b1;
    fixed_op        = 3'd0;
    extreme_percent = 0;
    sparse_percent  = 0;
    empty_percent   = 0;
    pool_size       = 64;
    rotate_count    = 3;
    multi_min       = 2;
    multi_max       = 8;
    word_spread     = 8;
    offer_percent   = 100;
    set_tag_limit(TAGS);
  endtask

  // Counts of transfers, ops and responses over a window
  task automatic measure(input string name, input int warm, input int window,
                         output int beats, output int ops, output int responses);
    longint start_beats;
    longint start_ops;
    longint start_responses;
    longint start_starved;
    longint start_results;
    wait_cycles(warm);
    start_starved   = tag_starved;
    start_results   = total_results;
    start_beats     = total_beats;
    start_ops       = remote.total_ops;
    start_responses = remote.total_responses;
    wait_cycles(window);
    beats     = int'(total_beats - start_beats);
    ops       = int'(remote.total_ops - start_ops);
    responses = int'(remote.total_responses - start_responses);
    $display("rate %-24s beats %0d ops %0d responses %0d results %0d in %0d cycles, %0d cycles without a free tag",
             name, beats, ops, responses, total_results - start_results, window, tag_starved - start_starved);
  endtask

  function automatic int per_kcycle(input int count, input int window);
    return (count * 1000 + window / 2) / window;
  endfunction

  // Single-sector beats offered every cycle must be taken at one a cycle.
  // The floor leaves 2% for the fill and drain of the window.
  function automatic void expect_rate(input string name, input int beats, input int window);
    if (per_kcycle(beats, window) < 980) begin
      fail($sformatf("%s: %0d beats per 1000 cycles with single-sector beats offered every cycle",
                     name, per_kcycle(beats, window)));
    end
  endfunction

  // Final checks of a quiet unit
  task automatic check_counters(input string what);
    register_expect(REG_BEATS,     beats_since_reset,  {what, " BEATS"});
    register_expect(REG_OPS,       remote.ops,         {what, " OPS"});
    register_expect(REG_RESPONSES, remote.responses,   {what, " RESPONSES"});
    register_expect(REG_RETIRED,   remote.retired,     {what, " RETIRED"});
    register_expect(REG_DROPPED,   remote.dropped,     {what, " DROPPED"});
  endtask

  task automatic check_order();
    bit [45:0] word;
    int        words;
    int        outcome;
    words = 0;
    if (finished) begin
      return;
    end
    if (order.word_lanes.first(word)) begin
      do begin
        foreach (order.word_lanes[word][k]) begin
          if (order.lane_state[order.word_lanes[word][k]] == LANE_OUTSTANDING) begin
            fail($sformatf("lane on word %012h never answered", word));
            return;
          end
        end
        outcome = order.verify(word, remote.start_word(word), remote.word(word));
        if (outcome == 0) begin
          $display("start %08h final %08h", remote.start_word(word), remote.word(word));
          order.show(word, 40);
          fail($sformatf("no serial order of the %0d lanes on word %012h gives their results and the final value %08h",
                         order.word_lanes[word].size(), word, remote.word(word)));
          return;
        end
        if (outcome < 0) begin
          fail($sformatf("serial order search limit on word %012h (%0d lanes)", word, order.word_lanes[word].size()));
          return;
        end
        words++;
      end while (order.word_lanes.next(word));
    end
    $display("order checked: %0d lanes on %0d words, %0d results, %0d with res_error, %0d lanes retired",
             order.lane_word.size(), words, total_results, total_errors, total_retired_lanes);
  endtask

  task automatic finish_run();
    drain();
    if (finished) begin
      return;
    end
    if (remote.up && remote.slots != SLOT_COUNT && !remote.stray_since_up) begin
      fail($sformatf("%0d response slots held by the layer when idle, expected %0d", remote.slots, SLOT_COUNT));
    end
    check_order();
    if (finished) begin
      return;
    end

    // Rate misses, after every lane result has been checked
    foreach (held_misses[k]) begin
      $display("miss %s", held_misses[k]);
    end
    if (held_misses.size() > 0) begin
      fail($sformatf("%s (%0d of %0d return cases missed)", held_misses[0], held_misses.size(), held_cases));
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Age measurement
  // ==========================================================================

  // Cycles from the first of a few single-lane transfers on one sector,
  // spaced apart, to the one remote op that carries them
  task automatic age_delay(output int delay, input int passes = 1, input int spacing = 0);
    beat_t     item;
    bit [42:0] sector;
    longint    start;
    longint    ops_before;
    int        waited;
    drain();
    sector = spread_sector(900_000 + warp_sequence);
    warp_sequence++;
    ops_before = remote.total_ops;
    start      = -1;
    for (int pass = 0; pass < passes; pass++) begin
      item            = '0;
      item.tag        = pass[6:0];
      item.op         = 3'd0;
      item.mask       = 8'h01 << pass;
      item.address[pass] = {sector, pass[2:0], 2'd0};
      item.data[pass] = 32'd1 + pass;
      tag_busy[pass]   = 1'b1;
      tag_queued[pass] = 1;
      tag_free = tag_free.find(x) with (x != pass);
      offers.push_back(item);
      waited = 0;
      while (offers.size() > 0 || offering) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          fail("age probe not accepted");
        end
      end
      if (start < 0) begin
        start = last_transfer_cycle;
      end
      wait_cycles(spacing);
    end
    waited = 0;
    while (last_rop_cycle <= start) begin
      @(negedge clk);
      waited++;
      if (waited > 600) begin
        fail("age probe never issued");
      end
    end
    delay = int'(last_rop_cycle - start);
    drain();
    if (remote.total_ops - ops_before != 1) begin
      fail($sformatf("%0d passes on one sector inside the age limit gave %0d remote ops",
                     passes, remote.total_ops - ops_before));
    end
  endtask

  task automatic expect_age(input int age, input int offset, input string what,
                            input int passes = 1, input int spacing = 0);
    int delay;
    age_delay(delay, passes, spacing);
    $display("age %s: limit %0d, issue %0d cycles after transfer", what, age, delay);
    if (delay < age + offset - 1 || delay > age + offset + 1) begin
      fail($sformatf("%s: lone entry issued %0d cycles after its transfer, expected %0d (age limit %0d)",
                     what, delay, age + offset, age));
    end
  endtask

  // ==========================================================================
  // Directed sequences
  // ==========================================================================

  // One beat of a fresh tag, every active lane on one sector
  function automatic beat_t directed_beat(input bit [42:0] sector, input bit [2:0] op, input bit [7:0] mask);
    beat_t item;
    int    tag;
    tag = tag_free.pop_front();
    tag_busy[tag]   = 1'b1;
    tag_queued[tag] = 1;
    item      = '0;
    item.op   = op;
    item.tag  = tag[6:0];
    item.mask = mask;
    for (int lane = 0; lane < 8; lane++) begin
      item.address[lane] = lane_address(sector, random.below(8));
      item.data[lane]    = pick_operand();
    end
    return item;
  endfunction

  task automatic offer_all(input string what);
    int waited;
    waited = 0;
    while (offers.size() > 0 || offering) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: beats not accepted", what));
      end
    end
  endtask

  // Egress credits up to the layer's limit, within 400 cycles
  task automatic wait_for_credits(input string name, output bit granted);
    int waited;
    waited  = 0;
    granted = 1'b1;
    while (remote.credits_unused < remote.unused_limit) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: only %0d egress credits granted", name, remote.credits_unused));
        granted = 1'b0;
        return;
      end
    end
  endtask

  // The layer holds back new credits while the unit spends those it has
  task automatic spend_credits();
    int count;
    drain();
    remote.credit_hold = 1'b1;
    while (remote.credits_unused > 0 && !finished) begin
      count = remote.credits_unused > 64 ? 64 : remote.credits_unused;
      for (int probe = 0; probe < count; probe++) begin
        offers.push_back(directed_beat(spread_sector(600_000 + warp_sequence), 3'd0, 8'h01));
        warp_sequence++;
      end
      offer_all("spending credits");
      drain();
    end
  endtask

  task automatic watch_ops();
    rop_seen_cycle.delete();
    rop_seen_mask.delete();
    rop_seen_data.delete();
    rop_watch = 1'b1;
  endtask

  // Credits are withheld while ENTRIES single-pass beats open one entry
  // each, so that every entry is in use at once. Once credits return, the
  // oldest entries leave to free the table and the newest age out, so each
  // entry's age limit is seen at the east edge.
  task automatic age_burst(input int age, input int offset);
    bit [42:0] sectors [ENTRIES];
    int        tags [ENTRIES];
    int        delay;
    int        waited;
    bit        seen;

    spend_credits();
    watch_ops();
    for (int probe = 0; probe < ENTRIES; probe++) begin
      sectors[probe] = spread_sector(800_000 + warp_sequence);
      warp_sequence++;
      offers.push_back(directed_beat(sectors[probe], 3'd0, 8'h01 << (probe % 8)));
      tags[probe] = offers[offers.size() - 1].tag;
    end
    offer_all("age burst");
    remote.credit_hold = 1'b0;

    waited = 0;
    seen   = 1'b0;
    while (!seen) begin
      @(negedge clk);
      waited++;
      if (waited > age + 300) begin
        fail($sformatf("age burst at limit %0d: not every entry issued", age));
        return;
      end
      seen = 1'b1;
      foreach (sectors[probe]) begin
        seen = seen && rop_seen_cycle.exists(sectors[probe]);
      end
    end

    // The newest half never meets a full table, so it leaves on age alone
    foreach (sectors[probe]) begin
      delay = int'(rop_seen_cycle[sectors[probe]] - beat_taken_cycle[{tags[probe][6:0], 2'd0}]);
      if (probe >= ENTRIES / 2 && (delay < age + offset - 1 || delay > age + offset + 1)) begin
        fail($sformatf("age burst probe %0d of %0d issued %0d cycles after its transfer, expected %0d (age limit %0d)",
                       probe, ENTRIES, delay, age + offset, age));
      end
      if (delay > age + offset + 1 + ENTRIES) begin
        fail($sformatf("age burst probe %0d issued %0d cycles after its transfer, beyond age limit %0d",
                       probe, delay, age));
      end
    end
    $display("age burst: limit %0d, newest entry issued %0d cycles after transfer", age,
             rop_seen_cycle[sectors[ENTRIES - 1]] - beat_taken_cycle[{tags[ENTRIES - 1][6:0], 2'd0}]);
    rop_watch = 1'b0;
    drain();
  endtask

  // The round-trip bound of the throughput figures budgets 512 rows, one for
  // each record: 4 x ENTRIES for open entries, 16 for passes in flight and
  // the rest for the round trip. With responses withheld and ample credits, the open entries age out
  // and every row ends up held by an op in flight, so all 512 must be
  // reachable. Beats of two fresh sectors give single-record ops without
  // running out of tags, and a phase with responses flowing first leaves the
  // free rows scattered.
  task automatic fill_rows(input string name, input int fill_shape, input int churn, input int records);
    longint beats_before;
    longint ops_before;
    int     held;

    drain();
    shape           = fill_shape;
    random_op       = (fill_shape != SHAPE_COMBINE);
    fixed_op        = 3'd6;
    word_spread     = (fill_shape == SHAPE_COMBINE) ? 3 : 8;
    sparse_percent  = 0;
    empty_percent   = 0;
    warp_beats_min  = 4;
    warp_beats_max  = 4;
    offer_percent   = 100;
    set_tag_limit(TAGS);
    beat_sequence   = (beat_sequence + 15) / 16 * 16;
    remote.capacity       = 600;
    remote.out_of_order   = 1'b1;
    remote.round_trip_min = 200;
    remote.round_trip_max = 480;
    generating = 1'b1;
    wait_cycles(churn);

    remote.response_hold = 1'b1;
    beats_before = total_beats;
    ops_before   = remote.total_ops;
    wait_cycles(ROWS + 300);
    held = remote.flights.size();
    $display("rows %s: %0d ops held with responses withheld, %0d beats taken",
             name, held, total_beats - beats_before);
    if (held * records != ROWS) begin
      fail($sformatf("%s: %0d ops in flight with responses withheld, expected %0d ops of %0d records",
                     name, held, ROWS / records, records));
    end
    generating = 1'b0;
    remote.response_hold = 1'b0;
    drain();

    // From empty, the four passes of each sector all find a row at once
    if (fill_shape == SHAPE_COMBINE
        && (total_beats - beats_before != ROWS || remote.total_ops - ops_before != ROWS / records)) begin
      fail($sformatf("%s: %0d beats gave %0d ops, expected %0d and %0d", name, total_beats - beats_before,
                     remote.total_ops - ops_before, ROWS, ROWS / records));
    end
    remote.capacity       = 250;
    remote.round_trip_min = 150;
    remote.round_trip_max = 480;
  endtask

  // Credits withheld: a full entry on one sector waits at the east edge
  // while passes on a second sector fold behind it. Its op must carry its
  // own fold alone.
  task automatic held_full_entry(input bit [2:0] op);
    bit [42:0]  sector_a;
    bit [42:0]  sector_b;
    beat_t      item;
    bit [31:0]  fold [8];
    bit [7:0]   words;
    bit [2:0]   word;
    longint     ops_before;
    int         waited;

    spend_credits();
    watch_ops();
    sector_a = spread_sector(700_000 + warp_sequence);
    sector_b = spread_sector(700_001 + warp_sequence);
    warp_sequence += 2;
    words = 8'd0;
    for (int pass = 0; pass < 4; pass++) begin
      item = directed_beat(sector_a, op, 8'hff);
      for (int lane = 0; lane < 8; lane++) begin
        word = item.address[lane][4:2];
        fold[word]  = words[word] ? operate(op, fold[word], item.data[lane]) : item.data[lane];
        words[word] = 1'b1;
      end
      offers.push_back(item);
    end
    for (int pass = 0; pass < 6; pass++) begin
      offers.push_back(directed_beat(sector_b, op, 8'hff));
    end
    offer_all("held full entry");
    wait_cycles(30);

    // One credit, then the rest
    ops_before           = remote.total_ops;
    remote.credit_budget = 1;
    remote.credit_hold   = 1'b0;
    waited = 0;
    while (remote.total_ops == ops_before || !rop_seen_cycle.exists(sector_a)) begin
      @(negedge clk);
      waited++;
      if (remote.total_ops != ops_before) begin
        remote.credit_budget = -1;
      end
      if (waited > 300) begin
        fail("held full entry never sent");
        return;
      end
    end
    remote.credit_budget = -1;
    if (rop_seen_mask[sector_a] != words) begin
      fail($sformatf("held full entry: rop_mask %02h, its passes touched words %02h", rop_seen_mask[sector_a], words));
    end
    for (int w = 0; w < 8; w++) begin
      if (words[w] && rop_seen_data[sector_a][w*32 +: 32] != fold[w]) begin
        fail($sformatf("held full entry: word %0d carries %08h, the fold of its own passes is %08h",
                       w, rop_seen_data[sector_a][w*32 +: 32], fold[w]));
      end
    end
    rop_watch = 1'b0;
    drain();
  endtask

  // Responses that overtake the record writes of their own ops. Responses are
  // withheld while two-sector beats on half the tags take all 512 rows. Then
  // only ops of one id parity are answered, newest first, one cycle after
  // they leave and at most four at a time, while single-pass beats on the
  // other tags arrive at 40% of the rate. The unanswered ops hold every row
  // of their bank, so each fresh pass must take a row of the bank that the
  // return reads, against the bank choice, and its write is still buffered
  // when its response comes back.
  task automatic early_responses(input int rounds, input int length);
    longint prompt_before;

    register_write(REG_CONTROL, 32'd4);
    configuration_settle();
    drain();
    random_op       = 1'b1;
    word_spread     = 8;
    sparse_percent  = 0;
    empty_percent   = 0;
    warp_beats_min  = 4;
    warp_beats_max  = 4;
    remote.capacity       = 511;
    remote.out_of_order   = 1'b1;
    remote.round_trip_min = 1;
    remote.round_trip_max = 1;

    for (int round = 0; round < rounds; round++) begin

      // Backlog in every row, on half the tags
      shape                = SHAPE_PAIR;
      set_tag_limit(ROWS / 8);
      offer_percent        = 100;
      remote.response_hold = 1'b1;
      generating           = 1'b1;
      wait_cycles(ROWS + 100);

      // One parity answered at once
      shape                  = SHAPE_SCATTER;
      set_tag_limit(TAGS);
      offer_percent          = 40;
      prompt_before          = remote.prompt_responses;
      remote.answer_parity   = round % 2;
      remote.newest_first    = 1'b1;
      remote.response_window = 4;
      remote.response_hold   = 1'b0;
      wait_cycles(length);
      $display("early responses round %0d: %0d answered in the cycle after their op", round,
               remote.prompt_responses - prompt_before);
      if (remote.prompt_responses - prompt_before < length / 8) begin
        fail($sformatf("early responses round %0d: only %0d ops answered in the cycle after they left",
                       round, remote.prompt_responses - prompt_before));
      end

      // Everything else
      remote.answer_parity   = -1;
      remote.newest_first    = 1'b0;
      remote.response_window = 0;
      drain();
    end

    offer_percent         = 100;
    remote.capacity       = 192;
    remote.round_trip_min = 150;
    remote.round_trip_max = 480;
    register_write(REG_CONTROL, 32'd16);
    configuration_settle();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int beats_scatter;
    int ops_scatter;
    int responses_scatter;
    int beats_combine;
    int ops_combine;
    int responses_combine;

    // Scattered phase
    shape          = SHAPE_SCATTER;
    random_op      = 1'b1;
    word_spread    = 8;
    remote.round_trip_min = 64;
    remote.round_trip_max = 64;
    generating = 1'b1;
    measure("workload scattered", 2000, 10_000, beats_scatter, ops_scatter, responses_scatter);

    // Every beat opens its own entry
    if (ops_scatter > beats_scatter + 64 || ops_scatter < beats_scatter - 64) begin
      fail($sformatf("scattered phase: %0d ops for %0d beats on distinct sectors", ops_scatter, beats_scatter));
    end

    // Combining phase
    shape       = SHAPE_COMBINE;
    word_spread = 3;
    measure("workload combining", 1000, 10_000, beats_combine, ops_combine, responses_combine);

    expect_rate("workload scattered", beats_scatter, 10_000);
    expect_rate("workload combining", beats_combine, 10_000);
    $display("FIGURE beats_per_kcycle %0d",
             per_kcycle(beats_scatter < beats_combine ? beats_scatter : beats_combine, 10_000));
    $display("FIGURE ops_per_kcycle %0d", per_kcycle(ops_scatter, 10_000));
    $display("FIGURE responses_per_kcycle %0d", per_kcycle(responses_scatter, 10_000));
    $display("FIGURE combining_ops_per_kcycle %0d", per_kcycle(ops_combine, 10_000));
    drain();
    check_counters("workload");
  endtask

  task automatic test_latency();
    int     worst;
    int     latency;
    beat_t  item;
    int     waited;

    worst = 0;
    remote.round_trip_min = 12;
    remote.round_trip_max = 12;
    for (int trial = 0; trial < 8; trial++) begin
      drain();
      item      = make_beat(7'd0, 0, forced_op >= 0 ? forced_op : trial[2:0]);
      item.tag  = trial[6:0];
      tag_busy[trial]   = 1'b1;
      tag_queued[trial] = 1;
      tag_free = tag_free.find(x) with (x != trial);
      if (trial % 2 == 1) begin
        item.mask = 8'h01 << trial;
      end
      offers.push_back(item);
      first_result_cycle = -1;
      rsp_sample_cycle   = -1;
      waited = 0;
      while (first_result_cycle < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 500) begin
          fail("latency probe never answered");
        end
      end
      latency = int'(first_result_cycle - rsp_sample_cycle + 1);
      $display("latency trial %0d: response sampled at cycle %0d, first result in cycle %0d, %0d cycles",
               trial, rsp_sample_cycle, first_result_cycle, latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    drain();
    $display("FIGURE first_result_cycles %0d", worst);
    check_counters("latency");
  endtask

  task automatic test_opcodes();
    shape           = SHAPE_POOL;
    pool_size       = 3;
    word_spread     = 2;
    extreme_percent = 80;
    random_op       = 1'b1;
    warp_beats_min  = 1;
    warp_beats_max  = 4;
    sparse_percent  = 30;
    remote.out_of_order   = 1'b1;
    remote.round_trip_min = 8;
    remote.round_trip_max = 40;
    generating = 1'b1;
    wait_cycles(1500);

    // Every opcode in turn on one sector
    drain();
    random_op = 1'b0;
    pool_size = 1;
    for (int op = 0; op < 8; op++) begin
      fixed_op   = op[2:0];
      generating = 1'b1;
      wait_cycles(60);
    end
    drain();
    check_counters("opcodes");
  endtask

  task automatic test_multi_sector();
    shape           = SHAPE_MULTI;
    pool_size       = 40;
    multi_min       = 2;
    multi_max       = 8;
    sparse_percent  = 20;
    empty_percent   = 3;
    warp_beats_min  = 1;
    warp_beats_max  = 4;
    set_tag_limit(6);
    remote.round_trip_min = 20;
    remote.round_trip_max = 20;
    generating = 1'b1;
    wait_cycles(1500);
    drain();
    set_tag_limit(TAGS);
    shape = SHAPE_MIXED;
    remote.out_of_order   = 1'b1;
    remote.round_trip_min = 4;
    remote.round_trip_max = 90;
    generating = 1'b1;
    wait_cycles(1500);
    drain();
    check_counters("multi-sector");
  endtask

  task automatic test_hot();
    int beats;
    int ops;
    int responses;

    shape     = SHAPE_HOT_WORD;
    hot_word  = {spread_sector(77), 3'd5};
    random_op = 1'b0;
    fixed_op  = 3'd0;
    generating = 1'b1;
    measure("hot word", 300, 2000, beats, ops, responses);
    expect_rate("hot word", beats, 2000);
    $display("FIGURE hot_word_beats_per_kcycle %0d", per_kcycle(beats, 2000));

    // Passes arrive well inside the age limit, so every op is a full entry
    if (ops * 4 < beats - 8 || (beats == 2000 && ops * 4 > beats + 8)) begin
      fail($sformatf("hot word: %0d ops for %0d single-pass beats, expected four passes an op", ops, beats));
    end

    shape        = SHAPE_ROTATE;
    rotate_count = 2;
    word_spread  = 2;
    measure("hot two sectors", 300, 3000, beats, ops, responses);
    $display("FIGURE hot_two_sectors_beats_per_kcycle %0d", per_kcycle(beats, 3000));

    rotate_count = 3;
    fixed_op     = 3'd4;
    warp_beats_min = 1;
    warp_beats_max = 1;
    measure("hot three sectors", 300, 3000, beats, ops, responses);
    $display("FIGURE hot_three_sectors_beats_per_kcycle %0d", per_kcycle(beats, 3000));
    drain();
    check_counters("hot");
  endtask

  task automatic test_table();
    shape           = SHAPE_MIXED;
    pool_size       = 400;
    multi_min       = 2;
    multi_max       = 8;
    warp_beats_min  = 1;
    warp_beats_max  = 4;
    remote.out_of_order   = 1'b1;
    remote.capacity       = 250;
    remote.round_trip_min = 150;
    remote.round_trip_max = 480;
    generating = 1'b1;
    wait_cycles(2500);

    // Credits withheld: the table fills and the request port stalls
    remote.credit_hold = 1'b1;
    wait_cycles(700);
    if (req_ready && offering) begin
      fail("request port still accepting with credits withheld and the table full");
    end
    remote.credit_hold = 1'b0;
    wait_cycles(1500);

    // Responses withheld: response slots and rows run out
    remote.response_hold = 1'b1;
    wait_cycles(400);
    remote.response_hold = 1'b0;
    wait_cycles(800);

    // A full entry held at the east edge while another sector folds
    held_full_entry(3'd0);
    held_full_entry(3'd7);

    // Every row in use at once
    fill_rows("four-record ops", SHAPE_COMBINE, 0, 4);
    fill_rows("single-record ops", SHAPE_PAIR, 0, 1);
    fill_rows("single-record ops after churn", SHAPE_PAIR, 1200, 1);
    fill_rows("single-record ops after churn", SHAPE_PAIR, 900, 1);
    fill_rows("single-record ops after churn", SHAPE_PAIR, 1500, 1);

    // Responses ahead of their record writes
    early_responses(4, 800);
    drain();
    check_counters("table");
  endtask

  task automatic test_rates();
    int beats;
    int ops;
    int responses;

    shape       = SHAPE_SCATTER;
    random_op   = 1'b1;
    warp_beats_min = 1;
    warp_beats_max = 1;
    generating  = 1'b1;
    measure("8-lane warps", 300, 1500, beats, ops, responses);
    expect_rate("8-lane warps", beats, 1500);
    $display("FIGURE warp8_beats_per_kcycle %0d", per_kcycle(beats, 1500));

    warp_beats_min = 3;
    warp_beats_max = 3;
    measure("24-lane warps", 300, 1500, beats, ops, responses);
    expect_rate("24-lane warps", beats, 1500);
    $display("FIGURE warp24_beats_per_kcycle %0d", per_kcycle(beats, 1500));

    shape          = SHAPE_PATTERN;
    random_op      = 1'b0;
    fixed_op       = 3'd6;
    warp_beats_min = 4;
    warp_beats_max = 4;
    word_spread    = 3;
    measure("pattern A,B,B,C,D,D", 300, 1500, beats, ops, responses);
    expect_rate("pattern A,B,B,C,D,D", beats, 1500);
    $display("FIGURE repeat_pattern_beats_per_kcycle %0d", per_kcycle(beats, 1500));
    drain();

    // Round trip at the bound, 512 - 4 * ENTRIES - 16 cycles
    shape                 = SHAPE_SCATTER;
    random_op             = 1'b1;
    word_spread           = 8;
    remote.capacity       = 511;
    warp_beats_min        = 4;
    warp_beats_max        = 4;
    remote.round_trip_min = 512 - 4 * ENTRIES - 16;
    remote.round_trip_max = 512 - 4 * ENTRIES - 16;
    generating = 1'b1;
    measure("round trip at the bound", 900, 1500, beats, ops, responses);
    expect_rate("round trip at the bound", beats, 1500);
    $display("FIGURE bound_round_trip_beats_per_kcycle %0d", per_kcycle(beats, 1500));

    // Ops of four passes at the bound hold every row
    shape       = SHAPE_COMBINE;
    word_spread = 3;
    measure("combining at the bound", 900, 1500, beats, ops, responses);
    $display("FIGURE bound_round_trip_combining_beats_per_kcycle %0d", per_kcycle(beats, 1500));
    expect_rate("combining at the bound", beats, 1500);
    drain();
    remote.capacity       = 192;
    remote.round_trip_min = 64;
    remote.round_trip_max = 64;

    // Largest age limit
    register_write(REG_CONTROL, 32'd255);
    register_expect(REG_CONTROL, 32'd255, "age limit 255");
    configuration_settle();
    shape       = SHAPE_SCATTER;
    word_spread = 8;
    generating  = 1'b1;
    measure("age limit 255", 400, 1500, beats, ops, responses);
    expect_rate("age limit 255", beats, 1500);
    $display("FIGURE age255_beats_per_kcycle %0d", per_kcycle(beats, 1500));
    drain();
    check_counters("rates");

    multi_pass_rates();
    check_counters("multi-pass rates");
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    bit [31:0] value;
    int        fall_wait;
    int        flights_before;
    int        retired_before;
    longint    errors_before;

    shape          = SHAPE_MIXED;
    pool_size      = 600;
    multi_min      = 1;
    multi_max      = 4;
    warp_beats_min = 1;
    warp_beats_max = 4;
    remote.out_of_order   = 1'b1;
    remote.round_trip_min = 10;
    remote.round_trip_max = 70;
    generating = 1'b1;
    wait_cycles(700);

    // Core reset alone, with responses waiting at the layer, which drops them
    remote.response_hold = 1'b1;
    wait_cycles(60);
    if (remote.flights.size() == 0) begin
      fail("no response waiting at the layer before the core reset");
    end
    @(negedge clk);
    #0.31ns;
    rst_n = 1'b0;
    fall_wait = 0;
    while (res_active || rop_active) begin
      @(negedge clk);
      fall_wait++;
      if (fall_wait > 8) begin
        fail("res_active or rop_active still high 8 cycles after rst_n fell");
      end
    end
    repeat (9) begin
      @(negedge clk);
      if (req_ready || res_valid || rop_valid || rsp_credit || res_active || rop_active) begin
        fail("handshake output high while rst_n is held low");
      end
    end
    #0.43ns;
    rst_n = 1'b1;
    remote.response_hold = 1'b0;
    fall_wait = 0;
    while (!(res_active && rop_active)) begin
      @(negedge clk);
      fall_wait++;
      if (fall_wait > 16) begin
        fail("res_active or rop_active still low 16 cycles after rst_n rose");
      end
    end
    wait_cycles(700);

    // Register-domain reset alone, with an access held across its release
    register_write(REG_CONTROL, 32'd40);
    @(negedge reg_clk);
    #2.3ns;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    fork
      register_access(1'b0, REG_ID, 32'd0, value);
      begin
        repeat (2) @(negedge reg_clk);
        #1.1ns;
        reg_rst_n = 1'b1;
      end
    join
    if (value !== ID_VALUE) begin
      fail($sformatf("ID read across the register reset returned %08h", value));
    end
    register_expect(REG_CONTROL, 32'h10, "CONTROL after register reset");
    wait_cycles(300);

    // Transaction-layer reset alone, after a stray response
    remote.stray_pending = 1;
    wait_cycles(3);
    layer_request = 1'b0;
    wait_cycles(25);
    layer_request = 1'b1;
    wait_cycles(600);

    // Second layer reset with responses withheld, so every op in flight is retired
    remote.response_hold = 1'b1;
    wait_cycles(80);
    layer_request = 1'b0;
    remote.response_hold = 1'b0;
    wait_cycles(12);
    layer_request = 1'b1;
    wait_cycles(500);

    // Shortest layer reset, two cycles, with responses withheld: every op
    // in flight gives error results and no op leaves while the link is down
    remote.response_hold = 1'b1;
    wait_cycles(60);
    flights_before = remote.flights.size();
    retired_before = remote.retired;
    errors_before  = total_errors;
    layer_request = 1'b0;
    wait_cycles(2);
    layer_request = 1'b1;
    remote.response_hold = 1'b0;
    wait_cycles(20);
    if (rsp_low_pulse != 2) begin
      fail($sformatf("layer reset pulse held rsp_active low for %0d cycles, meant 2", rsp_low_pulse));
    end
    wait_cycles(400);
    drain();
    if (flights_before == 0) begin
      fail("no op in flight at the two-cycle layer reset");
    end
    if (remote.retired - retired_before < flights_before
        || total_errors - errors_before < remote.retired - retired_before) begin
      fail($sformatf("two-cycle layer reset: %0d ops in flight, %0d retired, %0d error results",
                     flights_before, remote.retired - retired_before, total_errors - errors_before));
    end
    if (total_errors == 0) begin
      fail("no res_error result after transaction-layer resets with ops in flight");
    end
    if (total_retired_lanes == 0) begin
      fail("no lane outstanding at the core reset");
    end
    check_counters("resets");

    snapshot_race();
    register_reset_reads();
  endtask

  // Credit link start-up with the sides released apart, in both orders
  task automatic link_start(input bit core_first, input int apart);
    int waited;
    longint ops_before;

    if (core_first) begin
      #0.37ns;
      rst_n = 1'b1;
      wait_cycles(apart);
      if (rop_valid || rsp_credit) begin
        fail("east handshake before rsp_active rose");
      end
      remote.credit_budget = 3;
      layer_request = 1'b1;
    end else begin
      remote.credit_budget = 3;
      layer_request = 1'b1;
      wait_cycles(apart);
      #0.37ns;
      rst_n = 1'b1;
    end

    // Response slots are granted one a cycle once both sides are up
    waited = 0;
    while (!(rop_active && remote.up)) begin
      @(negedge clk);
      waited++;
      if (waited > 60) begin
        fail("rop_active not high after rst_n rose");
      end
    end
    waited = 0;
    while (remote.slots < SLOT_COUNT) begin
      @(negedge clk);
      waited++;
      if (waited > SLOT_COUNT + 8) begin
        fail($sformatf("%0d response slots granted %0d cycles after link start", remote.slots, waited));
      end
    end

    // Exactly the credits granted may be used
    shape          = SHAPE_SCATTER;
    warp_beats_min = 2;
    warp_beats_max = 2;
    generating     = 1'b1;
    ops_before     = remote.total_ops;
    wait_cycles(150);
    generating = 1'b0;
    wait_cycles(50);
    if (remote.total_ops - ops_before != 3) begin
      fail($sformatf("%0d ops sent on 3 credits granted at link start", remote.total_ops - ops_before));
    end
    if (remote.slots != SLOT_COUNT) begin
      fail($sformatf("%0d response slots granted at link start, expected %0d", remote.slots, SLOT_COUNT));
    end
    remote.credit_budget = -1;
    generating = 1'b1;
    wait_cycles(400);
    drain();
  endtask

  task automatic test_startup();
    shape_defaults();
    remote.round_trip_min = 30;
    remote.round_trip_max = 30;

    // Core first, then the transaction layer
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    layer_request = 1'b0;
    wait_cycles(12);
    repeat (4) @(negedge reg_clk);
    monitoring = 1'b1;
    reg_rst_n  = 1'b1;
    link_start(1'b1, 37);
    check_counters("start-up core first");

    // Both down, then the transaction layer first
    @(negedge clk);
    #0.2ns;
    rst_n = 1'b0;
    layer_request = 1'b0;
    wait_cycles(20);
    link_start(1'b0, 29);
    check_counters("start-up layer first");
  endtask

  // Configuration after even and odd numbers of writes and each reset alone
  task automatic test_config();
    int        offset;
    int        delay;
    bit [31:0] value;

    shape     = SHAPE_POOL;
    pool_size = 16;
    warp_beats_min = 1;
    warp_beats_max = 2;
    remote.round_trip_min = 16;
    remote.round_trip_max = 16;

    // Reset values and read-only registers
    register_expect(REG_ID, ID_VALUE, "ID");
    register_expect(REG_CONTROL, 32'h10, "CONTROL reset value");
    register_expect(10'h003, 32'd0, "unmapped read");
    register_expect(10'h3ff, 32'd0, "unmapped read");
    register_write(10'h3ff, 32'hffff_ffff);
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, ID_VALUE, "ID after a write");
    register_expect(REG_CONTROL, 32'h10, "CONTROL after unmapped write");
    check_counters("config start");

    // Age behaviour at the reset value gives the pipeline offset
    age_delay(delay);
    offset = delay - 16;
    $display("age default: issue %0d cycles after transfer", delay);
    if (offset < 1 || offset > 40) begin
      fail($sformatf("lone entry issued %0d cycles after its transfer with age limit 16", delay));
    end

    // Register reset alone after three writes, the first below the minimum
    // and the second beyond the field
    register_write(REG_CONTROL, 32'd2);
    register_expect(REG_CONTROL, 32'd4, "CONTROL write below 4");
    configuration_settle();
    expect_age(4, offset, "one write");
    register_write(REG_CONTROL, 32'hffff_ff7b);
    register_expect(REG_CONTROL, 32'h7b, "CONTROL other bits");
    configuration_settle();
    expect_age(123, offset, "two writes");
    register_write(REG_CONTROL, 32'd40);
    configuration_settle();
    expect_age(40, offset, "three writes");
    generating = 1'b1;
    wait_cycles(40);
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    #0.9ns;
    reg_rst_n = 1'b1;
    wait_cycles(100);
    register_expect(REG_CONTROL, 32'h10, "CONTROL after register reset (three writes)");
    configuration_settle();
    expect_age(16, offset, "register reset after three writes");

    // Register reset alone after two writes, with a write held across the release
    register_write(REG_CONTROL, 32'd60);
    register_write(REG_CONTROL, 32'd60);
    configuration_settle();
    expect_age(60, offset, "two writes");
    expect_age(60, offset, "two writes, three passes", 3, 19);
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    fork
      register_write(REG_CONTROL, 32'd50);
      begin
        repeat (3) @(negedge reg_clk);
        #3.3ns;
        reg_rst_n = 1'b1;
      end
    join
    register_expect(REG_CONTROL, 32'd50, "CONTROL written across the register reset");
    configuration_settle();
    expect_age(50, offset, "write across register reset");

    // Core reset alone after three writes, with reads while it is held
    register_write(REG_CONTROL, 32'd100);
    register_write(REG_CONTROL, 32'd100);
    configuration_settle();
    generating = 1'b1;
    wait_cycles(60);
    @(negedge clk);
    #0.2ns;
    rst_n = 1'b0;
    wait_cycles(120);
    register_access(1'b0, REG_STATUS, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS %08h shows the core out of reset while rst_n is low", value));
    end
    register_expect(REG_BEATS, 32'd0, "BEATS during core reset");
    register_expect(REG_CONTROL, 32'd100, "CONTROL during core reset");
    rst_n = 1'b1;
    wait_active();
    configuration_settle();
    expect_age(100, offset, "core reset after three writes");
    expect_age(100, offset, "core reset after three writes, two passes", 2, 70);

    // Core reset alone after four writes
    register_write(REG_CONTROL, 32'd70);
    configuration_settle();
    @(negedge clk);
    #0.6ns;
    rst_n = 1'b0;
    wait_cycles(15);
    rst_n = 1'b1;
    wait_active();
    configuration_settle();
    expect_age(70, offset, "core reset after four writes");

    // Every entry aged out, at limits with bit 5 set
    register_write(REG_CONTROL, 32'd37);
    configuration_settle();
    age_burst(37, offset);
    register_write(REG_CONTROL, 32'd100);
    configuration_settle();
    age_burst(100, offset);

    // Traffic on the final setting, then counters
    register_write(REG_CONTROL, 32'd16);
    configuration_settle();
    generating = 1'b1;
    wait_cycles(500);
    drain();
    check_counters("config");

    status_after_core_reset();
  endtask

  // Everything mixed, from the seed
  task automatic test_random();
    bit layer_reset;
    bit [2:0] word;

    for (int phase = 0; phase < 6; phase++) begin

      // A layer reset makes results unknown, so it is kept to phases that
      // spread lanes thinly, after the earlier phases have finished.
      layer_reset = random.chance(35);
      if (layer_reset) begin
        drain();
      end

      sector_base    = {random.next(), random.next()};
      shape          = random.chance(50) ? SHAPE_MIXED : random.below(7);
      pool_size      = random.between(2, 300);
      if (layer_reset) begin
        shape     = random.chance(50) ? SHAPE_MIXED : SHAPE_SCATTER;
        pool_size = random.between(150, 400);
      end
      word           = random.below(8);
      rotate_count   = random.between(1, 4);
      hot_word       = {spread_sector(random.below(8)), word};
      multi_min      = random.between(1, 4);
      multi_max      = random.between(multi_min, 8);
      word_spread    = random.between(1, 8);
      warp_beats_min = random.between(1, 4);
      warp_beats_max = random.between(warp_beats_min, 4);
      random_op      = random.chance(70);
      fixed_op       = random.below(8);
      extreme_percent = random.below(40);
      sparse_percent  = random.below(50);
      empty_percent   = random.below(5);
      offer_percent   = random.chance(50) ? 100 : random.between(30, 100);
      set_tag_limit(random.chance(30) ? random.between(2, 16) : TAGS);
      remote.out_of_order   = random.chance(60);
      remote.round_trip_min = random.between(2, 60);
      remote.round_trip_max = remote.round_trip_min + random.below(200);
      remote.capacity       = random.chance(15) ? random.between(1, 8) : random.between(16, 250);
      generating = 1'b1;
      wait_cycles(500);

      // Stalls
      if (random.chance(30)) begin
        remote.credit_hold = 1'b1;
        wait_cycles(random.between(20, 300));
        remote.credit_hold = 1'b0;
      end
      if (random.chance(30)) begin
        remote.response_hold = 1'b1;
        wait_cycles(random.between(20, 300));
        remote.response_hold = 1'b0;
      end

      if (layer_reset) begin
        layer_request = 1'b0;
        wait_cycles(random.between(3, 40));
        layer_request = 1'b1;
        wait_cycles(300);
        drain();
      end else begin
        wait_cycles(300);
      end
    end
    drain();
    check_counters("random");
  endtask

  // ==========================================================================
  // Rates with ops of several passes
  // ==========================================================================

  // Beats offered in every cycle from idle, counted over a window that
  // starts at the first offer
  task automatic offer_window(input string name, input int length, output int beats);
    longint starved_before;
    bit     granted;

    drain();
    wait_for_credits(name, granted);
    if (!granted) begin
      return;
    end
    starved_before = tag_starved;
    window_beats   = 0;
    window_refused = 0;
    first_refusal  = -1;
    window_length  = length;
    window_start   = -1;
    window_armed   = 1'b1;
    generating     = 1'b1;
    while (window_start < 0 || cycle < window_start + length) begin
      @(negedge clk);
    end
    generating   = 1'b0;
    beats        = window_beats;
    window_start = -1;
    $display("rate %-36s beats %0d in %0d cycles from idle, %0d cycles refused, %0d cycles without a free tag",
             name, beats, length, window_refused, tag_starved - starved_before);
    drain();
  endtask

  // Every response is held until all ops have left, then the layer answers
  // one a cycle, so the return always has a response waiting.
  task automatic held_results(input string name, input int ops, input int passes, output int span);
    bit [42:0] sector;
    longint    ops_before;
    int        results;
    int        first;
    int        last;
    int        waited;

    drain();
    remote.round_trip_min = 1;
    remote.round_trip_max = 1;
    remote.response_hold  = 1'b1;
    ops_before = remote.total_ops;
    for (int op = 0; op < ops; op++) begin
      sector = spread_sector(400_000 + warp_sequence);
      warp_sequence++;
      for (int pass = 0; pass < passes; pass++) begin
        offers.push_back(directed_beat(sector, 3'd0, 8'h01 << ((op + pass) % 8)));
      end
    end
    offer_all(name);
    waited = 0;
    while (remote.total_ops - ops_before < ops) begin
      @(negedge clk);
      waited++;
      if (waited > 300) begin
        break;
      end
    end
    wait_cycles(30);
    if (remote.total_ops - ops_before != ops) begin
      fail($sformatf("%s: %0d beats in groups of %0d on one sector gave %0d ops, expected %0d",
                     name, ops * passes, passes, remote.total_ops - ops_before, ops));
      return;
    end

    // Release
    remote.response_hold = 1'b0;
    results = 0;
    first   = -1;
    last    = -1;
    waited  = 0;
    while (results < ops * passes) begin
      @(negedge clk);
      waited++;
      if (res_valid) begin
        if (first < 0) begin
          first = waited;
        end
        last = waited;
        results++;
      end
      if (waited > 2000) begin
        fail($sformatf("%s: %0d of %0d results after the responses were released", name, results, ops * passes));
        return;
      end
    end
    span = last - first + 1;
    $display("results %-34s %0d results in %0d cycles", name, results, span);
    drain();
  endtask

  task automatic multi_pass_rates();
    int    round_trips [2];
    int    beats;
    int    span;
    int    cases;
    string misses [$];
    string name;

    register_write(REG_CONTROL, 32'h10);
    configuration_settle();
    random_op       = 1'b0;
    fixed_op        = 3'd0;
    word_spread     = 8;
    sparse_percent  = 0;
    empty_percent   = 0;
    warp_beats_min  = 4;
    warp_beats_max  = 4;
    offer_percent   = 100;
    set_tag_limit(TAGS);
    remote.unused_limit = 255;
    remote.capacity     = 100_000;
    remote.out_of_order = 1'b0;

    // Sectors in turn and from a pool, each entry taking two or three passes
    round_trips = '{16, 64};
    cases = 0;
    foreach (round_trips[k]) begin
      remote.round_trip_min = round_trips[k];
      remote.round_trip_max = round_trips[k];
      for (int choice = 0; choice < 5; choice++) begin
        shape        = (choice >= 2) ? SHAPE_POOL : SHAPE_ROTATE;
        rotate_count = (choice == 0) ? 9 : 13;
        pool_size    = 20;
        name = (choice >= 2) ? $sformatf("pool of 20 sectors, draw %0d", choice - 1)
                             : $sformatf("%0d sectors in turn", rotate_count);
        name = $sformatf("%s, round trip %0d", name, round_trips[k]);

        // Each draw from the pool has a seed of its own
        if (choice >= 2) begin
          random = new({32'd0, seed} ^ (64'h0000_2000 + 64'(choice)));
        end
        offer_window(name, 3000, beats);
        cases++;
        if (beats != 3000) begin
          misses.push_back($sformatf("%s: %0d single-sector beats taken in 3000 cycles, expected 3000",
                                     name, beats));
        end
      end
    end

    // Results of ops of two and four passes, one a cycle
    register_write(REG_CONTROL, 32'h4);
    configuration_settle();
    held_results("60 ops of two passes", 60, 2, span);
    cases++;
    if (span != 120) begin
      misses.push_back($sformatf("60 ops of two passes: 120 results took %0d cycles with responses queued, expected 120",
                                 span));
    end
    held_results("30 ops of four passes", 30, 4, span);
    cases++;
    if (span != 120) begin
      misses.push_back($sformatf("30 ops of four passes: 120 results took %0d cycles with responses queued, expected 120",
                                 span));
    end

    register_write(REG_CONTROL, 32'h10);
    configuration_settle();
    remote.unused_limit   = 250;
    remote.capacity       = 192;
    remote.round_trip_min = 64;
    remote.round_trip_max = 64;
    foreach (misses[k]) begin
      $display("miss %s", misses[k]);
    end
    if (misses.size() > 0) begin
      fail($sformatf("%s (%0d of %0d multi-pass rate cases missed)", misses[0], misses.size(), cases));
    end
  endtask

  // ==========================================================================
  // Return path rates
  // ==========================================================================

  // CONTROL at its reset value, eight-lane add beats on one sector each,
  // four-beat warps on all 128 tags, and a layer that keeps 255 credits granted
  task automatic return_layer();
    register_expect(REG_CONTROL, 32'h10, "CONTROL before a return run");
    configuration_settle();
    drain();
    shape_defaults();
    random_op              = 1'b0;
    fixed_op               = 3'd0;
    sector_base            = 43'({random.next(), random.next()});
    remote.unused_limit    = 255;
    remote.capacity        = 100_000;
    remote.out_of_order    = 1'b0;
    remote.credit_hold     = 1'b0;
    remote.response_hold   = 1'b0;
    remote.credit_budget   = -1;
    remote.answer_parity   = -1;
    remote.newest_first    = 1'b0;
    remote.response_window = 0;
  endtask

  // Beats offered in every cycle from idle, counted over length cycles after
  // warm, with every cycle checked for a result while results are owed
  task automatic return_run(input string name, input int warm, input int length, input bit turns,
                            input bit rate_required = 1'b1);
    longint starved_before;
    longint ops_before;
    longint ops_in_window;
    bit     granted;

    wait_for_credits(name, granted);
    if (!granted) begin
      return;
    end

    // Arm
    watch_passes.delete();
    owed_cycle.delete();
    owed_passes.delete();
    foreach (rop_passes[id]) begin
      rop_passes[id] = 0;
    end
    results_owed          = 0;
    results_given         = 0;
    lag_cycles            = 0;
    lag_in_window         = 0;
    first_lag_cycle       = -1;
    first_lag_owed        = 0;
    most_owed             = 0;
    remote.slowest_answer = 0;
    remote.clear_parity();
    return_watch          = 1'b1;
    beat_sequence         = 0;
    window_beats          = 0;
    window_refused        = 0;
    first_refusal         = -1;
    fewest_free_tags      = TAGS;
    window_length         = length;
    window_start          = -1;
    window_armed          = 1'b0;
    if (turns) begin
      remote.turn_origin = cycle;
    end
    generating = 1'b1;
    wait_cycles(warm);
    window_armed   = 1'b1;
    starved_before = tag_starved;
    ops_before     = remote.total_ops;
    while (window_start < 0 || cycle < window_start + longint'(length)) begin
      @(negedge clk);
    end
    ops_in_window = remote.total_ops - ops_before;

    // Results of every op, then the verdict
    generating = 1'b0;
    drain();
    return_watch       = 1'b0;
    window_start       = -1;
    remote.turn_origin = -1;
    $display("return %s: beats %0d and ops %0d in %0d cycles after %0d of warm-up, %0d cycles refused, %0d cycles without a free tag, at least %0d tags free",
             name, window_beats, ops_in_window, length, warm, window_refused, tag_starved - starved_before, fewest_free_tags);
    $display("return %s: %0d results, %0d cycles without one while responses sampled %0d or more cycles earlier owed results (%0d in the window), at most %0d owed, slowest answer %0d cycles",
             name, results_given, lag_cycles, FIRST_RESULT_CYCLES, lag_in_window, most_owed, remote.slowest_answer);
    if (results_given != results_owed) begin
      fail($sformatf("%s: %0d results for %0d passes of the ops answered", name, results_given, results_owed));
      return;
    end
    if (rate_required) begin
      held_cases += 2;
    end
    if (rate_required && lag_cycles > 0) begin
      held_misses.push_back($sformatf("%s: %0d cycles without a result while responses taken %0d or more cycles earlier owed results, expected none (first in cycle %0d with %0d owed)",
                                      name, lag_cycles, FIRST_RESULT_CYCLES, first_lag_cycle, first_lag_owed));
    end
    if (rate_required && window_beats != length) begin
      held_misses.push_back($sformatf("%s: %0d single-sector beats taken in %0d cycles, expected %0d (%0d cycles refused, %0d without a free tag)",
                                      name, window_beats, length, length, window_refused, tag_starved - starved_before));
    end

    remote.unused_limit   = 250;
    remote.capacity       = 192;
    remote.round_trip_min = 64;
    remote.round_trip_max = 64;
    remote.parity_limit   = 0;
    remote.order_cycles   = 0;
  endtask

  // Random pool of 20 sectors, each op answered 16 cycles after it leaves
  task automatic test_return_lag();
    return_layer();
    shape                 = SHAPE_POOL;
    pool_size             = 20;
    remote.round_trip_min = 16;
    remote.round_trip_max = 16;
    return_run("pool of 20 sectors, round trip 16", 0, 10_000, 1'b0);
    check_counters("return lag");
  endtask

  // Even beats on fresh sectors and odd beats on one hot sector. The layer
  // answers fresh ops of one op id parity, then of the other, then the hot
  // sector's, 40 cycles each, which runs the walk on one bank at a time.
  task automatic test_return_order();
    return_layer();
    shape                 = SHAPE_ALTERNATE;
    remote.round_trip_min = 100;
    remote.round_trip_max = 100;
    remote.overdue_age    = 242;
    remote.turn_length    = 40;
    remote.turn_sector    = spread_sector(1);
    return_run("fresh and hot sectors, answers in turns", 1500, 5000, 1'b1);
    check_counters("return order");
  endtask

  // Every beat on a new sector, answered by op id parity between 88 cycles
  // and the any-order bound of 256 - 4 x ENTRIES - 16 cycles, to keep the
  // walk on one record bank as long as that bound allows
  task automatic test_return_bound();
    string name;

    return_layer();
    shape                 = SHAPE_SCATTER;
    remote.round_trip_min = 88;
    remote.round_trip_max = 88;
    remote.parity_limit   = 256 - 4 * ENTRIES - 16;
    name = $sformatf("new sectors by parity, round trip 88 to %0d", remote.parity_limit);
    return_run(name, 600, 4000, 1'b0);
    $display("return %s: longest run of one parity %0d answers, slowest answer %0d cycles, %0d answered at the bound",
             name, remote.longest_run, remote.slowest_answer, remote.forced_answers);
    check_counters("return bound");
  endtask

  // The same traffic beyond that bound: in op order at a round trip of 288,
  // then 144 cycles of one parity only, so that no op waits past the in-order
  // bound of 512 - 4 x ENTRIES - 16 cycles while response slots are free.
  // A bank runs out of rows, passes take the bank that the walk reads and the
  // write buffer refuses walk reads. Results must be correct, and the rate is
  // only reported.
  task automatic test_return_beyond();
    string name;
    int    window;

    return_layer();
    shape                 = SHAPE_SCATTER;
    remote.round_trip_min = 288;
    remote.round_trip_max = 288;
    remote.parity_limit   = 512 - 4 * ENTRIES - 16;
    remote.order_cycles   = 400;
    remote.parity_cycles  = 144;
    name   = $sformatf("new sectors beyond the bound, round trip 288 to %0d", remote.parity_limit);
    window = 4000;
    return_run(name, 800, window, 1'b0, 1'b0);
    $display("return %s: %0d phases of one parity, longest run of one parity %0d answers, slowest answer %0d cycles",
             name, remote.parity_phases, remote.longest_run, remote.slowest_answer);
    $display("return %s: %0d beats taken and %0d cycles without a result in the %0d-cycle window",
             name, window_beats, lag_in_window, window);
    check_counters("return beyond");
  endtask

  // Even beats on fresh sectors and odd beats on one hot sector, answered in
  // op order at the in-order bound of 512 - 4 x ENTRIES - 16 cycles. Most
  // rows are then in use, so they must stay split evenly between the banks.
  // The window runs 16% past the first refusal of a bank choice by write
  // load alone, which came 22,348 cycles into it.
  task automatic test_return_rows();
    int    round_trip;
    string name;
    string refusal;

    return_layer();
    round_trip            = 512 - 4 * ENTRIES - 16;
    shape                 = SHAPE_ALTERNATE;
    remote.round_trip_min = round_trip;
    remote.round_trip_max = round_trip;
    name = $sformatf("fresh and hot sectors in op order, round trip %0d", round_trip);
    return_run(name, 0, 26_000, 1'b0);
    refusal = (first_refusal < 0) ? "none" : $sformatf("%0d cycles into the window", first_refusal);
    $display("return %s: first refusal %s, slowest answer %0d cycles", name, refusal, remote.slowest_answer);

    // A later answer means that the layer waited for a response slot
    held_cases++;
    if (remote.slowest_answer > round_trip) begin
      held_misses.push_back($sformatf("%s: an answer %0d cycles after its op, expected %0d with response slots free",
                                      name, remote.slowest_answer, round_trip));
    end
    check_counters("return rows");
  endtask

  // Every beat on one of 12 sectors taken in turn, with an age limit of 64
  // so that every op carries four passes, answered in op order 429 cycles
  // after it leaves. A bank choice by rows in use alone refused a beat here
  // first 23,852 cycles into the window, and at no other round trip from 380
  // to 432 within 60,000 cycles. The window runs 17% past that refusal.
  task automatic test_return_turns();
    int    round_trip;
    string name;
    string refusal;

    return_layer();
    register_write(REG_CONTROL, 32'h40);
    configuration_settle();
    round_trip            = 429;
    shape                 = SHAPE_ROTATE;
    rotate_count          = 12;
    remote.round_trip_min = round_trip;
    remote.round_trip_max = round_trip;
    name = $sformatf("%0d sectors in turn in op order, round trip %0d", rotate_count, round_trip);
    return_run(name, 0, 28_000, 1'b0);
    refusal = (first_refusal < 0) ? "none" : $sformatf("%0d cycles into the window", first_refusal);
    $display("return %s: first refusal %s, slowest answer %0d cycles", name, refusal, remote.slowest_answer);

    // The rate is owed only while a tag is free in every cycle
    if (fewest_free_tags == 0) begin
      fail($sformatf("%s: every tag busy in some cycle of the window, outside the condition of the rate", name));
      return;
    end

    held_cases++;
    if (remote.slowest_answer > round_trip) begin
      held_misses.push_back($sformatf("%s: an answer %0d cycles after its op, expected %0d with response slots free",
                                      name, remote.slowest_answer, round_trip));
    end

    register_write(REG_CONTROL, 32'h10);
    configuration_settle();
    check_counters("return turns");
  endtask

  // ==========================================================================
  // Register port around resets
  // ==========================================================================

  task automatic status_up();
    bit [31:0] value;
    int        tries;
    tries = 0;
    do begin
      register_access(1'b0, REG_STATUS, 32'd0, value);
      tries++;
      if (tries > 50) begin
        fail($sformatf("STATUS[0] never rises after a core reset (STATUS %08h)", value));
        return;
      end
    end while (value[0] !== 1'b1);
  endtask

  // Register reset alone, released between edges, with a read raised before
  // reg_ack can first rise
  task automatic register_reset_read(input bit [9:0] address, output bit [31:0] value);
    @(negedge reg_clk);
    #2.3ns;
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    #1.1ns;
    reg_rst_n = 1'b1;
    #0.4ns;
    register_access(1'b0, address, 32'd0, value, 1'b1);
  endtask

  task automatic register_reset_reads();
    bit [31:0] beats_value;
    bit [31:0] status_value;
    bit [31:0] responses_value;
    bit [31:0] ops_value;
    int        responses_low;
    int        responses_high;
    int        ops_low;
    int        ops_high;
    string     misses [$];

    // Exactly 87 beats since a core reset, then idle
    drain();
    @(negedge clk);
    #0.3ns;
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_link();
    for (int count = 0; count < 87; count++) begin
      offers.push_back(directed_beat(spread_sector(300_000 + warp_sequence), random.below(8), 8'hff));
      warp_sequence++;
    end
    offer_all("87 beats");
    drain();
    configuration_settle();
    if (beats_since_reset != 87) begin
      fail($sformatf("%0d beats taken since the core reset, meant 87", beats_since_reset));
      return;
    end
    register_reset_read(REG_BEATS, beats_value);
    $display("register reset: BEATS read %0d first after the release, %0d beats counted", beats_value, beats_since_reset);
    if (beats_value !== 32'd87) begin
      misses.push_back($sformatf("BEATS read first after a register reset returned %0d, expected 87", beats_value));
    end
    configuration_settle();
    register_reset_read(REG_STATUS, status_value);
    $display("register reset: STATUS read %08h first after the release", status_value);
    if (status_value[0] !== 1'b1) begin
      misses.push_back($sformatf("STATUS read first after a register reset returned %08h with the core running, expected bit 0 set",
                                 status_value));
    end

    // Mixed traffic
    configuration_settle();
    shape                 = SHAPE_MIXED;
    pool_size             = 600;
    multi_min             = 1;
    multi_max             = 4;
    warp_beats_min        = 1;
    warp_beats_max        = 4;
    random_op             = 1'b1;
    remote.out_of_order   = 1'b1;
    remote.round_trip_min = 10;
    remote.round_trip_max = 70;
    generating = 1'b1;
    wait_cycles(400);
    responses_low = remote.responses;
    register_reset_read(REG_RESPONSES, responses_value);
    responses_high = remote.responses;
    $display("register reset: RESPONSES read %0d first after the release, %0d to %0d answered",
             responses_value, responses_low, responses_high);
    if (responses_value < responses_low || responses_value > responses_high) begin
      misses.push_back($sformatf("RESPONSES read first after a register reset in traffic returned %0d, expected %0d to %0d",
                                 responses_value, responses_low, responses_high));
    end
    wait_cycles(200);
    ops_low = remote.ops;
    register_reset_read(REG_OPS, ops_value);
    ops_high = remote.ops;
    $display("register reset: OPS read %0d first after the release, %0d to %0d sent",
             ops_value, ops_low, ops_high);
    if (ops_value < ops_low || ops_value > ops_high) begin
      misses.push_back($sformatf("OPS read first after a register reset in traffic returned %0d, expected %0d to %0d",
                                 ops_value, ops_low, ops_high));
    end
    drain();
    check_counters("register reset reads");
    foreach (misses[k]) begin
      $display("miss %s", misses[k]);
    end
    if (misses.size() > 0) begin
      fail($sformatf("%s (%0d of 4 reads missed)", misses[0], misses.size()));
    end
  endtask

  // A BEATS read raced by a short core reset. The reset falls 12 to 46 ns
  // after the request, from about the time the core takes the snapshot to
  // after the register domain loads reg_rdata. Each read returns the count
  // from before the reset or zero, and the next read is exact.
  task automatic snapshot_race();
    bit [31:0] value;
    int        previous_count;
    int        offset_ps;
    int        length;
    int        olds;
    int        zeros;
    string     misses [$];

    drain();
    olds  = 0;
    zeros = 0;
    for (int trial = 0; trial < 76; trial++) begin
      offset_ps = 12_000 + trial * 450;
      length    = 11 + trial % 3;

      // A small known count
      status_up();
      for (int count = 0; count < 3 + trial % 5; count++) begin
        offers.push_back(directed_beat(spread_sector(200_000 + warp_sequence), 3'd0, 8'h01 << count));
        warp_sequence++;
      end
      offer_all("snapshot race beats");
      register_expect(REG_BEATS, beats_since_reset, "BEATS after a read raced by a core reset");
      previous_count = beats_since_reset;

      fork
        register_access(1'b0, REG_BEATS, 32'd0, value);
        begin
          @(negedge reg_clk);
          #(offset_ps * 1ps);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          #0.3ns;
          rst_n = 1'b1;
        end
      join
      if (value == previous_count) begin
        olds++;
      end else if (value == 32'd0) begin
        zeros++;
      end else begin
        misses.push_back($sformatf("BEATS read with a core reset %0d ps after the request returned %0d, expected %0d or 0",
                                   offset_ps, value, previous_count));
      end
      wait_active();
    end
    status_up();
    register_expect(REG_BEATS, beats_since_reset, "BEATS after the last raced read");
    $display("snapshot race: %0d reads returned the count from before the reset, %0d returned zero, %0d neither",
             olds, zeros, misses.size());
    foreach (misses[k]) begin
      $display("miss %s", misses[k]);
    end
    if (misses.size() > 0) begin
      fail($sformatf("%s (%0d of 76 reads)", misses[0], misses.size()));
    end
  endtask

  // STATUS read back to back from a core reset on
  task automatic status_watch(output string trace, output string fault);
    bit [31:0] value;
    int        state;
    int        reads;
    int        settled;

    trace   = "";
    fault   = "";
    state   = 0;
    reads   = 0;
    settled = 0;
    @(negedge reg_clk);
    while (fault == "" && settled < 2) begin
      register_access(1'b0, REG_STATUS, 32'd0, value, 1'b1);
      reads++;
      trace = {trace, $sformatf(" %0h", value)};
      case (state)
        0: begin
          if (value == 32'h0) begin
            state = 1;
          end else if (value != 32'h1) begin
            fault = $sformatf("STATUS %0h before bit 0 fell", value);
          end
        end
        1: begin
          if (value == 32'h3) begin
            state = 2;
          end else if (value == 32'h1) begin
            fault = "STATUS 1 before 3: bit 0 rose without a transfer pending";
          end else if (value != 32'h0) begin
            fault = $sformatf("STATUS %0h while the core was in reset", value);
          end
        end
        2: begin
          if (value == 32'h1) begin
            state = 3;
          end else if (value != 32'h3) begin
            fault = $sformatf("STATUS %0h after 3", value);
          end
        end
        default: begin
          if (value == 32'h1) begin
            settled++;
          end else begin
            fault = $sformatf("STATUS %0h after the transfer completed", value);
          end
        end
      endcase
      if (fault == "" && reads > 200) begin
        fault = "STATUS not back to 1 after 200 reads";
      end
    end
  endtask

  task automatic status_after_core_reset();
    string trace;
    string fault;
    string misses [$];
    int    length;

    drain();
    for (int trial = 0; trial < 21; trial++) begin
      length = 30 + 13 * trial;
      configuration_settle();
      @(negedge clk);
      #0.2ns;
      rst_n = 1'b0;
      fork
        status_watch(trace, fault);
        begin
          wait_cycles(length);
          #0.3ns;
          rst_n = 1'b1;
        end
      join
      $display("STATUS from a core reset of %0d cycles:%s", length, trace);
      if (fault != "") begin
        misses.push_back($sformatf("%s (core reset of %0d cycles, reads%s)", fault, length, trace));
      end
      wait_active();
    end
    foreach (misses[k]) begin
      $display("miss %s", misses[k]);
    end
    if (misses.size() > 0) begin
      fail($sformatf("%s (%0d of 21 core resets)", misses[0], misses.size()));
    end
    configuration_settle();
    register_expect(REG_CONTROL, 32'h10, "CONTROL after core resets");
  endtask

  // Test names of a run, separated by commas
  function automatic void split_tests(input string text);
    int from;
    from = 0;
    test_list.delete();
    for (int at = 0; at <= text.len(); at++) begin
      if (at == text.len() || text.getc(at) == ",") begin
        test_list.push_back(text.substr(from, at - 1));
        from = at + 1;
      end
    end
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    forced_op = -1;
    void'($value$plusargs("opcode=%d", forced_op));

    // Inputs and bench state
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    req_valid  = 1'b0;
    req_op     = '0;
    req_tag    = '0;
    req_beat   = '0;
    req_mask   = '0;
    req_addr   = '0;
    req_data   = '0;
    rop_credit = 1'b0;
    rsp_valid  = 1'b0;
    rsp_id     = '0;
    rsp_data   = '0;
    rsp_active = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    cycle               = 0;
    monitoring          = 1'b0;
    finished            = 1'b0;
    offering            = 1'b0;
    current_offer       = '0;
    generating          = 1'b0;
    layer_request       = 1'b0;
    lanes_outstanding   = 0;
    beat_sequence       = 0;
    warp_sequence       = 0;
    last_res_active     = 1'b0;
    res_loaded          = 1'b0;
    rop_loaded          = 1'b0;
    last_progress       = 0;
    total_beats         = 0;
    total_results       = 0;
    total_errors        = 0;
    total_retired_lanes = 0;
    rsp_sample_cycle    = -1;
    first_result_cycle  = -1;
    last_transfer_cycle = -1;
    last_rop_cycle      = -1;
    beats_since_reset   = 0;
    tag_starved         = 0;
    reg_reset_cycles    = 0;
    rsp_low_cycles      = 0;
    rsp_low_pulse       = 0;
    rop_watch           = 1'b0;
    window_armed        = 1'b0;
    window_start        = -1;
    window_length       = 0;
    window_beats        = 0;
    window_refused      = 0;
    first_refusal       = -1;
    fewest_free_tags    = TAGS;
    return_watch        = 1'b0;
    held_cases          = 0;
    for (int key = 0; key < 512; key++) begin
      beat_open_mask[key] = 8'd0;
      beat_full_mask[key] = 8'd0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_lanes[tag]  = 0;
      tag_queued[tag] = 0;
      tag_busy[tag]   = 1'b0;
    end

    random      = new({32'd0, seed});
    remote      = new({32'h0, seed} ^ 64'h0123_4567);
    order       = new();
    sector_base = {random.next(), random.next()};
    hot_word    = '0;
    shape_defaults();

    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // A run may name several tests, separated by commas. The first starts
    // the unit; only the return tests can follow, because the others expect
    // the state that their own start-up leaves.
    run_tests = test_name;
    split_tests(run_tests);
    test_name = test_list[0];

    case (test_name)
      "workload":      begin start_up(5);  test_workload();      end
      "latency":       begin start_up(3);  test_latency();       end
      "opcodes":       begin remote.extreme_start = 1'b1; start_up(4); test_opcodes(); end
      "multisector":   begin start_up(6);  test_multi_sector();  end
      "hot":           begin start_up(2);  test_hot();           end
      "table":         begin start_up(8);  test_table();         end
      "rates":         begin start_up(5);  test_rates();         end
      "resets":        begin start_up(4);  test_resets();        end
      "startup":       begin               test_startup();       end
      "config":        begin start_up(7);  test_config();        end
      "random":        begin start_up(1 + seed % 9); test_random(); end
      "return_lag":    begin start_up(5);  test_return_lag();    end
      "return_order":  begin start_up(5);  test_return_order();  end
      "return_bound":  begin start_up(5);  test_return_bound();  end
      "return_beyond": begin start_up(5);  test_return_beyond(); end
      "return_rows":   begin start_up(5);  test_return_rows();   end
      "return_turns":  begin start_up(5);  test_return_turns();  end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    for (int k = 1; k < test_list.size(); k++) begin
      test_name = test_list[k];
      case (test_name)
        "return_lag":    test_return_lag();
        "return_order":  test_return_order();
        "return_bound":  test_return_bound();
        "return_beyond": test_return_beyond();
        "return_rows":   test_return_rows();
        "return_turns":  test_return_turns();
        default:         fail($sformatf("test %s cannot follow another test in one run", test_name));
      endcase
    end
    test_name = run_tests;
    finish_run();
  end

endmodule
