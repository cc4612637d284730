import argparse
import random
import sys
from pathlib import Path

from . import buckets, records
from .buckets import QUEUE, TENANT
from .qsch_top import BlockModel

NEVER = 0xFFFFF
SEED = 7


def pack(layout, values):
    word = 0
    for (name, width), value in zip(layout, values):
        if width % 4:
            raise ValueError(f"field {name} is not a whole number of hex digits")
        word = word << width | (value & ((1 << width) - 1))
    digits = sum(width for _, width in layout) // 4
    return f"{word:0{digits}x}"


def describe(layout):
    return " ".join(f"{name}[{width - 1}:0]" for name, width in layout)


# refill

REFILL_LAYOUT = [("level", 4), ("bucket", 4), ("code", 8), ("elapsed", 20),
                 ("before", 32), ("after", 32)]


def refill_cases(rng):
    cases = []
    for level, fmt in ((0, QUEUE), (1, TENANT)):
        for kind, depth in ((0, fmt.byte_depth), (1, fmt.ops_depth_lsb)):
            directed = [(0x35, 100, 0), (0x00, 5000, 123), (0x01, 1, 0), (0x7F, 1, 0),
                        (0x70, 1000, 5), (0x0F, 0, 17), (0x35, 100, depth - 10),
                        (0x35, 100, depth + 1), (0x7F, fmt.max_elapsed, -depth),
                        (0x35, fmt.max_elapsed, -1)]
            for code, elapsed, before in directed:
                cases.append((level, kind, code, elapsed, before))
            for _ in range(40):
                code = rng.randrange(128)
                elapsed = rng.choice([rng.randrange(16), rng.randrange(4096),
                                      rng.randrange(fmt.max_elapsed + 1)])
                before = rng.randrange(-depth, depth + 1)
                cases.append((level, kind, code, elapsed, before))
    lines = []
    for level, kind, code, elapsed, before in cases:
        fmt = QUEUE if level == 0 else TENANT
        depth = fmt.byte_depth if kind == 0 else fmt.ops_depth_lsb
        after = buckets.refill(before, code, elapsed, depth)
        lines.append(pack(REFILL_LAYOUT, (level, kind, code, elapsed, before, after)))
    return REFILL_LAYOUT, lines


# admission, charge and parking of a queue

ADMIT_LAYOUT = [("debt", 4), ("ops_code", 8), ("byte_code", 8), ("length", 12),
                ("ops_before", 32), ("bytes_before", 32), ("admitted", 4),
                ("ops_after", 32), ("bytes_after", 32), ("wait", 20),
                ("earliest", 12), ("latest", 12)]


def admit_cases(rng):
    cases = [(0, 0x00, 0x00, 0, 0, 0), (0, 0x35, 0x35, 2047, 256, 2047 * 256),
             (0, 0x35, 0x35, 2047, 255, 2047 * 256), (0, 0x35, 0x35, 2047, 256, 2047 * 256 - 1),
             (0, 0x01, 0x01, 2047, 0, 0), (0, 0x10, 0x35, 10, 0, 0), (0, 0x35, 0x00, 0, 256, 0),
             (0, 0x35, 0x35, 0, 256, 0), (1, 0x35, 0x35, 2047, 256, 1), (1, 0x35, 0x35, 2047, 256, 0),
             (1, 0x35, 0x35, 0, 256, 0), (1, 0x35, 0x35, 2047, 256, -2046 * 256)]
    for _ in range(60):
        debt = rng.randrange(2)
        low = -buckets.MAX_LENGTH * QUEUE.byte_scale if debt else 0
        cases.append((debt, rng.randrange(128), rng.randrange(128), rng.randrange(2048),
                      rng.randrange(QUEUE.ops_depth_lsb + 1),
                      rng.randrange(low, QUEUE.byte_depth + 1)))
    lines = []
    for debt, ops_code, byte_code, length, ops, bytes_ in cases:
        ok = buckets.admitted(ops, bytes_, ops_code, byte_code, length, QUEUE, bool(debt))
        if ok:
            ops_after, bytes_after = buckets.charge(ops, bytes_, ops_code, byte_code, length, QUEUE)
            wait, earliest, latest = 0, 0, 0
        else:
            ops_after, bytes_after = ops, bytes_
            wait = buckets.wait_ticks(ops, bytes_, ops_code, byte_code, length, QUEUE, bool(debt))
            earliest, latest = buckets.reappend_window(wait)
            if wait is None:
                wait = NEVER
        lines.append(pack(ADMIT_LAYOUT, (debt, ops_code, byte_code, length, ops, bytes_, int(ok),
                                         ops_after, bytes_after, wait, earliest, latest)))
    return ADMIT_LAYOUT, lines


