package qsch_tb_pkg;

  // sizes
  localparam int NUM_SLICES = 4;
  localparam int SLICE_QUEUES = 1024;
  localparam int NUM_QUEUES = 4096;
  localparam int NUM_TENANTS = 256;
  localparam int NUM_GROUPS = 48;
  localparam int GROUP_CODES = 128;
  localparam int MAX_LENGTH = 2047;
  localparam int TENANT_QUANTUM_MIN = 32752;
  localparam int TENANT_QUANTUM_MAX = 262143;
  localparam int GROUP_QUANTUM_MIN = 2047;
  localparam int GROUP_QUANTUM_MAX = 4095;

  // limits of the interface
  localparam int OVERSHOOT_COMMANDS = 16;
  localparam int SLICE_PULL_LATENCY = 9;
  localparam int INIT_CYCLES = 260;
  localparam int PROFILE_RETURN_CYCLES = 600;
  localparam int WRITE_LAND_CYCLES = 600;
  localparam int PARK_CAP_TICKS = 1024;
  localparam int PARK_SLACK_TICKS = 64;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REF_RESET_CYCLES = 4;
  localparam int NOW_STOP_TICKS = 2;
  localparam int SCRUB_TICKS = 32768;

  // buckets in their own lsb
  localparam longint QUEUE_BYTE_DEPTH = 64'd4096 * 256;
  localparam longint QUEUE_OPS_DEPTH = 64'd16 * 256;
  localparam longint QUEUE_UNIT = 256;
  localparam longint TENANT_BYTE_DEPTH = 64'd16384 * 16;
  localparam longint TENANT_OPS_DEPTH = 64'd64 * 16;
  localparam longint TENANT_UNIT = 16;

  // ingress opcodes and record kinds
  localparam bit [3:0] OP_UPDATE = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;
  localparam bit [3:0] OP_READ = 4'h3;
  localparam bit [1:0] REC_COMMAND = 2'b01;
  localparam bit [1:0] REC_RESPONSE = 2'b10;

  // top registers
  localparam bit [19:0] ADDR_ID = 20'h00000;
  localparam bit [19:0] ADDR_STATUS = 20'h00001;
  localparam bit [19:0] ADDR_NOW = 20'h00002;
  localparam bit [31:0] ID_VALUE = 32'h5153_4348;

  // tenant table offsets
  localparam int TENANT_RATE = 0;
  localparam int TENANT_BUCKETS = 1;
  localparam int TENANT_DEFICIT = 2;
  localparam int TENANT_FLAGS = 3;

  // reset values
  localparam bit [31:0] TENANT_RATE_RESET = 32'(TENANT_QUANTUM_MIN) << 14;
  localparam bit [31:0] GROUP_CONFIG_RESET = 32'(GROUP_QUANTUM_MIN) << 8;
  localparam bit [31:0] SLICE_CONTROL_RESET = 32'h1;

  function automatic bit [63:0] beat_update(int queue, int length);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = OP_UPDATE;
    beat[43:32] = 12'(queue);
    beat[10:0] = 11'(length);
    return beat;
  endfunction

  function automatic bit [63:0] beat_write(bit [19:0] address, bit [31:0] data);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = OP_WRITE;
    beat[51:32] = address;
    beat[31:0] = data;
    return beat;
  endfunction

  function automatic bit [63:0] beat_read(bit [19:0] address, bit [7:0] tag);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = OP_READ;
    beat[51:32] = address;
    beat[7:0] = tag;
    return beat;
  endfunction

  // addresses
  function automatic bit [19:0] tenant_address(int tenant, int offset);
    return 20'h10000 + 20'(4 * tenant + offset);
  endfunction

  function automatic bit [19:0] slice_address(int slice, int offset);
    return {4'(4 + slice), 16'(offset)};
  endfunction

  function automatic bit [19:0] queue_param_address(int queue);
    return slice_address(queue / SLICE_QUEUES, queue % SLICE_QUEUES);
  endfunction

  function automatic bit [19:0] queue_state_address(int queue, bit high);
    return slice_address(queue / SLICE_QUEUES, 16'h0800 + 2 * (queue % SLICE_QUEUES) + int'(high));
  endfunction

  function automatic bit [19:0] group_config_address(int slice, int group);
    return slice_address(slice, 16'h1000 + 2 * group);
  endfunction

  function automatic bit [19:0] group_state_address(int slice, int group);
    return slice_address(slice, 16'h1001 + 2 * group);
  endfunction

  function automatic bit [19:0] slice_control_address(int slice);
    return slice_address(slice, 16'h2000);
  endfunction

  function automatic bit [19:0] slice_status_address(int slice);
    return slice_address(slice, 16'h2001);
  endfunction

  // register words
  function automatic bit [31:0] tenant_rate_word(bit [6:0] ops_code, bit [6:0] byte_code, int quantum);
    return {18'(quantum), byte_code, ops_code};
  endfunction

  function automatic bit [31:0] queue_param_word(bit [6:0] ops_code, bit [6:0] byte_code, int group);
    return {11'd0, 7'(group), byte_code, ops_code};
  endfunction

  function automatic bit [31:0] group_config_word(int owner, int quantum);
    return {12'd0, 12'(quantum), 8'(owner)};
  endfunction

  // clamps
  function automatic int tenant_quantum_clamp(int quantum);
    int field;
    field = quantum & TENANT_QUANTUM_MAX;
    return field < TENANT_QUANTUM_MIN ? TENANT_QUANTUM_MIN : field;
  endfunction

  function automatic int group_quantum_clamp(int quantum);
    int field;
    field = quantum & GROUP_QUANTUM_MAX;
    return field < GROUP_QUANTUM_MIN ? GROUP_QUANTUM_MIN : field;
  endfunction

  function automatic bit [31:0] tenant_rate_readback(bit [31:0] written);
    return {18'(tenant_quantum_clamp(int'(written[31:14]))), written[13:0]};
  endfunction

  function automatic bit [31:0] group_config_readback(bit [31:0] written);
    return {12'd0, 12'(group_quantum_clamp(int'(written[19:8]))), written[7:0]};
  endfunction

  // rates
  function automatic longint rate_per_tick(bit [6:0] code);
    if (code == 0)
      return 0;
    return longint'(code[3:0]) << code[6:4];
  endfunction

  function automatic bit [6:0] rate_code_at_most(longint per_tick);
    bit [6:0] best;
    longint best_rate;
    best = 7'h01;
    best_rate = 1;
    for (int exponent = 0; exponent < 8; exponent++)
      for (int mantissa = 1; mantissa < 16; mantissa++)
        if ((longint'(mantissa) << exponent) <= per_tick && (longint'(mantissa) << exponent) > best_rate) begin
          best = {3'(exponent), 4'(mantissa)};
          best_rate = longint'(mantissa) << exponent;
        end
    return best;
  endfunction

  function automatic longint refill(longint bucket, longint elapsed, bit [6:0] code, longint depth);
    longint filled;
    if (code == 0 || bucket > depth)
      return bucket;
    filled = bucket + elapsed * rate_per_tick(code);
    return filled > depth ? depth : filled;
  endfunction

  // first tick offset at which a bucket reaches a level
  function automatic longint ticks_to_reach(longint bucket, longint level, bit [6:0] code);
    longint rate;
    if (code == 0 || bucket >= level)
      return 0;
    rate = rate_per_tick(code);
    return (level - bucket + rate - 1) / rate;
  endfunction

  // signed fields
  function automatic longint signed_field(longint value, int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value >= (longint'(1) << (width - 1)))
      value = value - (longint'(1) << width);
    return value;
  endfunction

endpackage
