#!/usr/bin/env python3

import argparse
import difflib
import pathlib
import sys

CHANNELS = 4
DIES = 4
PAGES_PER_BLOCK = 256
JOURNAL_RECORDS = 128

DATA_BLOCK_BASE = 0x010
SPARE_BLOCK_BASE = 0x800
SPARES_PER_SLICE = 0x40

# top register addresses
STATUS = 0x0004
IRQ_STATUS = 0x0008
JOURNAL_COUNT = 0x0010
LOST_COUNT = 0x0014
LOST_LPN = 0x0018
UNMAPPED_COUNT = 0x001C


def channel_register(channel, offset):
    return 0x4000 + 0x1000 * channel + offset


CH_STATUS = 0x10
CH_FAILS = 0x18

# case file keys
CFG_POLL = 1
CFG_TIMEOUT = 2
CFG_SILENT = 3
CFG_NOCACHE = 4
CFG_PROGRAM_TIME = 5
CFG_BUBBLE_PCT = 6
CFG_RF_READY_PCT = 7
CFG_WITHDRAW_MAX = 8
CFG_WINDOW_FIRST = 9
CFG_WINDOW_LAST = 10
CFG_RATE_CHECK = 11
CFG_FAST_FAIL_TIME = 12
CFG_GENERIC = 13
CFG_EPOCHS = 14
CFG_CHECKED_EPOCH = 15
CFG_RF_HOLD_LPN = 32
CFG_RF_HOLD_CYCLES = 33
CFG_SHORTEST_PROGRAM = 34
CFG_SAVE_LIMIT_US = 35

# Key CFG_SAVE + epoch holds the settings of one save of a reset case: the pages taken before rst_fl_n is
# pulsed (bits 6:0), the least number of blocks open then (bits 13:7) and the program time in thousands of
# cycles (bits 19:14), where zero keeps CFG_PROGRAM_TIME.
CFG_SAVE = 16

RATE_NONE = 0
RATE_SAVE = 1
RATE_BELOW = 2
RATE_REMAP = 3

FAIL_PLAIN = 0
FAIL_SLOW = 1
FAIL_TRIGGER = 2
FAIL_SYNC = 3

PLACED = 0
LOST = 1
UNMAPPED = 2


def lpn_of(stripe, page, die, channel):
    return (stripe << 12) | (page << 4) | (die << 2) | channel


def split_lpn(lpn):
    channel = lpn & 3
    die = (lpn >> 2) & 3
    page = (lpn >> 4) & 0xFF
    stripe = (lpn >> 12) & 0xFF
    block = (stripe << 4) | (die << 2) | channel
    return channel, die, page, block


def map_entry(valid, remapped, die, block):
    return (valid << 15) | (remapped << 14) | (die << 12) | block


class Scenario:
    def __init__(self, name):
        self.name = name
        self.config = {}
        self.map = {}
        self.pools = {}
        self.stream = []
        self.fail_specs = []
        self.physical_fails = []
        self.checks = set()

    def identity_map(self, stripes):
        for stripe in stripes:
            for die in range(DIES):
                for channel in range(CHANNELS):
                    logical = (stripe << 4) | (die << 2) | channel
                    self.map[logical] = map_entry(1, 0, die, DATA_BLOCK_BASE + stripe)

    def pool(self, channel, dies, slice_index=0, first_block=None):
        entries = self.pools.setdefault((slice_index, channel), [])
        if first_block is None:
            first_block = SPARE_BLOCK_BASE + SPARES_PER_SLICE * slice_index
        for die in dies:
            entries.append((die, first_block + len(entries)))
        return entries

    def sequential(self, first, count, stripe=0, epoch=0):
        for index in range(first, first + count):
            self.stream.append((epoch, (stripe << 12) | index))

    def fail(self, lpn, attempt=0, mode=FAIL_PLAIN, parameter=0):
        self.fail_specs.append((lpn, attempt, mode, parameter))

    def fail_physical(self, channel, die, block, page, mode=FAIL_PLAIN, parameter=0):
        self.physical_fails.append((channel, die, block, page, mode, parameter))


