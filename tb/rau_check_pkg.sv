// ----------------------------------------------------------------------------
// rau_check_pkg.sv
// Testbench models of the remote side and serial order
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rau_check_pkg;

  // ==========================================================================
  // Atomic operations
  // ==========================================================================

  function automatic bit [31:0] operate(input bit [2:0]  op,
                                        input bit [31:0] old_value,
                                        input bit [31:0] operand);
    case (op)
      3'd0:    return old_value + operand;
      3'd1:    return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      3'd2:    return ($signed(old_value) > $signed(operand)) ? old_value : operand;
      3'd3:    return (old_value < operand) ? old_value : operand;
      3'd4:    return (old_value > operand) ? old_value : operand;
      3'd5:    return old_value & operand;
      3'd6:    return old_value | operand;
      default: return old_value ^ operand;
    endcase
  endfunction

  function automatic bit [31:0] extreme(input int unsigned index);
    case (index % 5)
      0:       return 32'h0000_0000;
      1:       return 32'h0000_0001;
      2:       return 32'h7fff_ffff;
      3:       return 32'h8000_0000;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // Runs of ones and zeros, which drive long carry and borrow chains
  function automatic bit [31:0] structured(input bit [31:0] bits);
    bit [31:0] run;
    run = (32'd1 << bits[4:0]) - 32'd1;
    case (bits[7:5])
      3'd0:    return run;
      3'd1:    return ~run;
      3'd2:    return run + 32'd1;
      3'd3:    return -(run + 32'd1);
      3'd4:    return run << bits[12:8];
      3'd5:    return ~(run << bits[12:8]);
      3'd6:    return run ^ 32'h8000_0000;
      default: return (run + 32'd1) ^ 32'h7fff_ffff;
    endcase
  endfunction

  // Stateless hash for initial memory contents
  function automatic bit [63:0] scramble(input bit [63:0] value);
    bit [63:0] mixed;
    mixed = value + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  class random_source;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = scramble(seed);
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int unsigned between(input int unsigned low, input int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Remote side and transaction layer
  // ==========================================================================

  typedef struct {
    bit [8:0]   id;
    bit [42:0]  sector;
    bit [255:0] old_sector;
    longint     sent;
    longint     due;
  } flight_t;

  class remote_side;

    // Memory
    bit [255:0]   sectors [bit [42:0]];
    bit [63:0]    seed;
    bit           extreme_start;

    // Ops sent and not yet answered
    flight_t      flights [$];
    bit           id_busy [512];
    random_source random;

    // Link settings
    int           capacity;
    int           unused_limit;
    int           round_trip_min;
    int           round_trip_max;
    bit           out_of_order;
    bit           credit_hold;
    bit           response_hold;
    int           credit_budget;
    int           answer_parity;
    bit           newest_first;
    int           response_window;
    longint       turn_origin;
    longint       turn_length;
    longint       overdue_age;
    bit [42:0]    turn_sector;
    longint       parity_limit;
    longint       order_cycles;
    longint       parity_cycles;

    // Parity answers
    bit           serve_parity;
    int           phase_parity;
    longint       phase_start;
    int           parity_phases;
    longint       parity_run;
    longint       longest_run;
    int           last_parity;
    longint       forced_answers;

    // Link state
    bit           up;
    bit           core_active;
    longint       down_cycle;
    int           credits_unused;
    int           slots;
    int           stray_pending;
    bit           stray_since_up;

    // Counts since the last core reset
    int           ops;
    int           responses;
    int           retired;
    int           dropped;

    // Totals
    longint       total_ops;
    longint       total_responses;
    longint       prompt_responses;
    longint       slowest_answer;

    // Next drive values
    bit           drive_rsp_valid;
    bit [8:0]     drive_rsp_id;
    bit [255:0]   drive_rsp_data;
    bit           drive_rop_credit;

    function new(input bit [63:0] run_seed);
      seed            = run_seed;
      extreme_start   = 1'b0;
      random          = new(run_seed ^ 64'h5eed_0f_7e40);
      capacity        = 192;
      unused_limit    = 250;
      round_trip_min  = 64;
      round_trip_max  = 64;
      out_of_order    = 1'b0;
      credit_hold     = 1'b0;
      response_hold   = 1'b0;
      credit_budget   = -1;
      answer_parity   = -1;
      newest_first    = 1'b0;
      response_window = 0;
      turn_origin     = -1;
      turn_length     = 40;
      overdue_age     = 242;
      turn_sector     = '0;
      parity_limit    = 0;
      order_cycles    = 0;
      parity_cycles   = 0;
      clear_parity();
      up              = 1'b0;
      core_active     = 1'b0;
      down_cycle      = -100;
      credits_unused  = 0;
      slots           = 0;
      stray_pending   = 0;
      stray_since_up  = 1'b0;
      ops             = 0;
      responses       = 0;
      retired         = 0;
      dropped         = 0;
      total_ops       = 0;
      total_responses = 0;
      prompt_responses = 0;
      slowest_answer   = 0;
      foreach (id_busy[i]) begin
        id_busy[i] = 1'b0;
      end
      drive_rsp_valid  = 1'b0;
      drive_rsp_id     = '0;
      drive_rsp_data   = '0;
      drive_rop_credit = 1'b0;
    endfunction

    // Initial contents
    function bit [31:0] start_word(input bit [45:0] word);
      bit [63:0] hashed;
      hashed = scramble({seed[17:0], word});
      if (extreme_start && hashed[40:38] == 3'd6) begin
        return structured(hashed[63:32]);
      end
      if (extreme_start && hashed[40:38] != 3'd7) begin
        return extreme(hashed[37:32]);
      end
      return hashed[31:0];
    endfunction

    function bit [255:0] sector(input bit [42:0] address);
      bit [255:0] value;
      if (!sectors.exists(address)) begin
        for (int w = 0; w < 8; w++) begin
          value[w*32 +: 32] = start_word({address, w[2:0]});
        end
        sectors[address] = value;
      end
      return sectors[address];
    endfunction

    function bit [31:0] word(input bit [45:0] address);
      bit [255:0] value;
      value = sector(address[45:3]);
      return value[address[2:0]*32 +: 32];
    endfunction

    // Transaction layer reset
    function void set_up(input bit level, input longint now);
      if (up && !level) begin
        retired += flights.size();
        drop_flights();
        down_cycle = now;
      end
      if (!up && level) begin
        stray_since_up = 1'b0;
      end
      up = level;
    endfunction

    function void drop_flights();
      foreach (flights[i]) begin
        id_busy[flights[i].id] = 1'b0;
      end
      flights.delete();
      credits_unused = 0;
      slots          = 0;
      stray_pending  = 0;
      stray_since_up = 1'b0;
    endfunction

    // Core reset seen through rop_active
    function void core_level(input bit level);
      if (core_active && !level) begin
        drop_flights();
        ops       = 0;
        responses = 0;
        retired   = 0;
        dropped   = 0;
      end
      core_active = level;
    endfunction

    // One cycle of east outputs
    function string observe(input longint     now,
                            input bit         rop_valid,
                            input bit [8:0]   rop_id,
                            input bit [2:0]   rop_op,
                            input bit [42:0]  rop_addr,
                            input bit [7:0]   rop_mask,
                            input bit [255:0] rop_data,
                            input bit         rsp_credit);
      bit [255:0] old_value;
      bit [255:0] new_value;
      flight_t    flight;

      if (rop_valid) begin
        for (int w = 0; w < 8; w++) begin
          if (!rop_mask[w] && rop_data[w*32 +: 32] != 32'd0) begin
            return $sformatf("rop_data word %0d not zero outside rop_mask %02h (op id %0d)", w, rop_mask, rop_id);
          end
        end
        if (rop_mask == 8'd0) begin
          return $sformatf("remote op with an empty rop_mask (op id %0d)", rop_id);
        end
        if (!core_active) begin
          return "rop_valid while rop_active is low";
        end
        if (id_busy[rop_id]) begin
          return $sformatf("rop_id %0d sent again while outstanding", rop_id);
        end
        ops++;
        total_ops++;
        if (up) begin
          if (credits_unused == 0) begin
            return $sformatf("rop_valid without a credit (op id %0d)", rop_id);
          end
          credits_unused--;
          old_value = sector(rop_addr);
          new_value = old_value;
          for (int w = 0; w < 8; w++) begin
            if (rop_mask[w]) begin
              new_value[w*32 +: 32] = operate(rop_op, old_value[w*32 +: 32], rop_data[w*32 +: 32]);
            end
          end
          sectors[rop_addr] = new_value;
          flight.id         = rop_id;
          flight.sector     = rop_addr;
          flight.old_sector = old_value;
          flight.sent       = now;
          flight.due        = now + random.between(round_trip_min, round_trip_max);
          flights.push_back(flight);
          id_busy[rop_id] = 1'b1;
        end else if (now == down_cycle + 1) begin
          // Sent as the unit first sees the fall; lost by the layer
          retired++;
        end else begin
          return $sformatf("rop_valid without a credit while rsp_active is low (op id %0d)", rop_id);
        end
      end

      if (rsp_credit) begin
        if (!core_active) begin
          return "rsp_credit while rop_active is low";
        end
        if (up) begin
          slots++;
          if (slots > 128) begin
            return "more than 128 response slots granted";
          end
        end else if (now != down_cycle + 1) begin
          return "rsp_credit while rsp_active is low";
        end
      end
      return "";
    endfunction

    // Ops old enough to answer, in turns of turn_length cycles: fresh sectors
    // with an even op id, then with an odd one, then two turns of turn_sector.
    // An op of overdue_age cycles or more goes first, whatever the turn.
    function int turn_pick(input longint now);
      int turn;
      bit wanted;

      foreach (flights[i]) begin
        if (now - flights[i].sent >= overdue_age) begin
          return i;
        end
      end
      if (now < turn_origin) begin
        return -1;
      end
      turn = int'(((now - turn_origin) / turn_length) % 4);
      foreach (flights[i]) begin
        case (turn)
          0:       wanted = flights[i].sector != turn_sector && !flights[i].id[0];
          1:       wanted = flights[i].sector != turn_sector && flights[i].id[0];
          default: wanted = flights[i].sector == turn_sector;
        endcase
        if (wanted && flights[i].due <= now) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void clear_parity();
      serve_parity   = 1'b0;
      phase_parity   = -1;
      phase_start    = -1;
      parity_phases  = 0;
      parity_run     = 0;
      longest_run    = 0;
      last_parity    = -1;
      forced_answers = 0;
    endfunction

    function int oldest_due(input bit parity, input longint now);
      foreach (flights[i]) begin
        if (flights[i].id[0] == parity && flights[i].due <= now) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Ops by op id parity within parity_limit cycles, and an op at the limit
    // first. Without order_cycles the layer answers the oldest due op of the
    // parity it serves and turns to the other parity only for an op at the
    // limit. It waits rather than turn when the parity it serves has no op
    // due, because turning then would answer in op order and never build the
    // backlog that keeps the walk on one bank. With order_cycles it answers
    // in op order for at least order_cycles and until no op is past its due
    // cycle, then for parity_cycles only the ops of one parity whatever their
    // age, the parity changing each phase.
    function int parity_pick(input longint now);
      if (flights.size() == 0) begin
        return -1;
      end
      if (now - flights[0].sent >= parity_limit) begin
        forced_answers++;
        if (order_cycles == 0) begin
          serve_parity = flights[0].id[0];
        end
        return 0;
      end

      // One parity until the other reaches the limit
      if (order_cycles == 0) begin
        return oldest_due(serve_parity, now);
      end

      // In-order and one-parity phases
      if (phase_start < 0) begin
        phase_start = now;
      end
      if (phase_parity < 0 && now - phase_start >= order_cycles && flights[0].due >= now) begin
        phase_parity = int'(serve_parity);
        phase_start  = now;
        parity_phases++;
      end else if (phase_parity >= 0 && now - phase_start >= parity_cycles) begin
        phase_parity = -1;
        phase_start  = now;
        serve_parity = !serve_parity;
      end
      if (phase_parity < 0) begin
        return (flights[0].due <= now) ? 0 : -1;
      end
      foreach (flights[i]) begin
        if (flights[i].id[0] == phase_parity[0]) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Next cycle's inputs
    function void drive(input longint now);
      int due_index [$];
      int first;
      int pick;

      drive_rsp_valid  = 1'b0;
      drive_rsp_id     = '0;
      drive_rsp_data   = '0;
      drive_rop_credit = 1'b0;
      if (!up || !core_active) begin
        return;
      end

      // Response
      if (slots > 0 && stray_pending > 0) begin
        for (int id = 0; id < 512; id++) begin
          if (!id_busy[(id * 37 + 11) % 512]) begin
            pick = (id * 37 + 11) % 512;
            break;
          end
        end
        drive_rsp_valid = 1'b1;
        drive_rsp_id    = pick[8:0];
        drive_rsp_data  = {8{32'hdead_beef}};
        slots--;
        stray_pending--;
        stray_since_up = 1'b1;
        dropped++;
      end else if (slots > 0 && !response_hold && flights.size() > 0
                   && (response_window == 0 || 128 - slots < response_window)) begin
        pick = -1;
        first = -1;
        if (turn_origin >= 0) begin
          pick = turn_pick(now);
        end else if (parity_limit > 0) begin
          pick = parity_pick(now);
        end else if (!out_of_order && !newest_first && answer_parity < 0) begin
          pick = (flights[0].due <= now) ? 0 : -1;
        end else begin
          foreach (flights[i]) begin
            if (answer_parity < 0 || flights[i].id[0] == answer_parity[0]) begin
              if (first < 0) begin
                first = i;
              end
              if (flights[i].due <= now) begin
                due_index.push_back(i);
              end
            end
          end
          if (due_index.size() > 0) begin
            if (newest_first) begin
              pick = due_index[due_index.size() - 1];
            end else if (!out_of_order) begin
              pick = (due_index[0] == first) ? first : -1;
            end else begin
              pick = due_index[random.below(due_index.size())];
            end
          end
        end
        if (pick >= 0) begin
          drive_rsp_valid = 1'b1;
          drive_rsp_id    = flights[pick].id;
          drive_rsp_data  = flights[pick].old_sector;
          if (flights[pick].due == now) begin
            prompt_responses++;
          end
          if (now - flights[pick].sent > slowest_answer) begin
            slowest_answer = now - flights[pick].sent;
          end
          parity_run  = (flights[pick].id[0] == last_parity[0] && last_parity >= 0) ? parity_run + 1 : 1;
          last_parity = int'(flights[pick].id[0]);
          if (parity_run > longest_run) begin
            longest_run = parity_run;
          end
          id_busy[flights[pick].id] = 1'b0;
          flights.delete(pick);
          slots--;
          responses++;
          total_responses++;
        end
      end

      // Egress credit
      if (!credit_hold && credit_budget != 0 && credits_unused < unused_limit
          && credits_unused + flights.size() < capacity) begin
        drive_rop_credit = 1'b1;
        credits_unused++;
        if (credit_budget > 0) begin
          credit_budget--;
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Serial order check
  // ==========================================================================

  localparam byte LANE_OUTSTANDING = 0;
  localparam byte LANE_ANSWERED    = 1;
  localparam byte LANE_OPTIONAL    = 2;

  class serial_order;

    bit [45:0] lane_word    [$];
    bit [2:0]  lane_op      [$];
    bit [31:0] lane_operand [$];
    bit [31:0] lane_result  [$];
    byte       lane_state   [$];
    bit        lane_may_fail [$];
    int        lane_source  [$];
    longint    lane_sent    [$];
    longint    lane_answered [$];
    int        word_lanes   [bit [45:0]][$];
    longint    steps_left;
    int        word_budget;

    function new();
      steps_left  = 40_000_000;
      word_budget = 2_000_000;
    endfunction

    function int add_lane(input bit [45:0] word, input bit [2:0] op, input bit [31:0] operand,
                          input int source, input longint now);
      int index;
      index = lane_word.size();
      lane_word.push_back(word);
      lane_op.push_back(op);
      lane_operand.push_back(operand);
      lane_result.push_back(32'd0);
      lane_state.push_back(LANE_OUTSTANDING);
      lane_may_fail.push_back(1'b0);
      lane_source.push_back(source);
      lane_sent.push_back(now);
      lane_answered.push_back(-1);
      word_lanes[word].push_back(index);
      return index;
    endfunction

    function void answer(input int index, input bit [31:0] result, input longint now);
      lane_answered[index] = now;
      lane_result[index] = result;
      lane_state[index]  = LANE_ANSWERED;
    endfunction

    function void make_optional(input int index);
      lane_state[index] = LANE_OPTIONAL;
    endfunction

    // Lanes of one word, for a failure report
    function void show(input bit [45:0] word, input int limit);
      int lane;
      foreach (word_lanes[word][k]) begin
        if (k < limit) begin
          lane = word_lanes[word][k];
          $display("  op %0d operand %08h result %08h state %0d: tag %0d beat %0d lane %0d, sent %0d, answered %0d",
                   lane_op[lane], lane_operand[lane], lane_result[lane], lane_state[lane],
                   lane_source[lane] >> 5, (lane_source[lane] >> 3) & 3, lane_source[lane] & 7,
                   lane_sent[lane], lane_answered[lane]);
        end
      end
    endfunction

    // Returns 1 when an order exists, 0 when none does, -1 on search limit
    function int verify(input bit [45:0] word, input bit [31:0] start, input bit [31:0] final_value);
      foreach (word_lanes[word][k]) begin
        if (lane_state[word_lanes[word][k]] != LANE_ANSWERED) begin
          return search(word, start, final_value);
        end
      end
      return trail(word, start, final_value);
    endfunction

    // Union-find over values
    function bit [31:0] root(ref bit [31:0] parent [bit [31:0]], input bit [31:0] value);
      bit [31:0] top;
      bit [31:0] next;
      top = value;
      while (parent[top] != top) begin
        top = parent[top];
      end
      while (parent[value] != top) begin
        next          = parent[value];
        parent[value] = top;
        value         = next;
      end
      return top;
    endfunction

    // With every result known, each lane is an edge from its result to the
    // value it leaves, and a serial order is an Euler trail from the start.
    function int trail(input bit [45:0] word, input bit [31:0] start, input bit [31:0] final_value);
      int        balance [bit [31:0]];
      bit [31:0] parent [bit [31:0]];
      bit [31:0] from;
      bit [31:0] to;
      bit [31:0] value;
      bit [31:0] start_root;
      int        lane;

      balance[start] = 0;
      parent[start]  = start;
      foreach (word_lanes[word][k]) begin
        lane = word_lanes[word][k];
        from = lane_result[lane];
        to   = operate(lane_op[lane], from, lane_operand[lane]);
        if (!balance.exists(from)) begin
          balance[from] = 0;
          parent[from]  = from;
        end
        if (!balance.exists(to)) begin
          balance[to] = 0;
          parent[to]  = to;
        end
        if (from != to) begin
          balance[from] = balance[from] + 1;
          balance[to]   = balance[to] - 1;
          parent[root(parent, from)] = root(parent, to);
        end
      end

      // Degrees
      if (!balance.exists(final_value)) begin
        return 0;
      end
      if (balance.first(value)) begin
        do begin
          if (start != final_value && value == start) begin
            if (balance[value] != 1) return 0;
          end else if (start != final_value && value == final_value) begin
            if (balance[value] != -1) return 0;
          end else if (balance[value] != 0) begin
            return 0;
          end
        end while (balance.next(value));
      end

      // One component
      start_root = root(parent, start);
      if (parent.first(value)) begin
        do begin
          if (root(parent, value) != start_root) return 0;
        end while (parent.next(value));
      end
      return 1;
    endfunction

    // Lanes without a result may or may not have been performed. The lanes
    // of one pass on one word are applied together in lane order, so each
    // such group is one optional step of a bounded depth-first search.
    function int search(input bit [45:0] word, input bit [31:0] start, input bit [31:0] final_value);
      bit [2:0]  op [$];
      bit [31:0] operand [$];
      bit [31:0] result [$];
      int        answered;
      bit [2:0]  unit_op [$];
      int        unit_first [$];
      int        unit_count [$];
      bit [31:0] unit_operand [$];
      longint    unit_sent [$];
      bit        used [];
      int        changing [bit [31:0]][$];
      int        unchanged [bit [31:0]][$];
      int        frame_choice [$];
      int        frame_cursor [$];
      bit [31:0] frame_value [$];
      int        frame_mark [$];
      int        undo [$];
      int        remaining;
      int        depth;
      int        budget;
      bit [31:0] value;
      bit [31:0] next_value;
      int        lane;
      int        size;
      int        cursor;
      int        candidate;
      int        unit;
      bit        found;
      bit        duplicate;
      int        previous;

      // Answered lanes first, then optional groups keyed by transfer cycle
      foreach (word_lanes[word][k]) begin
        lane = word_lanes[word][k];
        if (lane_state[lane] == LANE_ANSWERED) begin
          op.push_back(lane_op[lane]);
          operand.push_back(lane_operand[lane]);
          result.push_back(lane_result[lane]);
        end
      end
      answered = op.size();
      foreach (word_lanes[word][k]) begin
        lane = word_lanes[word][k];
        if (lane_state[lane] != LANE_ANSWERED) begin
          unit = -1;
          foreach (unit_sent[u]) begin
            if (unit_sent[u] == lane_sent[lane]) begin
              unit = u;
            end
          end
          if (unit < 0) begin
            unit_op.push_back(lane_op[lane]);
            unit_first.push_back(unit_operand.size());
            unit_count.push_back(0);
            unit_sent.push_back(lane_sent[lane]);
            unit = unit_op.size() - 1;
          end
          // Lanes arrive in lane order and groups do not interleave on one word
          unit_operand.push_back(lane_operand[lane]);
          unit_count[unit] = unit_count[unit] + 1;
        end
      end

      used      = new[answered + unit_op.size()];
      remaining = answered;
      for (int i = 0; i < answered; i++) begin
        used[i] = 1'b0;
        if (operate(op[i], result[i], operand[i]) == result[i]) begin
          unchanged[result[i]].push_back(i);
        end else begin
          changing[result[i]].push_back(i);
        end
      end
      foreach (unit_op[u]) begin
        used[answered + u] = 1'b0;
      end

      // Depth-first search; lanes that keep the value are taken at once
      budget = word_budget;
      depth  = 0;
      value  = start;
      frame_value.push_back(value);
      frame_cursor.push_back(0);
      frame_choice.push_back(-1);
      frame_mark.push_back(undo.size());
      if (unchanged.exists(value)) begin
        foreach (unchanged[value][k]) begin
          if (!used[unchanged[value][k]]) begin
            used[unchanged[value][k]] = 1'b1;
            undo.push_back(unchanged[value][k]);
            remaining--;
          end
        end
      end

      forever begin
        budget--;
        steps_left--;
        if (budget < 0 || steps_left < 0) begin
          return -1;
        end
        if (remaining == 0 && value == final_value) begin
          return 1;
        end

        // Next candidate of this frame
        found  = 1'b0;
        cursor = frame_cursor[depth];
        size   = changing.exists(value) ? changing[value].size() : 0;
        while (!found && cursor < size + unit_op.size()) begin
          if (cursor < size) begin
            candidate = changing[value][cursor];
            duplicate = 1'b0;
            if (!used[candidate]) begin
              for (int k = 0; k < cursor && k < 64; k++) begin
                previous = changing[value][k];
                if (!used[previous] && op[previous] == op[candidate] && operand[previous] == operand[candidate]) begin
                  duplicate = 1'b1;
                end
              end
            end
            found = !used[candidate] && !duplicate;
            if (found) begin
              next_value = operate(op[candidate], value, operand[candidate]);
            end
          end else begin
            unit      = cursor - size;
            candidate = answered + unit;
            next_value = value;
            for (int k = 0; k < unit_count[unit]; k++) begin
              next_value = operate(unit_op[unit], next_value, unit_operand[unit_first[unit] + k]);
            end
            found = !used[candidate] && next_value != value;
            // Runs of optional groups of one opcode commute, so take them in order
            if (found && depth > 0 && frame_mark[depth] == undo.size()) begin
              previous = frame_choice[depth - 1];
              if (previous >= answered && unit_op[previous - answered] == unit_op[unit] && previous > candidate) begin
                found = 1'b0;
              end
            end
          end
          cursor++;
        end
        frame_cursor[depth] = cursor;

        if (found) begin
          used[candidate] = 1'b1;
          if (candidate < answered) begin
            remaining--;
          end
          frame_choice[depth] = candidate;
          value = next_value;
          depth++;
          frame_value.push_back(value);
          frame_cursor.push_back(0);
          frame_choice.push_back(-1);
          frame_mark.push_back(undo.size());
          if (unchanged.exists(value)) begin
            foreach (unchanged[value][k]) begin
              if (!used[unchanged[value][k]]) begin
                used[unchanged[value][k]] = 1'b1;
                undo.push_back(unchanged[value][k]);
                remaining--;
              end
            end
          end
        end else begin
          // Backtrack
          while (undo.size() > frame_mark[depth]) begin
            used[undo.pop_back()] = 1'b0;
            remaining++;
          end
          if (depth == 0) begin
            return 0;
          end
          void'(frame_value.pop_back());
          void'(frame_cursor.pop_back());
          void'(frame_choice.pop_back());
          void'(frame_mark.pop_back());
          depth--;
          value     = frame_value[depth];
          candidate = frame_choice[depth];
          used[candidate] = 1'b0;
          if (candidate < answered) begin
            remaining++;
          end
          frame_choice[depth] = -1;
        end
      end
    endfunction

  endclass

endpackage
