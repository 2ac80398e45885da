#!/usr/bin/env python3
# =====================================================================
# gen_tracker_case.py
# Activation notice case for the tracker testbench
# =====================================================================
#
# Writes tests/cases/tracker_act.hex and tests/cases/tracker_expect.hex,
# both readable with $readmemh into arrays of 64-bit words. Lines that
# start with // are comments.
#
# tracker_act.hex, three setting words, then one word per notice:
#   word 0         KEY
#   word 1         THRESHOLD[63:48]  MIN_INTERVAL[47:32]  EPOCH_LENGTH[31:0]
#   word 2         NOTICES[63:48]  SLACK[47:32]  SPACING[31:16]  STATUS[15:0]
#   word 3+i       GAP[63:48]  BANK[36:32]  ROW[17:0]
#
# GAP counts core cycles from the capture edge of the previous notice (0
# for the first). The testbench writes KEY, THRESHOLD, MIN_INTERVAL and
# CONTROL (bit 0 set) first, and EPOCH_LENGTH last, at least EPOCH_LENGTH
# cycles after the core reset ends. That write ends the running epoch,
# because the new length is below the cycles already counted, and the
# first notice must be captured between 0 and SLACK cycles after it
# takes effect. Sending the first notice as soon as the done frame of
# the write has come back meets this, and the results do not depend on
# where in that window it falls. A notice never follows a blacklisted
# notice of its own bank by less than SPACING cycles, so the testbench
# can see sch_rfm_req rise and clear it with a done before the next one.
# STATUS is the expected STATUS register after the last notice, with no
# unmatched done sent.
#
# tracker_expect.hex, one word per notice:
#   [63:60]  blacklisted (1) or not (0)
#   [59:56]  history action: 0 none, 1 entry made, 2 restarted, 3 overflow
#   [51:40]  table A index
#   [35:24]  table B index
#   [23:12]  active count in table A after this notice, saturated at FFF
#   [11:0]   active count in table B, likewise
# The indices and counts are given to diagnose a failure. The testbench
# checks the blacklisted bit through sch_rfm_req.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wdb_model as model


# ---------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------
THRESHOLD    = 24
EPOCH_LENGTH = 2000
MIN_INTERVAL = 300
SLACK        = 600
SPACING      = 16
DEFAULT_SEED = 7


# ---------------------------------------------------------------------
# Rows by their table indices
# ---------------------------------------------------------------------
def row_for(key, value):
    x = model.unpermute(key, value)
    if x >> 23:
        return None
    return x >> model.ROW_BITS, x & ((1 << model.ROW_BITS) - 1)


def find_row(key, rng, index_a, index_b, avoid):
    for _ in range(10000):
        high = rng.getrandbits(6)
        a = index_a if index_a is not None else rng.getrandbits(9)
        b = index_b if index_b is not None else rng.getrandbits(9)
        found = row_for(key, (high << 18) | (b << 9) | a)
        if found is not None and found not in avoid:
            return found
    raise RuntimeError("no row with the requested indices")


def aliases(key, bank, row):
    y = model.permute(key, bank, row)
    found = []
    for high in range(64):
        candidate = row_for(key, (high << 18) | (y & 0x3FFFF))
        if candidate is not None and candidate != (bank, row):
            found.append(candidate)
    return found


