module groups_tb;

  localparam int SIZES[2] = '{48, 96};

  logic        clk_core;
  logic        rst_n;
  logic [15:0] now;
  logic        pull_valid;
  logic [7:0]  pull_tenant;
  logic        upd_valid;
  logic [9:0]  upd_queue;
  logic [10:0] upd_length;
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;

  logic        resp_valid[2];
  logic        resp_hit[2];
  logic [9:0]  resp_queue[2];
  logic [10:0] resp_length[2];
  logic        upd_ready[2];
  logic        cfg_ready[2];
  logic        cfg_rvalid[2];
  logic [31:0] cfg_rdata[2];
  logic [255:0] work[2];
  logic [3:0]  scan_out[2];

  int errors;
  int phase;

  qsch_slice #(.NUM_GROUPS(48)) u_slice48 (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .slice_id    (2'd0),
    .now         (now),
    .pull_valid  (pull_valid),
    .pull_tenant (pull_tenant),
    .resp_valid  (resp_valid[0]),
    .resp_hit    (resp_hit[0]),
    .resp_queue  (resp_queue[0]),
    .resp_length (resp_length[0]),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready[0]),
    .upd_queue   (upd_queue),
    .upd_length  (upd_length),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .work        (work[0]),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out[0])
  );

  qsch_slice #(.NUM_GROUPS(96)) u_slice96 (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .slice_id    (2'd0),
    .now         (now),
    .pull_valid  (pull_valid),
    .pull_tenant (pull_tenant),
    .resp_valid  (resp_valid[1]),
    .resp_hit    (resp_hit[1]),
    .resp_queue  (resp_queue[1]),
    .resp_length (resp_length[1]),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready[1]),
    .upd_queue   (upd_queue),
    .upd_length  (upd_length),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .work        (work[1]),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out[1])
  );

  function automatic void fail(string what);
    errors++;
    $error("BENCH FAIL groups %s", what);
  endfunction

  initial begin
    clk_core = 1'b0;
    forever #(0.5555ns) clk_core = ~clk_core;
  end

  // copy of the slice frame counter, slice_id 0
  always @(posedge clk_core)
    phase <= !rst_n ? 0 : (phase + 1) % 4;

  always @(posedge clk_core)
    if ($urandom_range(8) == 0)
      now <= now + 1;

  task automatic at_phase_zero();
    @(negedge clk_core);
    while (phase != 0)
      @(negedge clk_core);
  endtask

  task automatic cfg_write_both(logic [15:0] address, logic [31:0] data);
    bit taken[2];
    taken = '{1'b0, 1'b0};
    while (!(taken[0] && taken[1])) begin
      at_phase_zero();
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = address;
      cfg_wdata = data;
      @(posedge clk_core);
      for (int i = 0; i < 2; i++)
        if (cfg_ready[i])
          taken[i] = 1'b1;
      @(negedge clk_core);
      cfg_valid = 1'b0;
      cfg_write = 1'b0;
    end
  endtask

  task automatic cfg_read_both(logic [15:0] address, output logic [31:0] data[2]);
    at_phase_zero();
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(posedge clk_core);
    @(negedge clk_core);
    cfg_valid = 1'b0;
    repeat (8)
      @(posedge clk_core);
    #(0.1ns);
    for (int i = 0; i < 2; i++) begin
      if (cfg_rvalid[i] !== 1'b1)
        fail($sformatf("NUM_GROUPS %0d: no read data 9 cycles after the read of %04h", SIZES[i], address));
      data[i] = cfg_rdata[i];
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] expected[2], string what);
    logic [31:0] data[2];
    cfg_read_both(address, data);
    for (int i = 0; i < 2; i++)
      if ((data[i] & mask) != (expected[i] & mask))
        fail($sformatf("NUM_GROUPS %0d: %s read %04h gave %08h, expected %08h", SIZES[i], what, address, data[i], expected[i]));
  endtask

  task automatic update_both(int queue, int length);
    bit taken[2];
    taken = '{1'b0, 1'b0};
    @(negedge clk_core);
    upd_valid = 1'b1;
    upd_queue = 10'(queue);
    upd_length = 11'(length);
    while (!(taken[0] && taken[1])) begin
      @(posedge clk_core);
      for (int i = 0; i < 2; i++)
        if (upd_ready[i])
          taken[i] = 1'b1;
    end
    @(negedge clk_core);
    upd_valid = 1'b0;
  endtask

  task automatic pull_both(int tenant, int expected[2], string what);
    at_phase_zero();
    pull_valid = 1'b1;
    pull_tenant = 8'(tenant);
    @(posedge clk_core);
    @(negedge clk_core);
    pull_valid = 1'b0;
    repeat (8)
      @(posedge clk_core);
    #(0.1ns);
    for (int i = 0; i < 2; i++) begin
      if (resp_valid[i] !== 1'b1)
        fail($sformatf("NUM_GROUPS %0d: %s: no response 9 cycles after the pull", SIZES[i], what));
      else if (expected[i] < 0 && resp_hit[i] !== 1'b0)
        fail($sformatf("NUM_GROUPS %0d: %s: pull for tenant %0d hit queue %0d, expected a miss", SIZES[i], what, tenant, resp_queue[i]));
      else if (expected[i] >= 0 && (resp_hit[i] !== 1'b1 || resp_queue[i] != 10'(expected[i])))
        fail($sformatf("NUM_GROUPS %0d: %s: pull for tenant %0d gave hit %b queue %0d, expected queue %0d", SIZES[i], what, tenant,
                       resp_hit[i], resp_queue[i], expected[i]));
    end
  endtask

  int group_codes[6] = '{0, 47, 48, 95, 96, 127};
  logic [31:0] expected[2];
  logic [31:0] written;

  initial begin
    errors = 0;
    now = 0;
    rst_n = 1'b0;
    pull_valid = 1'b0;
    pull_tenant = 0;
    upd_valid = 1'b0;
    upd_queue = 0;
    upd_length = 0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 0;
    cfg_wdata = 0;
    repeat (10)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (300)
      @(posedge clk_core);
    expected = '{32'h1, 32'h1};
    expect_read(16'h2001, 32'h3, expected, "SLICE_STATUS after initialization");

    // group registers at the edge codes
    foreach (group_codes[k]) begin
      written = {12'd0, 12'd3000, 8'(10 + k)};
      cfg_write_both(16'h1000 + 16'(2 * group_codes[k]), written);
      for (int i = 0; i < 2; i++)
        expected[i] = (group_codes[k] < SIZES[i]) ? written : 32'h0;
      expect_read(16'h1000 + 16'(2 * group_codes[k]), 32'hffff_ffff, expected, $sformatf("GROUP_CONFIG of group %0d", group_codes[k]));
    end

    // queue group codes, refused at NUM_GROUPS and above
    foreach (group_codes[k]) begin
      cfg_write_both(16'h2001, 32'h2);
      written = {11'd0, 7'(group_codes[k]), 7'h00, 7'h00};
      cfg_write_both(16'(100 + k), written);
      repeat (40)
        @(posedge clk_core);
      for (int i = 0; i < 2; i++)
        expected[i] = (group_codes[k] < SIZES[i]) ? written : 32'h0;
      expect_read(16'(100 + k), 32'h001f_ffff, expected, $sformatf("QUEUE_PARAM with group %0d", group_codes[k]));
      for (int i = 0; i < 2; i++)
        expected[i] = (group_codes[k] < SIZES[i]) ? 32'h1 : 32'h3;
      expect_read(16'h2001, 32'h3, expected, $sformatf("SLICE_STATUS after group %0d", group_codes[k]));
    end
    cfg_write_both(16'h2001, 32'h2);
    expected = '{32'h1, 32'h1};
    expect_read(16'h2001, 32'h3, expected, "SLICE_STATUS cleared");

    // picks at the edge groups
    cfg_write_both(16'd0, {11'd0, 7'd0, 14'd0});
    cfg_write_both(16'd1022, {11'd0, 7'd47, 14'd0});
    cfg_write_both(16'd1023, {11'd0, 7'd95, 14'd0});
    update_both(0, 5);
    update_both(1022, 6);
    update_both(1023, 7);
    repeat (40)
      @(posedge clk_core);
    for (int i = 0; i < 2; i++) begin
      if (work[i][11] !== 1'b1)
        fail($sformatf("NUM_GROUPS %0d: no work for the owner of group 47", SIZES[i]));
      if (work[i][13] !== (SIZES[i] > 95))
        fail($sformatf("NUM_GROUPS %0d: work bit of the owner of group 95 is %b", SIZES[i], work[i][13]));
    end
    pull_both(11, '{1022, 1022}, "group 47");
    pull_both(13, '{-1, 1023}, "group 95");
    pull_both(10, '{0, 0}, "group 0");
    pull_both(10, '{1023, -1}, "group 0 again");
    pull_both(11, '{-1, -1}, "group 47 empty");
    repeat (20)
      @(posedge clk_core);
    for (int i = 0; i < 2; i++)
      if (work[i][13:10] !== 4'b0)
        fail($sformatf("NUM_GROUPS %0d: work bits %b left after every queue was pulled", SIZES[i], work[i][13:10]));

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200us);
    fail("watchdog");
    $finish;
  end

endmodule
