module slice_scrub (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      phase,
  input  logic            init_done,
  input  logic            link_read_valid,
  input  logic            link_write_valid,
  input  logic [9:0]      link_target,
  input  logic            s6_valid,
  input  logic            s6_scrub,
  input  logic [9:0]      s6_queue,
  output logic            scrub_start,
  output logic            scrub_write,
  output logic            scrub_dirty,
  output logic [1:0]      scrub_bank,
  output logic [3:0][7:0] scrub_cursor
);

  // scrub, one cursor per bank
  logic [2:0] scrub_timer;
  logic       scrub_busy;
  logic [9:0] scrub_queue;
  logic       scrub_written;

  assign scrub_start = init_done && (phase == 2'd3) && !scrub_busy && (scrub_timer == 3'd7) && !(link_write_valid && (link_target[1:0] == scrub_bank));

  // scrub bookkeeping: drop the write when another step wrote the word meanwhile
  assign scrub_write = s6_valid && s6_scrub && (phase == 2'd1) && !(link_read_valid && (link_target[1:0] == s6_queue[1:0]));
  assign scrub_written = scrub_write;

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
      end else if (scrub_busy && s6_scrub && (phase == 2'd1)) begin
        scrub_busy <= 1'b0;
      end else if (scrub_busy && (phase == 2'd2) && s6_valid && !s6_scrub && (s6_queue == scrub_queue)) begin
        scrub_dirty <= 1'b1;
      end else if (scrub_busy && (phase == 2'd3) && link_write_valid && (link_target == scrub_queue)) begin
        scrub_dirty <= 1'b1;
      end
      if (scrub_written) begin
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
