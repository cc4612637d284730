module qsch_ingress (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              ready_reset_n,
  input  logic              scan_en,
  input  logic              init_done,
  input  logic              ingress_valid,
  output logic              ingress_ready,
  input  logic [63:0]       ingress_data,
  input  logic [3:0]        upd_ready_seen,
  output logic [3:0]        upd_valid,
  output logic [3:0][9:0]   upd_queue,
  output logic [3:0][10:0]  upd_length,
  output logic              hold_valid,
  output logic              hold_write,
  output logic [19:0]       hold_address,
  output logic [31:0]       hold_data,
  input  logic              hold_done
);

  localparam logic [3:0] OPCODE_UPDATE = 4'h1;
  localparam logic [3:0] OPCODE_WRITE = 4'h2;
  localparam logic [3:0] OPCODE_READ = 4'h3;

  logic             beat_valid;
  logic [55:0]      beat;
  logic             beat_keep;
  logic [3:0][53:0] entries;
  logic [3:0]       entry_clock;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             head_valid;
  logic [53:0]      head;
  logic             head_update;
  logic [1:0]       head_slice;
  logic [3:0]       update_full;
  logic             push;
  logic             pop;
  logic             hold_load;
  logic             hold_clock;

  // port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ingress_valid && ingress_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_ready) begin
      beat <= {ingress_data[63:60], ingress_data[51:32], ingress_data[31:0]};
    end
  end

  // unknown opcodes are dropped here
  assign beat_keep = (beat[55:52] == OPCODE_UPDATE) || (beat[55:52] == OPCODE_WRITE) || (beat[55:52] == OPCODE_READ);
  assign push = beat_valid && beat_keep;

  // skid buffer
  for (genvar i = 0; i < 4; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [53:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= ~{beat[54:52] == 3'b001, beat[54:52] == 3'b010, beat[51:0]};
    end

    // held inverted, which saves an inverter per flop
    assign entries[i] = ~stored;
  end

  assign head_valid = count != 3'd0;
  assign head = entries[read_pointer[1:0]];
  assign head_update = head[53];
  assign head_slice = head[43:42];

  always_comb begin
    if (head_update) begin
      pop = head_valid && !update_full[head_slice];
    end else begin
      pop = head_valid && !hold_valid;
    end
    hold_load = head_valid && !head_update && !hold_valid;
    count_next = count + 3'(push) - 3'(pop);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  // Ready is cleared by the synchronized reset one edge before the rest, so
  // no beat is taken by logic in reset. Two free entries cover the beat in
  // the port register and one more taken before ready falls.
  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= init_done && (count_next <= 3'd2);
    end
  end

  // update ports
  for (genvar s = 0; s < 4; s++) begin : g_update
    qsch_update_port u_port (
      .clk            (clk),
      .reset_n        (reset_n),
      .push           (pop && head_update && head_slice == 2'(s)),
      .push_queue     (head[41:32]),
      .push_length    (head[10:0]),
      .full           (update_full[s]),
      .upd_ready_seen (upd_ready_seen[s]),
      .upd_valid      (upd_valid[s]),
      .upd_queue      (upd_queue[s]),
      .upd_length     (upd_length[s])
    );
  end

  // configuration holding register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_done) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= head[52];
    hold_address <= head[51:32];
    hold_data <= head[31:0];
  end

endmodule
