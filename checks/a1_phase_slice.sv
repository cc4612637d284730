module a1_phase_slice (
  input logic         clk_core,
  input logic         rst_n,
  input logic [1:0]   slice_id,
  input logic [15:0]  now,
  input logic         pull_valid,
  input logic [7:0]   pull_tenant,
  input logic         upd_valid,
  input logic [9:0]   upd_queue,
  input logic [10:0]  upd_length,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [15:0]  cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         scan_en,
  input logic [3:0]   scan_in
);

  qsch_slice u_slice (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .now         (now),
    .pull_valid  (pull_valid),
    .pull_tenant (pull_tenant),
    .resp_valid  (),
    .resp_hit    (),
    .resp_queue  (),
    .resp_length (),
    .upd_valid   (upd_valid),
    .upd_ready   (),
    .upd_queue   (upd_queue),
    .upd_length  (upd_length),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (),
    .cfg_rdata   (),
    .work        (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // reset first
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The top never offers a pull and a configuration access to a slice in one
  // cycle. The task issue of the same proof holds qsch_issue to this.
  always_comb begin
    assume (!(pull_valid && cfg_valid));
  end

  // owner write only in phase 1, and never beside a pull
  always_comb begin
    if (started && u_slice.u_group_picker.owner_write) begin
      owner_write_phase: assert (u_slice.phase == 2'd1);
      owner_write_alone: assert (!u_slice.u_group_picker.pull_q_valid);
    end
  end

endmodule
