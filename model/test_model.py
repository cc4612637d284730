import unittest

from model import buckets, records
from model.buckets import QUEUE, TENANT
from model.qsch_top import BlockModel

SLICE0 = 0x40000


def tenant_rate(ops_code, byte_code, quantum):
    return ops_code | byte_code << 7 | quantum << 14


def group_config(owner, quantum):
    return owner | quantum << 8


def queue_param(ops_code, byte_code, group):
    return ops_code | byte_code << 7 | group << 14


class RateCodes(unittest.TestCase):
    def test_code_0x35_over_100_ticks(self):
        self.assertEqual(buckets.rate(0x35), 40)
        self.assertEqual(buckets.refill(0, 0x35, 100, QUEUE.byte_depth), 4000)
        self.assertEqual(4000 / QUEUE.byte_scale, 15.625)
        self.assertEqual(4000 / TENANT.byte_scale, 250)

    def test_largest_and_zero_mantissa(self):
        self.assertEqual(buckets.rate(0x7F), 15 << 7)
        self.assertEqual(buckets.rate(0x70), 0)
        self.assertEqual(buckets.refill(5, 0x70, 1000, QUEUE.byte_depth), 5)

    def test_unmetered_is_left_alone(self):
        self.assertEqual(buckets.refill(123, 0, 5000, QUEUE.byte_depth), 123)

    def test_depth_saturates_and_excess_stays(self):
        self.assertEqual(QUEUE.byte_depth, 1 << 20)
        self.assertEqual(buckets.refill(QUEUE.byte_depth - 10, 0x35, 100, QUEUE.byte_depth),
                         QUEUE.byte_depth)
        self.assertEqual(buckets.refill(QUEUE.byte_depth + 1, 0x35, 100, QUEUE.byte_depth),
                         QUEUE.byte_depth + 1)

    def test_tenant_elapsed_limit(self):
        self.assertEqual(TENANT.max_elapsed, 524287)
        self.assertEqual(TENANT.byte_depth, 16384 * 16)
        self.assertEqual(TENANT.ops_depth_lsb, 64 * 16)


class Admission(unittest.TestCase):
    def test_base_rule(self):
        full = 2047 * 256
        self.assertTrue(buckets.admitted(256, full, 0x35, 0x35, 2047))
        self.assertFalse(buckets.admitted(255, full, 0x35, 0x35, 2047))
        self.assertFalse(buckets.admitted(256, full - 1, 0x35, 0x35, 2047))
        self.assertTrue(buckets.admitted(0, 0, 0, 0, 2047))
        self.assertTrue(buckets.admitted(256, 0, 0x35, 0x35, 0))

    def test_charge_of_zero_length(self):
        self.assertEqual(buckets.charge(256, 100, 0x35, 0x35, 0), (0, 100))

    def test_wait_and_window(self):
        self.assertEqual(buckets.wait_ticks(256, 0, 0x35, 0x35, 10), 64)
        self.assertEqual(buckets.reappend_window(64), (64, 192))
        self.assertIsNone(buckets.wait_ticks(256, 0, 0x35, 0x70, 10))
        self.assertEqual(buckets.reappend_window(None), (1024, 2112))
        self.assertEqual(buckets.reappend_window(5000), (1024, 2112))

    def test_debt_rule(self):
        self.assertTrue(buckets.admitted(256, 1, 0x35, 0x35, 2047, debt_allowed=True))
        self.assertFalse(buckets.admitted(256, 0, 0x35, 0x35, 2047, debt_allowed=True))
        ops, bytes_ = buckets.charge(256, 1, 0x35, 0x35, 2047)
        self.assertEqual(bytes_, 1 - 2047 * 256)
        self.assertGreaterEqual(bytes_, -buckets.MAX_LENGTH * QUEUE.byte_scale)


class Records(unittest.TestCase):
    def test_command_record(self):
        self.assertEqual(records.command_record(0x123, 0x45, 0x7FF), 0x4123450007FF)

    def test_read_response(self):
        self.assertEqual(records.response_record(0xA5, 0x51534348), 0x80A551534348)

    def test_beats(self):
        beat = records.decode_beat(0x1000_0ABC_0000_07FF)
        self.assertEqual((beat.opcode, beat.queue, beat.length), (1, 0xABC, 0x7FF))
        beat = records.decode_beat(0x200F_2001_DEAD_BEEF)
        self.assertEqual((beat.address, beat.data), (0xF2001, 0xDEADBEEF))
        beat = records.decode_beat(0x3004_1000_FFFF_FF5A)
        self.assertEqual((beat.address, beat.tag), (0x41000, 0x5A))
        self.assertEqual(records.decode_beat(0x7000_0000_0000_0001).opcode, 7)


