module slice_work #(
  parameter int NUM_GROUPS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [NUM_GROUPS-1:0][7:0]  owner,
  input  logic [NUM_GROUPS-1:0]       nonempty,
  input  logic                        recompute,
  input  logic [7:0]                  recompute_tenant,
  output logic [255:0]                work
);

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
