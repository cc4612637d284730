module a1_phase_issue (
  input logic              clk,
  input logic              reset_n,
  input logic              init_done,
  input logic [15:0]       now,
  input logic              counting,
  input logic              hold_valid,
  input logic              hold_write,
  input logic [19:0]       hold_address,
  input logic [31:0]       hold_data,
  input logic              pick_valid,
  input logic [7:0]        pick_tenant,
  input logic [3:0]        resp_valid_seen,
  input logic [3:0]        resp_hit_seen,
  input logic [3:0][9:0]   resp_queue_seen,
  input logic [3:0][10:0]  resp_length_seen,
  input logic [3:0][31:0]  cfg_rdata_seen,
  input logic [3:0]        cfg_ready_seen,
  input logic [31:0]       tenant_read_data,
  input logic              rate_write_done,
  input logic              popped
);

  logic [3:0] pull_valid;
  logic [3:0] cfg_valid;

  qsch_issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .init_done        (init_done),
    .now              (now),
    .counting         (counting),
    .hold_valid       (hold_valid),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_data        (hold_data),
    .hold_done        (),
    .slot             (),
    .pick_valid       (pick_valid),
    .pick_tenant      (pick_tenant),
    .pull_issue       (),
    .pull_valid       (pull_valid),
    .pull_tenant      (),
    .cfg_valid        (cfg_valid),
    .cfg_write        (),
    .cfg_address      (),
    .cfg_wdata        (),
    .resp_valid_seen  (resp_valid_seen),
    .resp_hit_seen    (resp_hit_seen),
    .resp_queue_seen  (resp_queue_seen),
    .resp_length_seen (resp_length_seen),
    .cfg_rdata_seen   (cfg_rdata_seen),
    .cfg_ready_seen   (cfg_ready_seen),
    .meter_kind       (),
    .meter_tenant     (),
    .charge_hit       (),
    .charge_length    (),
    .tenant_read_data (tenant_read_data),
    .rate_write_done  (rate_write_done),
    .popped           (popped),
    .fifo_write       (),
    .fifo_entry       ()
  );

  // reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // no slice gets a pull and a configuration access in one cycle
  always_comb begin
    if (started) begin
      pull_or_access: assert ((pull_valid & cfg_valid) == 4'd0);
    end
  end

endmodule
