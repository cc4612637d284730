module slice_meter #(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          phase,
  input  logic [15:0]                         now_q,
  input  logic [3:0][63:0]                    state_rdata,
  input  logic [3:0][31:0]                    param_rdata,
  input  logic                                pop_valid,
  input  logic                                pop_hit,
  input  logic [9:0]                          pop_queue,
  input  logic [$clog2(NUM_GROUPS)-1:0]       pop_group,
  input  logic                                pop_emptied,
  input  logic                                scrub_start,
  input  logic [1:0]                          scrub_bank,
  input  logic [3:0][7:0]                     scrub_cursor,
  input  logic                                scrub_dirty,
  input  logic                                park,
  input  logic [9:0]                          park_link,
  output logic                                resp_valid,
  output logic                                resp_hit,
  output logic [9:0]                          resp_queue,
  output logic [10:0]                         resp_length,
  output logic                                s1_pop,
  output logic                                s1_emptied,
  output logic [$clog2(NUM_GROUPS)-1:0]       s1_group,
  output logic [9:0]                          s1_link,
  output logic                                s4_pop,
  output logic [9:0]                          s4_queue,
  output logic [$clog2(NUM_GROUPS)-1:0]       s4_group,
  output logic [10:0]                         s4_length,
  output logic                                s5_pop,
  output logic                                s5_admit,
  output logic [9:0]                          s5_queue,
  output logic [$clog2(NUM_GROUPS)-1:0]       s5_group,
  output logic                                s5_emptied,
  output logic [15:0]                         s5_stamp,
  output logic [10:0]                         s5_byte_wait,
  output logic [10:0]                         s5_operation_wait,
  output logic                                s6_valid,
  output logic                                s6_scrub,
  output logic [9:0]                          s6_queue,
  output logic [63:0]                         s6_word
);

  localparam int GW = $clog2(NUM_GROUPS);

  localparam logic [23:0] BYTE_DEPTH = 24'h100000;
  localparam logic [13:0] OPERATION_DEPTH = 14'h1000;

  // metering pipeline
  logic        s1_pull;
  logic        s1_scrub;
  logic [9:0]  s1_queue;
  logic [63:0] s1_word;
  logic [13:0] s1_codes;
  logic [10:0] s1_length;
  logic [15:0] s1_elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_pull <= 1'b0;
      s1_pop <= 1'b0;
      s1_scrub <= 1'b0;
    end else begin
      s1_pull <= pop_valid && (phase == 2'd0);
      s1_pop <= pop_hit && (phase == 2'd0);
      s1_scrub <= scrub_start;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      s1_queue <= pop_queue;
      s1_group <= pop_group;
      s1_emptied <= pop_emptied;
    end else if (scrub_start) begin
      s1_queue <= {scrub_cursor[scrub_bank], scrub_bank};
    end
  end

  assign s1_word = state_rdata[s1_queue[1:0]];
  assign s1_codes = param_rdata[s1_queue[1:0]][13:0];
  assign s1_length = param_rdata[s1_queue[1:0]][31:21];
  assign s1_elapsed = now_q - s1_word[53:38];
  assign s1_link = s1_word[63:54];

  logic        s2_pull;
  logic        s2_pop;
  logic        s2_scrub;
  logic [9:0]  s2_queue;
  logic [GW-1:0] s2_group;
  logic        s2_emptied;
  logic [23:0] s2_byte;
  logic [13:0] s2_operation;
  logic [15:0] s2_stamp;
  logic [9:0]  s2_link;
  logic [13:0] s2_codes;
  logic [10:0] s2_length;
  logic [15:0] s2_elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_pull <= 1'b0;
      s2_pop <= 1'b0;
      s2_scrub <= 1'b0;
    end else begin
      s2_pull <= s1_pull;
      s2_pop <= s1_pop;
      s2_scrub <= s1_scrub;
    end
  end

  always_ff @(posedge clk) begin
    s2_queue <= s1_queue;
    s2_group <= s1_group;
    s2_emptied <= s1_emptied;
    s2_byte <= s1_word[23:0];
    s2_operation <= s1_word[37:24];
    s2_stamp <= now_q;
    s2_link <= s1_word[63:54];
    s2_codes <= s1_codes;
    s2_length <= s1_length;
    s2_elapsed <= s1_elapsed;
  end

  // refill amounts, clamped above any depth
  logic [26:0] byte_scaled;
  logic [26:0] operation_scaled;
  logic [21:0] byte_add;
  logic [13:0] operation_add;

  assign byte_scaled = 27'(s2_elapsed * s2_codes[10:7]) << s2_codes[13:11];
  assign operation_scaled = 27'(s2_elapsed * s2_codes[3:0]) << s2_codes[6:4];
  assign byte_add = (byte_scaled[26:21] != 6'd0) ? 22'h200000 : byte_scaled[21:0];
  assign operation_add = (operation_scaled[26:13] != 14'd0) ? 14'h2000 : operation_scaled[13:0];

  logic        s3_pull;
  logic        s3_pop;
  logic        s3_scrub;
  logic [9:0]  s3_queue;
  logic [GW-1:0] s3_group;
  logic        s3_emptied;
  logic [23:0] s3_byte;
  logic [13:0] s3_operation;
  logic [21:0] s3_byte_add;
  logic [13:0] s3_operation_add;
  logic [15:0] s3_stamp;
  logic [9:0]  s3_link;
  logic [13:0] s3_codes;
  logic [10:0] s3_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_pull <= 1'b0;
      s3_pop <= 1'b0;
      s3_scrub <= 1'b0;
    end else begin
      s3_pull <= s2_pull;
      s3_pop <= s2_pop;
      s3_scrub <= s2_scrub;
    end
  end

  always_ff @(posedge clk) begin
    s3_queue <= s2_queue;
    s3_group <= s2_group;
    s3_emptied <= s2_emptied;
    s3_byte <= s2_byte;
    s3_operation <= s2_operation;
    s3_byte_add <= byte_add;
    s3_operation_add <= operation_add;
    s3_stamp <= s2_stamp;
    s3_link <= s2_link;
    s3_codes <= s2_codes;
    s3_length <= s2_length;
  end

  // refill, saturating at the depth unless already above it
  logic [25:0] byte_sum;
  logic [15:0] operation_sum;
  logic        byte_above;
  logic        operation_above;
  logic        byte_sum_above;
  logic        operation_sum_above;
  logic [23:0] byte_refilled;
  logic [13:0] operation_refilled;
  logic [3:0]  byte_shift;
  logic [3:0]  operation_shift;

  assign byte_sum = {{2{s3_byte[23]}}, s3_byte} + {4'd0, s3_byte_add};
  assign operation_sum = {{2{s3_operation[13]}}, s3_operation} + {2'd0, s3_operation_add};
  assign byte_above = !s3_byte[23] && (s3_byte > BYTE_DEPTH);
  assign operation_above = !s3_operation[13] && (s3_operation > OPERATION_DEPTH);
  assign byte_sum_above = !byte_sum[25] && (byte_sum[24:0] > 25'(BYTE_DEPTH));
  assign operation_sum_above = !operation_sum[15] && (operation_sum[14:0] > 15'(OPERATION_DEPTH));

  always_comb begin
    if ((s3_codes[13:7] == 7'd0) || byte_above) begin
      byte_refilled = s3_byte;
    end else if (byte_sum_above) begin
      byte_refilled = BYTE_DEPTH;
    end else begin
      byte_refilled = byte_sum[23:0];
    end
  end

  always_comb begin
    if ((s3_codes[6:0] == 7'd0) || operation_above) begin
      operation_refilled = s3_operation;
    end else if (operation_sum_above) begin
      operation_refilled = OPERATION_DEPTH;
    end else begin
      operation_refilled = operation_sum[13:0];
    end
  end

  // the wait divides by the largest power of two within the rate
  function automatic logic [3:0] rate_shift(input logic [2:0] exponent, input logic [3:1] mantissa);
    logic [3:0] magnitude;
    magnitude = mantissa[3] ? 4'd3 : (mantissa[2] ? 4'd2 : (mantissa[1] ? 4'd1 : 4'd0));
    return magnitude + {1'b0, exponent};
  endfunction

  assign byte_shift = rate_shift(s3_codes[13:11], s3_codes[10:8]);
  assign operation_shift = rate_shift(s3_codes[6:4], s3_codes[3:1]);


  logic        s4_pull;
  logic        s4_scrub;
  logic        s4_emptied;
  logic [23:0] s4_byte;
  logic [13:0] s4_operation;
  logic [15:0] s4_stamp;
  logic [9:0]  s4_link;
  logic [6:0]  s4_byte_code;
  logic [6:0]  s4_operation_code;
  logic [3:0]  s4_byte_shift;
  logic [3:0]  s4_operation_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_pull <= 1'b0;
      s4_pop <= 1'b0;
      s4_scrub <= 1'b0;
    end else begin
      s4_pull <= s3_pull;
      s4_pop <= s3_pop;
      s4_scrub <= s3_scrub;
    end
  end

  always_ff @(posedge clk) begin
    s4_queue <= s3_queue;
    s4_group <= s3_group;
    s4_emptied <= s3_emptied;
    s4_byte <= byte_refilled;
    s4_operation <= operation_refilled;
    s4_stamp <= s3_stamp;
    s4_link <= s3_link;
    s4_byte_code <= s3_codes[13:7];
    s4_operation_code <= s3_codes[6:0];
    s4_length <= s3_length;
    s4_byte_shift <= byte_shift;
    s4_operation_shift <= operation_shift;
  end

  // admission and charge
  logic        admit;
  logic [23:0] byte_charged;
  logic [13:0] operation_charged;
  logic [19:0] byte_shortfall;
  logic [8:0]  operation_shortfall;
  logic [19:0] byte_ticks;
  logic [8:0]  operation_ticks;
  logic [10:0] byte_wait;
  logic [10:0] operation_wait;

  slice_admit u_admit (
    .byte_bucket         (s4_byte),
    .operation_bucket    (s4_operation),
    .byte_code           (s4_byte_code),
    .operation_code      (s4_operation_code),
    .length              (s4_length),
    .admit               (admit),
    .byte_charged        (byte_charged),
    .operation_charged   (operation_charged),
    .byte_shortfall      (byte_shortfall),
    .operation_shortfall (operation_shortfall)
  );

  assign byte_ticks = byte_shortfall >> s4_byte_shift;
  assign operation_ticks = operation_shortfall >> s4_operation_shift;

  // one tick more than the rounded-down quotient, at most 1,024 ticks
  always_comb begin
    if (byte_shortfall == 20'd0) begin
      byte_wait = 11'd0;
    end else if (byte_ticks >= 20'd1023) begin
      byte_wait = 11'd1024;
    end else begin
      byte_wait = byte_ticks[10:0] + 11'd1;
    end
  end

  always_comb begin
    if (operation_shortfall == 9'd0) begin
      operation_wait = 11'd0;
    end else begin
      operation_wait = {2'd0, operation_ticks} + 11'd1;
    end
  end

  // verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
    end else begin
      resp_valid <= s4_pull;
      resp_hit <= s4_pop && admit;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_pull) begin
      resp_queue <= s4_queue;
      resp_length <= s4_length;
    end
  end


  logic        s5_scrub;
  logic [23:0] s5_byte;
  logic [13:0] s5_operation;
  logic [9:0]  s5_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_pop <= 1'b0;
      s5_scrub <= 1'b0;
      s5_admit <= 1'b0;
    end else begin
      s5_pop <= s4_pop;
      s5_scrub <= s4_scrub;
      s5_admit <= s4_pop && admit;
    end
  end

  always_ff @(posedge clk) begin
    s5_queue <= s4_queue;
    s5_group <= s4_group;
    s5_emptied <= s4_emptied;
    s5_byte <= s4_pop ? byte_charged : s4_byte;
    s5_operation <= s4_pop ? operation_charged : s4_operation;
    s5_stamp <= s4_stamp;
    s5_link <= s4_link;
    s5_byte_wait <= byte_wait;
    s5_operation_wait <= operation_wait;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_scrub <= 1'b0;
    end else begin
      s6_valid <= s5_pop || (s5_scrub && !scrub_dirty);
      s6_scrub <= s5_scrub;
    end
  end

  always_ff @(posedge clk) begin
    s6_queue <= s5_queue;
    s6_word <= {park ? park_link : s5_link, s5_stamp, s5_operation, s5_byte};
  end

endmodule
