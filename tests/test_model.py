# =====================================================================
# test_model.py
# Self-test of the Python reference model
# =====================================================================

import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_tracker_case
import wdb_model as model

KEY = 0x0123_4567_89AB_CDEF


def tracking_partition(threshold=4, epoch_length=1_000_000, min_interval=50, key=KEY):
    partition = model.Partition(wq_depth=8)
    partition.write_register(model.REG_KEY, key, 0)
    partition.write_register(model.REG_THRESHOLD, threshold, 0)
    partition.write_register(model.REG_EPOCH_LENGTH, epoch_length, 0)
    partition.write_register(model.REG_MIN_INTERVAL, min_interval, 0)
    partition.write_register(model.REG_CONTROL, 1, 0)
    return partition


def row_with_indices(key, index_a, index_b, avoid=()):
    for high in range(64):
        x = model.unpermute(key, (high << 18) | (index_b << 9) | index_a)
        if x >> 23 == 0 and (x >> 18, x & 0x3FFFF) not in avoid:
            return x >> 18, x & 0x3FFFF
    raise AssertionError("no such row")


class AddressTest(unittest.TestCase):

    def test_split(self):
        address = model.make_host_address(5, 17, 0x2ABCD, 0x1F35, byte=0x2A)
        split = model.split_host_address(address)
        self.assertEqual((split.subchannel, split.bank, split.row, split.column), (5, 17, 0x2ABCD, 0x1F35))
        self.assertEqual(split.line, address >> 9)
        self.assertEqual((address >> 16) & 0x1F, 17)
        self.assertEqual((address >> 21) & 0x3FFFF, 0x2ABCD)
        self.assertEqual((address >> 39) & 0x7F, 0x1F35 >> 7)


class PermutationTest(unittest.TestCase):

    @staticmethod
    def reference(key, bank, row):
        def rotate(bits, amount):
            return bits[amount:] + bits[:amount]

        def word(value):
            return format(value, "012b")

        x = format((bank << 18) | row, "024b")
        left, right = x[:12], x[12:]
        for i in range(4):
            t = word(int(right, 2) ^ ((key >> (16 * i)) & 0xFFF))
            f = int(rotate(t, 1), 2) ^ (int(rotate(t, 3), 2) & int(rotate(t, 7), 2)) ^ int(rotate(t, 5), 2)
            left, right = right, word(int(left, 2) ^ f)
        return int(left + right, 2)

    def test_against_bit_string_form(self):
        rng = random.Random(1)
        for _ in range(200):
            key, bank, row = rng.getrandbits(64), rng.randrange(32), rng.getrandbits(18)
            self.assertEqual(model.permute(key, bank, row), self.reference(key, bank, row))

    def test_inverse(self):
        rng = random.Random(2)
        for _ in range(200):
            key, value = rng.getrandbits(64), rng.getrandbits(24)
            x = model.unpermute(key, value)
            left, right = x >> 12, x & 0xFFF
            for subkey in model.subkeys(key):
                left, right = right, left ^ model.round_function(right, subkey)
            self.assertEqual((left << 12) | right, value)

    def test_indices(self):
        y = model.permute(KEY, 3, 1000)
        self.assertEqual(model.table_indices(KEY, 3, 1000), (y & 0x1FF, (y >> 9) & 0x1FF))


