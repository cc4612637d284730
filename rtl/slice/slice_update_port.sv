module slice_update_port #(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          phase,
  input  logic                                init_done,
  input  logic                                upd_valid,
  output logic                                upd_ready,
  input  logic [9:0]                          upd_queue,
  input  logic [10:0]                         upd_length,
  input  logic                                cfg_param_accept,
  output logic                                cfg_ready,
  input  logic [9:0]                          cfg_q_addr,
  input  logic [20:0]                         cfg_q_wdata,
  input  logic [3:0][63:0]                    state_rdata,
  input  logic [3:0][31:0]                    param_rdata,
  input  logic [NUM_GROUPS-1:0][9:0]          group_tail,
  input  logic [NUM_GROUPS-1:0][10:0]         group_count,
  input  logic [10:0]                         count_selected,
  input  logic                                due_ready,
  input  logic [9:0]                          due_head,
  output logic                                due_advance,
  input  logic                                pop_hit,
  input  logic [9:0]                          pop_queue,
  input  logic                                s4_pop,
  input  logic [9:0]                          s4_queue,
  input  logic                                s5_admit,
  input  logic [9:0]                          s5_queue,
  input  logic                                reserve_valid,
  input  logic [1:0]                          reserve_bank,
  input  logic                                due_wanted,
  output logic [1:0]                          lane_valid,
  output logic [1:0][9:0]                     lane_queue,
  output logic [$clog2(NUM_GROUPS)-1:0]       lane1_group,
  output logic                                first_append,
  output logic [$clog2(NUM_GROUPS)-1:0]       first_group,
  output logic [9:0]                          first_queue,
  output logic [10:0]                         first_count,
  output logic                                second_append,
  output logic [$clog2(NUM_GROUPS)-1:0]       second_group,
  output logic [9:0]                          second_queue,
  output logic [1:0]                          param_write_valid,
  output logic [1:0][31:0]                    param_write_data,
  output logic [1:0]                          link_read_valid,
  output logic [1:0][9:0]                     link_target,
  output logic [1:0]                          link_write_valid,
  output logic [1:0][63:0]                    link_word
);

  localparam int GW = $clog2(NUM_GROUPS);

  localparam logic [1:0] SOURCE_UPDATE = 2'd0;
  localparam logic [1:0] SOURCE_DUE = 2'd1;
  localparam logic [1:0] SOURCE_CONFIG = 2'd2;

  // update buffer of two entries, entry 0 the older
  logic [1:0]       entry_valid;
  logic [1:0][9:0]  entry_queue;
  logic [1:0][10:0] entry_length;
  logic             update_take;
  logic [1:0]       entry_release;
  logic [1:0]       entry_left;
  logic [1:0]       entry_next;

  assign update_take = upd_valid && upd_ready;
  assign entry_left = entry_valid & ~entry_release;

  // the entries left move down, and a take fills the first free one
  assign entry_next[0] = (entry_left != 2'b00) || update_take;
  assign entry_next[1] = (entry_left == 2'b11) || ((entry_left != 2'b00) && update_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      upd_ready <= 1'b0;
    end else begin
      entry_valid <= entry_next;
      upd_ready <= init_done && !update_take && !entry_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_left == 2'b10) begin
      entry_queue[0] <= entry_queue[1];
      entry_length[0] <= entry_length[1];
    end else if ((entry_left == 2'b00) && update_take) begin
      entry_queue[0] <= upd_queue;
      entry_length[0] <= upd_length;
    end
    if ((entry_left != 2'b00) && update_take) begin
      entry_queue[1] <= upd_queue;
      entry_length[1] <= upd_length;
    end
  end

  // configuration parameter buffer
  logic        param_buffer_valid;
  logic [9:0]  param_buffer_queue;
  logic [20:0] param_buffer_data;
  logic        param_buffer_done;
  logic        param_buffer_next;

  assign param_buffer_next = cfg_param_accept || (param_buffer_valid && !param_buffer_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_buffer_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      param_buffer_valid <= param_buffer_next;
      cfg_ready <= init_done && !param_buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_param_accept) begin
      param_buffer_queue <= cfg_q_addr[9:0];
      param_buffer_data <= cfg_q_wdata[20:0];
    end
  end

  // lanes
  logic [1:0][1:0]  lane_source;
  logic [1:0][10:0] lane_length;
  logic [1:0][20:0] lane_param;
  logic [1:0][GW-1:0] lane_group;
  logic             first;
  logic [1:0]       lane_commit;
  logic [1:0]       lane_append;
  logic [1:0]       lane_done;
  logic [1:0]       update_done;

  for (genvar l = 0; l < 2; l++) begin : g_lane_group
    assign lane_group[l] = lane_param[l][14 +: GW];
  end

  // choice: the first free lane takes the next source in turn, and the other
  // free lane takes another source, updates first. Items in the two lanes
  // never share a parameter bank.
  logic [1:0]       engine_last;
  logic             due_in_lane;
  logic             config_in_lane;
  logic [1:0]       lane_free;
  logic             choice_window;
  logic             held_valid;
  logic [1:0]       held_bank;
  logic [1:0]       entry_open;
  logic             due_open;
  logic             config_open;
  logic             pick_a;
  logic [1:0]       pick_a_source;
  logic             pick_a_entry;
  logic [9:0]       pick_a_queue;
  logic             pick_b;
  logic [1:0]       pick_b_source;
  logic             pick_b_entry;
  logic [9:0]       pick_b_queue;
  logic             lane_a;
  logic [1:0]       lane_select;

  assign lane_free = ~lane_valid;
  assign choice_window = init_done && (phase == 2'd1) && (lane_free != 2'b00);
  assign held_valid = lane_valid != 2'b00;
  assign held_bank = lane_valid[0] ? lane_queue[0][1:0] : lane_queue[1][1:0];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_open[e] = entry_valid[e] && !(held_valid && (entry_queue[e][1:0] == held_bank));
    end
  end

  assign due_open = due_ready && !due_in_lane && !(held_valid && (due_head[1:0] == held_bank));
  assign config_open = param_buffer_valid && !config_in_lane && !(held_valid && (param_buffer_queue[1:0] == held_bank));

  // the second entry goes ahead of the first only when the first is blocked
  logic       update_a_open;
  logic       update_a_entry;

  assign update_a_open = entry_open != 2'b00;
  assign update_a_entry = !entry_open[0];

  always_comb begin
    pick_a = 1'b0;
    pick_a_source = SOURCE_UPDATE;
    case (engine_last)
      SOURCE_UPDATE: begin
        if (due_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_DUE;
        end else if (config_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_CONFIG;
        end else if (update_a_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_UPDATE;
        end
      end
      SOURCE_DUE: begin
        if (config_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_CONFIG;
        end else if (update_a_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_UPDATE;
        end else if (due_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_DUE;
        end
      end
      default: begin
        if (update_a_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_UPDATE;
        end else if (due_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_DUE;
        end else if (config_open) begin
          pick_a = 1'b1;
          pick_a_source = SOURCE_CONFIG;
        end
      end
    endcase
  end

  assign pick_a_entry = update_a_entry;

  always_comb begin
    case (pick_a_source)
      SOURCE_UPDATE: pick_a_queue = entry_queue[pick_a_entry];
      SOURCE_DUE: pick_a_queue = due_head;
      default: pick_a_queue = param_buffer_queue;
    endcase
  end

  // second choice, only when both lanes are free
  logic [1:0] entry_b_open;
  logic       due_b_open;
  logic       config_b_open;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_b_open[e] = entry_open[e] && (entry_queue[e][1:0] != pick_a_queue[1:0]) && !((pick_a_source == SOURCE_UPDATE) && (pick_a_entry == 1'(e)));
    end
  end

  assign due_b_open = due_open && (pick_a_source != SOURCE_DUE) && (due_head[1:0] != pick_a_queue[1:0]);
  assign config_b_open = config_open && (pick_a_source != SOURCE_CONFIG) && (param_buffer_queue[1:0] != pick_a_queue[1:0]);

  always_comb begin
    pick_b = 1'b0;
    pick_b_source = SOURCE_UPDATE;
    pick_b_entry = 1'b0;
    if (entry_b_open[0]) begin
      pick_b = 1'b1;
    end else if (entry_b_open[1]) begin
      pick_b = 1'b1;
      pick_b_entry = 1'b1;
    end else if (due_b_open) begin
      pick_b = 1'b1;
      pick_b_source = SOURCE_DUE;
    end else if (config_b_open) begin
      pick_b = 1'b1;
      pick_b_source = SOURCE_CONFIG;
    end
    pick_b = pick_b && pick_a && (lane_free == 2'b11);
  end

  always_comb begin
    case (pick_b_source)
      SOURCE_UPDATE: pick_b_queue = entry_queue[pick_b_entry];
      SOURCE_DUE: pick_b_queue = due_head;
      default: pick_b_queue = param_buffer_queue;
    endcase
  end

  // the first choice goes to lane 0 when it is free
  assign lane_a = !lane_free[0];
  assign lane_select[0] = choice_window && ((pick_a && !lane_a) || pick_b);
  assign lane_select[1] = choice_window && ((pick_a && lane_a) || (pick_b && lane_free[0]));

  always_comb begin
    entry_release = 2'b00;
    if (choice_window && pick_a && (pick_a_source == SOURCE_UPDATE)) begin
      entry_release[pick_a_entry] = 1'b1;
    end
    if (choice_window && pick_b && (pick_b_source == SOURCE_UPDATE)) begin
      entry_release[pick_b_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_last <= SOURCE_CONFIG;
    end else if (choice_window && pick_a) begin
      engine_last <= pick_a_source;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_select[l]) begin
        if ((l == 0) ? !lane_a : lane_a) begin
          lane_source[l] <= pick_a_source;
          lane_queue[l] <= pick_a_queue;
          lane_length[l] <= entry_length[pick_a_entry];
        end else begin
          lane_source[l] <= pick_b_source;
          lane_queue[l] <= pick_b_queue;
          lane_length[l] <= entry_length[pick_b_entry];
        end
      end
    end
  end

  // a configuration item keeps only the head length of the word it rewrites,
  // and any other item only the rest
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l] && (phase == 2'd3)) begin
        lane_param[l] <= (lane_source[l] == SOURCE_CONFIG) ? 21'(param_rdata[lane_queue[l][1:0]][31:21]) : param_rdata[lane_queue[l][1:0]][20:0];
      end
    end
  end

  // the older item is the first lane at the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 2'b00;
      first <= 1'b0;
      due_in_lane <= 1'b0;
      config_in_lane <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_select[l]) begin
          lane_valid[l] <= 1'b1;
        end else if (lane_done[l]) begin
          lane_valid[l] <= 1'b0;
        end
      end
      if (lane_select != 2'b00) begin
        if (held_valid) begin
          first <= lane_valid[1];
        end else begin
          first <= !lane_select[0];
        end
      end else if (lane_done[first] && lane_valid[!first] && !lane_done[!first]) begin
        first <= !first;
      end
      if (choice_window && ((pick_a && (pick_a_source == SOURCE_DUE)) || (pick_b && (pick_b_source == SOURCE_DUE)))) begin
        due_in_lane <= 1'b1;
      end else if (due_advance) begin
        due_in_lane <= 1'b0;
      end
      if (choice_window && ((pick_a && (pick_a_source == SOURCE_CONFIG)) || (pick_b && (pick_b_source == SOURCE_CONFIG)))) begin
        config_in_lane <= 1'b1;
      end else if (param_buffer_done) begin
        config_in_lane <= 1'b0;
      end
    end
  end

  // pending bits, one write port: first-lane sets in phase 1, clears in
  // phase 2, second-lane sets in phase 3
  logic [1023:0] pending;
  logic          pending_write;
  logic [9:0]    pending_queue;
  logic          pending_value;
  logic [9:0]    pending_index;
  logic          pending_seen;
  logic          lane0_pending;
  logic          set_delay;
  logic          set_late;
  logic [9:0]    set_late_queue;

  for (genvar q = 0; q < 1024; q++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[q] <= 1'b0;
      end else if (pending_write && (pending_queue == 10'(q))) begin
        pending[q] <= pending_value;
      end
    end
  end

  // lane 0 reads its bit in phase 3 and lane 1 at the commit, on one read
  // port. Every write of the frame has landed by phase 3.
  assign pending_index = (phase == 2'd3) ? lane_queue[0] : lane_queue[1];
  assign pending_seen = pending[pending_index];

  // the second lane's set is still on its way in phase 3, so it is forwarded
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      lane0_pending <= pending_seen || (pending_write && pending_value && (pending_queue == lane_queue[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_delay <= 1'b0;
      set_late <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      set_delay <= update_done[1];
      set_late <= set_delay;
      pending_write <= update_done[0] || s5_admit || set_late;
    end
  end

  always_ff @(posedge clk) begin
    if (update_done[1]) begin
      set_late_queue <= lane_queue[1];
    end
  end

  always_ff @(posedge clk) begin
    if (update_done[0]) begin
      pending_queue <= lane_queue[0];
    end else if (set_late) begin
      pending_queue <= set_late_queue;
    end else begin
      pending_queue <= s5_queue;
    end
    pending_value <= update_done[0] || set_late;
  end

  // commit
  logic [1:0]       lane_try;
  logic [1:0]       in_flight;
  logic [1:0]       append_try;
  logic [1:0][10:0] lane_count;
  logic [1:0][9:0]  lane_tail;

  // Tails change only at appends, so lane 0 reads its tail in phase 3 and
  // lane 1 at the commit, on one read. Lane 1's count is the group picker's
  // shared read of phase 0.
  logic [GW-1:0] tail_index;
  logic [9:0]    tail_read;
  logic [9:0]    lane0_tail;
  logic [31:0]   lane0_param_read;

  assign lane1_group = lane_group[1];
  assign lane0_param_read = param_rdata[lane_queue[0][1:0]];
  assign tail_index = (phase == 2'd3) ? lane0_param_read[14 +: GW] : lane_group[1];
  assign tail_read = group_tail[tail_index];

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      lane0_tail <= tail_read;
    end
  end

  // an update waits while its queue is popped and not yet judged
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_try[l] = lane_valid[l] && (phase == 2'd0);
      in_flight[l] = (lane_source[l] == SOURCE_UPDATE) && ((pop_hit && (pop_queue == lane_queue[l])) || (s4_pop && (s4_queue == lane_queue[l])));
    end
    lane_count[0] = group_count[lane_group[0]];
    lane_count[1] = count_selected;
    lane_tail[0] = lane0_tail;
    lane_tail[1] = tail_read;
    append_try[0] = (lane_source[0] == SOURCE_DUE) || ((lane_source[0] == SOURCE_UPDATE) && !lane0_pending);
    append_try[1] = (lane_source[1] == SOURCE_DUE) || ((lane_source[1] == SOURCE_UPDATE) && !pending_seen);
  end

  // The first lane holds only for its own item. The second links behind the
  // first lane's queue when both append to one group, and holds when its
  // link access would meet the first lane's in one state bank.
  logic        second;
  logic        first_hold;
  logic        first_commit;
  logic        first_link;
  logic [9:0]  first_target;
  logic        same_group;
  logic        second_hold;
  logic        second_commit;
  logic        second_link;
  logic [9:0]  second_target;

  assign second = !first;
  assign first_link = (lane_count[first] != 11'd0);
  assign first_target = lane_tail[first];
  // banks that the scrub or the due list has reserved for phase 1
  logic first_reserved;
  logic second_reserved;

  assign first_reserved = (reserve_valid && (first_target[1:0] == reserve_bank)) || (due_wanted && (first_target[1:0] == due_head[1:0]));
  assign second_reserved = (reserve_valid && (second_target[1:0] == reserve_bank)) || (due_wanted && (second_target[1:0] == due_head[1:0]));
  assign first_hold = in_flight[first] || (append_try[first] && first_link && first_reserved);
  assign first_commit = lane_try[first] && !first_hold;
  assign first_append = first_commit && append_try[first];

  assign same_group = first_append && (lane_group[second] == lane_group[first]);
  assign second_link = same_group || (lane_count[second] != 11'd0);
  assign second_target = same_group ? lane_queue[first] : lane_tail[second];
  assign second_hold = in_flight[second] || (append_try[second] && second_link && (second_reserved || (first_append && first_link && (second_target[1:0] == first_target[1:0]))));
  assign second_commit = lane_try[second] && !second_hold;
  assign second_append = second_commit && append_try[second];

  assign first_group = lane_group[first];
  assign first_count = lane_count[first];
  assign first_queue = lane_queue[first];
  assign second_group = lane_group[second];
  assign second_queue = lane_queue[second];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_commit[l] = (1'(l) == first) ? first_commit : second_commit;
      lane_append[l] = (1'(l) == first) ? first_append : second_append;
      lane_done[l] = lane_commit[l];
      update_done[l] = lane_commit[l] && (lane_source[l] == SOURCE_UPDATE);
    end
  end

  assign param_buffer_done = (lane_commit[0] && (lane_source[0] == SOURCE_CONFIG)) || (lane_commit[1] && (lane_source[1] == SOURCE_CONFIG));
  assign due_advance = (lane_commit[0] && (lane_source[0] == SOURCE_DUE)) || (lane_commit[1] && (lane_source[1] == SOURCE_DUE));

  // parameter writes and link read-modify-writes, one of each per lane
  logic [1:0]      link_read_done;
  logic [1:0][9:0] link_value;
  logic [1:0][53:0] link_data;

  for (genvar l = 0; l < 2; l++) begin : g_link_word
    assign link_word[l] = {link_value[l], link_data[l]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_write_valid <= 2'b00;
      link_read_valid <= 2'b00;
      link_read_done <= 2'b00;
      link_write_valid <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        param_write_valid[l] <= lane_commit[l] && (lane_source[l] != SOURCE_DUE);
      end
      for (int l = 0; l < 2; l++) begin
        link_read_valid[l] <= (1'(l) == first) ? (first_append && first_link) : (second_append && second_link);
      end
      link_read_done <= link_read_valid;
      link_write_valid <= link_read_done;
    end
  end

  // the configuration buffer and lane registers hold until the write in the next cycle
  for (genvar l = 0; l < 2; l++) begin : g_param_write
    assign param_write_data[l] = (lane_source[l] == SOURCE_UPDATE) ? {lane_length[l], lane_param[l]} : {lane_param[l][10:0], param_buffer_data};
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_append[l]) begin
        link_target[l] <= (1'(l) == first) ? first_target : second_target;
        link_value[l] <= lane_queue[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (link_read_done[l]) begin
        link_data[l] <= state_rdata[link_target[l][1:0]][53:0];
      end
    end
  end

endmodule
