module slice_admit (
  input  logic signed [23:0] byte_bucket,
  input  logic signed [13:0] operation_bucket,
  input  logic [6:0]         byte_code,
  input  logic [6:0]         operation_code,
  input  logic [10:0]        length,
  output logic               admit,
  output logic signed [23:0] byte_charged,
  output logic signed [13:0] operation_charged,
  output logic [19:0]        byte_shortfall,
  output logic [8:0]         operation_shortfall
);

  logic signed [24:0] byte_need;
  logic signed [24:0] byte_left;
  logic signed [14:0] operation_left;
  logic               byte_metered;
  logic               operation_metered;
  logic               byte_ok;
  logic               operation_ok;

  assign byte_metered = (byte_code != 7'd0);
  assign operation_metered = (operation_code != 7'd0);
  assign byte_need = {6'd0, length, 8'd0};

  // bucket minus the command, negative when short
  assign byte_left = 25'(byte_bucket) - byte_need;
  assign operation_left = 15'(operation_bucket) - 15'sd256;

  assign byte_ok = !byte_metered || !byte_left[24];
  assign operation_ok = !operation_metered || !operation_left[14];
  assign admit = byte_ok && operation_ok;

  assign byte_charged = (admit && byte_metered) ? byte_left[23:0] : byte_bucket;
  assign operation_charged = (admit && operation_metered) ? operation_left[13:0] : operation_bucket;

  // shortfall in bucket units, zero where the bucket suffices
  assign byte_shortfall = byte_ok ? 20'd0 : 20'(-byte_left);
  assign operation_shortfall = operation_ok ? 9'd0 : 9'(-operation_left);

endmodule
