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


  // unit connections
  logic [10:0]               count_selected;
  logic [NUM_GROUPS-1:0][10:0] group_count;
  logic [7:0]                owner_selected;
  logic                      second_set;
  logic [10:0]               first_count;
  logic [GW-1:0]             lane1_group;
  logic                      early_clear;
  logic [7:0]                early_tenant;
  logic [15:0]               deficit_selected;
  logic [11:0]               quantum_selected;
  logic [NUM_GROUPS-1:0][7:0] group_owner;
  logic [NUM_GROUPS-1:0][9:0] group_head;
  logic [NUM_GROUPS-1:0][9:0] group_tail;
  logic [NUM_GROUPS-1:0]     group_nonempty;
  logic [NUM_GROUPS-1:0]     group_pop;
  logic [NUM_GROUPS-1:0]     group_head_write;
  logic [9:0]                head_value;
  logic                      select_valid;
  logic                      select_hit;
  logic [7:0]                select_tenant;
  logic [NUM_GROUPS-1:0]     select_onehot;
  logic [GW-1:0]             select_index;
  logic                      pop_valid;
  logic                      pop_hit;
  logic [9:0]                pop_queue;
  logic [GW-1:0]             pop_group;
  logic                      pop_emptied;
  logic [1:0]                lane_valid;
  logic [1:0][9:0]           lane_queue;
  logic                      first_append;
  logic [GW-1:0]             first_group;
  logic [9:0]                first_queue;
  logic                      second_append;
  logic [GW-1:0]             second_group;
  logic [9:0]                second_queue;
  logic [1:0]                param_write_valid;
  logic [1:0][31:0]          param_write_data;
  logic [1:0]                link_read_valid;
  logic [1:0][9:0]           link_target;
  logic [1:0]                link_write_valid;
  logic [1:0][63:0]          link_word;
  logic                      s1_pop;
  logic                      s1_emptied;
  logic [GW-1:0]             s1_group;
  logic [9:0]                s1_link;
  logic                      s4_pop;
  logic [9:0]                s4_queue;
  logic [GW-1:0]             s4_group;
  logic [10:0]               s4_length;
  logic                      s5_pop;
  logic                      s5_admit;
  logic [9:0]                s5_queue;
  logic [GW-1:0]             s5_group;
  logic                      s5_emptied;
  logic [15:0]               s5_stamp;
  logic [10:0]               s5_byte_wait;
  logic [10:0]               s5_operation_wait;
  logic                      s6_valid;
  logic                      s6_scrub;
  logic [9:0]                s6_queue;
  logic [63:0]               s6_word;
  logic                      park;
  logic [9:0]                park_link;
  logic                      due_ready;
  logic [9:0]                due_head;
  logic                      due_read;
  logic                      due_advance;
  logic                      due_wanted;
  logic                      reserve_valid;
  logic [1:0]                reserve_bank;
  logic                      scrub_start;
  logic                      scrub_write;
  logic                      scrub_dirty;
  logic [1:0]                scrub_bank;
  logic [3:0][7:0]           scrub_cursor;

  // configuration port
  logic        cfg_q_valid;
  logic        cfg_q_write;
  logic [15:0] cfg_q_addr;
  logic [20:0] cfg_q_wdata;
  logic        slice_enable;
  logic        group_refused;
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
  logic [NUM_GROUPS-1:0] group_config_write;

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

  // units
  slice_update_port #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_update_port (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .phase             (phase),
    .init_done         (init_done),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_queue         (upd_queue),
    .upd_length        (upd_length),
    .cfg_param_accept  (cfg_param_accept),
    .cfg_ready         (cfg_ready),
    .cfg_q_addr        (cfg_q_addr[9:0]),
    .cfg_q_wdata       (cfg_q_wdata),
    .state_rdata       (state_rdata),
    .param_rdata       (param_rdata),
    .group_tail        (group_tail),
    .group_count       (group_count),
    .count_selected    (count_selected),
    .due_ready         (due_ready),
    .due_head          (due_head),
    .due_advance       (due_advance),
    .pop_hit           (pop_hit),
    .pop_queue         (pop_queue),
    .s4_pop            (s4_pop),
    .s4_queue          (s4_queue),
    .s5_admit          (s5_admit),
    .s5_queue          (s5_queue),
    .reserve_valid     (reserve_valid),
    .reserve_bank      (reserve_bank),
    .due_wanted        (due_wanted),
    .lane_valid        (lane_valid),
    .lane_queue        (lane_queue),
    .lane1_group       (lane1_group),
    .first_append      (first_append),
    .first_group       (first_group),
    .first_queue       (first_queue),
    .first_count       (first_count),
    .second_append     (second_append),
    .second_group      (second_group),
    .second_queue      (second_queue),
    .param_write_valid (param_write_valid),
    .param_write_data  (param_write_data),
    .link_read_valid   (link_read_valid),
    .link_target       (link_target),
    .link_write_valid  (link_write_valid),
    .link_word         (link_word)
  );

  slice_group_picker #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_group_picker (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .init_done          (init_done),
    .slice_enable       (slice_enable),
    .pull_valid         (pull_valid),
    .pull_tenant        (pull_tenant),
    .group_config_write (group_config_write),
    .cfg_q_wdata        (cfg_q_wdata[19:0]),
    .cfg_group          (cfg_group),
    .first_append       (first_append),
    .first_group        (first_group),
    .first_queue        (first_queue),
    .first_count        (first_count),
    .lane1_group        (lane1_group),
    .second_append      (second_append),
    .second_group       (second_group),
    .second_queue       (second_queue),
    .group_pop          (group_pop),
    .group_head_write   (group_head_write),
    .head_value         (head_value),
    .s1_pop             (s1_pop),
    .s1_emptied         (s1_emptied),
    .s1_group           (s1_group),
    .s4_pop             (s4_pop),
    .s4_length          (s4_length),
    .s4_group           (s4_group),
    .s5_admit           (s5_admit),
    .s5_emptied         (s5_emptied),
    .s5_group           (s5_group),
    .group_owner        (group_owner),
    .group_head         (group_head),
    .group_tail         (group_tail),
    .group_nonempty     (group_nonempty),
    .group_count        (group_count),
    .count_selected     (count_selected),
    .owner_selected     (owner_selected),
    .second_set         (second_set),
    .early_clear        (early_clear),
    .early_tenant       (early_tenant),
    .deficit_selected   (deficit_selected),
    .quantum_selected   (quantum_selected),
    .select_valid       (select_valid),
    .select_hit         (select_hit),
    .select_tenant      (select_tenant),
    .select_onehot      (select_onehot),
    .select_index       (select_index)
  );

  slice_queue_picker #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_queue_picker (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .group_head       (group_head),
    .count_selected   (count_selected),
    .select_valid     (select_valid),
    .select_hit       (select_hit),
    .select_onehot    (select_onehot),
    .select_index     (select_index),
    .s1_pop           (s1_pop),
    .s1_emptied       (s1_emptied),
    .s1_group         (s1_group),
    .s1_link          (s1_link),
    .group_pop        (group_pop),
    .group_head_write (group_head_write),
    .head_value       (head_value),
    .pop_valid        (pop_valid),
    .pop_hit          (pop_hit),
    .pop_queue        (pop_queue),
    .pop_group        (pop_group),
    .pop_emptied      (pop_emptied)
  );

  slice_meter #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_meter (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .phase             (phase),
    .now_q             (now_q),
    .state_rdata       (state_rdata),
    .param_rdata       (param_rdata),
    .pop_valid         (pop_valid),
    .pop_hit           (pop_hit),
    .pop_queue         (pop_queue),
    .pop_group         (pop_group),
    .pop_emptied       (pop_emptied),
    .scrub_start       (scrub_start),
    .scrub_bank        (scrub_bank),
    .scrub_cursor      (scrub_cursor),
    .scrub_dirty       (scrub_dirty),
    .park              (park),
    .park_link         (park_link),
    .resp_valid        (resp_valid),
    .resp_hit          (resp_hit),
    .resp_queue        (resp_queue),
    .resp_length       (resp_length),
    .s1_pop            (s1_pop),
    .s1_emptied        (s1_emptied),
    .s1_group          (s1_group),
    .s1_link           (s1_link),
    .s4_pop            (s4_pop),
    .s4_queue          (s4_queue),
    .s4_group          (s4_group),
    .s4_length         (s4_length),
    .s5_pop            (s5_pop),
    .s5_admit          (s5_admit),
    .s5_queue          (s5_queue),
    .s5_group          (s5_group),
    .s5_emptied        (s5_emptied),
    .s5_stamp          (s5_stamp),
    .s5_byte_wait      (s5_byte_wait),
    .s5_operation_wait (s5_operation_wait),
    .s6_valid          (s6_valid),
    .s6_scrub          (s6_scrub),
    .s6_queue          (s6_queue),
    .s6_word           (s6_word)
  );

  slice_timer_wheel u_timer_wheel (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .phase             (phase),
    .init_done         (init_done),
    .now_q             (now_q),
    .state_rdata       (state_rdata),
    .s5_pop            (s5_pop),
    .s5_admit          (s5_admit),
    .s5_queue          (s5_queue),
    .s5_stamp          (s5_stamp),
    .s5_byte_wait      (s5_byte_wait),
    .s5_operation_wait (s5_operation_wait),
    .s6_valid          (s6_valid),
    .s6_scrub          (s6_scrub),
    .s6_queue          (s6_queue),
    .due_advance       (due_advance),
    .link_read_valid   (link_read_valid),
    .link_target       (link_target),
    .scrub_write       (scrub_write),
    .park              (park),
    .park_link         (park_link),
    .due_ready         (due_ready),
    .due_head          (due_head),
    .due_wanted        (due_wanted),
    .due_read          (due_read)
  );

  slice_scrub u_scrub (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .phase            (phase),
    .init_done        (init_done),
    .s6_valid         (s6_valid),
    .s6_scrub         (s6_scrub),
    .s6_queue         (s6_queue),
    .scrub_start      (scrub_start),
    .scrub_write      (scrub_write),
    .scrub_dirty      (scrub_dirty),
    .reserve_valid    (reserve_valid),
    .reserve_bank     (reserve_bank),
    .scrub_bank       (scrub_bank),
    .scrub_cursor     (scrub_cursor)
  );

  slice_port_schedule u_port_schedule (
    .phase             (phase),
    .init_busy         (init_busy),
    .init_index        (init_index),
    .now_q             (now_q),
    .pop_hit           (pop_hit),
    .pop_queue         (pop_queue),
    .read_issue        (read_delay[2]),
    .read_memory       (read_memory),
    .read_state        (read_state),
    .read_queue        (read_queue),
    .link_read_valid   (link_read_valid),
    .link_write_valid  (link_write_valid),
    .link_target       (link_target),
    .link_word         (link_word),
    .param_write_valid (param_write_valid),
    .param_write_data  (param_write_data),
    .lane_valid        (lane_valid),
    .lane_queue        (lane_queue),
    .s6_valid          (s6_valid),
    .s6_scrub          (s6_scrub),
    .s6_queue          (s6_queue),
    .s6_word           (s6_word),
    .scrub_start       (scrub_start),
    .scrub_write       (scrub_write),
    .scrub_bank        (scrub_bank),
    .scrub_cursor      (scrub_cursor),
    .due_read          (due_read),
    .due_head          (due_head),
    .state_enable      (state_enable),
    .state_write       (state_write),
    .state_address     (state_address),
    .state_wdata       (state_wdata),
    .param_enable      (param_enable),
    .param_write       (param_write),
    .param_address     (param_address),
    .param_wdata       (param_wdata)
  );

  slice_work #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_work (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (slice_enable),
    .phase              (phase),
    .select_hit         (select_hit),
    .select_tenant      (select_tenant),
    .first_append       (first_append),
    .owner_selected     (owner_selected),
    .second_set         (second_set),
    .early_clear        (early_clear),
    .early_tenant       (early_tenant),
    .group_config_write (group_config_write),
    .config_owner       (cfg_q_wdata[7:0]),
    .owner              (group_owner),
    .nonempty           (group_nonempty),
    .work               (work)
  );

endmodule