# ---------------------------------------------------------------------
# Sequence builder
# ---------------------------------------------------------------------
class Builder:
    """Places notices at times relative to the first one, only inside the
    part of each epoch that every start offset within SLACK agrees on."""

    def __init__(self, rng, key):
        self.rng = rng
        self.time = None
        self.notices = []
        self.partition = new_partition(key)
        self.blacklisted_at = {}

    def epoch_window(self, time):
        epoch = time // EPOCH_LENGTH
        first = epoch * EPOCH_LENGTH + (1 if epoch else 0)
        last = (epoch + 1) * EPOCH_LENGTH - SLACK - model.UPDATE_DELAY - 1
        return epoch, first, last

    def earliest(self, bank, gap):
        time = 0 if self.time is None else self.time + gap
        if bank in self.blacklisted_at:
            time = max(time, self.blacklisted_at[bank] + SPACING)
        epoch, first, last = self.epoch_window(time)
        if time < first:
            time = first
        if time > last:
            time = (epoch + 1) * EPOCH_LENGTH + 1
        return time

    def add(self, bank, row, gap=None):
        if gap is None:
            gap = self.rng.randint(2, 12)
        time = self.earliest(bank, gap)
        result = self.partition.notice(bank, row, time)
        self.time = time
        self.notices.append((time, bank, row))
        if result.blacklisted:
            self.blacklisted_at[bank] = time
        return result

    def skip_to_epoch(self, epoch):
        self.time = max(self.time, epoch * EPOCH_LENGTH)

    def wait(self, cycles):
        self.time += cycles


def new_partition(key):
    partition = model.Partition()
    partition.write_register(model.REG_KEY, key, 0)
    partition.write_register(model.REG_THRESHOLD, THRESHOLD, 0)
    partition.write_register(model.REG_EPOCH_LENGTH, EPOCH_LENGTH, 0)
    partition.write_register(model.REG_MIN_INTERVAL, MIN_INTERVAL, 0)
    partition.write_register(model.REG_CONTROL, 1, 0)
    return partition


# Register writes as the testbench makes them, the length last
def run(key, notices, offset):
    partition = model.Partition()
    partition.write_register(model.REG_KEY, key, 0)
    partition.write_register(model.REG_THRESHOLD, THRESHOLD, 0)
    partition.write_register(model.REG_MIN_INTERVAL, MIN_INTERVAL, 0)
    partition.write_register(model.REG_CONTROL, 1, 0)
    start = 2 * EPOCH_LENGTH
    partition.write_register(model.REG_EPOCH_LENGTH, EPOCH_LENGTH, start)
    results = []
    for time, bank, row in notices:
        results.append(partition.notice(bank, row, start + 1 + offset + time))
    return results, partition.status


# ---------------------------------------------------------------------
# Case
# ---------------------------------------------------------------------
def build(seed):
    rng = random.Random(seed)
    while True:
        key = rng.getrandbits(64)
        hot = (rng.randrange(model.BANKS), rng.getrandbits(model.ROW_BITS))
        hot_aliases = aliases(key, *hot)
        if len(hot_aliases) >= 20:
            break
    index_a, index_b = model.table_indices(key, *hot)
    used = {hot, *hot_aliases}
    only_a = find_row(key, rng, index_a, None, used)
    used.add(only_a)
    only_b = find_row(key, rng, None, index_b, used)
    used.add(only_b)
    neighbour = find_row(key, rng, index_a ^ 1, None, used)
    used.add(neighbour)
    both = hot_aliases[0]
    overflow_rows = hot_aliases[1:19]
    background = [find_row(key, rng, None, None, used) for _ in range(24)]
    stale = background[0]

    builder = Builder(rng, key)
    noise = lambda count: [builder.add(*rng.choice(background[1:])) for _ in range(count)]

    # Epoch 0: hot row crosses in A first, then in B
    builder.add(*stale)
    noise(6)
    for _ in range(5):
        builder.add(*only_a)
    for i in range(4):
        builder.add(*neighbour)
        builder.add(*hot)
    for _ in range(16):
        builder.add(*hot)
    for _ in range(3):
        builder.add(*only_b)
    builder.add(*hot)
    for _ in range(2):
        builder.add(*only_a)
    builder.add(*both)
    builder.add(*hot)
    for _ in range(3):
        builder.add(*stale)
    noise(8)

    # Epoch 1: the counts of epoch 0 still count
    builder.skip_to_epoch(1)
    noise(4)
    builder.add(*hot)
    builder.add(*neighbour)
    builder.add(*only_b)
    noise(6)

    # Epoch 2: epoch 0 is cleared, an untouched word reads zero
    builder.skip_to_epoch(2)
    noise(4)
    builder.add(*hot)
    builder.add(*stale)
    builder.add(*neighbour)
    noise(4)
    builder.wait(700)
    for _ in range(11):
        builder.add(*hot)

    # Epoch 3: the hot row crosses again, counted across the boundary
    builder.skip_to_epoch(3)
    for _ in range(14):
        builder.add(*hot)
    builder.wait(MIN_INTERVAL + 50)
    builder.add(*hot)

    # Epoch 4: history fills, overflow, reload, then free again
    builder.skip_to_epoch(4)
    for _ in range(9):
        builder.add(*hot)
    for row in overflow_rows[:17]:
        builder.add(*row, gap=2)
    builder.wait(MIN_INTERVAL + 20)
    builder.add(*overflow_rows[17])
    noise(6)

    return key, builder.notices, {"hot": hot, "only_a": only_a, "only_b": only_b,
                                  "neighbour": neighbour, "both": both}