class Configuration(unittest.TestCase):
    def setUp(self):
        self.block = BlockModel()

    def test_reset_values(self):
        block = self.block
        self.assertEqual(block.config_read(0x00000), 0x51534348)
        self.assertEqual(block.config_read(0x00001), 0x3)
        self.assertEqual(block.config_read(0x10000), 32752 << 14)
        self.assertEqual(block.config_read(0x10003), 0x1)
        self.assertEqual(block.config_read(SLICE0 + 0x1000), 2047 << 8)
        self.assertEqual(block.config_read(SLICE0 + 0x2000), 0x1)
        self.assertEqual(block.config_read(SLICE0 + 0x2001), 0x1)
        self.assertEqual(block.config_read(0x30000), 0)

    def test_clamps(self):
        block = self.block
        block.config_write(0x10004, tenant_rate(1, 2, 100))
        self.assertEqual(block.config_read(0x10004), tenant_rate(1, 2, 32752))
        block.config_write(SLICE0 + 0x1002, group_config(9, 5))
        self.assertEqual(block.config_read(SLICE0 + 0x1002), group_config(9, 2047))
        block.config_write(SLICE0 + 0x1002, group_config(9, 4095))
        self.assertEqual(block.config_read(SLICE0 + 0x1002), group_config(9, 4095))

    def test_group_code_refused(self):
        block = self.block
        block.config_write(SLICE0 + 7, queue_param(3, 4, 5))
        block.config_write(SLICE0 + 7, queue_param(9, 9, 64))
        self.assertEqual(block.config_read(SLICE0 + 7), queue_param(3, 4, 5))
        self.assertEqual(block.config_read(SLICE0 + 0x2001), 0x3)
        block.config_write(SLICE0 + 0x2001, 0x1)
        self.assertEqual(block.config_read(SLICE0 + 0x2001), 0x3)
        block.config_write(SLICE0 + 0x2001, 0x2)
        self.assertEqual(block.config_read(SLICE0 + 0x2001), 0x1)
        block.config_write(SLICE0 + 0x1000 + 2 * 64, group_config(1, 3000))
        self.assertEqual(block.config_read(SLICE0 + 0x1000 + 2 * 64), 0)

    def test_group_codes_at_the_default_size(self):
        block = self.block
        block.config_write(SLICE0 + 7, queue_param(0, 0, 47))
        self.assertEqual(block.config_read(SLICE0 + 7), queue_param(0, 0, 47))
        self.assertEqual(block.config_read(SLICE0 + 0x2001), 0x1)
        block.config_write(SLICE0 + 7, queue_param(0, 0, 48))
        self.assertEqual(block.config_read(SLICE0 + 7), queue_param(0, 0, 47))
        self.assertEqual(block.config_read(SLICE0 + 0x2001), 0x3)
        block.config_write(SLICE0 + 0x1000 + 2 * 47, group_config(3, 3000))
        block.config_write(SLICE0 + 0x1000 + 2 * 48, group_config(3, 3000))
        self.assertEqual(block.config_read(SLICE0 + 0x1000 + 2 * 47), group_config(3, 3000))
        self.assertEqual(block.config_read(SLICE0 + 0x1000 + 2 * 48), 0)

    def test_reset_values_after_traffic(self):
        block = self.block
        block.config_write(0x10000, tenant_rate(0, 0x35, 40000))
        block.config_write(SLICE0 + 0x1000, group_config(9, 3000))
        block.config_write(SLICE0 + 3, queue_param(0x11, 0x22, 0))
        block.advance(500)
        block.update(3, 10)
        self.assertEqual(block.pull(0), records.command_record(3, 9, 10))
        self.assertNotEqual(block.config_read(0x10000 + 4 * 9 + 2), 0)
        block.core_reset()
        self.assertEqual(block.config_read(0x10000), 32752 << 14)
        self.assertEqual(block.config_read(0x10001), 0)
        self.assertEqual(block.config_read(0x10002), 0)
        self.assertEqual(block.config_read(0x10003), 0x1)
        self.assertEqual(block.config_read(0x10000 + 4 * 9 + 2), 0)
        self.assertEqual(block.config_read(SLICE0 + 0x1000), 2047 << 8)
        self.assertEqual(block.config_read(SLICE0 + 0x1001), 0)
        self.assertEqual(block.config_read(SLICE0 + 3), 0)
        self.assertEqual(block.config_read(SLICE0 + 0x0800 + 2 * 3), 0)
        self.assertEqual(block.config_read(SLICE0 + 0x0801 + 2 * 3), 0)

    def test_control_bit_one_by_revision(self):
        self.block.config_write(SLICE0 + 0x2000, 0x3)
        self.assertEqual(self.block.config_read(SLICE0 + 0x2000), 0x1)
        eco = BlockModel(eco=True)
        eco.config_write(SLICE0 + 0x2000, 0x3)
        self.assertEqual(eco.config_read(SLICE0 + 0x2000), 0x3)

    def test_read_response_through_ingress(self):
        record = self.block.ingress(records.read_beat(0x00000, 0x33))
        self.assertEqual(record, records.response_record(0x33, 0x51534348))


