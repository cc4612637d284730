module slice_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_write,
  input  logic [7:0]  config_owner,
  input  logic [11:0] config_quantum,
  input  logic        replenish,
  input  logic        deficit_load,
  input  logic [15:0] deficit_value,
  input  logic        count_load,
  input  logic [10:0] count_value,
  input  logic        head_load,
  input  logic [9:0]  head_value,
  input  logic        tail_load,
  input  logic [9:0]  tail_value,
  output logic [7:0]  owner,
  output logic [11:0] quantum,
  output logic [15:0] deficit,
  output logic [9:0]  head,
  output logic [9:0]  tail,
  output logic [10:0] count,
  output logic        nonempty,
  output logic        positive
);

  logic config_clk;
  logic deficit_clk;
  logic count_clk;
  logic head_clk;
  logic tail_clk;

  // one gate per field, so the registers need no enable
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!rst_n || config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  clock_gate u_deficit_gate (
    .clk         (clk),
    .enable      (!rst_n || replenish || deficit_load),
    .test_enable (scan_en),
    .gated_clk   (deficit_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  assign nonempty = (count != 11'd0);
  assign positive = !deficit[15] && (deficit != 16'd0);

  // owner and quantum
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      owner <= 8'd0;
      quantum <= 12'd2047;
    end else begin
      owner <= config_owner;
      quantum <= config_quantum;
    end
  end

  // deficit
  always_ff @(posedge deficit_clk) begin
    if (!rst_n) begin
      deficit <= 16'd0;
    end else if (replenish) begin
      deficit <= deficit + {4'd0, quantum};
    end else begin
      deficit <= deficit_value;
    end
  end

  // ready list
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 11'd0;
    end else begin
      count <= count_value;
    end
  end

  always_ff @(posedge head_clk) begin
    head <= head_value;
  end

  always_ff @(posedge tail_clk) begin
    tail <= tail_value;
  end

endmodule
