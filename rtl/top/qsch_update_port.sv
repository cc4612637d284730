module qsch_update_port (
  input  logic        clk,
  input  logic        reset_n,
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
  // registered on both sides, so the entry taken is offered once more. The
  // slice's upd_ready is low in the cycle after every take, which refuses it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offered <= 1'b0;
    end else begin
      offered <= upd_valid;
    end
  end

  assign upd_valid = !empty;
  // entries are held inverted, which saves an inverter per flop
  assign {upd_queue, upd_length} = ~entries[read_pointer[BITS-1:0]];

endmodule