class GroupPick(unittest.TestCase):
    def setUp(self):
        self.block = BlockModel()
        self.slice = self.block.slices[0]

    def test_weights_by_quantum(self):
        block = self.block
        block.config_write(SLICE0 + 0x1002, group_config(0, 2047))
        block.config_write(SLICE0 + 0x1004, group_config(0, 4094))
        for queue in range(8):
            block.config_write(SLICE0 + queue, queue_param(0, 0, 1 + queue % 2))
            block.update(queue, 2047)
        groups = []
        for _ in range(6):
            result = self.slice.pull(0)
            groups.append(result.group)
            block.update(result.queue, 2047)
        self.assertEqual(groups.count(2), 2 * groups.count(1))

    def test_only_non_empty_groups_replenished(self):
        block = self.block
        block.config_write(SLICE0 + 0x1002, group_config(0, 3000))
        block.config_write(SLICE0 + 0x1004, group_config(0, 3000))
        block.config_write(SLICE0 + 0, queue_param(0, 0, 1))
        for _ in range(5):
            block.update(0, 2047)
            self.slice.pull(0)
        self.assertEqual(self.slice.groups[2].deficit, 0)

    def test_charge_dropped_on_last_queue(self):
        block = self.block
        block.config_write(SLICE0 + 0, queue_param(0, 0, 3))
        block.update(0, 100)
        result = self.slice.pull(0)
        self.assertTrue(result.hit)
        self.assertEqual(block.config_read(SLICE0 + 0x1001 + 2 * 3), 0)

    def test_deficit_kept_while_list_holds_queues(self):
        block = self.block
        for queue in range(2):
            block.config_write(SLICE0 + queue, queue_param(0, 0, 3))
            block.update(queue, 100)
        self.slice.pull(0)
        self.assertEqual(block.config_read(SLICE0 + 0x1001 + 2 * 3), (2047 - 100) | 1 << 16)

    def test_pending_update_keeps_place(self):
        block = self.block
        for queue in (4, 5):
            block.update(queue, 10)
        block.update(4, 20)
        first = self.slice.pull(0)
        self.assertEqual((first.queue, first.length), (4, 20))

    def test_disabled_slice(self):
        block = self.block
        block.update(4, 10)
        block.config_write(SLICE0 + 0x2000, 0)
        self.assertEqual(self.slice.work(), 0)
        self.assertFalse(self.slice.pull(0).hit)
        block.config_write(SLICE0 + 0x2000, 1)
        self.assertTrue(self.slice.pull(0).hit)

    def test_owner_write_moves_work(self):
        block = self.block
        block.update(4, 10)
        self.assertEqual(self.slice.work(), 1)
        block.config_write(SLICE0 + 0x1000, group_config(77, 2047))
        self.assertEqual(self.slice.work(), 1 << 77)
        self.assertEqual(block.pull(0), records.command_record(4, 77, 10))