class TrackerTest(unittest.TestCase):

    def test_threshold_in_both_tables(self):
        partition = tracking_partition(threshold=4)
        results = [partition.notice(7, 1234, 10 * i) for i in range(6)]
        self.assertEqual([r.blacklisted for r in results], [False, False, False, True, True, True])
        self.assertEqual([r.count_a for r in results], [1, 2, 3, 4, 5, 6])

    def test_collision_in_one_table(self):
        partition = tracking_partition(threshold=4)
        index_a, index_b = model.table_indices(KEY, 7, 1234)
        other = row_with_indices(KEY, index_a, index_b ^ 0x55)
        for i in range(4):
            partition.notice(7, 1234, 10 * i)
        result = partition.notice(*other, 100)
        self.assertEqual((result.blacklisted, result.count_a, result.count_b), (False, 5, 1))

    def test_aliased_row_is_blacklisted(self):
        partition = tracking_partition(threshold=4)
        alias = row_with_indices(KEY, *model.table_indices(KEY, 7, 1234), avoid={(7, 1234)})
        for i in range(4):
            partition.notice(7, 1234, 10 * i)
        self.assertTrue(partition.notice(*alias, 100).blacklisted)

    def test_epochs_and_lazy_clear(self):
        partition = tracking_partition(threshold=100, epoch_length=100)
        counts = [partition.notice(1, 2, t).count_a for t in (10, 20, 150, 250, 450)]
        self.assertEqual(counts, [1, 2, 3, 2, 1])

    def test_boundary_between_read_and_write_back(self):
        partition = tracking_partition(threshold=100, epoch_length=100)
        counts = [partition.notice(1, 2, t).count_a for t in (97, 150, 250)]
        self.assertEqual(counts, [1, 2, 2])
        index = model.table_indices(KEY, 1, 2)[0]
        self.assertEqual(partition.table_a.ages[index >> 1], 0)

    def test_epochs_run_from_reset(self):
        partition = model.Partition()
        partition.write_register(model.REG_EPOCH_LENGTH, 100, 0)
        partition.write_register(model.REG_THRESHOLD, 100, 0)
        partition.write_register(model.REG_CONTROL, 1, 150)
        counts = [partition.notice(1, 2, t).count_a for t in (160, 240, 390)]
        self.assertEqual(counts, [1, 2, 2])

    def test_length_write_ends_the_epoch(self):
        partition = tracking_partition(threshold=100, epoch_length=model.EPOCH_LENGTH_RESET)
        partition.notice(1, 2, 400)
        partition.write_register(model.REG_EPOCH_LENGTH, 100, 500)
        counts = [partition.notice(1, 2, t).count_a for t in (502, 650, 810)]
        self.assertEqual(counts, [2, 2, 1])

    def test_neighbour_entry_survives_write_back(self):
        partition = tracking_partition(threshold=100, epoch_length=100)
        index_a, _ = model.table_indices(KEY, 1, 2)
        neighbour = row_with_indices(KEY, index_a ^ 1, 0x1AB)
        partition.notice(*neighbour, 10)
        partition.notice(1, 2, 150)
        self.assertEqual(partition.notice(*neighbour, 160).count_a, 2)

    def test_saturation(self):
        partition = tracking_partition(threshold=10)
        index_a, index_b = model.table_indices(KEY, 4, 5)
        for table, index in ((partition.table_a, index_a), (partition.table_b, index_b)):
            table.counts[index] = [model.COUNT_MAX - 1, model.COUNT_MAX - 1]
            table.ages[index >> 1] = 0
        results = [partition.notice(4, 5, t) for t in (10, 20, 30)]
        self.assertEqual([r.count_a for r in results], [model.COUNT_MAX] * 3)
        self.assertTrue(all(r.blacklisted for r in results))

    def test_tracking_disabled(self):
        partition = tracking_partition(threshold=1)
        partition.write_register(model.REG_CONTROL, 0, 5)
        self.assertFalse(partition.notice(1, 1, 10).tracked)
        self.assertTrue(partition.write_register(model.REG_KEY, 1, 11))
        partition.write_register(model.REG_CONTROL, 1, 12)
        self.assertFalse(partition.write_register(model.REG_KEY, 2, 13))
        self.assertEqual(partition.read_register(model.REG_STATUS), 1 << model.STATUS_KEY_REFUSED)
        self.assertEqual(partition.key, 1)

    def test_history_restart_expiry_and_overflow(self):
        partition = tracking_partition(threshold=1, min_interval=50)
        self.assertEqual(partition.notice(0, 100, 0).action, model.HistoryAction.MADE)
        self.assertEqual(partition.notice(0, 100, 40).action, model.HistoryAction.RESTARTED)
        self.assertTrue(partition.row_held(0, 100, 43 + 49))
        self.assertFalse(partition.row_held(0, 100, 43 + 50))
        self.assertEqual(partition.notice(0, 100, 100).action, model.HistoryAction.MADE)
        actions = [partition.notice(1, row, 102 + 2 * row).action for row in range(16)]
        self.assertEqual(actions[:15], [model.HistoryAction.MADE] * 15)
        self.assertEqual(actions[15], model.HistoryAction.OVERFLOW)
        self.assertTrue(partition.read_register(model.REG_STATUS) & (1 << model.STATUS_HISTORY_FULL))
        self.assertTrue(partition.overflow_active(1, 135 + 49))
        self.assertFalse(partition.overflow_active(1, 135 + 50))

    def test_entry_expiring_at_the_make_edge_is_occupied(self):
        partition = tracking_partition(threshold=1, min_interval=40)
        for row in range(16):
            partition.notice(2, row, 2 * row)
        result = partition.notice(3, 0, 40)
        self.assertEqual(result.update_edge, 43)
        self.assertEqual(result.action, model.HistoryAction.OVERFLOW)
        self.assertEqual(partition.notice(3, 1, 42).action, model.HistoryAction.MADE)

    def test_done(self):
        partition = tracking_partition(threshold=1)
        partition.notice(6, 9, 0)
        self.assertEqual(partition.rfm_request(3), 1 << 6)
        partition.rfm_done(6, 4)
        self.assertEqual(partition.rfm_request(5), 0)
        partition.rfm_done(6, 6)
        self.assertTrue(partition.read_register(model.REG_STATUS) & (1 << model.STATUS_DONE_UNMATCHED))

    def test_done_and_blacklisting_at_one_edge(self):
        partition = tracking_partition(threshold=1)
        partition.notice(6, 9, 0)
        partition.notice(6, 9, 10)
        partition.rfm_done(6, 12)
        self.assertTrue(partition.rfm_pending(6, 20))


