module slice_work #(
  parameter int NUM_GROUPS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [1:0]                  phase,
  input  logic                        select_hit,
  input  logic [7:0]                  select_tenant,
  input  logic                        first_append,
  input  logic [7:0]                  owner_selected,
  input  logic                        second_set,
  input  logic                        early_clear,
  input  logic [7:0]                  early_tenant,
  input  logic [NUM_GROUPS-1:0]       group_config_write,
  input  logic [7:0]                  config_owner,
  input  logic [NUM_GROUPS-1:0][7:0]  owner,
  input  logic [NUM_GROUPS-1:0]       nonempty,
  output logic [255:0]                work
);

  // recompute schedule, one tenant per cycle
  logic       work_pop_valid;
  logic [7:0] work_pop_tenant;
  logic       work_append_valid;
  logic [7:0] work_append_tenant;
  logic       work_owner_valid;
  logic [7:0] work_old_owner;
  logic [7:0] work_new_owner;
  logic       recompute;
  logic [7:0] recompute_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_pop_valid <= 1'b0;
      work_append_valid <= 1'b0;
      work_owner_valid <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        work_pop_valid <= select_hit;
      end
      if (phase == 2'd0) begin
        work_append_valid <= first_append;
      end
      if (phase == 2'd1) begin
        work_owner_valid <= (group_config_write != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_hit) begin
      work_pop_tenant <= select_tenant;
    end
  end

  always_ff @(posedge clk) begin
    if (first_append) begin
      work_append_tenant <= owner_selected;
    end
  end

  // the second lane's append, applied in phase 2, only sets its tenant's bit
  // in phase 3, since the group it appended to is listed and owned by that tenant
  logic       work_set_valid;
  logic [7:0] work_set_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_set_valid <= 1'b0;
    end else begin
      work_set_valid <= second_set;
    end
  end

  always_ff @(posedge clk) begin
    if (second_set) begin
      work_set_tenant <= owner_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (group_config_write != '0) begin
      work_old_owner <= owner_selected;
      work_new_owner <= config_owner;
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

  logic         match;
  logic [255:0] work_raw;
  logic         enable_seen;
  logic         raw_clk;
  logic         out_clk;
  logic         out_update;

  always_comb begin
    match = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      match = match | (nonempty[g] && (owner[g] == recompute_tenant));
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (!rst_n || recompute || work_set_valid || early_clear),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  // second port: the early clear in phase 1 and the set in phase 3. The
  // recompute wins where both name one tenant.
  logic         force_valid;
  logic [7:0]   force_tenant;
  logic [255:0] force_hit;
  logic [255:0] clear_mask;

  assign force_valid = early_clear || work_set_valid;
  assign force_tenant = early_clear ? early_tenant : work_set_tenant;

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      force_hit[t] = force_valid && (force_tenant == 8'(t));
      clear_mask[t] = force_hit[t] && early_clear;
    end
  end

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      work_raw <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (recompute && (recompute_tenant == 8'(t))) begin
          work_raw[t] <= match;
        end else if (force_hit[t]) begin
          work_raw[t] <= work_set_valid;
        end
      end
    end
  end

  // output copy follows the raw vector one cycle later, masked by the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_update <= 1'b1;
      enable_seen <= 1'b1;
    end else begin
      out_update <= recompute || work_set_valid || (enable != enable_seen);
      enable_seen <= enable;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || out_update || early_clear),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      work <= '0;
    end else begin
      work <= (enable_seen ? work_raw : '0) & ~clear_mask;
    end
  end

endmodule