# the rules are applied page by page in stream order. Final placement, map and journal do not depend
# on when a fail is reported, as long as two remaps of one die are reported in stream order, which
# every case with expected results keeps.
class Model:

    def __init__(self, scenario):
        self.scenario = scenario
        self.map = dict(scenario.map)
        self.epoch = scenario.config.get(CFG_CHECKED_EPOCH, 0)
        self.pools = {channel: list(scenario.pools.get((self.epoch, channel), [])) for channel in range(CHANNELS)}
        self.used = {channel: set() for channel in range(CHANNELS)}
        self.dead = {channel: set() for channel in range(CHANNELS)}
        silent = scenario.config.get(CFG_SILENT)
        self.silent = None if silent is None else (silent >> 2, silent & 3)
        self.journal = []
        self.placement = {}
        self.lost_count = 0
        self.lost_lpn = 0
        self.unmapped_count = 0
        self.fails = [0] * CHANNELS
        self.status = 0
        self.irq = 0
        self.attempts = {}
        self.fail_at = {}
        self.resolved = []
        for lpn, attempt, mode, parameter in scenario.fail_specs:
            self.fail_at[(lpn, attempt)] = (mode, parameter)

        # No answering die may reach CH_TIMEOUT, since the model marks only the silent die dead. Pages that
        # are held until a later page arrives have no fixed length and are left to the runs.
        slow = [spec[-1] for spec in scenario.fail_specs + scenario.physical_fails if spec[-2] == FAIL_SLOW]
        program_times = [scenario.config.get(CFG_PROGRAM_TIME, 0)]
        program_times += [1000 * (scenario.config.get(CFG_SAVE + epoch, 0) >> 14) for epoch in range(16)]
        longest = max(program_times) + max(slow, default=0) + scenario.config.get(CFG_POLL, 0)
        if longest >= scenario.config.get(CFG_TIMEOUT, 0):
            sys.exit(f"reference: {scenario.name}: a die busy for {longest} cycles reaches CH_TIMEOUT")

    def take_spare(self, channel, die):
        pool = self.pools[channel]
        live = [index for index, entry in enumerate(pool)
                if index not in self.used[channel] and entry[0] not in self.dead[channel]]
        same = [index for index in live if pool[index][0] == die]
        choice = same or live
        if not choice:
            return None
        self.used[channel].add(choice[0])
        return pool[choice[0]]

    def lose(self, lpn):
        self.lost_count += 1
        self.lost_lpn = lpn
        self.placement[lpn] = (LOST, 0, 0)
        self.status |= 1 << 3
        self.irq |= 1 << 3

    def page(self, lpn):
        channel, _, page, logical = split_lpn(lpn)
        while True:
            entry = self.map.get(logical, 0)
            valid = entry >> 15 & 1
            remapped = entry >> 14 & 1
            die = entry >> 12 & 3
            block = entry & 0xFFF
            if not valid:
                if remapped:
                    self.lose(lpn)
                else:
                    self.unmapped_count += 1
                    self.placement[lpn] = (UNMAPPED, 0, 0)
                    self.status |= 1 << 2
                    self.irq |= 1 << 2
                return
            attempt = self.attempts.get(lpn, 0)
            self.attempts[lpn] = attempt + 1
            failed = False

            # a silent die is dead at its first page whatever CH_TIMEOUT holds, up to FFFFFFh
            if self.silent == (channel, die) or die in self.dead[channel]:
                self.dead[channel].add(die)
                failed = True
            elif (lpn, attempt) in self.fail_at:
                mode, parameter = self.fail_at[(lpn, attempt)]
                self.resolved.append((channel, die, block, page, mode, parameter))
                failed = True
            if not failed:
                self.placement[lpn] = (PLACED, die, block)
                return
            self.fails[channel] += 1
            spare = self.take_spare(channel, die)
            if spare is None or len(self.journal) == JOURNAL_RECORDS:
                self.status |= 1 if spare is None else 2
                self.irq |= 1 if spare is None else 2
                self.map[logical] = map_entry(0, 1, die, block)
                self.lose(lpn)
                return
            new_die, new_block = spare
            self.journal.append((logical, die, block, new_die, new_block, page))
            self.irq |= 1 << 4
            self.map[logical] = map_entry(1, 1, new_die, new_block)

    def run(self):
        for epoch, lpn in self.scenario.stream:
            if epoch == self.epoch:
                self.page(lpn)
        return self


