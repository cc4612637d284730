module qsch_meter (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [15:0]         now,
  output logic                init_done,
  input  logic [2:0]          read_kind,
  input  logic [7:0]          read_tenant,
  input  logic                charge_hit,
  input  logic [10:0]         charge_length,
  input  logic [255:0]        work_any,
  input  logic [255:0]        pending,
  output logic                pending_clear,
  output logic [7:0]          pending_clear_tenant,
  input  logic [1:0]          config_offset,
  input  logic [31:0]         config_data,
  output logic [31:0]         tenant_read_data,
  output logic                rate_write_done,
  output logic [255:0]        in_profile,
  output logic [255:0]        positive_deficit,
  output logic [3:0]          state_read_enable,
  output logic [3:0][6:0]     state_read_address,
  input  logic [3:0][63:0]    state_read_data,
  output logic [3:0]          state_write_enable,
  output logic [6:0]          state_write_address,
  output logic [3:0][63:0]    state_write_data,
  output logic                rate_enable,
  output logic                rate_write,
  output logic [7:0]          rate_address,
  output logic [31:0]         rate_write_data,
  input  logic [31:0]         rate_read_data
);

  localparam logic [2:0] KIND_PULL = 3'd1;
  localparam logic [2:0] KIND_TENANT_READ = 3'd4;
  localparam logic [2:0] KIND_TENANT_WRITE = 3'd5;
  localparam logic [17:0] QUANTUM_MIN = 18'd32752;
  localparam logic signed [21:0] BYTE_DEPTH = 22'sd262144;
  localparam logic signed [13:0] OPS_DEPTH = 14'sd1024;

  // initialization
  logic [8:0] init_count;
  logic       init_writing;

  assign init_writing = !init_count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      init_done <= init_count == 9'd259;
    end
  end

  // wrap counts: bit 0 follows the top bit of the elapsed time seen by the
  // sweep, bits 7 to 1 count the stamp's wraps and saturate at 127
  logic [255:0][7:0] wrap_ring;
  logic [255:0]      wrap_stale;
  logic [255:0]      wrap_stale_set;
  logic [7:0]        wrap_read_position;
  logic [7:0]        wrap_clear_position;
  logic [7:0]        wrap_next;
  logic [7:0]        wrap_write;

  // stage registers
  logic              read_valid;
  logic [2:0]        a_kind;
  logic [7:0]        a_tenant;
  logic [7:0]        a_wrap;
  logic              a_charge;
  logic              a_write;
  logic              a_change;
  logic [63:0]       a_word;
  logic [11:0]       a_elapsed_low;
  logic [18:0]       a_elapsed;
  logic [4:0]        a_forward;
  logic              a_consume;
  logic              b_change;
  logic              b_charge;
  logic              b_write;
  logic [7:0]        b_tenant;
  logic [18:0]       b_elapsed;
  logic [19:0]       b_bytes;
  logic [11:0]       b_ops;
  logic [19:0]       b_deficit;
  logic [11:0]       b_stamp;
  logic [13:0]       b_rates;
  logic [17:0]       b_quantum;
  logic [10:0]       b_length;
  logic              b_consume;
  logic              b_idle;
  logic [4:0]        b_forward;
  logic              c_change;
  logic              c_charge;
  logic              c_write;
  logic [7:0]        c_tenant;
  logic [19:0]       c_bytes;
  logic [11:0]       c_ops;
  logic [19:0]       c_deficit;
  logic [11:0]       c_stamp;
  logic [13:0]       c_rates;
  logic [17:0]       c_quantum;
  logic [10:0]       c_length;
  logic              c_consume;
  logic              c_idle;
  logic [4:0]        c_forward;
  logic [20:0]       c_byte_refill;
  logic [12:0]       c_ops_refill;
  logic              d_change;
  logic              d_consume;
  logic              d_write;
  logic [7:0]        d_tenant;
  logic [19:0]       d_bytes;
  logic [11:0]       d_ops;
  logic [19:0]       d_deficit;
  logic [11:0]       d_stamp;
  logic [13:0]       d_rates;
  logic [4:0]        d_forward;
  logic [14:0]       d_byte_charge;
  logic [4:0]        d_ops_charge;
  logic signed [21:0] d_byte_gain;
  logic signed [21:0] d_byte_room;
  logic signed [21:0] d_byte_full;
  logic signed [13:0] d_ops_gain;
  logic signed [13:0] d_ops_room;
  logic signed [13:0] d_ops_full;
  logic signed [21:0] d_deficit_add;
  logic              d_deficit_zero;
  logic [10:0]       d_length;
  logic              e_change;
  logic              e_write;
  logic [7:0]        e_tenant;
  logic [63:0]       e_word;
  logic [13:0]       e_rates;
  logic [3:0][63:0]  history;
  logic              history_change;
  logic [7:0]        history_tenant;

  // read stage
  assign read_valid = (read_kind == KIND_PULL) || (read_kind == KIND_TENANT_READ) || (read_kind == KIND_TENANT_WRITE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_kind <= '0;
    end else begin
      a_kind <= read_valid ? read_kind : 3'd0;
    end
    a_tenant <= read_tenant;
    a_wrap <= wrap_stale[wrap_read_position] ? 8'd0 : wrap_ring[wrap_read_position] ^ {8{wrap_read_position[0]}};
  end

  // stage a: words arrive
  logic [11:0] a_now;
  logic [31:0] a_rate_word;
  logic        a_pending;

  always_comb begin
    a_word = a_tenant[7] ? state_read_data[2] : state_read_data[0];
    a_rate_word = rate_read_data;
    a_now = now[11:0];
    a_charge = (a_kind == KIND_PULL) && charge_hit;
    a_write = a_kind == KIND_TENANT_WRITE;
    a_change = a_charge || a_write;
    a_pending = pending[a_tenant];
    a_forward[0] = b_change && (b_tenant == a_tenant);
    a_forward[1] = c_change && (c_tenant == a_tenant);
    a_forward[2] = d_change && (d_tenant == a_tenant);
    a_forward[3] = e_change && (e_tenant == a_tenant);
    a_forward[4] = history_change && (history_tenant == a_tenant);
    a_consume = a_charge && a_pending && !(b_consume && b_tenant == a_tenant) && !(c_consume && c_tenant == a_tenant) && !(d_consume && d_tenant == a_tenant);
    a_elapsed_low = a_now - a_word[43:32];
    if (a_forward != '0) begin
      a_elapsed = '0;
    end else if (a_wrap == 8'hff) begin
      a_elapsed = 19'h7ffff;
    end else begin
      a_elapsed = {a_wrap[7:1] + {6'd0, a_wrap[0] && !a_elapsed_low[11]}, a_elapsed_low};
    end
  end

  // The pending quantum is cleared only when its charge sets the deficit
  // flag, so the tenant stays eligible in between and no round starts early.
  // Charges behind it in the pipeline see it as already taken.
  assign pending_clear = d_consume;
  assign pending_clear_tenant = d_tenant;

  // tenant table reads
  always_comb begin
    case (config_offset)
      2'd0: tenant_read_data = a_rate_word;
      2'd1: tenant_read_data = a_word[31:0];
      2'd2: tenant_read_data = a_word[63:32];
      default: tenant_read_data = {29'd0, a_pending, positive_deficit[a_tenant], in_profile[a_tenant]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_change <= 1'b0;
    end else begin
      b_change <= a_change;
    end
    b_charge <= a_charge;
    b_write <= a_write;
    b_tenant <= a_tenant;
    b_elapsed <= a_elapsed;
    b_bytes <= a_word[19:0];
    b_ops <= a_word[31:20];
    b_deficit <= a_word[63:44];
    b_stamp <= a_now;
    b_rates <= a_rate_word[13:0];
    b_quantum <= a_rate_word[31:14];
    b_length <= charge_length;
    b_consume <= a_consume;
    b_idle <= !work_any[a_tenant];
    b_forward <= a_forward;
  end

  // stage b and c: refill amounts
  logic [20:0] byte_refill;
  logic [12:0] ops_refill;

  qsch_refill #(.WIDTH(20)) u_byte_refill (
    .clk     (clk),
    .elapsed (b_elapsed),
    .code    (b_rates[13:7]),
    .amount  (byte_refill)
  );

  qsch_refill #(.WIDTH(12)) u_ops_refill (
    .clk     (clk),
    .elapsed (b_elapsed),
    .code    (b_rates[6:0]),
    .amount  (ops_refill)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_change <= 1'b0;
    end else begin
      c_change <= b_change;
    end
    c_charge <= b_charge;
    c_write <= b_write;
    c_tenant <= b_tenant;
    c_bytes <= b_bytes;
    c_ops <= b_ops;
    c_deficit <= b_deficit;
    c_stamp <= b_stamp;
    c_rates <= b_rates;
    c_quantum <= b_quantum;
    c_length <= b_length;
    c_consume <= b_consume;
    c_idle <= b_idle;
    c_forward <= b_forward;
  end

  assign c_byte_refill = byte_refill;
  assign c_ops_refill = ops_refill;

  // stage c: terms that do not depend on the word
  logic [14:0] c_byte_charge;
  logic [4:0]  c_ops_charge;

  always_comb begin
    c_byte_charge = c_charge ? {c_length, 4'd0} : 15'd0;
    c_ops_charge = c_charge ? 5'd16 : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_change <= 1'b0;
      d_consume <= 1'b0;
    end else begin
      d_change <= c_change;
      d_consume <= c_consume;
    end
    d_write <= c_write;
    d_tenant <= c_tenant;
    d_bytes <= c_bytes;
    d_ops <= c_ops;
    d_deficit <= c_deficit;
    d_stamp <= c_stamp;
    d_rates <= c_rates;
    d_forward <= c_forward;
    d_length <= c_length;
    d_byte_charge <= c_byte_charge;
    d_ops_charge <= c_ops_charge;
    d_byte_gain <= $signed({1'b0, c_byte_refill}) - $signed({7'd0, c_byte_charge});
    d_byte_room <= BYTE_DEPTH - $signed({1'b0, c_byte_refill});
    d_byte_full <= BYTE_DEPTH - $signed({7'd0, c_byte_charge});
    d_ops_gain <= $signed({1'b0, c_ops_refill}) - $signed({9'd0, c_ops_charge});
    d_ops_room <= OPS_DEPTH - $signed({1'b0, c_ops_refill});
    d_ops_full <= OPS_DEPTH - $signed({9'd0, c_ops_charge});
    d_deficit_zero <= c_charge && c_idle;
    if (c_write) begin
      d_deficit_add <= '0;
    end else if (c_consume) begin
      d_deficit_add <= $signed({4'd0, c_quantum}) - $signed({11'd0, c_length});
    end else begin
      d_deficit_add <= -$signed({11'd0, c_length});
    end
  end

  // stage d: the one-cycle loop through the forwarded word
  logic [63:0]        d_base;
  logic signed [21:0] byte_old;
  logic signed [21:0] byte_sum;
  logic signed [21:0] byte_less;
  logic signed [21:0] byte_value;
  logic signed [19:0] byte_new;
  logic signed [13:0] ops_old;
  logic signed [13:0] ops_sum;
  logic signed [13:0] ops_less;
  logic signed [13:0] ops_value;
  logic signed [11:0] ops_new;
  logic signed [21:0] deficit_sum;
  logic signed [19:0] deficit_new;
  logic [11:0]        stamp_new;
  logic [13:0]        flag_rates;
  logic               profile_new;

  always_comb begin
    if (d_forward[0]) begin
      d_base = e_word;
    end else if (d_forward[1]) begin
      d_base = ~history[0];
    end else if (d_forward[2]) begin
      d_base = history[1];
    end else if (d_forward[3]) begin
      d_base = ~history[2];
    end else if (d_forward[4]) begin
      d_base = history[3];
    end else begin
      d_base = {d_deficit, d_stamp, d_ops, d_bytes};
    end
    stamp_new = d_base[43:32];

    byte_old = 22'($signed(d_base[19:0]));
    byte_sum = byte_old + d_byte_gain;
    byte_less = byte_old - $signed({7'd0, d_byte_charge});
    if (byte_old > BYTE_DEPTH) begin
      byte_value = byte_less;
    end else if (byte_old > d_byte_room) begin
      byte_value = d_byte_full;
    end else begin
      byte_value = byte_sum;
    end
    if (d_rates[13:7] == 7'd0) begin
      byte_new = byte_old[19:0];
    end else if (byte_value < -22'sd524288) begin
      byte_new = 20'sh80000;
    end else begin
      byte_new = byte_value[19:0];
    end

    ops_old = 14'($signed(d_base[31:20]));
    ops_sum = ops_old + d_ops_gain;
    ops_less = ops_old - $signed({9'd0, d_ops_charge});
    if (ops_old > OPS_DEPTH) begin
      ops_value = ops_less;
    end else if (ops_old > d_ops_room) begin
      ops_value = d_ops_full;
    end else begin
      ops_value = ops_sum;
    end
    if (d_rates[6:0] == 7'd0) begin
      ops_new = ops_old[11:0];
    end else if (ops_value < -14'sd2048) begin
      ops_new = 12'sh800;
    end else begin
      ops_new = ops_value[11:0];
    end

    deficit_sum = 22'($signed(d_base[63:44])) + d_deficit_add;
    if (d_deficit_zero) begin
      deficit_new = -$signed({9'd0, d_length});
    end else if (deficit_sum > 22'sd524287) begin
      deficit_new = 20'sh7ffff;
    end else if (deficit_sum < -22'sd524288) begin
      deficit_new = 20'sh80000;
    end else begin
      deficit_new = deficit_sum[19:0];
    end

    flag_rates = d_write ? config_data[13:0] : d_rates;
    profile_new = ((flag_rates[13:7] == 7'd0) || (byte_new > 20'sd0)) && ((flag_rates[6:0] == 7'd0) || (ops_new > 12'sd0));
  end

  // history entries 0 and 2 hold the word inverted, so each step is a plain
  // inverting connection between flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e_change <= 1'b0;
      history_change <= 1'b0;
    end else begin
      e_change <= d_change;
      history_change <= e_change;
    end
    e_write <= d_write && d_change;
    e_tenant <= d_tenant;
    e_rates <= d_rates;
    e_word <= {deficit_new, stamp_new, ops_new, byte_new};
    history[0] <= ~e_word;
    history[1] <= ~history[0];
    history[2] <= ~history[1];
    history[3] <= ~history[2];
    history_tenant <= e_tenant;
  end

  // stage e: write both macros of the pair
  logic [17:0] quantum_new;

  assign quantum_new = (config_data[31:14] < QUANTUM_MIN) ? QUANTUM_MIN : config_data[31:14];

  always_comb begin
    state_write_enable = '0;
    state_write_address = e_tenant[6:0];
    state_write_data[0] = e_word;
    state_write_data[1] = {6'd0, e_write ? config_data[13:0] : e_rates, e_word[43:0]};
    state_write_data[2] = state_write_data[0];
    state_write_data[3] = state_write_data[1];
    if (init_writing) begin
      state_write_enable = {4{!init_count[7]}};
      state_write_address = init_count[6:0];
      state_write_data = '0;
    end else if (e_change) begin
      state_write_enable = e_tenant[7] ? 4'b1100 : 4'b0011;
    end
  end

  assign rate_write_done = e_write;

  // rate memory: initialization, the rate write, or a read
  always_comb begin
    rate_enable = init_writing || e_write || read_valid;
    rate_write = init_writing || e_write;
    if (init_writing) begin
      rate_address = init_count[7:0];
      rate_write_data = {QUANTUM_MIN, 14'd0};
    end else if (e_write) begin
      rate_address = e_tenant;
      rate_write_data = {quantum_new, config_data[13:0]};
    end else begin
      rate_address = read_tenant;
      rate_write_data = {quantum_new, config_data[13:0]};
    end
  end

  // sweep over the second macros
  logic [7:0]  sweep_tenant;
  logic        s1_valid;
  logic [7:0]  s1_tenant;
  logic [7:0]  s1_wrap;
  logic        s1_dirty;
  logic [63:0] s1_word;
  logic [11:0] s1_elapsed_low;
  logic [18:0] s1_elapsed;
  logic        s1_wrap_write;
  logic        s2_valid;
  logic [7:0]  s2_tenant;
  logic        s2_dirty;
  logic [18:0] s2_elapsed;
  logic [19:0] s2_bytes;
  logic [11:0] s2_ops;
  logic [13:0] s2_rates;
  logic        s3_valid;
  logic [7:0]  s3_tenant;
  logic        s3_dirty;
  logic [19:0] s3_bytes;
  logic [11:0] s3_ops;
  logic [13:0] s3_rates;
  logic [20:0] sweep_byte_refill;
  logic [12:0] sweep_ops_refill;
  logic        s3_dropped;
  logic        sweep_profile;
  logic signed [21:0] sweep_byte_sum;
  logic signed [13:0] sweep_ops_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_tenant <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      sweep_tenant <= sweep_tenant + 8'd1;
      s1_valid <= init_done;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // A sweep result is dropped when a charge of its tenant changed the word
  // after the sweep read it, since the sweep's view is then stale.
  always_ff @(posedge clk) begin
    s1_tenant <= sweep_tenant;
    s1_wrap <= wrap_stale[0] ? 8'd0 : wrap_ring[0];
    s1_dirty <= (d_change && d_tenant == sweep_tenant) || (e_change && e_tenant == sweep_tenant);
    s2_tenant <= s1_tenant;
    s2_dirty <= s1_dirty || (d_change && d_tenant == s1_tenant);
    s2_elapsed <= s1_elapsed;
    s2_bytes <= s1_word[19:0];
    s2_ops <= s1_word[31:20];
    s2_rates <= s1_word[57:44];
    s3_tenant <= s2_tenant;
    s3_dirty <= s2_dirty || (d_change && d_tenant == s2_tenant);
    s3_bytes <= s2_bytes;
    s3_ops <= s2_ops;
    s3_rates <= s2_rates;
  end

  always_comb begin
    state_read_enable[0] = read_valid && !read_tenant[7];
    state_read_enable[2] = read_valid && read_tenant[7];
    state_read_enable[1] = init_done && !sweep_tenant[7];
    state_read_enable[3] = init_done && sweep_tenant[7];
    state_read_address[0] = read_tenant[6:0];
    state_read_address[2] = read_tenant[6:0];
    state_read_address[1] = sweep_tenant[6:0];
    state_read_address[3] = sweep_tenant[6:0];
  end

  always_comb begin
    s1_word = s1_tenant[7] ? state_read_data[3] : state_read_data[1];
    s1_elapsed_low = now[11:0] - s1_word[43:32];
    if (s1_wrap == 8'hff) begin
      s1_elapsed = 19'h7ffff;
    end else begin
      s1_elapsed = {s1_wrap[7:1] + {6'd0, s1_wrap[0] && !s1_elapsed_low[11]}, s1_elapsed_low};
    end
    s1_wrap_write = s1_valid && !s1_dirty && !(d_change && d_tenant == s1_tenant);
    if ((s1_elapsed_low[11] != s1_wrap[0]) && (s1_wrap != 8'hff)) begin
      wrap_next = s1_wrap + 8'd1;
    end else begin
      wrap_next = s1_wrap;
    end
  end

  qsch_refill #(.WIDTH(20)) u_sweep_byte_refill (
    .clk     (clk),
    .elapsed (s2_elapsed),
    .code    (s2_rates[13:7]),
    .amount  (sweep_byte_refill)
  );

  qsch_refill #(.WIDTH(12)) u_sweep_ops_refill (
    .clk     (clk),
    .elapsed (s2_elapsed),
    .code    (s2_rates[6:0]),
    .amount  (sweep_ops_refill)
  );

  always_comb begin
    sweep_byte_sum = 22'($signed(s3_bytes)) + $signed({1'b0, sweep_byte_refill});
    sweep_ops_sum = 14'($signed(s3_ops)) + $signed({1'b0, sweep_ops_refill});
    s3_dropped = s3_dirty || (d_change && d_tenant == s3_tenant);
    sweep_profile = s3_valid && !s3_dropped && ((s3_rates[13:7] == 7'd0) || (sweep_byte_sum > 22'sd0)) && ((s3_rates[6:0] == 7'd0) || (sweep_ops_sum > 14'sd0));
  end

  // flags, with the charge ahead of the sweep
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_profile <= '1;
      positive_deficit <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (d_change && d_tenant == 8'(t)) begin
          in_profile[t] <= profile_new;
          positive_deficit[t] <= deficit_new > 20'sd0;
        end else if (sweep_profile && s3_tenant == 8'(t)) begin
          in_profile[t] <= 1'b1;
        end
      end
    end
  end

  // Wrap counts rotate with the sweep, so the sweep reads position 0 and
  // writes back at position 254. A charge marks its tenant's count stale
  // instead of clearing eight bits in place, and the sweep's write-back
  // applies the clear. Odd positions hold the count inverted, so each step
  // of the ring is a plain inverting connection between flops.
  assign wrap_read_position = read_tenant - sweep_tenant;
  assign wrap_clear_position = d_tenant - sweep_tenant - 8'd1;
  assign wrap_write = s1_wrap_write ? wrap_next : ~wrap_ring[255];

  always_comb begin
    wrap_stale_set = '0;
    wrap_stale_set[wrap_clear_position] = d_change;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (i == 254) begin
        wrap_ring[i] <= wrap_write;
      end else begin
        wrap_ring[i] <= ~wrap_ring[(i + 1) % 256];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wrap_stale <= '1;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (i == 254) begin
          wrap_stale[i] <= wrap_stale_set[i] || (wrap_stale[i + 1] && !s1_wrap_write);
        end else begin
          wrap_stale[i] <= wrap_stale_set[i] || wrap_stale[(i + 1) % 256];
        end
      end
    end
  end

endmodule
