module qsch_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import qsch_tb_pkg::*;

  logic        clk_core = '0;
  logic        clk_ref = '0;
  logic        rst_core_n = 1'b1;
  logic        rst_ref_n = 1'b1;
  logic        ingress_valid = '0;
  logic        ingress_ready;
  logic [63:0] ingress_data = '0;
  logic        dispatch_valid;
  logic        dispatch_ready = '0;
  logic [47:0] dispatch_data;
  logic        scan_en = '0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  qsch_top dut (
    .clk_core       (clk_core),
    .clk_ref        (clk_ref),
    .rst_core_n     (rst_core_n),
    .rst_ref_n      (rst_ref_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_data   (ingress_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // landing windows, in cycles with dispatch_ready high
  localparam longint UPDATE_WINDOW = 600;
  localparam longint OWNER_WINDOW = WRITE_LAND_CYCLES + 100;
  localparam longint PARAM_WINDOW = 4000;
  localparam longint RATE_WINDOW = WRITE_LAND_CYCLES + 100;
  localparam longint ENABLE_WINDOW = WRITE_LAND_CYCLES + 100;

  // metering time slack, in ticks
  localparam longint METER_SLACK = 32;

  string test_name = "";
  int unsigned seed = '0;
  real core_period_ns = 0.0;
  real ref_period_ns = 0.0;
  int errors = '0;
  longint watchdog_limit = '0;
  longint watchdog_base = '0;

  // run control
  longint cycle = '0;
  longint ticks = '0;
  longint ready_cycles = '0;
  realtime last_core_edge = 0.0;

  // clocks
  // Every delay is a whole number of picoseconds, so that every simulator puts the edges at the same times. Core
  // edges fall on even and time-base edges on odd picoseconds, so the two clocks never share a time step.
  function automatic longint even_ps(real ns);
    return 2 * longint'(ns * 500.0);
  endfunction

  initial begin
    clk_core = 1'b0;
    #1000;
    forever begin
      #(even_ps(core_period_ns * 0.5));
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ref = 1'b0;
    #371;
    forever begin
      #(even_ps(ref_period_ns * 0.5));
      clk_ref = ~clk_ref;
    end
  end

  // core cycle of each clk_ref edge since the last time-base release
  bit      ref_edges_on = '0;
  longint  ref_edge_cycles[$];

  always @(posedge clk_ref) begin
    ticks = ticks + 1;
    if (ref_edges_on)
      ref_edge_cycles.push_back(cycle);
  end

  // ingress driver
  logic [63:0] beat_fifo[$];
  bit beat_offered = '0;
  bit beat_taken_flag = '0;
  bit ingress_pause = '0;
  int ingress_drop_percent = '0;
  longint beats_taken = '0;
  longint beats_pushed = '0;
  longint beats_done = '0;
  int     q_unsent[NUM_QUEUES] = '{default: 0};
  bit     q_urgent[NUM_QUEUES] = '{default: 0};

  always @(negedge clk_core) begin
    if (beat_taken_flag) begin
      beat_taken_flag = 1'b0;
      beat_offered = 1'b0;
    end
    if (!beat_offered && !ingress_pause && beat_fifo.size() > 0) begin
      ingress_data = beat_fifo.pop_front();
      beat_offered = 1'b1;
    end
    if (beat_offered && ingress_drop_percent > 0 && $urandom_range(99) < ingress_drop_percent)
      ingress_valid = 1'b0;
    else
      ingress_valid = beat_offered;
  end

  // dispatch ready driver
  int ready_mode = '0;
  int ready_percent = '0;

  always @(negedge clk_core) begin
    case (ready_mode)
      0: dispatch_ready = 1'b1;
      1: dispatch_ready = ($urandom_range(99) < ready_percent);
      default: dispatch_ready = 1'b0;
    endcase
  end

  // queue model
  int      q_lengths[NUM_QUEUES][$];
  longint  q_length_times[NUM_QUEUES][$];
  int      q_optional[NUM_QUEUES] = '{default: 0};
  longint  q_first_update[NUM_QUEUES] = '{default: 0};
  int      q_backlog[NUM_QUEUES] = '{default: 0};
  int      q_length_low[NUM_QUEUES] = '{default: 0};
  int      q_length_high[NUM_QUEUES] = '{default: 0};
  bit [6:0] q_ops_code[NUM_QUEUES] = '{default: 0};
  bit [6:0] q_byte_code[NUM_QUEUES] = '{default: 0};
  int      q_group_history[NUM_QUEUES][$];
  longint  q_group_times[NUM_QUEUES][$];
  longint  q_update_tick[NUM_QUEUES] = '{default: 0};
  longint  q_record_tick[NUM_QUEUES] = '{default: 0};
  longint  q_record_cycle[NUM_QUEUES] = '{default: 0};
  bit      q_window[NUM_QUEUES] = '{default: 0};
  longint  q_window_after[NUM_QUEUES] = '{default: 0};
  longint  q_byte_sum[NUM_QUEUES] = '{default: 0};
  longint  q_byte_start[NUM_QUEUES] = '{default: 0};
  longint  q_ops_sum[NUM_QUEUES] = '{default: 0};
  longint  q_ops_start[NUM_QUEUES] = '{default: 0};
  int      pending_total = '0;
  bit      manager_on = '0;

  // group and slice model
  int      owner_history[NUM_SLICES * NUM_GROUPS][$];
  longint  owner_times[NUM_SLICES * NUM_GROUPS][$];
  int      group_quantum[NUM_SLICES * NUM_GROUPS] = '{default: 0};
  bit      group_used[NUM_SLICES * NUM_GROUPS] = '{default: 0};
  bit      slice_enabled[NUM_SLICES] = '{default: 0};
  longint  slice_enable_time[NUM_SLICES] = '{default: 0};
  bit      slice_refused[NUM_SLICES] = '{default: 0};

  // tenant model
  bit [6:0] t_ops_code[NUM_TENANTS] = '{default: 0};
  bit [6:0] t_byte_code[NUM_TENANTS] = '{default: 0};
  bit [31:0] t_rate_word[NUM_TENANTS] = '{default: 0};
  int      t_max_length[NUM_TENANTS] = '{default: 0};
  bit      t_window[NUM_TENANTS] = '{default: 0};
  longint  t_window_after[NUM_TENANTS] = '{default: 0};
  longint  t_byte_sum[NUM_TENANTS] = '{default: 0};
  longint  t_byte_start[NUM_TENANTS] = '{default: 0};
  longint  t_ops_sum[NUM_TENANTS] = '{default: 0};
  longint  t_ops_start[NUM_TENANTS] = '{default: 0};
  longint  t_rate_tick[NUM_TENANTS] = '{default: 0};

  // statistics
  longint  rec_total = '0;
  longint  rec_slice[NUM_SLICES] = '{default: 0};
  longint  rec_tenant[NUM_TENANTS] = '{default: 0};
  longint  rec_tenant_units[NUM_TENANTS] = '{default: 0};
  longint  rec_queue[NUM_QUEUES] = '{default: 0};
  int      rec_queue_length[NUM_QUEUES] = '{default: 0};
  longint  rec_group[NUM_SLICES * NUM_GROUPS] = '{default: 0};
  longint  last_tenant_cycle[NUM_TENANTS] = '{default: 0};
  longint  max_tenant_gap[NUM_TENANTS] = '{default: 0};
  int      last_record_queue = '0;
  int      last_record_tenant = '0;
  int      last_record_group = '0;
  longint  last_record_cycle = '0;
  int      trace_tenant = '0;
  int      trace_groups[$];
  int      trace_queue = '0;
  longint  trace_ticks[$];

  // ready-list order of watched queues, by group
  int      order_group[NUM_QUEUES] = '{default: -1};
  int      order_expected[NUM_SLICES * NUM_GROUPS][$];
  longint  order_checked = '0;

  // reads
  longint  read_next_seq = '0;
  longint  read_order[$];
  longint  read_tag_seq[256] = '{default: 0};
  bit [31:0] read_data[longint];
  longint  read_issue_tick[longint];
  longint  read_done_tick[longint];
  longint  read_done_cycle[longint];
  longint  responses_total = '0;
  bit      read_take_trace = '0;
  longint  read_take_waits[$];

  // ingress stalls
  longint  ingress_low_cycles = '0;
  longint  ingress_wait_cycles = '0;

  // records of one slice in order
  int      trace_slice = '0;
  longint  trace_record_cycles[$];
  int      trace_record_tenants[$];

  // tenant waits, as units served to other tenants between two records of a watched tenant in one slice
  int      wait_list[$];
  int      wait_queues[NUM_SLICES][NUM_TENANTS][$];
  bit      wait_open[NUM_SLICES][NUM_TENANTS];
  bit      wait_seen[NUM_SLICES][NUM_TENANTS][NUM_TENANTS];
  longint  wait_units[NUM_SLICES][NUM_TENANTS];
  longint  wait_bound[NUM_SLICES][NUM_TENANTS];
  longint  wait_start[NUM_SLICES][NUM_TENANTS];
  longint  wait_gaps = '0;
  real     wait_worst_share = 0.0;
  longint  wait_worst_units = '0;
  longint  wait_worst_bound = '0;
  int      wait_worst_tenant = '0;
  int      wait_worst_slice = '0;
  longint  wait_longest_cycles = '0;

  // reset bookkeeping
  bit      core_in_reset = '0;
  int      edges_since_core_assert = '0;
  bit      ignore_records = '0;
  bit      dispatch_held = '0;
  logic [47:0] dispatch_held_data = '0;
  bit      init_expected = '0;
  longint  core_release_cycle = '0;

  class bench_tasks;

    function automatic void fail(string what);
      errors++;
      $error("BENCH FAIL %s %s", test_name, what);
    endfunction

    // Runs that don't measure the time base shorten ticks to 2.51 core periods, and test=metering, which waits past
    // 2^16 ticks, to 1.51. That still puts Gray steps more than a core period apart and a scrub sweep (32,768 cycles)
    // within 2^15 ticks.
    function automatic real ref_period_for(string name);
      if (name == "workload" || name == "ref_reset" || name == "both_resets")
        return 10.0;
      if (name == "metering")
        return core_period_ns * 1.51;
      return core_period_ns * 2.51;
    endfunction

    function automatic longint ticks_for_cycles(longint cycles);
      return longint'($ceil(real'(cycles) * core_period_ns / ref_period_ns));
    endfunction

    function automatic longint cycles_for_ticks(longint count);
      return longint'($ceil(real'(count) * ref_period_ns / core_period_ns));
    endfunction

    // updates beyond the optional ones, which an earlier record may have taken
    function automatic bit pending(int queue);
      return q_lengths[queue].size() > q_optional[queue];
    endfunction

    function automatic int queue_group(int queue);
      return q_group_history[queue][q_group_history[queue].size() - 1];
    endfunction

    function automatic int group_owner(int slice, int group);
      int index;
      index = slice * NUM_GROUPS + group;
      return owner_history[index][owner_history[index].size() - 1];
    endfunction

    function automatic void stats_clear();
      rec_total = 0;
      foreach (rec_slice[s])
        rec_slice[s] = 0;
      foreach (rec_tenant[t]) begin
        rec_tenant[t] = 0;
        rec_tenant_units[t] = 0;
        last_tenant_cycle[t] = cycle;
        max_tenant_gap[t] = 0;
      end
      foreach (rec_queue[q])
        rec_queue[q] = 0;
      foreach (rec_group[g])
        rec_group[g] = 0;
    endfunction

    function automatic void model_reset();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        q_lengths[q] = {};
        q_length_times[q] = {};
        q_optional[q] = 0;
        q_backlog[q] = 0;
        q_length_low[q] = 1;
        q_length_high[q] = 1;
        q_ops_code[q] = 0;
        q_byte_code[q] = 0;
        q_group_history[q] = '{0};
        q_group_times[q] = '{ready_cycles};
        q_window[q] = 0;
        q_window_after[q] = 0;
        q_urgent[q] = 0;
      end
      for (int g = 0; g < NUM_SLICES * NUM_GROUPS; g++) begin
        owner_history[g] = '{0};
        owner_times[g] = '{ready_cycles};
        group_quantum[g] = GROUP_QUANTUM_MIN;
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        slice_enabled[s] = 1'b1;
        slice_enable_time[s] = ready_cycles;
        slice_refused[s] = 1'b0;
      end
      for (int t = 0; t < NUM_TENANTS; t++) begin
        t_ops_code[t] = 0;
        t_byte_code[t] = 0;
        t_rate_word[t] = TENANT_RATE_RESET;
        t_max_length[t] = 0;
        t_window[t] = 0;
        t_window_after[t] = 0;
      end
      pending_total = 0;
      read_order.delete();
    endfunction

    // ingress beats as taken
    function automatic void model_update(int queue, int length);
      int lengths[$];
      longint times[$];
      lengths = q_lengths[queue];
      times = q_length_times[queue];
      if (lengths.size() == 0)
        q_first_update[queue] = ready_cycles;
      if (!pending(queue)) begin
        q_update_tick[queue] = ticks;
        pending_total++;
      end
      lengths.push_back(length);
      times.push_back(ready_cycles);
      if (lengths.size() > 64) begin
        void'(lengths.pop_front());
        void'(times.pop_front());
        if (q_optional[queue] > 0)
          q_optional[queue]--;
      end
      q_lengths[queue] = lengths;
      q_length_times[queue] = times;
    endfunction

    function automatic void push_group(int queue, int group);
      int groups[$];
      longint times[$];
      groups = q_group_history[queue];
      times = q_group_times[queue];
      groups.push_back(group);
      times.push_back(ready_cycles);
      if (groups.size() > 8) begin
        void'(groups.pop_front());
        void'(times.pop_front());
      end
      q_group_history[queue] = groups;
      q_group_times[queue] = times;
    endfunction

    function automatic void push_owner(int index, int owner);
      int owners[$];
      longint times[$];
      owners = owner_history[index];
      times = owner_times[index];
      owners.push_back(owner);
      times.push_back(ready_cycles);
      if (owners.size() > 8) begin
        void'(owners.pop_front());
        void'(times.pop_front());
      end
      owner_history[index] = owners;
      owner_times[index] = times;
    endfunction

    function automatic void model_write(bit [19:0] address, bit [31:0] data);
      int slice;
      int offset;
      int queue;
      int group;
      int tenant;
      if (address[19:16] == 4'h1) begin
        if (address[15:10] == 0 && address[1:0] == TENANT_RATE) begin
          tenant = int'(address[9:2]);
          t_rate_word[tenant] = tenant_rate_readback(data);
          t_ops_code[tenant] = data[6:0];
          t_byte_code[tenant] = data[13:7];
          t_window[tenant] = 1'b0;
          t_window_after[tenant] = ready_cycles + RATE_WINDOW;
          t_rate_tick[tenant] = ticks;
        end
        return;
      end
      if (address[19:16] < 4'h4 || address[19:16] > 4'h7)
        return;
      slice = int'(address[19:16]) - 4;
      offset = int'(address[15:0]);
      if (offset < SLICE_QUEUES) begin
        queue = slice * SLICE_QUEUES + offset;
        group = int'(data[20:14]);
        if (group >= NUM_GROUPS) begin
          slice_refused[slice] = 1'b1;
          return;
        end
        if (data[6:0] != q_ops_code[queue] || data[13:7] != q_byte_code[queue]) begin
          q_window[queue] = 1'b0;
          q_window_after[queue] = ready_cycles + RATE_WINDOW;
        end
        q_ops_code[queue] = data[6:0];
        q_byte_code[queue] = data[13:7];
        if (group != queue_group(queue))
          push_group(queue, group);
      end else if (offset >= 16'h1000 && offset < 16'h1000 + 2 * NUM_GROUPS && offset[0] == 1'b0) begin
        group = (offset - 16'h1000) / 2;
        if (int'(data[7:0]) != group_owner(slice, group))
          push_owner(slice * NUM_GROUPS + group, int'(data[7:0]));
        group_quantum[slice * NUM_GROUPS + group] = group_quantum_clamp(int'(data[19:8]));
      end else if (offset == 16'h2000) begin
        if (slice_enabled[slice] != data[0])
          slice_enable_time[slice] = ready_cycles;
        slice_enabled[slice] = data[0];
      end else if (offset == 16'h2001) begin
        if (data[1])
          slice_refused[slice] = 1'b0;
      end
    endfunction

    function automatic void beat_taken(logic [63:0] beat);
      beats_taken++;
      case (beat[63:60])
        OP_UPDATE: begin
          if (q_unsent[beat[43:32]] > 0)
            q_unsent[beat[43:32]]--;
          if (order_group[beat[43:32]] >= 0 && !pending(int'(beat[43:32])))
            order_append(int'(beat[43:32]));
          model_update(int'(beat[43:32]), int'(beat[10:0]));
        end
        OP_WRITE: model_write(beat[51:32], beat[31:0]);
        OP_READ: begin
          read_order.push_back(read_tag_seq[beat[7:0]]);
          if (read_take_trace)
            read_take_waits.push_back(ingress_wait_cycles);
        end
        default: ;
      endcase
    endfunction

    // rate window step, returns 1 when the charge breaks the bound
    function automatic bit window_step(ref longint sum, ref longint start, input longint charge, input longint rate,
                                       input longint depth, input longint allowance, input longint tick);
      longint here;
      here = sum - rate * tick;
      if (here < start)
        start = here;
      sum = sum + charge;
      return (sum - rate * tick) > (depth + allowance + rate * METER_SLACK + start);
    endfunction

    function automatic bit owner_allowed(int slice, int group, int tenant, longint from_time);
      int index;
      index = slice * NUM_GROUPS + group;
      for (int i = owner_history[index].size() - 1; i >= 0; i--) begin
        if (owner_history[index][i] == tenant)
          return 1'b1;
        if (owner_times[index][i] <= from_time)
          break;
      end
      return 1'b0;
    endfunction

    function automatic bit tenant_allowed(int queue, int tenant);
      int slice;
      longint group_from;
      slice = queue / SLICE_QUEUES;
      group_from = q_first_update[queue] - PARAM_WINDOW;
      for (int i = q_group_history[queue].size() - 1; i >= 0; i--) begin
        if (owner_allowed(slice, q_group_history[queue][i], tenant, ready_cycles - OWNER_WINDOW))
          return 1'b1;
        if (q_group_times[queue][i] <= group_from)
          break;
      end
      return 1'b0;
    endfunction

    // ahead of the queued beats, for queues whose timing is checked under full load
    function automatic void send_urgent(logic [63:0] beat);
      beat_fifo.push_front(beat);
      beats_pushed++;
      if (beat[63:60] == OP_UPDATE)
        q_unsent[beat[43:32]]++;
    endfunction

    function automatic void send_beat(logic [63:0] beat);
      beat_fifo.push_back(beat);
      beats_pushed++;
      if (beat[63:60] == OP_UPDATE)
        q_unsent[beat[43:32]]++;
    endfunction

    function automatic int next_length(int queue);
      if (q_length_high[queue] <= q_length_low[queue])
        return q_length_low[queue];
      return int'($urandom_range(q_length_high[queue], q_length_low[queue]));
    endfunction

    // a head length unlike every optional update, so that the next record tells them apart
    function automatic int next_head(int queue);
      int length;
      bit clash;
      length = next_length(queue);
      for (int attempt = 0; attempt < 16; attempt++) begin
        clash = 1'b0;
        foreach (q_lengths[queue][i])
          if (q_lengths[queue][i] == length)
            clash = 1'b1;
        if (!clash)
          return length;
        if (attempt < 8 && q_length_high[queue] > q_length_low[queue])
          length = next_length(queue);
        else
          length = (length == 0) ? MAX_LENGTH : length - 1;
      end
      return length;
    endfunction

    function automatic void send_head(int queue);
      if (q_backlog[queue] > 0)
        q_backlog[queue]--;
      if (q_urgent[queue])
        send_urgent(beat_update(queue, next_head(queue)));
      else
        send_beat(beat_update(queue, next_head(queue)));
    endfunction

    // the other tenants of a slot take at most their quantum and the pick's overshoot each before a waiting tenant's turn
    localparam int WAIT_OVERSHOOT_COMMANDS = 15;

    // a gap counts only while the tenant keeps more queues pending in the slice than the slice can hold in flight
    localparam int WAIT_PENDING_FLOOR = 4;

    function automatic void wait_watch(int tenant, int slices, int first, int count);
      bit listed;
      listed = 1'b0;
      foreach (wait_list[i])
        if (wait_list[i] == tenant)
          listed = 1'b1;
      if (!listed) begin
        wait_list.push_back(tenant);
        for (int s = 0; s < NUM_SLICES; s++)
          wait_open[s][tenant] = 1'b0;
      end
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          for (int i = 0; i < count; i++)
            wait_queues[s][tenant].push_back(s * SLICE_QUEUES + first + i);
    endfunction

    function automatic int wait_pending(int slice, int tenant);
      int count;
      count = 0;
      foreach (wait_queues[slice][tenant][i])
        if (pending(wait_queues[slice][tenant][i]))
          count++;
      return count;
    endfunction

    function automatic void wait_step(int slice, int tenant, int length);
      int watched;
      real share;
      foreach (wait_list[i]) begin
        watched = wait_list[i];
        if (watched == tenant) begin
          if (wait_open[slice][watched]) begin
            wait_gaps++;
            share = real'(wait_units[slice][watched]) / real'(wait_bound[slice][watched] > 0 ? wait_bound[slice][watched] : 1);
            if (share > wait_worst_share) begin
              wait_worst_share = share;
              wait_worst_units = wait_units[slice][watched];
              wait_worst_bound = wait_bound[slice][watched];
              wait_worst_tenant = watched;
              wait_worst_slice = slice;
            end
            if (cycle - wait_start[slice][watched] > wait_longest_cycles)
              wait_longest_cycles = cycle - wait_start[slice][watched];
            if (wait_units[slice][watched] > wait_bound[slice][watched])
              fail($sformatf("cycle %0d tenant %0d waited in slice %0d while %0d units went to other tenants, bound %0d", cycle,
                             watched, slice, wait_units[slice][watched], wait_bound[slice][watched]));
          end
          wait_open[slice][watched] = wait_pending(slice, watched) >= WAIT_PENDING_FLOOR;
          wait_units[slice][watched] = 0;
          wait_bound[slice][watched] = 0;
          wait_start[slice][watched] = cycle;
          for (int u = 0; u < NUM_TENANTS; u++)
            wait_seen[slice][watched][u] = 1'b0;
        end else if (wait_open[slice][watched]) begin
          if (wait_pending(slice, watched) < WAIT_PENDING_FLOOR)
            wait_open[slice][watched] = 1'b0;
          else begin
            wait_units[slice][watched] += length;
            if (!wait_seen[slice][watched][tenant]) begin
              wait_seen[slice][watched][tenant] = 1'b1;
              wait_bound[slice][watched] += longint'(t_rate_word[tenant][31:14]) + WAIT_OVERSHOOT_COMMANDS * MAX_LENGTH;
            end
          end
        end
      end
    endfunction

    function automatic void wait_report(string what);
      $display("%s: %0d tenant waits checked, the longest %0d cycles, the fullest %0d units against a bound of %0d (tenant %0d, slice %0d)",
               what, wait_gaps, wait_longest_cycles, wait_worst_units, wait_worst_bound, wait_worst_tenant, wait_worst_slice);
      if (wait_gaps == 0)
        fail($sformatf("%s: no tenant wait could be checked", what));
      foreach (wait_list[i])
        for (int s = 0; s < NUM_SLICES; s++) begin
          wait_queues[s][wait_list[i]].delete();
          wait_open[s][wait_list[i]] = 1'b0;
        end
      wait_list.delete();
    endfunction

    // a group's admitted queues leave in the order in which their updates appended them
    function automatic void order_watch(int queue, int index);
      order_group[queue] = index;
    endfunction

    // a method called on an element of an array of queues was lost in one simulator, so each queue is copied out and back
    function automatic void order_append(int queue);
      int expected[$];
      expected = order_expected[order_group[queue]];
      expected.push_back(queue);
      order_expected[order_group[queue]] = expected;
    endfunction

    function automatic void order_step(int queue);
      int index;
      int expected[$];
      index = order_group[queue];
      expected = order_expected[index];
      order_checked++;
      if (expected.size() == 0) begin
        fail($sformatf("cycle %0d queue %0d left group %0d of slice %0d, which holds no appended queue", cycle, queue,
                       index % NUM_GROUPS, index / NUM_GROUPS));
        return;
      end
      if (expected[0] != queue) begin
        fail($sformatf("cycle %0d queue %0d left group %0d of slice %0d ahead of queue %0d, appended before it", cycle, queue,
                       index % NUM_GROUPS, index / NUM_GROUPS, expected[0]));
        foreach (expected[i])
          if (expected[i] == queue) begin
            expected.delete(i);
            break;
          end
      end else
        void'(expected.pop_front());
      order_expected[index] = expected;
    endfunction

    function automatic void order_clear();
      foreach (order_group[q])
        order_group[q] = -1;
      foreach (order_expected[g])
        order_expected[g] = {};
    endfunction

    function automatic void command_record(int queue, int tenant, int length);
      int lengths[$];
      longint times[$];
      int slice;
      int landed;
      int match;
      int last_match;
      int optional;
      bit was_pending;
      int group;
      longint tick;
      slice = queue / SLICE_QUEUES;
      tick = ticks;
      if (q_lengths[queue].size() == 0) begin
        fail($sformatf("cycle %0d queue %0d dispatched while not pending (tenant %0d length %0d, last record at tick %0d, now %0d, updates unsent %0d)",
                       cycle, queue, tenant, length, q_record_tick[queue], ticks, q_unsent[queue]));
        return;
      end

      // head length, from the oldest update that can have made it
      landed = -1;
      match = -1;
      last_match = -1;
      for (int i = 0; i < q_lengths[queue].size(); i++)
        if (ready_cycles - q_length_times[queue][i] > UPDATE_WINDOW)
          landed = i;
      for (int i = (landed < 0 ? 0 : landed); i < q_lengths[queue].size(); i++)
        if (q_lengths[queue][i] == length) begin
          if (match < 0)
            match = i;
          last_match = i;
        end
      if (match < 0) begin
        fail($sformatf("cycle %0d queue %0d length %0d, expected %0d", cycle, queue, length,
                       q_lengths[queue][landed < 0 ? q_lengths[queue].size() - 1 : landed]));
        match = q_lengths[queue].size() - 1;
        last_match = match;
      end

      // owner
      if (!tenant_allowed(queue, tenant))
        fail($sformatf("cycle %0d queue %0d tenant %0d, expected owner %0d of group %0d (owner written %0d ready cycles before)",
                       cycle, queue, tenant, group_owner(slice, queue_group(queue)), queue_group(queue),
                       ready_cycles - owner_times[slice * NUM_GROUPS + queue_group(queue)][$]));

      // slice enable
      if (!slice_enabled[slice] && ready_cycles - slice_enable_time[slice] > ENABLE_WINDOW)
        fail($sformatf("cycle %0d queue %0d dispatched from disabled slice %0d", cycle, queue, slice));

      // queue buckets
      if (ready_cycles > q_window_after[queue] && (q_byte_code[queue] != 0 || q_ops_code[queue] != 0)) begin
        if (!q_window[queue]) begin
          q_window[queue] = 1'b1;
          q_byte_sum[queue] = 0;
          q_ops_sum[queue] = 0;
          q_byte_start[queue] = 64'h3fff_ffff_ffff_ffff;
          q_ops_start[queue] = 64'h3fff_ffff_ffff_ffff;
        end
        if (q_byte_code[queue] != 0 && window_step(q_byte_sum[queue], q_byte_start[queue], longint'(length) * QUEUE_UNIT,
                                                  rate_per_tick(q_byte_code[queue]), QUEUE_BYTE_DEPTH, 0, tick))
          fail($sformatf("cycle %0d queue %0d exceeds byte rate code %02h", cycle, queue, q_byte_code[queue]));
        if (q_ops_code[queue] != 0 && window_step(q_ops_sum[queue], q_ops_start[queue], QUEUE_UNIT,
                                                 rate_per_tick(q_ops_code[queue]), QUEUE_OPS_DEPTH, 0, tick))
          fail($sformatf("cycle %0d queue %0d exceeds operations rate code %02h", cycle, queue, q_ops_code[queue]));
      end

      // tenant buckets
      if (length > t_max_length[tenant])
        t_max_length[tenant] = length;
      if (ready_cycles > t_window_after[tenant] && (t_byte_code[tenant] != 0 || t_ops_code[tenant] != 0)) begin
        if (!t_window[tenant]) begin
          t_window[tenant] = 1'b1;
          t_byte_sum[tenant] = 0;
          t_ops_sum[tenant] = 0;
          t_byte_start[tenant] = 64'h3fff_ffff_ffff_ffff;
          t_ops_start[tenant] = 64'h3fff_ffff_ffff_ffff;
        end
        if (t_byte_code[tenant] != 0 && window_step(t_byte_sum[tenant], t_byte_start[tenant], longint'(length) * TENANT_UNIT,
                                                   rate_per_tick(t_byte_code[tenant]), TENANT_BYTE_DEPTH,
                                                   longint'(OVERSHOOT_COMMANDS + 1) * t_max_length[tenant] * TENANT_UNIT, tick))
          fail($sformatf("cycle %0d tenant %0d exceeds byte rate code %02h beyond the overshoot bound", cycle, tenant, t_byte_code[tenant]));
        if (t_ops_code[tenant] != 0 && window_step(t_ops_sum[tenant], t_ops_start[tenant], TENANT_UNIT,
                                                  rate_per_tick(t_ops_code[tenant]), TENANT_OPS_DEPTH,
                                                  longint'(OVERSHOOT_COMMANDS + 1) * TENANT_UNIT, tick))
          fail($sformatf("cycle %0d tenant %0d exceeds operations rate code %02h beyond the overshoot bound", cycle, tenant, t_ops_code[tenant]));
      end

      // statistics
      group = queue_group(queue);
      rec_total++;
      rec_slice[slice]++;
      rec_tenant[tenant]++;
      rec_tenant_units[tenant] += length;
      rec_queue[queue]++;
      rec_queue_length[queue] = length;
      rec_group[slice * NUM_GROUPS + group]++;
      if (cycle - last_tenant_cycle[tenant] > max_tenant_gap[tenant])
        max_tenant_gap[tenant] = cycle - last_tenant_cycle[tenant];
      last_tenant_cycle[tenant] = cycle;
      last_record_queue = queue;
      last_record_tenant = tenant;
      last_record_group = group;
      last_record_cycle = cycle;
      q_record_tick[queue] = tick;
      q_record_cycle[queue] = cycle;
      if (tenant == trace_tenant)
        trace_groups.push_back(group);
      if (queue == trace_queue)
        trace_ticks.push_back(tick);
      if (slice == trace_slice) begin
        trace_record_cycles.push_back(cycle);
        trace_record_tenants.push_back(tenant);
      end

      // pending state, with later updates of the same length kept as optional
      was_pending = pending(queue);
      optional = q_optional[queue] - (match + 1);
      if (last_match - match > optional)
        optional = last_match - match;
      lengths = q_lengths[queue];
      times = q_length_times[queue];
      for (int i = 0; i <= match; i++) begin
        void'(lengths.pop_front());
        void'(times.pop_front());
      end
      q_lengths[queue] = lengths;
      q_length_times[queue] = times;
      q_optional[queue] = optional;
      if (was_pending && !pending(queue))
        pending_total--;
      if (!was_pending && pending(queue))
        pending_total++;
      if (q_lengths[queue].size() != 0)
        q_first_update[queue] = q_length_times[queue][0];
      if (wait_list.size() > 0)
        wait_step(slice, tenant, length);
      if (order_group[queue] >= 0)
        order_step(queue);

      // the queue manager sends the next head
      if (manager_on && !pending(queue) && q_backlog[queue] != 0)
        send_head(queue);
    endfunction

    function automatic void response_record(bit [7:0] tag, bit [31:0] data);
      longint seq;
      responses_total++;
      if (read_order.size() == 0) begin
        fail($sformatf("cycle %0d read response with tag %02h and no read outstanding", cycle, tag));
        return;
      end
      seq = read_order.pop_front();
      if (tag != seq[7:0]) begin
        fail($sformatf("cycle %0d read response tag %02h, expected %02h (order or tag lost)", cycle, tag, seq[7:0]));
        return;
      end
      read_data[seq] = data;
      read_done_tick[seq] = ticks;
      read_done_cycle[seq] = cycle;
    endfunction

    function automatic void record_taken(logic [47:0] record);
      case (record[47:46])
        REC_COMMAND: begin
          if (record[45:44] != 0 || record[23:11] != 0)
            fail($sformatf("cycle %0d command record %012h has nonzero spare bits", cycle, record));
          command_record(int'(record[43:32]), int'(record[31:24]), int'(record[10:0]));
        end
        REC_RESPONSE: begin
          if (record[45:40] != 0)
            fail($sformatf("cycle %0d response record %012h has nonzero spare bits", cycle, record));
          response_record(record[39:32], record[31:0]);
        end
        default: fail($sformatf("cycle %0d record %012h of unknown kind", cycle, record));
      endcase
    endfunction

    // helpers
    task automatic wait_cycles(longint count);
      repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_ticks(longint count);
      longint stop_tick;
      stop_tick = ticks + count;
      while (ticks < stop_tick)
        @(posedge clk_core);
    endtask

    // A slice takes about one configuration write in three frames, so queued writes are sent in turn over the slices
    // and the top, which takes about 5 cycles a write instead of 11. Writes to one target keep their order.
    function automatic void rotate_writes();
      logic [63:0] beats[$];
      int rank[$];
      int count[16];
      int rounds;
      int lane;
      foreach (beat_fifo[i])
        if (beat_fifo[i][63:60] != OP_WRITE)
          return;
      foreach (count[k])
        count[k] = 0;
      rounds = 0;
      foreach (beat_fifo[i]) begin
        lane = int'(beat_fifo[i][51:48]);
        rank.push_back(count[lane]);
        count[lane]++;
        if (count[lane] > rounds)
          rounds = count[lane];
      end
      beats = beat_fifo;
      beat_fifo.delete();
      for (int round = 0; round < rounds; round++)
        foreach (beats[i])
          if (rank[i] == round)
            beat_fifo.push_back(beats[i]);
    endfunction

    // wait until every beat pushed so far is taken
    task automatic wait_ingress_idle();
      longint target;
      rotate_writes();
      target = beats_pushed;
      while (beats_done < target)
        @(posedge clk_core);
    endtask

    task automatic send_and_wait(logic [63:0] beat);
      send_beat(beat);
      wait_ingress_idle();
    endtask

    function automatic longint read_issue(bit [19:0] address);
      longint seq;
      seq = read_next_seq;
      read_next_seq++;
      read_tag_seq[seq[7:0]] = seq;
      read_issue_tick[seq] = ticks;
      send_beat(beat_read(address, seq[7:0]));
      return seq;
    endfunction

    task automatic read_wait(longint seq, output bit [31:0] data);
      longint start;
      start = cycle;
      while (!read_data.exists(seq)) begin
        @(posedge clk_core);
        if (cycle - start > 20000) begin
          fail($sformatf("cycle %0d read with tag %02h never answered", cycle, seq[7:0]));
          data = '0;
          return;
        end
      end
      data = read_data[seq];
      read_data.delete(seq);
    endtask

    task automatic read(bit [19:0] address, output bit [31:0] data);
      longint seq;
      seq = read_issue(address);
      read_wait(seq, data);
    endtask

    task automatic expect_read(bit [19:0] address, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("cycle %0d %s: read %05h gave %08h, expected %08h under mask %08h", cycle, what, address, data, value, mask));
    endtask

    task automatic poll_read(bit [19:0] address, bit [31:0] mask, bit [31:0] value, string what, longint timeout);
      bit [31:0] data;
      longint start;
      start = cycle;
      forever begin
        read(address, data);
        if ((data & mask) == (value & mask))
          return;
        if (cycle - start > timeout) begin
          fail($sformatf("cycle %0d %s: read %05h gave %08h, expected %08h under mask %08h", cycle, what, address, data, value, mask));
          return;
        end
        wait_cycles(16);
      end
    endtask

    // many reads in flight, 64 at a time, each against its own value
    task automatic expect_reads(bit [19:0] addresses[$], bit [31:0] values[$], string what);
      longint seqs[$];
      int first;
      bit [31:0] data;
      first = 0;
      foreach (addresses[i]) begin
        seqs.push_back(read_issue(addresses[i]));
        if (seqs.size() == 64 || i == addresses.size() - 1) begin
          foreach (seqs[k]) begin
            read_wait(seqs[k], data);
            if (data != values[first + k])
              fail($sformatf("cycle %0d %s: read %05h gave %08h, expected %08h", cycle, what, addresses[first + k], data,
                             values[first + k]));
          end
          first += seqs.size();
          seqs.delete();
        end
      end
    endtask

    // the same, read again until every value shows or the time runs out
    task automatic poll_reads(bit [19:0] addresses[$], bit [31:0] values[$], string what, longint timeout);
      longint seqs[$];
      bit [31:0] data[$];
      bit [31:0] word;
      longint start;
      start = cycle;
      forever begin
        foreach (addresses[i])
          seqs.push_back(read_issue(addresses[i]));
        data.delete();
        foreach (seqs[i]) begin
          read_wait(seqs[i], word);
          data.push_back(word);
        end
        seqs.delete();
        for (int i = addresses.size() - 1; i >= 0; i--)
          if (data[i] == values[i]) begin
            addresses.delete(i);
            values.delete(i);
            data.delete(i);
          end
        if (addresses.size() == 0)
          return;
        if (cycle - start > timeout) begin
          foreach (addresses[i])
            fail($sformatf("cycle %0d %s: read %05h gave %08h, expected %08h", cycle, what, addresses[i], data[i], values[i]));
          return;
        end
        wait_cycles(8);
      end
    endtask

    task automatic write(bit [19:0] address, bit [31:0] data);
      send_beat(beat_write(address, data));
    endtask

    task automatic set_owner(int slice, int group, int tenant, int quantum);
      write(group_config_address(slice, group), group_config_word(tenant, quantum));
      group_used[slice * NUM_GROUPS + group] = 1'b1;
    endtask

    task automatic set_queue(int queue, int group, bit [6:0] ops_code, bit [6:0] byte_code);
      write(queue_param_address(queue), queue_param_word(ops_code, byte_code, group));
    endtask

    task automatic set_tenant(int tenant, bit [6:0] ops_code, bit [6:0] byte_code, int quantum);
      write(tenant_address(tenant, TENANT_RATE), tenant_rate_word(ops_code, byte_code, quantum));
    endtask

    function automatic void load_queue(int queue, int backlog, int low, int high);
      q_length_low[queue] = low;
      q_length_high[queue] = high;
      q_backlog[queue] = backlog;
      if (!pending(queue) && backlog != 0)
        send_head(queue);
    endfunction

    function automatic void stop_queue(int queue);
      q_backlog[queue] = 0;
    endfunction

    function automatic void stop_all();
      foreach (q_backlog[q])
        q_backlog[q] = 0;
    endfunction

    function automatic int pending_in_slice(int slice);
      int count;
      count = 0;
      for (int q = slice * SLICE_QUEUES; q < (slice + 1) * SLICE_QUEUES; q++)
        if (pending(q))
          count++;
      return count;
    endfunction

    // wait for a queue to be dispatched
    task automatic wait_dispatched(int queue, longint timeout, string what);
      longint start;
      start = cycle;
      while (pending(queue) || q_unsent[queue] != 0) begin
        @(posedge clk_core);
        if (cycle - start > timeout) begin
          fail($sformatf("cycle %0d %s: queue %0d not dispatched within %0d cycles", cycle, what, queue, timeout));
          return;
        end
      end
    endtask

    function automatic bit optional_young();
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_optional[q] > 0 && ready_cycles - q_length_times[q][q_optional[q] - 1] <= UPDATE_WINDOW + 400)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void optional_clear(string what);
      int count;
      int lengths[$];
      longint times[$];
      count = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_optional[q] > 0) begin
          count += q_optional[q];
          lengths = q_lengths[q];
          times = q_length_times[q];
          repeat (q_optional[q]) begin
            void'(lengths.pop_front());
            void'(times.pop_front());
          end
          q_lengths[q] = lengths;
          q_length_times[q] = times;
          q_optional[q] = 0;
        end
      if (count > 0)
        $display("%s: %0d updates of a length equal to the record before them taken as absorbed by it", what, count);
    endfunction

    // rates off, slices on, and every pending queue must leave
    task automatic drain(string what);
      longint start;
      longint timeout;
      int shown;
      stop_all();
      ready_mode = 0;
      ingress_drop_percent = 0;
      for (int t = 0; t < NUM_TENANTS; t++)
        if (t_ops_code[t] != 0 || t_byte_code[t] != 0)
          write(tenant_address(t, TENANT_RATE), {t_rate_word[t][31:14], 14'd0});
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_ops_code[q] != 0 || q_byte_code[q] != 0)
          write(queue_param_address(q), queue_param_word(0, 0, queue_group(q)));
      for (int s = 0; s < NUM_SLICES; s++)
        if (!slice_enabled[s])
          write(slice_control_address(s), 32'h1);
      wait_ingress_idle();
      start = cycle;
      timeout = cycles_for_ticks(2 * PARK_CAP_TICKS + 2 * PARK_SLACK_TICKS) + 4 * pending_total + 4000;
      while (pending_total > 0 && cycle - start < timeout)
        @(posedge clk_core);
      if (pending_total > 0) begin
        shown = 0;
        for (int q = 0; q < NUM_QUEUES && shown < 8; q++)
          if (pending(q)) begin
            fail($sformatf("cycle %0d %s: queue %0d (group %0d, owner %0d) still pending after the drain", cycle, what, q,
                           queue_group(q), group_owner(q / SLICE_QUEUES, queue_group(q))));
            shown++;
          end
        fail($sformatf("cycle %0d %s: %0d queues lost", cycle, what, pending_total));
      end

      // optional updates either leave once landed or were taken by the record before them
      start = cycle;
      while (optional_young() && cycle - start < 4 * UPDATE_WINDOW)
        wait_cycles(16);
      optional_clear(what);
      wait_cycles(64);
    endtask

    // every used group empty, and an empty list holds a deficit of zero
    task automatic check_groups_empty(string what);
      bit [19:0] addresses[$];
      bit [31:0] values[$];
      for (int index = 0; index < NUM_SLICES * NUM_GROUPS; index++)
        if (group_used[index]) begin
          addresses.push_back(group_state_address(index / NUM_GROUPS, index % NUM_GROUPS));
          values.push_back(32'h0);
        end
      expect_reads(addresses, values, $sformatf("%s, GROUP_STATE after the drain", what));
    endtask

    task automatic finish_run(string what);
      drain(what);
      check_groups_empty(what);
    endtask

    // resets
    task automatic core_reset_begin();
      core_in_reset = 1'b1;
      edges_since_core_assert = 0;
      ignore_records = 1'b1;
      rst_core_n = 1'b0;
      model_reset();
      beat_fifo.delete();
      beats_done = beats_pushed - ((beat_offered && !beat_taken_flag) ? 1 : 0);
      foreach (q_unsent[q])
        q_unsent[q] = 0;
    endtask

    task automatic core_reset_end();
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
      init_expected = 1'b1;
    endtask

    task automatic wait_init(string what);
      longint start;
      start = cycle;
      while (ingress_ready !== 1'b1) begin
        @(posedge clk_core);
        if (cycle - start > 4 + INIT_CYCLES + 64) begin
          fail($sformatf("cycle %0d %s: initialization did not end", cycle, what));
          return;
        end
      end
      @(negedge clk_core);
    endtask

    // a core reset of the given length in core periods, asserted away from an edge
    task automatic pulse_core_reset(real offset_fraction, int length);
      @(posedge clk_core);
      #(even_ps(core_period_ns * offset_fraction));
      core_reset_begin();
      #(even_ps(core_period_ns * length));
      core_reset_end();
    endtask

    // runs
    task automatic startup();
      model_reset();
      stats_clear();

      // assert after time zero, so that the reset flops see a falling edge
      #200;
      rst_core_n = 1'b0;
      rst_ref_n = 1'b0;
      core_in_reset = 1'b1;
      ignore_records = 1'b1;
      edges_since_core_assert = 0;
      #(even_ps(ref_period_ns * (REF_RESET_CYCLES + 1)));
      rst_ref_n = 1'b1;
      #(even_ps(core_period_ns * (CORE_RESET_CYCLES + 2)));
      core_reset_end();
      wait_init("startup");
    endtask

    task automatic measure_rate(longint window, output real rate, output longint count);
      longint start_records;
      longint start_cycle;
      start_records = rec_total;
      start_cycle = cycle;
      wait_cycles(window);
      count = rec_total - start_records;
      rate = real'(count) / real'(cycle - start_cycle);
    endtask

    // common set-up
    task automatic settle();
      wait_ingress_idle();
      wait_cycles(WRITE_LAND_CYCLES + 50);
    endtask

    task automatic stop_and_empty(string what);
      longint start;
      stop_all();
      start = cycle;
      while (pending_total > 0 && cycle - start < 20000)
        @(posedge clk_core);
      if (pending_total > 0)
        fail($sformatf("cycle %0d %s: %0d queues still pending after the load stopped", cycle, what, pending_total));
    endtask

    // a tenant with one group in each listed slice and its queues
    task automatic give_groups(int tenant, int group, int slices, int first, int count, bit [6:0] ops_code, bit [6:0] byte_code,
                               int quantum);
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s]) begin
          set_owner(s, group, tenant, quantum);
          for (int i = 0; i < count; i++)
            set_queue(s * SLICE_QUEUES + first + i, group, ops_code, byte_code);
        end
    endtask

    task automatic load_groups(int slices, int first, int count, int backlog, int low, int high);
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          for (int i = 0; i < count; i++)
            load_queue(s * SLICE_QUEUES + first + i, backlog, low, high);
    endtask

    task automatic stop_groups(int slices, int first, int count);
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          for (int i = 0; i < count; i++)
            stop_queue(s * SLICE_QUEUES + first + i);
    endtask

    task automatic print_rate(string name, real rate);
      $display("%s: %0.4f dispatches per cycle", name, rate);
    endtask

    // sustained load in every slice, also the power run
    task automatic run_workload();
      real rate;
      longint count;
      longint measured;
      real share;
      watchdog_limit = 60000;
      for (int i = 0; i < 32; i++)
        set_tenant(8 * i + 3, 7'h7f, 7'h7f, TENANT_QUANTUM_MIN + 1024 * i);
      for (int g = 0; g < 32; g++)
        for (int s = 0; s < NUM_SLICES; s++)
          set_owner(s, g, 8 * ((g + 8 * s) % 32) + 3, GROUP_QUANTUM_MIN + 64 * g);
      for (int g = 0; g < 32; g++)
        for (int k = 0; k < 2; k++)
          for (int s = 0; s < NUM_SLICES; s++)
            set_queue(s * SLICE_QUEUES + 16 * g + 5 * k + s, g, (g % 4 == 0) ? 7'h7f : 7'h00, (g % 4 == 1) ? 7'h7f : 7'h00);
      settle();

      // updates interleaved over the slices, as traffic brings them
      for (int g = 0; g < 32; g++)
        for (int k = 0; k < 2; k++)
          for (int s = 0; s < NUM_SLICES; s++)
            load_queue(s * SLICE_QUEUES + 16 * g + 5 * k + s, -1, 1, 64);
      wait_cycles(1500);

      // steady window with dispatch_ready high
      $display("FIGURE power_window_start_ns %0.1f", $realtime / 1ns);
      stats_clear();
      measure_rate(2000, rate, count);
      print_rate("workload", rate);
      $display("FIGURE loaded_dispatch_per_cycle %0.4f", rate);
      for (int i = 0; i < 32; i++) begin
        share = real'(rec_tenant[8 * i + 3]) * 32.0 / real'(count);
        if (share < 0.25)
          fail($sformatf("tenant %0d got %0.2f of its fair share under load", 8 * i + 3, share));
      end

      // ready mostly high
      ready_mode = 1;
      ready_percent = 90;
      wait_cycles(1500);
      ready_mode = 0;
      $display("FIGURE power_window_end_ns %0.1f", $realtime / 1ns);
      finish_run("workload");
    endtask

    // one slice loaded, then throttled and unthrottled work mixed in it (D2)
    task automatic run_single_slice();
      real rate;
      longint count;
      longint start_total;
      longint start_throttled;
      longint throttled;
      longint start_cycle;
      real unthrottled_rate;
      watchdog_limit = 80000;
      for (int g = 0; g < 16; g++) begin
        set_owner(2, g, 100 + g, GROUP_QUANTUM_MIN);
        for (int i = 0; i < 4; i++)
          set_queue(2 * SLICE_QUEUES + 64 * i + g, g, 0, 0);
      end
      settle();
      for (int g = 0; g < 16; g++)
        for (int i = 0; i < 4; i++)
          load_queue(2 * SLICE_QUEUES + 64 * i + g, -1, 1, 128);
      wait_cycles(800);
      stats_clear();
      measure_rate(1500, rate, count);
      print_rate("single slice", rate);
      $display("FIGURE single_slice_dispatch_per_cycle %0.4f", rate);

      // throttled queues among the unthrottled ones, and throttled tenants
      for (int i = 0; i < 8; i++)
        set_queue(2 * SLICE_QUEUES + 300 + i, i, 7'h00, 7'h01);
      for (int t = 0; t < 4; t++) begin
        set_tenant(116 + t, 7'h00, 7'h01, TENANT_QUANTUM_MIN);
        set_owner(2, 16 + t, 116 + t, GROUP_QUANTUM_MIN);
        for (int i = 0; i < 4; i++)
          set_queue(2 * SLICE_QUEUES + 400 + 4 * t + i, 16 + t, 0, 0);
      end
      wait_ingress_idle();
      wait_cycles(200);
      for (int i = 0; i < 8; i++)
        load_queue(2 * SLICE_QUEUES + 300 + i, -1, 64, 64);
      for (int i = 0; i < 16; i++)
        load_queue(2 * SLICE_QUEUES + 400 + i, -1, 512, 512);

      // maximum lengths keep a tenant round shorter than the window, because a tenant that joins late waits a round
      for (int g = 0; g < 16; g++)
        for (int i = 0; i < 4; i++)
          load_queue(2 * SLICE_QUEUES + 64 * i + g, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(1500);
      stats_clear();
      start_cycle = cycle;
      wait_cycles(3000);
      throttled = 0;
      for (int i = 0; i < 8; i++)
        throttled += rec_queue[2 * SLICE_QUEUES + 300 + i];
      count = 0;
      for (int t = 100; t < 116; t++)
        count += rec_tenant[t];
      unthrottled_rate = real'(count - throttled) / real'(cycle - start_cycle);
      print_rate("single slice, unthrottled work beside throttled work", unthrottled_rate);
      if (unthrottled_rate < 0.24)
        fail($sformatf("D2: unthrottled queues got %0.4f dispatches per cycle beside throttled ones, expected one per four cycles",
                       unthrottled_rate));
      for (int t = 100; t < 116; t++)
        if (real'(rec_tenant[t]) < 0.6 * real'(count) / 16.0)
          fail($sformatf("D2: unthrottled tenant %0d got %0d of %0d dispatches", t, rec_tenant[t], count));
      finish_run("single_slice");
    endtask

    // owner and quantum of each group in the group sweep, none of them a reset value
    function automatic int sweep_owner(int slice, int group);
      return (100 + NUM_GROUPS * slice + group) % NUM_TENANTS;
    endfunction

    function automatic int sweep_quantum(int slice, int group);
      return GROUP_QUANTUM_MIN + 53 + 41 * group + 13 * slice;
    endfunction

    // ready lists: a full list, charges after an emptying pop, group registers, D1, D7, D13 and the scrub
    task automatic run_lists();
      int queue_a;
      int queue_b;
      int queue;
      int length;
      bit [6:0] ops_code;
      bit [6:0] byte_code;
      bit [31:0] data;
      int refused_codes[4] = '{NUM_GROUPS, NUM_GROUPS + 1, 100, 127};
      localparam int SCRUB_QUEUES = 256;
      localparam int SWEEP_FIRST = 900;
      localparam int PAIR_FIRST = 960;
      localparam int PAIR_GROUPS = NUM_GROUPS / NUM_SLICES;
      longint seqs[$];
      bit [19:0] addresses[$];
      bit [31:0] values[$];
      bit [31:0] zeros[$];
      longint start;
      watchdog_limit = 120000;

      // every queue of each slice in group 0, so that the list counts 1,024. Slices 0 and 2 take the queues in
      // rising order and slices 1 and 3 in falling order
      for (int s = 0; s < NUM_SLICES; s++) begin
        write(slice_control_address(s), 32'h0);
        addresses.push_back(group_state_address(s, 0));
        values.push_back(32'(SLICE_QUEUES) << 16);
        zeros.push_back(32'h0);
        group_used[s * NUM_GROUPS] = 1'b1;
      end
      settle();
      for (int i = 0; i < SLICE_QUEUES; i++)
        for (int s = 0; s < NUM_SLICES; s++)
          send_beat(beat_update(s * SLICE_QUEUES + ((s % 2 == 0) ? i : SLICE_QUEUES - 1 - i), 1 + i % 1000));
      wait_ingress_idle();
      poll_reads(addresses, values, "full list: GROUP_STATE with every queue of the slice listed", WRITE_LAND_CYCLES);
      for (int s = 0; s < NUM_SLICES; s++)
        write(slice_control_address(s), 32'h1);
      start = cycle;
      while (pending_total > 0 && cycle - start < 2 * NUM_QUEUES + ENABLE_WINDOW)
        @(posedge clk_core);
      if (pending_total > 0)
        fail($sformatf("cycle %0d full list: %0d of %0d queues not dispatched", cycle, pending_total, NUM_QUEUES));
      wait_cycles(32);
      expect_reads(addresses, zeros, "full list: GROUP_STATE after every queue left");
      addresses.delete();
      values.delete();
      zeros.delete();

      // two queues of one group popped in consecutive frames, so that the charge of the first comes after the second
      // emptied the list and must be dropped. Each slice takes its own share of the group numbers, one group at a time
      for (int i = 0; i < PAIR_GROUPS; i++)
        for (int s = 0; s < NUM_SLICES; s++)
          for (int k = 0; k < 2; k++)
            set_queue(s * SLICE_QUEUES + PAIR_FIRST + 2 * i + k, PAIR_GROUPS * s + i, 0, 0);
      settle();
      for (int i = 0; i < PAIR_GROUPS; i++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          write(slice_control_address(s), 32'h0);
          addresses.push_back(slice_control_address(s));
          values.push_back(32'h0);
        end
        poll_reads(addresses, values, "group pairs: SLICE_CONTROL written to 0", WRITE_LAND_CYCLES);
        addresses.delete();
        values.delete();
        for (int k = 0; k < 2; k++)
          for (int s = 0; s < NUM_SLICES; s++)
            send_beat(beat_update(s * SLICE_QUEUES + PAIR_FIRST + 2 * i + k, 40 * i + 10 * k + s + 1));
        for (int s = 0; s < NUM_SLICES; s++) begin
          addresses.push_back(group_state_address(s, PAIR_GROUPS * s + i));
          values.push_back(32'h0002_0000);
          zeros.push_back(32'h0);
          group_used[s * NUM_GROUPS + PAIR_GROUPS * s + i] = 1'b1;
        end
        poll_reads(addresses, values, "group pairs: GROUP_STATE with both queues listed", WRITE_LAND_CYCLES);
        for (int s = 0; s < NUM_SLICES; s++)
          write(slice_control_address(s), 32'h1);
        for (int k = 0; k < 2; k++)
          for (int s = 0; s < NUM_SLICES; s++)
            wait_dispatched(s * SLICE_QUEUES + PAIR_FIRST + 2 * i + k, ENABLE_WINDOW, "group pairs");
        wait_cycles(32);
        expect_reads(addresses, zeros, "group pairs: GROUP_STATE after both queues left");
        addresses.delete();
        values.delete();
        zeros.delete();
      end

      // every group of every slice gets an owner and quantum of its own, takes one append, counts it and empties
      // again, and must then read back its owner and quantum twice
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int s = 0; s < NUM_SLICES; s++) begin
          set_owner(s, g, sweep_owner(s, g), sweep_quantum(s, g));
          addresses.push_back(group_config_address(s, g));
          values.push_back(group_config_word(sweep_owner(s, g), sweep_quantum(s, g)));
        end
      for (int s = 0; s < NUM_SLICES; s++)
        write(slice_control_address(s), 32'h0);
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int s = 0; s < NUM_SLICES; s++)
          set_queue(s * SLICE_QUEUES + SWEEP_FIRST + g, g, 0, 0);
      settle();
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int s = 0; s < NUM_SLICES; s++)
          load_queue(s * SLICE_QUEUES + SWEEP_FIRST + g, 1, 1 + g + 64 * s, 1 + g + 64 * s);
      wait_ingress_idle();
      wait_cycles(200);
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int s = 0; s < NUM_SLICES; s++)
          seqs.push_back(read_issue(group_state_address(s, g)));
      foreach (seqs[i]) begin
        read_wait(seqs[i], data);
        if (data != 32'h0001_0000)
          fail($sformatf("group sweep: slice %0d group %0d state %08h with one queue appended while disabled, expected 00010000",
                         i % NUM_SLICES, i / NUM_SLICES, data));
      end
      seqs.delete();
      for (int s = 0; s < NUM_SLICES; s++)
        write(slice_control_address(s), 32'h1);
      wait_ingress_idle();
      wait_cycles(ENABLE_WINDOW + 4 * NUM_GROUPS);
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (pending(s * SLICE_QUEUES + SWEEP_FIRST + g) || q_unsent[s * SLICE_QUEUES + SWEEP_FIRST + g] != 0)
            fail($sformatf("group sweep: queue %0d of slice %0d group %0d not dispatched", s * SLICE_QUEUES + SWEEP_FIRST + g, s, g));
      for (int g = 0; g < NUM_GROUPS; g++)
        for (int s = 0; s < NUM_SLICES; s++)
          seqs.push_back(read_issue(group_state_address(s, g)));
      foreach (seqs[i]) begin
        read_wait(seqs[i], data);
        if (data != 32'h0)
          fail($sformatf("group sweep: slice %0d group %0d state %08h after its one queue left, expected 0", i % NUM_SLICES,
                         i / NUM_SLICES, data));
      end
      seqs.delete();
      expect_reads(addresses, values, "group sweep: GROUP_CONFIG after the traffic");
      expect_reads(addresses, values, "group sweep: GROUP_CONFIG read again");
      addresses.delete();
      values.delete();

      // D1, a one-queue group popped as a second queue is appended
      set_tenant(40, 0, 0, TENANT_QUANTUM_MIN);
      set_owner(1, 5, 40, GROUP_QUANTUM_MIN);
      for (int i = 0; i < 96; i++)
        set_queue(SLICE_QUEUES + 100 + i, 5, 0, 0);
      for (int t = 41; t < 44; t++)
        give_groups(t, t - 40, 4'b1101, 16 * (t - 40), 8, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      for (int offset = 0; offset < 32; offset++) begin
        if (offset == 16)
          for (int t = 41; t < 44; t++)
            load_groups(4'b1101, 16 * (t - 40), 8, -1, 1, 200);
        queue_a = SLICE_QUEUES + 100 + 2 * offset;
        queue_b = queue_a + 1;
        wait_ingress_idle();
        @(negedge clk_core);
        send_beat(beat_update(queue_a, 10 + offset));
        repeat (offset % 16)
          @(negedge clk_core);
        send_beat(beat_update(queue_b, 200 + offset));
        wait_dispatched(queue_a, 3000, "D1");
        wait_dispatched(queue_b, 3000, "D1");
      end
      stop_and_empty("D1");
      check_groups_empty("D1");

      // D7, a rate write and an update of one queue in every relative cycle
      queue = 2 * SLICE_QUEUES + 37;
      set_owner(2, 6, 45, GROUP_QUANTUM_MIN);
      write(slice_control_address(2), 32'h0);
      set_queue(queue, 6, 0, 0);
      settle();
      for (int offset = -8; offset <= 8; offset++) begin
        length = 300 + 3 * (offset + 8);
        ops_code = 7'(1 + (offset + 8));
        byte_code = 7'(7'h20 + (offset + 8));
        wait_ingress_idle();
        @(negedge clk_core);
        if (offset < 0) begin
          send_beat(beat_update(queue, length));
          repeat (-offset)
            @(negedge clk_core);
          write(queue_param_address(queue), queue_param_word(ops_code, byte_code, 6));
        end else begin
          write(queue_param_address(queue), queue_param_word(ops_code, byte_code, 6));
          repeat (offset)
            @(negedge clk_core);
          send_beat(beat_update(queue, length));
        end
        wait_ingress_idle();
        poll_read(queue_param_address(queue), 32'hffff_ffff, {11'(length), 7'd6, byte_code, ops_code},
                  $sformatf("D7 offset %0d", offset), 3000);
      end
      set_queue(queue, 6, 0, 0);
      write(slice_control_address(2), 32'h1);
      wait_dispatched(queue, 4000, "D7");

      // D13, group codes beyond NUM_GROUPS
      queue = 3 * SLICE_QUEUES + 500;
      set_owner(3, NUM_GROUPS - 1, 46, 3000);
      set_owner(3, 0, 46, GROUP_QUANTUM_MIN);
      set_queue(queue, NUM_GROUPS - 1, 7'h05, 7'h06);
      set_queue(queue + 1, 0, 0, 0);
      settle();
      expect_read(group_config_address(3, NUM_GROUPS - 1), 32'hffff_ffff, group_config_word(46, 3000), "D13 last group");
      expect_read(slice_status_address(3), 32'h3, 32'h1, "D13 status before refusal");
      foreach (refused_codes[i]) begin
        int code;
        code = refused_codes[i];
        write(queue_param_address(queue), queue_param_word(7'h11, 7'h12, code));
        wait_ingress_idle();
        wait_cycles(200);
        expect_read(queue_param_address(queue), 32'h001f_ffff, queue_param_word(7'h05, 7'h06, NUM_GROUPS - 1),
                    $sformatf("D13 refused group code %0d", code));
        expect_read(slice_status_address(3), 32'h3, 32'h3, $sformatf("D13 status after group code %0d", code));
      end
      write(slice_status_address(3), 32'h0);
      wait_cycles(100);
      expect_read(slice_status_address(3), 32'h3, 32'h3, "D13 status after a write of 0");
      write(slice_status_address(3), 32'h2);
      wait_cycles(100);
      expect_read(slice_status_address(3), 32'h3, 32'h1, "D13 status after a write of 1 to clear");
      write(group_config_address(3, NUM_GROUPS), group_config_word(5, 3000));
      write(group_config_address(3, 127), group_config_word(6, 3000));
      wait_cycles(100);
      expect_read(group_config_address(3, NUM_GROUPS), 32'hffff_ffff, 32'h0, "D13 group config beyond NUM_GROUPS");
      expect_read(group_state_address(3, NUM_GROUPS), 32'hffff_ffff, 32'h0, "D13 group state beyond NUM_GROUPS");
      expect_read(group_config_address(3, 127), 32'hffff_ffff, 32'h0, "D13 group config 127");
      set_queue(queue, NUM_GROUPS - 1, 0, 0);
      settle();
      load_queue(queue, 3, 2047, 2047);
      load_queue(queue + 1, 3, 2047, 2047);
      wait_cycles(600);
      if (rec_queue[queue] == 0 || rec_queue[queue + 1] == 0)
        fail("D13 queues in the first and last group were not both dispatched");

      // the scrub against link writes: appends over long idle periods
      write(slice_control_address(1), 32'h0);
      for (int t = 0; t < 4; t++)
        set_owner(1, 20 + t, 50 + t, GROUP_QUANTUM_MIN);
      for (int i = 0; i < SCRUB_QUEUES; i++)
        set_queue(SLICE_QUEUES + 512 + i, 20 + i % 4, 0, 0);
      settle();
      for (int i = 0; i < SCRUB_QUEUES; i++) begin
        send_beat(beat_update(SLICE_QUEUES + 512 + ((i * 37) % SCRUB_QUEUES), 1 + (i * 8) % 2047));
        wait_cycles(4 + $urandom_range(24));
      end
      wait_cycles(2000);
      if (pending_in_slice(1) != SCRUB_QUEUES)
        fail($sformatf("scrub test: %0d queues pending in slice 1, expected %0d", pending_in_slice(1), SCRUB_QUEUES));
      write(slice_control_address(1), 32'h1);
      wait_cycles(4 * SCRUB_QUEUES + 1000);
      if (pending_in_slice(1) != 0)
        fail($sformatf("scrub test: %0d of %0d queues appended over idle periods were lost", pending_in_slice(1), SCRUB_QUEUES));
      finish_run("lists");
    endtask

    // queues of each listed slice loaded while the slices are disabled, so that every list starts full
    task automatic load_disabled(int slices, int firsts[$], int groups[$], int count, int low, int high, string what);
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          write(slice_control_address(s), 32'h0);
      settle();
      for (int i = 0; i < count; i++)
        foreach (firsts[f])
          for (int s = 0; s < NUM_SLICES; s++)
            if (slices[s])
              load_queue(s * SLICE_QUEUES + firsts[f] + i, -1, low, high);
      wait_ingress_idle();
      wait_cycles(200);
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          foreach (groups[f])
            poll_read(group_state_address(s, groups[f]), 32'h07ff_0000, 32'(count) << 16,
                      $sformatf("%s: ready-list count of slice %0d group %0d loaded while disabled", what, s, groups[f]),
                      WRITE_LAND_CYCLES);
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          write(slice_control_address(s), 32'h1);
      wait_ingress_idle();
    endtask

    // a measurement window in which every listed group keeps a backlog
    localparam int BACKLOG_FLOOR = 16;

    task automatic backlogged_window(int slices, int firsts[$], int groups[$], int count, longint window, string what);
      int lowest;
      int lowest_listed;
      int here;
      longint stop;
      longint seqs[$];
      bit [31:0] data;
      lowest = count;
      lowest_listed = count;
      stop = cycle + window;
      while (cycle < stop) begin
        for (int s = 0; s < NUM_SLICES; s++)
          if (slices[s])
            foreach (firsts[f]) begin
              here = 0;
              for (int i = 0; i < count; i++)
                if (pending(s * SLICE_QUEUES + firsts[f] + i))
                  here++;
              if (here < lowest)
                lowest = here;
            end
        wait_cycles(4);
      end

      // while pulls hit, a slice takes no more updates than it dispatches, so the lists are shortest at the end
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          foreach (groups[g])
            seqs.push_back(read_issue(group_state_address(s, groups[g])));
      foreach (seqs[i]) begin
        read_wait(seqs[i], data);
        if (int'(data[26:16]) < lowest_listed)
          lowest_listed = int'(data[26:16]);
      end
      $display("%s: at least %0d of %0d queues of every group pending through the window, at least %0d listed at its end", what,
               lowest, count, lowest_listed);
      if (lowest_listed == 0)
        fail($sformatf("cycle %0d %s: a group's ready list read empty at the end of the measurement window", cycle, what));
      if (lowest < BACKLOG_FLOOR)
        fail($sformatf("cycle %0d %s: a group fell to %0d pending queues in the measurement window, %0d needed for a backlog", cycle,
                       what, lowest, BACKLOG_FLOOR));
    endtask

    // a group's deficit grows only when a replenish lifts a deficit that was not positive, so it never exceeds the quantum
    task automatic sample_deficits(int slices, int groups[$], int samples, string what);
      bit [19:0] addresses[$];
      int indices[$];
      longint seqs[$];
      bit [31:0] data;
      longint deficit;
      for (int s = 0; s < NUM_SLICES; s++)
        if (slices[s])
          foreach (groups[g]) begin
            addresses.push_back(group_state_address(s, groups[g]));
            indices.push_back(s * NUM_GROUPS + groups[g]);
          end
      repeat (samples) begin
        foreach (addresses[i])
          seqs.push_back(read_issue(addresses[i]));
        foreach (seqs[i]) begin
          read_wait(seqs[i], data);
          deficit = signed_field(longint'(data[15:0]), 16);
          if (deficit > group_quantum[indices[i]])
            fail($sformatf("cycle %0d %s: slice %0d group %0d deficit %0d above its quantum %0d", cycle, what,
                           indices[i] / NUM_GROUPS, indices[i] % NUM_GROUPS, deficit, group_quantum[indices[i]]));
        end
        seqs.delete();
        wait_cycles(37);
      end
    endtask

    // deficit round robin at both levels (D3, D4, review cases 4 and 5)
    task automatic run_deficits();
      real rate;
      longint count;
      int run_length;
      int longest;
      int count_first;
      int count_second;
      bit [31:0] data;
      real ratio;
      localparam int WEIGHT_QUEUES = 48;
      localparam int WEIGHT_TENANT = 194;
      localparam int WEIGHT_WINDOW = 3000;
      watchdog_limit = 150000;

      // D3, smallest group quantum with maximum-length commands
      for (int t = 60; t < 68; t++) begin
        set_owner(0, t - 60, t, 100);
        for (int i = 0; i < 4; i++)
          set_queue(16 * (t - 60) + i, t - 60, 0, 0);
      end
      set_owner(0, 8, 60, 100);
      for (int i = 0; i < 4; i++)
        set_queue(200 + i, 8, 0, 0);
      settle();
      expect_read(group_config_address(0, 3), 32'hffff_ffff, group_config_word(63, GROUP_QUANTUM_MIN), "D3 quantum clamp");
      for (int t = 60; t < 68; t++)
        for (int i = 0; i < 4; i++)
          load_queue(16 * (t - 60) + i, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(400);
      stats_clear();
      for (int k = 0; k < 4; k++) begin
        wait_cycles(400);
        expect_read(group_state_address(0, 8), 32'hffff_ffff, 32'h0, "D3 empty group through many rounds");
      end
      rate = real'(rec_slice[0]) / 1600.0;
      print_rate("D3 slice 0", rate);
      if (rate < 0.245)
        fail($sformatf("D3: slice 0 gave %0.4f dispatches per cycle with minimum quanta and maximum commands", rate));

      // the empty group joins
      trace_tenant = 60;
      for (int i = 0; i < 4; i++)
        load_queue(200 + i, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(200);
      trace_groups.delete();
      wait_cycles(2000);
      longest = 0;
      run_length = 0;
      count_first = 0;
      count_second = 0;
      foreach (trace_groups[i]) begin
        if (trace_groups[i] == 8) begin
          run_length++;
          count_second++;
        end else begin
          run_length = 0;
          count_first++;
        end
        if (run_length > longest)
          longest = run_length;
      end
      trace_tenant = -1;
      if (longest > 2 || count_first == 0 || count_second > count_first + 4 || count_first > count_second + 4)
        fail($sformatf("D3: after waking, group 8 took %0d in a row and %0d against %0d", longest, count_second, count_first));
      stop_and_empty("D3");

      // D4, one tenant loaded across many round boundaries
      give_groups(70, 10, 4'b1111, 256, 16, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      load_groups(4'b1111, 256, 16, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(500);
      measure_rate(1500, rate, count);
      print_rate("D4 one tenant", rate);
      if (rate < 0.98)
        fail($sformatf("D4: one loaded tenant gave %0.4f dispatches per cycle across round boundaries", rate));
      stop_and_empty("D4");

      // D4, a tenant idle for many rounds, then woken
      give_groups(71, 11, 4'b1111, 300, 8, 0, 0, GROUP_QUANTUM_MIN);
      give_groups(72, 12, 4'b1111, 310, 8, 0, 0, GROUP_QUANTUM_MIN);
      give_groups(73, 13, 4'b1111, 320, 8, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      load_groups(4'b1111, 300, 8, -1, MAX_LENGTH, MAX_LENGTH);
      load_groups(4'b1111, 310, 8, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(2000);
      load_groups(4'b1111, 320, 8, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(50);
      stats_clear();
      wait_cycles(1500);
      $display("D4 woken tenant: gaps %0d and %0d cycles, counts %0d %0d %0d", max_tenant_gap[71], max_tenant_gap[72],
               rec_tenant[71], rec_tenant[72], rec_tenant[73]);
      if (max_tenant_gap[71] > 250 || max_tenant_gap[72] > 250)
        fail($sformatf("D4: a woken tenant held the others off for %0d cycles", max_tenant_gap[71] > max_tenant_gap[72] ?
                       max_tenant_gap[71] : max_tenant_gap[72]));
      if (rec_tenant[73] == 0 || rec_tenant[73] > rec_tenant[71] + 64 || rec_tenant[73] > rec_tenant[72] + 64)
        fail($sformatf("D4: the woken tenant got %0d dispatches against %0d and %0d", rec_tenant[73], rec_tenant[71], rec_tenant[72]));
      stop_and_empty("D4 woken");

      // case 4, a throttled tenant with a positive deficit
      set_tenant(80, 7'h00, 7'h01, 8 * TENANT_QUANTUM_MIN);
      give_groups(80, 14, 4'b1111, 340, 8, 0, 0, GROUP_QUANTUM_MIN);
      for (int t = 81; t < 88; t++)
        give_groups(t, 15 + t - 81, 4'b1111, 360 + 8 * (t - 81), 4, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      load_groups(4'b1111, 340, 8, -1, 1024, 1024);
      for (int t = 81; t < 88; t++)
        load_groups(4'b1111, 360 + 8 * (t - 81), 4, -1, MAX_LENGTH, MAX_LENGTH);
      wait_cycles(1000);
      stats_clear();
      measure_rate(2000, rate, count);
      print_rate("case 4 beside a throttled tenant", rate);
      if (rate < 0.95)
        fail($sformatf("case 4: %0.4f dispatches per cycle while a throttled tenant holds a positive deficit", rate));
      for (int t = 81; t < 88; t++)
        if (rec_tenant[t] < count / 14)
          fail($sformatf("case 4: tenant %0d got %0d of %0d dispatches", t, rec_tenant[t], count));
      set_tenant(80, 0, 0, 8 * TENANT_QUANTUM_MIN);
      stop_and_empty("case 4");

      // case 5, tenant weights 1 to 8, both backlogged in every slice
      give_groups(90, 22, 4'b1111, 512, WEIGHT_QUEUES, 0, 0, GROUP_QUANTUM_MIN);
      give_groups(WEIGHT_TENANT, 23, 4'b1111, 576, WEIGHT_QUEUES, 0, 0, GROUP_QUANTUM_MIN);
      set_tenant(90, 0, 0, TENANT_QUANTUM_MIN);
      set_tenant(WEIGHT_TENANT, 0, 0, 8 * TENANT_QUANTUM_MIN);
      load_disabled(4'b1111, '{512, 576}, '{22, 23}, WEIGHT_QUEUES, MAX_LENGTH, MAX_LENGTH, "case 5");
      wait_cycles(WRITE_LAND_CYCLES + 100);
      stats_clear();
      backlogged_window(4'b1111, '{512, 576}, '{22, 23}, WEIGHT_QUEUES, 4000, "case 5");
      ratio = real'(rec_tenant_units[WEIGHT_TENANT]) / real'(rec_tenant_units[90] > 0 ? rec_tenant_units[90] : 1);
      $display("case 5: service ratio %0.3f for weights 1 to 8", ratio);
      if (ratio < 8.0 * 0.85 || ratio > 8.0 * 1.15)
        fail($sformatf("case 5: service ratio %0.3f for tenant quanta 1 to 8, tolerance 15 percent", ratio));
      stop_and_empty("case 5");

      // group weights 1, 1 and 2 within one tenant in every slice, all three groups backlogged
      give_groups(92, 18, 4'b1111, 640, WEIGHT_QUEUES, 0, 0, GROUP_QUANTUM_MIN);
      give_groups(92, 28, 4'b1111, 704, WEIGHT_QUEUES, 0, 0, GROUP_QUANTUM_MIN);
      give_groups(92, NUM_GROUPS - 2, 4'b1111, 768, WEIGHT_QUEUES, 0, 0, 2 * GROUP_QUANTUM_MIN);
      load_disabled(4'b1111, '{640, 704, 768}, '{18, 28, NUM_GROUPS - 2}, WEIGHT_QUEUES, 64, 64, "group weights");
      wait_cycles(WRITE_LAND_CYCLES + 100);
      stats_clear();
      backlogged_window(4'b1111, '{640, 704, 768}, '{18, 28, NUM_GROUPS - 2}, WEIGHT_QUEUES, WEIGHT_WINDOW, "group weights");
      for (int s = 0; s < NUM_SLICES; s++) begin
        count_first = int'(rec_group[s * NUM_GROUPS + 18]);
        count_second = int'(rec_group[s * NUM_GROUPS + 28]);
        count = rec_group[s * NUM_GROUPS + NUM_GROUPS - 2];
        $display("group weights: slice %0d dispatches %0d, %0d and %0d for quanta 1, 1 and 2", s, count_first, count_second, count);
        ratio = real'(count_second) / real'(count_first > 0 ? count_first : 1);
        if (ratio < 0.85 || ratio > 1.15)
          fail($sformatf("slice %0d group service ratio %0.3f for group quanta 1 to 1 (groups 28 and 18), tolerance 15 percent", s,
                         ratio));
        ratio = real'(count) / real'(count_first > 0 ? count_first : 1);
        if (ratio < 1.7 || ratio > 2.3)
          fail($sformatf("slice %0d group service ratio %0.3f for group quanta 1 to 2 (groups %0d and 18), tolerance 15 percent", s,
                         ratio, NUM_GROUPS - 2));
        ratio = real'(count) / real'(count_second > 0 ? count_second : 1);
        if (ratio < 1.7 || ratio > 2.3)
          fail($sformatf("slice %0d group service ratio %0.3f for group quanta 1 to 2 (groups %0d and 28), tolerance 15 percent", s,
                         ratio, NUM_GROUPS - 2));
      end
      sample_deficits(4'b1111, '{18, 28, NUM_GROUPS - 2}, 8, "group weights");
      finish_run("deficits");
    endtask

    // token buckets at the ports (D6, review cases 1 and 3)
    localparam int METER_TENANTS = 8;
    localparam int DEBT_TENANT = 23;
    int idle_queues[NUM_SLICES] = '{700, SLICE_QUEUES + 720, 2 * SLICE_QUEUES + 720, 3 * SLICE_QUEUES + 720};
    localparam int PARKED_QUEUE = 3 * SLICE_QUEUES + 700;
    localparam int DEPTH_QUEUE = 3 * SLICE_QUEUES + 710;

    bit [6:0] rate_queue_ops[6] = '{7'h00, 7'h00, 7'h00, 7'h00, 7'h11, 7'h21};
    bit [6:0] rate_queue_bytes[6] = '{7'h71, 7'h35, 7'h18, 7'h0f, 7'h00, 7'h23};
    int rate_queue_length[6] = '{256, 64, 16, 40, 100, 48};

    bit parked_active;
    longint parked_margin;
    longint parked_reads;

    // Every read that is answered after the wait began can take one slot of the queue's slice, a pull that the queue
    // may have needed, so the bound grows by one frame for each.
    task automatic check_parked_queue();
      longint update_tick;
      longint admit_tick;
      longint deadline;
      longint wait_ticks_needed;
      longint start;
      longint answered;
      longint slots;
      int seen;
      seen = 0;
      parked_margin = 64'h3fff_ffff_ffff_ffff;
      parked_reads = 0;
      while (parked_active) begin
        while (parked_active && !pending(PARKED_QUEUE))
          @(posedge clk_core);
        if (!parked_active)
          break;
        update_tick = q_update_tick[PARKED_QUEUE];
        wait_ticks_needed = ticks_to_reach(0, 16 * QUEUE_UNIT, 7'h18);
        admit_tick = q_record_tick[PARKED_QUEUE] + 1 + wait_ticks_needed;
        if (seen == 0)
          deadline = update_tick + 2 * PARK_CAP_TICKS + PARK_SLACK_TICKS + 256;
        else if (update_tick >= admit_tick)
          deadline = update_tick + 256;
        else
          deadline = 2 * admit_tick - update_tick + PARK_SLACK_TICKS + 256;
        answered = responses_total;
        slots = 0;
        while (parked_active && pending(PARKED_QUEUE) && ticks <= deadline + ticks_for_cycles(4 * slots)) begin
          @(posedge clk_core);
          slots = read_next_seq - answered;
        end
        if (!pending(PARKED_QUEUE)) begin
          if (deadline + ticks_for_cycles(4 * slots) - q_record_tick[PARKED_QUEUE] < parked_margin)
            parked_margin = deadline + ticks_for_cycles(4 * slots) - q_record_tick[PARKED_QUEUE];
          if (slots > parked_reads)
            parked_reads = slots;
        end
        if (parked_active && pending(PARKED_QUEUE)) begin
          fail($sformatf("cycle %0d case 3: parked queue %0d not dispatched by tick %0d (update at %0d, refill covers it by %0d, %0d reads in flight)",
                         cycle, PARKED_QUEUE, deadline + ticks_for_cycles(4 * slots), update_tick, admit_tick, slots));
          while (parked_active && pending(PARKED_QUEUE))
            @(posedge clk_core);
          $display("case 3: parked queue %0d dispatched at tick %0d", PARKED_QUEUE, ticks);
        end
        seen++;
      end
    endtask

    // tenants charged once after more than two stamp wraps, then again soon after
    localparam int WRAP_TENANTS = 32;
    localparam int WRAP_FIRST_TENANT = 200;
    localparam bit [6:0] WRAP_BYTE_CODE = 7'h01;
    bit wrap_checked;

    function automatic int wrap_queue(int index);
      return (index % NUM_SLICES) * SLICE_QUEUES + 900 + index / NUM_SLICES;
    endfunction

    bit [31:0] wrap_first_buckets[WRAP_TENANTS];
    bit [31:0] wrap_first_deficits[WRAP_TENANTS];
    longint wrap_first_tick;
    longint wrap_window_cycles;
    longint wrap_window_records[NUM_SLICES];

    // one burst of 64 reads, which under full load delays the parked queue's pulls
    task automatic read_tenant_words(output bit [31:0] buckets[WRAP_TENANTS], output bit [31:0] deficits[WRAP_TENANTS]);
      longint seq_buckets[WRAP_TENANTS];
      longint seq_deficit[WRAP_TENANTS];
      for (int i = 0; i < WRAP_TENANTS; i++) begin
        seq_buckets[i] = read_issue(tenant_address(WRAP_FIRST_TENANT + i, TENANT_BUCKETS));
        seq_deficit[i] = read_issue(tenant_address(WRAP_FIRST_TENANT + i, TENANT_DEFICIT));
      end
      for (int i = 0; i < WRAP_TENANTS; i++) begin
        read_wait(seq_buckets[i], buckets[i]);
        read_wait(seq_deficit[i], deficits[i]);
      end
    endtask

    task automatic check_wrap_tenants();
      bit [31:0] first_buckets[WRAP_TENANTS];
      bit [31:0] first_deficits[WRAP_TENANTS];
      bit [31:0] last_buckets[WRAP_TENANTS];
      bit [31:0] last_deficits[WRAP_TENANTS];
      longint first_tick;
      longint low;
      longint elapsed;
      longint expected;
      longint start_cycle;
      longint start_records[NUM_SLICES];
      first_buckets = wrap_first_buckets;
      first_deficits = wrap_first_deficits;
      first_tick = wrap_first_tick;
      while (ticks < first_tick + 2 * 4096 + 800)
        @(posedge clk_core);
      start_cycle = cycle;
      foreach (start_records[s])
        start_records[s] = rec_slice[s];
      for (int i = 0; i < WRAP_TENANTS; i++)
        load_queue(wrap_queue(i), 1, 8, 8);
      for (int i = 0; i < WRAP_TENANTS; i++)
        wait_dispatched(wrap_queue(i), 20000, "wrap tenants, first command");
      wait_cycles(600);
      for (int i = 0; i < WRAP_TENANTS; i++)
        load_queue(wrap_queue(i), 1, 9, 9);
      for (int i = 0; i < WRAP_TENANTS; i++)
        wait_dispatched(wrap_queue(i), 20000, "wrap tenants, second command");
      wait_cycles(100);
      read_tenant_words(last_buckets, last_deficits);
      wrap_window_cycles = cycle - start_cycle;
      foreach (start_records[s])
        wrap_window_records[s] = rec_slice[s] - start_records[s];

      // Refills compose, so the last bucket follows from the first and the stamps. The first stamp is the rate write's
      // and the last the second command's, each known to the bench within a few hundred ticks, which fixes the wraps.
      for (int i = 0; i < WRAP_TENANTS; i++) begin
        low = longint'(12'(last_deficits[i][11:0] - first_deficits[i][11:0]));
        elapsed = low + 4096 * ((q_record_tick[wrap_queue(i)] - t_rate_tick[WRAP_FIRST_TENANT + i] - low + 2048) / 4096);
        expected = signed_field(longint'(first_buckets[i][19:0]), 20) + elapsed * rate_per_tick(WRAP_BYTE_CODE) - 17 * TENANT_UNIT;
        if (signed_field(longint'(last_buckets[i][19:0]), 20) != expected)
          fail($sformatf("cycle %0d tenant %0d byte bucket %0d after two commands %0d ticks after its stamp, expected %0d",
                         cycle, WRAP_FIRST_TENANT + i, signed_field(longint'(last_buckets[i][19:0]), 20), elapsed, expected));
      end
      wrap_checked = 1'b1;
    endtask

    // every idle queue's stamp is refreshed at least once in 2^15 ticks
    task automatic check_scrub_age(longint at_tick);
      longint now_seq;
      longint seqs[NUM_SLICES];
      bit [31:0] now_word;
      bit [31:0] data;
      longint age;
      while (ticks < at_tick)
        @(posedge clk_core);
      now_seq = read_issue(ADDR_NOW);
      foreach (idle_queues[s])
        seqs[s] = read_issue(queue_state_address(idle_queues[s], 1'b1));
      read_wait(now_seq, now_word);
      foreach (idle_queues[s]) begin
        read_wait(seqs[s], data);
        age = longint'(16'(now_word[15:0] - data[21:6]));
        $display("scrub: queue %0d stamp %0d ticks old at tick %0d", idle_queues[s], age, ticks);
        if (age > SCRUB_TICKS + METER_SLACK && age < 65536 - METER_SLACK)
          fail($sformatf("cycle %0d scrub: idle queue %0d has a stamp %0d ticks old, at most %0d allowed", cycle, idle_queues[s], age,
                         SCRUB_TICKS));
      end
    endtask

    task automatic run_metering();
      bit [31:0] data;
      longint bucket_read;
      longint bucket_tick;
      longint rate_write_tick;
      longint burst_units;
      longint burst_end;
      longint upper;
      longint lower;
      longint target;
      bit [6:0] code;
      longint rate;
      longint write_tick;
      longint positive_min;
      longint positive_max;
      longint return_deadline;
      longint debt_records;
      longint return_tick;
      longint phase_start_cycle;
      longint phase_start_slice[NUM_SLICES];
      longint phase_start_tick;
      longint idle_start;
      longint stored;
      longint served;
      longint needed;
      longint window_ticks;
      longint per_command;
      real slice_rate;
      watchdog_limit = 400000;

      // background tenants own groups 0 to 7 in every slice
      for (int t = 1; t <= METER_TENANTS; t++)
        give_groups(t, t - 1, 4'b1111, 8 * (t - 1), 8, 0, 0, GROUP_QUANTUM_MIN);
      give_groups(DEBT_TENANT, 39, 4'b1111, 800, 8, 0, 0, GROUP_QUANTUM_MIN);
      for (int i = 0; i < 6; i++) begin
        set_owner(3, 40 + i, 20, GROUP_QUANTUM_MIN);
        set_queue(3 * SLICE_QUEUES + 600 + i, 40 + i, rate_queue_ops[i], rate_queue_bytes[i]);
      end
      set_owner(3, 36, 20, GROUP_QUANTUM_MIN);
      set_queue(DEPTH_QUEUE, 36, 7'h00, 7'h7f);
      set_owner(3, 37, 21, GROUP_QUANTUM_MIN);
      set_queue(PARKED_QUEUE, 37, 7'h00, 7'h18);
      for (int s = 0; s < NUM_SLICES; s++) begin
        set_owner(s, 38, 22, GROUP_QUANTUM_MIN);
        set_queue(idle_queues[s], 38, 7'h00, 7'h41);
      end
      for (int i = 0; i < WRAP_TENANTS; i++) begin
        set_tenant(WRAP_FIRST_TENANT + i, 7'h00, WRAP_BYTE_CODE, TENANT_QUANTUM_MIN);
        set_owner(i % NUM_SLICES, 8 + i / NUM_SLICES, WRAP_FIRST_TENANT + i, GROUP_QUANTUM_MIN);
        set_queue(wrap_queue(i), 8 + i / NUM_SLICES, 7'h00, 7'h00);
      end
      for (int i = 0; i < 6; i++)
        q_urgent[3 * SLICE_QUEUES + 600 + i] = 1'b1;
      q_urgent[DEPTH_QUEUE] = 1'b1;
      q_urgent[PARKED_QUEUE] = 1'b1;
      foreach (idle_queues[s])
        q_urgent[idle_queues[s]] = 1'b1;

      // the idle queues start their idle time first
      settle();
      foreach (idle_queues[s])
        load_queue(idle_queues[s], 1, 1, 1);
      idle_start = 0;
      foreach (idle_queues[s]) begin
        wait_dispatched(idle_queues[s], cycles_for_ticks(4000), "D6 first dispatch");
        if (q_record_tick[idle_queues[s]] > idle_start)
          idle_start = q_record_tick[idle_queues[s]];
      end
      fork
        check_scrub_age(idle_start + 3 * SCRUB_TICKS / 2);
      join_none

      // case 1, a tenant driven deep into debt
      set_tenant(DEBT_TENANT, 7'h00, 7'h01, TENANT_QUANTUM_MIN);
      wait_ingress_idle();
      rate_write_tick = ticks;
      wait_cycles(300);
      read(tenant_address(DEBT_TENANT, TENANT_BUCKETS), data);
      bucket_read = signed_field(longint'(data[19:0]), 20);
      bucket_tick = ticks;
      load_groups(4'b1111, 800, 8, -1, MAX_LENGTH, MAX_LENGTH);
      begin
        longint start;
        start = cycle;
        while (!(rec_tenant[DEBT_TENANT] > 0 && cycle - last_tenant_cycle[DEBT_TENANT] > 1500) && cycle - start < 20000)
          @(posedge clk_core);
      end
      burst_units = rec_tenant_units[DEBT_TENANT];
      burst_end = ticks;
      debt_records = rec_tenant[DEBT_TENANT];
      upper = bucket_read + (burst_end - rate_write_tick + METER_SLACK) - burst_units * TENANT_UNIT;
      lower = bucket_read - burst_units * TENANT_UNIT;
      $display("case 1: %0d commands in the burst, byte bucket between %0d and %0d", debt_records, lower, upper);
      if (debt_records == 0)
        fail("case 1: the tenant was never dispatched");
      if (upper >= 0)
        fail($sformatf("case 1: the tenant stopped at %0d commands with a positive bucket", debt_records));
      target = upper < 0 ? (-upper + 57999) / 58000 : 1;
      if (target < 1)
        target = 1;
      code = rate_code_at_most(target);
      rate = rate_per_tick(code);
      set_tenant(DEBT_TENANT, 7'h00, code, TENANT_QUANTUM_MIN);
      wait_ingress_idle();
      write_tick = ticks;
      upper = upper + (write_tick - burst_end + METER_SLACK);
      positive_min = write_tick + (upper < 0 ? (-upper) / rate : 0) - 4;
      positive_max = write_tick + 16 + ((-lower) + rate) / rate;
      return_deadline = positive_max + ticks_for_cycles(PROFILE_RETURN_CYCLES + 4000);
      $display("case 1: byte rate code %02h, back in profile between tick %0d and %0d, now %0d", code, positive_min, positive_max,
               write_tick);
      $display("case 1: the debt repays in %0d ticks, across %0d wraps of the tenant stamp", positive_max - write_tick,
               (positive_max - write_tick) / 4096);

      // full load
      settle();
      read_tenant_words(wrap_first_buckets, wrap_first_deficits);
      wrap_first_tick = ticks;
      for (int t = 1; t <= METER_TENANTS; t++)
        load_groups(4'b1111, 8 * (t - 1), 8, -1, 64, MAX_LENGTH);
      for (int i = 0; i < 6; i++)
        load_queue(3 * SLICE_QUEUES + 600 + i, -1, rate_queue_length[i], rate_queue_length[i]);
      load_queue(PARKED_QUEUE, -1, 16, 16);
      parked_active = 1'b1;
      wrap_checked = 1'b0;
      fork
        check_parked_queue();
        check_wrap_tenants();
      join_none
      wait_cycles(2000);
      phase_start_cycle = cycle;
      phase_start_tick = ticks;
      for (int s = 0; s < NUM_SLICES; s++)
        phase_start_slice[s] = rec_slice[s];
      for (int i = 0; i < 6; i++)
        rec_queue[3 * SLICE_QUEUES + 600 + i] = 0;

      // the depth queue, full after its idle time
      trace_queue = DEPTH_QUEUE;
      trace_ticks.delete();
      load_queue(DEPTH_QUEUE, 1, 1024, 1024);
      wait_dispatched(DEPTH_QUEUE, cycles_for_ticks(1500), "depth");
      for (int attempt = 0; attempt < 4; attempt++) begin
        read(queue_state_address(DEPTH_QUEUE, 1'b0), data);
        stored = signed_field(longint'(data[23:0]), 24);
        upper = QUEUE_BYTE_DEPTH - 1024 * QUEUE_UNIT + rate_per_tick(7'h7f) * (ticks - q_record_tick[DEPTH_QUEUE] + 2);
        if (stored >= QUEUE_BYTE_DEPTH - 1024 * QUEUE_UNIT && stored <= upper)
          break;
        wait_cycles(50);
      end
      if (stored < QUEUE_BYTE_DEPTH - 1024 * QUEUE_UNIT || stored > upper)
        fail($sformatf("depth: byte bucket %0d after one command of 1024 units from a full bucket, expected %0d to %0d", stored,
                       QUEUE_BYTE_DEPTH - 1024 * QUEUE_UNIT, upper));
      load_queue(DEPTH_QUEUE, 7, 1024, 1024);
      wait_cycles(cycles_for_ticks(1500));
      if (trace_ticks.size() < 5)
        fail($sformatf("depth: queue %0d dispatched %0d commands of 1024 units in 1500 ticks", DEPTH_QUEUE, trace_ticks.size()));
      trace_queue = -1;

      // wait for the debt and the idle time
      return_tick = -1;
      while (ticks < idle_start + 65600 || (return_tick < 0 && ticks <= return_deadline)) begin
        @(posedge clk_core);
        if (return_tick < 0 && rec_tenant[DEBT_TENANT] > debt_records) begin
          return_tick = ticks;
          $display("case 1: tenant back at tick %0d", return_tick);
          if (return_tick < positive_min)
            fail($sformatf("case 1: tenant %0d dispatched at tick %0d, before its bucket turned positive at %0d", DEBT_TENANT,
                           return_tick, positive_min));
        end
      end
      if (return_tick < 0)
        fail($sformatf("case 1: tenant %0d not back in profile by tick %0d (bucket positive by %0d)", DEBT_TENANT, return_deadline,
                       positive_max));

      // D6, the full load kept the slices at one dispatch per frame, outside the wrap tenants' reads
      for (int s = 0; s < 3; s++) begin
        slice_rate = real'(rec_slice[s] - phase_start_slice[s] - wrap_window_records[s]) /
                     real'(cycle - phase_start_cycle - wrap_window_cycles);
        $display("D6: slice %0d gave %0.5f dispatches per cycle over %0d cycles", s, slice_rate, cycle - phase_start_cycle);
        if (slice_rate < 0.249)
          fail($sformatf("D6: slice %0d gave %0.5f dispatches per cycle under full load", s, slice_rate));
      end

      // rate codes kept their floor
      window_ticks = ticks - phase_start_tick;
      for (int i = 0; i < 6; i++) begin
        needed = ticks_to_reach(0, longint'(rate_queue_length[i]) * QUEUE_UNIT, rate_queue_bytes[i]);
        if (ticks_to_reach(0, QUEUE_UNIT, rate_queue_ops[i]) > needed)
          needed = ticks_to_reach(0, QUEUE_UNIT, rate_queue_ops[i]);
        per_command = 2 * needed + PARK_SLACK_TICKS + 128;
        served = rec_queue[3 * SLICE_QUEUES + 600 + i];
        $display("rate code queue %0d: %0d commands in %0d ticks, one per %0d ticks allowed at most", i, served, window_ticks,
                 per_command);
        if (served < window_ticks / per_command - 2)
          fail($sformatf("rate codes %02h %02h: %0d commands in %0d ticks, at least %0d expected", rate_queue_ops[i],
                         rate_queue_bytes[i], served, window_ticks, window_ticks / per_command - 2));
      end

      if (!wrap_checked)
        fail("wrap tenants: the check did not finish within the full load");

      // D6, the idle queues come back with a full bucket
      parked_active = 1'b0;
      $display("case 3: parked queue %0d dispatched at least %0d ticks inside its bound, with up to %0d reads in flight in one wait",
               PARKED_QUEUE, parked_margin, parked_reads);
      foreach (idle_queues[s])
        load_queue(idle_queues[s], 1, 1, 1);
      foreach (idle_queues[s]) begin
        wait_dispatched(idle_queues[s], cycles_for_ticks(2 * PARK_CAP_TICKS + PARK_SLACK_TICKS + 300), "D6 after the idle time");
        $display("D6: queue %0d idle for %0d ticks, dispatched %0d ticks after its update", idle_queues[s],
                 q_record_tick[idle_queues[s]] - idle_start, q_record_tick[idle_queues[s]] - q_update_tick[idle_queues[s]]);
        read(queue_state_address(idle_queues[s], 1'b0), data);
        stored = signed_field(longint'(data[23:0]), 24);
        if (stored < QUEUE_BYTE_DEPTH - QUEUE_UNIT || stored > QUEUE_BYTE_DEPTH)
          fail($sformatf("D6: queue %0d byte bucket %0d after an idle time of %0d ticks and one unit, expected %0d", idle_queues[s],
                         stored, q_record_tick[idle_queues[s]] - idle_start, QUEUE_BYTE_DEPTH - QUEUE_UNIT));
      end
      finish_run("metering");
    endtask

    // tenant state under load (D5, D8)
    task automatic run_tenants();
      real rate;
      longint count;
      longint start_cycle;
      longint start_tick;
      longint start_slice;
      longint floor_units;
      int owners[4] = '{32, 31, 30, 32};
      int upper_tenants[6] = '{240, 241, 244, 247, 250, 253};
      watchdog_limit = 120000;

      // D5, loaded tenants in the lower half with a throttled one among them
      for (int t = 0; t < 10; t++)
        give_groups(t, t, 4'b1111, 16 * t, 6, 0, 0, GROUP_QUANTUM_MIN);
      set_tenant(12, 7'h00, 7'h35, TENANT_QUANTUM_MIN);
      give_groups(12, 12, 4'b1111, 200, 4, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      for (int t = 0; t < 10; t++)
        wait_watch(t, 4'b1111, 16 * t, 6);
      for (int t = 0; t < 10; t++)
        load_groups(4'b1111, 16 * t, 6, -1, 16, 512);
      load_groups(4'b1111, 200, 4, -1, 256, 256);
      wait_cycles(1500);
      stats_clear();
      start_tick = ticks;
      measure_rate(4000, rate, count);
      print_rate("D5 lower half with a throttled tenant", rate);
      if (rate < 0.98)
        fail($sformatf("D5: %0.4f dispatches per cycle with all tenants in one half", rate));
      floor_units = (rate_per_tick(7'h35) * (ticks - start_tick)) / TENANT_UNIT / 2;
      $display("D5: throttled tenant got %0d units, floor %0d", rec_tenant_units[12], floor_units);
      if (rec_tenant_units[12] < floor_units)
        fail($sformatf("D5: throttled tenant 12 got %0d units, at least %0d expected from its rate", rec_tenant_units[12], floor_units));


      // D8, owner writes while the group is popped
      set_owner(0, 30, 30, GROUP_QUANTUM_MIN);
      set_owner(0, 31, 31, GROUP_QUANTUM_MIN);
      for (int i = 0; i < 5; i++) begin
        set_queue(600 + i, 30, 0, 0);
        set_queue(610 + i, 31, 0, 0);
      end
      settle();
      wait_watch(31, 4'b0001, 610, 5);
      for (int i = 0; i < 5; i++) begin
        load_queue(600 + i, -1, 100, 100);
        load_queue(610 + i, -1, 100, 100);
      end
      wait_cycles(300);
      start_cycle = cycle;
      start_slice = rec_slice[0];
      for (int k = 0; k < 12; k++) begin
        wait_cycles(100 + $urandom_range(300));
        repeat ($urandom_range(3))
          @(negedge clk_core);
        write(group_config_address(0, 30), group_config_word(owners[k % 4], GROUP_QUANTUM_MIN));
      end
      write(group_config_address(0, 30), group_config_word(32, GROUP_QUANTUM_MIN));
      wait_ingress_idle();
      wait_cycles(400);
      stats_clear();
      wait_cycles(2000);
      if (rec_tenant[30] != 0 || rec_tenant[32] == 0 || rec_tenant[31] == 0)
        fail($sformatf("D8: after the owner changes, tenants 30, 31 and 32 got %0d, %0d and %0d dispatches", rec_tenant[30],
                       rec_tenant[31], rec_tenant[32]));
      rate = real'(rec_slice[0]) / 2000.0;
      if (rate < 0.24)
        fail($sformatf("D8: slice 0 gave %0.4f dispatches per cycle after owner changes", rate));

      // unmetered tenants are never charged, so their buckets keep the reset value
      for (int t = 0; t < 10; t++)
        expect_read(tenant_address(t, TENANT_BUCKETS), 32'hffff_ffff, 32'h0, $sformatf("D5: buckets of unmetered tenant %0d", t));
      stop_and_empty("D8");

      // loaded tenants at the top of the tenant space, where the pick wraps
      foreach (upper_tenants[i])
        give_groups(upper_tenants[i], 40 + i, 4'b1111, 700 + 8 * i, 6, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      foreach (upper_tenants[i])
        wait_watch(upper_tenants[i], 4'b1111, 700 + 8 * i, 6);
      foreach (upper_tenants[i])
        load_groups(4'b1111, 700 + 8 * i, 6, -1, 16, 512);
      wait_cycles(800);
      stats_clear();
      measure_rate(1500, rate, count);
      print_rate("upper half", rate);
      if (rate < 0.98)
        fail($sformatf("upper half: %0.4f dispatches per cycle with the tenants at the top of the tenant space", rate));
      foreach (upper_tenants[i])
        if (real'(rec_tenant[upper_tenants[i]]) < 0.6 * real'(count) / real'($size(upper_tenants)))
          fail($sformatf("upper half: tenant %0d got %0d of %0d dispatches", upper_tenants[i], rec_tenant[upper_tenants[i]], count));

      // the top two tenants alone, found only by the wrapping search
      stats_clear();
      foreach (upper_tenants[i])
        if (i >= 2)
          stop_groups(4'b1111, 700 + 8 * i, 6);
      wait_cycles(1000);
      if (rec_tenant[240] == 0 || rec_tenant[241] == 0)
        fail($sformatf("upper half: tenants 240 and 241 alone got %0d and %0d dispatches", rec_tenant[240], rec_tenant[241]));
      wait_report("tenant waits");
      finish_run("tenants");
    endtask

    localparam bit [6:0] STATE_OPS_CODE = 7'h01;
    localparam bit [6:0] STATE_BYTE_CODE = 7'h0d;
    localparam int STATE_ROUNDS = 5;
    localparam int STATE_ROUNDS_MAX = 16;

    task automatic read_state_word(int queue, output bit [63:0] word);
      longint low;
      longint high;
      bit [31:0] data;
      low = read_issue(queue_state_address(queue, 1'b0));
      high = read_issue(queue_state_address(queue, 1'b1));
      read_wait(low, data);
      word[31:0] = data;
      read_wait(high, data);
      word[63:32] = data;
    endtask

    // one admission of the given length between two stored words
    function automatic void check_state_charge(int queue, bit [63:0] earlier, bit [63:0] later, int length);
      longint elapsed;
      longint bytes;
      longint operations;
      elapsed = longint'(16'(later[53:38] - earlier[53:38]));
      bytes = refill(signed_field(longint'(earlier[23:0]), 24), elapsed, STATE_BYTE_CODE, QUEUE_BYTE_DEPTH) -
              longint'(length) * QUEUE_UNIT;
      operations = refill(signed_field(longint'(earlier[37:24]), 14), elapsed, STATE_OPS_CODE, QUEUE_OPS_DEPTH) - QUEUE_UNIT;
      if (signed_field(longint'(later[23:0]), 24) != bytes || signed_field(longint'(later[37:24]), 14) != operations)
        fail($sformatf("cycle %0d queue %0d state %016h after one command of %0d units from %016h, %0d ticks apart: expected buckets %0d and %0d",
                       cycle, queue, later, length, earlier, elapsed, bytes, operations));
    endfunction

    // register classes, reset values, clamps, tags and order (D12)
    task automatic run_config();
      bit [31:0] data;
      bit [31:0] previous;
      longint seqs[$];
      bit [31:0] expected[$];
      bit [19:0] address;
      int tenants[5] = '{0, 1, 127, 128, 255};
      int sample_queues[4] = '{0, 1, 513, 1023};
      bit [19:0] addresses[$];
      bit [31:0] values[$];
      bit [19:0] empty_addresses[11] = '{20'h00003, 20'h0000f, 20'h20000, 20'h3ffff, 20'h80000, 20'hf0001, 20'h10400, 20'h40400,
                                         20'h51fff, 20'h62002, 20'h73000};
      bit [7:0] low_ones[NUM_SLICES];
      bit [7:0] low_zeros[NUM_SLICES];
      bit low_seen;
      int length;
      int rounds;
      watchdog_limit = 80000;

      // reset values
      expect_read(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
      expect_read(ADDR_STATUS, 32'hffff_ffff, 32'h3, "STATUS after reset");
      read(ADDR_NOW, previous);
      wait_cycles(200);
      read(ADDR_NOW, data);
      if (data[31:16] != 0 || data[15:0] == previous[15:0] || 16'(data[15:0] - previous[15:0]) > 16'(ticks_for_cycles(400) + 4))
        fail($sformatf("NOW read %08h then %08h over 200 cycles", previous, data));
      foreach (tenants[i]) begin
        expect_read(tenant_address(tenants[i], TENANT_RATE), 32'hffff_ffff, TENANT_RATE_RESET, "TENANT_RATE reset");
        expect_read(tenant_address(tenants[i], TENANT_BUCKETS), 32'hffff_ffff, 32'h0, "TENANT_BUCKETS reset");
        expect_read(tenant_address(tenants[i], TENANT_DEFICIT), 32'hffff_f000, 32'h0, "TENANT_DEFICIT reset");
        expect_read(tenant_address(tenants[i], TENANT_FLAGS), 32'hffff_ffff, 32'h1, "TENANT_FLAGS reset");
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        foreach (sample_queues[i]) begin
          int queue;
          queue = s * SLICE_QUEUES + sample_queues[i];
          expect_read(queue_param_address(queue), 32'hffff_ffff, 32'h0, "QUEUE_PARAM reset");
          expect_read(queue_state_address(queue, 1'b0), 32'hff00_0000 | 32'h00ff_ffff, 32'h0, "QUEUE_STATE_LO reset buckets");
          expect_read(queue_state_address(queue, 1'b1), 32'h0000_003f, 32'h0, "QUEUE_STATE_HI reset operations bucket");
        end
        expect_read(group_config_address(s, NUM_GROUPS), 32'hffff_ffff, 32'h0, "GROUP_CONFIG beyond NUM_GROUPS");
        expect_read(slice_control_address(s), 32'hffff_ffff, SLICE_CONTROL_RESET, "SLICE_CONTROL reset");
        expect_read(slice_status_address(s), 32'hffff_ffff, 32'h1, "SLICE_STATUS reset");
      end

      // every group of every slice
      for (int s = 0; s < NUM_SLICES; s++)
        for (int g = 0; g < NUM_GROUPS; g++) begin
          addresses.push_back(group_config_address(s, g));
          values.push_back(GROUP_CONFIG_RESET);
          addresses.push_back(group_state_address(s, g));
          values.push_back(32'h0);
        end
      expect_reads(addresses, values, "GROUP_CONFIG and GROUP_STATE reset");
      addresses.delete();
      values.delete();

      // addresses that hold nothing
      foreach (empty_addresses[i]) begin
        address = empty_addresses[i];
        write(address, 32'hdead_beef);
        wait_ingress_idle();
        wait_cycles(20);
        expect_read(address, 32'hffff_ffff, 32'h0, $sformatf("address %05h that holds nothing", address));
      end

      // read-only registers drop writes
      write(ADDR_ID, 32'h0);
      write(ADDR_STATUS, 32'h0);
      write(tenant_address(9, TENANT_BUCKETS), 32'h1234_5678);
      write(tenant_address(9, TENANT_DEFICIT), 32'h1234_5678);
      write(tenant_address(9, TENANT_FLAGS), 32'h6);
      write(queue_state_address(5, 1'b0), 32'h1234_5678);
      write(queue_state_address(5, 1'b1), 32'h1234_5678);
      write(group_state_address(1, 5), 32'h1234_5678);
      settle();
      expect_read(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
      expect_read(ADDR_STATUS, 32'hffff_ffff, 32'h3, "STATUS after a write");
      expect_read(tenant_address(9, TENANT_BUCKETS), 32'hffff_ffff, 32'h0, "TENANT_BUCKETS after a write");
      expect_read(tenant_address(9, TENANT_DEFICIT), 32'hffff_f000, 32'h0, "TENANT_DEFICIT after a write");
      expect_read(tenant_address(9, TENANT_FLAGS), 32'hffff_ffff, 32'h1, "TENANT_FLAGS after a write");
      expect_read(queue_state_address(5, 1'b0), 32'hffff_ffff, 32'h0 | 32'h0, "QUEUE_STATE_LO after a write");
      expect_read(group_state_address(1, 5), 32'hffff_ffff, 32'h0, "GROUP_STATE after a write");

      // written values and clamps
      write(tenant_address(9, TENANT_RATE), tenant_rate_word(7'h23, 7'h45, 100));
      write(tenant_address(10, TENANT_RATE), tenant_rate_word(7'h7f, 7'h01, TENANT_QUANTUM_MAX));
      write(tenant_address(11, TENANT_RATE), tenant_rate_word(7'h00, 7'h00, TENANT_QUANTUM_MIN - 1));
      write(tenant_address(12, TENANT_RATE), tenant_rate_word(7'h00, 7'h00, TENANT_QUANTUM_MIN + 1));
      write(queue_param_address(1024 + 77), 32'hffe0_0000 | queue_param_word(7'h12, 7'h34, 17));
      write(queue_param_address(3 * 1024 + 1023), queue_param_word(7'h7f, 7'h7f, NUM_GROUPS - 1));
      write(group_config_address(1, 17), group_config_word(200, 5));
      write(group_config_address(2, NUM_GROUPS - 1), 32'hfff0_0000 | group_config_word(255, GROUP_QUANTUM_MAX));
      write(group_config_address(3, 2), group_config_word(7, GROUP_QUANTUM_MIN + 1));
      write(slice_control_address(2), 32'hffff_fffe);
      settle();
      expect_read(tenant_address(9, TENANT_RATE), 32'hffff_ffff, tenant_rate_word(7'h23, 7'h45, TENANT_QUANTUM_MIN), "tenant quantum clamp");
      expect_read(tenant_address(10, TENANT_RATE), 32'hffff_ffff, tenant_rate_word(7'h7f, 7'h01, TENANT_QUANTUM_MAX), "tenant quantum at most");
      expect_read(tenant_address(11, TENANT_RATE), 32'hffff_ffff, tenant_rate_word(0, 0, TENANT_QUANTUM_MIN), "tenant quantum one below the minimum");
      expect_read(tenant_address(12, TENANT_RATE), 32'hffff_ffff, tenant_rate_word(0, 0, TENANT_QUANTUM_MIN + 1), "tenant quantum one above the minimum");
      expect_read(queue_param_address(1024 + 77), 32'hffff_ffff, queue_param_word(7'h12, 7'h34, 17), "QUEUE_PARAM with head length bits written");
      expect_read(queue_param_address(3 * 1024 + 1023), 32'hffff_ffff, queue_param_word(7'h7f, 7'h7f, NUM_GROUPS - 1), "QUEUE_PARAM last queue");
      expect_read(group_config_address(1, 17), 32'hffff_ffff, group_config_word(200, GROUP_QUANTUM_MIN), "group quantum clamp");
      expect_read(group_config_address(2, NUM_GROUPS - 1), 32'hffff_ffff, group_config_word(255, GROUP_QUANTUM_MAX), "group quantum at most");
      expect_read(group_config_address(3, 2), 32'hffff_ffff, group_config_word(7, GROUP_QUANTUM_MIN + 1), "group quantum one above the minimum");
      expect_read(slice_control_address(2), 32'hffff_ffff, 32'h0, "SLICE_CONTROL disabled, reserved bits");
      write(slice_control_address(2), 32'hffff_ffff);
      settle();
      expect_read(slice_control_address(2), 32'hffff_ffff, 32'h1, "SLICE_CONTROL enabled, reserved bits");

      // tenant flags and buckets follow a metered tenant
      expect_read(tenant_address(10, TENANT_FLAGS), 32'h4, 32'h0, "TENANT_FLAGS with no work");
      write(tenant_address(9, TENANT_RATE), tenant_rate_word(0, 0, TENANT_QUANTUM_MIN));
      write(tenant_address(10, TENANT_RATE), tenant_rate_word(0, 0, TENANT_QUANTUM_MIN));
      write(queue_param_address(1024 + 77), queue_param_word(0, 0, 0));
      write(queue_param_address(3 * 1024 + 1023), queue_param_word(0, 0, 0));

      // the update sets the head length read back in QUEUE_PARAM
      write(slice_control_address(1), 32'h0);
      settle();
      send_beat(beat_update(1024 + 77, 1234));
      poll_read(queue_param_address(1024 + 77), 32'hffe0_0000, 32'(1234) << 21, "QUEUE_PARAM head length", 2000);
      send_beat(beat_update(1024 + 77, 17));
      poll_read(queue_param_address(1024 + 77), 32'hffe0_0000, 32'(17) << 21, "QUEUE_PARAM head length replaced", 2000);
      expect_read(group_state_address(1, 0), 32'h07ff_0000, 32'h0001_0000, "GROUP_STATE count of a listed queue");
      write(slice_control_address(1), 32'h1);
      wait_dispatched(1024 + 77, 2000, "config");

      // D12, reads while dispatch_ready is low
      for (int t = 1; t <= 4; t++)
        give_groups(t, t, 4'b1111, 8 * t, 8, 0, 0, GROUP_QUANTUM_MIN + t);
      settle();
      for (int t = 1; t <= 4; t++)
        load_groups(4'b1111, 8 * t, 8, -1, 1, 64);
      wait_cycles(300);
      ready_mode = 2;
      for (int k = 0; k < 48; k++) begin
        int slice;
        int group;
        slice = k % 4;
        group = 1 + (k / 4) % 4;
        if (k % 3 == 0) begin
          seqs.push_back(read_issue(ADDR_ID));
          expected.push_back(ID_VALUE);
        end else begin
          seqs.push_back(read_issue(group_config_address(slice, group)));
          expected.push_back(group_config_word(group, GROUP_QUANTUM_MIN + group));
        end
      end
      wait_cycles(600);
      if (dispatch_valid !== 1'b1)
        fail("D12: no record waiting while dispatch_ready is low");
      ready_mode = 0;
      foreach (seqs[i]) begin
        read_wait(seqs[i], data);
        if (data != expected[i])
          fail($sformatf("D12: read %0d while dispatch_ready was low gave %08h, expected %08h", i, data, expected[i]));
      end
      seqs.delete();
      expected.delete();

      // D12, reads at full load with dispatch_ready toggling
      ready_mode = 1;
      ready_percent = 70;
      for (int k = 0; k < 200; k++) begin
        int slice;
        int group;
        slice = k % 4;
        group = 1 + (k / 4) % 4;
        seqs.push_back(read_issue(group_config_address(slice, group)));
        expected.push_back(group_config_word(group, GROUP_QUANTUM_MIN + group));
        wait_cycles($urandom_range(6));
      end
      foreach (seqs[i]) begin
        read_wait(seqs[i], data);
        if (data != expected[i])
          fail($sformatf("D12: read %0d at full load gave %08h, expected %08h", i, data, expected[i]));
      end
      ready_mode = 0;
      seqs.delete();
      expected.delete();

      // reads of each slice between writes to it, beat after beat
      for (int s = 0; s < NUM_SLICES; s++)
        set_queue(s * SLICE_QUEUES + 900, 3, 7'h15, 7'h26);
      settle();
      for (int k = 0; k < 32; k++) begin
        int slice;
        slice = k % 4;
        case ((k / 4) % 4)
          0: begin
            seqs.push_back(read_issue(queue_param_address(slice * SLICE_QUEUES + 900)));
            expected.push_back(queue_param_word(7'h15, 7'h26, 3));
          end
          1: begin
            seqs.push_back(read_issue(group_config_address(slice, 2)));
            expected.push_back(group_config_word(2, GROUP_QUANTUM_MIN + 2));
          end
          2: begin
            seqs.push_back(read_issue(slice_control_address(slice)));
            expected.push_back(32'h1);
          end
          default: begin
            seqs.push_back(read_issue(group_state_address(slice, NUM_GROUPS - 1)));
            expected.push_back(32'h0);
          end
        endcase
        write(group_config_address(slice, 3), group_config_word(3, GROUP_QUANTUM_MIN + 3));
        write(queue_param_address(slice * SLICE_QUEUES + 901), queue_param_word(0, 0, 0));
      end
      foreach (seqs[i]) begin
        read_wait(seqs[i], data);
        if (data != expected[i])
          fail($sformatf("reads between writes: read %0d of slice %0d gave %08h, expected %08h", i, i % 4, data, expected[i]));
      end
      seqs.delete();
      expected.delete();
      for (int s = 0; s < NUM_SLICES; s++)
        set_queue(s * SLICE_QUEUES + 900, 0, 0, 0);

      // the state word after each admission, from the word before it and the stamps
      stop_and_empty("D12");
      for (int s = 0; s < NUM_SLICES; s++)
        set_queue(s * SLICE_QUEUES + 910, 0, STATE_OPS_CODE, STATE_BYTE_CODE);
      settle();

      // The byte rate has its exponent at 0, so that refills reach every bit of the bucket's low byte. Rounds of one
      // unit follow until every slice has shown each of those bits at both values, because a write back that drops
      // one can otherwise pass the compare
      low_ones = '{default: 8'h00};
      low_zeros = '{default: 8'h00};
      low_seen = 1'b0;
      rounds = 0;
      for (int round = 0; round < STATE_ROUNDS_MAX && !(round >= STATE_ROUNDS && low_seen); round++) begin
        bit [63:0] first_word[NUM_SLICES];
        bit [63:0] second_word[NUM_SLICES];
        for (int s = 0; s < NUM_SLICES; s++)
          read_state_word(s * SLICE_QUEUES + 910, first_word[s]);
        for (int s = 0; s < NUM_SLICES; s++)
          send_beat(beat_update(s * SLICE_QUEUES + 910, (round < STATE_ROUNDS) ? 20 + 13 * round + s : 1));
        for (int s = 0; s < NUM_SLICES; s++)
          wait_dispatched(s * SLICE_QUEUES + 910, 6000, "state word check");
        wait_cycles(40);
        low_seen = 1'b1;
        for (int s = 0; s < NUM_SLICES; s++) begin
          length = (round < STATE_ROUNDS) ? 20 + 13 * round + s : 1;
          read_state_word(s * SLICE_QUEUES + 910, second_word[s]);
          check_state_charge(s * SLICE_QUEUES + 910, first_word[s], second_word[s], length);
          if (signed_field(longint'(second_word[s][23:0]), 24) + longint'(length) * QUEUE_UNIT >= QUEUE_BYTE_DEPTH)
            fail($sformatf("state word check: queue %0d reached the byte depth in round %0d, where the refill is not judged exactly",
                           s * SLICE_QUEUES + 910, round));
          low_ones[s] |= second_word[s][7:0];
          low_zeros[s] |= ~second_word[s][7:0];
          if (low_ones[s] != 8'hff || low_zeros[s] != 8'hff)
            low_seen = 1'b0;
        end
        rounds++;
        wait_cycles($urandom_range(150));
      end
      $display("state word check: %0d rounds", rounds);
      for (int s = 0; s < NUM_SLICES; s++)
        if (low_ones[s] != 8'hff || low_zeros[s] != 8'hff)
          fail($sformatf("state word check: in %0d rounds the byte bucket of queue %0d showed low bits %02h only at 1 and %02h only at 0",
                         rounds, s * SLICE_QUEUES + 910, low_ones[s] & ~low_zeros[s], low_zeros[s] & ~low_ones[s]));
      for (int s = 0; s < NUM_SLICES; s++)
        set_queue(s * SLICE_QUEUES + 910, 0, 0, 0);
      finish_run("config");
    endtask

    // core reset alone (D14, case 6)
    task automatic run_core_reset();
      bit [31:0] data;
      watchdog_limit = 60000;
      for (int t = 1; t <= 2; t++)
        give_groups(t, t, 4'b1111, 8 * t, 8, 0, 0, GROUP_QUANTUM_MIN);
      set_owner(0, 9, 9, 3000);
      settle();
      for (int t = 1; t <= 2; t++)
        load_groups(4'b1111, 8 * t, 8, -1, 1, 300);
      wait_cycles(600);

      // mid-traffic, then a beat offered in the first cycle after the reset
      pulse_core_reset(0.3, CORE_RESET_CYCLES);
      write(tenant_address(5, TENANT_RATE), tenant_rate_word(7'h11, 7'h22, 40000));
      wait_init("core reset");
      expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS after a core reset");
      expect_read(tenant_address(5, TENANT_RATE), 32'hffff_ffff, tenant_rate_word(7'h11, 7'h22, 40000),
                  "a beat offered in the first cycle after a core reset");
      expect_read(group_config_address(0, 9), 32'hffff_ffff, GROUP_CONFIG_RESET, "GROUP_CONFIG after a core reset");
      expect_read(queue_param_address(8), 32'hffff_ffff, 32'h0, "QUEUE_PARAM after a core reset");
      write(tenant_address(5, TENANT_RATE), tenant_rate_word(0, 0, TENANT_QUANTUM_MIN));

      // a core reset in every cycle of an ingress transfer
      for (int offset = 0; offset < 8; offset++)
        for (int half = 0; half < 2; half++) begin
          wait_ingress_idle();
          for (int k = 0; k < 4; k++)
            void'(read_issue(ADDR_ID));
          @(negedge clk_core);
          repeat (offset)
            @(posedge clk_core);
          #(even_ps(core_period_ns * (half ? 0.7 : 0.2)));
          core_reset_begin();
          #(even_ps(core_period_ns * CORE_RESET_CYCLES));
          core_reset_end();
          wait_init($sformatf("core reset at offset %0d", offset));
          expect_read(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a core reset in a transfer");
        end

      // traffic again, one more reset under load, then normal operation
      for (int t = 1; t <= 2; t++)
        give_groups(t, t, 4'b1111, 8 * t, 8, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      for (int t = 1; t <= 2; t++)
        load_groups(4'b1111, 8 * t, 8, -1, 1, 300);
      ready_mode = 1;
      ready_percent = 60;
      wait_cycles(500);
      pulse_core_reset(0.55, CORE_RESET_CYCLES);
      ready_mode = 0;
      wait_init("core reset under load");
      for (int t = 1; t <= 2; t++)
        give_groups(t, t, 4'b1111, 8 * t, 8, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      for (int t = 1; t <= 2; t++)
        load_groups(4'b1111, 8 * t, 8, -1, 1, 300);
      wait_cycles(800);
      if (rec_total == 0)
        fail("no dispatch after the core resets");
      finish_run("core_reset");
    endtask

    // time-base reset alone (D11)
    longint now_values[$];
    longint now_issue[$];
    longint now_done[$];
    bit now_polling;

    task automatic poll_now();
      longint seq;
      bit [31:0] data;
      longint delta;
      while (now_polling) begin
        seq = read_issue(ADDR_NOW);
        read_wait(seq, data);
        if (now_values.size() > 0) begin
          delta = signed_field(longint'(data[15:0]) - now_values[$], 16);
          if (delta < 0)
            fail($sformatf("cycle %0d NOW went back from %0d to %0d", cycle, now_values[$], data[15:0]));
          if (delta > read_done_tick[seq] - now_issue[$] + 2)
            fail($sformatf("cycle %0d NOW jumped by %0d in %0d ticks", cycle, delta, read_done_tick[seq] - now_issue[$]));
        end
        now_values.push_back(longint'(data[15:0]));
        now_issue.push_back(read_issue_tick[seq]);
        now_done.push_back(read_done_tick[seq]);
        wait_cycles(6);
      end
    endtask

    localparam longint REF_FIRST_COUNT_EDGE = 4;

    // two synchronizer stages and the registered dispatch output lie between a clk_ref edge and a response
    localparam longint REF_VISIBLE_CYCLES = 3;
    localparam int REF_BURST_READS = 24;

    task automatic run_ref_reset();
      longint assert_tick;
      longint release_tick;
      longint frozen;
      bit frozen_seen;
      bit resumed;
      longint records_before;
      longint length_ticks;
      realtime release_time;
      bit [31:0] data;
      longint burst[$];
      longint allowed;
      longint moved;
      longint stopped_seq;
      longint stopped;
      watchdog_limit = 60000;
      for (int t = 1; t <= 2; t++)
        give_groups(t, t, 4'b1111, 8 * t, 8, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      for (int t = 1; t <= 2; t++)
        load_groups(4'b1111, 8 * t, 8, -1, 1, 300);
      wait_cycles(300);
      now_polling = 1'b1;
      fork
        poll_now();
      join_none
      wait_cycles(300);
      for (int phase = 0; phase < 20; phase++) begin
        length_ticks = (phase < 8 || phase >= 12) ? REF_RESET_CYCLES : 16;

        // the last eight resets without traffic, so that each NOW read answers within a tick
        if (phase == 12) begin
          now_polling = 1'b0;
          stop_and_empty("time-base reset without traffic");
          wait_cycles(64);
          now_polling = 1'b1;
          fork
            poll_now();
          join_none
          wait_cycles(100);
        end
        @(posedge clk_ref);
        #(even_ps(ref_period_ns * (phase % 8) / 8.0 + 0.05));
        now_values.delete();
        now_issue.delete();
        now_done.delete();
        records_before = rec_total;
        rst_ref_n = 1'b0;
        assert_tick = ticks;
        release_time = $realtime + even_ps(ref_period_ns * length_ticks);
        if (phase >= 8) begin
          wait_ticks(NOW_STOP_TICKS + 1);
          if (phase >= 12)
            stopped_seq = read_issue(ADDR_NOW);
          wait_ticks(REF_RESET_CYCLES - NOW_STOP_TICKS - 1);
          expect_read(ADDR_STATUS, 32'h3, 32'h1, "STATUS during a time-base reset");
        end
        if (release_time > $realtime)
          #(release_time - $realtime);
        rst_ref_n = 1'b1;
        release_tick = ticks;
        ref_edge_cycles.delete();
        ref_edges_on = 1'b1;
        @(posedge clk_core);
        void'(read_issue(ADDR_NOW));

        // Without traffic, NOW reads back to back from the release. The design answers them 13 cycles apart, no
        // multiple of the 9 cycles of a tick, so whatever the phase of the clocks two answers in a row can't both miss
        // the cycles in which a count one edge early would show.
        burst.delete();
        if (phase >= 12)
          for (int i = 0; i < REF_BURST_READS; i++)
            burst.push_back(read_issue(ADDR_NOW));
        wait_ticks(60);
        while (burst.size() > 0 && !read_data.exists(burst[$]))
          @(posedge clk_core);
        ref_edges_on = 1'b0;

        // standing still inside, running again after
        frozen_seen = 1'b0;
        resumed = 1'b0;
        foreach (now_values[i]) begin
          if (now_issue[i] >= assert_tick + NOW_STOP_TICKS + 1 && now_done[i] <= release_tick) begin
            if (frozen_seen && now_values[i] != frozen)
              fail($sformatf("phase %0d: NOW moved from %0d to %0d during a time-base reset", phase, frozen, now_values[i]));
            frozen = now_values[i];
            frozen_seen = 1'b1;
          end
          if (frozen_seen && now_issue[i] >= release_tick + 16 && now_values[i] != frozen)
            resumed = 1'b1;

          // two synchronizer stages and the counting flag come before the first count, at the fourth edge after the release
          if (frozen_seen && now_issue[i] >= release_tick && signed_field(now_values[i] - frozen, 16) > 0 &&
              signed_field(now_values[i] - frozen, 16) > now_done[i] - release_tick - REF_FIRST_COUNT_EDGE + 1)
            fail($sformatf("phase %0d: NOW ran %0d ticks past the release, read %0d ticks after it", phase,
                           signed_field(now_values[i] - frozen, 16), now_done[i] - release_tick));
        end
        if (frozen_seen && !resumed)
          fail($sformatf("phase %0d: NOW did not run again after a time-base reset", phase));

        // every burst response may count only the edges from the fourth on that came early enough to reach it
        if (burst.size() > 0 && (!read_data.exists(stopped_seq) || ref_edge_cycles.size() < REF_FIRST_COUNT_EDGE ||
                                 read_done_cycle[stopped_seq] >= ref_edge_cycles[REF_FIRST_COUNT_EDGE - 2] + REF_VISIBLE_CYCLES))
          fail($sformatf("phase %0d: the NOW read inside the time-base reset was not answered before the third edge could show", phase));
        else if (burst.size() > 0) begin
          read_wait(stopped_seq, data);
          stopped = longint'(data[15:0]);
        end
        foreach (burst[i]) begin
          read_wait(burst[i], data);
          allowed = 0;
          foreach (ref_edge_cycles[k])
            if (k + 1 >= REF_FIRST_COUNT_EDGE && ref_edge_cycles[k] + REF_VISIBLE_CYCLES <= read_done_cycle[burst[i]])
              allowed++;
          moved = signed_field(longint'(data[15:0]) - stopped, 16);
          if (moved > allowed)
            fail($sformatf("phase %0d: NOW ran %0d ticks past the release in a response %0d cycles after the first edge, %0d allowed",
                           phase, moved, read_done_cycle[burst[i]] - ref_edge_cycles[0], allowed));
        end
        if (phase < 12 && rec_total == records_before)
          fail($sformatf("phase %0d: traffic stopped during a time-base reset", phase));
        if (phase >= 8)
          expect_read(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a time-base reset");
      end
      now_polling = 1'b0;
      wait_cycles(100);
      finish_run("ref_reset");
    endtask

    // both resets together from a random state
    task automatic random_traffic(int tenants, int queues, longint length);
      int tenant;
      int group;
      int queue;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int g = 0; g < 8; g++)
          set_owner(s, g, $urandom_range(tenants - 1), GROUP_QUANTUM_MIN + $urandom_range(2000));
      for (int i = 0; i < queues; i++) begin
        queue = $urandom_range(NUM_QUEUES - 1);
        set_queue(queue, $urandom_range(7), ($urandom_range(3) == 0) ? 7'h7f : 7'h00, 7'h00);
      end
      settle();
      for (int i = 0; i < queues; i++)
        load_queue($urandom_range(NUM_QUEUES - 1), $urandom_range(20), 1, 1 + $urandom_range(2046));
      ready_mode = 1;
      ready_percent = 50 + $urandom_range(45);
      wait_cycles(length);
    endtask

    task automatic run_both_resets();
      longint ref_release_tick;
      bit [31:0] data;
      longint group;
      watchdog_limit = 80000;
      for (int it = 0; it < 4; it++) begin
        random_traffic(16, 64, 400 + $urandom_range(400));
        group = $urandom_range(7);
        write(group_config_address(1, int'(group)), group_config_word(99, 3333));
        write(tenant_address(99, TENANT_RATE), tenant_rate_word(7'h33, 7'h44, 50000));
        wait_cycles(100 + $urandom_range(100));
        #(even_ps(core_period_ns * $urandom_range(99) / 100.0));
        core_reset_begin();
        rst_ref_n = 1'b0;
        fork
          begin
            #(even_ps(core_period_ns * CORE_RESET_CYCLES));
            core_reset_end();
            write(tenant_address(7, TENANT_RATE), tenant_rate_word(7'h05, 7'h06, 40000));
          end
          begin
            #(even_ps(ref_period_ns * REF_RESET_CYCLES));
            rst_ref_n = 1'b1;
            ref_release_tick = ticks;
          end
        join
        ready_mode = 0;
        wait_init($sformatf("both resets, round %0d", it));
        read(ADDR_NOW, data);
        if (longint'(data[15:0]) > ticks - ref_release_tick + 2)
          fail($sformatf("round %0d: NOW read %0d, %0d ticks after both resets ended", it, data[15:0], ticks - ref_release_tick));
        poll_read(ADDR_STATUS, 32'h3, 32'h3, "STATUS after both resets", 2000);
        expect_read(tenant_address(7, TENANT_RATE), 32'hffff_ffff, tenant_rate_word(7'h05, 7'h06, 40000),
                    "a beat offered in the first cycle after both resets");
        expect_read(group_config_address(1, int'(group)), 32'hffff_ffff, GROUP_CONFIG_RESET, "GROUP_CONFIG after both resets");
        expect_read(tenant_address(99, TENANT_RATE), 32'hffff_ffff, TENANT_RATE_RESET, "TENANT_RATE after both resets");
        write(tenant_address(7, TENANT_RATE), tenant_rate_word(0, 0, 40000));
      end

      // normal operation
      for (int t = 1; t <= 8; t++)
        give_groups(t, t, 4'b1111, 8 * t, 8, 0, 0, GROUP_QUANTUM_MIN);
      settle();
      for (int t = 1; t <= 8; t++)
        load_groups(4'b1111, 8 * t, 8, -1, 1, 512);
      wait_cycles(400);
      stats_clear();
      wait_cycles(1000);
      if (real'(rec_total) / 1000.0 < 0.9)
        fail($sformatf("after both resets the loaded rate was %0.4f", real'(rec_total) / 1000.0));
      finish_run("both_resets");
    endtask

    // random mixed traffic and configuration
    task automatic run_random();
      int tenants[12];
      int queues[$];
      int queue;
      int slice;
      int group;
      int tenant;
      int action;
      bit [31:0] data;
      longint end_cycle;
      watchdog_limit = 120000;
      foreach (tenants[i])
        tenants[i] = $urandom_range(255);
      for (int s = 0; s < NUM_SLICES; s++)
        for (int g = 0; g < 16; g++)
          set_owner(s, g, tenants[$urandom_range(11)], GROUP_QUANTUM_MIN + $urandom_range(2048));
      foreach (tenants[i])
        if ($urandom_range(3) == 0)
          set_tenant(tenants[i], $urandom_range(1) ? 7'h00 : 7'(7'h50 + $urandom_range(47)),
                     7'(7'h60 + $urandom_range(31)), TENANT_QUANTUM_MIN + $urandom_range(100000));
      for (int i = 0; i < 256; i++) begin
        queue = $urandom_range(NUM_QUEUES - 1);
        queues.push_back(queue);
        set_queue(queue, $urandom_range(15), ($urandom_range(4) == 0) ? 7'(7'h30 + $urandom_range(79)) : 7'h00,
                  ($urandom_range(4) == 0) ? 7'(7'h40 + $urandom_range(63)) : 7'h00);
      end
      settle();
      foreach (queues[i])
        load_queue(queues[i], $urandom_range(3) == 0 ? -1 : $urandom_range(30), 0, $urandom_range(2047));
      end_cycle = cycle + 10000;
      while (cycle < end_cycle) begin
        wait_cycles(20 + $urandom_range(200));
        action = $urandom_range(11);
        case (action)
          0: begin
            ready_mode = $urandom_range(1);
            ready_percent = 40 + $urandom_range(59);
          end
          1: ingress_drop_percent = $urandom_range(1) ? 0 : 15;
          2: begin
            queue = queues[$urandom_range(queues.size() - 1)];
            if (pending(queue))
              send_beat(beat_update(queue, $urandom_range(2047)));
          end
          3: set_owner($urandom_range(3), $urandom_range(15), tenants[$urandom_range(11)], GROUP_QUANTUM_MIN + $urandom_range(2048));
          4: begin
            queue = queues[$urandom_range(queues.size() - 1)];
            set_queue(queue, $urandom_range(15), ($urandom_range(2) == 0) ? 7'(7'h40 + $urandom_range(63)) : 7'h00, 7'h00);
          end
          5: begin
            tenant = tenants[$urandom_range(11)];
            set_tenant(tenant, 7'h00, ($urandom_range(1) == 0) ? 7'(7'h60 + $urandom_range(31)) : 7'h00,
                       TENANT_QUANTUM_MIN + $urandom_range(100000));
          end
          6: begin
            slice = $urandom_range(3);
            write(slice_control_address(slice), 32'h0);
            wait_cycles(50 + $urandom_range(300));
            write(slice_control_address(slice), 32'h1);
          end
          7: begin
            slice = $urandom_range(3);
            group = $urandom_range(15);
            poll_read(group_config_address(slice, group), 32'hffff_ffff,
                      group_config_word(group_owner(slice, group), group_quantum[slice * NUM_GROUPS + group]), "random GROUP_CONFIG", 4000);
          end
          8: begin
            tenant = tenants[$urandom_range(11)];
            poll_read(tenant_address(tenant, TENANT_RATE), 32'hffff_ffff, t_rate_word[tenant], "random TENANT_RATE", 4000);
          end
          9: begin
            queue = queues[$urandom_range(queues.size() - 1)];
            poll_read(queue_param_address(queue), 32'h001f_ffff,
                      queue_param_word(q_ops_code[queue], q_byte_code[queue], queue_group(queue)), "random QUEUE_PARAM", 4000);
          end
          10: begin
            foreach (queues[i])
              if (!pending(queues[i]) && $urandom_range(3) == 0)
                load_queue(queues[i], $urandom_range(30), 0, $urandom_range(2047));
          end
          default: expect_read(ADDR_ID, 32'hffff_ffff, ID_VALUE, "random ID");
        endcase
      end
      ready_mode = 0;
      ingress_drop_percent = 0;
      finish_run("random");
    endtask

    // a burst of updates for one disabled slice, alone on the ingress, which must all be listed and then leave once
    localparam int BURST_UPDATES = 64;
    localparam int BURST_ABSORBED = 12;

    task automatic update_burst(int slice, int first, int stride, int tenant, longint bound, string what);
      int queues[$];
      longint low_start;
      longint start;
      longint stall;
      write(slice_control_address(slice), 32'h0);
      for (int g = 0; g < 4; g++)
        set_owner(slice, 10 + g, tenant, GROUP_QUANTUM_MIN);
      for (int k = 0; k < BURST_UPDATES; k++) begin
        queues.push_back(slice * SLICE_QUEUES + first + stride * k);
        set_queue(queues[k], 10 + k % 4, 0, 0);
      end
      settle();

      @(negedge clk_core);
      low_start = ingress_low_cycles;
      start = cycle;
      foreach (queues[k])
        send_beat(beat_update(queues[k], 1 + k));
      wait_ingress_idle();
      stall = ingress_low_cycles - low_start;
      $display("%s: ingress_ready low for %0d cycles of a burst of %0d updates taken in %0d cycles, bound %0d", what, stall,
               BURST_UPDATES, cycle - start, bound);
      if (stall > bound)
        fail($sformatf("%s: ingress_ready low for %0d cycles of a burst of %0d updates for slice %0d, at most %0d allowed", what,
                       stall, BURST_UPDATES, slice, bound));

      for (int g = 0; g < 4; g++)
        poll_read(group_state_address(slice, 10 + g), 32'h07ff_0000, 32'(BURST_UPDATES / 4) << 16,
                  $sformatf("%s: ready-list count of group %0d after the burst", what, 10 + g), WRITE_LAND_CYCLES);
      write(slice_control_address(slice), 32'h1);
      foreach (queues[k])
        wait_dispatched(queues[k], ENABLE_WINDOW + 4 * BURST_UPDATES, what);
      wait_cycles(100);
      foreach (queues[k])
        if (rec_queue[queues[k]] != 1)
          fail($sformatf("%s: queue %0d dispatched %0d times after one update", what, queues[k], rec_queue[queues[k]]));
    endtask

    // a burst of updates that all name one queue, which its tenant pulls whenever it is listed (R2)
    task automatic update_burst_one_queue(int queue, int tenant, longint bound, string what);
      int slice;
      longint low_start;
      longint start;
      longint stall;
      longint records;
      slice = queue / SLICE_QUEUES;
      set_owner(slice, 14, tenant, GROUP_QUANTUM_MIN);
      set_queue(queue, 14, 0, 0);
      settle();

      @(negedge clk_core);
      low_start = ingress_low_cycles;
      start = cycle;
      records = rec_queue[queue];
      for (int k = 0; k < BURST_UPDATES; k++)
        send_beat(beat_update(queue, 1 + k));
      wait_ingress_idle();
      stall = ingress_low_cycles - low_start;
      $display("%s: ingress_ready low for %0d cycles of a burst of %0d updates taken in %0d cycles, bound %0d", what, stall,
               BURST_UPDATES, cycle - start, bound);
      if (stall > bound)
        fail($sformatf("%s: ingress_ready low for %0d cycles of a burst of %0d updates of queue %0d, at most %0d allowed", what,
                       stall, BURST_UPDATES, queue, bound));

      // the last update's length must be the one that leaves last
      wait_dispatched(queue, UPDATE_WINDOW, what);
      wait_cycles(100);
      $display("%s: queue %0d dispatched %0d times during the burst, last length %0d", what, queue, rec_queue[queue] - records,
               rec_queue_length[queue]);
      if (rec_queue[queue] == records)
        fail($sformatf("%s: queue %0d never dispatched during the burst", what, queue));
      if (rec_queue_length[queue] != BURST_UPDATES)
        fail($sformatf("%s: queue %0d left last with length %0d, expected %0d from the last update", what, queue,
                       rec_queue_length[queue], BURST_UPDATES));
      if (pending(queue))
        fail($sformatf("%s: queue %0d still pending after its last record", what, queue));
    endtask

    task automatic run_update_burst();
      longint one_bank;
      longint spread;
      longint one_queue;
      watchdog_limit = 20000;

      // one update per frame, less the scrub's three reserved commits in 32 frames
      one_bank = 4 * (((BURST_UPDATES - BURST_ABSORBED) * 32 + 28) / 29) + 8;

      // two per frame, less one commit in each of the twelve frames in 32 that some bank is reserved by the scrub
      spread = 4 * (((BURST_UPDATES - BURST_ABSORBED) * 32 + 51) / 52) + 8;

      // one update in two frames while the queue is in flight
      one_queue = 8 * (BURST_UPDATES - BURST_ABSORBED) + 8;

      update_burst(1, 2, 4, 60, one_bank, "update burst in bank 2");
      update_burst(3, 300, 1, 61, spread, "update burst over the banks");
      update_burst_one_queue(201, 62, one_queue, "update burst of one pulled queue");
      finish_run("update_burst");
    endtask

    // a pull that takes the last listed queue of the slot's only eligible tenant, then a new round for a waiting tenant
    localparam int CLEAR_LISTED = 48;
    localparam int CLEAR_BACKLOG = 16;
    localparam int CLEAR_WAITING_TENANT = 42;

    task automatic run_early_clear();
      int slice;
      int listed_tenant;
      int last;
      int missing;
      longint gap;
      watchdog_limit = 40000;
      for (int s = 0; s < NUM_SLICES; s++) begin
        set_owner(s, 31, CLEAR_WAITING_TENANT, GROUP_QUANTUM_MIN);
        for (int i = 0; i < CLEAR_LISTED; i++)
          set_queue(s * SLICE_QUEUES + 400 + i, 30, 0, 0);
        for (int i = 0; i < CLEAR_BACKLOG; i++)
          set_queue(s * SLICE_QUEUES + 460 + i, 31, 0, 0);
      end

      // the listed tenant runs its short commands alone once the waiting tenant has used its quantum on maximum ones
      for (int round = 0; round < 8; round++) begin
        slice = round % NUM_SLICES;
        listed_tenant = (round < 4) ? 41 : 43;
        set_owner(slice, 30, listed_tenant, GROUP_QUANTUM_MIN);
        write(slice_control_address(slice), 32'h0);
        settle();
        for (int i = 0; i < CLEAR_LISTED; i++)
          load_queue(slice * SLICE_QUEUES + 400 + i, 1, 1, 1);
        for (int i = 0; i < CLEAR_BACKLOG; i++)
          load_queue(slice * SLICE_QUEUES + 460 + i, -1, MAX_LENGTH, MAX_LENGTH);
        wait_ingress_idle();
        poll_read(group_state_address(slice, 30), 32'h07ff_0000, 32'(CLEAR_LISTED) << 16, "early clear: listed queues",
                  WRITE_LAND_CYCLES);
        trace_record_cycles.delete();
        trace_record_tenants.delete();
        trace_slice = slice;
        write(slice_control_address(slice), 32'h1);
        for (int i = 0; i < CLEAR_LISTED; i++)
          wait_dispatched(slice * SLICE_QUEUES + 400 + i, 4000, "early clear");
        wait_cycles(64);
        trace_slice = -1;

        // every slot of the slice must bring a record, up to the one after the last listed queue
        last = -1;
        foreach (trace_record_tenants[i])
          if (trace_record_tenants[i] == listed_tenant)
            last = i;
        missing = 0;
        for (int i = 1; i < trace_record_cycles.size() && i <= last; i++)
          missing += int'((trace_record_cycles[i] - trace_record_cycles[i - 1]) / 4) - 1;
        if (last < 1 || last + 1 >= trace_record_cycles.size() || trace_record_tenants[last - 1] != listed_tenant ||
            trace_record_tenants[last + 1] != CLEAR_WAITING_TENANT) begin
          fail($sformatf("early clear: slice %0d round %0d did not end with tenant %0d alone and tenant %0d waiting", slice, round,
                         listed_tenant, CLEAR_WAITING_TENANT));
          gap = 0;
        end else
          gap = trace_record_cycles[last + 1] - trace_record_cycles[last];
        $display("early clear: slice %0d tenant %0d, next record %0d cycles after its last, %0d slots without a record before it",
                 slice, listed_tenant, gap, missing);
        if (gap > 4)
          fail($sformatf("early clear: slice %0d lost %0d slots after the pull that took the last listed queue of tenant %0d", slice,
                         gap / 4 - 1, listed_tenant));
        if (missing > 0)
          fail($sformatf("early clear: slice %0d gave no record in %0d of its slots while both tenants had work", slice, missing));
        for (int i = 0; i < CLEAR_BACKLOG; i++)
          stop_queue(slice * SLICE_QUEUES + 460 + i);
        stop_and_empty("early clear");
      end
      finish_run("early_clear");
    endtask

    // back-to-back reads of one slice under full load
    localparam int READ_SLICE = 2;
    localparam int READ_COUNT = 24;
    localparam int READ_WAIT_CYCLES = 15;

    task automatic run_config_reads();
      int firsts[$];
      int groups[$];
      longint seqs[$];
      longint frames;
      longint start_records[NUM_SLICES];
      longint start_responses;
      longint records;
      longint responses;
      longint stall;
      longint worst;
      bit [31:0] data;
      watchdog_limit = 30000;
      for (int t = 1; t <= 8; t++) begin
        give_groups(t, t, 4'b1111, 32 * t, 24, 0, 0, GROUP_QUANTUM_MIN + t);
        firsts.push_back(32 * t);
        groups.push_back(t);
      end
      load_disabled(4'b1111, firsts, groups, 24, 1, 64, "config reads");
      wait_cycles(600);

      // the same window without reads, for comparison
      frames = (READ_COUNT * (READ_WAIT_CYCLES + 1) + 128) / 4;
      @(negedge clk_core);
      foreach (start_records[s])
        start_records[s] = rec_slice[s];
      wait_cycles(4 * frames);
      @(negedge clk_core);
      for (int s = 0; s < NUM_SLICES; s++)
        $display("config reads: slice %0d gave %0d records in %0d frames without reads", s, rec_slice[s] - start_records[s], frames);

      @(negedge clk_core);
      foreach (start_records[s])
        start_records[s] = rec_slice[s];
      start_responses = responses_total;
      read_take_waits.delete();
      read_take_trace = 1'b1;
      for (int k = 0; k < READ_COUNT; k++)
        seqs.push_back(read_issue(group_config_address(READ_SLICE, 1 + k % 8)));
      wait_cycles(4 * frames);
      @(negedge clk_core);
      read_take_trace = 1'b0;
      responses = responses_total - start_responses;
      if (responses != READ_COUNT)
        fail($sformatf("config reads: %0d of %0d responses within %0d frames", responses, READ_COUNT, frames));

      // each read takes one slot of its slice and no other
      for (int s = 0; s < NUM_SLICES; s++) begin
        records = rec_slice[s] - start_records[s];
        $display("config reads: slice %0d gave %0d records in %0d frames%s", s, records, frames,
                 s == READ_SLICE ? $sformatf(" beside %0d reads", responses) : "");
        if (s == READ_SLICE && records + responses != frames)
          fail($sformatf("config reads: slice %0d gave %0d records beside %0d reads in %0d frames under full load", s, records,
                         responses, frames));
        if (s != READ_SLICE && records != frames)
          fail($sformatf("config reads: slice %0d gave %0d records in %0d frames while slice %0d was read", s, records, frames,
                         READ_SLICE));
      end

      // the ingress behind each read. After a stall the skid buffer takes two beats in a row, so the wait before such a
      // pair stands for both reads, and every run of reads is allowed one read's wait beyond its own count
      worst = 0;
      for (int i = 0; i < read_take_waits.size(); i++)
        for (int k = i + 1; k < read_take_waits.size(); k++) begin
          stall = read_take_waits[k] - read_take_waits[i] - READ_WAIT_CYCLES * (k - i);
          if (stall > worst)
            worst = stall;
        end
      $display("config reads: the ingress waited %0d cycles behind %0d reads, at most %0d beyond %0d cycles for each",
               read_take_waits.size() > 0 ? read_take_waits[$] - read_take_waits[0] : 0, READ_COUNT, worst, READ_WAIT_CYCLES);
      if (read_take_waits.size() != READ_COUNT)
        fail($sformatf("config reads: %0d of %0d read beats seen taken", read_take_waits.size(), READ_COUNT));
      if (worst > READ_WAIT_CYCLES)
        fail($sformatf("config reads: the ingress waited %0d cycles beyond %0d for each read of slice %0d", worst, READ_WAIT_CYCLES,
                       READ_SLICE));
      foreach (seqs[k]) begin
        read_wait(seqs[k], data);
        if (data != group_config_word(1 + k % 8, GROUP_QUANTUM_MIN + 1 + k % 8))
          fail($sformatf("config reads: read %0d gave %08h", k, data));
      end
      finish_run("config_reads");
    endtask

    // the scrub's sweep of a bank into which every append links
    localparam int SCRUB_SLICE = 2;
    localparam int SCRUB_BANK = 3;
    localparam int SCRUB_LOADED = 48;
    localparam int SCRUB_IDLE_QUEUE = SCRUB_SLICE * SLICE_QUEUES + 4 * 200 + SCRUB_BANK;
    localparam longint SCRUB_SWEEP_CYCLES = 32768;
    localparam longint SCRUB_WINDOW_CYCLES = 48 * 1024;

    task automatic run_scrub_bank();
      int queue;
      longint idle_start;
      longint age_bound;
      longint age;
      longint oldest;
      longint now_seq;
      longint stamp_seq;
      bit [31:0] now_word;
      bit [31:0] data;
      longint stored;
      longint idle_cycle;
      bit wrap;
      wrap = $test$plusargs("scrub_wrap");
      watchdog_limit = wrap ? 200000 : 70000;
      set_owner(SCRUB_SLICE, 20, 70, GROUP_QUANTUM_MIN);
      set_queue(SCRUB_IDLE_QUEUE, 20, 7'h00, 7'h41);
      q_urgent[SCRUB_IDLE_QUEUE] = 1'b1;
      for (int g = 0; g < 4; g++)
        set_owner(SCRUB_SLICE, 21 + g, 71 + g, GROUP_QUANTUM_MIN);
      for (int k = 0; k < SCRUB_LOADED; k++)
        set_queue(SCRUB_SLICE * SLICE_QUEUES + 4 * k + SCRUB_BANK, 21 + k % 4, 0, 0);
      settle();
      load_queue(SCRUB_IDLE_QUEUE, 1, 1, 1);
      wait_dispatched(SCRUB_IDLE_QUEUE, 2000, "scrub bank, first dispatch");
      idle_start = q_record_tick[SCRUB_IDLE_QUEUE];
      idle_cycle = cycle;

      // every append links behind an old tail in the idle queue's bank
      for (int k = 0; k < SCRUB_LOADED; k++)
        load_queue(SCRUB_SLICE * SLICE_QUEUES + 4 * k + SCRUB_BANK, -1, 1, 64);

      // the bank is swept in a fixed number of cycles whatever the traffic. An idle time past 2^16 ticks takes about
      // 165,000 cycles even at the fast time base, so the sign-off run stops after one and a half sweeps
      age_bound = ticks_for_cycles(SCRUB_SWEEP_CYCLES + 512) + METER_SLACK;
      oldest = 0;
      while (wrap ? ticks < idle_start + 65600 : cycle < idle_cycle + SCRUB_WINDOW_CYCLES) begin
        wait_cycles(4096);
        now_seq = read_issue(ADDR_NOW);
        stamp_seq = read_issue(queue_state_address(SCRUB_IDLE_QUEUE, 1'b1));
        read_wait(now_seq, now_word);
        read_wait(stamp_seq, data);
        age = longint'(16'(now_word[15:0] - data[21:6]));
        if (age > oldest)
          oldest = age;
        if (age > age_bound)
          fail($sformatf("cycle %0d scrub bank: idle queue %0d has a stamp %0d ticks old under appends into its bank, at most %0d allowed",
                         cycle, SCRUB_IDLE_QUEUE, age, age_bound));
      end
      $display("scrub bank: idle queue %0d stamp at most %0d ticks old, bound %0d, %0d records of slice %0d", SCRUB_IDLE_QUEUE,
               oldest, age_bound, rec_slice[SCRUB_SLICE], SCRUB_SLICE);

      // a lost refresh would refill from a wrapped elapsed time
      if (!wrap) begin
        finish_run("scrub_bank");
        return;
      end

      // the load stops first, because a tenant that joins during a round of the others waits for the next one
      stop_and_empty("scrub bank");
      load_queue(SCRUB_IDLE_QUEUE, 1, 1, 1);
      wait_dispatched(SCRUB_IDLE_QUEUE, cycles_for_ticks(2 * PARK_CAP_TICKS + PARK_SLACK_TICKS + 300), "scrub bank after the idle time");
      read(queue_state_address(SCRUB_IDLE_QUEUE, 1'b0), data);
      stored = signed_field(longint'(data[23:0]), 24);
      $display("scrub bank: queue %0d idle for %0d ticks, byte bucket %0d after one unit", SCRUB_IDLE_QUEUE,
               q_record_tick[SCRUB_IDLE_QUEUE] - idle_start, stored);
      if (stored < QUEUE_BYTE_DEPTH - QUEUE_UNIT || stored > QUEUE_BYTE_DEPTH)
        fail($sformatf("scrub bank: queue %0d byte bucket %0d after an idle time of %0d ticks and one unit, expected %0d",
                       SCRUB_IDLE_QUEUE, stored, q_record_tick[SCRUB_IDLE_QUEUE] - idle_start, QUEUE_BYTE_DEPTH - QUEUE_UNIT));
      finish_run("scrub_bank");
    endtask

    // parked queues of one bank whose every phase 2 carries a dispatch write (R3, R4)
    localparam int DUE_SLICE = 1;
    localparam int DUE_LOAD_TENANT = 90;
    localparam int DUE_PARK_TENANT = 91;
    localparam int DUE_LOADED = 200;
    localparam int DUE_OPEN = 8;
    localparam int DUE_THROTTLED = 6;
    localparam int DUE_LENGTH = 64;
    localparam bit [6:0] DUE_BYTE_CODE = 7'h38;
    localparam longint DUE_WINDOW_TICKS = 1800;
    localparam int DUE_MIN_PARKED = 3;

    // a listed queue of the parking tenant has at most thirteen of its tenant's queues ahead of it, which are taken in
    // turn with the loaded tenant once that has spent at most one quantum and its overshoot in maximum commands
    localparam int DUE_PICK_PULLS = 60;

    // pulls between the take of an update and its append, with fourteen items ahead of it and due items taken in turn,
    // and the records of earlier pulls still in the pipeline
    localparam int DUE_APPEND_PULLS = 36;

    bit     due_active;
    longint due_checked;
    longint due_parked[NUM_QUEUES];
    longint due_margin;
    longint due_late;
    longint due_start_tick;
    longint due_record_ticks[$];

    function automatic int due_queue(int index);
      return DUE_SLICE * SLICE_QUEUES + 4 * index;
    endfunction

    // the refill covers a command at most its full wait after any tick, and once parked the queue is appended again
    // within 2w + 64 ticks of its refusal, which is no earlier than its update
    task automatic due_watch(int queue);
      longint update_tick;
      longint cover_tick;
      longint deadline;
      longint slice_records;
      longint pick_ticks;
      bit first;
      first = 1'b1;
      pick_ticks = ticks_for_cycles(4 * DUE_PICK_PULLS + 4 * SLICE_PULL_LATENCY);
      while (due_active) begin
        while (due_active && !pending(queue))
          @(posedge clk_core);
        if (!due_active)
          break;
        update_tick = q_update_tick[queue];
        if (update_tick < due_start_tick)
          update_tick = due_start_tick;
        slice_records = rec_slice[DUE_SLICE];
        cover_tick = (first ? update_tick : q_record_tick[queue] + 1) +
                     ticks_to_reach(0, longint'(DUE_LENGTH) * QUEUE_UNIT, DUE_BYTE_CODE);
        if (update_tick >= cover_tick)
          deadline = update_tick + ticks_for_cycles(4 * DUE_APPEND_PULLS) + pick_ticks;
        else
          deadline = 2 * cover_tick - update_tick + PARK_SLACK_TICKS + pick_ticks;
        while (due_active && pending(queue) && ticks <= deadline)
          @(posedge clk_core);
        if (pending(queue)) begin
          if (due_active)
            fail($sformatf("cycle %0d due bank: parked queue %0d not dispatched by tick %0d (update at %0d, refill covers it by %0d)",
                           cycle, queue, deadline, update_tick, cover_tick));
          break;
        end
        due_checked++;
        if (deadline - q_record_tick[queue] < due_margin)
          due_margin = deadline - q_record_tick[queue];
        if (q_record_tick[queue] - cover_tick > due_late)
          due_late = q_record_tick[queue] - cover_tick;

        // more records of the slice than pulls before its pop means that the queue was popped and refused before
        if (rec_slice[DUE_SLICE] - slice_records > DUE_APPEND_PULLS + DUE_PICK_PULLS) begin
          due_parked[queue]++;
          due_record_ticks.push_back(q_record_tick[queue]);
        end
        first = 1'b0;
      end
    endtask

    task automatic run_due_bank();
      int listed;
      longint start_cycle;
      longint start_records;
      longint start_parked;
      longint parked;
      longint frames;
      real popped;
      int together;
      int count;
      watchdog_limit = 40000;
      set_owner(DUE_SLICE, 24, DUE_LOAD_TENANT, GROUP_QUANTUM_MIN);
      set_owner(DUE_SLICE, 25, DUE_PARK_TENANT, GROUP_QUANTUM_MIN);
      for (int i = 0; i < DUE_LOADED; i++)
        set_queue(due_queue(i), 24, 0, 0);
      for (int i = 0; i < DUE_OPEN; i++)
        set_queue(due_queue(200 + i), 25, 0, 0);
      for (int i = 0; i < DUE_THROTTLED; i++)
        set_queue(due_queue(210 + i), 25, 7'h00, DUE_BYTE_CODE);
      for (int i = 0; i < DUE_LOADED; i++)
        order_watch(due_queue(i), DUE_SLICE * NUM_GROUPS + 24);
      for (int i = 0; i < DUE_OPEN; i++)
        order_watch(due_queue(200 + i), DUE_SLICE * NUM_GROUPS + 25);

      // the parking tenant's updates pass the loaded tenant's, which the slice takes more slowly than it pulls them
      for (int i = 0; i < DUE_OPEN; i++)
        q_urgent[due_queue(200 + i)] = 1'b1;
      for (int i = 0; i < DUE_THROTTLED; i++)
        q_urgent[due_queue(210 + i)] = 1'b1;

      // the lists are filled while the slice is disabled, because in one bank a slice takes fewer updates than it pulls
      write(slice_control_address(DUE_SLICE), 32'h0);
      settle();
      for (int i = 0; i < DUE_LOADED; i++)
        load_queue(due_queue(i), -1, MAX_LENGTH, MAX_LENGTH);
      for (int i = 0; i < DUE_OPEN; i++)
        load_queue(due_queue(200 + i), -1, 1, 64);
      for (int i = 0; i < DUE_THROTTLED; i++)
        load_queue(due_queue(210 + i), -1, DUE_LENGTH, DUE_LENGTH);
      wait_ingress_idle();
      poll_read(group_state_address(DUE_SLICE, 24), 32'h07ff_0000, 32'(DUE_LOADED) << 16, "due bank: loaded list", WRITE_LAND_CYCLES);
      poll_read(group_state_address(DUE_SLICE, 25), 32'h07ff_0000, 32'(DUE_OPEN + DUE_THROTTLED) << 16, "due bank: parking list",
                WRITE_LAND_CYCLES);

      // the throttled queues share one refill history from initialization, so each refusal of theirs parks them on one slot
      due_active = 1'b1;
      due_checked = 0;
      due_margin = 64'h3fff_ffff_ffff_ffff;
      due_late = 0;
      foreach (due_parked[q])
        due_parked[q] = 0;
      due_record_ticks.delete();
      write(slice_control_address(DUE_SLICE), 32'h1);
      wait_ingress_idle();
      due_start_tick = ticks;
      for (int i = 0; i < DUE_THROTTLED; i++)
        fork
          automatic int queue = due_queue(210 + i);
          due_watch(queue);
        join_none

      // every pull pops a queue of bank 0, admitted or refused
      wait_cycles(400);
      start_cycle = cycle;
      start_records = rec_slice[DUE_SLICE];
      start_parked = 0;
      for (int i = 0; i < DUE_THROTTLED; i++)
        start_parked += due_parked[due_queue(210 + i)];
      wait_ticks(DUE_WINDOW_TICKS);
      frames = (cycle - start_cycle) / 4;
      parked = -start_parked;
      for (int i = 0; i < DUE_THROTTLED; i++)
        parked += due_parked[due_queue(210 + i)];
      popped = real'(rec_slice[DUE_SLICE] - start_records + parked) / real'(frames);
      due_active = 1'b0;
      listed = 0;
      for (int i = 0; i < DUE_LOADED; i++)
        if (pending(due_queue(i)))
          listed++;
      $display("due bank: %0d records and %0d refusals in %0d frames of slice %0d, %0.4f pops per frame, %0d loaded queues pending at the end",
               rec_slice[DUE_SLICE] - start_records, parked, frames, DUE_SLICE, popped, listed);
      $display("due bank: %0d commands of parked queues checked, dispatched at most %0d ticks after the refill covered them, %0d ticks inside the bound at the least",
               due_checked, due_late, due_margin);
      if (popped < 0.95)
        fail($sformatf("due bank: slice %0d popped %0.4f queues per frame, too few to hold phase 2 of bank 0", DUE_SLICE, popped));
      for (int i = 0; i < DUE_THROTTLED; i++) begin
        $display("due bank: queue %0d parked %0d times", due_queue(210 + i), due_parked[due_queue(210 + i)]);
        if (due_parked[due_queue(210 + i)] < DUE_MIN_PARKED)
          fail($sformatf("due bank: queue %0d parked %0d times, at least %0d expected", due_queue(210 + i),
                         due_parked[due_queue(210 + i)], DUE_MIN_PARKED));
      end

      // parked queues that came due together leave close together
      together = 0;
      due_record_ticks.sort();
      foreach (due_record_ticks[i]) begin
        count = 0;
        for (int k = i; k < due_record_ticks.size() && due_record_ticks[k] < due_record_ticks[i] + 32; k++)
          count++;
        if (count > together)
          together = count;
      end
      $display("due bank: up to %0d parked queues dispatched within 32 ticks of each other", together);
      if (together < 2)
        fail("due bank: no two parked queues came due together");
      $display("due bank: %0d records checked in ready-list order", order_checked);
      finish_run("due_bank");
      order_clear();
      due_list_part();
    endtask

    // Parked queues that each return to an empty group of their own, so that their appends make no link access and
    // nothing holds them while the due list reads its next link. All of them fall due on one slot while a pre-listed
    // tenant gives a pull of bank 0 in every frame and no update waits, so the due list hands out its queues back to
    // back for more frames than lie between two scrub writes of bank 0. In the frame of that write the link read of the
    // due head finds phase 1 and phase 2 busy and waits for the next frame (R4).
    localparam int DUE_LIST_QUEUES = 36;
    localparam int DUE_LIST_FIRST = 220;
    localparam int DUE_LIST_GROUP = 8;
    localparam int DUE_LIST_TENANT = 92;
    localparam int DUE_FILL_TENANT = 93;
    localparam int DUE_FILL_QUEUES = 120;
    localparam bit [6:0] DUE_LIST_BYTE_CODE = 7'h58;
    localparam longint DUE_LIST_AHEAD_TICKS = 400;
    localparam longint DUE_LIST_LEAD_TICKS = 8;

    task automatic due_list_part();
      bit [63:0] word;
      bit [31:0] now_word;
      longint now_seq;
      longint now_offset;
      longint first_stamp;
      longint last_stamp;
      longint slot;
      longint length;
      longint start_records;
      restart();
      watchdog_limit = 40000;
      set_owner(DUE_SLICE, 0, DUE_FILL_TENANT, GROUP_QUANTUM_MIN);
      set_tenant(DUE_LIST_TENANT, 7'h00, 7'h00, TENANT_QUANTUM_MAX);
      for (int i = 0; i < DUE_LIST_QUEUES; i++) begin
        set_owner(DUE_SLICE, DUE_LIST_GROUP + i, DUE_LIST_TENANT, GROUP_QUANTUM_MIN);
        set_queue(due_queue(DUE_LIST_FIRST + i), DUE_LIST_GROUP + i, 7'h00, DUE_LIST_BYTE_CODE);
      end
      settle();

      // Every bucket refills from 0 at its initialization stamp, the stored stamp less the refill since. The rate is one
      // unit per tick, a power of two, so each wheel wait is exact and ends at the length plus that stamp, and the length
      // puts all of them in one slot.
      read_state_word(due_queue(DUE_LIST_FIRST), word);
      first_stamp = longint'(word[53:38]) - signed_field(longint'(word[23:0]), 24) / QUEUE_UNIT;
      read_state_word(due_queue(DUE_LIST_FIRST + DUE_LIST_QUEUES - 1), word);
      last_stamp = longint'(word[53:38]) - signed_field(longint'(word[23:0]), 24) / QUEUE_UNIT;
      now_seq = read_issue(ADDR_NOW);
      read_wait(now_seq, now_word);
      now_offset = read_done_tick[now_seq] - longint'(now_word[15:0]);
      slot = (longint'(now_word[15:0]) + DUE_LIST_AHEAD_TICKS) / 32 + 1;
      length = 32 * (slot - 1) - first_stamp - 1;
      if (last_stamp - first_stamp >= 32 || length > MAX_LENGTH || rate_per_tick(DUE_LIST_BYTE_CODE) != QUEUE_UNIT)
        fail($sformatf("due list: initialization stamps %0d to %0d and a length of %0d units can't put the queues in one slot", first_stamp,
                       last_stamp, length));

      // the first pulls, with nothing else listed in the slice
      for (int i = 0; i < DUE_LIST_QUEUES; i++)
        load_queue(due_queue(DUE_LIST_FIRST + i), 1, int'(length), int'(length));
      wait_ingress_idle();
      start_records = rec_tenant[DUE_LIST_TENANT];
      wait_cycles(4 * DUE_LIST_QUEUES + 64);
      write(slice_control_address(DUE_SLICE), 32'h0);
      wait_ingress_idle();
      if (rec_tenant[DUE_LIST_TENANT] != start_records)
        fail($sformatf("due list: %0d of the parked queues were admitted at their first pull", rec_tenant[DUE_LIST_TENANT] - start_records));

      // the pulls of the filling tenant come from a list written while the slice is disabled
      for (int i = 0; i < DUE_FILL_QUEUES; i++)
        load_queue(due_queue(i), 1, 1, 1);
      wait_ingress_idle();
      poll_read(group_state_address(DUE_SLICE, 0), 32'h07ff_0000, 32'(DUE_FILL_QUEUES) << 16, "due list: filling list",
                4 * DUE_FILL_QUEUES + WRITE_LAND_CYCLES);
      group_used[DUE_SLICE * NUM_GROUPS] = 1'b1;

      // the slice runs again just before the slot falls due
      $display("due list: %0d queues of %0d units parked on the slot due at tick %0d, filling list ready at tick %0d", DUE_LIST_QUEUES,
               length, now_offset + 32 * slot, ticks);
      if (ticks > now_offset + 32 * slot - DUE_LIST_LEAD_TICKS)
        fail("due list: the filling list was written only after the slot fell due");
      while (ticks < now_offset + 32 * slot - DUE_LIST_LEAD_TICKS)
        @(posedge clk_core);
      write(slice_control_address(DUE_SLICE), 32'h1);
      for (int i = 0; i < DUE_LIST_QUEUES; i++)
        wait_dispatched(due_queue(DUE_LIST_FIRST + i), cycles_for_ticks(3 * 32 + PARK_SLACK_TICKS) + 4 * 4 * DUE_LIST_QUEUES, "due list");
      $display("due list: the parked queues were dispatched by tick %0d with %0d queues of the filling list left", ticks,
               pending_in_slice(DUE_SLICE));
      if (pending_in_slice(DUE_SLICE) == 0)
        fail("due list: the filling list ran out before the parked queues were dispatched");
      finish_run("due list");
    endtask

    // group round robin from the group after the last pick, then group quanta 1 to 2 for every group of slice 0
    localparam int ORDER_TENANT = 120;
    localparam int ORDER_QUEUES = 8;
    localparam int SHARE_FIRST_TENANT = 128;
    localparam int SHARE_QUEUES = 4;
    localparam int SHARE_WINDOW = 6000;

    task automatic run_group_order();
      int order[3] = '{10, 11, 12};
      int expected;
      int wrong;
      int light;
      int heavy;
      int firsts[$];
      int groups[$];
      longint start;
      real ratio;
      watchdog_limit = 60000;

      // one tenant alone with three adjacent groups and short commands, so every deficit stays positive
      foreach (order[k]) begin
        set_owner(0, order[k], ORDER_TENANT, GROUP_QUANTUM_MAX);
        for (int i = 0; i < ORDER_QUEUES; i++)
          set_queue(100 + ORDER_QUEUES * k + i, order[k], 0, 0);
      end
      trace_tenant = ORDER_TENANT;
      trace_groups.delete();
      load_disabled(4'b0001, '{100, 100 + ORDER_QUEUES, 100 + 2 * ORDER_QUEUES}, '{10, 11, 12}, ORDER_QUEUES, 1, 1, "group order");
      start = cycle;
      while (trace_groups.size() < 90 && cycle - start < 4000)
        @(posedge clk_core);
      trace_tenant = -1;
      wrong = 0;
      for (int i = 1; i < trace_groups.size(); i++) begin
        expected = (trace_groups[i - 1] == order[2]) ? order[0] : trace_groups[i - 1] + 1;
        if (trace_groups[i] != expected)
          wrong++;
      end
      $display("group order: %0d records of tenant %0d, %0d out of group order", trace_groups.size(), ORDER_TENANT, wrong);
      if (trace_groups.size() < 90 || wrong > 0)
        fail($sformatf("group order: %0d of %0d picks did not take the next listed group after the last pick", wrong,
                       trace_groups.size()));
      stop_and_empty("group order");

      // 24 tenants, each with an even group of quantum 2,047 and the odd group above it at 4,094
      for (int g = 0; g < NUM_GROUPS; g++) begin
        set_owner(0, g, SHARE_FIRST_TENANT + g / 2, (g % 2 == 0) ? GROUP_QUANTUM_MIN : 2 * GROUP_QUANTUM_MIN);
        for (int i = 0; i < SHARE_QUEUES; i++)
          set_queue(200 + SHARE_QUEUES * g + i, g, 0, 0);
        firsts.push_back(200 + SHARE_QUEUES * g);
        groups.push_back(g);
      end
      load_disabled(4'b0001, firsts, groups, SHARE_QUEUES, MAX_LENGTH, MAX_LENGTH, "group quanta");
      wait_cycles(400);
      stats_clear();
      wait_cycles(SHARE_WINDOW);
      for (int g = 0; g < NUM_GROUPS; g += 2) begin
        light = int'(rec_group[g]);
        heavy = int'(rec_group[g + 1]);
        ratio = real'(heavy) / real'(light > 0 ? light : 1);
        if (light < 10 || ratio < 1.6 || ratio > 2.4)
          fail($sformatf("group quanta: slice 0 groups %0d and %0d of tenant %0d gave %0d and %0d dispatches for quanta 1 to 2", g,
                         g + 1, SHARE_FIRST_TENANT + g / 2, light, heavy));
      end
      $display("group quanta: groups 0 and 1 gave %0d and %0d dispatches, groups 46 and 47 gave %0d and %0d", rec_group[0],
               rec_group[1], rec_group[NUM_GROUPS - 2], rec_group[NUM_GROUPS - 1]);
      finish_run("group_order");
    endtask

    // two updates of every queue of slice 0 before its dispatch, each queue listed and dispatched once
    task automatic run_double_update();
      longint start;
      watchdog_limit = 60000;
      for (int s = 0; s < NUM_SLICES; s++) begin
        write(slice_control_address(s), 32'h0);
        group_used[s * NUM_GROUPS] = 1'b1;
      end
      settle();

      // slices interleaved, so that no update queue blocks the ingress for long
      for (int round = 0; round < 2; round++)
        for (int q = 0; q < SLICE_QUEUES; q++)
          for (int s = 0; s < NUM_SLICES; s++)
            send_beat(beat_update(s * SLICE_QUEUES + q, 1 + round + 2 * (q % 500)));
      wait_ingress_idle();
      wait_cycles(UPDATE_WINDOW);
      for (int s = 0; s < NUM_SLICES; s++)
        expect_read(group_state_address(s, 0), 32'h07ff_0000, 32'(SLICE_QUEUES) << 16,
                    $sformatf("double update: list count of slice %0d after two updates of every queue", s));
      for (int s = 0; s < NUM_SLICES; s++)
        write(slice_control_address(s), 32'h1);
      start = cycle;
      while (pending_total > 0 && cycle - start < 4 * SLICE_QUEUES + ENABLE_WINDOW)
        @(posedge clk_core);
      if (pending_total > 0)
        fail($sformatf("cycle %0d double update: %0d of %0d queues not dispatched", cycle, pending_total, NUM_QUEUES));
      wait_cycles(64);
      finish_run("double_update");
    endtask

    // owner writes of slice 2 in consecutive frames
    localparam int MOVE_SLICE = 2;
    localparam int MOVE_GROUP = 5;
    localparam int MOVE_QUEUES = 8;
    localparam int MOVE_FIRST = MOVE_SLICE * SLICE_QUEUES + 600;
    localparam int MOVE_OLD_TENANT = 50;
    localparam int MOVE_NEW_TENANT = 51;
    localparam int MOVE_OTHER_TENANT = 52;

    task automatic run_owner_moves();
      watchdog_limit = 20000;
      set_owner(MOVE_SLICE, MOVE_GROUP, MOVE_OLD_TENANT, GROUP_QUANTUM_MIN);
      for (int i = 0; i < MOVE_QUEUES; i++)
        set_queue(MOVE_FIRST + i, MOVE_GROUP, 0, 0);
      write(slice_control_address(MOVE_SLICE), 32'h0);
      settle();
      for (int i = 0; i < MOVE_QUEUES; i++)
        load_queue(MOVE_FIRST + i, 1, 1, 1);
      wait_ingress_idle();
      poll_read(group_state_address(MOVE_SLICE, MOVE_GROUP), 32'h07ff_0000, 32'(MOVE_QUEUES) << 16, "owner moves: listed queues",
                WRITE_LAND_CYCLES);

      // the move, then writes of empty groups right behind it
      set_owner(MOVE_SLICE, MOVE_GROUP, MOVE_NEW_TENANT, GROUP_QUANTUM_MIN);
      for (int g = MOVE_GROUP + 1; g < MOVE_GROUP + 9; g++)
        set_owner(MOVE_SLICE, g, MOVE_OTHER_TENANT, GROUP_QUANTUM_MIN);
      settle();
      write(slice_control_address(MOVE_SLICE), 32'h1);
      for (int i = 0; i < MOVE_QUEUES; i++)
        wait_dispatched(MOVE_FIRST + i, ENABLE_WINDOW + 200, "owner moves: queues of the moved group");
      finish_run("owner_moves");
    endtask

    // A tenant of slice 2 owns groups 18 and 21, in one bunch of eight, with one queue listed in each. The pull that takes
    // the first of them leaves the tenant listed, so the slot's next pick must take the second.
    localparam int PAIR_SLICE = 2;
    localparam int PAIR_TENANT = 44;
    localparam int PAIR_GROUPS[2] = '{18, 21};
    localparam int PAIR_FIRST_QUEUE = PAIR_SLICE * SLICE_QUEUES + 700;
    localparam int PAIR_ROUNDS = 4;

    task automatic run_owned_pair();
      longint gap;
      watchdog_limit = 20000;
      for (int k = 0; k < 2; k++) begin
        set_owner(PAIR_SLICE, PAIR_GROUPS[k], PAIR_TENANT, GROUP_QUANTUM_MIN);
        set_queue(PAIR_FIRST_QUEUE + k, PAIR_GROUPS[k], 0, 0);
      end

      for (int round = 0; round < PAIR_ROUNDS; round++) begin
        write(slice_control_address(PAIR_SLICE), 32'h0);
        settle();
        for (int k = 0; k < 2; k++)
          load_queue(PAIR_FIRST_QUEUE + k, 1, 1 + round, 1 + round);
        wait_ingress_idle();
        for (int k = 0; k < 2; k++)
          poll_read(group_state_address(PAIR_SLICE, PAIR_GROUPS[k]), 32'h07ff_0000, 32'h1 << 16, "owned pair: listed queue",
                    WRITE_LAND_CYCLES);
        trace_record_cycles.delete();
        trace_record_tenants.delete();
        trace_slice = PAIR_SLICE;
        write(slice_control_address(PAIR_SLICE), 32'h1);
        for (int k = 0; k < 2; k++)
          wait_dispatched(PAIR_FIRST_QUEUE + k, ENABLE_WINDOW + 200, "owned pair");
        wait_cycles(16);
        trace_slice = -1;
        if (trace_record_cycles.size() != 2) begin
          fail($sformatf("owned pair: round %0d gave %0d records of slice %0d, expected 2", round, trace_record_cycles.size(),
                         PAIR_SLICE));
          continue;
        end
        gap = trace_record_cycles[1] - trace_record_cycles[0];
        $display("owned pair: round %0d, second record %0d cycles after the first", round, gap);
        if (gap != 4)
          fail($sformatf("owned pair: slice %0d lost %0d slots after the first of the two listed queues of tenant %0d", PAIR_SLICE,
                         gap / 4 - 1, PAIR_TENANT));
      end
      finish_run("owned_pair");
    endtask

    // the early clear for every tenant of slice 0: its last listed queue taken while the waiting tenant has used its quantum
    localparam int SWEEP_LISTED = 24;

    task automatic run_early_clear_tenants();
      int waiting;
      int last;
      int late;
      longint gap;
      watchdog_limit = 150000;
      for (int i = 0; i < SWEEP_LISTED; i++)
        set_queue(400 + i, 30, 0, 0);
      for (int i = 0; i < CLEAR_BACKLOG; i++)
        set_queue(460 + i, 31, 0, 0);
      waiting = -1;
      late = 0;
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        if (waiting != ((tenant == CLEAR_WAITING_TENANT) ? CLEAR_WAITING_TENANT + 1 : CLEAR_WAITING_TENANT)) begin
          for (int i = 0; i < CLEAR_BACKLOG; i++)
            stop_queue(460 + i);
          stop_and_empty("early clear of every tenant");
          waiting = (tenant == CLEAR_WAITING_TENANT) ? CLEAR_WAITING_TENANT + 1 : CLEAR_WAITING_TENANT;
          set_owner(0, 31, waiting, GROUP_QUANTUM_MIN);
          settle();
          for (int i = 0; i < CLEAR_BACKLOG; i++)
            load_queue(460 + i, -1, MAX_LENGTH, MAX_LENGTH);
          wait_cycles(200);
        end
        set_owner(0, 30, tenant, GROUP_QUANTUM_MIN);
        poll_read(group_config_address(0, 30), 32'hff, tenant, "early clear of every tenant: owner", WRITE_LAND_CYCLES);
        trace_record_cycles.delete();
        trace_record_tenants.delete();
        trace_slice = 0;
        for (int i = 0; i < SWEEP_LISTED; i++)
          load_queue(400 + i, 1, 1, 1);
        for (int i = 0; i < SWEEP_LISTED; i++)
          wait_dispatched(400 + i, 4000, "early clear of every tenant");
        wait_cycles(16);
        trace_slice = -1;
        last = -1;
        foreach (trace_record_tenants[i])
          if (trace_record_tenants[i] == tenant)
            last = i;
        if (last < 0 || last + 1 >= trace_record_cycles.size())
          fail($sformatf("early clear of every tenant: no record of slice 0 after the last of tenant %0d", tenant));
        else begin
          gap = trace_record_cycles[last + 1] - trace_record_cycles[last];
          if (gap > 4) begin
            late++;
            fail($sformatf("early clear of every tenant: slice 0 lost %0d slots after the pull that took the last listed queue of tenant %0d",
                           gap / 4 - 1, tenant));
          end
        end
      end
      $display("early clear of every tenant: %0d tenants of slice 0, %0d with a lost slot", NUM_TENANTS, late);
      for (int i = 0; i < CLEAR_BACKLOG; i++)
        stop_queue(460 + i);
      finish_run("early_clear_tenants");
    endtask

    // Every tenant gets one queue in a group of its own, appended by the second update lane beside an update that only
    // replaces the head length of a listed queue. Each tenant's work bit must rise, so that its queue leaves.
    localparam int SECOND_TENANTS = 32;
    localparam int SECOND_LISTED_GROUP = NUM_GROUPS - 1;
    localparam int SECOND_LISTED_QUEUE = 800;
    localparam int SECOND_FIRST_QUEUE = 804;

    function automatic int second_listed(int slice, int index);
      return slice * SLICE_QUEUES + SECOND_LISTED_QUEUE + index % 2;
    endfunction

    function automatic int second_queue(int slice, int index);
      return slice * SLICE_QUEUES + SECOND_FIRST_QUEUE + 4 * index + (index + 1) % 2;
    endfunction

    // One pass gives groups 0 to 31 of each slice in it to the 32 tenants from first[slice] on. A slice with first[slice]
    // negative sits the pass out.
    task automatic second_append_pass(int pass, int first[NUM_SLICES], bit wait_params);
      int listed_owner;
      int lead;
      int missing;
      longint start;
      bit [19:0] addresses[$];
      bit [31:0] values[$];

      // the listed queue's owner is outside the pass's tenants
      listed_owner = NUM_TENANTS - 1;
      for (int s = 0; s < NUM_SLICES; s++)
        if (first[s] + SECOND_TENANTS >= NUM_TENANTS)
          listed_owner = 0;

      for (int s = 0; s < NUM_SLICES; s++)
        if (first[s] >= 0) begin
          write(slice_control_address(s), 32'h0);
          set_owner(s, SECOND_LISTED_GROUP, listed_owner, GROUP_QUANTUM_MIN);
        end
      for (int i = 0; i < SECOND_TENANTS; i++)
        for (int s = 0; s < NUM_SLICES; s++)
          if (first[s] >= 0)
            set_owner(s, i, first[s] + i, GROUP_QUANTUM_MIN);
      if (wait_params)
        settle();
      else begin
        wait_ingress_idle();
        for (int s = 0; s < NUM_SLICES; s++)
          if (first[s] >= 0) begin
            addresses.push_back(slice_control_address(s));
            values.push_back(32'h0);
            addresses.push_back(group_config_address(s, SECOND_LISTED_GROUP));
            values.push_back(group_config_word(listed_owner, GROUP_QUANTUM_MIN));
            for (int i = 0; i < SECOND_TENANTS; i++) begin
              addresses.push_back(group_config_address(s, i));
              values.push_back(group_config_word(first[s] + i, GROUP_QUANTUM_MIN));
            end
          end
        poll_reads(addresses, values, "second append: owners written", WRITE_LAND_CYCLES);
      end

      // One slice after the other, so that each takes two updates in every frame. A tenant's queue shares its bank with
      // the listed update after it, so a pair that falls out of step is taken alone and the next pair is in step again.
      // Two listed updates go first, so that the first pair is in step whichever of them the slice pairs. A slice alone
      // meets an idle ingress, where two left its second tenant's queue in the first lane, so it gets four.
      lead = (pass < 2) ? 2 : 4;
      for (int s = 0; s < NUM_SLICES; s++)
        if (first[s] >= 0) begin
          for (int k = 0; k < lead; k++)
            send_beat(beat_update(second_listed(s, (lead - 1 - k) % 2), 1 + k + 64 * pass + SECOND_TENANTS));
          for (int i = 0; i < SECOND_TENANTS; i++) begin
            send_beat(beat_update(second_listed(s, i), 1 + 64 * pass + i));
            send_beat(beat_update(second_queue(s, i), 1));
          end
        end
      wait_ingress_idle();
      addresses.delete();
      values.delete();
      for (int s = 0; s < NUM_SLICES; s++)
        if (first[s] >= 0) begin
          addresses.push_back(group_state_address(s, SECOND_TENANTS - 1));
          values.push_back(32'h1 << 16);
        end
      poll_reads(addresses, values, "second append: last queue of each slice listed", WRITE_LAND_CYCLES);

      for (int s = 0; s < NUM_SLICES; s++)
        if (first[s] >= 0)
          write(slice_control_address(s), 32'h1);
      start = cycle;
      while (pending_total > 0 && cycle - start < ENABLE_WINDOW + 4 * NUM_SLICES * SECOND_TENANTS)
        @(posedge clk_core);
      missing = 0;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int i = 0; i < SECOND_TENANTS; i++)
          if (first[s] >= 0 && pending(second_queue(s, i))) begin
            missing++;
            fail($sformatf("cycle %0d second append: queue %0d of tenant %0d, listed alone in group %0d of slice %0d, never left",
                           cycle, second_queue(s, i), first[s] + i, i, s));
          end
      $display("second append: pass %0d, %0d queues never dispatched", pass, missing);
    endtask

    task automatic run_second_append_tenants();
      int first[NUM_SLICES];
      int block;
      watchdog_limit = 20000;
      for (int i = 0; i < SECOND_TENANTS; i++)
        for (int s = 0; s < NUM_SLICES; s++)
          set_queue(second_queue(s, i), i, 0, 0);
      for (int s = 0; s < NUM_SLICES; s++)
        for (int k = 0; k < 2; k++)
          set_queue(second_listed(s, k), SECOND_LISTED_GROUP, 0, 0);

      // tenants 0 to 127 and then 128 to 255, 32 in each slice
      for (int half = 0; half < 2; half++) begin
        for (int s = 0; s < NUM_SLICES; s++)
          first[s] = 128 * half + SECOND_TENANTS * s;
        second_append_pass(half, first, 1'b1);
      end

      // slice 2 alone then takes the other six blocks of 32 tenants, so that one slice sees every tenant number
      block = 0;
      for (int pass = 2; pass < 8; pass++) begin
        if (block == 2 || block == 6)
          block++;
        for (int s = 0; s < NUM_SLICES; s++)
          first[s] = (s == 2) ? SECOND_TENANTS * block : -1;
        second_append_pass(pass, first, 1'b0);
        block++;
      end
      finish_run("second_append_tenants");
    endtask

    // A tenant whose only listed group holds several queues keeps its work bit through every pull but the last, so a slice
    // with no other work gives a record in each of its slots. The first twelve rounds give each slice every fourth group
    // number, and each later set of twelve moves that by one, so that every slice takes every group.
    localparam int SINGLE_QUEUES = 4;
    localparam int SINGLE_FIRST_QUEUE = 300;
    localparam int SINGLE_SETS = NUM_GROUPS / NUM_SLICES;
    localparam int SINGLE_ROUNDS = NUM_GROUPS;

    function automatic int single_queue(int slice, int round, int index);
      return slice * SLICE_QUEUES + SINGLE_FIRST_QUEUE + SINGLE_QUEUES * (round % SINGLE_SETS) + index;
    endfunction

    function automatic int single_group_number(int slice, int round);
      return (NUM_SLICES * round + slice + round / SINGLE_SETS) % NUM_GROUPS;
    endfunction

    task automatic run_single_group();
      int lost;
      longint start;
      longint seen[NUM_SLICES];
      longint last[NUM_SLICES];
      longint moved[SINGLE_SETS];
      bit waiting;
      bit [19:0] addresses[$];
      bit [31:0] values[$];
      watchdog_limit = 20000;

      // every group keeps its reset owner, tenant 0, and only the round's group of each slice is listed
      for (int r = 0; r < SINGLE_SETS; r++)
        for (int i = 0; i < SINGLE_QUEUES; i++)
          for (int s = 0; s < NUM_SLICES; s++)
            set_queue(single_queue(s, r, i), single_group_number(s, r), 0, 0);
      for (int s = 0; s < NUM_SLICES; s++)
        for (int g = 0; g < NUM_GROUPS; g++)
          group_used[s * NUM_GROUPS + g] = 1'b1;
      lost = 0;
      for (int r = 0; r < SINGLE_ROUNDS; r++) begin
        for (int s = 0; s < NUM_SLICES; s++)
          write(slice_control_address(s), 32'h0);
        if (r == 0)
          settle();
        addresses.delete();
        values.delete();
        for (int s = 0; s < NUM_SLICES; s++) begin
          addresses.push_back(slice_control_address(s));
          values.push_back(32'h0);
        end
        poll_reads(addresses, values, "single group: slice disabled", WRITE_LAND_CYCLES);

        // a queue's move to the group of its later round must have landed
        if (r >= SINGLE_SETS)
          while (cycle - moved[r % SINGLE_SETS] < WRITE_LAND_CYCLES)
            @(posedge clk_core);

        for (int s = 0; s < NUM_SLICES; s++)
          for (int i = 0; i < SINGLE_QUEUES; i++)
            send_beat(beat_update(single_queue(s, r, i), 1 + i));
        wait_ingress_idle();
        addresses.delete();
        values.delete();
        for (int s = 0; s < NUM_SLICES; s++) begin
          addresses.push_back(group_state_address(s, single_group_number(s, r)));
          values.push_back(32'(SINGLE_QUEUES) << 16);
        end
        poll_reads(addresses, values, "single group: queues listed", WRITE_LAND_CYCLES);

        // records are counted at the falling edge, after the monitor has taken them
        for (int s = 0; s < NUM_SLICES; s++) begin
          seen[s] = rec_slice[s];
          last[s] = -1;
          write(slice_control_address(s), 32'h1);
        end

        start = cycle;
        do begin
          @(negedge clk_core);
          waiting = 1'b0;
          for (int s = 0; s < NUM_SLICES; s++) begin
            if (rec_slice[s] != seen[s]) begin
              if (last[s] >= 0 && cycle - last[s] > 4) begin
                lost++;
                fail($sformatf("cycle %0d single group: slice %0d gave no record in %0d slots while group %0d still listed a queue of its only tenant",
                               cycle, s, (cycle - last[s]) / 4 - 1, single_group_number(s, r)));
              end
              seen[s] = rec_slice[s];
              last[s] = cycle;
            end
            for (int i = 0; i < SINGLE_QUEUES; i++)
              if (pending(single_queue(s, r, i)))
                waiting = 1'b1;
          end
        end while (waiting && cycle - start < ENABLE_WINDOW + 200);
        if (waiting)
          fail($sformatf("cycle %0d single group: round %0d left queues pending", cycle, r));

        // A configuration write takes its slice's pull slot, so the round's queues move to their later group after the drain.
        if (r + SINGLE_SETS < SINGLE_ROUNDS) begin
          for (int i = 0; i < SINGLE_QUEUES; i++)
            for (int s = 0; s < NUM_SLICES; s++)
              set_queue(single_queue(s, r, i), single_group_number(s, r + SINGLE_SETS), 0, 0);
          wait_ingress_idle();
          moved[r % SINGLE_SETS] = cycle;
        end
      end
      $display("single group: %0d groups in %0d slices, %0d gaps between records of one tenant", NUM_GROUPS, NUM_SLICES, lost);
      finish_run("single_group");
    endtask

    // An update of a queue in flight must list it again after the verdict. It follows an update of a queue in the next
    // bank, so that the slice can take it in its second lane, and its offset from the first update moves across the pull.
    localparam int FLIGHT_SLICE = 2;
    localparam int FLIGHT_QUEUE = FLIGHT_SLICE * SLICE_QUEUES + 520;
    localparam int FLIGHT_OTHER = FLIGHT_QUEUE + 1;
    localparam int FLIGHT_OFFSETS = 32;

    task automatic run_in_flight_update();
      longint start;
      int lost;
      watchdog_limit = 20000;
      set_owner(FLIGHT_SLICE, 20, 70, GROUP_QUANTUM_MIN);
      set_owner(FLIGHT_SLICE, 21, 71, GROUP_QUANTUM_MIN);
      set_queue(FLIGHT_QUEUE, 20, 0, 0);
      set_queue(FLIGHT_OTHER, 21, 0, 0);
      settle();
      lost = 0;
      for (int offset = 0; offset < FLIGHT_OFFSETS; offset++) begin
        wait_ingress_idle();
        @(negedge clk_core);
        send_beat(beat_update(FLIGHT_QUEUE, 10 + offset));
        repeat (offset)
          @(negedge clk_core);
        send_beat(beat_update(FLIGHT_OTHER, 100 + offset));
        send_beat(beat_update(FLIGHT_QUEUE, 200 + offset));
        wait_dispatched(FLIGHT_OTHER, UPDATE_WINDOW, "in flight update");
        start = cycle;
        while ((pending(FLIGHT_QUEUE) || q_unsent[FLIGHT_QUEUE] != 0) && cycle - start < UPDATE_WINDOW)
          @(posedge clk_core);
        if (pending(FLIGHT_QUEUE)) begin
          lost++;
          fail($sformatf("cycle %0d in flight update: offset %0d, queue %0d left with length %0d and its later update of length %0d never followed",
                         cycle, offset, FLIGHT_QUEUE, rec_queue_length[FLIGHT_QUEUE], 200 + offset));
        end
      end
      $display("in flight update: %0d offsets, %0d later updates lost", FLIGHT_OFFSETS, lost);
      finish_run("in_flight_update");
    endtask

    // Five queues of consecutive banks in each group, sent back to back to a disabled slice, must leave in the order of
    // their updates. Whichever updates the slice pairs, every group takes two second-lane appends to a list that is not
    // empty, and still one when a held append puts the pairs out of step. Each slice takes every fourth group number.
    localparam int PAIRED_QUEUES = 5;
    localparam int PAIRED_FIRST_QUEUE = 100;

    function automatic int paired_queue(int slice, int group, int index);
      return slice * SLICE_QUEUES + PAIRED_FIRST_QUEUE + PAIRED_QUEUES * (group / NUM_SLICES) + index;
    endfunction

    task automatic run_paired_appends();
      longint start;
      longint checked;
      bit [19:0] addresses[$];
      bit [31:0] values[$];
      watchdog_limit = 20000;
      for (int s = 0; s < NUM_SLICES; s++) begin
        write(slice_control_address(s), 32'h0);
        for (int g = s; g < NUM_GROUPS; g += NUM_SLICES)
          group_used[s * NUM_GROUPS + g] = 1'b1;
      end
      for (int g = 0; g < NUM_GROUPS; g += NUM_SLICES)
        for (int i = 0; i < PAIRED_QUEUES; i++)
          for (int s = 0; s < NUM_SLICES; s++) begin
            set_queue(paired_queue(s, g + s, i), g + s, 0, 0);
            order_watch(paired_queue(s, g + s, i), s * NUM_GROUPS + g + s);
          end
      settle();

      // one slice after the other, so that each slice takes two updates in every frame
      checked = order_checked;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int g = s; g < NUM_GROUPS; g += NUM_SLICES)
          for (int i = 0; i < PAIRED_QUEUES; i++)
            send_beat(beat_update(paired_queue(s, g, i), 1 + i));
      wait_ingress_idle();
      for (int s = 0; s < NUM_SLICES; s++)
        for (int g = s; g < NUM_GROUPS; g += NUM_SLICES) begin
          addresses.push_back(group_state_address(s, g));
          values.push_back(32'(PAIRED_QUEUES) << 16);
        end
      poll_reads(addresses, values, "paired appends: ready-list counts", WRITE_LAND_CYCLES);

      for (int s = 0; s < NUM_SLICES; s++)
        write(slice_control_address(s), 32'h1);
      start = cycle;
      while (pending_total > 0 && cycle - start < ENABLE_WINDOW + 4 * PAIRED_QUEUES * NUM_GROUPS)
        @(posedge clk_core);
      if (pending_total > 0)
        fail($sformatf("cycle %0d paired appends: %0d of %0d queues not dispatched", cycle, pending_total, PAIRED_QUEUES * NUM_GROUPS));
      $display("paired appends: %0d records checked against the order of their appends", order_checked - checked);
      order_clear();
      finish_run("paired_appends");
    endtask

    // a core reset between the tests of one run, which then starts from the reset state
    task automatic restart();
      watchdog_limit = 0;
      pulse_core_reset(0.3, CORE_RESET_CYCLES);
      wait_init("restart between tests");
      foreach (group_used[g])
        group_used[g] = 1'b0;
      stats_clear();
      watchdog_base = cycle;
    endtask

    // directed tests of the scrub, the raw-bit gate and the read path

    // A core reset while a disabled slice holds listed queues. Their tenant has no work after the reset, so no slot may
    // give it a quantum or pull for it, and a loaded tenant of the same slice keeps the slice's full rate.
    localparam int CLEARED_SLICE = 0;
    localparam int CLEARED_TENANT = 60;
    localparam int CLEARED_GROUP = 7;
    localparam int CLEARED_FIRST = 200;
    localparam int CLEARED_QUEUES = 8;
    localparam int CLEARED_LOAD_TENANT = 61;
    localparam int CLEARED_LOAD_GROUP = 8;
    localparam int CLEARED_LOAD_FIRST = 300;
    localparam int CLEARED_LOAD_QUEUES = 16;

    task automatic run_reset_listed_work();
      real rate;
      longint count;
      watchdog_limit = 20000;
      set_owner(CLEARED_SLICE, CLEARED_GROUP, CLEARED_TENANT, GROUP_QUANTUM_MIN);
      for (int i = 0; i < CLEARED_QUEUES; i++)
        set_queue(CLEARED_SLICE * SLICE_QUEUES + CLEARED_FIRST + i, CLEARED_GROUP, 0, 0);
      write(slice_control_address(CLEARED_SLICE), 32'h0);
      settle();
      for (int i = 0; i < CLEARED_QUEUES; i++)
        load_queue(CLEARED_SLICE * SLICE_QUEUES + CLEARED_FIRST + i, 1, 1, 1);
      wait_ingress_idle();
      poll_read(group_state_address(CLEARED_SLICE, CLEARED_GROUP), 32'h07ff_0000, 32'(CLEARED_QUEUES) << 16,
                "listed work at a reset: queues listed in the disabled slice", WRITE_LAND_CYCLES);

      // the slice is idle at the reset, with no list or owner change on its way
      pulse_core_reset(0.3, CORE_RESET_CYCLES);
      wait_init("listed work at a reset");
      expect_read(tenant_address(CLEARED_TENANT, TENANT_FLAGS), 32'h7, 32'h1,
                  "listed work at a reset: TENANT_FLAGS of the tenant whose lists the reset cleared");

      set_owner(CLEARED_SLICE, CLEARED_LOAD_GROUP, CLEARED_LOAD_TENANT, GROUP_QUANTUM_MIN);
      for (int i = 0; i < CLEARED_LOAD_QUEUES; i++)
        set_queue(CLEARED_SLICE * SLICE_QUEUES + CLEARED_LOAD_FIRST + i, CLEARED_LOAD_GROUP, 0, 0);
      settle();
      for (int i = 0; i < CLEARED_LOAD_QUEUES; i++)
        load_queue(CLEARED_SLICE * SLICE_QUEUES + CLEARED_LOAD_FIRST + i, -1, 1, 64);
      wait_cycles(400);
      stats_clear();
      measure_rate(1000, rate, count);
      print_rate("listed work at a reset, the loaded tenant", rate);
      if (rate < 0.24)
        fail($sformatf("listed work at a reset: slice %0d gave %0.4f dispatches per cycle to its one loaded tenant, expected one per four cycles",
                       CLEARED_SLICE, rate));
      expect_read(tenant_address(CLEARED_TENANT, TENANT_FLAGS), 32'h7, 32'h1,
                  "listed work at a reset: TENANT_FLAGS of the tenant with no work, under load");
      finish_run("reset_listed_work");
    endtask

    // The scrub reads a state word in phase 3 and writes it back two frames later, and a dispatch write of the same
    // word lands in between when its pull came in the frame before the scrub's read. The scrub visits queue k of a
    // slice about 32 (k + 1) cycles after initialization. Watched queues k0, k0 + 1 and so on stand seven places apart
    // in one list, so that with a pull in every frame each is taken one frame nearer to the scrub's visit than the one
    // before, and one of them meets it. Each must then hold its charge.
    //
    // The meeting is counted from the stamps. A word that the dispatch wrote last carries the time of its dispatch
    // read, a fixed number of cycles before its record, and a word that the scrub wrote last is stamped at least seven
    // cycles later than that. Measured in cycles from the clk_ref edge of its stamp to its record, the first kind lies
    // at most three cycles below the largest value and the second at least six below it. The pull of a watched queue
    // that the dispatch wrote last, after one that the dispatch also wrote last and followed 28 cycles later by one that
    // the scrub wrote last, shared its frame with the scrub's read, because the scrub's visits are 32 cycles apart.
    localparam int MEET_SLICE = 0;
    localparam int MEET_WATCHED = 24;
    localparam int MEET_SPACING = 7;
    localparam int MEET_FILLER_FIRST = 512;
    localparam int MEET_LENGTH = 64;
    localparam bit [6:0] MEET_BYTE_CODE = 7'h2f;
    localparam longint MEET_ENABLE_CYCLE = 1700;
    localparam longint MEET_VISIT_CYCLES = 32;
    localparam longint MEET_PULL_CYCLES = 4 * MEET_SPACING;

    task automatic run_scrub_dispatch();
      int first;
      int queue;
      int filler;
      longint rate;
      bit [63:0] word;
      longint stored;
      longint stamp;
      longint first_tick;
      longint now_offset;
      longint edge_index;
      bit [31:0] now_word;
      longint now_seq;
      longint distance[MEET_WATCHED];
      bit dispatch_last[MEET_WATCHED];
      bit scrub_last[MEET_WATCHED];
      longint largest;
      int meetings;
      string distances;
      watchdog_limit = 20000;
      rate = rate_per_tick(MEET_BYTE_CODE);
      ref_edge_cycles.delete();
      first_tick = ticks;
      ref_edges_on = 1'b1;

      // the watched queues start where the scrub will be a few visits before the slice is enabled
      first = int'((MEET_ENABLE_CYCLE - INIT_CYCLES) / MEET_VISIT_CYCLES) - 2;
      for (int i = 0; i < MEET_WATCHED; i++)
        set_queue(MEET_SLICE * SLICE_QUEUES + first + i, 0, 7'h00, MEET_BYTE_CODE);
      write(slice_control_address(MEET_SLICE), 32'h0);
      settle();
      filler = MEET_FILLER_FIRST;
      for (int i = 0; i < MEET_WATCHED; i++) begin
        load_queue(MEET_SLICE * SLICE_QUEUES + first + i, 1, MEET_LENGTH, MEET_LENGTH);
        for (int k = 1; k < MEET_SPACING; k++) begin
          load_queue(MEET_SLICE * SLICE_QUEUES + filler, 1, 1, 1);
          filler++;
        end
      end
      wait_ingress_idle();
      poll_read(group_state_address(MEET_SLICE, 0), 32'h07ff_0000, 32'(MEET_WATCHED * MEET_SPACING) << 16,
                "scrub and dispatch: queues listed in the disabled slice", WRITE_LAND_CYCLES);
      group_used[MEET_SLICE * NUM_GROUPS] = 1'b1;
      if (cycle > core_release_cycle + MEET_ENABLE_CYCLE)
        fail($sformatf("scrub and dispatch: the list was loaded only %0d cycles after the reset, planned %0d", cycle - core_release_cycle,
                       MEET_ENABLE_CYCLE));
      while (cycle < core_release_cycle + MEET_ENABLE_CYCLE)
        @(posedge clk_core);
      write(slice_control_address(MEET_SLICE), 32'h1);
      for (int i = 0; i < MEET_WATCHED; i++)
        wait_dispatched(MEET_SLICE * SLICE_QUEUES + first + i, ENABLE_WINDOW + 4 * MEET_WATCHED * MEET_SPACING, "scrub and dispatch");

      // every bucket was zero at tick 0 or later after the reset and refills by at most the rate per tick, so at its
      // stamp it holds at most that refill less the one charge
      now_seq = read_issue(ADDR_NOW);
      read_wait(now_seq, now_word);
      now_offset = read_done_tick[now_seq] - longint'(now_word[15:0]);
      largest = -(64'sd1 <<< 40);
      for (int i = 0; i < MEET_WATCHED; i++) begin
        queue = MEET_SLICE * SLICE_QUEUES + first + i;
        read_state_word(queue, word);
        stored = signed_field(longint'(word[23:0]), 24);
        stamp = longint'(word[53:38]);
        if (stored > rate * stamp - longint'(MEET_LENGTH) * QUEUE_UNIT || word[37:24] != 0)
          fail($sformatf("cycle %0d scrub and dispatch: queue %0d state %016h after one command of %0d units at byte rate code %02h, at most %0d LSBs allowed at stamp %0d",
                         cycle, queue, word, MEET_LENGTH, MEET_BYTE_CODE, rate * stamp - longint'(MEET_LENGTH) * QUEUE_UNIT, stamp));
        edge_index = stamp + now_offset - first_tick - 1;
        if (edge_index < 0 || edge_index >= ref_edge_cycles.size()) begin
          fail($sformatf("scrub and dispatch: queue %0d stamp %0d lies outside the test", queue, stamp));
          distance[i] = 0;
        end else
          distance[i] = q_record_cycle[queue] - ref_edge_cycles[edge_index];
        if (distance[i] > largest)
          largest = distance[i];
      end
      ref_edges_on = 1'b0;

      // the cases reached, which must be at least one
      distances = "";
      foreach (distance[i])
        distances = {distances, $sformatf(" %0d", distance[i])};
      $display("scrub and dispatch: cycles from the stamp's edge to the record:%s", distances);
      meetings = 0;
      foreach (distance[i]) begin
        dispatch_last[i] = distance[i] >= largest - 3;
        scrub_last[i] = distance[i] <= largest - 6;
      end
      for (int i = 1; i + 1 < MEET_WATCHED; i++)
        if (dispatch_last[i - 1] && dispatch_last[i] && scrub_last[i + 1] &&
            q_record_cycle[MEET_SLICE * SLICE_QUEUES + first + i + 1] - q_record_cycle[MEET_SLICE * SLICE_QUEUES + first + i] == MEET_PULL_CYCLES) begin
          meetings++;
          $display("scrub and dispatch: queue %0d was pulled in the frame of the scrub's read", MEET_SLICE * SLICE_QUEUES + first + i);
        end
      if (meetings == 0)
        fail("scrub and dispatch: no watched queue was pulled in the frame of the scrub's read");
      finish_run("scrub_dispatch");
    endtask

  endclass

  bench_tasks bench = new;

  // port monitor
  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    cycle = cycle + 1;
    if (dispatch_ready)
      ready_cycles = ready_cycles + 1;
    if (core_in_reset)
      edges_since_core_assert++;

    // ingress
    if (ingress_ready !== 1'b1)
      ingress_low_cycles++;
    if (ingress_valid && ingress_ready !== 1'b1)
      ingress_wait_cycles++;
    if (ingress_valid && ingress_ready) begin
      beat_taken_flag = 1'b1;
      beats_done++;
      if (!core_in_reset)
        bench.beat_taken(ingress_data);
    end

    // dispatch
    if (!core_in_reset && !ignore_records && dispatch_held && !(dispatch_valid === 1'b1 && dispatch_data === dispatch_held_data))
      bench.fail($sformatf("cycle %0d dispatch record dropped or changed before it was taken", cycle));
    dispatch_held = dispatch_valid && !dispatch_ready;
    dispatch_held_data = dispatch_data;
    if (dispatch_valid && dispatch_ready) begin
      if (core_in_reset || ignore_records) begin
        if (edges_since_core_assert > 2 || !core_in_reset)
          bench.fail($sformatf("cycle %0d dispatch record taken while the core is in reset", cycle));
      end else
        bench.record_taken(dispatch_data);
    end
  end

  // watchdog
  always @(posedge clk_core)
    if (watchdog_limit > 0 && cycle > watchdog_base + watchdog_limit) begin
      bench.fail($sformatf("watchdog at cycle %0d (pending %0d, beats %0d of %0d taken, reads outstanding %0d, ingress_ready %b, dispatch_valid %b)",
                           cycle, pending_total, beats_done, beats_pushed, read_order.size(), ingress_ready, dispatch_valid));
      $finish;
    end

  // ingress_ready moves only at a core clock edge
  always @(ingress_ready)
    if (cycle > 2 && $realtime != last_core_edge)
      bench.fail($sformatf("ingress_ready changed at %0t, away from a clk_core edge", $realtime));

  // core reset rules at the ports
  always @(negedge clk_core) begin
    if (core_in_reset && edges_since_core_assert >= 1 && ingress_ready !== 1'b0)
      bench.fail($sformatf("cycle %0d ingress_ready high after the first edge of a core reset", cycle));
    if (core_in_reset && edges_since_core_assert >= 2 && dispatch_valid !== 1'b0)
      bench.fail($sformatf("cycle %0d dispatch_valid high after the second edge of a core reset", cycle));
    if (init_expected && ingress_ready === 1'b1) begin
      init_expected = 1'b0;
      ignore_records = 1'b0;
    end
    if (init_expected && dispatch_valid !== 1'b0)
      bench.fail($sformatf("cycle %0d dispatch_valid high during initialization", cycle));
    if (init_expected && cycle - core_release_cycle > 2 + INIT_CYCLES + 24) begin
      bench.fail($sformatf("cycle %0d ingress_ready still low %0d cycles after the core reset ended", cycle, cycle - core_release_cycle));
      init_expected = 1'b0;
    end
  end

  initial begin
    string tests[$];
    int start;
    errors = 0;
    cycle = 0;
    ticks = 0;
    ready_cycles = 0;
    read_next_seq = 0;
    trace_tenant = -1;
    trace_queue = -1;
    trace_slice = -1;
    manager_on = 1'b1;
    ready_mode = 0;
    ready_percent = 100;
    ingress_drop_percent = 0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    dispatch_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    void'($urandom(seed));

    // a run may hold several tests, separated by commas, with a core reset between them
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    ref_period_ns = bench.ref_period_for(tests[0]);
    foreach (tests[i])
      if (bench.ref_period_for(tests[i]) != ref_period_ns)
        bench.fail($sformatf("test %s needs another clk_ref period than the first test of the run", tests[i]));
    watchdog_limit = 0;

    bench.startup();
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        bench.restart();
        void'($urandom(seed));
      end
      case (test_name)
        "workload": bench.run_workload();
        "single_slice": bench.run_single_slice();
        "lists": bench.run_lists();
        "deficits": bench.run_deficits();
        "metering": bench.run_metering();
        "tenants": bench.run_tenants();
        "config": bench.run_config();
        "core_reset": bench.run_core_reset();
        "ref_reset": bench.run_ref_reset();
        "both_resets": bench.run_both_resets();
        "random": bench.run_random();
        "update_burst": bench.run_update_burst();
        "early_clear": bench.run_early_clear();
        "config_reads": bench.run_config_reads();
        "scrub_bank": bench.run_scrub_bank();
        "due_bank": bench.run_due_bank();
        "group_order": bench.run_group_order();
        "double_update": bench.run_double_update();
        "second_append_tenants": bench.run_second_append_tenants();
        "single_group": bench.run_single_group();
        "in_flight_update": bench.run_in_flight_update();
        "paired_appends": bench.run_paired_appends();
        "owner_moves": bench.run_owner_moves();
        "owned_pair": bench.run_owned_pair();
        "early_clear_tenants": bench.run_early_clear_tenants();
        "reset_listed_work": bench.run_reset_listed_work();
        "scrub_dispatch": bench.run_scrub_dispatch();
        default: bench.fail($sformatf("unknown test %s", test_name));
      endcase
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