def check_offsets(key, notices):
    reference, status = run(key, notices, 0)
    for offset in range(1, SLACK + 1):
        results, other_status = run(key, notices, offset)
        if other_status != status:
            raise RuntimeError(f"status differs at offset {offset}")
        for first, second in zip(reference, results):
            if (first.blacklisted, first.action, first.count_a, first.count_b) != \
               (second.blacklisted, second.action, second.count_a, second.count_b):
                raise RuntimeError(f"results differ at offset {offset}")
    return reference, status


def check_spacing(notices, results):
    last = {}
    for (time, bank, _), result in zip(notices, results):
        if bank in last and time - last[bank] < SPACING:
            raise RuntimeError(f"notice at {time} too close to a blacklisting in bank {bank}")
        if result.blacklisted:
            last[bank] = time


def check_coverage(results, rows, notices):
    actions = {result.action for result in results}
    blacklisted_rows = {(bank, row) for (_, bank, row), result in zip(notices, results) if result.blacklisted}
    missing = []
    if rows["hot"] not in blacklisted_rows or rows["both"] not in blacklisted_rows:
        missing.append("hot or aliased row not blacklisted")
    if rows["only_a"] in blacklisted_rows or rows["only_b"] in blacklisted_rows:
        missing.append("row colliding in one table blacklisted")
    if not set(model.HistoryAction) <= actions:
        missing.append("not every history action occurs")
    if missing:
        raise RuntimeError(", ".join(missing))


# ---------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------
def write_files(directory, seed, key, notices, results, status):
    banner = f"// generated by model/gen_tracker_case.py --seed {seed}, do not edit"
    act = [banner,
           "// settings: KEY, {THRESHOLD, MIN_INTERVAL, EPOCH_LENGTH}, {NOTICES, SLACK, SPACING, STATUS}",
           f"{key:016x}",
           f"{THRESHOLD:04x}{MIN_INTERVAL:04x}{EPOCH_LENGTH:08x}",
           f"{len(notices):04x}{SLACK:04x}{SPACING:04x}{status:04x}",
           "// notices: {GAP, BANK, ROW}"]
    previous = 0
    for time, bank, row in notices:
        act.append(f"{time - previous:04x}{bank:04x}{row:08x}")
        previous = time
    expect = [banner,
              "// {BLACKLISTED, ACTION, INDEX_A, INDEX_B, COUNT_A, COUNT_B} per notice"]
    for result in results:
        expect.append(f"{int(result.blacklisted):x}{int(result.action):x}0{result.index_a:03x}"
                      f"0{result.index_b:03x}{min(result.count_a, 0xFFF):03x}{min(result.count_b, 0xFFF):03x}")
    for name, lines in (("tracker_act.hex", act), ("tracker_expect.hex", expect)):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    args = parser.parse_args()

    key, notices, rows = build(args.seed)
    results, status = check_offsets(key, notices)
    check_spacing(notices, results)
    check_coverage(results, rows, notices)
    write_files(args.output, args.seed, key, notices, results, status)

    blacklisted = sum(result.blacklisted for result in results)
    print(f"{len(notices)} notices, {blacklisted} blacklisted, last at cycle {notices[-1][0]}, "
          f"status {status:#x}")


if __name__ == "__main__":
    main()
