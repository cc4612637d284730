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

  logic group_clk;

  // one gate for the whole group, with plain enables where the fields differ
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || config_write || replenish || deficit_load || count_load || head_load || tail_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  assign nonempty = (count != 11'd0);
  assign positive = !deficit[15] && (deficit != 16'd0);

  // owner and quantum
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      owner <= 8'd0;
      quantum <= 12'd2047;
    end else if (config_write) begin
      owner <= config_owner;
      quantum <= config_quantum;
    end
  end

  // deficit
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      deficit <= 16'd0;
    end else if (replenish) begin
      deficit <= deficit + {4'd0, quantum};
    end else if (deficit_load) begin
      deficit <= deficit_value;
    end
  end

  // ready list
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      count <= 11'd0;
    end else if (count_load) begin
      count <= count_value;
    end
  end

  always_ff @(posedge group_clk) begin
    if (head_load) begin
      head <= head_value;
    end
  end

  always_ff @(posedge group_clk) begin
    if (tail_load) begin
      tail <= tail_value;
    end
  end

endmodule