# ingress beats and dispatch records

BEAT_LAYOUT = [("beat", 64), ("opcode", 4), ("queue", 12), ("length", 12),
               ("address", 20), ("data", 32), ("tag", 8)]


def beat_cases(rng):
    beats = [records.update_beat(0, 0), records.update_beat(0xFFF, 0x7FF),
             records.write_beat(0xFFFFF, 0xFFFFFFFF), records.read_beat(0x41001, 0xA5),
             0, 0xFFFFFFFFFFFFFFFF, 0x4000000000000000, 0x1FFFFFFFFFFFFFFF]
    beats += [rng.getrandbits(64) for _ in range(40)]
    beats += [(rng.randrange(1, 4) << 60) | rng.getrandbits(60) for _ in range(40)]
    lines = []
    for beat in beats:
        decoded = records.decode_beat(beat)
        lines.append(pack(BEAT_LAYOUT, (beat, decoded.opcode, decoded.queue, decoded.length,
                                        decoded.address, decoded.data, decoded.tag)))
    return BEAT_LAYOUT, lines


RECORD_LAYOUT = [("kind", 4), ("queue", 12), ("tenant", 8), ("length", 12),
                 ("tag", 8), ("data", 32), ("record", 48)]


def record_cases(rng):
    fields = [(1, 0, 0, 0, 0, 0), (1, 0xFFF, 0xFF, 0x7FF, 0, 0), (2, 0, 0, 0, 0xFF, 0xFFFFFFFF),
              (2, 0, 0, 0, 0x5A, 0x51534348)]
    for _ in range(40):
        fields.append((1, rng.randrange(4096), rng.randrange(256), rng.randrange(2048), 0, 0))
        fields.append((2, 0, 0, 0, rng.randrange(256), rng.getrandbits(32)))
    lines = []
    for kind, queue, tenant, length, tag, data in fields:
        if kind == records.COMMAND:
            record = records.command_record(queue, tenant, length)
        else:
            record = records.response_record(tag, data)
        lines.append(pack(RECORD_LAYOUT, (kind, queue, tenant, length, tag, data, record)))
    return RECORD_LAYOUT, lines


# configuration from reset

CONFIG_LAYOUT = [("op", 4), ("address", 20), ("data", 32), ("expect", 32), ("mask", 32)]
WRITE = 1
READ = 2


