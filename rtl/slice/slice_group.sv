module slice_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_write,
  input  logic [7:0]  config_owner,
  input  logic [11:0] config_quantum,
  input  logic        replenish,
  input  logic        pop,
  input  logic        append,
  input  logic [9:0]  append_queue,
  input  logic        head_write,
  input  logic [9:0]  head_value,
  input  logic        charge,
  input  logic [10:0] charge_length,
  output logic [7:0]  owner,
  output logic [11:0] quantum,
  output logic [15:0] deficit,
  output logic [9:0]  head,
  output logic [9:0]  tail,
  output logic [10:0] count,
  output logic        nonempty,
  output logic        positive
);

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = !rst_n || config_write || replenish || pop || append || head_write || charge;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign nonempty = (count != 11'd0);
  assign positive = !deficit[15] && (deficit != 16'd0);

  // owner and quantum
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      owner <= 8'd0;
      quantum <= 12'd2047;
    end else if (config_write) begin
      owner <= config_owner;
      quantum <= (config_quantum < 12'd2047) ? 12'd2047 : config_quantum;
    end
  end

  // deficit, cleared when the list empties
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      deficit <= 16'd0;
    end else if (replenish) begin
      deficit <= deficit + {4'd0, quantum};
    end else if (pop && (count == 11'd1)) begin
      deficit <= 16'd0;
    end else if (charge) begin
      deficit <= deficit - {5'd0, charge_length};
    end
  end

  // ready list
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= 11'd0;
    end else if (pop) begin
      count <= count - 11'd1;
    end else if (append) begin
      count <= count + 11'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (append) begin
      tail <= append_queue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (append && !nonempty) begin
      head <= append_queue;
    end else if (head_write) begin
      head <= head_value;
    end
  end

endmodule