def journal_words(record):
    logical, old_die, old_block, new_die, new_block, page = record
    first = (old_block << 14) | (old_die << 12) | logical
    second = (1 << 31) | (1 << 30) | (page << 14) | (new_die << 12) | new_block
    return first, second


def render(scenario):
    checked = CFG_GENERIC not in scenario.config or CFG_CHECKED_EPOCH in scenario.config
    model = Model(scenario).run() if checked else None
    lines = ["// generated by model/reference.py from its case definitions, do not edit"]

    def word(value):
        lines.append(f"{value & 0xFFFFFFFF:08x}")

    for key, value in sorted(scenario.config.items()):
        # a setting word holds 20 bits, so CH_TIMEOUT above FFFFFh cannot be written to a case
        if not 0 <= value < 1 << 20:
            sys.exit(f"reference: {scenario.name}: setting {key} is {value:X}h, wider than a case file's 20 bits")
        word((0x5 << 28) | (key << 20) | value)
    for logical, entry in sorted(scenario.map.items()):
        word((0x1 << 28) | (logical << 16) | entry)
    for (slice_index, channel), entries in sorted(scenario.pools.items()):
        for die, block in entries:
            word((0x2 << 28) | (slice_index << 24) | (channel << 16) | (die << 12) | block)
    for epoch, lpn in scenario.stream:
        word((0x3 << 28) | (epoch << 24) | lpn)
    fails = list(scenario.physical_fails)
    if model is not None:
        fails += model.resolved
    for channel, die, block, page, mode, parameter in fails:
        word((0x4 << 28) | (channel << 26) | (die << 24) | (block << 12) | (page << 4) | mode)
        word(parameter)
    if model is not None:
        # a reset case checks one save, whose stripes no other save uses
        stream = [lpn for epoch, lpn in scenario.stream if epoch == model.epoch]
        logicals = sorted(scenario.map)
        if CFG_GENERIC in scenario.config:
            stripes = {lpn >> 12 for lpn in stream}
            logicals = [logical for logical in logicals if logical >> 4 in stripes]
        for logical in logicals:
            word((0x6 << 28) | (logical << 16) | model.map[logical])
        for index, record in enumerate(model.journal):
            word((0x7 << 28) | index)
            for value in journal_words(record):
                word(value)
        registers = {
            STATUS: (model.status, 0x1F),
            IRQ_STATUS: (model.irq, 0x1F),
            JOURNAL_COUNT: ((len(model.journal) << 8) | len(model.journal), 0xFFFF),
            LOST_COUNT: (model.lost_count, 0xFFFF),
            UNMAPPED_COUNT: (model.unmapped_count, 0xFFFF),
        }
        if model.lost_count:
            registers[LOST_LPN] = (model.lost_lpn, 0xFFFFF)
        for channel in range(CHANNELS):
            dead = sum(1 << die for die in model.dead[channel])
            pool = model.pools[channel]
            spares = [index for index, entry in enumerate(pool)
                      if index not in model.used[channel] and entry[0] not in model.dead[channel]]
            empty = 0 if spares else 0x10
            registers[channel_register(channel, CH_STATUS)] = (dead | empty | 0x100, 0x11F)
            if "fails" in scenario.checks:
                registers[channel_register(channel, CH_FAILS)] = (model.fails[channel], 0xFFFF)
        for address, (value, mask) in sorted(registers.items()):
            word((0x8 << 28) | address)
            word(value)
            word(mask)
        for lpn in stream:
            kind, die, block = model.placement[lpn]
            word((0x9 << 28) | lpn)
            word((kind << 30) | (die << 12) | block)
    word(0xF << 28)
    return "\n".join(lines) + "\n"


