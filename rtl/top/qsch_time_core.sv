module qsch_time_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  gray,
  input  logic        counting,
  output logic [15:0] now,
  output logic        counting_seen
);

  logic [3:0] gray_sync;
  logic       counting_sync;
  logic       counting_last;
  logic [3:0] binary;
  logic [3:0] binary_last;
  logic [3:0] increment;

  // synchronizers
  for (genvar i = 0; i < 4; i++) begin : g_gray
    sync_bit u_sync (
      .clk      (clk),
      .rst_n    (reset_n),
      .data_in  (gray[i]),
      .data_out (gray_sync[i])
    );
  end

  sync_bit u_counting_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (counting),
    .data_out (counting_sync)
  );

  always_comb begin
    binary[3] = gray_sync[3];
    binary[2] = binary[3] ^ gray_sync[2];
    binary[1] = binary[2] ^ gray_sync[1];
    binary[0] = binary[1] ^ gray_sync[0];
    increment = binary - binary_last;
  end

  // the first cycle of a high flag only reloads the sample
  always_ff @(posedge clk) begin
    binary_last <= binary;
    if (!reset_n) begin
      counting_last <= 1'b0;
      now <= 16'd0;
    end else begin
      counting_last <= counting_sync;
      if (counting_sync && counting_last) begin
        now <= now + {12'd0, increment};
      end
    end
  end

  assign counting_seen = counting_last;

endmodule
