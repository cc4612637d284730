from collections import deque
from dataclasses import dataclass

from . import buckets, records
from .buckets import TENANT
from .qsch_slice import TENANTS, SliceModel, TimeBase

SLICES = 4
ID_VALUE = 0x51534348
OVERSHOOT_COMMANDS = 16
MIN_TENANT_QUANTUM = OVERSHOOT_COMMANDS * buckets.MAX_LENGTH
TENANT_DEFICIT_BITS = 20

TOP_TARGET = 0x0
TENANT_TARGET = 0x1
FIRST_SLICE_TARGET = 0x4


@dataclass
class Tenant:
    ops_code: int = 0
    byte_code: int = 0
    quantum: int = MIN_TENANT_QUANTUM
    ops: int = 0
    bytes: int = 0
    stamp: int = 0
    deficit: int = 0
    pending: bool = False


# charge_lag is the number of later picks that are made before a pick's charge lands. The
# overshoot bound counts the exhausting command too, so the lag must stay below it.
class BlockModel:
    def __init__(self, num_groups=48, eco=False, charge_lag=0, late_group_charge=False):
        if not 0 <= charge_lag < OVERSHOOT_COMMANDS:
            raise ValueError(f"charge lag {charge_lag} breaks the overshoot bound of {OVERSHOOT_COMMANDS}")
        self.time = TimeBase()
        self.charge_lag = charge_lag
        self.slices = [SliceModel(s, self.time, num_groups, eco, late_group_charge)
                       for s in range(SLICES)]
        self.core_reset()

    def core_reset(self):
        self.time.ticks = 0
        for slice_ in self.slices:
            slice_.reset()
        self.tenants = [Tenant() for _ in range(TENANTS)]
        self.last_tenant = [TENANTS - 1] * SLICES
        self.slot = 0
        self.dispatched = []
        self.saturations = 0
        self.in_flight = deque()

    def ref_reset(self, asserted):
        self.time.counting = not asserted

    @property
    def now(self):
        return self.time.now

    # time and parked queues

    def advance(self, ticks=1):
        if not self.time.counting:
            return
        target = self.time.ticks + ticks
        while True:
            due = [(tick, s, n) for s, slice_ in enumerate(self.slices)
                   for tick, n in slice_.due_parked(target)]
            if not due:
                break
            tick, s, number = min(due)
            self.time.ticks = max(self.time.ticks, tick)
            self.slices[s].reappend(number)
        self.time.ticks = target

    # tenant buckets

    def tenant_elapsed(self, tenant):
        return min(self.time.ticks - tenant.stamp, TENANT.max_elapsed)

    def tenant_buckets_now(self, tenant):
        elapsed = self.tenant_elapsed(tenant)
        ops = buckets.refill(tenant.ops, tenant.ops_code, elapsed, TENANT.ops_depth_lsb)
        bytes_ = buckets.refill(tenant.bytes, tenant.byte_code, elapsed, TENANT.byte_depth)
        return ops, bytes_

    def refresh_tenant(self, tenant):
        tenant.ops, tenant.bytes = self.tenant_buckets_now(tenant)
        tenant.stamp = self.time.ticks

    def in_profile(self, number):
        tenant = self.tenants[number]
        ops, bytes_ = self.tenant_buckets_now(tenant)
        return (tenant.ops_code == 0 or ops > 0) and (tenant.byte_code == 0 or bytes_ > 0)

    def has_work(self, number):
        return any(slice_.work() >> number & 1 for slice_ in self.slices)

    def clip(self, value, bits):
        clipped = buckets.saturate(value, bits)
        if clipped != value:
            self.saturations += 1
        return clipped

    def charge_tenant(self, number, length):
        tenant = self.tenants[number]
        self.refresh_tenant(tenant)
        if tenant.pending:
            tenant.deficit += tenant.quantum
            tenant.pending = False
        if not self.has_work(number):
            tenant.deficit = 0
        tenant.deficit = self.clip(tenant.deficit - length, TENANT_DEFICIT_BITS)
        ops, bytes_ = buckets.charge(tenant.ops, tenant.bytes, tenant.ops_code,
                                     tenant.byte_code, length, TENANT)
        tenant.ops = self.clip(ops, TENANT.ops_bits)
        tenant.bytes = self.clip(bytes_, TENANT.byte_bits)

    # tenant pick and pull

    def eligible(self, number):
        tenant = self.tenants[number]
        return tenant.deficit > 0 or tenant.pending

    def pick_tenant(self, slot):
        work = self.slices[slot].work()
        with_work = [t for t in range(TENANTS) if work >> t & 1 and self.in_profile(t)]
        if not with_work:
            return None
        candidates = [t for t in with_work if self.eligible(t)]
        if not candidates:
            for t in with_work:
                self.tenants[t].pending = True
            candidates = with_work
        return min(candidates, key=lambda t: (t - self.last_tenant[slot] - 1) % TENANTS)

    # one call is one cycle of the pull slot

    def land_charges(self, keep=0):
        while len(self.in_flight) > keep:
            charge = self.in_flight.popleft()
            if charge is not None:
                self.charge_tenant(*charge)

    def settle(self):
        self.land_charges()
        for slice_ in self.slices:
            slice_.settle()

    def pull(self, slot=None):
        if slot is None:
            slot = self.slot
            self.slot = (self.slot + 1) % SLICES
        tenant = self.pick_tenant(slot)
        record = None
        charge = None
        if tenant is not None:
            self.last_tenant[slot] = tenant
            result = self.slices[slot].pull(tenant)
            if result.hit:
                charge = (tenant, result.length)
                record = records.command_record(slot << 10 | result.queue, tenant, result.length)
                self.dispatched.append(record)
        self.in_flight.append(charge)
        self.land_charges(self.charge_lag)
        return record

    def update(self, queue, length):
        self.slices[queue >> 10 & 0x3].update(queue & 0x3FF, length)

    # ingress

    def ingress(self, beat):
        decoded = records.decode_beat(beat)
        if decoded.opcode == records.UPDATE:
            self.update(decoded.queue, decoded.length)
        elif decoded.opcode == records.CONFIG_WRITE:
            self.config_write(decoded.address, decoded.data)
        elif decoded.opcode == records.CONFIG_READ:
            data = self.config_read(decoded.address)
            record = records.response_record(decoded.tag, data)
            self.dispatched.append(record)
            return record
        return None

    # configuration

    def tenant_flags(self, number):
        tenant = self.tenants[number]
        return int(self.in_profile(number)) | int(tenant.deficit > 0) << 1 | int(tenant.pending) << 2

    def config_read(self, address):
        address &= 0xFFFFF
        target = address >> 16
        if target == TOP_TARGET:
            if address == 0x00000:
                return ID_VALUE
            if address == 0x00001:
                return 1 | int(self.time.counting) << 1
            if address == 0x00002:
                return self.now
            return 0
        if target == TENANT_TARGET:
            offset = address & 0xFFFF
            if offset >= 4 * TENANTS:
                return 0
            number, field = offset >> 2, offset & 3
            tenant = self.tenants[number]
            if field == 0:
                return tenant.ops_code | tenant.byte_code << 7 | tenant.quantum << 14
            if field == 1:
                return (buckets.to_field(tenant.bytes, TENANT.byte_bits)
                        | buckets.to_field(tenant.ops, TENANT.ops_bits) << 20)
            if field == 2:
                return (tenant.stamp & 0xFFF) | buckets.to_field(tenant.deficit, TENANT_DEFICIT_BITS) << 12
            return self.tenant_flags(number)
        if FIRST_SLICE_TARGET <= target < FIRST_SLICE_TARGET + SLICES:
            return self.slices[target - FIRST_SLICE_TARGET].config_read(address & 0xFFFF)
        return 0

    def config_read_mask(self, address):
        # now moves with the time base, and the sweep may set a tenant's profile flag up to 600 cycles late
        address &= 0xFFFFF
        target = address >> 16
        if address == 0x00002:
            return 0
        if target == TENANT_TARGET and address & 3 == 3:
            return 0x6
        if FIRST_SLICE_TARGET <= target < FIRST_SLICE_TARGET + SLICES:
            return self.slices[target - FIRST_SLICE_TARGET].config_read_mask(address & 0xFFFF)
        return 0xFFFFFFFF

    def config_write(self, address, data):
        address &= 0xFFFFF
        data &= 0xFFFFFFFF
        target = address >> 16
        if target == TENANT_TARGET:
            offset = address & 0xFFFF
            if offset >= 4 * TENANTS or offset & 3:
                return
            tenant = self.tenants[offset >> 2]
            self.refresh_tenant(tenant)
            tenant.ops_code = data & 0x7F
            tenant.byte_code = data >> 7 & 0x7F
            tenant.quantum = max(data >> 14, MIN_TENANT_QUANTUM)
        elif FIRST_SLICE_TARGET <= target < FIRST_SLICE_TARGET + SLICES:
            self.slices[target - FIRST_SLICE_TARGET].config_write(address & 0xFFFF, data)
