module slice_scrub (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      phase,
  input  logic            init_done,
  input  logic            s6_valid,
  input  logic            s6_scrub,
  input  logic [9:0]      s6_queue,
  output logic            scrub_start,
  output logic            scrub_write,
  output logic            scrub_dirty,
  output logic            reserve_valid,
  output logic [1:0]      reserve_bank,
  output logic [1:0]      scrub_bank,
  output logic [3:0][7:0] scrub_cursor
);

  // scrub, one cursor per bank
  logic [2:0] scrub_timer;
  logic       scrub_busy;
  logic [9:0] scrub_queue;
  logic       scrub_done;

  assign scrub_start = init_done && (phase == 2'd3) && !scrub_busy && (scrub_timer == 3'd7);

  // the bank is reserved against link accesses from the commit of the read's
  // frame until the write, so only a dispatch write can reach the word
  assign reserve_valid = init_done && (scrub_busy || (scrub_timer == 3'd7));
  assign reserve_bank = scrub_busy ? scrub_queue[1:0] : scrub_bank;

  // a dispatch write in between restamped the word, so the scrub drops its
  // write and counts the word as refreshed
  assign scrub_write = s6_valid && s6_scrub && (phase == 2'd1);
  assign scrub_done = scrub_busy && s6_scrub && (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_busy <= 1'b0;
      scrub_dirty <= 1'b0;
      scrub_bank <= 2'd0;
      scrub_timer <= 3'd0;
      scrub_cursor <= '0;
    end else begin
      if (phase == 2'd3) begin
        scrub_timer <= scrub_timer + 3'd1;
      end
      if (scrub_start) begin
        scrub_busy <= 1'b1;
        scrub_dirty <= 1'b0;
        scrub_bank <= scrub_bank + 2'd1;
      end else if (scrub_done) begin
        scrub_busy <= 1'b0;
      end else if (scrub_busy && (phase == 2'd2) && s6_valid && !s6_scrub && (s6_queue == scrub_queue)) begin
        scrub_dirty <= 1'b1;
      end
      if (scrub_done) begin
        scrub_cursor[s6_queue[1:0]] <= s6_queue[9:2] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_start) begin
      scrub_queue <= {scrub_cursor[scrub_bank], scrub_bank};
    end
  end

endmodule
