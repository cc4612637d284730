module xcheck_tb;

  import qsch_tb_pkg::*;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime REF_PERIOD = 10ns;
  localparam int RUN_CYCLES = 600;
  localparam int READY_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 10;

  logic        clk_core = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ref_n = 1'b1;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [63:0] ingress_data = '0;
  logic        dispatch_valid;
  logic        dispatch_ready = 1'b0;
  logic [47:0] dispatch_data;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  qsch_top dut (
    .clk_core       (clk_core),
    .clk_ref        (clk_ref),
    .rst_core_n     (rst_core_n),
    .rst_ref_n      (rst_ref_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_data   (ingress_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, the time base on an offset phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(0.37ns);
    forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  end

  // unknown outputs, from the second core edge of the reset on
  bit checking = 1'b0;
  int unknowns = 0;
  longint checked_cycles = 0;

  task automatic unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("%s is %s at %0t", name, value, $realtime);
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(ingress_ready))
        unknown("ingress_ready", $sformatf("%b", ingress_ready));
      if ($isunknown(dispatch_valid))
        unknown("dispatch_valid", $sformatf("%b", dispatch_valid));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
      if (dispatch_valid === 1'b1 && $isunknown(dispatch_data))
        unknown("dispatch_data", $sformatf("%b", dispatch_data));
    end
  end

  // records taken
  int commands = 0;
  int responses = 0;

  always @(posedge clk_core) begin
    if (checking && dispatch_valid === 1'b1 && dispatch_ready) begin
      if (dispatch_data[47:46] == REC_COMMAND)
        commands++;
      else if (dispatch_data[47:46] == REC_RESPONSE)
        responses++;
    end
  end

  // ready pattern
  logic [15:0] lfsr = 16'hace1;

  always @(negedge clk_core) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    dispatch_ready <= lfsr[0] | lfsr[3];
  end

  task automatic send(logic [63:0] beat);
    @(negedge clk_core);
    ingress_valid = 1'b1;
    ingress_data = beat;
    do
      @(posedge clk_core);
    while (ingress_ready !== 1'b1);
    @(negedge clk_core);
    ingress_valid = 1'b0;
    ingress_data = '0;
  endtask

  initial begin
    int waited;
    int reads;

    // both resets together at their minimum lengths, the design starting from x
    // The resets fall after time 0, because a reset that starts low gives the
    // synchronizers' asynchronous clear no edge to act on.
    #(0.2ns);
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    repeat (2)
      @(posedge clk_core);
    #(0.1ns);
    checking = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES - 2)
          @(posedge clk_core);
        #(0.2ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REF_RESET_CYCLES)
          @(posedge clk_ref);
        #(1ns);
        rst_ref_n = 1'b1;
      end
    join

    waited = 0;
    while (ingress_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (ingress_ready !== 1'b1)
      $error("ingress_ready still low %0d cycles after the core reset", READY_TIMEOUT);
    $display("ingress_ready rose %0d cycles after both resets were released", waited);

    // traffic: updates in every slice, a tenant write and reads of the top registers
    reads = 0;
    fork
      begin
        send(beat_write(20'h10000 + 20'(TENANT_RATE), TENANT_RATE_RESET + (32'd1 << 14)));
        for (int queue = 0; queue < NUM_QUEUES; queue += 257) begin
          send(beat_update(queue, 1 + queue % 64));
          if (queue % 4 == 0) begin
            send(beat_read(ADDR_ID, 8'(queue)));
            reads++;
          end
        end
        send(beat_read(ADDR_STATUS, 8'hff));
        reads++;
      end
      repeat (RUN_CYCLES)
        @(posedge clk_core);
    join

    if (commands == 0 || responses != reads)
      $error("traffic did not run: %0d commands, %0d of %0d read responses", commands, responses, reads);
    $display("xcheck: %0d cycles checked, %0d commands and %0d read responses taken, %0d unknown samples",
             checked_cycles, commands, responses, unknowns);
    if (unknowns == 0)
      $display("xcheck: PASS");
    else
      $error("xcheck: FAIL");
    $finish;
  end

endmodule