def config_cases(rng):
    model = BlockModel()
    steps = []

    def read(address):
        steps.append((READ, address, 0, model.config_read(address), model.config_read_mask(address)))

    def write(address, data):
        model.config_write(address, data)
        steps.append((WRITE, address, data, 0, 0))

    for address in (0x00000, 0x00001, 0x00002, 0x00003, 0x0FFFF, 0x20000, 0x80000, 0xF0000):
        read(address)
    for tenant in (0, 1, 128, 255):
        for offset in range(4):
            read(0x10000 + 4 * tenant + offset)
    read(0x10400)

    write(0x10000 + 4 * 3, 0x35 | 0x21 << 7 | 100 << 14)
    read(0x10000 + 4 * 3)
    write(0x10000 + 4 * 4, 0x7F | 0x7F << 7 | 0x3FFFF << 14)
    read(0x10000 + 4 * 4)
    write(0x10000 + 4 * 4 + 1, 0x12345678)
    read(0x10000 + 4 * 4 + 1)

    for slice_ in range(4):
        base = (4 + slice_) << 16
        read(base + 0x2000)
        read(base + 0x2001)
        read(base + 0x1000)
        read(base + 0x1001)
        read(base + 0x0000)
        read(base + 0x03FF)
    base = 0x40000
    write(base + 0x1000 + 2 * 5, 0x12 | 5 << 8)
    read(base + 0x1000 + 2 * 5)
    write(base + 0x1000 + 2 * 6, 0xFFFFFFFF)
    read(base + 0x1000 + 2 * 6)
    write(base + 0x1001 + 2 * 6, 0x1234)
    read(base + 0x1001 + 2 * 6)
    write(base + 0x1000 + 2 * 64, 0x7 | 3000 << 8)
    read(base + 0x1000 + 2 * 64)
    read(base + 0x1000 + 2 * 127)

    write(base + 0x0025, 0x11 | 0x22 << 7 | 9 << 14 | 0x7FF << 21)
    read(base + 0x0025)
    write(base + 0x0025, 0x33 | 0x44 << 7 | 64 << 14)
    read(base + 0x0025)
    read(base + 0x2001)
    write(base + 0x2001, 0x1)
    read(base + 0x2001)
    write(base + 0x2001, 0x2)
    read(base + 0x2001)
    write(base + 0x0026, 127 << 14)
    read(base + 0x0026)
    read(base + 0x2001)
    write(base + 0x2001, 0xFFFFFFFF)
    read(base + 0x2001)

    write(base + 0x2000, 0xFFFFFFFE)
    read(base + 0x2000)
    write(base + 0x2000, 0x1)
    read(base + 0x2000)
    for address in (0x0400, 0x07FF, 0x1100, 0x1FFF, 0x2002, 0xFFFF):
        read(base + address)

    for _ in range(30):
        slice_ = rng.randrange(4)
        group = rng.randrange(64)
        address = (4 + slice_) << 16 | 0x1000 + 2 * group
        write(address, rng.getrandbits(32))
        read(address)

    lines = [pack(CONFIG_LAYOUT, step) for step in steps]
    return CONFIG_LAYOUT, lines


SETS = {
    "refill": (refill_cases, "refill of queue and tenant buckets, level 0 queue, 1 tenant, bucket 0 bytes, 1 operations, in LSBs"),
    "admit": (admit_cases, "admission, charge and parking of a queue, buckets in LSBs, wait fffff where the rate never covers"),
    "beats": (beat_cases, "ingress beat decode"),
    "records": (record_cases, "dispatch record encode, kind 1 command, 2 read response"),
    "config": (config_cases, "configuration from reset at 48 groups, op 1 write, 2 read, compare read data under mask"),
}


def write_set(path):
    path = Path(path)
    name = path.stem
    if name not in SETS:
        raise SystemExit(f"unknown vector set {name}, choose one of {', '.join(SETS)}")
    generate, title = SETS[name]
    layout, lines = generate(random.Random(SEED))
    path.parent.mkdir(parents=True, exist_ok=True)
    header = [f"// generated by python3 -m model.vectors {path.name} from the reference model; do not edit",
              f"// {title}",
              f"// {len(lines)} words, fields from msb: {describe(layout)}"]
    path.write_text("\n".join(header + lines) + "\n")
    return len(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors",
                                     description="Write test vectors for the testbench from the reference model.")
    parser.add_argument("outputs", nargs="*", help="output files, each named after its set")
    parser.add_argument("--all", metavar="DIR", help="write every set into DIR")
    arguments = parser.parse_args(argv)
    outputs = list(arguments.outputs)
    if arguments.all:
        outputs += [Path(arguments.all) / f"{name}.hex" for name in SETS]
    if not outputs:
        parser.error("name an output file or give --all")
    for output in outputs:
        count = write_set(output)
        print(f"{output}: {count} words")


if __name__ == "__main__":
    sys.exit(main())
