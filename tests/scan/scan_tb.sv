`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam time PERIOD = 10ns;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

`ifdef SCAN_TOP
  logic [47:0] dispatch_data;
  logic        dispatch_valid;
  logic        ingress_ready;

  qsch_top dut (
    .clk_core       (clock),
    .clk_ref        (clock),
    .rst_core_n     (1'b1),
    .rst_ref_n      (1'b1),
    .ingress_valid  (1'b0),
    .ingress_ready  (ingress_ready),
    .ingress_data   (64'd0),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (1'b0),
    .dispatch_data  (dispatch_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic          cfg_ready;
  logic          cfg_rvalid;
  logic [31:0]   cfg_rdata;
  logic          resp_valid;
  logic          resp_hit;
  logic [9:0]    resp_queue;
  logic [10:0]   resp_length;
  logic          upd_ready;
  logic [255:0]  work;

  qsch_slice dut (
    .clk_core    (clock),
    .rst_n       (1'b1),
    .slice_id    (2'd0),
    .now         (16'd0),
    .pull_valid  (1'b0),
    .pull_tenant (8'd0),
    .resp_valid  (resp_valid),
    .resp_hit    (resp_hit),
    .resp_queue  (resp_queue),
    .resp_length (resp_length),
    .upd_valid   (1'b0),
    .upd_ready   (upd_ready),
    .upd_queue   (10'd0),
    .upd_length  (11'd0),
    .cfg_valid   (1'b0),
    .cfg_ready   (cfg_ready),
    .cfg_write   (1'b0),
    .cfg_addr    (16'd0),
    .cfg_wdata   (32'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .work        (work),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // the clock and scan_en hold for the whole run, and both clocks of the top share one waveform
  always #(PERIOD / 2) clock = ~clock;

  // each sample is taken before the next bit is driven, so the output lags the input by the chain length
  initial begin
    string stimulus_file;
    string trace_file;
    int trace;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "scan_tb needs +stimulus=FILE and +trace=FILE");
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_file);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(trace);
    $finish;
  end

endmodule
