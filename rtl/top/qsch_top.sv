module qsch_top (
  input  logic        clk_core,
  input  logic        clk_ref,
  input  logic        rst_core_n,
  input  logic        rst_ref_n,
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  output logic        dispatch_valid,
  input  logic        dispatch_ready,
  output logic [47:0] dispatch_data,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                core_sync_n;
  logic                core_reset_n;
  logic                ref_sync_n;
  logic [3:0]          gray;
  logic                counting;
  logic                counting_seen;
  logic [15:0]         now;
  logic                init_done;

  // resets
  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_sync_n)
  );

  reset_sync u_ref_reset (
    .clk         (clk_ref),
    .rst_async_n (rst_ref_n),
    .rst_sync_n  (ref_sync_n)
  );

  // the logic behind ingress_ready, the slices included, leaves reset one edge later
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_sync_n;
  end

  // time base
  qsch_time_ref u_time_ref (
    .clk_ref  (clk_ref),
    .reset_n  (ref_sync_n),
    .gray     (gray),
    .counting (counting)
  );

  qsch_time_core u_time_core (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .gray          (gray),
    .counting      (counting),
    .now           (now),
    .counting_seen (counting_seen)
  );

  // slices and their registered outputs
  logic [3:0]          pull_valid;
  logic [7:0]          pull_tenant;
  logic [3:0]          cfg_valid;
  logic                cfg_write;
  logic [15:0]         cfg_address;
  logic [31:0]         cfg_wdata;
  logic [3:0]          upd_valid;
  logic [3:0][9:0]     upd_queue;
  logic [3:0][10:0]    upd_length;
  logic [3:0]          resp_valid;
  logic [3:0]          resp_hit;
  logic [3:0][9:0]     resp_queue;
  logic [3:0][10:0]    resp_length;
  logic [3:0]          upd_ready;
  logic [3:0]          cfg_ready;
  logic [3:0]          cfg_rvalid;
  logic [3:0][31:0]    cfg_rdata;
  logic [3:0][255:0]   work;
  logic [3:0][3:0]     slice_scan_out;
  logic [3:0]          resp_valid_seen;
  logic [3:0]          resp_hit_seen;
  logic [3:0][9:0]     resp_queue_seen;
  logic [3:0][10:0]    resp_length_seen;
  logic [3:0]          upd_ready_seen;
  logic [3:0]          cfg_ready_seen;
  logic [3:0][31:0]    cfg_rdata_seen;
  logic [3:0][255:0]   work_seen;
  logic [255:0]        work_any;

  qsch_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .slice_id    (2'd0),
    .now         (now),
    .pull_valid  (pull_valid[0]),
    .pull_tenant (pull_tenant),
    .resp_valid  (resp_valid[0]),
    .resp_hit    (resp_hit[0]),
    .resp_queue  (resp_queue[0]),
    .resp_length (resp_length[0]),
    .upd_valid   (upd_valid[0]),
    .upd_ready   (upd_ready[0]),
    .upd_queue   (upd_queue[0]),
    .upd_length  (upd_length[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .work        (work[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice_scan_out[0])
  );

  qsch_slice u_slice1 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .slice_id    (2'd1),
    .now         (now),
    .pull_valid  (pull_valid[1]),
    .pull_tenant (pull_tenant),
    .resp_valid  (resp_valid[1]),
    .resp_hit    (resp_hit[1]),
    .resp_queue  (resp_queue[1]),
    .resp_length (resp_length[1]),
    .upd_valid   (upd_valid[1]),
    .upd_ready   (upd_ready[1]),
    .upd_queue   (upd_queue[1]),
    .upd_length  (upd_length[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .work        (work[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice_scan_out[1])
  );

  qsch_slice u_slice2 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .slice_id    (2'd2),
    .now         (now),
    .pull_valid  (pull_valid[2]),
    .pull_tenant (pull_tenant),
    .resp_valid  (resp_valid[2]),
    .resp_hit    (resp_hit[2]),
    .resp_queue  (resp_queue[2]),
    .resp_length (resp_length[2]),
    .upd_valid   (upd_valid[2]),
    .upd_ready   (upd_ready[2]),
    .upd_queue   (upd_queue[2]),
    .upd_length  (upd_length[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .work        (work[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice_scan_out[2])
  );

  qsch_slice u_slice3 (
    .clk_core    (clk_core),
    .rst_n       (core_reset_n),
    .slice_id    (2'd3),
    .now         (now),
    .pull_valid  (pull_valid[3]),
    .pull_tenant (pull_tenant),
    .resp_valid  (resp_valid[3]),
    .resp_hit    (resp_hit[3]),
    .resp_queue  (resp_queue[3]),
    .resp_length (resp_length[3]),
    .upd_valid   (upd_valid[3]),
    .upd_ready   (upd_ready[3]),
    .upd_queue   (upd_queue[3]),
    .upd_length  (upd_length[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .work        (work[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice_scan_out[3])
  );

  // Read responses are expected by slot, so cfg_rvalid is not needed here.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      resp_valid_seen <= '0;
      upd_ready_seen <= '0;
      cfg_ready_seen <= '0;
      work_seen <= '0;
    end else begin
      resp_valid_seen <= resp_valid;
      upd_ready_seen <= upd_ready;
      cfg_ready_seen <= cfg_ready;
      work_seen <= work;
    end
    resp_hit_seen <= resp_hit;
    resp_queue_seen <= resp_queue;
    resp_length_seen <= resp_length;
    cfg_rdata_seen <= cfg_rdata;
  end

  assign work_any = work_seen[0] | work_seen[1] | work_seen[2] | work_seen[3];

  // ingress
  logic        hold_valid;
  logic        hold_write;
  logic [19:0] hold_address;
  logic [31:0] hold_data;
  logic        hold_done;

  qsch_ingress u_ingress (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .ready_reset_n  (core_sync_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_data   (ingress_data),
    .upd_ready_seen (upd_ready_seen),
    .upd_valid      (upd_valid),
    .upd_queue      (upd_queue),
    .upd_length     (upd_length),
    .hold_valid     (hold_valid),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .hold_done      (hold_done)
  );

  // tenant picker and slot issue
  logic [3:0]   slot;
  logic         pick_valid;
  logic [7:0]   pick_tenant;
  logic         pull_issue;
  logic [255:0] pending;
  logic         pending_clear;
  logic [7:0]   pending_clear_tenant;
  logic [255:0] in_profile;
  logic [255:0] positive_deficit;

  qsch_picker u_picker (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .slot             (slot),
    .work             (work_seen),
    .in_profile       (in_profile),
    .positive_deficit (positive_deficit),
    .pull_issue       (pull_issue),
    .clear_valid      (pending_clear),
    .clear_tenant     (pending_clear_tenant),
    .pick_valid       (pick_valid),
    .pick_tenant      (pick_tenant),
    .pending          (pending)
  );

  logic [2:0]  meter_kind;
  logic [7:0]  meter_tenant;
  logic        charge_hit;
  logic [10:0] charge_length;
  logic [31:0] tenant_read_data;
  logic        rate_write_done;
  logic        popped;
  logic        fifo_write;
  logic [45:0] fifo_entry;

  qsch_issue u_issue (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .init_done        (init_done),
    .now              (now),
    .counting         (counting_seen),
    .hold_valid       (hold_valid),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_data        (hold_data),
    .hold_done        (hold_done),
    .slot             (slot),
    .pick_valid       (pick_valid),
    .pick_tenant      (pick_tenant),
    .pull_issue       (pull_issue),
    .pull_valid       (pull_valid),
    .pull_tenant      (pull_tenant),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .resp_valid_seen  (resp_valid_seen),
    .resp_hit_seen    (resp_hit_seen),
    .resp_queue_seen  (resp_queue_seen),
    .resp_length_seen (resp_length_seen),
    .cfg_rdata_seen   (cfg_rdata_seen),
    .cfg_ready_seen   (cfg_ready_seen),
    .meter_kind       (meter_kind),
    .meter_tenant     (meter_tenant),
    .charge_hit       (charge_hit),
    .charge_length    (charge_length),
    .tenant_read_data (tenant_read_data),
    .rate_write_done  (rate_write_done),
    .popped           (popped),
    .fifo_write       (fifo_write),
    .fifo_entry       (fifo_entry)
  );

  // tenant meter and its memories
  logic [3:0]       state_read_enable;
  logic [3:0][6:0]  state_read_address;
  logic [3:0][63:0] state_read_data;
  logic [3:0]       state_write_enable;
  logic [6:0]       state_write_address;
  logic [3:0][63:0] state_write_data;
  logic             rate_enable;
  logic             rate_write;
  logic [7:0]       rate_address;
  logic [31:0]      rate_write_data;
  logic [31:0]      rate_read_data;

  qsch_meter u_meter (
    .clk                  (clk_core),
    .reset_n              (core_reset_n),
    .now                  (now),
    .init_done            (init_done),
    .read_kind            (meter_kind),
    .read_tenant          (meter_tenant),
    .charge_hit           (charge_hit),
    .charge_length        (charge_length),
    .work_any             (work_any),
    .pending              (pending),
    .pending_clear        (pending_clear),
    .pending_clear_tenant (pending_clear_tenant),
    .config_offset        (hold_address[1:0]),
    .config_data          (hold_data),
    .tenant_read_data     (tenant_read_data),
    .rate_write_done      (rate_write_done),
    .in_profile           (in_profile),
    .positive_deficit     (positive_deficit),
    .state_read_enable    (state_read_enable),
    .state_read_address   (state_read_address),
    .state_read_data      (state_read_data),
    .state_write_enable   (state_write_enable),
    .state_write_address  (state_write_address),
    .state_write_data     (state_write_data),
    .rate_enable          (rate_enable),
    .rate_write           (rate_write),
    .rate_address         (rate_address),
    .rate_write_data      (rate_write_data),
    .rate_read_data       (rate_read_data)
  );

  regfile_128x64 u_tstate0 (
    .clk           (clk_core),
    .read_enable   (state_read_enable[0]),
    .read_address  (state_read_address[0]),
    .read_data     (state_read_data[0]),
    .write_enable  (state_write_enable[0]),
    .write_address (state_write_address),
    .write_data    (state_write_data[0])
  );

  regfile_128x64 u_tstate1 (
    .clk           (clk_core),
    .read_enable   (state_read_enable[1]),
    .read_address  (state_read_address[1]),
    .read_data     (state_read_data[1]),
    .write_enable  (state_write_enable[1]),
    .write_address (state_write_address),
    .write_data    (state_write_data[1])
  );

  regfile_128x64 u_tstate2 (
    .clk           (clk_core),
    .read_enable   (state_read_enable[2]),
    .read_address  (state_read_address[2]),
    .read_data     (state_read_data[2]),
    .write_enable  (state_write_enable[2]),
    .write_address (state_write_address),
    .write_data    (state_write_data[2])
  );

  regfile_128x64 u_tstate3 (
    .clk           (clk_core),
    .read_enable   (state_read_enable[3]),
    .read_address  (state_read_address[3]),
    .read_data     (state_read_data[3]),
    .write_enable  (state_write_enable[3]),
    .write_address (state_write_address),
    .write_data    (state_write_data[3])
  );

  sram_256x32 u_trate (
    .clk        (clk_core),
    .enable     (rate_enable),
    .write      (rate_write),
    .address    (rate_address),
    .write_data (rate_write_data),
    .read_data  (rate_read_data)
  );

  // dispatch
  qsch_dispatch u_dispatch (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .write          (fifo_write),
    .write_entry    (fifo_entry),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .popped         (popped)
  );

  // scan: slice chains pass through, the top's chains are stitched later
  assign scan_out = {4'd0, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
