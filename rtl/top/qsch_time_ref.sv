module qsch_time_ref (
  input  logic       clk_ref,
  input  logic       reset_n,
  output logic [3:0] gray,
  output logic       counting
);

  logic [3:0] binary;
  logic [3:0] binary_next;
  logic [3:0] gray_next;

  // gray to binary and back
  always_comb begin
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    binary_next = binary + 4'd1;
    gray_next = binary_next ^ (binary_next >> 1);
  end

  // the flag leads the counter by one cycle on both edges of the reset
  always_ff @(posedge clk_ref) begin
    counting <= reset_n;
  end

  always_ff @(posedge clk_ref) begin
    if (counting) begin
      gray <= gray_next;
    end else begin
      gray <= 4'd0;
    end
  end

endmodule
