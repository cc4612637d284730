from collections import deque
from dataclasses import dataclass, field

from . import buckets
from .buckets import QUEUE

QUEUES = 1024
TENANTS = 256
GROUP_CODES = 128
MIN_GROUP_QUANTUM = buckets.MAX_LENGTH
GROUP_DEFICIT_BITS = 16

QUEUE_PARAM = 0x0000
QUEUE_STATE = 0x0800
GROUP_BASE = 0x1000
SLICE_CONTROL = 0x2000
SLICE_STATUS = 0x2001

IDLE = "idle"
LISTED = "listed"
PARKED = "parked"


@dataclass
class Queue:
    ops_code: int = 0
    byte_code: int = 0
    group: int = 0
    length: int = 0
    ops: int = 0
    bytes: int = 0
    stamp: int = 0
    place: str = IDLE
    listed_group: int = 0
    due: int = 0


@dataclass
class Group:
    owner: int = 0
    quantum: int = MIN_GROUP_QUANTUM
    deficit: int = 0
    ready: deque = field(default_factory=deque)


@dataclass
class PullResult:
    hit: bool
    tenant: int
    queue: int = 0
    length: int = 0
    group: int = 0
    refused: bool = False
    wait: int | None = None


class TimeBase:
    def __init__(self):
        self.ticks = 0
        self.counting = True

    @property
    def now(self):
        return self.ticks & 0xFFFF


