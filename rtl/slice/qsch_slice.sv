module qsch_slice #(
  parameter int NUM_GROUPS = 48
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,
  input  logic [15:0]  now,
  input  logic         pull_valid,
  input  logic [7:0]   pull_tenant,
  output logic         resp_valid,
  output logic         resp_hit,
  output logic [9:0]   resp_queue,
  output logic [10:0]  resp_length,
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [9:0]   upd_queue,
  input  logic [10:0]  upd_length,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic [255:0] work,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int GW = $clog2(NUM_GROUPS);

  localparam logic [1:0] SOURCE_UPDATE = 2'd0;
  localparam logic [1:0] SOURCE_DUE = 2'd1;
  localparam logic [1:0] SOURCE_CONFIG = 2'd2;

  localparam logic [23:0] BYTE_DEPTH = 24'h100000;
  localparam logic [13:0] OPERATION_DEPTH = 14'h1000;

  assign scan_out = 4'd0;

  // frame phase and time
  logic [1:0]  phase;
  logic [15:0] now_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 2'd0 - slice_id;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    now_q <= now;
  end

  // memory initialization
  logic       init_busy;
  logic       init_done;
  logic [7:0] init_index;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_done <= 1'b0;
      init_index <= 8'd0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // macro ports
  logic [3:0]       state_enable;
  logic [3:0]       state_write;
  logic [3:0][7:0]  state_address;
  logic [3:0][63:0] state_wdata;
  logic [3:0][63:0] state_rdata;
  logic [3:0]       param_enable;
  logic [3:0]       param_write;
  logic [3:0][7:0]  param_address;
  logic [3:0][31:0] param_wdata;
  logic [3:0][31:0] param_rdata;

  sram_256x64 u_state0 (
    .clk        (clk_core),
    .enable     (state_enable[0]),
    .write      (state_write[0]),
    .address    (state_address[0]),
    .write_data (state_wdata[0]),
    .read_data  (state_rdata[0])
  );

  sram_256x64 u_state1 (
    .clk        (clk_core),
    .enable     (state_enable[1]),
    .write      (state_write[1]),
    .address    (state_address[1]),
    .write_data (state_wdata[1]),
    .read_data  (state_rdata[1])
  );

  sram_256x64 u_state2 (
    .clk        (clk_core),
    .enable     (state_enable[2]),
    .write      (state_write[2]),
    .address    (state_address[2]),
    .write_data (state_wdata[2]),
    .read_data  (state_rdata[2])
  );

  sram_256x64 u_state3 (
    .clk        (clk_core),
    .enable     (state_enable[3]),
    .write      (state_write[3]),
    .address    (state_address[3]),
    .write_data (state_wdata[3]),
    .read_data  (state_rdata[3])
  );

  sram_256x32 u_param0 (
    .clk        (clk_core),
    .enable     (param_enable[0]),
    .write      (param_write[0]),
    .address    (param_address[0]),
    .write_data (param_wdata[0]),
    .read_data  (param_rdata[0])
  );

  sram_256x32 u_param1 (
    .clk        (clk_core),
    .enable     (param_enable[1]),
    .write      (param_write[1]),
    .address    (param_address[1]),
    .write_data (param_wdata[1]),
    .read_data  (param_rdata[1])
  );

  sram_256x32 u_param2 (
    .clk        (clk_core),
    .enable     (param_enable[2]),
    .write      (param_write[2]),
    .address    (param_address[2]),
    .write_data (param_wdata[2]),
    .read_data  (param_rdata[2])
  );

  sram_256x32 u_param3 (
    .clk        (clk_core),
    .enable     (param_enable[3]),
    .write      (param_write[3]),
    .address    (param_address[3]),
    .write_data (param_wdata[3]),
    .read_data  (param_rdata[3])
  );

  // configuration port
  logic        cfg_q_valid;
  logic        cfg_q_write;
  logic [15:0] cfg_q_addr;
  logic [20:0] cfg_q_wdata;
  logic        slice_enable;
  logic        group_refused;
  logic        param_buffer_valid;
  logic [9:0]  param_buffer_queue;
  logic [20:0] param_buffer_data;
  logic        cfg_is_param;
  logic        cfg_is_state;
  logic        cfg_is_group;
  logic        cfg_is_control;
  logic        cfg_is_status;
  logic [6:0]  cfg_group_code;
  logic [6:0]  cfg_param_group;
  logic [GW-1:0] cfg_group;
  logic        cfg_param_accept;
  logic        cfg_param_refuse;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_q_valid <= 1'b0;
    end else begin
      cfg_q_valid <= cfg_valid && (phase == 2'd0) && (!cfg_write || cfg_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_valid) begin
      cfg_q_write <= cfg_write;
      cfg_q_addr <= cfg_addr;
      cfg_q_wdata <= cfg_wdata[20:0];
    end
  end

  // group state
  logic [NUM_GROUPS-1:0]        group_config_write;
  logic [NUM_GROUPS-1:0]        group_replenish;
  logic [NUM_GROUPS-1:0]        group_pop;
  logic [NUM_GROUPS-1:0]        group_append;
  logic [NUM_GROUPS-1:0]        group_head_write;
  logic [NUM_GROUPS-1:0]        group_charge;
  logic [NUM_GROUPS-1:0]        group_deficit_load;
  logic [NUM_GROUPS-1:0]        group_count_load;
  logic [NUM_GROUPS-1:0]        group_head_load;
  logic [NUM_GROUPS-1:0][7:0]   group_owner;
  logic [NUM_GROUPS-1:0][11:0]  group_quantum;
  logic [NUM_GROUPS-1:0][15:0]  group_deficit;
  logic [NUM_GROUPS-1:0][9:0]   group_head;
  logic [NUM_GROUPS-1:0][9:0]   group_tail;
  logic [NUM_GROUPS-1:0][10:0]  group_count;
  logic [NUM_GROUPS-1:0]        group_nonempty;
  logic [NUM_GROUPS-1:0]        group_positive;
  logic [9:0]                   append_queue;
  logic [9:0]                   head_value;
  logic [15:0]                  deficit_value;
  logic [10:0]                  count_value;
  logic [11:0]                  config_quantum;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    slice_group u_group (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .config_write   (group_config_write[g]),
      .config_owner   (cfg_q_wdata[7:0]),
      .config_quantum (config_quantum),
      .replenish      (group_replenish[g]),
      .deficit_load   (group_deficit_load[g]),
      .deficit_value  (deficit_value),
      .count_load     (group_count_load[g]),
      .count_value    (count_value),
      .head_load      (group_head_load[g]),
      .head_value     (head_value),
      .tail_load      (group_append[g]),
      .tail_value     (append_queue),
      .owner          (group_owner[g]),
      .quantum        (group_quantum[g]),
      .deficit        (group_deficit[g]),
      .head           (group_head[g]),
      .tail           (group_tail[g]),
      .count          (group_count[g]),
      .nonempty       (group_nonempty[g]),
      .positive       (group_positive[g])
    );
  end

  assign config_quantum = (cfg_q_wdata[19:8] < 12'd2047) ? 12'd2047 : cfg_q_wdata[19:8];
  assign cfg_group_code = cfg_q_addr[7:1];
  assign cfg_group = cfg_group_code[GW-1:0];
  assign cfg_param_group = cfg_q_wdata[20:14];
  assign cfg_is_param = (cfg_q_addr[15:10] == 6'd0);
  assign cfg_is_state = (cfg_q_addr[15:11] == 5'b00001);
  assign cfg_is_group = (cfg_q_addr[15:8] == 8'h10) && (32'(cfg_group_code) < NUM_GROUPS);
  assign cfg_is_control = (cfg_q_addr == 16'h2000);
  assign cfg_is_status = (cfg_q_addr == 16'h2001);
  assign cfg_param_refuse = cfg_q_valid && cfg_q_write && cfg_is_param && (32'(cfg_param_group) >= NUM_GROUPS);
  assign cfg_param_accept = cfg_q_valid && cfg_q_write && cfg_is_param && !cfg_param_refuse;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_config_write[g] = cfg_q_valid && cfg_q_write && cfg_is_group && !cfg_q_addr[0] && (cfg_group == GW'(g));
    end
  end

  // shared group reads, indexed by the step that owns the phase
  logic [GW-1:0] count_index;
  logic [GW-1:0] owner_index;
  logic [GW-1:0] deficit_index;
  logic [10:0]   count_selected;
  logic [7:0]    owner_selected;
  logic [15:0]   deficit_selected;
  logic [11:0]   quantum_selected;
  logic [GW-1:0] select_index;
  logic [GW-1:0] engine_group;
  logic [GW-1:0] s4_group;

  always_comb begin
    case (phase)
      2'd3: count_index = select_index;
      2'd0: count_index = engine_group;
      default: count_index = cfg_group;
    endcase
  end

  assign owner_index = (phase == 2'd0) ? engine_group : cfg_group;
  assign deficit_index = (phase == 2'd0) ? s4_group : cfg_group;
  assign count_selected = group_count[count_index];
  assign owner_selected = group_owner[owner_index];
  assign deficit_selected = group_deficit[deficit_index];
  assign quantum_selected = group_quantum[cfg_group];

  // control and status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slice_enable <= 1'b1;
      group_refused <= 1'b0;
    end else begin
      if (cfg_q_valid && cfg_q_write && cfg_is_control) begin
        slice_enable <= cfg_q_wdata[0];
      end
      if (cfg_param_refuse) begin
        group_refused <= 1'b1;
      end else if (cfg_q_valid && cfg_q_write && cfg_is_status && cfg_q_wdata[1]) begin
        group_refused <= 1'b0;
      end
    end
  end

  // configuration reads answer nine cycles after the read is taken
  logic [6:0]  read_delay;
  logic        read_memory;
  logic        read_state;
  logic        read_high;
  logic [9:0]  read_queue;
  logic [31:0] read_data;
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    if (cfg_is_group && !cfg_q_addr[0]) begin
      register_data = {12'd0, quantum_selected, owner_selected};
    end else if (cfg_is_group) begin
      register_data = {5'd0, count_selected, deficit_selected};
    end else if (cfg_is_control) begin
      register_data = {31'd0, slice_enable};
    end else if (cfg_is_status) begin
      register_data = {30'd0, group_refused, init_done};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_delay <= 7'd0;
    end else begin
      read_delay <= {read_delay[5:0], cfg_q_valid && !cfg_q_write};
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_q_valid && !cfg_q_write) begin
      read_memory <= (cfg_is_param || cfg_is_state) && init_done;
      read_state <= cfg_is_state;
      read_high <= cfg_q_addr[0];
      read_queue <= cfg_is_state ? cfg_q_addr[10:1] : cfg_q_addr[9:0];
      read_data <= register_data;
    end
  end

  // reads can follow each other every frame, so the answer moves to the port
  // register when the memory data arrives and is held there until cfg_rvalid
  always_ff @(posedge clk_core) begin
    if (read_delay[3] && read_memory && read_state && read_high) begin
      cfg_rdata <= state_rdata[read_queue[1:0]][63:32];
    end else if (read_delay[3] && read_memory && read_state) begin
      cfg_rdata <= state_rdata[read_queue[1:0]][31:0];
    end else if (read_delay[3] && read_memory) begin
      cfg_rdata <= param_rdata[read_queue[1:0]];
    end else if (read_delay[3]) begin
      cfg_rdata <= read_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= read_delay[6];
    end
  end

  // queue update port
  logic        update_buffer_valid;
  logic [9:0]  update_buffer_queue;
  logic [10:0] update_buffer_length;
  logic        update_take;
  logic        update_release;
  logic        update_buffer_next;
  logic        param_buffer_done;
  logic        param_buffer_next;

  assign update_take = upd_valid && upd_ready;
  assign update_buffer_next = update_take || (update_buffer_valid && !update_release);
  assign param_buffer_next = cfg_param_accept || (param_buffer_valid && !param_buffer_done);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      update_buffer_valid <= 1'b0;
      upd_ready <= 1'b0;
      param_buffer_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      update_buffer_valid <= update_buffer_next;
      upd_ready <= init_done && !update_buffer_next;
      param_buffer_valid <= param_buffer_next;
      cfg_ready <= init_done && !param_buffer_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (update_take) begin
      update_buffer_queue <= upd_queue;
      update_buffer_length <= upd_length;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_param_accept) begin
      param_buffer_queue <= cfg_q_addr[9:0];
      param_buffer_data <= cfg_q_wdata[20:0];
    end
  end

  // pending bits, one write per cycle
  logic [1023:0] pending;
  logic          pending_write;
  logic [9:0]    pending_queue;
  logic          pending_value;

  for (genvar q = 0; q < 1024; q++) begin : g_pending
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        pending[q] <= 1'b0;
      end else if (pending_write && (pending_queue == 10'(q))) begin
        pending[q] <= pending_value;
      end
    end
  end

  // due list of parked queues
  logic       due_valid;
  logic [9:0] due_head;
  logic       due_next_valid;
  logic [9:0] due_next;
  logic       due_reading;
  logic       due_read;
  logic       due_advance;
  logic       due_ready;

  assign due_ready = due_valid && due_next_valid;

  // update engine: one parameter read-modify-write per frame
  logic        engine_valid;
  logic [1:0]  engine_source;
  logic [1:0]  engine_last;
  logic [9:0]  engine_queue;
  logic [10:0] engine_length;
  logic [31:0] engine_param;
  logic        engine_select;
  logic [1:0]  engine_choice;
  logic        engine_commit;
  logic        engine_abort;
  logic        engine_append;
  logic        update_done;
  logic        in_flight;
  logic        param_write_valid;
  logic [31:0] param_write_data;
  logic        link_read_valid;
  logic        link_read_done;
  logic [9:0]  link_target;
  logic [9:0]  link_value;
  logic        link_write_valid;
  logic [63:0] link_word;

  always_comb begin
    engine_select = 1'b0;
    engine_choice = SOURCE_UPDATE;
    if (init_done && !engine_valid && (phase == 2'd1)) begin
      case (engine_last)
        SOURCE_UPDATE: begin
          if (due_ready) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_DUE;
          end else if (param_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_CONFIG;
          end else if (update_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_UPDATE;
          end
        end
        SOURCE_DUE: begin
          if (param_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_CONFIG;
          end else if (update_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_UPDATE;
          end else if (due_ready) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_DUE;
          end
        end
        default: begin
          if (update_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_UPDATE;
          end else if (due_ready) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_DUE;
          end else if (param_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_CONFIG;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_last <= SOURCE_CONFIG;
    end else if (engine_select) begin
      engine_valid <= 1'b1;
    end else if (engine_commit && !engine_abort) begin
      engine_valid <= 1'b0;
      engine_last <= engine_source;
    end
  end

  always_ff @(posedge clk_core) begin
    if (engine_select) begin
      engine_source <= engine_choice;
      engine_length <= update_buffer_length;
      if (engine_choice == SOURCE_UPDATE) begin
        engine_queue <= update_buffer_queue;
      end else if (engine_choice == SOURCE_DUE) begin
        engine_queue <= due_head;
      end else begin
        engine_queue <= param_buffer_queue;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (engine_valid && (phase == 2'd3)) begin
      engine_param <= param_rdata[engine_queue[1:0]];
    end
  end

  // An update of a queue in flight stays in the engine and commits in the next
  // frame instead. Its buffer is freed when it is chosen, so that the port can
  // take the next update in the same frame.
  assign update_release = engine_select && (engine_choice == SOURCE_UPDATE);
  assign engine_commit = engine_valid && (phase == 2'd0);
  assign engine_abort = (engine_source == SOURCE_UPDATE) && in_flight;
  assign engine_group = engine_param[14 +: GW];
  assign engine_append = engine_commit && !engine_abort && ((engine_source == SOURCE_DUE) || ((engine_source == SOURCE_UPDATE) && !pending[engine_queue]));
  assign update_done = engine_commit && !engine_abort && (engine_source == SOURCE_UPDATE);
  assign param_buffer_done = engine_commit && (engine_source == SOURCE_CONFIG);
  assign due_advance = engine_commit && (engine_source == SOURCE_DUE);
  assign append_queue = engine_queue;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_append[g] = engine_append && (engine_group == GW'(g));
    end
  end

  // parameter write and link read-modify-write
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      param_write_valid <= 1'b0;
      link_read_valid <= 1'b0;
      link_read_done <= 1'b0;
      link_write_valid <= 1'b0;
    end else begin
      param_write_valid <= engine_commit && !engine_abort && (engine_source != SOURCE_DUE);
      link_read_valid <= engine_append && (count_selected != 11'd0);
      link_read_done <= link_read_valid;
      link_write_valid <= link_read_done;
    end
  end

  // the configuration buffer and engine registers hold until the write in the next cycle
  assign param_write_data = (engine_source == SOURCE_UPDATE) ? {engine_length, engine_param[20:0]} : {engine_param[31:21], param_buffer_data};

  always_ff @(posedge clk_core) begin
    if (engine_append) begin
      link_target <= group_tail[engine_group];
      link_value <= engine_queue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_read_done) begin
      link_word <= {link_value, state_rdata[link_target[1:0]][53:0]};
    end
  end

  // group pick: eligibility
  logic                  pull_q_valid;
  logic [7:0]            pull_q_tenant;
  logic                  pick_valid;
  logic [7:0]            pick_tenant;
  logic [NUM_GROUPS-1:0] pick_owned;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pull_q_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pull_q_valid <= pull_valid && (phase == 2'd0);
      pick_valid <= pull_q_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pull_valid) begin
      pull_q_tenant <= pull_tenant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pull_q_valid) begin
      pick_tenant <= pull_q_tenant;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        pick_owned[g] <= group_nonempty[g] && (group_owner[g] == pull_q_tenant) && slice_enable && init_done;
      end
    end
  end

  // group pick: deficit round robin
  logic [NUM_GROUPS-1:0] pick_positive;
  logic [NUM_GROUPS-1:0] pick_candidates;
  logic [NUM_GROUPS-1:0] pick_after;
  logic [NUM_GROUPS-1:0] pick_upper;
  logic [NUM_GROUPS-1:0] pick_pool;
  logic [NUM_GROUPS-1:0] pick_onehot;
  logic [GW-1:0]         pick_index;
  logic [GW-1:0]         last_pick;
  logic                  select_valid;
  logic                  select_hit;
  logic [7:0]            select_tenant;
  logic [NUM_GROUPS-1:0] select_onehot;

  assign pick_positive = pick_owned & group_positive;
  assign pick_candidates = (pick_positive != '0) ? pick_positive : pick_owned;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      pick_after[g] = (GW'(g) > last_pick);
    end
  end

  assign pick_upper = pick_candidates & pick_after;
  assign pick_pool = (pick_upper != '0) ? pick_upper : pick_candidates;
  assign pick_onehot = pick_pool & (~pick_pool + 1'b1);

  always_comb begin
    pick_index = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (pick_onehot[g]) begin
        pick_index = GW'(g);
      end
    end
  end

  // replenish only the tenant's non-empty groups, and only when none is positive
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_replenish[g] = pick_valid && (pick_positive == '0) && pick_owned[g];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_hit <= 1'b0;
      last_pick <= GW'(NUM_GROUPS - 1);
    end else begin
      select_valid <= pick_valid;
      select_hit <= pick_valid && (pick_owned != '0);
      if (pick_valid && (pick_owned != '0)) begin
        last_pick <= pick_index;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pick_valid) begin
      select_onehot <= pick_onehot;
      select_index <= pick_index;
      select_tenant <= pick_tenant;
    end
  end

  // queue pick: pop the head of the chosen group
  logic       pop_valid;
  logic       pop_hit;
  logic [9:0] pop_queue;
  logic [9:0] pop_head;
  logic [GW-1:0] pop_group;
  logic       pop_emptied;

  always_comb begin
    pop_head = 10'd0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      pop_head = pop_head | (select_onehot[g] ? group_head[g] : 10'd0);
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_pop[g] = select_hit && select_onehot[g];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_hit <= 1'b0;
    end else begin
      pop_valid <= select_valid;
      pop_hit <= select_hit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (select_valid) begin
      pop_queue <= pop_head;
      pop_group <= select_index;
      pop_emptied <= (count_selected == 11'd1);
    end
  end

  // scrub, one cursor per bank
  logic [3:0][7:0] scrub_cursor;
  logic [1:0]      scrub_bank;
  logic [2:0]      scrub_timer;
  logic            scrub_busy;
  logic            scrub_dirty;
  logic [9:0]      scrub_queue;
  logic            scrub_start;
  logic            scrub_write;
  logic            scrub_written;

  assign scrub_start = init_done && (phase == 2'd3) && !scrub_busy && (scrub_timer == 3'd7) && !(link_write_valid && (link_target[1:0] == scrub_bank));

  // metering pipeline
  logic        s1_pull;
  logic        s1_pop;
  logic        s1_scrub;
  logic [9:0]  s1_queue;
  logic [GW-1:0] s1_group;
  logic        s1_emptied;
  logic [63:0] s1_word;
  logic [13:0] s1_codes;
  logic [10:0] s1_length;
  logic [15:0] s1_elapsed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_pull <= 1'b0;
      s1_pop <= 1'b0;
      s1_scrub <= 1'b0;
    end else begin
      s1_pull <= pop_valid && (phase == 2'd0);
      s1_pop <= pop_hit && (phase == 2'd0);
      s1_scrub <= scrub_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase == 2'd0) begin
      s1_queue <= pop_queue;
      s1_group <= pop_group;
      s1_emptied <= pop_emptied;
    end else if (scrub_start) begin
      s1_queue <= {scrub_cursor[scrub_bank], scrub_bank};
    end
  end

  assign s1_word = state_rdata[s1_queue[1:0]];
  assign s1_codes = param_rdata[s1_queue[1:0]][13:0];
  assign s1_length = param_rdata[s1_queue[1:0]][31:21];
  assign s1_elapsed = now_q - s1_word[53:38];

  // link of the popped queue becomes the group's head
  assign head_value = s1_pop ? s1_word[63:54] : engine_queue;
  assign count_value = (phase == 2'd3) ? (count_selected - 11'd1) : (count_selected + 11'd1);

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_count_load[g] = group_pop[g] || group_append[g];
      group_head_load[g] = group_head_write[g] || (group_append[g] && (count_selected == 11'd0));
      group_deficit_load[g] = group_charge[g] || (group_pop[g] && (count_selected == 11'd1));
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_head_write[g] = s1_pop && !s1_emptied && (s1_group == GW'(g));
    end
  end

  logic        s2_pull;
  logic        s2_pop;
  logic        s2_scrub;
  logic [9:0]  s2_queue;
  logic [GW-1:0] s2_group;
  logic        s2_emptied;
  logic [23:0] s2_byte;
  logic [13:0] s2_operation;
  logic [15:0] s2_stamp;
  logic [9:0]  s2_link;
  logic [13:0] s2_codes;
  logic [10:0] s2_length;
  logic [15:0] s2_elapsed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s2_pull <= 1'b0;
      s2_pop <= 1'b0;
      s2_scrub <= 1'b0;
    end else begin
      s2_pull <= s1_pull;
      s2_pop <= s1_pop;
      s2_scrub <= s1_scrub;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_queue <= s1_queue;
    s2_group <= s1_group;
    s2_emptied <= s1_emptied;
    s2_byte <= s1_word[23:0];
    s2_operation <= s1_word[37:24];
    s2_stamp <= now_q;
    s2_link <= s1_word[63:54];
    s2_codes <= s1_codes;
    s2_length <= s1_length;
    s2_elapsed <= s1_elapsed;
  end

  // refill amounts, clamped above any depth
  logic [26:0] byte_scaled;
  logic [26:0] operation_scaled;
  logic [21:0] byte_add;
  logic [13:0] operation_add;

  assign byte_scaled = 27'(s2_elapsed * s2_codes[10:7]) << s2_codes[13:11];
  assign operation_scaled = 27'(s2_elapsed * s2_codes[3:0]) << s2_codes[6:4];
  assign byte_add = (byte_scaled[26:21] != 6'd0) ? 22'h200000 : byte_scaled[21:0];
  assign operation_add = (operation_scaled[26:13] != 14'd0) ? 14'h2000 : operation_scaled[13:0];

  logic        s3_pull;
  logic        s3_pop;
  logic        s3_scrub;
  logic [9:0]  s3_queue;
  logic [GW-1:0] s3_group;
  logic        s3_emptied;
  logic [23:0] s3_byte;
  logic [13:0] s3_operation;
  logic [21:0] s3_byte_add;
  logic [13:0] s3_operation_add;
  logic [15:0] s3_stamp;
  logic [9:0]  s3_link;
  logic [13:0] s3_codes;
  logic [10:0] s3_length;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s3_pull <= 1'b0;
      s3_pop <= 1'b0;
      s3_scrub <= 1'b0;
    end else begin
      s3_pull <= s2_pull;
      s3_pop <= s2_pop;
      s3_scrub <= s2_scrub;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_queue <= s2_queue;
    s3_group <= s2_group;
    s3_emptied <= s2_emptied;
    s3_byte <= s2_byte;
    s3_operation <= s2_operation;
    s3_byte_add <= byte_add;
    s3_operation_add <= operation_add;
    s3_stamp <= s2_stamp;
    s3_link <= s2_link;
    s3_codes <= s2_codes;
    s3_length <= s2_length;
  end

  // refill, saturating at the depth unless already above it
  logic [25:0] byte_sum;
  logic [15:0] operation_sum;
  logic        byte_above;
  logic        operation_above;
  logic        byte_sum_above;
  logic        operation_sum_above;
  logic [23:0] byte_refilled;
  logic [13:0] operation_refilled;
  logic [3:0]  byte_shift;
  logic [3:0]  operation_shift;

  assign byte_sum = {{2{s3_byte[23]}}, s3_byte} + {4'd0, s3_byte_add};
  assign operation_sum = {{2{s3_operation[13]}}, s3_operation} + {2'd0, s3_operation_add};
  assign byte_above = !s3_byte[23] && (s3_byte > BYTE_DEPTH);
  assign operation_above = !s3_operation[13] && (s3_operation > OPERATION_DEPTH);
  assign byte_sum_above = !byte_sum[25] && (byte_sum[24:0] > 25'(BYTE_DEPTH));
  assign operation_sum_above = !operation_sum[15] && (operation_sum[14:0] > 15'(OPERATION_DEPTH));

  always_comb begin
    if ((s3_codes[13:7] == 7'd0) || byte_above) begin
      byte_refilled = s3_byte;
    end else if (byte_sum_above) begin
      byte_refilled = BYTE_DEPTH;
    end else begin
      byte_refilled = byte_sum[23:0];
    end
  end

  always_comb begin
    if ((s3_codes[6:0] == 7'd0) || operation_above) begin
      operation_refilled = s3_operation;
    end else if (operation_sum_above) begin
      operation_refilled = OPERATION_DEPTH;
    end else begin
      operation_refilled = operation_sum[13:0];
    end
  end

  // the wait divides by the largest power of two within the rate
  function automatic logic [3:0] rate_shift(input logic [2:0] exponent, input logic [3:1] mantissa);
    logic [3:0] magnitude;
    magnitude = mantissa[3] ? 4'd3 : (mantissa[2] ? 4'd2 : (mantissa[1] ? 4'd1 : 4'd0));
    return magnitude + {1'b0, exponent};
  endfunction

  assign byte_shift = rate_shift(s3_codes[13:11], s3_codes[10:8]);
  assign operation_shift = rate_shift(s3_codes[6:4], s3_codes[3:1]);

  logic        s4_pull;
  logic        s4_pop;
  logic        s4_scrub;
  logic [9:0]  s4_queue;
  logic        s4_emptied;
  logic [23:0] s4_byte;
  logic [13:0] s4_operation;
  logic [15:0] s4_stamp;
  logic [9:0]  s4_link;
  logic [6:0]  s4_byte_code;
  logic [6:0]  s4_operation_code;
  logic [10:0] s4_length;
  logic [3:0]  s4_byte_shift;
  logic [3:0]  s4_operation_shift;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s4_pull <= 1'b0;
      s4_pop <= 1'b0;
      s4_scrub <= 1'b0;
    end else begin
      s4_pull <= s3_pull;
      s4_pop <= s3_pop;
      s4_scrub <= s3_scrub;
    end
  end

  always_ff @(posedge clk_core) begin
    s4_queue <= s3_queue;
    s4_group <= s3_group;
    s4_emptied <= s3_emptied;
    s4_byte <= byte_refilled;
    s4_operation <= operation_refilled;
    s4_stamp <= s3_stamp;
    s4_link <= s3_link;
    s4_byte_code <= s3_codes[13:7];
    s4_operation_code <= s3_codes[6:0];
    s4_length <= s3_length;
    s4_byte_shift <= byte_shift;
    s4_operation_shift <= operation_shift;
  end

  // admission and charge
  logic        admit;
  logic [23:0] byte_charged;
  logic [13:0] operation_charged;
  logic [19:0] byte_shortfall;
  logic [8:0]  operation_shortfall;
  logic [19:0] byte_ticks;
  logic [8:0]  operation_ticks;
  logic [10:0] byte_wait;
  logic [10:0] operation_wait;

  slice_admit u_admit (
    .byte_bucket         (s4_byte),
    .operation_bucket    (s4_operation),
    .byte_code           (s4_byte_code),
    .operation_code      (s4_operation_code),
    .length              (s4_length),
    .admit               (admit),
    .byte_charged        (byte_charged),
    .operation_charged   (operation_charged),
    .byte_shortfall      (byte_shortfall),
    .operation_shortfall (operation_shortfall)
  );

  assign byte_ticks = byte_shortfall >> s4_byte_shift;
  assign operation_ticks = operation_shortfall >> s4_operation_shift;

  // one tick more than the rounded-down quotient, at most 1,024 ticks
  always_comb begin
    if (byte_shortfall == 20'd0) begin
      byte_wait = 11'd0;
    end else if (byte_ticks >= 20'd1023) begin
      byte_wait = 11'd1024;
    end else begin
      byte_wait = byte_ticks[10:0] + 11'd1;
    end
  end

  always_comb begin
    if (operation_shortfall == 9'd0) begin
      operation_wait = 11'd0;
    end else begin
      operation_wait = {2'd0, operation_ticks} + 11'd1;
    end
  end

  // verdict
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
    end else begin
      resp_valid <= s4_pull;
      resp_hit <= s4_pop && admit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s4_pull) begin
      resp_queue <= s4_queue;
      resp_length <= s4_length;
    end
  end

  // an update waits while its queue is popped and not yet judged
  assign in_flight = (pop_hit && (pop_queue == engine_queue)) || (s4_pop && (s4_queue == engine_queue));

  logic        s5_pop;
  logic        s5_scrub;
  logic        s5_admit;
  logic [9:0]  s5_queue;
  logic [GW-1:0] s5_group;
  logic        s5_emptied;
  logic [23:0] s5_byte;
  logic [13:0] s5_operation;
  logic [15:0] s5_stamp;
  logic [9:0]  s5_link;
  logic [10:0] s5_byte_wait;
  logic [10:0] s5_operation_wait;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s5_pop <= 1'b0;
      s5_scrub <= 1'b0;
      s5_admit <= 1'b0;
    end else begin
      s5_pop <= s4_pop;
      s5_scrub <= s4_scrub;
      s5_admit <= s4_pop && admit;
    end
  end

  always_ff @(posedge clk_core) begin
    s5_queue <= s4_queue;
    s5_group <= s4_group;
    s5_emptied <= s4_emptied;
    s5_byte <= s4_pop ? byte_charged : s4_byte;
    s5_operation <= s4_pop ? operation_charged : s4_operation;
    s5_stamp <= s4_stamp;
    s5_link <= s4_link;
    s5_byte_wait <= byte_wait;
    s5_operation_wait <= operation_wait;
  end

  // sets land at phase 1 and clears at phase 2, before the next commit reads
  // them. A clear two cycles after the verdict is never seen late, because an
  // update of the queue committed in the verdict's cycle is held back
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= update_done || s5_admit;
    end
  end

  always_ff @(posedge clk_core) begin
    pending_queue <= update_done ? engine_queue : s5_queue;
    pending_value <= update_done;
  end

  // group deficit charge, dropped when a pop emptied the list since this one
  logic [15:0] charge_deficit;

  always_ff @(posedge clk_core) begin
    if (s4_pop) begin
      charge_deficit <= deficit_selected - {5'd0, s4_length};
    end
  end

  assign deficit_value = (phase == 2'd3) ? 16'd0 : charge_deficit;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_charge[g] = s5_admit && !s5_emptied && !(s1_pop && s1_emptied && (s1_group == s5_group)) && (s5_group == GW'(g));
    end
  end

  // timer wheel of 64 slots of 32 ticks, lists chained through the link field
  logic [63:0]      wheel_valid;
  logic [63:0][9:0] wheel_head;
  logic [5:0]       wheel_pointer;
  logic [5:0]       wheel_next;
  logic [10:0]      park_wait;
  logic [5:0]       park_tick;
  logic [5:0]       park_slot;
  logic             park;
  logic [9:0]       park_link;
  logic             wheel_take;

  assign park = s5_pop && !s5_admit;
  assign park_wait = (s5_byte_wait > s5_operation_wait) ? s5_byte_wait : s5_operation_wait;
  assign park_tick = 6'((s5_stamp[10:0] + park_wait) >> 5);
  assign park_slot = park_tick + 6'd1;
  assign park_link = wheel_valid[park_slot] ? wheel_head[park_slot] : s5_queue;
  assign wheel_next = wheel_pointer + 6'd1;
  assign wheel_take = init_done && (wheel_pointer != now_q[10:5]) && !due_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wheel_valid <= '0;
      wheel_pointer <= 6'd0;
    end else begin
      if (!init_done) begin
        wheel_pointer <= now_q[10:5];
      end else if (wheel_take) begin
        wheel_pointer <= wheel_next;
        wheel_valid[wheel_next] <= 1'b0;
      end
      if (park) begin
        wheel_valid[park_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (park) begin
      wheel_head[park_slot] <= s5_queue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      due_valid <= 1'b0;
      due_next_valid <= 1'b0;
      due_reading <= 1'b0;
    end else begin
      if (wheel_take) begin
        due_valid <= wheel_valid[wheel_next];
      end else if (due_advance && (due_next == due_head)) begin
        due_valid <= 1'b0;
      end
      if (due_advance) begin
        due_next_valid <= 1'b0;
      end else if (due_reading) begin
        due_next_valid <= 1'b1;
      end
      due_reading <= due_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (wheel_take) begin
      due_head <= wheel_head[wheel_next];
    end else if (due_advance) begin
      due_head <= due_next;
    end
  end

  // a list ends at a queue linked to itself
  always_ff @(posedge clk_core) begin
    if (due_reading) begin
      due_next <= state_rdata[due_head[1:0]][63:54];
    end
  end

  logic        s6_valid;
  logic        s6_scrub;
  logic [9:0]  s6_queue;
  logic [63:0] s6_word;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_scrub <= 1'b0;
    end else begin
      s6_valid <= s5_pop || (s5_scrub && !scrub_dirty);
      s6_scrub <= s5_scrub;
    end
  end

  always_ff @(posedge clk_core) begin
    s6_queue <= s5_queue;
    s6_word <= {park ? park_link : s5_link, s5_stamp, s5_operation, s5_byte};
  end

  // the due list reads its next link in a slot free of the dispatch write
  assign due_read = init_done && (phase == 2'd2) && due_valid && !due_next_valid && !due_reading && !due_advance && !(s6_valid && !s6_scrub && (s6_queue[1:0] == due_head[1:0]));

  // scrub bookkeeping: drop the write when another step wrote the word meanwhile
  assign scrub_write = s6_valid && s6_scrub && (phase == 2'd1) && !(link_read_valid && (link_target[1:0] == s6_queue[1:0]));
  assign scrub_written = scrub_write;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scrub_busy <= 1'b0;
      scrub_dirty <= 1'b0;
      scrub_bank <= 2'd0;
      scrub_timer <= 3'd0;
      scrub_cursor <= '0;
    end else begin
      if (phase == 2'd3) begin
        scrub_timer <= scrub_timer + 3'd1;
      end
      if (scrub_start) begin
        scrub_busy <= 1'b1;
        scrub_dirty <= 1'b0;
        scrub_bank <= scrub_bank + 2'd1;
      end else if (scrub_busy && s6_scrub && (phase == 2'd1)) begin
        scrub_busy <= 1'b0;
      end else if (scrub_busy && (phase == 2'd2) && s6_valid && !s6_scrub && (s6_queue == scrub_queue)) begin
        scrub_dirty <= 1'b1;
      end else if (scrub_busy && (phase == 2'd3) && link_write_valid && (link_target == scrub_queue)) begin
        scrub_dirty <= 1'b1;
      end
      if (scrub_written) begin
        scrub_cursor[s6_queue[1:0]] <= s6_queue[9:2] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (scrub_start) begin
      scrub_queue <= {scrub_cursor[scrub_bank], scrub_bank};
    end
  end

  // macro port schedule
  logic [63:0] state_write_data;
  logic [31:0] param_write_word;

  always_comb begin
    if (init_busy) begin
      state_write_data = {10'd0, now_q, 38'd0};
    end else if (phase == 2'd3) begin
      state_write_data = link_word;
    end else begin
      state_write_data = s6_word;
    end
  end

  assign param_write_word = init_busy ? 32'd0 : param_write_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      state_enable[b] = 1'b0;
      state_write[b] = 1'b0;
      state_address[b] = 8'd0;
      state_wdata[b] = state_write_data;
      param_enable[b] = 1'b0;
      param_write[b] = 1'b0;
      param_address[b] = 8'd0;
      param_wdata[b] = param_write_word;
      if (init_busy) begin
        state_enable[b] = 1'b1;
        state_write[b] = 1'b1;
        state_address[b] = init_index;
        param_enable[b] = 1'b1;
        param_write[b] = 1'b1;
        param_address[b] = init_index;
      end else begin
        case (phase)
          2'd0: begin
            if (pop_hit && (pop_queue[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_address[b] = pop_queue[9:2];
              param_enable[b] = 1'b1;
              param_address[b] = pop_queue[9:2];
            end else if (read_delay[2] && read_memory && (read_queue[1:0] == 2'(b))) begin
              state_enable[b] = read_state;
              state_address[b] = read_queue[9:2];
              param_enable[b] = !read_state;
              param_address[b] = read_queue[9:2];
            end
          end
          2'd1: begin
            if (link_read_valid && (link_target[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_address[b] = link_target[9:2];
            end else if (scrub_write && (s6_queue[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_write[b] = 1'b1;
              state_address[b] = s6_queue[9:2];
            end
            if (param_write_valid && (engine_queue[1:0] == 2'(b))) begin
              param_enable[b] = 1'b1;
              param_write[b] = 1'b1;
              param_address[b] = engine_queue[9:2];
            end
          end
          2'd2: begin
            if (s6_valid && !s6_scrub && (s6_queue[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_write[b] = 1'b1;
              state_address[b] = s6_queue[9:2];
            end else if (due_read && (due_head[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_address[b] = due_head[9:2];
            end
            if (engine_valid && (engine_queue[1:0] == 2'(b))) begin
              param_enable[b] = 1'b1;
              param_address[b] = engine_queue[9:2];
            end
          end
          default: begin
            if (link_write_valid && (link_target[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_write[b] = 1'b1;
              state_address[b] = link_target[9:2];
            end else if (scrub_start && (scrub_bank == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_address[b] = scrub_cursor[b];
            end
            if (scrub_start && (scrub_bank == 2'(b))) begin
              param_enable[b] = 1'b1;
              param_address[b] = scrub_cursor[b];
            end
          end
        endcase
      end
    end
  end

  // tenant-work vector: one tenant recomputed per cycle
  logic       work_pop_valid;
  logic [7:0] work_pop_tenant;
  logic       work_append_valid;
  logic [7:0] work_append_tenant;
  logic       work_owner_valid;
  logic [7:0] work_old_owner;
  logic [7:0] work_new_owner;
  logic       recompute;
  logic [7:0] recompute_tenant;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      work_pop_valid <= 1'b0;
      work_append_valid <= 1'b0;
      work_owner_valid <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        work_pop_valid <= select_hit;
      end
      if (phase == 2'd0) begin
        work_append_valid <= engine_append;
      end
      if (phase == 2'd1) begin
        work_owner_valid <= (group_config_write != '0);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (select_hit) begin
      work_pop_tenant <= select_tenant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (engine_append) begin
      work_append_tenant <= owner_selected;
    end
  end

  always_ff @(posedge clk_core) begin
    if (group_config_write != '0) begin
      work_old_owner <= owner_selected;
      work_new_owner <= cfg_q_wdata[7:0];
    end
  end

  always_comb begin
    case (phase)
      2'd0: begin
        recompute = work_pop_valid;
        recompute_tenant = work_pop_tenant;
      end
      2'd1: begin
        recompute = work_append_valid;
        recompute_tenant = work_append_tenant;
      end
      2'd2: begin
        recompute = work_owner_valid;
        recompute_tenant = work_old_owner;
      end
      default: begin
        recompute = work_owner_valid;
        recompute_tenant = work_new_owner;
      end
    endcase
  end

  slice_work #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_work (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (slice_enable),
    .owner            (group_owner),
    .nonempty         (group_nonempty),
    .recompute        (recompute),
    .recompute_tenant (recompute_tenant),
    .work             (work)
  );

endmodule