def standard_pools(scenario, per_die, slices=1):
    for slice_index in range(slices):
        for channel in range(CHANNELS):
            scenario.pool(channel, [die for _ in range(per_die) for die in range(DIES)], slice_index)


def base(name, pages, poll=1024, timeout=40000):
    scenario = Scenario(name)
    scenario.identity_map([0])
    scenario.config[CFG_POLL] = poll
    scenario.config[CFG_TIMEOUT] = timeout
    scenario.config[CFG_PROGRAM_TIME] = 7000
    scenario.config[CFG_FAST_FAIL_TIME] = 300
    scenario.sequential(0, pages)
    return scenario


def case_workload():
    # pages 0 to 2 of die 0 open the stream on every channel, so that the third waits for the die's
    # array and the staging halves fill at once. In stream order they would take about 150 pages,
    # since the flash side is only 1% slower than the link.
    scenario = base("workload", 0)
    standard_pools(scenario, 2)
    opening = [lpn_of(0, page, 0, channel) for page in range(3) for channel in range(CHANNELS)]
    scenario.stream = [(0, lpn) for lpn in opening]
    scenario.stream += [(0, lpn) for lpn in range(96) if lpn not in opening]
    scenario.config[CFG_WINDOW_FIRST] = 48
    scenario.config[CFG_WINDOW_LAST] = 88
    scenario.config[CFG_RATE_CHECK] = RATE_SAVE
    scenario.checks.add("fails")
    return scenario


def case_nocache():
    scenario = base("nocache", 80)
    standard_pools(scenario, 2)
    scenario.config[CFG_NOCACHE] = 1
    scenario.config[CFG_WINDOW_FIRST] = 40
    scenario.config[CFG_WINDOW_LAST] = 72
    scenario.config[CFG_RATE_CHECK] = RATE_BELOW
    scenario.checks.add("fails")
    return scenario


def case_cache_fail():
    scenario = base("cache_fail", 80)
    standard_pools(scenario, 2)

    # page 1 of the block on channel 0 die 1 is held in the array, so page 2 waits in the cache register
    scenario.fail(lpn_of(0, 1, 1, 0), mode=FAIL_SLOW, parameter=6000)

    # page 3 behind a slow failing page 2 fails too, and its report is stale
    scenario.fail(lpn_of(0, 2, 3, 2), mode=FAIL_SLOW, parameter=6000)
    scenario.fail_physical(2, 3, DATA_BLOCK_BASE, 3)

    # first page of a block, and the last page of the stream
    scenario.fail(lpn_of(0, 0, 2, 1))
    scenario.fail(lpn_of(0, 4, 3, 3))
    return scenario


def case_refetch():
    scenario = base("refetch", 112)
    for channel in (1, 3):
        scenario.pool(channel, [0, 1, 2, 3, 0, 1, 2, 3])

    # channel 0 lists a spare on die 1 first, so die 0 takes its own two spares before that one
    scenario.pool(0, [1, 0, 2, 0, 3, 1, 2, 3])

    # channel 2 has no spare on die 2
    scenario.pool(2, [0, 1, 3, 0, 1, 3])

    # the rate is measured after the first two remaps, once their requested pages have drained
    scenario.fail(lpn_of(0, 1, 0, 0))
    scenario.fail(lpn_of(0, 2, 1, 1))
    scenario.config[CFG_WINDOW_FIRST] = 72
    scenario.config[CFG_WINDOW_LAST] = 96
    scenario.config[CFG_RATE_CHECK] = RATE_REMAP

    scenario.fail(lpn_of(0, 6, 0, 0))
    scenario.fail(lpn_of(0, 6, 0, 0), attempt=1)
    scenario.fail(lpn_of(0, 6, 2, 2))
    scenario.checks.add("fails")
    return scenario


