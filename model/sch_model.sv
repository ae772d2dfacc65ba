// ============================================================================
// sch_model.sv
// Interval-stepped reference model of the slice
// ============================================================================

package sch_model;

  // --------------------------------------------------------------------------
  // Sizes and constants
  // --------------------------------------------------------------------------

  localparam int          MAX_AGGREGATES = 64;
  localparam int          MAX_CLASSES    = 256;
  localparam int          FIFO_ENTRIES   = 16;
  localparam int          OCCUPANCY_MAX  = 1023;
  localparam logic [31:0] BOUND          = 32'h4000_0000;
  localparam logic [31:0] INTERVAL_UNITS = 32'd128;

  localparam logic [1:0] KIND_ENQUEUE  = 2'd0;
  localparam logic [1:0] KIND_HEAD     = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  typedef enum int {
    COMMAND_LEAF_READ,
    COMMAND_LEAF_WRITE,
    COMMAND_AGG_READ,
    COMMAND_AGG_WRITE,
    COMMAND_TIME_WRITE,
    COMMAND_VOID
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int            index;
    logic [31:0]   value;
    logic [31:0]   stage[6];
  } command_t;

  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  class_id;
    logic [13:0] length;
  } event_t;

  typedef struct {
    bit          valid;
    logic [31:0] eligible;
    logic [31:0] deadline;
    logic [31:0] vt;
    logic [23:0] bytes_left;
    logic [31:0] rt_bytes;
    logic [31:0] decisions;
    logic [31:0] bytes;
    logic [15:0] rejected;
    logic [15:0] ignored;
    logic [13:0] head_length;
    logic [13:0] next_length;
    logic [9:0]  occupancy;
    logic [9:0]  backlog;
    bit          generation;
  } leaf_t;

  typedef struct {
    bit          best_valid;
    logic [31:0] best_deadline;
    int          best_leaf;
    bit          next_valid;
    logic [31:0] next_eligible;
    logic [31:0] next_deadline;
    int          next_leaf;
    int          pending;
    bit          refresh;
    int          refresh_since;
    bit          ls_valid;
    logic [31:0] ls_vt;
    int          ls_leaf;
  } summary_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic bit earlier(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic logic [31:0] later_of(input logic [31:0] a, input logic [31:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  function automatic logic [31:0] service_time(input logic [13:0] length, input logic [23:0] slope);
    logic [63:0] product;
    product = 64'(length) * 64'(slope);
    return 32'(product >> 10);
  endfunction

  function automatic int recorded_count(input logic [9:0] occupancy, input logic [9:0] backlog);
    int window;
    int count;
    window = (occupancy < 2) ? int'(occupancy) : 2;
    count  = window - (int'(occupancy) - int'(backlog));
    return (count < 0) ? 0 : count;
  endfunction

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Slice model
  // --------------------------------------------------------------------------

  class slice_model;

    int aggregates;
    int classes;

    // Configuration, kept over a core reset
    logic [23:0] slope1[MAX_CLASSES];
    logic [23:0] slope2[MAX_CLASSES];
    logic [23:0] first_length[MAX_CLASSES];
    logic [23:0] factor[MAX_CLASSES];
    logic [23:0] ls_slope[MAX_CLASSES];
    bit          enable[MAX_CLASSES];
    bit          rt_enable[MAX_CLASSES];
    logic [23:0] ls_slope_copy[MAX_CLASSES];
    bit          rt_enable_copy[MAX_CLASSES];
    bit          configured[MAX_CLASSES];
    logic [23:0] agg_slope[MAX_AGGREGATES];
    bit          agg_configured[MAX_AGGREGATES];

    // Runtime state
    leaf_t       leaf[MAX_CLASSES];
    bit          agg_valid[MAX_AGGREGATES];
    logic [31:0] agg_vt[MAX_AGGREGATES];
    summary_t    summary[MAX_AGGREGATES];

    // Interval sequencer
    bit          running;
    int          cycle;
    int          interval;
    logic [31:0] now;

    // Intake
    event_t      fifo[$];
    int          issued_first;
    int          issued_second;
    event_t      first_op[$];
    event_t      second_op[$];

    // Decision buffer
    logic [31:0] buffer[$];
    bit          decision_made;
    logic [31:0] decision_word;
    int          occupancy_at_start;

    // Status counters
    logic [31:0] evt_count;
    logic [31:0] evt_dropped;
    logic [31:0] dec_count;

    // APB command in flight
    bit          command_waiting;
    bit          command_done;
    command_t    command;
    int          command_interval;
    logic [31:0] stage_result[6];
    logic [31:0] result[10];

    // Status register value when the read in flight was issued
    logic [31:0] status_mark;

    // World that executes the APB command in this interval
    slice_model  forked;

    // Debug trace of one aggregate
    int          trace_aggregate = -1;

    // Statistics
    int          refresh_wait_max;
    int          refresh_slots_max;
    int          refresh_peak;
    int          refresh_slots[MAX_AGGREGATES];
    int          rt_decisions;
    int          ls_decisions;

    function new(int aggregates = MAX_AGGREGATES);
      this.aggregates = aggregates;
      this.classes    = 4 * aggregates;
      foreach (configured[i]) begin
        slope1[i]         = '0;
        slope2[i]         = '0;
        first_length[i]   = '0;
        factor[i]         = '0;
        ls_slope[i]       = '0;
        enable[i]         = 0;
        rt_enable[i]      = 0;
        ls_slope_copy[i]  = '0;
        rt_enable_copy[i] = 0;
        configured[i]     = 0;
      end
      foreach (agg_slope[a]) begin
        agg_slope[a]      = '0;
        agg_configured[a] = 0;
      end
      refresh_wait_max  = 0;
      refresh_slots_max = 0;
      refresh_peak      = 0;
      rt_decisions      = 0;
      ls_decisions      = 0;
      command_waiting   = 0;
      command_done      = 0;
      reset_core();
    endfunction

    function slice_model clone();
      slice_model copy;
      copy = new this;
      copy.fifo      = fifo;
      copy.first_op  = first_op;
      copy.second_op = second_op;
      copy.buffer    = buffer;
      copy.forked    = null;
      return copy;
    endfunction

    // ------------------------------------------------------------------------
    // Reset and start
    // ------------------------------------------------------------------------

    function void reset_core();
      foreach (leaf[i]) begin
        leaf[i] = '{default: 0};
      end
      foreach (agg_valid[a]) begin
        agg_valid[a] = 0;
        agg_vt[a]    = '0;
        summary[a]   = '{default: 0};
      end
      running            = 0;
      cycle              = 0;
      interval           = 0;
      now                = '0;
      fifo.delete();
      first_op.delete();
      second_op.delete();
      issued_first       = 0;
      issued_second      = 0;
      buffer.delete();
      decision_made      = 0;
      decision_word      = '0;
      occupancy_at_start = 0;
      evt_count          = '0;
      evt_dropped        = '0;
      dec_count          = '0;
    endfunction

    // The edge on which the core leaves reset is D0 of interval 0
    function void start();
      running = 1;
      cycle   = 0;
      begin_interval();
    endfunction

    // ------------------------------------------------------------------------
    // Configuration access from the testbench
    // ------------------------------------------------------------------------

    function void configure_leaf(int index, logic [31:0] stage[6]);
      slope1[index]         = stage[0][23:0];
      slope2[index]         = stage[1][23:0];
      first_length[index]   = stage[2][23:0];
      factor[index]         = stage[3][23:0];
      ls_slope[index]       = stage[4][23:0];
      enable[index]         = stage[5][0];
      rt_enable[index]      = stage[5][1];
      ls_slope_copy[index]  = stage[4][23:0];
      rt_enable_copy[index] = stage[5][1];
      configured[index]     = 1;
    endfunction

    function void configure_aggregate(int index, logic [31:0] slope);
      agg_slope[index]      = slope[23:0];
      agg_configured[index] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Derived flags
    // ------------------------------------------------------------------------

    function leaf_t read_leaf(int index);
      leaf_t value;
      if (leaf[index].valid) begin
        value = leaf[index];
      end else begin
        value = '{default: 0};
      end
      return value;
    endfunction

    function bit is_active(int index);
      return leaf[index].valid && (leaf[index].backlog != 0);
    endfunction

    function bit is_selectable(int index);
      return is_active(index) && (recorded_count(leaf[index].occupancy, leaf[index].backlog) >= 1);
    endfunction

    function logic [31:0] segment_time(int index, logic [13:0] length, logic [23:0] bytes_left);
      logic [13:0] first;
      first = (24'(length) < bytes_left) ? length : 14'(bytes_left);
      return service_time(first, slope1[index]) + service_time(length - first, slope2[index]);
    endfunction

    // Least virtual time over active classes of an aggregate, one class skipped
    function bit least_leaf_vt(int aggregate, int skip, output logic [31:0] least);
      bit found;
      found = 0;
      least = '0;
      for (int i = 0; i < 4; i++) begin
        int index;
        index = 4 * aggregate + i;
        if (index != skip && is_active(index)) begin
          if (!found || earlier(leaf[index].vt, least)) begin
            least = leaf[index].vt;
          end
          found = 1;
        end
      end
      return found;
    endfunction

    // ------------------------------------------------------------------------
    // Summaries
    // ------------------------------------------------------------------------

    // Pick of two entries: the right one only when strictly earlier
    function automatic int pick(bit left_valid, logic [31:0] left_key, int left_index,
                                bit right_valid, logic [31:0] right_key, int right_index);
      if (!left_valid && !right_valid) begin
        return -1;
      end
      if (!left_valid) begin
        return right_index;
      end
      if (!right_valid) begin
        return left_index;
      end
      return earlier(right_key, left_key) ? right_index : left_index;
    endfunction

    function int tree_of_four(bit valid[4], logic [31:0] key[4]);
      int low;
      int high;
      low  = pick(valid[0], key[0], 0, valid[1], key[1], 1);
      high = pick(valid[2], key[2], 2, valid[3], key[3], 3);
      return pick(low >= 0, (low >= 0) ? key[low] : '0, low,
                  high >= 0, (high >= 0) ? key[high] : '0, high);
    endfunction

    function void rebuild(int aggregate, logic [31:0] time_next);
      bit          eligible[4];
      bit          waiting[4];
      bit          selectable[4];
      logic [31:0] deadline_key[4];
      logic [31:0] eligible_key[4];
      logic [31:0] vt_key[4];
      int          best;
      int          next;
      int          waiting_count;
      summary_t    value;

      waiting_count = 0;
      for (int i = 0; i < 4; i++) begin
        int    index;
        bit    candidate;
        leaf_t state;
        index           = 4 * aggregate + i;
        state           = read_leaf(index);
        selectable[i]   = is_selectable(index);
        candidate       = selectable[i] && rt_enable_copy[index];
        eligible[i]     = candidate && !earlier(time_next, state.eligible);
        waiting[i]      = candidate && !eligible[i];
        deadline_key[i] = state.deadline;
        eligible_key[i] = state.eligible;
        vt_key[i]       = state.vt;
        if (waiting[i]) begin
          waiting_count++;
        end
      end

      value = '{default: 0};
      best  = tree_of_four(eligible, deadline_key);
      if (best >= 0) begin
        value.best_valid    = 1;
        value.best_deadline = deadline_key[best];
        value.best_leaf     = best;
      end
      next = tree_of_four(waiting, eligible_key);
      if (next >= 0) begin
        value.next_valid    = 1;
        value.next_eligible = eligible_key[next];
        value.next_deadline = deadline_key[next];
        value.next_leaf     = next;
        value.pending       = waiting_count - 1;
      end
      value.ls_leaf  = tree_of_four(selectable, vt_key);
      value.ls_valid = value.ls_leaf >= 0;
      value.ls_vt    = agg_valid[aggregate] ? agg_vt[aggregate] : '0;
      if (!value.ls_valid) begin
        value.ls_leaf = 0;
      end

      if (summary[aggregate].refresh) begin
        int waited;
        waited = interval + 1 - summary[aggregate].refresh_since;
        if (waited > refresh_wait_max) begin
          refresh_wait_max = waited;
        end
        if (refresh_slots[aggregate] > refresh_slots_max) begin
          refresh_slots_max = refresh_slots[aggregate];
        end
      end
      summary[aggregate] = value;
    endfunction

    function void promote(int aggregate, logic [31:0] time_next);
      if (summary[aggregate].next_valid && !earlier(time_next, summary[aggregate].next_eligible)) begin
        if (!summary[aggregate].best_valid || earlier(summary[aggregate].next_deadline, summary[aggregate].best_deadline)) begin
          summary[aggregate].best_valid    = 1;
          summary[aggregate].best_deadline = summary[aggregate].next_deadline;
          summary[aggregate].best_leaf     = summary[aggregate].next_leaf;
        end
        summary[aggregate].next_valid = 0;
        if (summary[aggregate].pending > 0 && !summary[aggregate].refresh) begin
          summary[aggregate].refresh       = 1;
          summary[aggregate].refresh_since = interval + 1;
          refresh_slots[aggregate]         = 0;
        end
      end
    endfunction

    // Binary tree over the aggregate index, lower index on ties
    function int search(bit rt);
      bit          valid[MAX_AGGREGATES];
      logic [31:0] key[MAX_AGGREGATES];
      int          index[MAX_AGGREGATES];
      int          width;
      for (int a = 0; a < MAX_AGGREGATES; a++) begin
        index[a] = a;
        if (a < aggregates) begin
          valid[a] = rt ? summary[a].best_valid : summary[a].ls_valid;
          key[a]   = rt ? summary[a].best_deadline : summary[a].ls_vt;
        end else begin
          valid[a] = 0;
          key[a]   = '0;
        end
      end
      width = MAX_AGGREGATES;
      while (width > 1) begin
        for (int j = 0; j < width / 2; j++) begin
          int chosen;
          chosen = pick(valid[2*j], key[2*j], 2*j, valid[2*j+1], key[2*j+1], 2*j+1);
          if (chosen < 0) begin
            valid[j] = 0;
            key[j]   = '0;
            index[j] = 0;
          end else begin
            valid[j] = 1;
            key[j]   = key[chosen];
            index[j] = index[chosen];
          end
        end
        width = width / 2;
      end
      return valid[0] ? index[0] : -1;
    endfunction

    // ------------------------------------------------------------------------
    // Event operation
    // ------------------------------------------------------------------------

    function void event_operation(event_t events[$], output leaf_t updated, output bit flushed,
                                  output bit agg_activate, output logic [31:0] agg_vt_new);
      int          index;
      int          aggregate;
      leaf_t       state;
      bit          was_active;
      bit          was_selectable;
      bit          backlogged;
      bit          selectable;
      int          count;
      logic [31:0] least;
      bit          least_found;

      index          = events[0].class_id;
      aggregate      = index / 4;
      state          = read_leaf(index);
      was_active     = is_active(index);
      was_selectable = is_selectable(index);
      flushed        = 0;
      agg_activate   = 0;
      agg_vt_new     = '0;

      // Queue bookkeeping
      foreach (events[j]) begin
        case (events[j].kind)
          KIND_ENQUEUE: begin
            if (!enable[index] || state.occupancy == OCCUPANCY_MAX) begin
              state.rejected = saturate_increment(state.rejected);
            end else begin
              count = recorded_count(state.occupancy, state.backlog);
              if (state.occupancy < 2) begin
                if (count == 0) begin
                  state.head_length = events[j].length;
                end else begin
                  state.next_length = events[j].length;
                end
              end
              state.occupancy++;
              state.backlog++;
            end
          end
          KIND_HEAD: begin
            if (state.occupancy <= state.backlog) begin
              state.ignored = saturate_increment(state.ignored);
            end else begin
              count = recorded_count(state.occupancy, state.backlog);
              if (state.occupancy >= 3) begin
                if (count == 0) begin
                  state.head_length = events[j].length;
                end else begin
                  state.next_length = events[j].length;
                end
              end
              state.occupancy--;
            end
          end
          default: begin
            state.occupancy   = '0;
            state.backlog     = '0;
            state.head_length = '0;
            state.next_length = '0;
            state.generation  = !state.generation;
            flushed           = 1;
          end
        endcase
      end

      backlogged = state.backlog != 0;
      count      = recorded_count(state.occupancy, state.backlog);
      selectable = backlogged && count >= 1;

      // Curve update
      if ((!was_active || flushed) && backlogged) begin
        logic [31:0] t;
        t = now;
        if (!leaf[index].valid) begin
          state.eligible   = t;
          state.bytes_left = first_length[index];
          if (selectable) begin
            state.deadline = t + segment_time(index, state.head_length, first_length[index]);
          end
        end else if (earlier(t, state.eligible)) begin
          if (selectable) begin
            state.deadline = later_of(t + segment_time(index, state.head_length, first_length[index]),
                                      state.eligible + segment_time(index, state.head_length, state.bytes_left));
          end
        end else begin
          logic [31:0] elapsed;
          logic [63:0] gained;
          logic [63:0] refill;
          logic [31:0] old_eligible;
          logic [23:0] old_bytes;
          old_eligible = state.eligible;
          old_bytes    = state.bytes_left;
          elapsed      = t - old_eligible;
          if (elapsed > 32'h00FF_FFFF) begin
            elapsed = 32'h00FF_FFFF;
          end
          gained = (64'(elapsed) * 64'(factor[index])) >> 16;
          refill = 64'(old_bytes) + gained;
          state.eligible   = t;
          state.bytes_left = (refill < 64'(first_length[index])) ? 24'(refill) : first_length[index];
          if (selectable) begin
            state.deadline = later_of(t + segment_time(index, state.head_length, first_length[index]),
                                      old_eligible + segment_time(index, state.head_length, old_bytes));
          end
        end

        least_found = least_leaf_vt(aggregate, index, least);
        if (!leaf[index].valid) begin
          state.vt = least_found ? least : '0;
        end else if (least_found && earlier(state.vt, least)) begin
          state.vt = least;
        end

        agg_activate = 1;
        for (int i = 0; i < 4; i++) begin
          if (is_active(4 * aggregate + i)) begin
            agg_activate = 0;
          end
        end
      end else if (!was_selectable && selectable) begin
        state.deadline = state.eligible + segment_time(index, state.head_length, state.bytes_left);
      end

      state.valid = 1;
      updated     = state;
    endfunction

    // ------------------------------------------------------------------------
    // Interval
    // ------------------------------------------------------------------------

    // D0: the first operation takes the oldest event and a second of its class
    function void begin_interval();
      occupancy_at_start = buffer.size();
      first_op.delete();
      issued_first = 0;
      if (fifo.size() > 0) begin
        first_op.push_back(fifo[0]);
        issued_first = 1;
        if (fifo.size() > 1 && fifo[1].class_id == fifo[0].class_id) begin
          first_op.push_back(fifo[1]);
          issued_first = 2;
        end
      end
    endfunction

    // D1: the second operation takes the next event of another class
    function void second_slot();
      second_op.delete();
      issued_second = 0;
      if (fifo.size() > 0) begin
        if (first_op.size() == 0 || fifo[0].class_id != first_op[0].class_id) begin
          second_op.push_back(fifo[0]);
          issued_second = 1;
          if (fifo.size() > 1 && fifo[1].class_id == fifo[0].class_id) begin
            second_op.push_back(fifo[1]);
            issued_second = 2;
          end
        end
      end
    endfunction

    function bit command_can_run();
      return command_waiting && (interval % 4 != 0);
    endfunction

    // Group of interval k, run once both event operations are known
    function void run_group(bit with_command);
      int          rt_aggregate;
      int          ls_aggregate;
      bit          ls_found;
      logic [31:0] vmin_k;
      int          winner;
      bit          link_sharing;
      bit          first_valid;
      bit          second_valid;
      int          first_class;
      int          second_class;
      leaf_t       first_leaf;
      leaf_t       second_leaf;
      bit          first_flush;
      bit          second_flush;
      bit          first_agg;
      bit          second_agg;
      logic [31:0] first_agg_vt;
      logic [31:0] second_agg_vt;
      bit          touched[MAX_AGGREGATES];
      bit          aux_busy;
      bit          time_loaded;
      logic [31:0] time_next;
      leaf_t       decided_leaf;
      logic [31:0] decided_agg_vt;

      foreach (touched[a]) begin
        touched[a] = 0;
      end

      // Searches over the summaries of S(k)
      rt_aggregate = search(1);
      ls_aggregate = search(0);
      ls_found     = ls_aggregate >= 0;
      vmin_k       = ls_found ? summary[ls_aggregate].ls_vt : '0;

      winner       = -1;
      link_sharing = 0;
      if (occupancy_at_start <= 1) begin
        if (rt_aggregate >= 0) begin
          winner = 4 * rt_aggregate + summary[rt_aggregate].best_leaf;
        end else if (ls_found) begin
          winner       = 4 * ls_aggregate + summary[ls_aggregate].ls_leaf;
          link_sharing = 1;
        end
      end

      // Event operations from S(k)
      first_valid  = first_op.size() > 0;
      second_valid = second_op.size() > 0;
      first_class  = first_valid ? int'(first_op[0].class_id) : -1;
      second_class = second_valid ? int'(second_op[0].class_id) : -1;
      first_flush  = 0;
      second_flush = 0;
      first_agg    = 0;
      second_agg   = 0;
      if (first_valid) begin
        event_operation(first_op, first_leaf, first_flush, first_agg, first_agg_vt);
      end
      if (second_valid) begin
        event_operation(second_op, second_leaf, second_flush, second_agg, second_agg_vt);
      end
      if ((winner >= 0) && ((winner == first_class && first_flush) || (winner == second_class && second_flush))) begin
        winner = -1;
      end

      // Aggregate activation raises the aggregate vt to vmin_k
      if (first_agg) begin
        first_agg_vt = activated_agg_vt(first_class / 4, ls_found, vmin_k);
      end
      if (second_agg) begin
        second_agg_vt = activated_agg_vt(second_class / 4, ls_found, vmin_k);
      end

      // Decision from S(k), with queue fields after the events
      decision_made = 0;
      if (winner >= 0) begin
        decide(winner, link_sharing, first_class, first_leaf, second_class, second_leaf, decided_leaf, decided_agg_vt);
      end

      // AUX reads S(k) and writes fields that no other operation owns
      aux_busy = aux_operation(with_command, first_class, second_class, winner, ls_found, vmin_k,
                               touched, time_loaded, time_next);

      // Writes in slot order over the newest copy
      if (first_valid) begin
        leaf[first_class] = first_leaf;
        if (first_agg) begin
          agg_valid[first_class / 4] = 1;
          agg_vt[first_class / 4]    = first_agg_vt;
        end
        touched[first_class / 4] = 1;
      end
      if (second_valid) begin
        leaf[second_class] = second_leaf;
        if (second_agg) begin
          agg_valid[second_class / 4] = 1;
          agg_vt[second_class / 4]    = second_agg_vt;
        end
        touched[second_class / 4] = 1;
      end
      if (winner >= 0) begin
        leaf_t merged;
        merged             = leaf[winner];
        merged.valid       = 1;
        merged.eligible    = decided_leaf.eligible;
        merged.deadline    = decided_leaf.deadline;
        merged.bytes_left  = decided_leaf.bytes_left;
        merged.rt_bytes    = decided_leaf.rt_bytes;
        merged.vt          = decided_leaf.vt;
        merged.backlog     = decided_leaf.backlog;
        merged.head_length = decided_leaf.head_length;
        merged.next_length = decided_leaf.next_length;
        merged.decisions   = decided_leaf.decisions;
        merged.bytes       = decided_leaf.bytes;
        leaf[winner]       = merged;
        agg_vt[winner / 4] = decided_agg_vt;
        touched[winner / 4] = 1;
      end

      // Summaries for the next interval
      if (!time_loaded) begin
        time_next = now + INTERVAL_UNITS;
      end
      for (int a = 0; a < aggregates; a++) begin
        if (summary[a].refresh && !aux_busy && interval % 4 != 0) begin
          refresh_slots[a]++;
        end
      end
      for (int a = 0; a < aggregates; a++) begin
        if (touched[a]) begin
          rebuild(a, time_next);
        end else begin
          promote(a, time_next);
        end
      end
      begin
        int flagged;
        flagged = 0;
        for (int a = 0; a < aggregates; a++) begin
          if (summary[a].refresh) begin
            flagged++;
          end
        end
        if (flagged > refresh_peak) begin
          refresh_peak = flagged;
        end
      end
      if (trace_aggregate >= 0 && (touched[trace_aggregate] || winner / 4 == trace_aggregate)) begin
        $display("model k=%0d now=0x%08h cmd=%b evt1=%0d evt2=%0d winner=%0d ls=%b aux_busy=%b | best %b leaf %0d d %08h next %b leaf %0d e %08h pending %0d refresh %b | e3 %08h d3 %08h",
                 interval, now, with_command, first_class, second_class, winner, link_sharing, aux_busy,
                 summary[trace_aggregate].best_valid, summary[trace_aggregate].best_leaf, summary[trace_aggregate].best_deadline,
                 summary[trace_aggregate].next_valid, summary[trace_aggregate].next_leaf, summary[trace_aggregate].next_eligible,
                 summary[trace_aggregate].pending, summary[trace_aggregate].refresh,
                 leaf[4 * trace_aggregate + 3].eligible, leaf[4 * trace_aggregate + 3].deadline);
      end
      now      = time_next;
      interval = interval + 1;
    endfunction

    function logic [31:0] activated_agg_vt(int aggregate, bit found, logic [31:0] least);
      if (!agg_valid[aggregate]) begin
        return found ? least : '0;
      end
      if (found && earlier(agg_vt[aggregate], least)) begin
        return least;
      end
      return agg_vt[aggregate];
    endfunction

    // Decision update of the winner
    function void decide(int winner, bit link_sharing, int first_class, leaf_t first_leaf,
                         int second_class, leaf_t second_leaf,
                         output leaf_t updated, output logic [31:0] agg_vt_new);
      leaf_t       decided;
      leaf_t       queue;
      int          aggregate;
      int          count;
      logic [13:0] head;

      aggregate = winner / 4;
      decided   = read_leaf(winner);
      queue     = decided;
      if (winner == first_class) begin
        queue = first_leaf;
      end else if (winner == second_class) begin
        queue = second_leaf;
      end
      count   = recorded_count(queue.occupancy, queue.backlog);
      head    = queue.head_length;
      updated = decided;
      if (!link_sharing) begin
        updated.eligible   = decided.deadline;
        updated.bytes_left = decided.bytes_left - ((24'(head) < decided.bytes_left) ? 24'(head) : decided.bytes_left);
        updated.rt_bytes   = decided.rt_bytes + 32'(head);
      end
      updated.vt          = decided.vt + service_time(head, ls_slope_copy[winner]);
      agg_vt_new          = (agg_valid[aggregate] ? agg_vt[aggregate] : '0) + service_time(head, agg_slope[aggregate]);
      updated.backlog     = queue.backlog - 1;
      updated.head_length = queue.next_length;
      updated.next_length = '0;
      if (count == 2) begin
        updated.deadline = updated.eligible + segment_time(winner, queue.next_length, updated.bytes_left);
      end
      updated.decisions = decided.decisions + 1;
      updated.bytes     = decided.bytes + 32'(head);

      decision_word = {8'd0, queue.generation, link_sharing, 8'(winner), head};
      decision_made = 1;
      dec_count     = dec_count + 1;
      if (link_sharing) begin
        ls_decisions++;
      end else begin
        rt_decisions++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // AUX slot: sweep, command or refresh
    // ------------------------------------------------------------------------

    // Returns 1 when the slot was taken by the sweep or a command
    function bit aux_operation(bit with_command, int first_class, int second_class, int winner,
                               bit ls_found, logic [31:0] vmin_k, ref bit touched[MAX_AGGREGATES],
                               output bit time_loaded, output logic [31:0] time_next);
      time_loaded = 0;
      time_next   = '0;

      if (interval % 4 == 0) begin
        sweep((interval / 4) % aggregates, first_class, second_class, winner, ls_found, vmin_k);
        touched[(interval / 4) % aggregates] = 1;
        return 1;
      end

      if (with_command) begin
        command_waiting  = 0;
        command_done     = 1;
        command_interval = interval;
        case (command.kind)
          COMMAND_LEAF_READ: begin
            leaf_read(command.index);
            touched[command.index / 4] = 1;
          end
          COMMAND_LEAF_WRITE: begin
            configure_leaf(command.index, command.stage);
            touched[command.index / 4] = 1;
          end
          COMMAND_AGG_READ: begin
            stage_result[4] = {8'd0, agg_slope[command.index]};
            result[0]       = agg_valid[command.index] ? agg_vt[command.index] : '0;
            result[1]       = {31'd0, agg_valid[command.index]};
            for (int r = 2; r < 10; r++) begin
              result[r] = '0;
            end
            touched[command.index] = 1;
          end
          COMMAND_AGG_WRITE: begin
            configure_aggregate(command.index, command.stage[4]);
            touched[command.index] = 1;
          end
          COMMAND_TIME_WRITE: begin
            time_loaded = 1;
            time_next   = command.value;
          end
          default: begin
          end
        endcase
        return 1;
      end

      for (int a = 0; a < aggregates; a++) begin
        if (summary[a].refresh) begin
          touched[a] = 1;
          break;
        end
      end
      return 0;
    endfunction

    function void leaf_read(int index);
      leaf_t state;
      state           = read_leaf(index);
      stage_result[0] = {8'd0, slope1[index]};
      stage_result[1] = {8'd0, slope2[index]};
      stage_result[2] = {8'd0, first_length[index]};
      stage_result[3] = {8'd0, factor[index]};
      stage_result[4] = {8'd0, ls_slope[index]};
      stage_result[5] = {30'd0, rt_enable[index], enable[index]};
      result[0] = state.eligible;
      result[1] = state.deadline;
      result[2] = state.vt;
      result[3] = {9'd0, is_selectable(index), state.valid, state.generation, state.backlog, state.occupancy};
      result[4] = {4'd0, state.next_length, state.head_length};
      result[5] = {8'd0, state.bytes_left};
      result[6] = state.rt_bytes;
      result[7] = state.decisions;
      result[8] = state.bytes;
      result[9] = {state.ignored, state.rejected};
    endfunction

    function void sweep(int aggregate, int first_class, int second_class, int winner,
                        bit ls_found, logic [31:0] vmin_k);
      logic [31:0] t;
      logic [31:0] least;
      bit          least_found;
      bit          aggregate_busy;

      t              = now;
      least_found    = least_leaf_vt(aggregate, -1, least);
      aggregate_busy = (first_class >= 0 && first_class / 4 == aggregate) ||
                       (second_class >= 0 && second_class / 4 == aggregate) ||
                       (winner >= 0 && winner / 4 == aggregate);

      for (int i = 0; i < 4; i++) begin
        int index;
        index = 4 * aggregate + i;
        if (leaf[index].valid && index != first_class && index != second_class && index != winner) begin
          if ($signed(t - leaf[index].eligible) > $signed(BOUND)) begin
            leaf[index].eligible = t - BOUND;
          end
          if ($signed(t - leaf[index].deadline) > $signed(BOUND)) begin
            leaf[index].deadline = t - BOUND;
          end
          if (least_found) begin
            if ($signed(least - leaf[index].vt) > $signed(BOUND)) begin
              leaf[index].vt = least - BOUND;
            end else if ($signed(leaf[index].vt - least) > $signed(BOUND)) begin
              leaf[index].vt = least + BOUND;
            end
          end
        end
      end

      if (agg_valid[aggregate] && ls_found && !aggregate_busy) begin
        if ($signed(vmin_k - agg_vt[aggregate]) > $signed(BOUND)) begin
          agg_vt[aggregate] = vmin_k - BOUND;
        end else if ($signed(agg_vt[aggregate] - vmin_k) > $signed(BOUND)) begin
          agg_vt[aggregate] = vmin_k + BOUND;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Clock edges
    // ------------------------------------------------------------------------

    // Predicted port values for the cycle after the last processed edge
    function bit evt_ready();
      return running && (fifo.size() < FIFO_ENTRIES);
    endfunction

    function bit dec_valid();
      return running && (buffer.size() > 0);
    endfunction

    function logic [31:0] dec_data();
      return (buffer.size() > 0) ? buffer[0] : '0;
    endfunction

    function bit accepts(logic [31:0] word);
      return (word[23:22] != KIND_RESERVED) && (int'(word[21:14]) < classes);
    endfunction

    // One rising edge of clk_core while the core runs. A second world is
    // left in forked when an APB command may execute in this interval.
    function void clock_edge(bit taken, bit accepted, logic [31:0] word);
      int phase;

      forked = null;
      cycle  = cycle + 1;
      phase = cycle % 8;

      if (taken && buffer.size() > 0) begin
        void'(buffer.pop_front());
      end

      // Events leave the FIFO at the end of their issue cycle
      if (phase == 1) begin
        repeat (issued_first) begin
          void'(fifo.pop_front());
        end
        issued_first = 0;
      end
      if (phase == 2) begin
        repeat (issued_second) begin
          void'(fifo.pop_front());
        end
        issued_second = 0;
      end

      if (accepted) begin
        event_t entry;
        evt_count = evt_count + 1;
        if (accepts(word)) begin
          entry.kind     = word[23:22];
          entry.class_id = word[21:14];
          entry.length   = word[13:0];
          fifo.push_back(entry);
        end else begin
          evt_dropped = evt_dropped + 1;
        end
      end

      case (phase)
        0: begin
          begin_interval();
        end
        1: begin
          second_slot();
          if (command_can_run()) begin
            forked = clone();
            forked.run_group(1);
          end
          run_group(0);
        end
        5: begin
          if (decision_made) begin
            buffer.push_back(decision_word);
            decision_made = 0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // World comparison
    // ------------------------------------------------------------------------

    function bit same_as(slice_model other);
      if (now != other.now || interval != other.interval || cycle != other.cycle) return 0;
      if (command_waiting != other.command_waiting || command_done != other.command_done) return 0;
      for (int r = 0; r < 10; r++) begin
        if (result[r] != other.result[r]) return 0;
      end
      for (int r = 0; r < 6; r++) begin
        if (stage_result[r] != other.stage_result[r]) return 0;
      end
      if (decision_made != other.decision_made || decision_word != other.decision_word) return 0;
      if (buffer.size() != other.buffer.size() || dec_count != other.dec_count) return 0;
      foreach (buffer[j]) begin
        if (buffer[j] != other.buffer[j]) return 0;
      end
      for (int i = 0; i < MAX_CLASSES; i++) begin
        if (!same_leaf(leaf[i], other.leaf[i])) return 0;
        if (slope1[i] != other.slope1[i] || slope2[i] != other.slope2[i]) return 0;
        if (first_length[i] != other.first_length[i] || factor[i] != other.factor[i]) return 0;
        if (ls_slope[i] != other.ls_slope[i] || ls_slope_copy[i] != other.ls_slope_copy[i]) return 0;
        if (enable[i] != other.enable[i] || rt_enable_copy[i] != other.rt_enable_copy[i]) return 0;
      end
      for (int a = 0; a < MAX_AGGREGATES; a++) begin
        if (agg_valid[a] != other.agg_valid[a] || agg_vt[a] != other.agg_vt[a]) return 0;
        if (agg_slope[a] != other.agg_slope[a]) return 0;
        if (!same_summary(summary[a], other.summary[a])) return 0;
      end
      return 1;
    endfunction

    function bit same_leaf(leaf_t x, leaf_t y);
      return x.valid == y.valid && x.eligible == y.eligible && x.deadline == y.deadline &&
             x.vt == y.vt && x.bytes_left == y.bytes_left && x.rt_bytes == y.rt_bytes &&
             x.decisions == y.decisions && x.bytes == y.bytes && x.rejected == y.rejected &&
             x.ignored == y.ignored && x.head_length == y.head_length && x.next_length == y.next_length &&
             x.occupancy == y.occupancy && x.backlog == y.backlog && x.generation == y.generation;
    endfunction

    function bit same_summary(summary_t x, summary_t y);
      return x.best_valid == y.best_valid && x.best_deadline == y.best_deadline && x.best_leaf == y.best_leaf &&
             x.next_valid == y.next_valid && x.next_eligible == y.next_eligible &&
             x.next_deadline == y.next_deadline && x.next_leaf == y.next_leaf &&
             x.pending == y.pending && x.refresh == y.refresh && x.ls_valid == y.ls_valid &&
             x.ls_vt == y.ls_vt && x.ls_leaf == y.ls_leaf;
    endfunction

  endclass

endpackage