class LateGroupCharge(unittest.TestCase):
    def groups_taken(self, late):
        block = BlockModel(late_group_charge=late)
        slice_ = block.slices[0]
        for queue in range(6):
            block.config_write(SLICE0 + queue, queue_param(0, 0, 1 + queue % 2))
            block.update(queue, 2047)
        groups = []
        for _ in range(40):
            result = slice_.pull(0)
            groups.append(result.group)
            block.update(result.queue, 2047)
        slice_.settle()
        return groups

    def longest_run(self, groups):
        longest = run = 0
        for index, group in enumerate(groups):
            run = run + 1 if index and group == groups[index - 1] else 1
            longest = max(longest, run)
        return longest

    def test_immediate_charges_alternate(self):
        groups = self.groups_taken(False)
        self.assertEqual(self.longest_run(groups), 1)

    def test_late_charge_takes_a_group_once_more(self):
        groups = self.groups_taken(True)
        self.assertEqual(groups[:3], [1, 2, 2])
        self.assertEqual(self.longest_run(groups), 2)
        self.assertLessEqual(abs(groups.count(1) - groups.count(2)), 1)

    def test_late_charge_dropped_when_the_next_pop_empties_the_list(self):
        block = BlockModel(late_group_charge=True)
        slice_ = block.slices[0]
        for queue in range(2):
            block.config_write(SLICE0 + queue, queue_param(0, 0, 4))
            block.update(queue, 100)
        slice_.pull(0)
        slice_.pull(0)
        block.update(0, 100)
        slice_.settle()
        self.assertEqual(block.config_read(SLICE0 + 0x1001 + 2 * 4), 1 << 16)


class Parking(unittest.TestCase):
    def test_refused_queue_returns_at_its_wait(self):
        block = BlockModel()
        block.config_write(SLICE0 + 9, queue_param(0, 0x35, 0))
        block.update(9, 10)
        self.assertIsNone(block.pull(0))
        self.assertEqual(block.slices[0].work(), 0)
        block.advance(63)
        self.assertEqual(block.slices[0].work(), 0)
        block.advance(1)
        self.assertEqual(block.slices[0].work(), 1)
        self.assertEqual(block.pull(0), records.command_record(9, 0, 10))

    def test_update_while_parked_replaces_length(self):
        block = BlockModel()
        block.config_write(SLICE0 + 9, queue_param(0, 0x35, 0))
        block.update(9, 10)
        block.pull(0)
        block.update(9, 5)
        block.advance(64)
        self.assertEqual(block.pull(0), records.command_record(9, 0, 5))


class TenantPick(unittest.TestCase):
    def test_per_slot_round_and_pending_quantum(self):
        block = BlockModel()
        block.config_write(SLICE0 + 0x1000, group_config(5, 2047))
        block.config_write(0x50000 + 0x1000, group_config(6, 2047))
        block.update(0, 100)
        block.update(1024, 100)
        self.assertEqual(block.pull(0) >> 24 & 0xFF, 5)
        self.assertEqual(block.config_read(0x10000 + 4 * 6 + 3), 0x1)
        self.assertEqual(block.pull(1) >> 24 & 0xFF, 6)

    def test_throttled_tenant_does_not_stop_others(self):
        block = BlockModel()
        block.config_write(SLICE0 + 0x1000, group_config(1, 2047))
        block.config_write(SLICE0 + 0x1002, group_config(2, 2047))
        block.config_write(SLICE0 + 0x40, queue_param(0, 0, 0))
        for queue in range(0x41, 0x48):
            block.config_write(SLICE0 + queue, queue_param(0, 0, 1))
        block.update(0x40, 2047)
        block.config_write(0x10004, tenant_rate(0, 0x01, 32752))
        block.tenants[1].deficit = 1000
        for queue in range(0x41, 0x48):
            block.update(queue, 2047)
        self.assertFalse(block.in_profile(1))
        tenants = []
        for _ in range(40):
            kind, fields = records.decode_record(block.pull(0))
            tenants.append(fields["tenant"])
            block.update(fields["queue"], 2047)
        self.assertEqual(tenants, [2] * 40)
        self.assertEqual(block.tenants[1].deficit, 1000)

    def test_weights_one_to_eight(self):
        block = BlockModel()
        block.config_write(0x10000 + 4 * 1, tenant_rate(0, 0, 32752))
        block.config_write(0x10000 + 4 * 2, tenant_rate(0, 0, 8 * 32752))
        block.config_write(SLICE0 + 0x1000, group_config(1, 2047))
        block.config_write(SLICE0 + 0x1002, group_config(2, 2047))
        for queue in range(8):
            block.config_write(SLICE0 + queue, queue_param(0, 0, queue % 2))
            block.update(queue, 2047)
        served = {1: 0, 2: 0}
        for _ in range(9 * 16 * 4):
            record = block.pull(0)
            kind, fields = records.decode_record(record)
            served[fields["tenant"]] += 1
            block.update(fields["queue"], 2047)
        self.assertEqual(served[2], 8 * served[1])

    def test_idle_tenant_banks_nothing(self):
        block = BlockModel()
        block.update(0, 100)
        block.pull(0)
        self.assertEqual(block.config_read(0x10002) >> 12, (-100) & 0xFFFFF)