def timed_fails(scenario, blocks, offsets, pages):
    # page 2 of each block follows its page 1 on the link and waits for page 1's fail status, so that
    # no program is held while other pages go by
    scenario.stream = [(0, lpn) for lpn in range(16)]
    for index, offset in zip(blocks, offsets):
        channel = index & 3
        die = index >> 2
        failing = lpn_of(0, 1, die, channel)
        trigger = lpn_of(0, 2, die, channel)
        scenario.stream += [(0, failing), (0, trigger)]
        scenario.fail(failing, mode=FAIL_TRIGGER, parameter=(offset << 20) | trigger)
    taken = {lpn for _, lpn in scenario.stream}
    scenario.stream += [(0, lpn) for lpn in range(16, pages) if lpn not in taken]


def case_stages():
    scenario = base("stages", 56, poll=64)
    standard_pools(scenario, 3)

    # the redirect meets page 2 of each failing block in each stage from I0 to P2
    timed_fails(scenario, range(16), range(16), 56)

    # four channels fail in the same cycle
    for channel in range(CHANNELS):
        scenario.fail(lpn_of(0, 3, 0, channel), mode=FAIL_SYNC, parameter=1)
    scenario.checks.add("fails")
    return scenario


def case_withdraw():
    # page 2 of each failing block is offered after the redirect, so it is refused, and the request
    # that follows makes the DMA withdraw it
    scenario = base("withdraw", 48)
    standard_pools(scenario, 2)
    scenario.config[CFG_BUBBLE_PCT] = 10
    scenario.config[CFG_RF_READY_PCT] = 50
    scenario.config[CFG_WITHDRAW_MAX] = 15
    timed_fails(scenario, [0, 5, 10, 15, 3, 6, 9, 12], range(16, 32, 2), 48)
    scenario.checks.add("fails")
    return scenario


def case_fail_burst():
    # every die of every channel fails while page 1 of its block is held in the die until page 2 is
    # offered, so that commits wait behind the held pages and all sixteen refetch records are open
    scenario = base("fail_burst", 48, timeout=1000000)
    standard_pools(scenario, 2)
    for index in range(16):
        channel = index & 3
        die = index >> 2
        trigger = lpn_of(0, 2, die, channel)
        scenario.fail(lpn_of(0, 1, die, channel), mode=FAIL_TRIGGER, parameter=((16 + 2 * index) << 20) | trigger)
    scenario.checks.add("fails")
    return scenario


def case_double_fail():
    scenario = base("double_fail", 96)

    # spares of channel 0 set block bits 10:5, which no data block or other spare sets, so that the
    # fail in the spare carries them through the report and the stale check
    scenario.pool(0, [0, 0, 0, 1, 2, 3], first_block=0x7E0)
    scenario.pool(1, [1, 1, 1, 0, 2, 3])
    scenario.pool(2, [0, 1, 2, 3, 0, 1, 2, 3])
    scenario.pool(3, [0])

    # The requested page fails again in the spare while the DMA holds off the block's next request, so
    # that the second record is written while the first still requests pages. The first record of the
    # save has committed by then, so the second takes the lowest slot, below the first.
    scenario.fail(lpn_of(0, 2, 0, 0))
    scenario.fail(lpn_of(0, 2, 0, 0), attempt=1)
    scenario.config[CFG_RF_HOLD_LPN] = lpn_of(0, 2, 0, 0)
    scenario.config[CFG_RF_HOLD_CYCLES] = 20000

    # a later page fails in the spare
    scenario.fail(lpn_of(0, 2, 1, 1))
    scenario.fail(lpn_of(0, 3, 1, 1))

    # channel 3 runs out of spares and loses a block, then channel 2 remaps and must commit
    scenario.fail(lpn_of(0, 1, 0, 3))
    scenario.fail(lpn_of(0, 3, 2, 3))
    scenario.fail(lpn_of(0, 5, 1, 2))

    # a block whose entry was never loaded
    unmapped = (1 << 4) | (0 << 2) | 0
    scenario.map[unmapped] = 0
    position = 40
    for page in range(4):
        scenario.stream.insert(position + 15 * page, (0, lpn_of(1, page, 0, 0)))
    scenario.checks.add("fails")
    return scenario


