module slice_update_port #(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          phase,
  input  logic                                init_done,
  input  logic                                upd_valid,
  output logic                                upd_ready,
  input  logic [9:0]                          upd_queue,
  input  logic [10:0]                         upd_length,
  input  logic                                cfg_param_accept,
  output logic                                cfg_ready,
  input  logic [9:0]                          cfg_q_addr,
  input  logic [20:0]                         cfg_q_wdata,
  input  logic [3:0][63:0]                    state_rdata,
  input  logic [3:0][31:0]                    param_rdata,
  input  logic [NUM_GROUPS-1:0][9:0]          group_tail,
  input  logic [10:0]                         count_selected,
  input  logic                                due_ready,
  input  logic [9:0]                          due_head,
  output logic                                due_advance,
  input  logic                                pop_hit,
  input  logic [9:0]                          pop_queue,
  input  logic                                s4_pop,
  input  logic [9:0]                          s4_queue,
  input  logic                                s5_admit,
  input  logic [9:0]                          s5_queue,
  output logic                                engine_valid,
  output logic [9:0]                          engine_queue,
  output logic [$clog2(NUM_GROUPS)-1:0]       engine_group,
  output logic                                engine_append,
  output logic                                param_write_valid,
  output logic [31:0]                         param_write_data,
  output logic                                link_read_valid,
  output logic [9:0]                          link_target,
  output logic                                link_write_valid,
  output logic [63:0]                         link_word
);

  localparam int GW = $clog2(NUM_GROUPS);

  localparam logic [1:0] SOURCE_UPDATE = 2'd0;
  localparam logic [1:0] SOURCE_DUE = 2'd1;
  localparam logic [1:0] SOURCE_CONFIG = 2'd2;

  // update buffer and configuration parameter buffer
  logic        update_buffer_valid;
  logic [9:0]  update_buffer_queue;
  logic [10:0] update_buffer_length;
  logic        update_take;
  logic        update_release;
  logic        update_buffer_next;
  logic        param_buffer_valid;
  logic [9:0]  param_buffer_queue;
  logic [20:0] param_buffer_data;
  logic        param_buffer_done;
  logic        param_buffer_next;

  assign update_take = upd_valid && upd_ready;
  assign update_buffer_next = update_take || (update_buffer_valid && !update_release);
  assign param_buffer_next = cfg_param_accept || (param_buffer_valid && !param_buffer_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_buffer_valid <= 1'b0;
      upd_ready <= 1'b0;
      param_buffer_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      update_buffer_valid <= update_buffer_next;
      upd_ready <= init_done && !update_buffer_next;
      param_buffer_valid <= param_buffer_next;
      cfg_ready <= init_done && !param_buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (update_take) begin
      update_buffer_queue <= upd_queue;
      update_buffer_length <= upd_length;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_param_accept) begin
      param_buffer_queue <= cfg_q_addr[9:0];
      param_buffer_data <= cfg_q_wdata[20:0];
    end
  end

  // pending bits, one write per cycle
  logic [1023:0] pending;
  logic          pending_write;
  logic [9:0]    pending_queue;
  logic          pending_value;
  logic          update_done;

  for (genvar q = 0; q < 1024; q++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[q] <= 1'b0;
      end else if (pending_write && (pending_queue == 10'(q))) begin
        pending[q] <= pending_value;
      end
    end
  end

  // sets land at phase 1 and clears at phase 2, before the next commit reads
  // them. A clear two cycles after the verdict is never seen late, because an
  // update of the queue committed in the verdict's cycle is held back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= update_done || s5_admit;
    end
  end

  always_ff @(posedge clk) begin
    pending_queue <= update_done ? engine_queue : s5_queue;
    pending_value <= update_done;
  end

  // update engine: one parameter read-modify-write per frame
  logic [1:0]  engine_source;
  logic [1:0]  engine_last;
  logic [10:0] engine_length;
  logic [31:0] engine_param;
  logic        engine_select;
  logic [1:0]  engine_choice;
  logic        engine_commit;
  logic        engine_abort;
  logic        in_flight;
  logic        link_read_done;
  logic [9:0]  link_value;

  always_comb begin
    engine_select = 1'b0;
    engine_choice = SOURCE_UPDATE;
    if (init_done && !engine_valid && (phase == 2'd1)) begin
      case (engine_last)
        SOURCE_UPDATE: begin
          if (due_ready) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_DUE;
          end else if (param_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_CONFIG;
          end else if (update_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_UPDATE;
          end
        end
        SOURCE_DUE: begin
          if (param_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_CONFIG;
          end else if (update_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_UPDATE;
          end else if (due_ready) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_DUE;
          end
        end
        default: begin
          if (update_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_UPDATE;
          end else if (due_ready) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_DUE;
          end else if (param_buffer_valid) begin
            engine_select = 1'b1;
            engine_choice = SOURCE_CONFIG;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_last <= SOURCE_CONFIG;
    end else if (engine_select) begin
      engine_valid <= 1'b1;
    end else if (engine_commit && !engine_abort) begin
      engine_valid <= 1'b0;
      engine_last <= engine_source;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_select) begin
      engine_source <= engine_choice;
      engine_length <= update_buffer_length;
      if (engine_choice == SOURCE_UPDATE) begin
        engine_queue <= update_buffer_queue;
      end else if (engine_choice == SOURCE_DUE) begin
        engine_queue <= due_head;
      end else begin
        engine_queue <= param_buffer_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid && (phase == 2'd3)) begin
      engine_param <= param_rdata[engine_queue[1:0]];
    end
  end

  // An update of a queue in flight stays in the engine and commits in the next
  // frame instead. Its buffer is freed when it is chosen, so that the port can
  // take the next update in the same frame.
  assign update_release = engine_select && (engine_choice == SOURCE_UPDATE);
  assign engine_commit = engine_valid && (phase == 2'd0);
  assign engine_abort = (engine_source == SOURCE_UPDATE) && in_flight;
  assign engine_group = engine_param[14 +: GW];
  assign engine_append = engine_commit && !engine_abort && ((engine_source == SOURCE_DUE) || ((engine_source == SOURCE_UPDATE) && !pending[engine_queue]));
  assign update_done = engine_commit && !engine_abort && (engine_source == SOURCE_UPDATE);
  assign param_buffer_done = engine_commit && (engine_source == SOURCE_CONFIG);
  assign due_advance = engine_commit && (engine_source == SOURCE_DUE);

  // an update waits while its queue is popped and not yet judged
  assign in_flight = (pop_hit && (pop_queue == engine_queue)) || (s4_pop && (s4_queue == engine_queue));

  // parameter write and link read-modify-write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_write_valid <= 1'b0;
      link_read_valid <= 1'b0;
      link_read_done <= 1'b0;
      link_write_valid <= 1'b0;
    end else begin
      param_write_valid <= engine_commit && !engine_abort && (engine_source != SOURCE_DUE);
      link_read_valid <= engine_append && (count_selected != 11'd0);
      link_read_done <= link_read_valid;
      link_write_valid <= link_read_done;
    end
  end

  // the configuration buffer and engine registers hold until the write in the next cycle
  assign param_write_data = (engine_source == SOURCE_UPDATE) ? {engine_length, engine_param[20:0]} : {engine_param[31:21], param_buffer_data};

  always_ff @(posedge clk) begin
    if (engine_append) begin
      link_target <= group_tail[engine_group];
      link_value <= engine_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (link_read_done) begin
      link_word <= {link_value, state_rdata[link_target[1:0]][53:0]};
    end
  end

endmodule
