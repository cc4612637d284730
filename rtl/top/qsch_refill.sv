module qsch_refill #(
  parameter int WIDTH = 20
) (
  input  logic           clk,
  input  logic [18:0]    elapsed,
  input  logic [6:0]     code,
  output logic [WIDTH:0] amount
);

  logic [22:0] product;
  logic [2:0]  shift;
  logic [29:0] scaled;

  // elapsed ticks times the mantissa, then the exponent shift
  always_ff @(posedge clk) begin
    product <= elapsed * code[3:0];
    shift <= code[6:4];
  end

  // saturate at 2^WIDTH, beyond any bucket's reach
  always_comb begin
    scaled = {7'd0, product} << shift;
    if (scaled[29:WIDTH] != '0) begin
      amount = {1'b1, {WIDTH{1'b0}}};
    end else begin
      amount = {1'b0, scaled[WIDTH-1:0]};
    end
  end

endmodule