def case_silent_die():
    scenario = Scenario("silent_die")
    scenario.identity_map([0, 1, 2])
    scenario.config[CFG_POLL] = 1024
    scenario.config[CFG_TIMEOUT] = 20000
    scenario.config[CFG_PROGRAM_TIME] = 7000
    scenario.config[CFG_FAST_FAIL_TIME] = 300
    scenario.config[CFG_SILENT] = (3 << 2) | 3
    for channel in range(3):
        scenario.pool(channel, [0, 1, 2, 3])

    # the silent die's own spares come first and must be skipped, and die 0 is not the least-worn
    scenario.pool(3, [3, 3, 1, 2, 0, 1, 2, 0])
    scenario.sequential(0, 64, stripe=0)
    scenario.sequential(0, 16, stripe=1)
    scenario.sequential(0, 16, stripe=2)
    return scenario


def case_reset(name, epochs, per_die):
    scenario = Scenario(name)
    scenario.identity_map(range(epochs))
    scenario.config[CFG_POLL] = 1024
    scenario.config[CFG_TIMEOUT] = 40000
    scenario.config[CFG_PROGRAM_TIME] = 7000
    scenario.config[CFG_FAST_FAIL_TIME] = 300
    scenario.config[CFG_GENERIC] = 1
    scenario.config[CFG_EPOCHS] = epochs
    standard_pools(scenario, per_die, slices=epochs)
    for epoch in range(epochs):
        scenario.sequential(0, 256, stripe=epoch, epoch=epoch)
    return scenario


def case_reset_core():
    scenario = case_reset("reset_core", 12, 2)

    # a page of epoch 9 is held in the array while rst_core_n is pulsed
    scenario.fail_physical(1, 2, DATA_BLOCK_BASE + 9, 0, mode=FAIL_SLOW, parameter=40000)

    # The last save sends page 0 of dies 0 and 1 of channel 2, and die 0 takes longer by the transfer of
    # one page, so that both fail together. Their spares come first in a long pool, so that after the
    # first spare is taken the pool scans the list while the second fail waits. Every die has a spare
    # near the start, so that the scan after the pool is loaded ends at once.
    scenario.stream = [(epoch, lpn) for epoch, lpn in scenario.stream if epoch != 11]
    scenario.stream += [(11, lpn_of(11, 0, die, 2)) for die in (0, 1)]
    scenario.pools[(11, 2)] = []
    scenario.pool(2, [0, 1, 2, 3] + [3] * 156, slice_index=11)
    scenario.fail_physical(2, 0, DATA_BLOCK_BASE + 11, 0, mode=FAIL_SLOW, parameter=2100)
    scenario.fail_physical(2, 1, DATA_BLOCK_BASE + 11, 0)
    return scenario


def boundary_stream(scenario, stripe, epoch, following=4):
    # pages 253 to 255 of one stripe and the first pages of the next in LPN order, so that each die group
    # holds pages of two blocks
    scenario.identity_map([stripe, stripe + 1])
    scenario.sequential(253 * 16, 3 * 16, stripe=stripe, epoch=epoch)
    scenario.sequential(0, following * 16, stripe=stripe + 1, epoch=epoch)


