module slice_timer_wheel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic             init_done,
  input  logic [15:0]      now_q,
  input  logic [3:0][63:0] state_rdata,
  input  logic             s5_pop,
  input  logic             s5_admit,
  input  logic [9:0]       s5_queue,
  input  logic [15:0]      s5_stamp,
  input  logic [10:0]      s5_byte_wait,
  input  logic [10:0]      s5_operation_wait,
  input  logic             s6_valid,
  input  logic             s6_scrub,
  input  logic [9:0]       s6_queue,
  input  logic             due_advance,
  input  logic [1:0]       link_read_valid,
  input  logic [1:0][9:0]  link_target,
  input  logic             scrub_write,
  output logic             park,
  output logic [9:0]       park_link,
  output logic             due_ready,
  output logic [9:0]       due_head,
  output logic             due_wanted,
  output logic             due_read
);

  // due list of parked queues
  logic       due_valid;
  logic       due_next_valid;
  logic [9:0] due_next;
  logic       due_reading;

  assign due_ready = due_valid && due_next_valid;

  // timer wheel of 64 slots of 32 ticks, lists chained through the link field
  logic [63:0]      wheel_valid;
  logic [63:0][9:0] wheel_head;
  logic [5:0]       wheel_pointer;
  logic [5:0]       wheel_next;
  logic [10:0]      park_wait;
  logic [5:0]       park_tick;
  logic [5:0]       park_slot;
  logic             wheel_take;

  assign park = s5_pop && !s5_admit;
  assign park_wait = (s5_byte_wait > s5_operation_wait) ? s5_byte_wait : s5_operation_wait;
  assign park_tick = 6'((s5_stamp[10:0] + park_wait) >> 5);
  assign park_slot = park_tick + 6'd1;
  assign park_link = wheel_valid[park_slot] ? wheel_head[park_slot] : s5_queue;
  assign wheel_next = wheel_pointer + 6'd1;
  assign wheel_take = init_done && (wheel_pointer != now_q[10:5]) && !due_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wheel_valid <= '0;
      wheel_pointer <= 6'd0;
    end else begin
      if (!init_done) begin
        wheel_pointer <= now_q[10:5];
      end else if (wheel_take) begin
        wheel_pointer <= wheel_next;
        wheel_valid[wheel_next] <= 1'b0;
      end
      if (park) begin
        wheel_valid[park_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      wheel_head[park_slot] <= s5_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_valid <= 1'b0;
      due_next_valid <= 1'b0;
      due_reading <= 1'b0;
    end else begin
      if (wheel_take) begin
        due_valid <= wheel_valid[wheel_next];
      end else if (due_advance && (due_next == due_head)) begin
        due_valid <= 1'b0;
      end
      if (due_advance) begin
        due_next_valid <= 1'b0;
      end else if (due_reading) begin
        due_next_valid <= 1'b1;
      end
      due_reading <= due_read;
    end
  end

  always_ff @(posedge clk) begin
    if (wheel_take) begin
      due_head <= wheel_head[wheel_next];
    end else if (due_advance) begin
      due_head <= due_next;
    end
  end

  // a list ends at a queue linked to itself
  always_ff @(posedge clk) begin
    if (due_reading) begin
      due_next <= state_rdata[due_head[1:0]][63:54];
    end
  end

  // the due list reads its next link in phase 1 or 2 when its bank is free
  // A bank that every pull writes in phase 2 can stay busy, so the update
  // lanes keep their link reads off the due head's bank at the commit while
  // a read is wanted, and phase 1 is then free unless the scrub writes there.
  logic due_phase1_free;
  logic due_phase2_free;

  assign due_wanted = init_done && due_valid && !due_next_valid && !due_reading;
  assign due_phase1_free = !(link_read_valid[0] && (link_target[0][1:0] == due_head[1:0])) && !(link_read_valid[1] && (link_target[1][1:0] == due_head[1:0])) && !(scrub_write && (s6_queue[1:0] == due_head[1:0]));
  assign due_phase2_free = !(s6_valid && !s6_scrub && (s6_queue[1:0] == due_head[1:0]));
  assign due_read = due_wanted && (((phase == 2'd1) && due_phase1_free) || ((phase == 2'd2) && due_phase2_free));

endmodule