class TenantMeter(unittest.TestCase):
    def test_return_from_deep_debt_across_stamp_wraps(self):
        block = BlockModel()
        block.config_write(0x10000, tenant_rate(0, 0x01, 32752))
        block.advance(1)
        self.assertTrue(block.in_profile(0))
        for _ in range(16):
            block.charge_tenant(0, 2047)
        self.assertEqual(block.tenants[0].bytes, 1 - 16 * 2047 * 16)
        self.assertEqual(block.saturations, 0)
        block.advance(16 * 2047 * 16 - 1)
        self.assertFalse(block.in_profile(0))
        block.advance(1)
        self.assertTrue(block.in_profile(0))
        self.assertEqual(block.config_read(0x10003) & 1, 1)

    def test_rate_write_refills_at_old_rate(self):
        block = BlockModel()
        block.config_write(0x10000, tenant_rate(0, 0x35, 32752))
        block.advance(100)
        block.config_write(0x10000, tenant_rate(0, 0x01, 32752))
        self.assertEqual(block.config_read(0x10001) & 0xFFFFF, 4000)
        self.assertEqual(block.config_read(0x10002) & 0xFFF, 100)


class Overshoot(unittest.TestCase):
    def dispatches_until_out_of_profile(self, lag):
        block = BlockModel(charge_lag=lag)
        block.config_write(0x10000, tenant_rate(0, 0x01, 32752))
        block.advance(1)
        for queue in range(4096):
            if queue & 0x3FF < 24:
                block.update(queue, 2047)
        count = 0
        for _ in range(64):
            record = block.pull()
            if record is not None:
                count += 1
                kind, fields = records.decode_record(record)
                block.update(fields["queue"], 2047)
        block.settle()
        return block, count

    def test_bound_counts_the_exhausting_command(self):
        block, count = self.dispatches_until_out_of_profile(15)
        self.assertEqual(count, 16)
        self.assertEqual(block.tenants[0].bytes, 1 - 16 * 2047 * 16)
        self.assertGreaterEqual(block.tenants[0].bytes, -16 * 2047 * 16)
        self.assertEqual(block.saturations, 0)
        self.assertFalse(block.in_profile(0))

    def test_lag_of_the_top_pipeline(self):
        block, count = self.dispatches_until_out_of_profile(14)
        self.assertEqual(count, 15)

    def test_no_lag(self):
        block, count = self.dispatches_until_out_of_profile(0)
        self.assertEqual(count, 1)

    def test_lag_beyond_the_bound_refused(self):
        with self.assertRaises(ValueError):
            BlockModel(charge_lag=16)


class IdleQueue(unittest.TestCase):
    def test_refill_beyond_the_stamp_period(self):
        block = BlockModel()
        block.config_write(SLICE0 + 9, queue_param(0, 0x01, 0))
        block.advance(100000)
        block.update(9, 390)
        self.assertEqual(block.pull(0), records.command_record(9, 0, 390))
        self.assertEqual(block.config_read(SLICE0 + 0x0800 + 2 * 9) & 0xFFFFFF, 100000 - 390 * 256)


class TimeKeeping(unittest.TestCase):
    def test_reference_reset_holds_now(self):
        block = BlockModel()
        block.advance(10)
        block.ref_reset(True)
        block.advance(10)
        self.assertEqual(block.config_read(0x00002), 10)
        self.assertEqual(block.config_read(0x00001), 0x1)
        block.ref_reset(False)
        block.advance(1)
        self.assertEqual(block.now, 11)

    def test_core_reset_restarts_now(self):
        block = BlockModel()
        block.advance(70000)
        self.assertEqual(block.now, 70000 - 65536)
        block.core_reset()
        self.assertEqual(block.now, 0)


if __name__ == "__main__":
    unittest.main()