def save_settings(reset_after=0, open_least=0, program_time=0):
    return (program_time // 1000) << 14 | open_least << 7 | reset_after


def case_reset_fl():
    # dies 1 and 2 of every channel open with three pages each, so that the first reset finds the
    # third page of die 1 and the second of die 2 open in the third and second entries of their groups
    scenario = case_reset("reset_fl", 1, 12)
    opening = [lpn_of(0, page, die, channel) for die in (1, 2) for page in range(3) for channel in range(CHANNELS)]
    scenario.stream = [(0, lpn) for lpn in opening]
    scenario.stream += [(0, lpn) for lpn in range(256) if lpn not in opening]

    # a second save after rst_core_n, on stripe 1 with spares of its own, opens channel 0 with three pages
    # of die 2 and four of die 3, so that the fourth of die 3 takes the fourth entry of its group while
    # the third of die 2 is open in the third entry of its own
    scenario.identity_map([1])
    scenario.pool(0, [die for _ in range(3) for die in range(DIES)], slice_index=1)
    scenario.stream += [(1, lpn_of(1, page, die, 0)) for die, count in ((2, 3), (3, 4)) for page in range(count)]

    # Three more saves, each after rst_core_n on stripes and spares of its own, need more refetch records
    # than a die group holds entries. The third pulses rst_fl_n with the last pages of stripe 2 in their
    # dies and the first of stripe 3 in flight.
    scenario.config[CFG_EPOCHS] = 5
    for slice_index in range(2, 5):
        for channel in range(CHANNELS):
            scenario.pool(channel, [die for _ in range(10) for die in range(DIES)], slice_index)
    boundary_stream(scenario, 2, 2)
    scenario.config[CFG_SAVE + 2] = save_settings(reset_after=3 * 16 + 10, open_least=20)

    # the fourth fails page 255 of every block of stripe 4 and page 0 of every block of stripe 5 once,
    # and its results are checked against the model
    boundary_stream(scenario, 4, 3)
    for die in range(DIES):
        for channel in range(CHANNELS):
            scenario.fail(lpn_of(4, 255, die, channel))
            scenario.fail(lpn_of(5, 0, die, channel))
    scenario.config[CFG_CHECKED_EPOCH] = 3
    scenario.checks.add("fails")

    # The fifth sends page 0 of stripes 6 to 9 to each die group in turn, each page of its own block,
    # and a program takes 18,000 cycles until rst_fl_n, so that every die holds an array and a cache
    # page and both staging halves of every channel are full when it is pulsed. Stripe 8 goes to dies 2
    # and 3 first, so that the halves hold their third pages and three entries of each of their groups
    # fail at once.
    scenario.identity_map(range(6, 10))
    scenario.stream += [(4, lpn_of(stripe, 0, die, channel)) for stripe in range(6, 10)
                        for die in ((2, 3, 0, 1) if stripe == 8 else range(DIES)) for channel in range(CHANNELS)]
    scenario.config[CFG_SAVE + 4] = save_settings(reset_after=40, open_least=40, program_time=18000)
    return scenario


def case_reset_mix():
    scenario = case_reset("reset_mix", 4, 4)
    scenario.fail_physical(2, 1, DATA_BLOCK_BASE + 3, 1)
    return scenario


def case_single_entry():
    # Run with one tracker entry a die. Pages B5FD0h to B602Fh fail page 255 of every block of stripe B5h
    # and page 0 of every block of stripe B6h once, so that a die's one entry can be taken by the new
    # page 0 of stripe B6h while page 255 of its block waits to be refetched.
    scenario = base("single_entry", 0, poll=64, timeout=0xFFFF)
    scenario.map.clear()
    boundary_stream(scenario, 0xB5, 0, following=3)
    standard_pools(scenario, 10)
    for die in range(DIES):
        for channel in range(CHANNELS):
            scenario.fail(lpn_of(0xB5, 255, die, channel))
            scenario.fail(lpn_of(0xB6, 0, die, channel))
    scenario.config[CFG_SHORTEST_PROGRAM] = 3000
    scenario.config[CFG_SAVE_LIMIT_US] = 3000
    scenario.checks.add("fails")
    return scenario


CASES = [case_workload, case_nocache, case_cache_fail, case_refetch, case_stages, case_withdraw,
         case_fail_burst, case_double_fail, case_silent_die, case_reset_core, case_reset_fl, case_reset_mix,
         case_single_entry]


def main():
    parser = argparse.ArgumentParser(description="write or check the testbench case files")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("directory", type=pathlib.Path)
    arguments = parser.parse_args()

    stale = 0
    for build in CASES:
        scenario = build()
        text = render(scenario)
        path = arguments.directory / f"{scenario.name}.hex"
        if arguments.action == "write":
            arguments.directory.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            continue
        old = path.read_text() if path.exists() else ""
        if old != text:
            stale += 1
            diff = difflib.unified_diff(old.splitlines(), text.splitlines(), str(path), "model", lineterm="", n=1)
            print("\n".join(list(diff)[:20]))
    if stale:
        print(f"{stale} case files differ from the model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
