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

  typedef enum logic [1:0] {
    IDLE,
    OFFER,
    CHECK,
    RETRY
  } offer_state_t;

  logic [3:0][20:0] entries;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             empty;
  logic             taken;
  logic             more;
  offer_state_t     state;

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[1:0] == read_pointer[1:0]) && (write_pointer[2] != read_pointer[2]);
  assign taken = (state == CHECK) && upd_ready_seen;
  assign more = (write_pointer - read_pointer) > 3'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[1:0]] <= ~{push_queue, push_length};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // An offer lasts one cycle and its outcome is seen in the next, because
  // upd_ready is registered on both sides. A refused offer is repeated three
  // cycles later so that successive offers meet every phase of the frame.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!empty) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          state <= CHECK;
        end
        CHECK: begin
          if (!upd_ready_seen) begin
            state <= RETRY;
          end else if (more) begin
            state <= OFFER;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= OFFER;
        end
      endcase
    end
  end

  assign upd_valid = state == OFFER;
  // entries are held inverted, which saves an inverter per flop
  assign {upd_queue, upd_length} = ~entries[read_pointer[1:0]];

endmodule
