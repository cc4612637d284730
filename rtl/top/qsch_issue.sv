module qsch_issue (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              init_done,
  input  logic [15:0]       now,
  input  logic              counting,
  input  logic              hold_valid,
  input  logic              hold_write,
  input  logic [19:0]       hold_address,
  input  logic [31:0]       hold_data,
  output logic              hold_done,
  output logic [3:0]        slot,
  input  logic              pick_valid,
  input  logic [7:0]        pick_tenant,
  output logic              pull_issue,
  output logic [3:0]        pull_valid,
  output logic [7:0]        pull_tenant,
  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [15:0]       cfg_address,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        resp_valid_seen,
  input  logic [3:0]        resp_hit_seen,
  input  logic [3:0][9:0]   resp_queue_seen,
  input  logic [3:0][10:0]  resp_length_seen,
  input  logic [3:0][31:0]  cfg_rdata_seen,
  input  logic [3:0]        cfg_ready_seen,
  output logic [2:0]        meter_kind,
  output logic [7:0]        meter_tenant,
  output logic              charge_hit,
  output logic [10:0]       charge_length,
  input  logic [31:0]       tenant_read_data,
  input  logic              rate_write_done,
  input  logic              popped,
  output logic              fifo_write,
  output logic [45:0]       fifo_entry
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_PULL = 3'd1;
  localparam logic [2:0] KIND_SLICE_READ = 3'd2;
  localparam logic [2:0] KIND_LOCAL_READ = 3'd3;
  localparam logic [2:0] KIND_TENANT_READ = 3'd4;
  localparam logic [2:0] KIND_TENANT_WRITE = 3'd5;
  localparam logic [2:0] KIND_SLICE_WRITE = 3'd6;
  localparam int RESPONSE_DELAY = 10;
  localparam logic [2:0] RATE_WRITE_GAP = 3'd5;
  localparam logic [4:0] FIFO_DEPTH = 5'd16;

  logic [3:0][1:0]                 phase;
  logic [RESPONSE_DELAY:0][2:0]    line_kind;
  logic [RESPONSE_DELAY:0][7:0]    line_tenant;
  logic [4:0]                      reserved;
  logic                            credit_ok;
  logic [2:0]                      block_count;
  logic                            block;
  logic                            hold_issued;
  logic                            hold_pending;
  logic                            target_slice;
  logic                            target_tenant;
  logic [1:0]                      target_index;
  logic                            rate_write;
  logic                            local_write;
  logic                            cfg_slot_ok;
  logic                            cfg_take;
  logic                            cfg_read_take;
  logic                            pull_allowed;
  logic [2:0]                      issue_kind;
  logic [7:0]                      issue_tenant;
  logic [3:0]                      write_check_slot;
  logic [3:0]                      response_slot;
  logic [1:0]                      response_index;
  logic                            write_checked;
  logic                            write_taken;
  logic                            response_valid;
  logic                            response_hit;
  logic [9:0]                      response_queue;
  logic [10:0]                     response_length;
  logic [31:0]                     response_rdata;
  logic                            release_credit;
  logic [31:0]                     local_data;

  // copies of the slices' phase counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 4; s++) begin
        phase[s] <= 2'(4 - s);
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        phase[s] <= phase[s] + 2'd1;
      end
    end
  end

  // the slot decided now is the slice whose phase 0 comes next
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot[s] = phase[s] == 2'd3;
      write_check_slot[s] = phase[s] == 2'd1;
      response_slot[s] = phase[s] == 2'(RESPONSE_DELAY % 4);
    end
  end

  // configuration target
  always_comb begin
    target_slice = hold_address[19:18] == 2'b01;
    target_tenant = (hold_address[19:16] == 4'h1) && (hold_address[15:10] == 6'd0);
    target_index = hold_address[17:16];
    rate_write = target_tenant && hold_write && (hold_address[1:0] == 2'd0);
    local_write = hold_write && !target_slice && !rate_write;
    hold_pending = hold_valid && !hold_issued;
    credit_ok = reserved < FIFO_DEPTH;
    block = block_count != 3'd0;
    if (target_slice) begin
      cfg_slot_ok = slot[target_index];
    end else if (target_tenant) begin
      cfg_slot_ok = !block;
    end else begin
      cfg_slot_ok = 1'b1;
    end
    cfg_take = init_done && hold_pending && !local_write && cfg_slot_ok && (hold_write || credit_ok);
    cfg_read_take = cfg_take && !hold_write;
    pull_allowed = init_done && credit_ok && !block && !cfg_take;
    pull_issue = pull_allowed && pick_valid;
  end

  always_comb begin
    issue_kind = KIND_NONE;
    issue_tenant = pick_tenant;
    if (cfg_take) begin
      issue_tenant = hold_address[9:2];
      if (target_slice) begin
        issue_kind = hold_write ? KIND_SLICE_WRITE : KIND_SLICE_READ;
      end else if (target_tenant) begin
        issue_kind = hold_write ? KIND_TENANT_WRITE : KIND_TENANT_READ;
      end else begin
        issue_kind = KIND_LOCAL_READ;
      end
    end else if (pull_issue) begin
      issue_kind = KIND_PULL;
    end
  end

  // slice request registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pull_valid <= '0;
      cfg_valid <= '0;
    end else begin
      pull_valid <= slot & {4{pull_issue}};
      cfg_valid <= slot & {4{cfg_take && target_slice}};
    end
  end

  always_ff @(posedge clk) begin
    if (pull_issue) begin
      pull_tenant <= pick_tenant;
    end
    if (cfg_take && target_slice) begin
      cfg_write <= hold_write;
      cfg_address <= hold_address[15:0];
      cfg_wdata <= hold_data;
    end
  end

  // slot history up to the response
  // Odd stages of the tenant line hold it inverted, so each step is a plain
  // inverting connection between flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_kind <= '0;
    end else begin
      line_kind <= {line_kind[RESPONSE_DELAY-1:0], issue_kind};
    end
    line_tenant[0] <= issue_tenant;
    for (int k = 1; k <= RESPONSE_DELAY; k++) begin
      line_tenant[k] <= ~line_tenant[k-1];
    end
  end

  assign meter_kind = line_kind[RESPONSE_DELAY-1];
  assign meter_tenant = ~line_tenant[RESPONSE_DELAY-1];

  // A rate write reads the rate memory in its own slot and writes it five
  // cycles later, so the next five slots carry no pull or tenant access.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_count <= '0;
    end else if (cfg_take && rate_write) begin
      block_count <= RATE_WRITE_GAP;
    end else if (block) begin
      block_count <= block_count - 3'd1;
    end
  end

  // slice write outcome, seen one cycle after phase 0
  always_comb begin
    write_taken = 1'b0;
    for (int s = 0; s < 4; s++) begin
      write_taken = write_taken | (write_check_slot[s] && cfg_ready_seen[s]);
    end
    write_checked = line_kind[1] == KIND_SLICE_WRITE;
  end

  // response of the slot issued ten cycles ago
  always_comb begin
    response_valid = 1'b0;
    response_hit = 1'b0;
    response_queue = '0;
    response_length = '0;
    response_rdata = '0;
    response_index = '0;
    for (int s = 0; s < 4; s++) begin
      if (response_slot[s]) begin
        response_valid = resp_valid_seen[s];
        response_hit = resp_hit_seen[s];
        response_queue = resp_queue_seen[s];
        response_length = resp_length_seen[s];
        response_rdata = cfg_rdata_seen[s];
        response_index = 2'(s);
      end
    end
  end

  always_comb begin
    case (hold_address)
      20'h00000: local_data = 32'h51534348;
      20'h00001: local_data = {30'd0, counting, init_done};
      20'h00002: local_data = {16'd0, now};
      default: local_data = 32'd0;
    endcase
  end

  always_comb begin
    charge_hit = response_valid && response_hit;
    charge_length = response_length;
    fifo_write = 1'b0;
    fifo_entry = {2'b10, 4'd0, hold_data[7:0], 32'd0};
    case (line_kind[RESPONSE_DELAY])
      KIND_PULL: begin
        fifo_write = charge_hit;
        fifo_entry = {2'b01, response_index, response_queue, line_tenant[RESPONSE_DELAY], 13'd0, response_length};
      end
      KIND_SLICE_READ: begin
        fifo_write = 1'b1;
        fifo_entry[31:0] = response_rdata;
      end
      KIND_LOCAL_READ: begin
        fifo_write = 1'b1;
        fifo_entry[31:0] = local_data;
      end
      KIND_TENANT_READ: begin
        fifo_write = 1'b1;
        fifo_entry[31:0] = tenant_read_data;
      end
      default: begin
        fifo_write = 1'b0;
      end
    endcase
    release_credit = (line_kind[RESPONSE_DELAY] == KIND_PULL) && !charge_hit;
  end

  // configuration completion
  always_comb begin
    hold_done = 1'b0;
    if (hold_pending && local_write) begin
      hold_done = 1'b1;
    end
    if (write_checked && write_taken) begin
      hold_done = 1'b1;
    end
    if (rate_write_done) begin
      hold_done = 1'b1;
    end
    if (line_kind[RESPONSE_DELAY] == KIND_SLICE_READ || line_kind[RESPONSE_DELAY] == KIND_LOCAL_READ || line_kind[RESPONSE_DELAY] == KIND_TENANT_READ) begin
      hold_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_issued <= 1'b0;
    end else if (cfg_take) begin
      hold_issued <= 1'b1;
    end else if (hold_done || (write_checked && !write_taken)) begin
      hold_issued <= 1'b0;
    end
  end

  // Every pull and read holds a dispatch entry from issue until the entry
  // leaves the queue, so a stalled dispatch port never loses a response.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(pull_issue || cfg_read_take) - 5'(popped) - 5'(release_credit);
    end
  end

endmodule