class QueueTest(unittest.TestCase):

    def setUp(self):
        self.partition = tracking_partition(threshold=1, min_interval=20)
        for edge in range(1, 9):
            self.partition.drain_credit(edge)

    def test_replace_and_supersede(self):
        p = self.partition
        line = model.make_line(1, 2, 3)
        self.assertEqual(p.enqueue(line, 10, 10).kind, model.EnqueueKind.NEW)
        result = p.enqueue(line, 11, 11)
        self.assertEqual((result.kind, result.freed_pool_line), (model.EnqueueKind.REPLACED, 10))
        picked = p.pick(12)
        self.assertEqual(picked.pool_line, 11)
        self.assertEqual(p.enqueue(line, 12, 12).kind, model.EnqueueKind.SUPERSEDED)
        self.assertEqual(p.lookup(line, 13), (True, 12))
        self.assertEqual(p.complete(14).pool_line, 11)
        self.assertEqual(p.lookup(line, 15), (True, 12))

    def test_pick_order_with_holds(self):
        p = self.partition
        held = model.make_line(4, 7, 0)
        free = model.make_line(5, 8, 0)
        p.notice(4, 7, 10)
        p.rfm_done(4, 14)
        p.enqueue(held, 1, 20)
        p.enqueue(free, 2, 21)
        self.assertEqual(p.pick(22).line, free)
        self.assertIsNone(p.pick(23))
        self.assertIsNone(p.pick(33))
        self.assertEqual(p.pick(34).line, held)
        self.assertEqual(p.complete(40).line, free)

    def test_notice_blocks_pick_four_edges_after_capture(self):
        p = self.partition
        line = model.make_line(9, 9, 9)
        p.enqueue(line, 1, 9)
        p.notice(9, 1, 10)
        self.assertTrue(p.ready(p.entries[0], 13))
        self.assertFalse(p.ready(p.entries[0], 14))

    def test_phy_reset(self):
        p = self.partition
        first = model.make_line(1, 1, 1)
        second = model.make_line(2, 2, 2)
        p.enqueue(first, 1, 10)
        p.enqueue(second, 2, 11)
        p.pick(12)
        p.pick(13)
        p.enqueue(first, 3, 14)
        freed = p.phy_reset()
        self.assertEqual([entry.pool_line for entry in freed], [1])
        self.assertEqual(p.pick(15).line, second)


class BlockTest(unittest.TestCase):

    def setUp(self):
        self.block = model.WriteBuffer(wq_depth=8)
        self.address = model.make_host_address(3, 4, 5, 6)

    def test_forward_newest(self):
        block = self.block
        self.assertEqual(block.forward(self.address, 1), (False, 0))
        block.host_write(self.address, 0xA, 2)
        token = block.forward_request(self.address, 3)
        block.host_write(self.address, 0xB, 3)
        self.assertEqual(block.forward_response(token), (True, 0xA))
        self.assertEqual(block.forward(self.address, 4), (True, 0xB))

    def test_pool_line_kept_for_pending_forward(self):
        block = self.block
        pool = block.pools[3]
        block.host_write(self.address, 0xA, 1)
        token = block.forward_request(self.address, 2)
        block.host_write(self.address, 0xB, 2)
        self.assertIn(token.pool_line, pool.free)
        self.assertNotIn(token.pool_line, pool.allocatable())
        block.forward_response(token)
        self.assertIn(token.pool_line, pool.allocatable())

    def test_drain_and_complete(self):
        block = self.block
        block.host_write(self.address, (0xC << 256) | 0xD, 1)
        block.drain_credit(3, 2)
        notice = block.drain_pick(3, 3)
        self.assertEqual((notice.bank, notice.row, notice.column), (4, 5, 6))
        self.assertEqual(block.drain_send(3)[1:], (0xD, 0xC))
        self.assertEqual(block.forward(self.address, 4), (True, (0xC << 256) | 0xD))
        block.drain_complete(3, 5)
        self.assertEqual(block.forward(self.address, 6), (False, 0))
        self.assertEqual((block.read_register("top", model.REG_FREE_LINES) >> 21) & 0x7F, 64)


    def test_phy_reset_completes_sent_lines(self):
        block = self.block
        other = model.make_host_address(3, 4, 5, 7)
        block.host_write(self.address, 0xA, 1)
        block.host_write(other, 0xB, 2)
        block.drain_credit(3, 3)
        block.drain_credit(3, 4)
        block.drain_pick(3, 5)
        block.drain_pick(3, 6)
        block.drain_send(3)
        block.phy_reset(1)
        self.assertEqual(block.forward(self.address, 7), (False, 0))
        self.assertEqual(block.forward(other, 7), (True, 0xB))
        self.assertEqual(len(block.pools[3].allocatable()), 63)


class GeneratedCaseTest(unittest.TestCase):

    def test_case_files_are_current(self):
        key, notices, _ = gen_tracker_case.build(gen_tracker_case.DEFAULT_SEED)
        results, status = gen_tracker_case.run(key, notices, 0)
        with tempfile.TemporaryDirectory() as directory:
            gen_tracker_case.write_files(directory, gen_tracker_case.DEFAULT_SEED, key, notices, results, status)
            for name in ("tracker_act.hex", "tracker_expect.hex"):
                with open(os.path.join(directory, name)) as fresh, \
                     open(os.path.join(ROOT, "tests", "cases", name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)


if __name__ == "__main__":
    unittest.main()