class SliceModel:
    def __init__(self, index, time, num_groups=48, eco=False, late_group_charge=False):
        if not 48 <= num_groups <= 96:
            raise ValueError("NUM_GROUPS must lie between 48 and 96")
        self.index = index
        self.time = time
        self.num_groups = num_groups
        self.eco = eco
        self.late_group_charge = late_group_charge
        self.reset()

    def reset(self):
        self.queues = [Queue() for _ in range(QUEUES)]
        self.groups = [Group() for _ in range(self.num_groups)]
        self.last_group = self.num_groups - 1
        self.enabled = True
        self.debt_enabled = False
        self.refused_code = False
        self.parked = []
        self.group_charge = None

    # refill of one state word

    # the scrub restamps an idle word well within 2^16 ticks and refills compose, so the
    # whole elapsed time counts here
    def refresh(self, number):
        queue = self.queues[number]
        elapsed = self.time.ticks - queue.stamp
        queue.ops = buckets.refill(queue.ops, queue.ops_code, elapsed, QUEUE.ops_depth_lsb)
        queue.bytes = buckets.refill(queue.bytes, queue.byte_code, elapsed, QUEUE.byte_depth)
        queue.stamp = self.time.ticks

    def scrub(self, number):
        self.refresh(number)

    # ready lists

    def append(self, number):
        queue = self.queues[number]
        queue.place = LISTED
        queue.listed_group = queue.group
        self.groups[queue.group].ready.append(number)

    def remove_from_list(self, number):
        queue = self.queues[number]
        group = self.groups[queue.listed_group]
        group.ready.remove(number)
        if not group.ready:
            group.deficit = 0
            return True
        return False

    # group charges

    def charge_group(self, chosen, length, emptied):
        group = self.groups[chosen]
        if not emptied:
            group.deficit = buckets.saturate(group.deficit - length, GROUP_DEFICIT_BITS)

    def land_group_charge(self, emptied_now=None):
        if self.group_charge is None:
            return
        chosen, length, emptied = self.group_charge
        self.group_charge = None
        self.charge_group(chosen, length, emptied or emptied_now == chosen)

    def settle(self):
        self.land_group_charge()

    def update(self, number, length):
        queue = self.queues[number]
        queue.length = length & 0x7FF
        if queue.place == IDLE:
            self.append(number)

    def pending(self, number):
        return self.queues[number].place != IDLE

    # parking

    def park(self, number, wait):
        queue = self.queues[number]
        earliest, _ = buckets.reappend_window(wait)
        queue.place = PARKED
        queue.due = self.time.ticks + earliest
        self.parked.append(number)

    def due_parked(self, until):
        return sorted((self.queues[n].due, n) for n in self.parked if self.queues[n].due <= until)

    def reappend(self, number):
        self.parked.remove(number)
        self.append(number)

    # group pick and metering

    def work(self):
        if not self.enabled:
            return 0
        vector = 0
        for group in self.groups:
            if group.ready:
                vector |= 1 << group.owner
        return vector

    def pick_group(self, tenant):
        owned = [g for g, group in enumerate(self.groups) if group.owner == tenant and group.ready]
        if not owned:
            return None
        positive = [g for g in owned if self.groups[g].deficit > 0]
        if not positive:
            for g in owned:
                group = self.groups[g]
                group.deficit = buckets.saturate(group.deficit + group.quantum, GROUP_DEFICIT_BITS)
            positive = owned
        order = sorted(positive, key=lambda g: (g - self.last_group - 1) % self.num_groups)
        return order[0]

    # with late_group_charge the charge of a pull lands after the pick of the next pull of the
    # slice, and is dropped when that pull's pop empties the same list
    def pull(self, tenant):
        if not self.enabled:
            self.land_group_charge()
            return PullResult(False, tenant)
        chosen = self.pick_group(tenant)
        if chosen is None:
            self.land_group_charge()
            return PullResult(False, tenant)
        self.last_group = chosen
        group = self.groups[chosen]
        number = group.ready[0]
        emptied = self.remove_from_list(number)
        self.land_group_charge(chosen if emptied else None)

        queue = self.queues[number]
        self.refresh(number)
        debt = self.eco and self.debt_enabled
        if not buckets.admitted(queue.ops, queue.bytes, queue.ops_code, queue.byte_code,
                                queue.length, QUEUE, debt):
            wait = buckets.wait_ticks(queue.ops, queue.bytes, queue.ops_code, queue.byte_code,
                                      queue.length, QUEUE, debt)
            self.park(number, wait)
            return PullResult(False, tenant, number, queue.length, chosen, True, wait)

        queue.ops, queue.bytes = buckets.charge(queue.ops, queue.bytes, queue.ops_code,
                                                queue.byte_code, queue.length, QUEUE)
        if self.late_group_charge:
            self.group_charge = (chosen, queue.length, emptied)
        else:
            self.charge_group(chosen, queue.length, emptied)
        queue.place = IDLE
        return PullResult(True, tenant, number, queue.length, chosen)

    # configuration

    def state_word(self, number):
        queue = self.queues[number]
        word = buckets.to_field(queue.bytes, QUEUE.byte_bits)
        word |= buckets.to_field(queue.ops, QUEUE.ops_bits) << 24
        word |= (queue.stamp & 0xFFFF) << 38
        return word

    def config_read(self, address):
        address &= 0xFFFF
        if address < QUEUE_STATE:
            if address >= QUEUES:
                return 0
            queue = self.queues[address]
            return (queue.ops_code | queue.byte_code << 7 | queue.group << 14
                    | queue.length << 21)
        if address < GROUP_BASE:
            word = self.state_word((address - QUEUE_STATE) >> 1)
            if address & 1:
                return word >> 32 & 0xFFFFFFFF
            return word & 0xFFFFFFFF
        if address < GROUP_BASE + 2 * GROUP_CODES:
            code = (address - GROUP_BASE) >> 1
            if code >= self.num_groups:
                return 0
            group = self.groups[code]
            if address & 1:
                return buckets.to_field(group.deficit, GROUP_DEFICIT_BITS) | len(group.ready) << 16
            return group.owner | group.quantum << 8
        if address == SLICE_CONTROL:
            value = int(self.enabled)
            if self.eco:
                value |= int(self.debt_enabled) << 1
            return value
        if address == SLICE_STATUS:
            return 1 | int(self.refused_code) << 1
        return 0

    def settled(self, number):
        queue = self.queues[number]
        elapsed = self.time.ticks - queue.stamp
        ops = buckets.refill(queue.ops, queue.ops_code, elapsed, QUEUE.ops_depth_lsb)
        bytes_ = buckets.refill(queue.bytes, queue.byte_code, elapsed, QUEUE.byte_depth)
        return ops == queue.ops and bytes_ == queue.bytes

    def config_read_mask(self, address):
        # the scrub may refill and restamp a word at any time, so only a settled word's buckets are known
        address &= 0xFFFF
        if not QUEUE_STATE <= address < GROUP_BASE:
            return 0xFFFFFFFF
        if not self.settled((address - QUEUE_STATE) >> 1):
            return 0
        return 0x0000003F if address & 1 else 0xFFFFFFFF

    def config_write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address < QUEUE_STATE:
            if address >= QUEUES:
                return
            code = data >> 14 & 0x7F
            if code >= self.num_groups:
                self.refused_code = True
                return
            queue = self.queues[address]
            queue.ops_code = data & 0x7F
            queue.byte_code = data >> 7 & 0x7F
            queue.group = code
            return
        if GROUP_BASE <= address < GROUP_BASE + 2 * GROUP_CODES:
            code = (address - GROUP_BASE) >> 1
            if code >= self.num_groups or address & 1:
                return
            group = self.groups[code]
            group.owner = data & 0xFF
            group.quantum = max(data >> 8 & 0xFFF, MIN_GROUP_QUANTUM)
            return
        if address == SLICE_CONTROL:
            self.enabled = bool(data & 1)
            if self.eco:
                self.debt_enabled = bool(data >> 1 & 1)
            return
        if address == SLICE_STATUS and data >> 1 & 1:
            self.refused_code = False
