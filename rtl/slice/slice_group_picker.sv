module slice_group_picker #(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          phase,
  input  logic                                init_done,
  input  logic                                slice_enable,
  input  logic                                pull_valid,
  input  logic [7:0]                          pull_tenant,
  input  logic [NUM_GROUPS-1:0]               group_config_write,
  input  logic [19:0]                         cfg_q_wdata,
  input  logic [$clog2(NUM_GROUPS)-1:0]       cfg_group,
  input  logic                                first_append,
  input  logic [$clog2(NUM_GROUPS)-1:0]       first_group,
  input  logic [9:0]                          first_queue,
  input  logic [10:0]                         first_count,
  input  logic [$clog2(NUM_GROUPS)-1:0]       lane1_group,
  input  logic                                second_append,
  input  logic [$clog2(NUM_GROUPS)-1:0]       second_group,
  input  logic [9:0]                          second_queue,
  input  logic [NUM_GROUPS-1:0]               group_pop,
  input  logic [NUM_GROUPS-1:0]               group_head_write,
  input  logic [9:0]                          head_value,
  input  logic                                s1_pop,
  input  logic                                s1_emptied,
  input  logic [$clog2(NUM_GROUPS)-1:0]       s1_group,
  input  logic                                s4_pop,
  input  logic [10:0]                         s4_length,
  input  logic [$clog2(NUM_GROUPS)-1:0]       s4_group,
  input  logic                                s5_admit,
  input  logic                                s5_emptied,
  input  logic [$clog2(NUM_GROUPS)-1:0]       s5_group,
  output logic [NUM_GROUPS-1:0][7:0]          group_owner,
  output logic [NUM_GROUPS-1:0][9:0]          group_head,
  output logic [NUM_GROUPS-1:0][9:0]          group_tail,
  output logic [NUM_GROUPS-1:0]               group_nonempty,
  output logic [NUM_GROUPS-1:0][10:0]         group_count,
  output logic [10:0]                         count_selected,
  output logic [7:0]                          owner_selected,
  output logic                                second_set,
  output logic                                early_clear,
  output logic [7:0]                          early_tenant,
  output logic [15:0]                         deficit_selected,
  output logic [11:0]                         quantum_selected,
  output logic                                select_valid,
  output logic                                select_hit,
  output logic [7:0]                          select_tenant,
  output logic [NUM_GROUPS-1:0]               select_onehot,
  output logic [$clog2(NUM_GROUPS)-1:0]       select_index
);

  localparam int GW = $clog2(NUM_GROUPS);

  // group state
  logic [NUM_GROUPS-1:0]        group_replenish;
  logic [NUM_GROUPS-1:0]        group_append;
  logic [NUM_GROUPS-1:0]        group_charge;
  logic [NUM_GROUPS-1:0]        group_deficit_load;
  logic [NUM_GROUPS-1:0]        group_count_load;
  logic [NUM_GROUPS-1:0]        group_head_load;
  logic [NUM_GROUPS-1:0][11:0]  group_quantum;
  logic [NUM_GROUPS-1:0][15:0]  group_deficit;
  logic [NUM_GROUPS-1:0]        group_positive;
  logic [15:0]                  deficit_value;
  logic [10:0]                  count_value;
  logic [9:0]                   group_head_value;
  logic [9:0]                   tail_value;
  logic [11:0]                  config_quantum;


  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    slice_group u_group (
      .clk            (clk),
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
      .head_value     (group_head_value),
      .tail_load      (group_append[g]),
      .tail_value     (tail_value),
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

  // shared group reads, indexed by the step that owns the phase
  logic [GW-1:0] count_index;
  logic [GW-1:0] owner_index;
  logic [GW-1:0] deficit_index;

  // the second lane's append is applied in phase 2 of its commit frame
  logic          second_pending;
  logic [GW-1:0] second_group_q;
  logic [9:0]    second_queue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else if (phase == 2'd0) begin
      second_pending <= second_append;
    end else if (phase == 2'd2) begin
      second_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (second_append) begin
      second_group_q <= second_group;
      second_queue_q <= second_queue;
    end
  end

  always_comb begin
    case (phase)
      2'd3: count_index = select_index;
      2'd2: count_index = second_group_q;
      2'd0: count_index = lane1_group;
      default: count_index = cfg_group;
    endcase
  end

  always_comb begin
    case (phase)
      2'd0: owner_index = first_group;
      2'd2: owner_index = second_group_q;
      default: owner_index = cfg_group;
    endcase
  end
  assign deficit_index = (phase == 2'd0) ? s4_group : cfg_group;
  assign count_selected = group_count[count_index];
  assign owner_selected = group_owner[owner_index];
  assign deficit_selected = group_deficit[deficit_index];
  assign quantum_selected = group_quantum[cfg_group];

  // appends: the first lane's in phase 0, the second lane's in phase 2, after
  // the first lane's and before the pop of phase 3
  logic first_step;
  logic second_step;

  assign first_step = first_append && (phase == 2'd0);
  assign second_step = second_pending && (phase == 2'd2);
  assign second_set = second_step;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_append[g] = (first_step && (first_group == GW'(g))) || (second_step && (second_group_q == GW'(g)));
    end
  end

  // ready-list counts, heads and tails
  always_comb begin
    case (phase)
      2'd3: count_value = count_selected - 11'd1;
      2'd0: count_value = first_count + 11'd1;
      default: count_value = count_selected + 11'd1;
    endcase
    case (phase)
      2'd1: group_head_value = head_value;
      2'd0: group_head_value = first_queue;
      default: group_head_value = second_queue_q;
    endcase
    tail_value = (phase == 2'd0) ? first_queue : second_queue_q;
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_count_load[g] = group_pop[g] || group_append[g];
      group_head_load[g] = group_head_write[g] || (group_append[g] && ((phase == 2'd0) ? (first_count == 11'd0) : (count_selected == 11'd0)));
      group_deficit_load[g] = group_charge[g] || (group_pop[g] && (count_selected == 11'd1));
    end
  end

  // group pick: eligibility
  logic                  pull_q_valid;
  logic [7:0]            pull_q_tenant;
  logic                  pick_valid;
  logic [7:0]            pick_tenant;
  logic [NUM_GROUPS-1:0] pick_owned;
  logic [NUM_GROUPS-1:0] pull_owned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_q_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pull_q_valid <= pull_valid && (phase == 2'd0);
      pick_valid <= pull_q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_valid) begin
      pull_q_tenant <= pull_tenant;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      owner_match[g] = (group_owner[g] == pull_q_tenant);
      pull_owned[g] = group_nonempty[g] && owner_match[g] && slice_enable && init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_q_valid) begin
      pick_tenant <= pull_q_tenant;
      pick_owned <= pull_owned;
    end
  end

  // early clear of the work bit
  // A pull whose tenant owns one listed queue in the slice takes it in F.3.
  // The work vector shows that pop only from the top's pick after next, so
  // the bit is cleared here, in time for the slot's next pick.
  logic owned_any;
  logic owned_twice;
  logic owned_more;
  logic [NUM_GROUPS-1:0] owner_match;

  // at most one owned group, as a two-level tree of bunches of eight
  localparam int BUNCHES = (NUM_GROUPS + 7) / 8;

  logic [BUNCHES-1:0] bunch_any;
  logic [BUNCHES-1:0] bunch_many;

  always_comb begin
    for (int b = 0; b < BUNCHES; b++) begin
      bunch_any[b] = 1'b0;
      bunch_many[b] = 1'b0;
      for (int i = 8 * b; i < 8 * b + 8; i++) begin
        if (i < NUM_GROUPS) begin
          bunch_any[b] = bunch_any[b] || pull_owned[i];
          for (int j = i + 1; j < 8 * b + 8; j++) begin
            if (j < NUM_GROUPS) begin
              bunch_many[b] = bunch_many[b] || (pull_owned[i] && pull_owned[j]);
            end
          end
        end
      end
    end
    owned_any = |bunch_any;
    owned_twice = |bunch_many;
    for (int a = 0; a < BUNCHES; a++) begin
      for (int b = a + 1; b < BUNCHES; b++) begin
        owned_twice = owned_twice || (bunch_any[a] && bunch_any[b]);
      end
    end
    owned_more = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      owned_more = owned_more || (pull_owned[g] && (group_count[g] != 11'd1));
    end
  end

  // a second-lane append still on its way to one of the tenant's groups counts too
  assign early_clear = pull_q_valid && owned_any && !owned_twice && !owned_more && !(second_pending && owner_match[second_group_q]);
  assign early_tenant = pull_q_tenant;

  // group pick: deficit round robin
  logic [NUM_GROUPS-1:0] pick_positive;
  logic [NUM_GROUPS-1:0] pick_candidates;
  logic [NUM_GROUPS-1:0] pick_after;
  logic [NUM_GROUPS-1:0] pick_upper;
  logic [NUM_GROUPS-1:0] pick_pool;
  logic [NUM_GROUPS-1:0] pick_onehot;
  logic [GW-1:0]         pick_index;
  logic [GW-1:0]         last_pick;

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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      select_onehot <= pick_onehot;
      select_index <= pick_index;
      select_tenant <= pick_tenant;
    end
  end

  // group deficit charge, dropped when a pop emptied the list since this one
  logic [15:0] charge_deficit;

  always_ff @(posedge clk) begin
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

endmodule
