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
  input  logic                        engine_append,
  input  logic [7:0]                  owner_selected,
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
        work_append_valid <= engine_append;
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
    if (engine_append) begin
      work_append_tenant <= owner_selected;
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
    .enable      (!rst_n || recompute),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      work_raw <= '0;
    end else begin
      work_raw[recompute_tenant] <= match;
    end
  end

  // output copy follows the raw vector one cycle later, masked by the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_update <= 1'b1;
      enable_seen <= 1'b1;
    end else begin
      out_update <= recompute || (enable != enable_seen);
      enable_seen <= enable;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || out_update),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      work <= '0;
    end else begin
      work <= enable_seen ? work_raw : '0;
    end
  end

endmodule
