from dataclasses import dataclass

UPDATE = 0x1
CONFIG_WRITE = 0x2
CONFIG_READ = 0x3

COMMAND = 0b01
READ_RESPONSE = 0b10


@dataclass(frozen=True)
class Beat:
    opcode: int
    queue: int = 0
    length: int = 0
    address: int = 0
    data: int = 0
    tag: int = 0


def decode_beat(beat):
    opcode = beat >> 60 & 0xF
    if opcode == UPDATE:
        return Beat(opcode, queue=beat >> 32 & 0xFFF, length=beat & 0x7FF)
    if opcode == CONFIG_WRITE:
        return Beat(opcode, address=beat >> 32 & 0xFFFFF, data=beat & 0xFFFFFFFF)
    if opcode == CONFIG_READ:
        return Beat(opcode, address=beat >> 32 & 0xFFFFF, tag=beat & 0xFF)
    return Beat(opcode)


def update_beat(queue, length):
    return UPDATE << 60 | (queue & 0xFFF) << 32 | (length & 0x7FF)


def write_beat(address, data):
    return CONFIG_WRITE << 60 | (address & 0xFFFFF) << 32 | (data & 0xFFFFFFFF)


def read_beat(address, tag):
    return CONFIG_READ << 60 | (address & 0xFFFFF) << 32 | (tag & 0xFF)


def command_record(queue, tenant, length):
    return COMMAND << 46 | (queue & 0xFFF) << 32 | (tenant & 0xFF) << 24 | (length & 0x7FF)


def response_record(tag, data):
    return READ_RESPONSE << 46 | (tag & 0xFF) << 32 | (data & 0xFFFFFFFF)


def decode_record(record):
    kind = record >> 46 & 0x3
    if kind == COMMAND:
        return kind, {"queue": record >> 32 & 0xFFF, "tenant": record >> 24 & 0xFF,
                      "length": record & 0x7FF}
    if kind == READ_RESPONSE:
        return kind, {"tag": record >> 32 & 0xFF, "data": record & 0xFFFFFFFF}
    raise ValueError(f"record {record:#014x} has no legal kind")
