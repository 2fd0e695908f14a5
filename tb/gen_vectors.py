#!/usr/bin/env python3
"""Writes the vectors of every bench run from the reference model."""

import itertools
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import evr_model as model  # noqa: E402
from model.evr_model import TS_MASK  # noqa: E402

VECTORS = ROOT / "tb" / "vectors"
CORE_PS = 8510
GAIN_WRITES_MAX = 48

# Condition of use on the merge's wait: while a module unit waits behind another module it holds
# WAIT_WORDS words of its link, and the wait lasts at most TIMEOUT + WAIT_MARGIN + (D + P + W) ticks plus
# the link time of all but the first word of the longest interaction on the other link, with D the
# difference between two front ends' delays, itself at most W. The bound cases run at these delays, with a
# lone trigger and with an interaction of eight touching anodes and a cathode.
WAIT_WORDS = 22
WAIT_MARGIN = 40
BOUND_DELAYS = (0, 16)
INTERACTION = ((24, 0x800), (25, 0x300), (26, 0x300), (35, 0x300), (36, 0x300), (37, 0x300), (46, 0x300),
               (47, 0x300), (0, 0x600))

# receiver FIFO: gated slots in the link clock, plus the head register
FIFO_SLOTS = 15
FIFO_WORDS = FIFO_SLOTS + 1

# the held state of the epoch counts begins once a stored count reaches this many steps
HELD_EPOCHS = model.HELD_COUNT

# TIMEOUT of cases that keep a window open across a pause
LONG_TIMEOUT = 256

# streams; links are streams 0 to 3
RING = 4
CONTROL = 5
RECORD = 6
META = 7

LINK_WORD = 1

RING_FRAME = 1
RING_EXPECT = 2

CONTROL_RESET = 1
CONTROL_TSYNC = 2
CONTROL_HOLD = 3
CONTROL_PARTIAL = 4
CONTROL_PIN = 5
CONTROL_END = 6
CONTROL_EPOCH = 7
CONTROL_TEST_MODE = 8

RECORD_EXPECT = 1
RECORD_MASK = 2

META_CLOCK = 1
META_DEPTH = 2
META_FIGURE = 3

EXPECT_STATUS = 0
EXPECT_RANGE = 1
EXPECT_DISCARD = 2
EXPECT_SUM = 3
EXPECT_DIFFERENCE = 4
EXPECT_DELIVERED = 5

PIN_BUSY = 0
PIN_ERROR = 1

RING_OP_NONE = 0
RING_OP_WRITE = 1
RING_OP_READ = 2


def window_depth():
    text = (ROOT / "rtl" / "evr_pkg.sv").read_text()
    return int(re.search(r"WINDOW_DEPTH\s*=\s*(\d+)", text)[1])


def pixel_at(row, col):
    if row == 11:
        return 121 + col
    return row * 11 + col


def gain_for(module, pixel, depth):
    gain = 0x0C00 + ((module * 131 + pixel * 17 + depth * 7) % 0x800)
    offset = (pixel * 5 + depth * 3 + module) % 48
    return model.gain_word(gain, offset)


