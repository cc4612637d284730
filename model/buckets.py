from dataclasses import dataclass

MAX_LENGTH = 2047
MAX_REPARK_TICKS = 1024
REAPPEND_SLACK_TICKS = 64


@dataclass(frozen=True)
class BucketFormat:
    name: str
    byte_bits: int
    byte_scale: int
    byte_depth_units: int
    ops_bits: int
    ops_scale: int
    ops_depth: int
    stamp_bits: int
    max_elapsed: int

    @property
    def byte_depth(self):
        return self.byte_depth_units * self.byte_scale

    @property
    def ops_depth_lsb(self):
        return self.ops_depth * self.ops_scale

    @property
    def byte_min(self):
        return -(1 << (self.byte_bits - 1))

    @property
    def ops_min(self):
        return -(1 << (self.ops_bits - 1))


QUEUE = BucketFormat("queue", 24, 256, 4096, 14, 256, 16, 16, (1 << 16) - 1)
TENANT = BucketFormat("tenant", 20, 16, 16384, 12, 16, 64, 12, (1 << 19) - 1)


def rate(code):
    if not 0 <= code < 128:
        raise ValueError(f"rate code {code:#x} is not 7 bits")
    return (code & 0xF) << ((code >> 4) & 0x7)


def refill(bucket, code, elapsed, depth):
    if code == 0 or bucket > depth:
        return bucket
    return min(bucket + elapsed * rate(code), depth)


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(raw, bits):
    raw &= (1 << bits) - 1
    if raw >> (bits - 1):
        return raw - (1 << bits)
    return raw


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def needed_bytes(length, fmt, debt_allowed):
    # with debt allowed a single positive LSB is enough, but never more than the base rule asks
    full = length * fmt.byte_scale
    if debt_allowed:
        return min(full, 1)
    return full


def admitted(ops, bytes_, ops_code, byte_code, length, fmt=QUEUE, debt_allowed=False):
    ops_ok = ops_code == 0 or ops >= fmt.ops_scale
    bytes_ok = byte_code == 0 or bytes_ >= needed_bytes(length, fmt, debt_allowed)
    return ops_ok and bytes_ok


def charge(ops, bytes_, ops_code, byte_code, length, fmt=QUEUE):
    if ops_code:
        ops -= fmt.ops_scale
    if byte_code:
        bytes_ -= length * fmt.byte_scale
    return ops, bytes_


def ticks_to_cover(bucket, need, code):
    if code == 0 or bucket >= need:
        return 0
    per_tick = rate(code)
    if per_tick == 0:
        return None
    return -((bucket - need) // per_tick)


def wait_ticks(ops, bytes_, ops_code, byte_code, length, fmt=QUEUE, debt_allowed=False):
    ops_wait = ticks_to_cover(ops, fmt.ops_scale, ops_code)
    bytes_wait = ticks_to_cover(bytes_, needed_bytes(length, fmt, debt_allowed), byte_code)
    if ops_wait is None or bytes_wait is None:
        return None
    return max(ops_wait, bytes_wait)


def reappend_window(wait):
    if wait is None or wait > MAX_REPARK_TICKS:
        wait = MAX_REPARK_TICKS
    return wait, 2 * wait + REAPPEND_SLACK_TICKS
