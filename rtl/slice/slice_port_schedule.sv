module slice_port_schedule (
  input  logic [1:0]       phase,
  input  logic             init_busy,
  input  logic [7:0]       init_index,
  input  logic [15:0]      now_q,
  input  logic             pop_hit,
  input  logic [9:0]       pop_queue,
  input  logic             read_issue,
  input  logic             read_memory,
  input  logic             read_state,
  input  logic [9:0]       read_queue,
  input  logic [1:0]       link_read_valid,
  input  logic [1:0]       link_write_valid,
  input  logic [1:0][9:0]  link_target,
  input  logic [1:0][63:0] link_word,
  input  logic [1:0]       param_write_valid,
  input  logic [1:0][31:0] param_write_data,
  input  logic [1:0]       lane_valid,
  input  logic [1:0][9:0]  lane_queue,
  input  logic             s6_valid,
  input  logic             s6_scrub,
  input  logic [9:0]       s6_queue,
  input  logic [63:0]      s6_word,
  input  logic             scrub_start,
  input  logic             scrub_write,
  input  logic [1:0]       scrub_bank,
  input  logic [3:0][7:0]  scrub_cursor,
  input  logic             due_read,
  input  logic [9:0]       due_head,
  output logic [3:0]       state_enable,
  output logic [3:0]       state_write,
  output logic [3:0][7:0]  state_address,
  output logic [3:0][63:0] state_wdata,
  output logic [3:0]       param_enable,
  output logic [3:0]       param_write,
  output logic [3:0][7:0]  param_address,
  output logic [3:0][31:0] param_wdata
);

  // macro port schedule
  // The two update lanes never use one bank in the same phase, so each bank
  // takes its write data from the lane that addresses it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      state_enable[b] = 1'b0;
      state_write[b] = 1'b0;
      state_address[b] = 8'd0;
      param_enable[b] = 1'b0;
      param_write[b] = 1'b0;
      param_address[b] = 8'd0;
      if (init_busy) begin
        state_wdata[b] = {10'd0, now_q, 38'd0};
      end else if ((phase == 2'd3) && link_write_valid[1] && (link_target[1][1:0] == 2'(b))) begin
        state_wdata[b] = link_word[1];
      end else if (phase == 2'd3) begin
        state_wdata[b] = link_word[0];
      end else begin
        state_wdata[b] = s6_word;
      end
      if (init_busy) begin
        param_wdata[b] = 32'd0;
      end else if (param_write_valid[1] && (lane_queue[1][1:0] == 2'(b))) begin
        param_wdata[b] = param_write_data[1];
      end else begin
        param_wdata[b] = param_write_data[0];
      end
      if (init_busy) begin
        state_enable[b] = 1'b1;
        state_write[b] = 1'b1;
        state_address[b] = init_index;
        param_enable[b] = 1'b1;
        param_write[b] = 1'b1;
        param_address[b] = init_index;
      end else begin
        case (phase)
          2'd0: begin
            if (pop_hit && (pop_queue[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_address[b] = pop_queue[9:2];
              param_enable[b] = 1'b1;
              param_address[b] = pop_queue[9:2];
            end else if (read_issue && read_memory && (read_queue[1:0] == 2'(b))) begin
              state_enable[b] = read_state;
              state_address[b] = read_queue[9:2];
              param_enable[b] = !read_state;
              param_address[b] = read_queue[9:2];
            end
          end
          2'd1: begin
            for (int l = 0; l < 2; l++) begin
              if (link_read_valid[l] && (link_target[l][1:0] == 2'(b))) begin
                state_enable[b] = 1'b1;
                state_address[b] = link_target[l][9:2];
              end
              if (param_write_valid[l] && (lane_queue[l][1:0] == 2'(b))) begin
                param_enable[b] = 1'b1;
                param_write[b] = 1'b1;
                param_address[b] = lane_queue[l][9:2];
              end
            end
            if (scrub_write && (s6_queue[1:0] == 2'(b)) && !state_enable[b]) begin
              state_enable[b] = 1'b1;
              state_write[b] = 1'b1;
              state_address[b] = s6_queue[9:2];
            end
            if (due_read && (due_head[1:0] == 2'(b)) && !state_enable[b]) begin
              state_enable[b] = 1'b1;
              state_address[b] = due_head[9:2];
            end
          end
          2'd2: begin
            if (s6_valid && !s6_scrub && (s6_queue[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_write[b] = 1'b1;
              state_address[b] = s6_queue[9:2];
            end else if (due_read && (due_head[1:0] == 2'(b))) begin
              state_enable[b] = 1'b1;
              state_address[b] = due_head[9:2];
            end
            for (int l = 0; l < 2; l++) begin
              if (lane_valid[l] && (lane_queue[l][1:0] == 2'(b))) begin
                param_enable[b] = 1'b1;
                param_address[b] = lane_queue[l][9:2];
              end
            end
          end
          default: begin
            for (int l = 0; l < 2; l++) begin
              if (link_write_valid[l] && (link_target[l][1:0] == 2'(b))) begin
                state_enable[b] = 1'b1;
                state_write[b] = 1'b1;
                state_address[b] = link_target[l][9:2];
              end
            end
            if (scrub_start && (scrub_bank == 2'(b)) && !state_enable[b]) begin
              state_enable[b] = 1'b1;
              state_address[b] = scrub_cursor[b];
            end
            if (scrub_start && (scrub_bank == 2'(b))) begin
              param_enable[b] = 1'b1;
              param_address[b] = scrub_cursor[b];
            end
          end
        endcase
      end
    end
  end

endmodule
