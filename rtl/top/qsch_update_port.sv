module qsch_update_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  phase,
  input  logic        push,
  input  logic [9:0]  push_queue,
  input  logic [10:0] push_length,
  output logic        full,
  input  logic        upd_ready_seen,
  output logic        upd_valid,
  output logic [9:0]  upd_queue,
  output logic [10:0] upd_length
);

  localparam int DEPTH = 8;
  localparam int BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][20:0] entries;
  logic [BITS:0]          write_pointer;
  logic [BITS:0]          read_pointer;
  logic                   empty;
  logic                   offered;
  logic                   taken;
  logic                   late_skip;

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[BITS-1:0] == read_pointer[BITS-1:0]) && (write_pointer[BITS] != read_pointer[BITS]);
  assign taken = offered && upd_ready_seen;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[BITS-1:0]] <= ~{push_queue, push_length};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // The outcome of an offer is seen one cycle late, because upd_ready is
  // registered on both sides. The entry stays offered in that cycle, which is
  // safe inside a frame since the slice takes at most one update per frame.
  // Offers therefore never run from phase 3 into phase 0, and phase 3 is left
  // out in every other frame so that each phase is still offered.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offered <= 1'b0;
      late_skip <= 1'b0;
    end else begin
      offered <= upd_valid;
      if (phase == 2'd3) begin
        late_skip <= !late_skip;
      end
    end
  end

  assign upd_valid = !empty && !((phase == 2'd0) && offered) && !((phase == 2'd3) && late_skip);
  // entries are held inverted, which saves an inverter per flop
  assign {upd_queue, upd_length} = ~entries[read_pointer[BITS-1:0]];

endmodule