class Run:
    """One bench run: stimulus by time, the model fed in time order, and the expected results."""

    def __init__(self, name, seed, gains=(), part_gains=(), fe_period=(10000, 10000, 10000, 10000), ring_period=20000):
        self.name = name
        self.random = random.Random(seed)
        self.depth = window_depth()
        self.chip = model.Chip(self.depth)
        self.wanted_gains = list(gains)
        self.part_gains = list(part_gains)
        self.parts = []
        self.fe_period = list(fe_period)
        self.fe_phase = [1100 + 2300 * link for link in range(4)]
        self.out_period = 20000
        self.out_phase = 7300
        self.ring_period = ring_period
        self.ring_gap = 16 if ring_period >= 100000 else 32
        self.ring_phase = 23700 % ring_period
        self.entries = []
        self.actions = []
        self.ring_items = []
        self.link_free = [0, 0, 0, 0]
        self.cut_pending = [False, False, False, False]
        self.words_sent = [0, 0, 0, 0]
        self.ring_free = 0
        self.timebase = [(0, 0, 0)]
        self.divider = 0
        self.figures = {}
        self.end_time = None
        self.gain_overrides = {}
        self.own_events = []
        self.joint_events = []
        self.orders = []

    # time

    def cycles(self, time):
        return time / CORE_PS

    @staticmethod
    def edge(time, phase, period):
        steps = max(0, math.ceil((time - phase) / period))
        return phase + steps * period

    def tick(self, time):
        start, tick, divider = [segment for segment in self.timebase if segment[0] <= time][-1]
        return tick + int(max(0, time - start) // (CORE_PS * (divider + 1)))

    def epoch_times(self, end):
        """Core cycles at which the timebase steps onto a multiple of the epoch; a clear is no step."""
        segments = sorted(self.timebase, key=lambda segment: segment[0])
        times = []
        for index, (start, tick, divider) in enumerate(segments):
            stop = segments[index + 1][0] if index + 1 < len(segments) else end
            step = CORE_PS * (divider + 1)
            count = model.EPOCH_TICKS - tick % model.EPOCH_TICKS
            while start + count * step < stop:
                times.append(self.cycles(start + count * step))
                count += model.EPOCH_TICKS
        return times

    def tick_time(self, tick):
        """The middle of the given tick on the latest timebase segment, in ps."""
        start, first, divider = max(self.timebase, key=lambda segment: segment[0])
        step = CORE_PS * (divider + 1)
        return start + (tick - first) * step + step // 2

    def restart_timebase(self, time):
        self.timebase.append((time, 0, self.divider))
        self.timebase.sort(key=lambda segment: segment[0])

    def at(self, time, action):
        self.actions.append((time, len(self.actions), action))

    # links

    def send(self, link, pixel, amplitude, ts, cathode=0, at=None, fate="hit", nibbles=8, taken=None):
        """One hit word; at None follows the previous word back to back, and taken is when its module unit
        takes it from the FIFO, if later than its arrival. Returns the first edge."""
        period = self.fe_period[link]
        request = 0 if at is None else int(at)
        first = self.edge(max(request, self.link_free[link]), self.fe_phase[link], period)
        if at is not None and first - request > 2000000:
            raise model.ScenarioError(f"{self.name}: link {link} is busy {first - request} ps past the word's time")
        word = model.hit_word(pixel, amplitude, ts, cathode)
        self.entries.append((link, LINK_WORD, first, word | ((nibbles % 8) << 32)))
        self.link_free[link] = first + nibbles * period
        self.words_sent[link] += int(nibbles == 8)
        if self.cut_pending[link]:
            self.cut_pending[link] = False
            self.at(first + 4 * CORE_PS, lambda link=link: self.chip.framing_error(link))
        if nibbles < 8:
            self.cut_pending[link] = True
            return first
        arrival = first + 8 * period + 3 * CORE_PS
        if fate in ("hit", "maybe"):
            extended = self.extend(ts, arrival)
            moment = arrival if taken is None else max(arrival, taken)
            self.at(moment, lambda: self.chip.hit(link, pixel, amplitude, extended, cathode, self.cycles(arrival),
                                                  certain=fate == "hit", taken=self.cycles(moment)))
        elif fate == "lost":
            self.at(arrival, lambda: self.chip.lost(link))
        return first

    def extend(self, ts, arrival):
        tick = self.tick(arrival)
        values = {model.extend_timestamp(ts & 0xFFF, tick + delta) for delta in (-48, 0, 48)}
        if len(values) != 1:
            raise model.ScenarioError(f"{self.name}: timestamp {ts} at tick {tick} extends two ways")
        return values.pop()

    def word_time(self, link):
        return 8 * self.fe_period[link]

    def send_event(self, link, hits, ts, at=None):
        """hits: (pixel, amplitude, cathode, ts offset); returns the first edge of the first word."""
        first = None
        for index, (pixel, amplitude, cathode, offset) in enumerate(hits):
            edge = self.send(link, pixel, amplitude, ts + offset, cathode, at=at if index == 0 else None)
            first = edge if first is None else first
        return first

    # ring

    def ring(self, op, address, data=0, at=None, expect=None, capture=0, ignored=False):
        """One ring frame; expect None takes the model's answer. Returns the latch time."""
        period = self.ring_period
        request = 0 if at is None else int(at)
        start = self.edge(max(request, self.ring_free) - period // 2, self.ring_phase, period) + period // 2
        self.ring_free = start + (48 + self.ring_gap) * period
        latch = start + 48 * period + period // 2
        frame = ((op & 3) << 46) | ((address & 0x3FFF) << 32) | (data & 0xFFFFFFFF)
        item = {"start": start, "frame": frame, "capture": capture, "expect": expect, "latch": latch}
        self.ring_items.append(item)
        execute = self.execute_time(latch)
        if ignored:
            item["expect"] = (EXPECT_STATUS, model.STATUS_NOTHING, None, 0, 0, 0)
            previous = self.ring_items[-2]
            previous["expect"] = (EXPECT_STATUS, model.STATUS_NOTHING, None, 0, 0, 0)
        elif op in (RING_OP_WRITE, RING_OP_READ):
            self.at(execute, lambda: self.ring_model(item, op, address, data, self.cycles(execute)))
        elif expect is None:
            item["expect"] = (EXPECT_STATUS, model.STATUS_NOTHING, None, 0, 0, 0)
        return latch

    def execute_time(self, latch):
        """The core acts on a command between two core cycles and one ring cycle plus twelve after its latch."""
        return int(latch + self.ring_period // 2 + 7 * CORE_PS)

    def execute_window(self, latch):
        return self.cycles(latch) + 2, self.cycles(latch + self.ring_period) + 12

    def ring_model(self, item, op, address, data, time):
        if op == RING_OP_WRITE:
            status, value = self.chip.write_register(address, data, time)
            low = high = value
        else:
            status, low, high = self.chip.read_register(address, time)
        if item["expect"] is not None:
            return
        if low is None:
            item["expect"] = (EXPECT_STATUS, status, address, 0, 0, 0)
        else:
            item["expect"] = (EXPECT_RANGE, status, address, low, high, 0)

    def write(self, address, data, **options):
        return self.ring(RING_OP_WRITE, address, data, **options)

    def read(self, address, **options):
        return self.ring(RING_OP_READ, address, **options)

    def read_range(self, address, low, high, mask=0, **options):
        return self.read(address, expect=(EXPECT_RANGE, model.STATUS_READ_DONE, address, low, high, 0, mask), **options)

    def read_difference(self, address, slot, low, high, **options):
        """Checks the read data less the data captured in slot, modulo 2^16."""
        return self.read(address, expect=(EXPECT_DIFFERENCE, model.STATUS_READ_DONE, address, low, high, slot), **options)

    def read_sum(self, address, slot, low, high, **options):
        """Checks the read data plus the data captured in slot."""
        return self.read(address, expect=(EXPECT_SUM, model.STATUS_READ_DONE, address, low, high, slot), **options)

    def read_discard(self, group, low, high, **options):
        """Checks RECORDS_DISCARDED plus the records of group received."""
        return self.read(model.RECORDS_DISCARDED, expect=(EXPECT_DISCARD, model.STATUS_READ_DONE, model.RECORDS_DISCARDED,
                                                          low, high, group), **options)

    def read_delivered(self, group, low, high, **options):
        """Checks RECORDS_DISCARDED plus the records of group received whole since the last such read of the
        group plus the records cut since the last discard read of either kind."""
        return self.read(model.RECORDS_DISCARDED, expect=(EXPECT_DELIVERED, model.STATUS_READ_DONE, model.RECORDS_DISCARDED,
                                                          low, high, group), **options)

    def nop(self, **options):
        return self.ring(RING_OP_NONE, 0, **options)

    def soft_reset(self, bits, at=None, group=0):
        """RESET write; the model gets the reset between its earliest and latest start."""
        latch = self.write(model.RESET, bits, at=at)
        start_low, start_high = self.execute_window(latch)
        end = start_high + 16 + 6
        time = int((start_high + 1) * CORE_PS)
        if bits & 0x20:
            self.at(time, lambda: self.chip.reset_datapath(start_low, start_high, end, group))
            self.control(latch - 2000, CONTROL_PARTIAL, 1)
            self.control(latch + 2000000, CONTROL_PARTIAL, 0)
            self.control(int((start_high + 25) * CORE_PS), CONTROL_EPOCH)
            return latch
        for link in range(4):
            if bits & (1 << link):
                self.at(time, lambda link=link: self.chip.reset_link(link, start_low, start_high, end))
        if bits & 0x10:
            self.at(time, lambda: self.chip.reset_output(start_low, start_high, end, group))
            self.control(latch - 2000, CONTROL_PARTIAL, 1)
            self.control(latch + 2000000, CONTROL_PARTIAL, 0)
        return latch

    def write_divider(self, divider, **options):
        latch = self.write(model.TICK_DIVIDER, divider, **options)
        change = self.execute_time(latch)
        self.timebase.append((change, self.tick(change), divider))
        self.divider = divider
        return latch

    # control

    def control(self, time, op, value=0):
        self.entries.append((CONTROL, op, int(time), value))

    def hold(self, time, level):
        self.control(time, CONTROL_HOLD, level)

    def pin(self, time, which, level):
        self.control(time, CONTROL_PIN, (level << 1) | which)

    def tsync(self, time):
        """tsync pulse; its edge clears the timebase and flushes the data path a few cycles later."""
        self.control(time, CONTROL_TSYNC, 40000)
        self.restart_timebase(time + 4 * CORE_PS)
        self.at(time + 4 * CORE_PS, lambda: self.chip.time_sync(self.cycles(time)))

    def power_on(self, release=205300):
        """rst_n low from the start and released at release; ring and gains follow."""
        self.control(0, CONTROL_RESET, 0)
        self.control(release, CONTROL_RESET, 1)
        self.restart_timebase(release + 3 * CORE_PS)
        self.ring_free = release + 4 * self.ring_period
        for address, word in self.wanted_gains:
            self.write(address, word)
        return self.ring_free

    def next_part(self, gain_writes):
        """Cases appended to a run: the gain entries that their records read are loaded here, as in a run of their own."""
        self.parts.append((self.cycles(self.ring_free), gain_writes))
        index = len(self.parts) - 1
        for address, word in self.part_gains[index] if index < len(self.part_gains) else ():
            self.write(address, word)
        return self.ring_free

    def chip_reset(self, low, high):
        """rst_n pulse in mid-run; the model drops everything near it."""
        self.control(low, CONTROL_RESET, 0)
        self.control(high, CONTROL_RESET, 1)
        self.control(low + 1000, CONTROL_EPOCH)
        self.control(low - 2000, CONTROL_PARTIAL, 1)
        self.control(high + 2000000, CONTROL_PARTIAL, 0)
        self.at(low, lambda: self.chip.reset_chip(self.cycles(low), -1))
        self.divider = 0
        self.restart_timebase(high + 3 * CORE_PS)
        if self.ring_items and self.ring_items[-1]["latch"] < low:
            self.ring_items[-1]["expect"] = (EXPECT_STATUS, model.STATUS_NOTHING, None, 0, 0, 0)

    def kth_edge(self, time, phase, period, k):
        return self.edge(time + 1, phase, period) + (k - 1) * period

    # results

    def configure(self, **values):
        addresses = {
            "trigger_threshold": model.TRIGGER_THRESHOLD,
            "window_length": model.WINDOW_LENGTH,
            "pretrigger_length": model.PRETRIGGER_LENGTH,
            "timeout": model.TIMEOUT,
            "coincidence_window": model.COINCIDENCE_WINDOW,
        }
        for name, value in values.items():
            if name == "depth_thresholds":
                for index in range(4):
                    word = 0
                    for byte in range(4):
                        if 4 * index + byte < 15:
                            word |= value[4 * index + byte] << (8 * byte)
                    self.write(model.DEPTH_THRESHOLD + index, word)
            else:
                self.write(addresses[name], value)
        return self.ring_free

    def override_gain(self, module, pixel, depth, word):
        self.gain_overrides[model.gain_address(module, pixel, depth)] = word

    def figure(self, key, value):
        self.figures[key] = int(value)

    def quiet(self, time):
        self.at(time, lambda: self.chip.flush(self.cycles(time)))

    def finish(self, time=0):
        """Last frame shifts out the previous response; the end follows every stream."""
        self.nop(at=time)
        end = max(self.ring_free, time, max(self.link_free)) + 2000000
        self.end_time = end
        self.at(end - 1000000, lambda: self.chip.flush(self.cycles(end - 1000000)))
        self.control(end, CONTROL_END)
        self.chip.epochs = self.chip.epoch_steps(self.epoch_times(end))
        for time, order, action in sorted(self.actions, key=lambda item: (item[0], item[1])):
            action()
        for module in self.chip.modules:
            if module.window is not None or module.candidates:
                raise model.ScenarioError(f"{self.name}: module {module.index} still gathers at the end")
        self.check_events()

    def check_events(self):
        """Records that a case places in events of their own, or together in one event. A timestamp can recur
        after a tsync, so some record of each module and timestamp must fit."""
        output = self.chip.output
        positions = {}
        for index, record in enumerate(output):
            positions.setdefault((record.module, record.ts), []).append(index)

        def alone(index):
            following = output[index + 1:index + 2]
            return output[index].event_start and not (following and not following[0].event_start)

        def joined(indices):
            indices = sorted(indices)
            starts = [output[index].event_start for index in range(indices[0], indices[-1] + 1)]
            return indices == list(range(indices[0], indices[-1] + 1)) and starts[1:] == [0] * (len(starts) - 1)

        for module, ts in self.own_events:
            if not any(alone(index) for index in positions[(module, ts & TS_MASK)]):
                raise model.ScenarioError(f"{self.name}: the record of module {module} at {ts & TS_MASK} shares an event")
        for group in self.joint_events:
            choices = [positions[(module, ts & TS_MASK)] for module, ts in group]
            if not any(joined(indices) for indices in itertools.product(*choices)):
                raise model.ScenarioError(f"{self.name}: the records {group} do not form one event")
        for (module, ts), (later_module, later_ts) in self.orders:
            first = positions[(module, ts & TS_MASK)]
            second = positions[(later_module, later_ts & TS_MASK)]
            if not any(0 < after - before < 3 for before in first for after in second):
                raise model.ScenarioError(f"{self.name}: the record of module {module} at {ts & TS_MASK} does not "
                                          f"shortly precede that of module {later_module} at {later_ts & TS_MASK}")

    def lookups(self, records):
        """Gain entries that the records read, most used first."""
        counts = {}
        for record in records:
            for module, pixel, depth in record.lookups:
                address = model.gain_address(module, pixel, depth)
                counts[address] = counts.get(address, 0) + 1
        ranked = sorted(counts, key=lambda address: -counts[address])
        return ranked

    def lines(self):
        yield "// generated by tb/gen_vectors.py from model/evr_model.py; do not edit"
        for link in range(4):
            yield self.entry(META, META_CLOCK, link, (self.fe_phase[link] << 32) | self.fe_period[link])
        yield self.entry(META, META_CLOCK, 4, (self.out_phase << 32) | self.out_period)
        yield self.entry(META, META_CLOCK, 5, (self.ring_phase << 32) | self.ring_period)
        yield self.entry(META, META_CLOCK, 6, CORE_PS)
        yield self.entry(META, META_DEPTH, 0, self.depth)
        for key, value in sorted(self.figures.items()):
            yield self.entry(META, META_FIGURE, key, value)
        links = [entry for entry in self.entries if entry[0] < 4]
        controls = sorted((entry for entry in self.entries if entry[0] == CONTROL), key=lambda entry: entry[2])
        for stream, op, first, second in links + controls:
            yield self.entry(stream, op, first, second)
        for item in self.ring_items:
            yield self.entry(RING, RING_FRAME, item["start"], (item["capture"] << 48) | item["frame"])
            kind, status, address, low, high, group = item["expect"][:6]
            mask = item["expect"][6] if len(item["expect"]) > 6 else 0
            check_address = address is not None
            field = ((address or 0) & 0x3FFF) | (status << 14) | (int(check_address) << 16) | (kind << 17) | (group << 20)
            field |= mask << 24
            yield self.entry(RING, RING_EXPECT, field, ((low & 0xFFFFFFFF) << 32) | (high & 0xFFFFFFFF))
        for record in self.chip.output:
            flags = int(record.optional()) | (int(record.lost_maybe) << 1) | (int(record.restart) << 2)
            flags |= (max(record.group, 0) & 0xF) << 4
            yield self.entry(RECORD, RECORD_EXPECT, flags, record.pack())
            if record.mask() != (1 << 64) - 1:
                yield self.entry(RECORD, RECORD_MASK, 0, record.mask())
        yield self.entry(0xF, 0xF, 0, 0)

    @staticmethod
    def entry(stream, op, first, second):
        return f"{stream:01x}{op:01x}{first & ((1 << 56) - 1):014x}{second & ((1 << 64) - 1):016x}"


# stimulus pieces

def traffic_ts(run, time, lag=20):
    """A timestamp that hits sent at time carry: the timebase less a small lag."""
    return (run.tick(time) - lag) & 0xFFFF


def pick_gains(run, records, gain_writes):
    used = run.lookups(records)
    wanted = [address for address in used if address in run.gain_overrides]
    wanted += [address for address in used if address not in run.gain_overrides][:max(0, gain_writes - len(wanted))]
    gains = []
    for address in wanted:
        bank, word, half = address >> 10, (address >> 1) & 0x1FF, address & 1
        module, pixel_high, depth_high = word >> 7, (word >> 3) & 0xF, word & 7
        pixel = (pixel_high << 3) | bank
        depth = (depth_high << 1) | half
        gains.append((address, run.gain_overrides.get(address, gain_for(module, pixel, depth))))
    return gains


def build(function, name, seed, gain_writes, ring_period):
    """Two passes: the first finds the gain entries that the records of each part read, the second loads them."""
    first = Run(name, seed, ring_period=ring_period)
    function(first)
    starts = [-math.inf] + [start for start, _ in first.parts] + [math.inf]
    counts = [gain_writes] + [count for _, count in first.parts]
    gains = []
    for index, count in enumerate(counts):
        records = [record for record in first.chip.output if starts[index] <= record.close_time < starts[index + 1]]
        gains.append(pick_gains(first, records, count))
    second = Run(name, seed, gains=gains[0], part_gains=gains[1:], fe_period=first.fe_period, ring_period=first.ring_period)
    function(second)
    return second


RUNS = {}


def bench_run(name, seed=1, gain_writes=GAIN_WRITES_MAX, ring_period=20000):
    def register(function):
        RUNS[name] = (function, seed, gain_writes, ring_period)
        return function
    return register


def main(names):
    VECTORS.mkdir(parents=True, exist_ok=True)
    for name in names or RUNS:
        function, seed, gain_writes, ring_period = RUNS[name]
        run = build(function, name, seed, gain_writes, ring_period)
        path = VECTORS / f"{name}.hex"
        path.write_text("\n".join(run.lines()) + "\n")
        records = len(run.chip.output)
        print(f"{path.relative_to(ROOT)}: {len(run.entries)} stimulus entries, {len(run.ring_items)} ring frames, "
              f"{records} records, end {run.end_time / 1e6:.1f} us")



# runs

def status_word(error=0):
    return (0xF << 10) | (error << 15)


@bench_run("ring", seed=11)
def ring_run(run):
    time = run.power_on()
    counters = (model.HITS_ACCEPTED, model.HITS_LOST, model.FRAMING_ERRORS, model.HITS_TRUNCATED, model.HITS_LATE)

    # identity, defaults and counters after reset
    run.read(model.ID)
    for address in (*model.CONFIG_WIDTHS, *range(model.DEPTH_THRESHOLD, model.DEPTH_THRESHOLD + 4)):
        run.read(address)
    run.read(model.RESET)
    run.read(model.ERROR)
    run.read_range(model.STATUS, status_word(), status_word())
    for base in counters:
        run.read(base + 3)
    for address in (model.RECORDS_WRITTEN, model.LOOKUP_LATENCY_MAX, model.WINDOW_TO_BUFFER_MAX + 3):
        run.read_range(address, 0, 0)

    # register widths
    for address in model.CONFIG_WIDTHS:
        if address != model.TICK_DIVIDER:
            run.write(address, 0xFFFFFFFF)
            run.read(address)
    run.write(model.DEPTH_THRESHOLD + 3, 0xFFFFFFFF)
    run.read(model.DEPTH_THRESHOLD + 3)
    run.write(model.DEPTH_THRESHOLD + 1, 0x8C786450)
    run.read(model.DEPTH_THRESHOLD + 1)
    run.configure(trigger_threshold=0x100, window_length=18, pretrigger_length=6, timeout=200, coincidence_window=5)
    run.write(model.DEPTH_THRESHOLD + 3, 0x00F0E0D0)

    # unmapped addresses and the idle operations
    for address in (0x200C, 0x200F, 0x2013, 0x201F, 0x2036, 0x2040, 0x3FFF):
        run.read(address)
    run.write(0x2041, 0x12345678)
    run.ring(3, model.TRIGGER_THRESHOLD, 0x055, expect=(EXPECT_STATUS, model.STATUS_NOTHING, None, 0, 0, 0))
    run.ring(0, model.WINDOW_LENGTH, 0x055)
    run.read(model.TRIGGER_THRESHOLD)
    run.read(model.WINDOW_LENGTH)

    # gain bank load and readback: every bank, both halves, one word each
    written = []
    for bank in range(8):
        word = 0x1FF - 37 * bank
        for half in (0, 1):
            address = (bank << 10) | (word << 1) | half
            value = (0xA5000000 ^ (bank << 20) ^ (word << 8) ^ (half * 0x5A5A5)) & 0xFFFFFFFF
            run.write(address, value)
            written.append(address)
    for address in written:
        run.read(address)

    # timebase: its value since reset, and its rate with and without the divider
    latch = run.read(model.TIMEBASE, capture=1)
    low, high = run.execute_window(latch)
    run.ring_items[-1]["expect"] = (EXPECT_RANGE, model.STATUS_READ_DONE, model.TIMEBASE,
                                    run.tick(int(low * CORE_PS)) & 0xFFFF, run.tick(int(high * CORE_PS)) & 0xFFFF, 0)
    for divider, slot in ((3, 2), (0, 3)):
        run.write_divider(divider)
        run.read(model.TIMEBASE, capture=slot, expect=(EXPECT_STATUS, model.STATUS_READ_DONE, model.TIMEBASE, 0, 0, 0))
        interval = (48 + run.ring_gap) * run.ring_period
        ticks = interval / (CORE_PS * (divider + 1))
        run.read_difference(model.TIMEBASE, slot, int(ticks) - 2, int(ticks) + 3)

    # lookups on every link while the ring rewrites and reads gains of the same banks
    start = run.ring_free
    for index in range(16):
        at = start + index * 900000
        ts = traffic_ts(run, at)
        for link in range(4):
            base = pixel_at(1 + (index % 2), 2 * link)
            hits = [(0, 0x180 + 0x60 * link, 1, 0), (base, 0x300, 0, 0), (base + 1, 0x140 + index, 0, 1)]
            run.send_event(link, hits, ts + 2 * link, at=at)
    for number, address in enumerate(written[::4]):
        run.write(address, 0x3C3C0000 + number)
        run.read(address)
    stop = max(run.link_free) + 600 * CORE_PS
    run.quiet(stop)

    # counters read, cleared by a write, read again
    run.ring_free = max(run.ring_free, stop)
    for base in counters:
        run.read(base + 2)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
        run.write(model.HITS_ACCEPTED + link, 0)
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    run.write(model.RECORDS_WRITTEN, 0)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.LOOKUP_LATENCY_MAX + 1, 3, 6)
    run.write(model.LOOKUP_LATENCY_MAX + 1, 0)
    run.read_range(model.LOOKUP_LATENCY_MAX + 1, 0, 0)
    run.read_range(model.WINDOW_TO_BUFFER_MAX + 2, 8, 255)
    run.read_range(model.STATUS, status_word(), status_word())
    run.finish()


@bench_run("windows", seed=12)
def windows_run(run):
    thresholds = [10, 20, 35, 50, 64, 80, 96, 110, 128, 150, 170, 190, 210, 230, 250]
    window, pretrigger, timeout, coincidence = 20, 10, 160, 6
    time = run.power_on()
    time = run.configure(window_length=window, pretrigger_length=pretrigger, timeout=timeout,
                         coincidence_window=coincidence, depth_thresholds=thresholds)
    slot = 2 * timeout * CORE_PS + 800000
    high, low = 0x300, 0x0C0
    depth = run.depth

    def case(link_events, gap=0):
        """Events (link, hits, ts offset, delay) sent in one slot; returns the slot's base timestamp."""
        nonlocal time
        base = traffic_ts(run, time)
        for link, hits, offset, delay in link_events:
            run.send_event(link, hits, base + offset, at=time + delay)
        time = max(time + slot, max(run.link_free) + slot) + gap
        run.quiet(time - 200000)
        return base

    def every(hits, delay=0):
        """The same event on all four links at once."""
        return [(link, hits, 0, delay) for link in range(4)]

    # trigger last, cathode and neighbour first (R2)
    case(every([(0, 0x200, 1, 0), (40, 0x0C0, 0, 0), (41, high, 0, 0)]))

    # late after a close in idle, and the first hit past the end
    case(every([(12, high, 0, 0)]) + every([(13, high, 0, window), (14, 0x280, 0, window + 1)],
                                           timeout * CORE_PS + 1200000))

    # late in an open window, both edges of the window
    case(every([(30, high, 0, 0), (31, low, 0, -pretrigger - 1), (32, low, 0, -pretrigger),
                (33, low, 0, window), (34, low, 0, window + 1)]))

    # full window keeps taking and dropping hits
    hits = [(pixel_at(2, 2), high, 0, 0)]
    hits += [(pixel_at(2 + index % 4, 3 + index // 4), 0x100 + 16 * index, index == 5, index % 7) for index in range(depth + 3)]
    hits += [(pixel_at(9, 9), high, 0, window + 1)]
    case(every(hits))

    # ageing of a candidate, and a trigger that ages out
    case(every([(50, low, 0, 0), (51, low, 0, pretrigger + 1), (52, high, 0, pretrigger + 1)]))
    case(every([(70, low, 0, 0), (71, low, 0, 25), (72, high, 0, 14), (73, high, 0, 16)]))

    # a cathode among the candidates leaves by ageing, or outside the claimed range
    case(every([(56, low, 0, 0), (57, low, 0, 0), (58, low, 0, 0), (0, high, 1, 0), (59, low, 0, pretrigger + 1),
                (60, high, 0, pretrigger + 1)]))
    case(every([(64, low, 0, 5), (0, high, 1, 5), (65, low, 0, 15), (66, high, 0, 16)]))

    # candidate limit: one slot stays free for the trigger
    hits = [(pixel_at(5, index % 11), low + index, 0, 0) for index in range(depth)]
    hits += [(pixel_at(6, 5), high, 0, 1)]
    case(every(hits))

    # claim range on both sides of the trigger
    case(every([(60, low, 0, 0), (61, low, 0, 5), (62, high, 0, 3), (63, low, 0, 3 + window)]))

    # threshold edge, and a cathode above it is no trigger
    case(every([(80, 0x0FF, 0, 0), (81, 0x100, 1, 0), (82, 0x100, 0, 1)]))

    # one unclaimed hit on a quiet link must not stop the merge
    case([(2, [(90, low, 0, 0)], 0, 0),
          (0, [(91, high, 0, 0), (92, 0x200, 1, 0)], 8, 300000),
          (1, [(93, high, 0, 0)], 9, 300000)])

    # coincident clusters, the older one still in lookup when the newer is ready (R1); each window
    # closes on a hit more than P + W newer, so a horizon taken from the newest hit would let the newer out first
    block = [pixel_at(2, 1), pixel_at(2, 2), pixel_at(2, 3), pixel_at(3, 2), pixel_at(3, 3)]
    late = window + pretrigger + 12
    case([(1, [(block[0], 0x180, 0, 0), (block[1], 0x220, 0, 0), (block[2], 0x1A0, 0, 1), (block[3], 0x190, 0, 0),
               (block[4], high, 0, 0), (pixel_at(9, 1), high, 0, late)], 0, 0),
          (0, [(pixel_at(7, 7), high, 0, 0), (pixel_at(9, 9), high, 0, late)], 2, 0)])

    # every depth bin: one cathode and one anode of amplitude 1024
    bounds = [0] + thresholds
    for bin_number in range(0, 16, 4):
        events = []
        for link in range(4):
            number = bin_number + link
            ratio = bounds[number] if number % 2 == 0 else (bounds[number] + (thresholds + [256])[number]) // 2
            cathode = (ratio * 1024 + 255) // 256
            events.append((link, [(0, cathode, 1, 0), (pixel_at(4, 4), 1024, 0, 0)], 3 * link, 0))
        case(events)

    # clusters: row ends, the extra row, diagonals, one pixel twice, ties
    case(every([(10, 0x200, 0, 0), (11, 0x200, 0, 0), (110, 0x180, 0, 0), (121, high, 0, 0), (122, 0x150, 0, 0),
                (127, 0x120, 0, 0), (0, 0x1F4, 0, 0), (12, 0x1F4, 0, 0), (45, 0x150, 0, 0), (45, 0x160, 0, 0)]))
    case(every([(pixel_at(5, 5), 0x200, 0, 0), (pixel_at(6, 6), 0x200, 0, 0), (pixel_at(4, 6), 0x180, 0, 0),
                (pixel_at(7, 7), 0x100, 0, 0), (pixel_at(5, 8), high, 0, 0), (0, 0x400, 1, 0)]))

    # the largest amplitude wins from every slot of a full window, by one count
    pixels = [55 + index for index in range(depth - 1)]
    for slot_index in range(depth - 1):
        order = pixels[:-1]
        order.insert(slot_index, pixels[-1])
        case(every([(pixel, 0xFFF if pixel == pixels[-1] else 0xFFE, 0, 0) for pixel in order]))

    # exclude flag, and an energy below zero clamps to zero
    for module in range(4):
        run.override_gain(module, 77, 0, model.gain_word(0x1000, 20, flags=1))
        run.override_gain(module, 78, 0, model.gain_word(0x1000, 0xFFF))
        run.override_gain(module, 89, 0, model.gain_word(0x0800, 30, flags=0xE))
    case(every([(77, high, 0, 0), (88, 0x200, 0, 0), (89, 0x250, 0, 0)]))
    case(every([(78, high, 0, 0)]))

    # coincidence window: the last tick joins, the next one starts an event; equal ts order by module
    case([(2, [(20, high, 0, 0)], 0, 0), (3, [(21, high, 0, 0)], coincidence, 0),
          (0, [(22, high, 0, 0)], 0, 0)])
    case([(2, [(20, high, 0, 0)], 0, 0), (3, [(21, high, 0, 0)], coincidence + 1, 0)])

    # timeout closes an open window that no later hit closes
    case(every([(33, high, 0, 0), (0, 0x100, 1, 3)]))

    # equal thresholds: the bin counts all of them
    run.ring_free = max(run.ring_free, time)
    run.write(model.DEPTH_THRESHOLD + 1, 0x40404040)
    time = run.ring_free
    case(every([(0, 256, 1, 0), (pixel_at(4, 4), 1024, 0, 0)]))

    run.ring_free = max(run.ring_free, time)
    for base in (model.HITS_ACCEPTED, model.HITS_TRUNCATED, model.HITS_LATE):
        for link in range(4):
            run.read(base + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())
    idle_late_cases(run)
    window_minimum_cases(run)
    run.finish()


HOME = [(2, 2), (5, 6), (8, 1), (3, 7)]


def home_pixels(module):
    row, col = HOME[module]
    return [pixel_at(row + r, col + c) for r in range(2) for c in range(3)]


def workload_event(run, module, roles, home=True):
    """Hits of one event: C cathode, T trigger, N anode below threshold, F anode of another cluster."""
    rng = run.random
    if home:
        block = home_pixels(module)
    else:
        row, col = rng.randrange(0, 10), rng.randrange(0, 9)
        block = [pixel_at(row + r, col + c) for r in range(2) for c in range(3)]
    hits = []
    anodes = 0
    for role in roles:
        if role == "T":
            amplitude = rng.randrange(0x120, 0x700)
        elif role == "N":
            amplitude = rng.randrange(0x30, 0xF0)
        elif role == "F":
            amplitude = rng.randrange(0x100, 0x400)
        else:
            amplitude = 0
        pixel = rng.choice(block) if role != "F" else pixel_at(rng.randrange(0, 11), rng.choice((0, 10)))
        offset = 0 if role == "T" else rng.choice((-1, 0, 0, 1))
        hits.append([pixel, amplitude, int(role == "C"), offset])
        anodes += amplitude
    cathodes = [hit for hit in hits if hit[2]]
    ratio = 0.3 if home else 0.6
    for hit in cathodes:
        hit[1] = min(0xFFF, int(round(anodes * ratio / len(cathodes))))
    return [tuple(hit) for hit in hits]


@bench_run("workload", seed=1, ring_period=100000)
def workload_run(run):
    words_per_link = 500
    time = run.power_on()
    rng = run.random
    start = time + 2000000
    shapes = {2: ["CT", "TC", "NT"], 3: ["CNT", "TNC", "TFC", "CTN"], 4: ["CNTN", "TNFC", "CTNN", "TFNC"]}
    words = 0
    round_time = start
    first = True
    edges = []
    while words < words_per_link:
        size = min(rng.choice((2, 3, 3, 4, 4, 6)), words_per_link - words)
        if size == 1:
            size = 2
        base = traffic_ts(run, round_time)
        if size == 6:
            offsets = [2, 0, 10, 12]
            roles = ["CTCCCC", "TNNNNC", "CTNNCC", "TNCCCC"]
        else:
            offsets = [0, 3, 10, 12]
            roles = [rng.choice(shapes[size]) for _ in range(4)]
        for link in range(4):
            hits = workload_event(run, link, roles[link], home=rng.random() > 0.15)
            edge = run.send_event(link, hits, base + offsets[link] + rng.randint(0, 1), at=round_time if first else None)
            if first:
                edges.append(edge)
        first = False
        round_time += size * run.word_time(0)
        words += size
    span = max(run.link_free) - min(edges)
    run.figure(1, span)

    stop = max(run.link_free) + 400 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link, capture=1 + link)
    for link in range(4):
        run.read(model.HITS_LOST + link, capture=5 + link)
    for base in (model.HITS_LATE, model.HITS_TRUNCATED, model.FRAMING_ERRORS):
        for link in range(4):
            run.read(base + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())
    run.finish()


@bench_run("saturate", seed=2)
def saturate_run(run):
    time = run.power_on()
    run.hold(time, 1)
    run.at(time, lambda: run.chip.hold(0, 1e12))
    start = time + 1000000
    pixels = [pixel_at(0, 0), pixel_at(0, 2), pixel_at(0, 4), pixel_at(2, 0), pixel_at(2, 2), pixel_at(2, 4)]
    windows_per_link = 66
    for window in range(windows_per_link):
        at = start + window * 2 * run.word_time(0)
        base = traffic_ts(run, at)
        for link in range(4):
            first, second = run.random.sample(pixels, 2)
            hits = [(first, run.random.randrange(0x40, 0x500), 0, 0), (second, 0x300 + 16 * link, 0, 0)]
            run.send_event(link, hits, base + link, at=at if window == 0 else None)
    stop = max(run.link_free) + 800 * CORE_PS
    run.ring_free = max(run.ring_free, stop)
    run.read_range(model.RECORDS_WRITTEN, 512, 514)
    run.read_range(model.STATUS, 510, 512, mask=0x3FF)
    run.read_range(model.STATUS, 0x4000, 0x4000, mask=0x1F4000)
    release = run.ring_free
    run.hold(release, 0)
    run.at(release, lambda: None)
    run.figure(1, 8)
    run.figure(2, 408)
    drain = release + 4 * windows_per_link * 2 * 40000 + 5000000
    run.ring_free = drain
    run.quiet(drain)
    for link in range(4):
        run.read(model.HITS_LOST + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())
    for apart in (40000, 65530):
        far_hold_case(run, apart)
    run.finish()


@bench_run("latency", seed=3, gain_writes=56)
def latency_run(run):
    time = run.power_on()
    depth = run.depth
    gap = (256 + 250) * CORE_PS
    time += 1000000

    # lone events: a full window of one cluster over every bank, then a full window of separate clusters
    for shape in ("one cluster", "separate clusters"):
        for module in range(4):
            amplitudes = [0x300] + [run.random.randrange(0x100, 0x400) for _ in range(depth - 2)]
            pixels = [16 + index for index in range(depth - 1)]
            if shape != "one cluster":
                pixels = spread_pixels(depth - 1)
                run.random.shuffle(pixels)
            hits = [(pixel, amplitude, 0, 0) for pixel, amplitude in zip(pixels, amplitudes)]
            hits.append((0, int(sum(amplitudes) * 0.3), 1, 0))
            run.send_event(module, hits, traffic_ts(run, time), at=time)
            time = run.link_free[module] + gap
        run.quiet(time)
        run.ring_free = max(run.ring_free, time)
        for module in range(4):
            slot = (5 if shape == "one cluster" else 13) + module
            run.read_range(model.WINDOW_TO_BUFFER_MAX + module, 1, 255, capture=slot)
            run.write(model.WINDOW_TO_BUFFER_MAX + module, 0)
        time = run.ring_free
    for lane in range(4):
        run.read_range(model.LOOKUP_LATENCY_MAX + lane, 3, 63, capture=1 + lane)

    # all four lanes on one bank at once
    time = run.ring_free
    bank7 = [7, 15, 23, 31, 39, 47]
    for repeat in range(3):
        base = traffic_ts(run, time)
        for module in range(4):
            hits = [(pixel, 0x180 + 32 * index, 0, 0) for index, pixel in enumerate(bank7)]
            hits.append((0, int(sum(0x180 + 32 * index for index in range(6)) * 0.3), 1, 0))
            run.send_event(module, hits, base, at=time)
        time = max(run.link_free) + gap
    run.quiet(time)
    run.ring_free = max(run.ring_free, time)
    for lane in range(4):
        run.read_range(model.LOOKUP_LATENCY_MAX + lane, 3, 63, capture=9 + lane)
    run.read(model.RECORDS_WRITTEN)
    run.finish()


@bench_run("intake", seed=4, ring_period=100000, gain_writes=6)
def intake_run(run):
    # 33.76 ns a word is a hit every 3.97 core cycles: the FIFO fills by one hit in 120 and does not overflow
    run.fe_period[0] = 4220
    word = run.word_time(0)
    time = run.power_on()
    time = run.configure(window_length=4, pretrigger_length=2)

    # windows of three hits: a cathode and two adjacent anodes
    windows = 180
    start = time + 500000
    for window in range(windows):
        at = start + window * 3 * word
        ts = traffic_ts(run, at)
        pixel = pixel_at(3 + window % 4, 4)
        hits = [(0, 0x150, 1, 0), (pixel, 0x300, 0, 0), (pixel + 1, 0x0A0, 0, 0)]
        run.send_event(0, hits, ts, at=at if window == 0 else None)
    stop = max(run.link_free)

    # three reads a frame apart while the FIFO is never empty
    run.ring_free = max(run.ring_free, start + 4600000 - 48 * run.ring_period)
    anything = (EXPECT_STATUS, model.STATUS_READ_DONE, model.HITS_ACCEPTED, 0, 0, 0)
    for slot in (1, 2, 3):
        latch = run.read(model.HITS_ACCEPTED, capture=slot, expect=anything)
    if latch > stop:
        raise model.ScenarioError("intake: the reads outlast the traffic")

    # windows of two hits at the same rate must not slow the intake (4N cycles for N hits)
    start = stop + 4000000
    for window in range(150):
        at = start + window * 2 * word
        ts = traffic_ts(run, at)
        pixel = pixel_at(7, 2 + window % 4)
        run.send_event(0, [(0, 0x120, 1, 0), (pixel, 0x300, 0, 0)], ts, at=at if window == 0 else None)
    stop = max(run.link_free) + 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    run.read(model.HITS_ACCEPTED)
    run.read(model.HITS_LOST)
    run.read_range(model.ERROR, 0, 0)

    # link 0 runs faster than a front end can, so the merge cases take links 1 and 2
    merge_order_cases(run, busy=1, lone=2)
    backlog_cases(run)
    interaction_load_case(run, busy=1, lone=2)
    run.finish()


@bench_run("errors", seed=5)
def errors_run(run):
    time = run.power_on()
    start = time + 1000000
    lengths = [[1, 2], [3, 4], [5, 6], [7]]
    pause = 2 * (256 + 100) * CORE_PS
    for link in range(4):
        at = start
        for length in lengths[link]:
            ts = traffic_ts(run, at)
            run.send(link, pixel_at(4, 4), 0x300, ts, nibbles=length, at=at)
            run.send_event(link, [(0, 0x100, 1, 0), (pixel_at(4, 5), 0x280, 0, 0)], ts)
            at = run.link_free[link] + pause
    run.pin(start + 300000, PIN_BUSY, 1)

    # eight framing errors in a row on one link
    at = start + 2 * pause + 1000000
    ts = traffic_ts(run, at)
    for index in range(8):
        run.send(3, pixel_at(6, 6), 0x300, ts, nibbles=1, at=at if index == 0 else None)
    run.send_event(3, [(pixel_at(6, 6), 0x300, 0, 0), (0, 0x090, 1, 0)], ts)
    stop = max(run.link_free) + pause
    run.quiet(stop)
    run.pin(stop, PIN_ERROR, 1)
    run.pin(stop, PIN_BUSY, 0)

    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.FRAMING_ERRORS + link)
    run.read(model.ERROR)
    run.write(model.ERROR, 0x30)
    run.read(model.ERROR)
    run.pin(run.ring_free, PIN_ERROR, 1)
    run.write(model.ERROR, 0xC0)
    run.read(model.ERROR)
    run.pin(run.ring_free, PIN_ERROR, 0)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
        run.read(model.HITS_LOST + link)
    run.write(model.FRAMING_ERRORS + 3, 0)
    run.read(model.FRAMING_ERRORS + 3)
    run.read_range(model.STATUS, status_word(), status_word())
    held_state_case(run)
    run.finish()


def spread_pixels(count):
    """Pixels no two of which touch, taking the banks in turn."""
    chosen = []
    for index in range(count):
        bank = index % 8
        pixel = next(pixel for pixel in range(bank, 128, 8)
                     if pixel not in chosen and not any(model.pixels_touch(pixel, other) for other in chosen))
        chosen.append(pixel)
    return chosen


def separate_pixels(count):
    """Pixels no two of which touch."""
    pixels = [pixel_at(row, col) for row in range(0, 11, 2) for col in range(0, 11, 2)]
    return pixels[:count]


@bench_run("holdoff", seed=6)
def holdoff_run(run):
    time = run.power_on()

    # a window below stays open for longer than the reset TIMEOUT
    time = run.configure(timeout=LONG_TIMEOUT)
    depth = run.depth
    window = 16
    high = 0x300

    # records flowing when out_hold rises between two of them
    start = time + 1000000
    for index in range(10):
        at = start + index * 3 * run.word_time(0)
        base = traffic_ts(run, at)
        for link in range(4):
            hits = [(pixel_at(1, 1 + 2 * link), high, 0, 0), (pixel_at(3, 1 + 2 * link), 0x200, 0, 0), (0, 0x120, 1, 0)]
            run.send_event(link, hits, base + link, at=at if index == 0 else None)
    hold = start + 1500000 + 3700
    run.hold(hold, 1)
    run.hold(hold + 2000000, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(hold), run.cycles(hold + 2000000)))

    # fill the buffer from links 1 to 3 with two records per window of two hits, 24 records beyond it
    filler = max(run.link_free) + 12000000
    run.hold(filler - 1000000, 1)
    pixels = separate_pixels(6)
    records = 512 + 24
    for index in range(records // 2 + 1):
        link = 1 + index % 3
        at = filler if index < 3 else None
        base = traffic_ts(run, filler + (index // 3) * 2 * run.word_time(1))
        first, second = run.random.sample(pixels, 2)
        hits = [(first, 0x180, 0, 0), (second, high, 0, 0)][:records - 2 * index]
        run.send_event(link, hits, base + 2 * link, at=at)

    # module 0: a window of separate clusters goes to processing and stalls there
    at = max(run.link_free) + 2000000
    base = traffic_ts(run, at)
    hits = [(pixel, high if index == 0 else 0x140 + 4 * index, 0, 0) for index, pixel in enumerate(separate_pixels(depth - 1))]
    run.send_event(0, hits, base, at=at)

    # the next window opens on B1 and waits for more than the timeout (R15)
    cluster = [pixel_at(6, 5), pixel_at(6, 6), pixel_at(7, 5), pixel_at(7, 6), pixel_at(6, 4), pixel_at(7, 4), pixel_at(5, 5)]
    stall_from = run.cycles(run.link_free[0]) + 100
    trigger_ts = base + window + 1
    run.send_event(0, [(cluster[0], high, 0, 0), (cluster[1], 0x120, 0, 1), (cluster[2], 0x130, 0, 2)], trigger_ts)
    pause = run.link_free[0] + 4000000
    run.send_event(0, [(cluster[3], 0x140, 0, 3), (cluster[4], 0x150, 0, 4), (cluster[5], 0x160, 0, 5),
                       (cluster[6], 0x170, 0, 6)], trigger_ts, at=pause)

    # a full wrap later the same 12-bit timestamp must close the window, and the FIFO overflows
    wrap = trigger_ts + 4096
    at = run.link_free[0]
    while run.tick(at) < wrap - 120:
        at += 1000000
    for index in range(FIFO_WORDS + 8):
        fate = "hit" if index < FIFO_WORDS else "maybe"
        run.send(0, pixel_at(9, index % 11), high, wrap + 40 * index, at=at if index == 0 else None, fate=fate)
    run.send_event(3, [(pixel_at(10, 10), high, 0, 0)], wrap + 2, at=at)

    # the other FIFOs fill up as well; whatever does not fit is lost
    for link in (1, 2, 3):
        for index in range(FIFO_WORDS + 4):
            run.send(link, pixel_at(index % 11, 9), high, wrap + 10 * link + 40 * index, at=at if index == 0 and link != 3 else None,
                     fate="maybe")
    release = max(run.link_free) + 2000000
    run.hold(release, 0)
    stall_to = run.cycles(release) + 4000
    run.at(0, lambda: run.chip.stall(0, stall_from, stall_to))
    run.pin(release - 500000, PIN_ERROR, 1)
    run.pin(release - 500000, PIN_BUSY, 1)

    drain = release + (records + 80) * 40000 + 4000000
    run.quiet(drain)
    run.ring_free = max(run.ring_free, drain)
    run.read(model.HITS_ACCEPTED, capture=1)
    run.read_sum(model.HITS_LOST, 1, run.words_sent[0], run.words_sent[0])
    run.read_range(model.HITS_LOST, 1, 8)
    for link in (1, 2, 3):
        run.read(model.HITS_ACCEPTED + link, capture=1 + link)
        run.read_sum(model.HITS_LOST + link, 1 + link, run.words_sent[link], run.words_sent[link])
    run.read_range(model.ERROR, 1, 1, mask=0x1F1)
    run.write(model.ERROR, 0x1FF)
    run.pin(run.ring_free, PIN_ERROR, 0)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())

    long_hold_cases(run)
    hold_event_cases(run)
    held_fifo_cases(run)
    held_newest_case(run)
    run.finish()


@bench_run("tsync", seed=7)
def tsync_run(run):
    time = run.power_on()

    # a window at the second tsync stays open for longer than the reset TIMEOUT
    time = run.configure(timeout=LONG_TIMEOUT)
    high, low = 0x300, 0x0C0
    window = 16
    settle = (256 + 300) * CORE_PS

    def timebase_expect(latch):
        early, late = run.execute_window(latch)
        run.ring_items[-1]["expect"] = (EXPECT_RANGE, model.STATUS_READ_DONE, model.TIMEBASE,
                                        run.tick(int(early * CORE_PS)) - 2, run.tick(int(late * CORE_PS)) + 6, 0)

    def traffic(start, rounds, spacing=5):
        for index in range(rounds):
            at = start + index * spacing * run.word_time(0)
            base = traffic_ts(run, at)
            for link in range(4):
                hits = [(0, 0x110, 1, 0), (pixel_at(2 + index % 3, 2 + link), high, 0, 0), (pixel_at(2 + index % 3, 3 + link), 0x0C0, 0, 1)]
                run.send_event(link, hits, base + 3 * link, at=at if index == 0 else None)
        return max(run.link_free)

    # tsync with the links quiet, the timebase read right after
    sync = time + 1000000 + 1234
    run.tsync(sync)
    timebase_expect(run.read(model.TIMEBASE, at=sync + 600000))

    # traffic with the new timebase
    stop = traffic(run.ring_free, 8)
    stop += 600 * CORE_PS
    run.quiet(stop)

    # A backlog waits in the output buffer under out_hold. Its last windows close on the timeout more
    # than 500 core cycles before the tsync, so all of it is certain to be in the buffer at the flush.
    start = max(run.ring_free, stop) + 500000
    run.hold(start, 1)
    stop = traffic(start, 6) + settle
    latch = run.read(model.TIMEBASE, at=stop + 2000000 - 28 * run.ring_period)
    sync = latch - 20 * run.ring_period - 2345
    flushed = []

    # at the tsync: module 3 has a window open, module 0 a record that the merge holds back behind
    # that window and a candidate, module 2 a candidate, and link 1 a word in progress
    at = sync - 1200000
    if at < stop:
        raise model.ScenarioError("tsync: the backlog is still closing at the tsync")
    base = traffic_ts(run, at)
    run.send(3, pixel_at(5, 5), high, base, at=at)
    run.send_event(0, [(pixel_at(8, 2), high, 0, 0), (pixel_at(8, 3), low, 0, 1), (pixel_at(1, 9), low, 0, window + 1)],
                   base + 2, at=at + 200000)
    run.send(2, pixel_at(9, 9), low, base + 4, at=at + 300000)
    flushed += [(3, base), (0, base + 2)]
    run.hold(sync - 300000, 0)
    run.send(1, pixel_at(8, 8), high, traffic_ts(run, sync), at=sync - 3 * run.fe_period[1], fate="ignored")
    run.tsync(sync)
    timebase_expect(latch)

    # hits after the flush carry small timestamps, are taken normally and start again at event 0
    stop = traffic(sync + 400000, 10)
    stop += 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for base_address in (model.HITS_LATE, model.HITS_ACCEPTED):
        for link in range(4):
            run.read(base_address + link)
    run.read_range(model.RECORDS_DISCARDED, 0, 0)
    run.read(model.RECORDS_WRITTEN)
    run.read(model.ERROR)

    # a slower timebase, and a tsync while a window is open on every link
    run.write_divider(7)
    stop = traffic(run.ring_free, 6, spacing=12) + settle
    base = traffic_ts(run, stop)
    for link in range(4):
        run.send_event(link, [(pixel_at(5, 5 - link), high, 0, 0), (pixel_at(6, 5 - link), low, 0, 1)], base + link, at=stop)
        flushed.append((link, base + link))
    sync = max(run.link_free) + 300000 + 777
    run.tsync(sync)
    for link in range(4):
        run.send(link, pixel_at(5, 6), high, traffic_ts(run, sync + 500000) + link, at=sync + 500000)
    run.ring_free = max(run.ring_free, sync + 100000)
    timebase_expect(run.read(model.TIMEBASE))
    stop = max(run.link_free) + 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_LATE + link)
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())
    expiry_cases(run)
    quiet_link_case(run)
    run.finish()

    # the outcome of every tsync must be certain, and the flushed windows must not leave
    if any(record.optional() for record in run.chip.output):
        raise model.ScenarioError("tsync: a record may or may not reach the buffer")
    for module, ts in flushed:
        if any(record.module == module and record.ts == ts & 0xFFFF for record in run.chip.output):
            raise model.ScenarioError(f"tsync: the window of module {module} at {ts} is not flushed")


class Grid:
    """Per-link timestamps on a grid, never going back, so that records of different links stay apart."""

    def __init__(self, run, step, offsets, lag=20):
        self.run = run
        self.step = step
        self.offsets = offsets
        self.lag = lag
        self.next = [None] * len(offsets)

    def ts(self, link, time):
        tick = self.run.tick(time) - self.lag
        if self.next[link] is not None:
            tick = max(tick, self.next[link])
        slot = tick + (self.offsets[link] - tick) % self.step
        self.next[link] = slot + self.step
        return slot


def cluster_event(run, link, size=3):
    """A cathode, a trigger and neighbours: one cluster of size - 1 anodes."""
    row = 1 + run.random.randrange(0, 8)
    col = 1 + run.random.randrange(0, 7)
    around = [pixel_at(row, col + 1), pixel_at(row + 1, col), pixel_at(row + 1, col + 1), pixel_at(row - 1, col)]
    hits = [(0, 0x140 + 16 * (size - 3), 1, 0), (pixel_at(row, col), 0x300, 0, 0)]
    hits += [(pixel, 0x0B0 + 8 * index, 0, 0) for index, pixel in enumerate(around[:size - 2])]
    return hits


@bench_run("chip_reset", seed=8, gain_writes=24)
def chip_reset_run(run):
    time = run.power_on()
    time = run.configure(window_length=20, trigger_threshold=0x0F0, timeout=LONG_TIMEOUT)
    start = time + 500000
    low = start + 3000000 + 1357
    period = run.ring_period
    first_ignored = run.edge(low + 100000 - period // 2, run.ring_phase, period) + period // 2
    high = first_ignored + (48 + run.ring_gap + 10) * period + 5000

    # traffic up to the reset; words that arrive from shortly before it on are ignored
    at = start
    while at < high - 400000:
        base = traffic_ts(run, at)
        for link in range(4):
            fate = "hit" if at + 4 * run.word_time(link) + 200000 < low else "ignored"
            for pixel, amplitude, cathode, offset in cluster_event(run, link):
                run.send(link, pixel, amplitude, base + 2 * link + offset, cathode, at=at, fate=fate)
        at += 5 * run.word_time(0)
    run.chip_reset(low, high)

    # a backlog held under out_hold is still streaming out when rst_n falls
    hold, release = low - 1200000, low - 250000
    run.hold(hold, 1)
    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(hold), run.cycles(release)))

    # ring frames inside the reset and across its release are ignored whole
    run.ring_free = low + 100000
    run.write(model.TRIGGER_THRESHOLD, 0x7FF, ignored=True)
    run.write(model.WINDOW_LENGTH, 0x7FF, ignored=True)

    # first accesses after the release: link frames at the third rising edge, the ring frame too
    hit = (pixel_at(5, 5), 0x300, 0)
    for link in range(4):
        period, phase = run.fe_period[link], run.fe_phase[link]
        ts = traffic_ts(run, high + 200000, lag=40) + 2 * link
        if link in (0, 2):
            run.send(link, *hit[:2], ts, at=run.kth_edge(high, phase, period, 3))
        elif link == 1:
            run.send(link, *hit[:2], ts, at=run.kth_edge(high, phase, period, 2), fate="ignored")
            run.send(link, *hit[:2], ts)
        else:
            run.send(link, *hit[:2], ts, at=run.kth_edge(high, phase, period, 1) - 3 * period, fate="ignored")
            run.send(link, *hit[:2], ts)
    run.read(model.ID)
    run.read(model.TRIGGER_THRESHOLD)
    run.read(model.WINDOW_LENGTH)

    # traffic after the reset, with the gains written before it; each window closes on the timeout
    at = max(run.link_free) + 3000000
    for index in range(12):
        base = traffic_ts(run, at)
        for link in range(4):
            run.send_event(link, cluster_event(run, link), base + 3 * link, at=at)
        at = max(run.link_free) + 1000000
    stop = max(run.link_free) + 500 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())

    # a short second reset: the ring takes a frame from the fourth rising edge on, the links from the third
    low = run.ring_free + 1000000 + 777
    high = low + 300000
    run.chip_reset(low, high)
    for link in range(4):
        ts = traffic_ts(run, high + 200000) + 3 * link
        edge = run.kth_edge(high, run.fe_phase[link], run.fe_period[link], 2 if link == 3 else 3)
        run.send(link, pixel_at(6, 2 + link), 0x300, ts, at=edge, fate="ignored" if link == 3 else "hit")
        run.send(link, pixel_at(6, 3 + link), 0x140, ts + 1, 1)
    first_frame = run.kth_edge(high, run.ring_phase, run.ring_period, 4) - run.ring_period // 2
    run.ring_free = first_frame
    run.read(model.ID, at=first_frame)
    stop = max(run.link_free) + 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)

    # A tsync pulse that rises with rst_n and falls before the third core_clk edge ends while the core
    # is still in reset, so it is ignored and the frames from the third fe<n>_clk edge are taken.
    low = run.ring_free + 1000000 + 321
    high = run.edge(low + 300000, CORE_PS // 2, CORE_PS) + 500
    run.chip_reset(low, high)
    run.control(high + 500, CONTROL_TSYNC, 20000)
    for link in range(4):
        ts = traffic_ts(run, high + 200000) + 3 * link
        edge = run.kth_edge(high, run.fe_phase[link], run.fe_period[link], 3)
        run.send(link, pixel_at(4, 2 + link), 0x300, ts, at=edge)
        run.send(link, pixel_at(4, 3 + link), 0x140, ts + 1, 1)
    run.ring_free = run.kth_edge(high, run.ring_phase, run.ring_period, 4) - run.ring_period // 2
    stop = max(run.link_free) + 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)

    # Scan capture: with test_mode high and scan_en low every domain runs on core_clk and leaves reset
    # with rst_n. A hit below threshold on each link in turn keeps busy high until the timeout.
    low = run.ring_free + 1000000
    high = low + 300000
    run.chip_reset(low, high)
    run.control(low + 100000, CONTROL_TEST_MODE, 1)
    timeout = model.Config().timeout
    at = high + 200000
    for link in range(4):
        first = run.edge(max(at, run.link_free[link]), CORE_PS // 2, CORE_PS)
        run.entries.append((link, LINK_WORD, first, model.hit_word(pixel_at(7, 4 + link), 0x080, 0x010, 0)))
        run.link_free[link] = first + 8 * CORE_PS
        run.pin(first + (8 + timeout // 2) * CORE_PS, PIN_BUSY, 1)
        run.pin(first + (8 + timeout + 120) * CORE_PS, PIN_BUSY, 0)
        at = first + 4000000
    low = at
    high = low + 300000
    run.chip_reset(low, high)
    run.control(low + 100000, CONTROL_TEST_MODE, 0)
    run.ring_free = run.kth_edge(high, run.ring_phase, run.ring_period, 4) - run.ring_period // 2
    run.read(model.ID)
    run.finish()


@bench_run("link_reset", seed=9)
def link_reset_run(run):
    time = run.power_on()

    # single hits through each reset come further apart than the reset TIMEOUT
    time = run.configure(timeout=LONG_TIMEOUT)
    grid = Grid(run, 28, [0, 0, 0, 0])
    time += 1000000
    for target in range(4):
        grid.offsets = [0 if link == target else 14 for link in range(4)]
        latch = run.soft_reset(1 << target, at=time + 3000000)
        end = time + 9000000

        # the other links: clusters of two to four anodes back to back
        for link in range(4):
            if link == target:
                continue
            at = time
            while at < end:
                size = 3 + (at // 240000) % 3
                run.send_event(link, cluster_event(run, link, size), grid.ts(link, at), at=at)
                at = run.link_free[link]

        # the target: a five-lookup cluster whose closing hit arrives just before the reset, so that its
        # lookups meet the reset (R5), then single hits through the reset
        close = latch - 8 * run.word_time(target) - 3 * CORE_PS - 40000
        at = close - 6 * run.word_time(target)
        run.send_event(target, [(0, 0x200, 1, 0)] + [(pixel, 0x300 - 16 * index, 0, 0) for index, pixel in
                                                     enumerate((40, 41, 51, 52, 30))], grid.ts(target, at), at=at)
        at = close
        while at < latch + 1200000:
            run.send(target, pixel_at(8, (at // 80000) % 11), 0x280, grid.ts(target, at), at=at)
            at = run.link_free[target] + 2 * run.word_time(target)
        while at < end:
            run.send_event(target, cluster_event(run, target), grid.ts(target, at), at=at)
            at = run.link_free[target]
        run.read(model.RESET)
        time = max(run.link_free) + 1000000

    stop = time + 500 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())
    run.finish()


@bench_run("output_reset", seed=10)
def output_reset_run(run):
    time = run.power_on()

    # single hits of the data-path reset case come further apart than the reset TIMEOUT
    time = run.configure(timeout=LONG_TIMEOUT)
    pixels = separate_pixels(6)

    def burst(start, words, offsets=(0, 1, 2, 3)):
        """Windows of two separate anodes on every link: records come in twice as fast as they leave."""
        for index in range(words // 2):
            at = start + index * 2 * run.word_time(0)
            base = traffic_ts(run, at)
            for link in range(4):
                first, second = run.random.sample(pixels, 2)
                run.send_event(link, [(first, 0x300, 0, 0), (second, 0x180, 0, 0)], base + offsets[link],
                               at=at if index == 0 else None)
        return max(run.link_free)

    # output-link reset with a backlog in the buffer, and records waiting for the first cycle after it
    start = time + 1000000
    latch = run.soft_reset(0x10, at=start + 2000000, group=1)
    stop = burst(start, 90)
    stop += 1000 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    run.read_discard(1, 0, 0)
    discard_item = run.ring_items[-1]
    run.write(model.RECORDS_DISCARDED, 0)

    # output-link reset under out_hold: the records held are all discarded
    start = run.ring_free + 500000
    run.hold(start + 900000, 1)
    stop = burst(start, 20)
    latch = run.soft_reset(0x10, at=stop + 1000000, group=2)
    after = burst(run.ring_free + 200000, 6)
    release = after + 3000000
    run.hold(release, 0)
    held = (run.cycles(start + 900000), run.cycles(release))
    run.at(0, lambda: run.chip.hold(*held))
    run.control(latch + 2000000, CONTROL_PARTIAL, 0)
    run.ring_free = max(run.ring_free, release)
    run.read_discard(2, 0, 0)
    second_item = run.ring_items[-1]
    run.read_range(model.ERROR, 0x100, 0x100, mask=0x100)
    run.pin(run.ring_free, PIN_ERROR, 1)
    run.write(model.ERROR, 0x100)
    run.pin(run.ring_free, PIN_ERROR, 0)

    # data-path reset in mid-traffic, single hits on a grid that keeps the links apart
    run.write(model.RECORDS_DISCARDED, 0)
    grid = Grid(run, 40, [0, 10, 20, 30])
    start = run.ring_free + 500000
    latch = run.soft_reset(0x20, at=start + 3000000, group=3)
    for link in range(4):
        at = start
        while at < start + 8000000:
            run.send(link, pixel_at(2 + link, (at // 400000) % 11), 0x300, grid.ts(link, at), at=at)
            at = run.link_free[link] + 4 * run.word_time(link)
    stop = max(run.link_free) + 800 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
    run.read_discard(3, 0, 0)
    third_item = run.ring_items[-1]
    run.read_range(model.STATUS, status_word(), status_word(), mask=0x1F7FFF)
    trials = discard_count_cases(run, group=4)
    run.finish()
    discard_count_groups(run, trials)

    # discard checks from the groups the model formed
    for item, group in ((discard_item, 1), (second_item, 2), (third_item, 3)):
        records = [record for record in run.chip.output if record.group == group]
        low, high = len(records) - 2, len(records) + 1
        if group == 2:
            low = high = len(records)
        if group == 3:
            low = sum(1 for record in records if not record.lost_maybe) - 2
        item["expect"] = (EXPECT_DISCARD, model.STATUS_READ_DONE, model.RECORDS_DISCARDED, max(low, 0), high, group)


# cases appended to a run after its own traffic

def fresh_part(run, gain_writes):
    """A tsync clears the data path and restarts the timebase and the event numbers, so later cases start
    as after power-on; the gain entries of their records are loaded next."""
    sync = run.ring_free + 500000
    run.tsync(sync)
    run.ring_free = max(run.ring_free, sync + 200000)
    return run.next_part(gain_writes)


def arriving(run, link, arrival):
    """The first edge of a word that reaches the FIFO of link at about arrival."""
    first = arrival - run.word_time(link) - 3 * CORE_PS
    return run.edge(first, run.fe_phase[link], run.fe_period[link])


def idle_late_cases(run):
    """A lone window that closes on TIMEOUT while an older hit of an idle module is still on its way, with
    D <= W. The window stays open for W + 1 ticks' worth of cycles, so the older hit reaches its module first,
    its record leaves first and the newer record follows it."""
    time = fresh_part(run, 8)
    defaults = model.Config()

    # One hit on module 0 that arrives 2 ticks after its timestamp T, and one on module 2 stamped T - 1 to
    # T - 3 whose front end is delay ticks slower. The coincidence window of 50 joins the two records.
    early, late = 0, 2
    settings = ((117, 16, 48, 14), (7, 16, 48, 14), (0, 40, 10, 37))
    for divider, window, timeout, delay in settings:
        run.ring_free = max(run.ring_free, time)
        run.write_divider(divider)
        time = run.configure(window_length=window, timeout=timeout, coincidence_window=50)
        for older in (1, 2, 3):
            first = run.edge(time + 500000, run.fe_phase[early], run.fe_period[early])
            arrival = first + run.word_time(early) + 3 * CORE_PS
            ts = run.tick(arrival) - 2
            run.send(early, 60, 0x400, ts & TS_MASK, at=first)
            late_arrival = run.tick_time(ts - older + 2 + delay)
            run.send(late, 60, 0x400, (ts - older) & TS_MASK, at=arriving(run, late, late_arrival))
            run.joint_events.append([(late, ts - older), (early, ts)])
            run.orders.append(((late, ts - older), (early, ts)))
            time = late_arrival + (2 * window * (divider + 1) + timeout + 600) * CORE_PS
            run.quiet(time)

            # the next pair lies beyond the coincidence window
            time = max(time, run.tick_time(ts + 120))

    # One hit on module 1 stamped T and 100 ticks late, and one on module 0 stamped T - 10 that arrives 54 to
    # 130 cycles later (D = 64 to 140, W = 140). Module 0's record leaves first, and module 1's starts an
    # event of its own at COINCIDENCE_WINDOW 0.
    newer, older = 1, 0
    run.ring_free = max(run.ring_free, time)
    run.write_divider(0)
    time = run.configure(timeout=40, window_length=140, coincidence_window=0)
    for later in (54, 90, 130):
        first = run.edge(time + 500000, run.fe_phase[newer], run.fe_period[newer])
        arrival = first + run.word_time(newer) + 3 * CORE_PS
        ts = run.tick(arrival) - 100
        run.send(newer, 60, 0x400, ts & TS_MASK, at=first)
        run.send(older, 60, 0x400, (ts - 10) & TS_MASK, at=arriving(run, older, arrival + later * CORE_PS))
        run.own_events.extend([(older, ts - 10), (newer, ts)])
        run.orders.append(((older, ts - 10), (newer, ts)))
        time = arrival + (later + 2 * 140 + 40 + 600) * CORE_PS
        run.quiet(time)

    run.ring_free = max(run.ring_free, time)
    run.configure(window_length=defaults.window_length, timeout=defaults.timeout,
                  coincidence_window=defaults.coincidence_window)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
        run.read(model.HITS_LATE + link)
    run.read(model.RECORDS_WRITTEN)


def tick_start(run, tick):
    """The first core edge of the given tick on the latest timebase segment, in ps."""
    start, first, divider = max(run.timebase, key=lambda segment: segment[0])
    return start + (tick - first) * CORE_PS * (divider + 1)


def arriving_by(run, link, limit):
    """The first edge of the last word that reaches the FIFO of link no later than limit."""
    word = run.word_time(link) + 3 * CORE_PS
    return run.edge(limit - word - run.fe_period[link] + 1, run.fe_phase[link], run.fe_period[link])


def send_pair(run, prompt, late, offset, delay, at, margin=30):
    """An anode hit stamped T on link prompt that arrives in tick T + 1, and one stamped T + offset on link
    late whose front end is delay ticks slower. With long ticks the prompt hit arrives margin cycles into its
    tick and the late one margin cycles before the end of its own, so the two lie nearly delay + 1 ticks
    apart. The records must form one event in (ts, module) order. Returns the late hit's arrival in ps."""
    edge_margin = margin * CORE_PS if run.divider > 0 else 0

    # At TICK_DIVIDER 0 a tick is shorter than a link cycle, so some ticks take no arrival and the pair moves on
    for attempt in range(8):
        tick = run.tick(at) + 1 + attempt
        first = arriving(run, prompt, tick_start(run, tick) + edge_margin)
        arrival = first + run.word_time(prompt) + 3 * CORE_PS
        ts = run.tick(arrival) - 1
        target = ts + offset + 1 + delay
        late_first = arriving_by(run, late, tick_start(run, target + 1) - edge_margin - 1)
        late_arrival = late_first + run.word_time(late) + 3 * CORE_PS
        if run.tick(late_arrival) == target:
            break
    else:
        raise model.ScenarioError(f"{run.name}: no link edge lets a hit arrive in tick {target}")

    run.send(prompt, 60, 0x400, ts & TS_MASK, at=first)
    run.send(late, 61, 0x400, (ts + offset) & TS_MASK, at=late_first)
    pair = sorted([(prompt, ts), (late, ts + offset)], key=lambda item: (item[1], item[0]))
    run.joint_events.append(pair)
    run.orders.append(tuple(pair))
    return late_arrival


def window_minimum_cases(run):
    """Windows closed on TIMEOUT while a hit of the same interaction is still on its way to another module from
    a slower front end, at D = W with long ticks and at TIMEOUT 0. Both records form one event in (ts, module)
    order."""
    defaults = model.Config()

    # Equal timestamps at D = W and TICK_DIVIDER 117, the rest at reset. The two hits arrive nearly W + 1 ticks
    # apart, module 0's first and then module 2's first. In the second order module 2's window must stay open
    # until module 0's hit has arrived, because equal timestamps leave by module. The tsync after the divider
    # write starts the ticks at a known cycle.
    divider = 117
    run.ring_free = max(run.ring_free, max(run.link_free))
    run.write_divider(divider)
    time = fresh_part(run, 16)
    run.ring_free = max(run.ring_free, time)
    time = run.configure(window_length=defaults.window_length, pretrigger_length=defaults.pretrigger_length,
                         timeout=defaults.timeout, coincidence_window=defaults.coincidence_window)
    window = defaults.window_length
    for prompt, late in ((0, 2), (2, 0)):
        time = send_pair(run, prompt, late, 0, window, time + 500000)
        time += (3 * (window + 1) * (divider + 1) + 600) * CORE_PS
        run.quiet(time)

    # On every module, a neighbour stamped T + 1 that arrives in the last tick before the minimum time ends
    # joins the window of its trigger, about 1,945 cycles after it and 65 cycles before the close
    tick = run.tick(time + 500000) + 1
    for link in range(4):
        run.send(link, pixel_at(4, 4), 0x400, (tick - 1) & TS_MASK,
                 at=arriving(run, link, tick_start(run, tick) + 30 * CORE_PS))
        run.send(link, pixel_at(4, 5), 0x0C0, tick & TS_MASK,
                 at=arriving_by(run, link, tick_start(run, tick + window + 1) - 30 * CORE_PS - 1))
    run.joint_events.append([(link, tick - 1) for link in range(4)])
    time = max(run.link_free) + (2 * (window + 1) * (divider + 1) + 600) * CORE_PS
    run.quiet(time)

    # TIMEOUT 0 at TICK_DIVIDER 0 keeps a window open for its minimum time alone. A trigger on module 1 has a
    # neighbour on another module from a front end W - 1 ticks slower. The tick's phase after a tsync is known
    # only to about a cycle, and one tick below W keeps D within W. The neighbour is stamped the same or a tick
    # older on module 0, or two ticks newer on module 3.
    window = 64
    run.ring_free = max(run.ring_free, time)
    run.write_divider(0)
    time = fresh_part(run, 16)
    run.ring_free = max(run.ring_free, time)
    time = run.configure(window_length=window, timeout=0)
    for late, offset in ((0, 0), (0, -1), (3, 2)):
        time = send_pair(run, 1, late, offset, window - 1, time + 500000)
        time += (3 * (window + 1) + 600) * CORE_PS
        run.quiet(time)

    # A window of 1,100 ticks closes 1,105 cycles after its trigger, so the span counts past 1,023. A
    # neighbour 1,200 cycles after the trigger is late on every module.
    window = 1100
    run.ring_free = max(run.ring_free, time)
    start = run.configure(window_length=window) + 500000
    ts = traffic_ts(run, start)
    for link in range(4):
        first = run.send(link, pixel_at(4, 4), 0x400, ts, at=start)
        run.send(link, pixel_at(4, 5), 0x0C0, ts + 2, at=first + 1200 * CORE_PS)
    run.joint_events.append([(link, ts) for link in range(4)])
    time = max(run.link_free) + (window + 600) * CORE_PS
    run.quiet(time)

    run.ring_free = max(run.ring_free, time)
    run.configure(window_length=defaults.window_length, timeout=defaults.timeout)
    for link in range(4):
        run.read(model.HITS_ACCEPTED + link)
        run.read(model.HITS_LATE + link)
    run.read(model.RECORDS_WRITTEN)


def merge_order_cases(run, busy, lone):
    """Hits at the full link rate on link busy while the merge waits on lone windows on link lone, at the reset
    settings and then at the bound of the merge's wait. Records must leave in (ts, module) order."""
    time = fresh_part(run, GAIN_WRITES_MAX)
    defaults = model.Config()
    run.ring_free = max(run.ring_free, time)
    start = run.configure(window_length=defaults.window_length, pretrigger_length=defaults.pretrigger_length)

    # A lone window while the busy link sends pairs of a cathode and an anode with equal timestamps, 36
    # ticks behind the timebase against the lone link's 20, so D = W. Each lone trigger lies 9 ticks past
    # the busy pair before it, so that its record starts an event of its own.
    start += 1000000
    stamps = []
    at = start
    while at < start + 10500 * CORE_PS:
        ts = run.tick(at) - 36
        ts = ts if not stamps else max(ts, stamps[-1] + 17)
        run.send(busy, 0, 0x400, ts & 0xFFFF, cathode=1, at=at)
        run.send(busy, 60, 0x800, ts & 0xFFFF)
        stamps.append(ts)
        at = run.link_free[busy]
    for index in range(4):
        at = start + (500 + 2500 * index) * CORE_PS
        wanted = run.tick(at) - 20
        trigger = max(ts for ts in stamps if ts <= wanted) + 9
        run.send(lone, 61, 0x800, trigger & 0xFFFF, at=at)
        run.own_events.append((lone, trigger))
    merge_check(run, (busy, lone), max(run.link_free) + 600 * CORE_PS)

    # at the bound, with the front ends' delays equal and then apart, for a lone trigger and for an
    # interaction of nine words
    for delay in BOUND_DELAYS:
        bound_case(run, busy, lone, delay=delay)
        bound_case(run, busy, lone, delay=delay, interaction=True)


def bound_timeout(run, link, delay, pretrigger, window, divider=0, words=1):
    """The largest TIMEOUT at which no link delivers more than WAIT_WORDS words in the longest wait, when the
    other link sends interactions of up to words words back to back."""
    cycles = (WAIT_WORDS - (words - 1)) * run.word_time(link) / CORE_PS
    return math.floor(cycles) - WAIT_MARGIN - (delay + pretrigger + window) * (divider + 1)


def bound_case(run, busy, lone, delay, timeout=None, span=0, interaction=False):
    """Link busy sends single-hit windows back to back at the link rate while a window on link lone waits
    on TIMEOUT. The lone trigger arrives delay ticks after the first busy hit newer than it, and span ticks
    after it a neighbour extends its window. With interaction, the lone link sends a cathode and eight
    touching anodes of one timestamp back to back instead, the trigger second. No hit may be lost, and order
    and events follow the timestamps. Returns the TIMEOUT used."""
    config = run.chip.config
    words = len(INTERACTION) if interaction else 1
    if timeout is None:
        timeout = bound_timeout(run, busy, delay, config.pretrigger_length, config.window_length, words=words)
    run.ring_free = max(run.ring_free, run.link_free[busy], run.link_free[lone])
    start = run.configure(timeout=timeout) + 500000

    # enough words before the lone trigger to fill the pipeline, and after it to outlast the wait
    wait = timeout + WAIT_MARGIN + delay + span + config.pretrigger_length + config.window_length
    wait += math.ceil((words - 1) * run.word_time(lone) / CORE_PS)
    before = 8
    after = math.ceil(wait * CORE_PS / run.word_time(busy)) + 12
    first_ts = traffic_ts(run, start, 40)
    edges = []
    for index in range(before + after):
        edges.append(run.send(busy, 60, 0x800, (first_ts + 17 * index) & 0xFFFF, at=start if index == 0 else None))

    # Hits 17 ticks apart come faster than the timebase runs, and each must stay within 1,000 ticks of it.
    lead = first_ts + 17 * (before + after - 1) - run.tick(edges[-1])
    if lead > 1000:
        raise model.ScenarioError(f"{run.name}: the burst runs {lead} ticks ahead of the timebase")

    # The lone trigger falls 9 ticks after a busy hit, so the next busy hit joins its event. A link that is
    # idle holds nothing back, so for a delay above about 12 ticks the busy hit newer than the trigger
    # would reach the merge first. A cathode one word ahead of the trigger then keeps link lone busy.
    trigger = first_ts + 17 * (before - 1) + 9
    at = edges[before] + delay * CORE_PS
    if interaction:
        cathode = INTERACTION[-1]
        run.send(lone, cathode[0], cathode[1], trigger & 0xFFFF, cathode=1, at=at - run.word_time(lone))
        for pixel, amplitude in INTERACTION[:-1]:
            run.send(lone, pixel, amplitude, trigger & 0xFFFF)
    elif delay > 12:
        run.send(lone, 0, 0x200, (trigger - config.pretrigger_length) & 0xFFFF, cathode=1,
                 at=at - run.word_time(lone))
    if not interaction:
        run.send(lone, 61, 0x800, trigger & 0xFFFF, at=at)
    if span:
        run.send(lone, 62, 0x0C0, (trigger + span) & 0xFFFF, at=at + span * CORE_PS)
    merge_check(run, (busy, lone), max(run.link_free) + (timeout + 600) * CORE_PS)
    return timeout


def bound_run(run, delay, timeout, span, interaction=False):
    """The bound case alone after power-on, for tb/bound_sweep.py; it is no run of the bench."""
    run.power_on()
    bound_case(run, busy=1, lone=2, delay=delay, timeout=timeout, span=span, interaction=interaction)
    run.finish()


def interaction_load_case(run, busy, lone, length=30000, every=2500):
    """Link busy sends single-hit windows back to back for length core cycles while link lone sends an
    interaction of nine words back to back every so many cycles, at P 4, W 8 and TIMEOUT 79, the bound of
    the merge's wait with both front ends 20 ticks behind. Every busy record that is newer than an
    interaction waits for its window, and no hit may be lost."""
    time = fresh_part(run, GAIN_WRITES_MAX)
    pretrigger, window, timeout = 4, 8, 79
    words = len(INTERACTION)
    if bound_timeout(run, busy, 0, pretrigger, window, words=words) != timeout:
        raise model.ScenarioError(f"{run.name}: TIMEOUT {timeout} is not the bound for P {pretrigger} and W {window}")
    run.ring_free = max(run.ring_free, time)
    run.configure(pretrigger_length=pretrigger, window_length=window, timeout=timeout)
    start = run.write(model.WINDOW_TO_BUFFER_MAX + busy, 0) + 500000
    stop = start + length * CORE_PS

    # each word stamped 20 ticks before it arrives
    def arrival_ts(first):
        return traffic_ts(run, first + run.word_time(busy) + 3 * CORE_PS, 20)

    at = start
    while at < stop:
        first = run.edge(max(at, run.link_free[busy]), run.fe_phase[busy], run.fe_period[busy])
        run.send(busy, 60, 0x800, arrival_ts(first), at=first)
        at = run.link_free[busy]
    for index in range(1, length // every):
        at = start + index * every * CORE_PS
        first = run.edge(at, run.fe_phase[lone], run.fe_period[lone])
        ts = arrival_ts(first)
        for number, (pixel, amplitude) in enumerate(INTERACTION):
            run.send(lone, pixel, amplitude, ts, cathode=int(pixel == 0), at=first if number == 0 else None)

    # The model merges what has closed at each flush, so it flushes as often as the merge would take
    # records.
    for moment in range(start, stop, 1000 * CORE_PS):
        run.quiet(moment)
    stop = merge_check(run, (busy, lone), max(run.link_free) + (timeout + 600) * CORE_PS)

    # the longest wait of a busy record lies within the bound
    longest = timeout + WAIT_MARGIN + pretrigger + window + math.ceil((words - 1) * run.word_time(lone) / CORE_PS)
    run.read_range(model.WINDOW_TO_BUFFER_MAX + busy, 1, longest)
    return stop


def merge_check(run, links, stop):
    """No hit lost on the links, read once the records have left."""
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in links:
        run.read_range(model.HITS_LOST + link, 0, 0)
        run.read(model.HITS_ACCEPTED + link)
    run.read_range(model.ERROR, 0, 0, mask=0x1FF)
    run.read(model.RECORDS_WRITTEN)
    return run.ring_free


def backlog_cases(run, counts=(9, 10), links=range(4)):
    """A busy module's records wait behind a lone window on another link while its FIFO holds a few words,
    at several FIFO pointer positions; records must leave in strict order."""
    time = fresh_part(run, 8)
    first_word = list(run.words_sent)
    run.ring_free = max(run.ring_free, time)
    time = run.configure(timeout=160)

    # The FIFO pointers take every slot once on each of their two laps, and the stall meets the wrap of the
    # pointers when the read count is on the second lap and the write count back on the first.
    start = time + 500000
    lap = 2 * FIFO_SLOTS
    for words in counts:
        for position in (lap - 3, lap - 2, lap - 1, 0, 1, 2):
            for busy in links:
                lone = (busy + 2) % 4
                pads = (position - (run.words_sent[busy] - first_word[busy])) % lap
                for index in range(pads):
                    moment = start if index == 0 else run.link_free[busy]
                    run.send(busy, 62, 0x800, traffic_ts(run, moment, 40), at=start if index == 0 else None)
                start = max(run.link_free) + 150 * CORE_PS
                trigger = traffic_ts(run, start, 40)
                run.send(lone, 61, 0x800, trigger, at=start)
                for index in range(words):
                    run.send(busy, 60, 0x800, (trigger + 10 + 6 * index) & 0xFFFF,
                             at=start + 30 * CORE_PS if index == 0 else None)
                start = max(run.link_free) + 420 * CORE_PS
                run.quiet(start - 100 * CORE_PS)
    run.ring_free = max(run.ring_free, start)
    run.configure(timeout=model.Config().timeout)
    for link in range(4):
        run.read_range(model.HITS_LOST + link, 0, 0)
    run.read(model.RECORDS_WRITTEN)


def expiry_cases(run):
    """Stored timestamps that must have expired after 34,000 to 36,000 quiet ticks, at TICK_DIVIDER 0."""
    run.write_divider(0)
    time = fresh_part(run, 8)
    first = time

    def settle(stop):
        run.quiet(stop)
        run.ring_free = max(run.ring_free, stop)
        for base in (model.HITS_LATE, model.HITS_ACCEPTED):
            for link in range(4):
                run.read(base + link)
        run.read(model.RECORDS_WRITTEN)
        return run.ring_free

    # link 0 quiet for 36,000 ticks while link 1 gets a hit every 5,000; its LAST_END and NEWEST must
    # have expired when its fresh hits come
    start = time + 500000
    for link in (0, 1):
        run.send(link, 60, 0x400, traffic_ts(run, start, 100), at=start)
    for index in range(1, 9):
        at = start + index * 5000 * CORE_PS
        run.send(1, 60, 0x400, traffic_ts(run, at, 100), at=at)
    fresh = start + 36000 * CORE_PS
    run.send(0, 60, 0x500, traffic_ts(run, fresh, 100), at=fresh)
    run.send(0, 60, 0x500, traffic_ts(run, run.link_free[0], 90))
    for index in (1, 2):
        at = fresh + index * 3000 * CORE_PS
        run.send(0, 60, 0x500, traffic_ts(run, at, 100), at=at)
    time = settle(max(run.link_free) + 600 * CORE_PS)

    # an event's FIRST 34,000 ticks old must not take in the next record
    sync = time + 500000
    run.tsync(sync)
    start = sync + 1000000
    run.send(2, 60, 0x400, traffic_ts(run, start, 100), at=start)
    later = start + 34000 * CORE_PS
    for index, link in enumerate((3, 0, 1, 3, 0, 1)):
        at = later + index * 200 * CORE_PS
        run.send(link, 60, 0x400, traffic_ts(run, at, 100), at=at)
    time = settle(max(run.link_free) + 600 * CORE_PS)

    # With TIMEOUT at 60,000 a window must close on its expiry, not stay open for the fresh hits. The two
    # fresh windows, of equal timestamp, stay open until they expire together, and their records form
    # one event.
    sync = time + 500000
    run.tsync(sync)
    run.ring_free = max(run.ring_free, sync + 200000)
    start = run.configure(timeout=60000) + 500000
    run.send(0, 60, 0x400, traffic_ts(run, start, 100), at=start)
    fresh = start + 40000 * CORE_PS
    ts = traffic_ts(run, fresh, 100)
    for link in (0, 2):
        run.send(link, 60, 0x400, ts, at=fresh)
    run.joint_events.append([(0, ts), (2, ts)])
    run.ring_free = max(run.ring_free, fresh + 2000 * CORE_PS)
    run.read(model.RECORDS_WRITTEN)
    run.ring_free = max(run.ring_free, fresh + (3 * model.EPOCH_TICKS + 400) * CORE_PS)
    run.read(model.RECORDS_WRITTEN)
    stop = run.configure(timeout=LONG_TIMEOUT)
    settle(stop + 600 * CORE_PS)

    # The model merges what has closed at each flush. Records far apart in time would compare across
    # the 16-bit turnover in one flush, so it flushes often, as the merge takes them in turn.
    for moment in range(first, run.ring_free, 1000 * CORE_PS):
        run.quiet(moment)


def quiet_link_case(run, link=3):
    """A trigger and its neighbour on a link that has been quiet since the last tsync for 16 epochs and a half.
    Every empty slot of its FIFO has counted those epochs, and each word must still start from an age of 0,
    so the two form one window."""
    start, first_tick, divider = max(run.timebase, key=lambda segment: segment[0])
    if divider != 0 or run.link_free[link] > start:
        raise model.ScenarioError(f"{run.name}: link {link} is not quiet at TICK_DIVIDER 0 since the last tsync")
    at = tick_start(run, first_tick + 16 * model.EPOCH_TICKS + model.EPOCH_TICKS // 2)
    ts = traffic_ts(run, at)
    run.send(link, pixel_at(6, 6), 0x400, ts, at=at)
    run.send(link, pixel_at(6, 7), 0x0C0, ts + 1)
    stop = max(run.link_free) + 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    run.read(model.HITS_LATE + link)
    run.read(model.RECORDS_WRITTEN)


def long_hold_cases(run):
    """Triggers that wait in the receiver FIFO through 40,000 ticks of out_hold, at TICK_DIVIDER 0."""
    time = fresh_part(run, 8)
    for address in (model.HITS_ACCEPTED, model.HITS_LOST, model.HITS_LATE, model.RECORDS_WRITTEN):
        run.write(address, 0)
    start = run.configure(window_length=4, pretrigger_length=2) + 500000
    release = start + 40000 * CORE_PS
    run.hold(start, 1)
    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(start), run.cycles(release)))

    # Back to back until the buffer, the record slots and the FIFO are full. The chip holds 512
    # records in the buffer, about 8 hits or records in the merge, the correction unit and the module,
    # and FIFO_WORDS in the FIFO. The word that first finds the FIFO full depends on when each stage
    # fills, so the words around that count may be taken or lost.
    held = 512 + 8 + FIFO_WORDS
    at = start + 200000
    for index in range(held + 40):
        if index < held - 6:
            fate = "hit"
        elif index < held + 6:
            fate = "maybe"
        else:
            fate = "lost"
        moment = at if index == 0 else run.link_free[0]
        run.send(0, 60, 0x800, traffic_ts(run, moment, 40), at=at if index == 0 else None, fate=fate)
    if run.link_free[0] > release:
        raise model.ScenarioError(f"{run.name}: the burst outlasts the hold-off")

    # fresh triggers after the release
    at = release + 2000 * CORE_PS
    stop = at + 10000 * CORE_PS
    while at < stop:
        run.send(0, 60, 0x800, traffic_ts(run, at, 40), at=at)
        at += 100 * CORE_PS
    stop = run.link_free[0] + 600 * CORE_PS
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    run.read_range(model.HITS_LATE, 0, 0)
    run.read(model.HITS_ACCEPTED, capture=5)
    run.read(model.HITS_LOST)
    run.read_difference(model.RECORDS_WRITTEN, 5, 0, 0)
    run.read(model.RECORDS_WRITTEN)


def hold_event_cases(run):
    """Coincident records of four modules, some written before the buffer fills under out_hold and the rest
    held in the chip for over 12,288 ticks, at TICK_DIVIDER 0: each round of hits is one event."""
    fresh_part(run, 8)
    defaults = model.Config()
    for link in range(4):
        run.write(model.HITS_LOST + link, 0)
        run.write(model.HITS_LATE + link, 0)
    run.write(model.RECORDS_WRITTEN, 0)
    start = run.configure(pretrigger_length=2, window_length=3, coincidence_window=2, timeout=defaults.timeout)

    # Every link sends one trigger per round, 12 ticks apart, with the same timestamp on every link and the
    # links' delays 20 to 23 ticks, so D = W. Links 2 and 3 start one round late, so the 512th record falls
    # in the middle of a round, and 24 records wait beyond the buffer and the merge's two registers.
    start += 1000000
    run.hold(start - 500000, 1)
    rounds = 135
    lags = (20, 21, 22, 23)
    first_ts = traffic_ts(run, start, max(lags))
    for index in range(rounds):
        ts = first_ts + 12 * index
        group = []
        for link in range(4):
            if index == 0 and link >= 2:
                continue
            at = start + (12 * index + max(lags) - lags[link]) * CORE_PS
            run.send(link, 60 + link, run.random.randrange(0x100, 0x1000), ts & TS_MASK, at=at)
            group.append((link, ts))
        run.joint_events.append(group)
    last = max(run.link_free)

    # held until every record still in the chip has seen three epoch pulses, then drained
    release = last + (3 * model.EPOCH_TICKS + 400) * CORE_PS
    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(start - 500000), run.cycles(release)))
    run.ring_free = max(run.ring_free, release - 2000000)
    run.read_range(model.RECORDS_WRITTEN, 512, 512)
    stop = release + 700 * 40000
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read_range(model.HITS_LOST + link, 0, 0)
        run.read_range(model.HITS_LATE + link, 0, 0)
    run.read_range(model.RECORDS_WRITTEN, 4 * rounds - 2, 4 * rounds - 2)


# Words 7 to 14 of a link whose module unit is stalled stay in the receiver FIFO: a lone trigger, three pairs of
# touching triggers one tick apart and a lone trigger, with (pixel, ts offset) each. A pair whose first word is
# still fresh when taken forms one window and one record of size 2, and an expired pair two records of size 1.
HELD_WORDS = ((pixel_at(2, 2), 0), (pixel_at(4, 2), 6), (pixel_at(4, 3), 7), (pixel_at(6, 2), 13),
              (pixel_at(6, 3), 14), (pixel_at(8, 2), 20), (pixel_at(8, 3), 21), (pixel_at(10, 2), 27))

# words that move a FIFO's pointers on before a held case
SHIFT_WORDS = 8

# A fill of the output buffer on link 0 under out_hold: 512 records in the buffer, two in the merge and four
# in link 0's record slots, so that every word sent afterwards on another link waits behind them.
FILL_WORDS = 518


def epoch_pulses(run, start, count):
    """The next count epoch pulses after start, in ps."""
    if run.divider != 0:
        raise model.ScenarioError(f"{run.name}: the held FIFO cases assume TICK_DIVIDER 0")
    end = start + (count + 1) * model.EPOCH_TICKS * CORE_PS
    return [cycle * CORE_PS for cycle in run.epoch_times(end) if cycle * CORE_PS > start][:count]


def quiet_span(run, start, length, margin=2000000):
    """The first time from start at which length ps pass without an epoch pulse, with margin on both sides."""
    pulses = epoch_pulses(run, start - margin, 3)
    for pulse in pulses:
        if start + length + margin < pulse:
            return start, pulse
        start = max(start, pulse + margin)
    raise model.ScenarioError(f"{run.name}: no quiet span after {start}")


def fill_buffer(run, start):
    for index in range(FILL_WORDS):
        moment = start if index == 0 else run.link_free[0]
        run.send(0, 60, 0x800, traffic_ts(run, moment, 40), at=start if index == 0 else None)
    return run.link_free[0] + 3000000


def stall_module(run, link, start, last_gap=None):
    """Six words 1.5 us apart, each a trigger that closes its own window: four records fill the record slots,
    the fifth window waits in processing and the sixth stays open. last_gap sets the sixth timestamp that many
    ticks after the fifth. Returns the timestamps."""
    stamps = []
    for index in range(6):
        at = start + index * 1500000
        ts = traffic_ts(run, at, 40)
        if index == 5 and last_gap is not None:
            ts = (stamps[-1] + last_gap) & TS_MASK
        run.send(link, 70 + 2 * index, 0x600, ts, at=at)
        stamps.append(ts)
    return stamps


def send_held(run, link, at, taken, pulse):
    """Words 7 to 14 back to back, all before the epoch pulse at pulse; the model takes them from taken on,
    0.3 us apart."""
    base = traffic_ts(run, at, 40)
    for index, (pixel, offset) in enumerate(HELD_WORDS):
        run.send(link, pixel, 0x700, (base + offset) & TS_MASK, at=at if index == 0 else None,
                 taken=taken + index * 300000)
    if run.link_free[link] + 2000000 > pulse:
        raise model.ScenarioError(f"{run.name}: link {link}'s held words reach the epoch pulse at {pulse}")


def shift_fifo(run, link, start):
    """SHIFT_WORDS lone triggers 1.5 us apart, each a record of its own, that move the link's FIFO pointers
    on. Returns when they have left the chip."""
    for index in range(SHIFT_WORDS):
        at = start + index * 1500000
        run.send(link, pixel_at(1 + index % 10, 5), 0x600, traffic_ts(run, at, 40), at=at)
    stop = run.link_free[link] + 4000000
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    return stop


def held_check(run, stop):
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read_range(model.HITS_LOST + link, 0, 0)
        run.read_range(model.HITS_LATE + link, 0, 0)
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    return run.ring_free


def held_fifo_cases(run):
    """Words that wait in the receiver FIFOs while out_hold stalls the merge and the module units, at TICK_DIVIDER 0.
    Held through three epoch pulses on link 3 and through seventeen on link 2, they are expired when taken, and
    every one closes its own window. A window of link 1 held open through the seventeen pulses closes with its
    count at 17, and its record joins the event of the window before it. A record held through ten pulses
    leaves after records of 19 whose timestamps, read as 16-bit differences, lie after its own. Link 2's held
    words sit in FIFO slots 0 to 6 and held_newest_case's in slots 7 to 13, so every slot but the last
    counts epochs for a word that waits behind the head."""
    time = fresh_part(run, 8)
    since = run.cycles(time)
    for link in range(4):
        run.write(model.HITS_LOST + link, 0)
        run.write(model.HITS_LATE + link, 0)
    time = run.configure(window_length=4, pretrigger_length=2, coincidence_window=8, timeout=model.Config().timeout)

    # Three pulses on link 3. The tsync has emptied its FIFO, so its words fill the slots from the first.
    hold = time + 500000
    run.hold(hold, 1)
    ready = fill_buffer(run, hold + 500000)
    start, pulse = quiet_span(run, ready, 6 * 1500000 + 9 * run.word_time(3))
    stall_module(run, 3, start)
    held = run.link_free[3] + 500000
    release = epoch_pulses(run, pulse - 1, 3)[2] + 5000000
    send_held(run, 3, held, release + 3000000, pulse)
    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(hold), run.cycles(release)))
    time = held_check(run, release + (FILL_WORDS + 60) * 40000 + 4000000)

    # Link 2's pointers move on by SHIFT_WORDS first. Its words 1 to 7 below then pass through slots 8 to 14,
    # and the held words 8 to 14 wait in slots 0 to 6 rather than in held_newest_case's slots 7 to 13.
    time = shift_fifo(run, 2, time + 500000)

    # Seventeen pulses on links 1 and 2, which start two pulses after the fill. Link 1 sends only its six words,
    # and its sixth window, 6 ticks after the fifth, stays open. Link 2's words sit in the FIFO slots long
    # enough for their counts to pass 15.
    hold = time + 500000
    run.hold(hold, 1)
    ready = fill_buffer(run, hold + 500000)
    filled = run.tick(ready)
    pulses = epoch_pulses(run, ready, 19)
    start, pulse = quiet_span(run, pulses[1] + 3000000, 12 * 1500000 + 9 * run.word_time(2))
    if pulse != pulses[2]:
        raise model.ScenarioError(f"{run.name}: links 1 and 2 miss their epoch")
    stamps = stall_module(run, 1, start, last_gap=6)
    run.joint_events.append([(1, stamps[4]), (1, stamps[5])])
    stall_module(run, 2, start + 6 * 1500000 + 1000000)
    release = pulses[18] + 5000000
    send_held(run, 2, run.link_free[2] + 500000, release + 3000000, pulse)

    # One trigger on link 3 ten pulses before the release. Module 3 has made 14 records since the tsync, so
    # this one takes record slot 2, and it reaches the merge with a count of 10 against 19 for the fill's
    # last records, whose hits came more than 32,768 ticks before it. The merge must order them by the
    # counts, which puts it last.
    at = pulses[8] + 10000000
    run.send(3, 61, 0x600, traffic_ts(run, at, 40), at=at)
    if not 32768 + 1000 < run.tick(at) - filled < 65536 - 1000:
        raise model.ScenarioError(f"{run.name}: the fill and the link 3 trigger lie {run.tick(at) - filled} ticks apart")
    run.at(at, lambda: record_slot_check(run, 3, since, 2))

    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(hold), run.cycles(release)))
    held_check(run, release + (FILL_WORDS + 60) * 40000 + 4000000)


def held_newest_case(run, pulses=9):
    """Link 2's FIFO holds four words that are no triggers and then four triggers through nine epoch pulses,
    while link 1's module holds records as long. Each expired word that is no trigger sets NEWEST when taken,
    so for a few cycles module 2's horizon comes from an expired NEWEST. It must show the word's own count,
    about nine, so that the merge compares timestamps and holds back link 1's newer records."""
    time = fresh_part(run, 8)
    time = run.configure(window_length=4, pretrigger_length=2, coincidence_window=8, timeout=model.Config().timeout)
    hold = time + 500000
    run.hold(hold, 1)
    ready = fill_buffer(run, hold + 500000)
    start, pulse = quiet_span(run, ready, 12 * 1500000 + 9 * run.word_time(2))
    stall_module(run, 2, start)
    held = run.link_free[2] + 500000
    release = epoch_pulses(run, pulse - 1, pulses)[pulses - 1] + 5000000
    base = traffic_ts(run, held, 40)
    for index in range(8):
        amplitude = 0x080 if index < 4 else 0x700
        run.send(2, pixel_at(2 * (index % 5), 2 * (index // 5)), amplitude, (base + 6 * index) & TS_MASK,
                 at=held if index == 0 else None, taken=release + 3000000 + index * 300000)
    stall_module(run, 1, run.link_free[2] + 1000000)
    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(hold), run.cycles(release)))
    held_check(run, release + (FILL_WORDS + 60) * 40000 + 4000000)


def spaced_fill(run, start, rounds=130, idle=30):
    """Every link sends rounds anode hits, each after idle link cycles and stamped 20 ticks before it
    arrives: 512 records fill the output buffer under out_hold and the rest wait in the chip. Returns the
    (arrival, timestamp) of every word by round."""
    words = [[] for _ in range(rounds)]
    for link in range(4):
        at = start
        for index in range(rounds):
            first = run.edge(max(at, run.link_free[link]) + idle * run.fe_period[link], run.fe_phase[link],
                             run.fe_period[link])
            arrival = first + run.word_time(link) + 3 * CORE_PS
            ts = traffic_ts(run, arrival, 20)
            run.send(link, 60, 0x400, ts, at=first)
            words[index].append((arrival, ts))
            at = run.link_free[link]
    return words


def clear_of_epochs(ticks, margin=400):
    """Every tick lies at least margin ticks from a multiple of the epoch."""
    return all(margin <= tick % model.EPOCH_TICKS <= model.EPOCH_TICKS - margin for tick in ticks)


def far_hold_case(run, apart, early=0, late=2):
    """Records held by out_hold for up to about 28 epochs, at TICK_DIVIDER 0. A hit on module early arrives
    once the buffer is full, one on module late apart ticks later, and out_hold falls twelve epochs after
    that. The two counts lie 9 or more apart, so the early record leaves first and each record starts an
    event of its own, whatever their 16-bit timestamps say."""
    time = fresh_part(run, 8)
    for link in range(4):
        run.write(model.HITS_LOST + link, 0)
    start = run.configure(pretrigger_length=2, window_length=3) + 500000
    run.hold(start, 1)
    filled = max(arrival for words in spaced_fill(run, start + 200000) for arrival, _ in words)

    # both hits and the release away from the epoch pulses
    tick = run.tick(filled) + 2000
    while not clear_of_epochs((tick, tick + apart)):
        tick += 16
    ts = tick - 20
    run.send(early, 60, 0x400, ts & TS_MASK, at=arriving(run, early, run.tick_time(tick)))
    run.send(late, 60, 0x400, (ts + apart) & TS_MASK, at=arriving(run, late, run.tick_time(tick + apart)))
    release = run.tick_time(tick + apart + 12 * model.EPOCH_TICKS)
    run.hold(release, 0)
    run.at(0, lambda: run.chip.hold(run.cycles(start), run.cycles(release)))
    run.own_events.extend([(early, ts), (late, ts + apart)])
    run.orders.append(((early, ts), (late, ts + apart)))

    stop = release + 600 * 40000 + 4000000
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read_range(model.HITS_LOST + link, 0, 0)
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    run.read_range(model.STATUS, status_word(), status_word())


def held_state_case(run, lost_link=1, late_link=3):
    """out_hold keeps records in the chip until their counts reach HELD_EPOCHS, at TICK_DIVIDER 0. From then on
    the epoch pulses wait and every new word is lost, until the release has let those records into the
    buffer. A hit on link lost_link meanwhile is lost. One on link late_link afterwards, whose timestamp falls
    4 ticks after FIRST of the last held event, is far from it and starts an event of its own."""
    time = fresh_part(run, 8)
    run.write(model.ERROR, 0x1FF)
    for link in range(4):
        run.write(model.HITS_LOST + link, 0)
    start = run.configure(pretrigger_length=2, window_length=3) + 500000

    # The rounds beyond the 512 records of the buffer wait in the chip, and they must arrive away from an
    # epoch pulse. A round takes 38 link cycles.
    first = 512 // 4
    while True:
        oldest = run.edge(start + 200000 + 30 * run.fe_period[0], run.fe_phase[0], run.fe_period[0])
        oldest += first * 38 * run.fe_period[0] + run.word_time(0) + 3 * CORE_PS
        if clear_of_epochs((run.tick(oldest), run.tick(oldest + 2 * 38 * run.fe_period[0]))):
            break
        start += 1000000
    run.hold(start, 1)
    rounds = spaced_fill(run, start + 200000)
    waiting = rounds[first:]
    oldest = min(arrival for arrival, _ in waiting[0])
    newest = max(arrival for arrival, _ in waiting[-1])
    if not clear_of_epochs((run.tick(oldest), run.tick(newest))):
        raise model.ScenarioError(f"{run.name}: the waiting records arrive near an epoch pulse")
    pulses = epoch_pulses(run, oldest, HELD_EPOCHS + 2)
    held = pulses[HELD_EPOCHS - 1]

    # a word in the held state, and the release two pulses on
    at = held + 1500 * CORE_PS
    run.send(lost_link, 60, 0x400, traffic_ts(run, at, 20), at=arriving(run, lost_link, at), fate="lost")
    release = pulses[HELD_EPOCHS + 1] + 2000 * CORE_PS
    run.hold(release, 0)
    drained = release + 600000
    run.at(0, lambda: run.chip.hold(run.cycles(start), run.cycles(release)))
    run.at(0, lambda: run.chip.held_state(run.cycles(held), run.cycles(drained)))

    # the timestamp of FIRST plus 4, whole turns of the 16-bit timebase later
    first = min(ts for _, ts in waiting[-1])
    tick = first + 24
    while tick < run.tick(drained) + 1500:
        tick += 1 << 16
    if not clear_of_epochs((tick,)):
        raise model.ScenarioError(f"{run.name}: the late hit arrives near an epoch pulse")
    run.send(late_link, 60, 0x400, (first + 4) & TS_MASK, at=arriving(run, late_link, run.tick_time(tick)))
    run.own_events.append((late_link, first + 4))

    stop = run.tick_time(tick) + 4000000
    run.quiet(stop)
    run.ring_free = max(run.ring_free, stop)
    for link in range(4):
        run.read(model.HITS_LOST + link)
        run.read(model.HITS_ACCEPTED + link)
    run.read(model.RECORDS_WRITTEN)
    run.read(model.ERROR)
    run.write(model.ERROR, 0x1FF)
    run.read_range(model.STATUS, status_word(), status_word())


def record_slot_check(run, module, since, slot):
    """The module's next record takes the given record slot, which the slots take in turn from a tsync."""
    made = sum(1 for record in run.chip.output + run.chip.pending if record.module == module and record.close_time > since)
    if made % 4 != slot:
        raise model.ScenarioError(f"{run.name}: module {module} has made {made} records, so its next takes slot {made % 4}")


def discard_count_cases(run, group, count=24):
    """Output-link resets while held records stream out: whole, cut and discarded add up to the 40 written.
    Every trial counts its records in group. Returns the trials for discard_count_groups once the run is
    finished."""
    fresh_part(run, 8)
    run.write(model.RECORDS_DISCARDED, 0)
    run.configure(pretrigger_length=2, window_length=3)
    trials = []

    # 40 records wait under out_hold, which is released 0.2 to 1.2 us before the output-link reset's
    # frame ends, so that the reset meets the records at many points of their beats
    for trial in range(count):
        lead = 200000 + trial * 1000000 // (count - 1)
        start = run.ring_free + 500000
        run.hold(start - 200000, 1)
        base = traffic_ts(run, start)
        for link in range(4):
            for index in range(10):
                run.send(link, 60, 0x400, base + 2 * link + 8 * index, at=start if index == 0 else None)
        stop = max(run.link_free) + 600 * CORE_PS
        run.quiet(stop)
        run.ring_free = max(run.ring_free, stop)
        run.read(model.RECORDS_WRITTEN)
        latch = run.soft_reset(0x10, group=group)
        run.hold(latch - lead, 0)
        held = (run.cycles(start - 200000), run.cycles(latch - lead))
        run.at(0, lambda held=held: run.chip.hold(*held))
        run.ring_free += 2000000
        run.read_delivered(group, 40, 40)
        run.write(model.RECORDS_DISCARDED, 0)
        trials.append((group, run.cycles(start), run.cycles(stop)))
    return trials


def discard_count_groups(run, trials):
    """Every record of a trial is sent whole, cut or discarded, in whatever share the timing gives."""
    for group, first, last in trials:
        records = [record for record in run.chip.output if first <= record.close_time <= last]
        if len(records) != 40:
            raise model.ScenarioError(f"{run.name}: {len(records)} records in the discard trial of group {group}")
        for record in records:
            record.group = group


if __name__ == "__main__":
    main(sys.argv[1:])
