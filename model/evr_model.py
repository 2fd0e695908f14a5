"""Transaction-level reference model of the Endeavour-EVR chip."""

import bisect
from dataclasses import dataclass, field

TS_MASK = 0xFFFF
ID_VALUE = 0x45565201
FIRST_EVENT_NUMBER = 0

# A module unit's stored timestamp expires at the third epoch step after its hit reached the FIFO. Every
# stored timestamp counts the steps since then, and the merge compares two of them by their timestamps only
# while their counts lie within 4 of each other. A count of 59 holds the epoch pulses back as pending steps,
# five at most, and the receivers drop every new word until they are passed on, so no stored count reaches
# 63. FIRST alone stops at 63 and turns far on the next step.
EPOCH_TICKS = 4096
EPOCHS_TO_EXPIRE = 3
RECORD_COUNT_LIMIT = 63
COUNT_SPAN = 4
HELD_COUNT = 59
PENDING_STEPS = 5

# register map
GAIN_LAST = 0x1FFF
ID = 0x2000
RESET = 0x2001
TRIGGER_THRESHOLD = 0x2002
WINDOW_LENGTH = 0x2003
PRETRIGGER_LENGTH = 0x2004
TIMEOUT = 0x2005
COINCIDENCE_WINDOW = 0x2006
TICK_DIVIDER = 0x2007
DEPTH_THRESHOLD = 0x2008
STATUS = 0x2010
ERROR = 0x2011
TIMEBASE = 0x2012
HITS_ACCEPTED = 0x2020
HITS_LOST = 0x2024
FRAMING_ERRORS = 0x2028
HITS_TRUNCATED = 0x202C
HITS_LATE = 0x2030
RECORDS_WRITTEN = 0x2034
RECORDS_DISCARDED = 0x2035
LOOKUP_LATENCY_MAX = 0x2038
WINDOW_TO_BUFFER_MAX = 0x203C

# ring response status
STATUS_NOTHING = 0
STATUS_WRITE_DONE = 1
STATUS_READ_DONE = 2
STATUS_NO_ADDRESS = 3

CONFIG_WIDTHS = {
    TRIGGER_THRESHOLD: 12,
    WINDOW_LENGTH: 12,
    PRETRIGGER_LENGTH: 12,
    TIMEOUT: 16,
    COINCIDENCE_WINDOW: 12,
    TICK_DIVIDER: 16,
}

COUNTER_BASES = {
    HITS_ACCEPTED: "accepted",
    HITS_LOST: "lost",
    FRAMING_ERRORS: "framing",
    HITS_TRUNCATED: "truncated",
    HITS_LATE: "late",
}


class ScenarioError(Exception):
    """Stimulus whose outcome the model cannot decide."""


# timestamps

def signed16(value):
    value &= TS_MASK
    return value - 0x10000 if value & 0x8000 else value


def is_older(a, b):
    return signed16(a - b) < 0


def is_newer(a, b):
    return signed16(a - b) > 0


def extend_timestamp(ts12, timebase):
    estimate = (timebase & 0xFC00) | 512
    value = (estimate & 0xF000) | (ts12 & 0xFFF)
    difference = signed16(value - estimate)
    if difference >= 2048:
        value -= 4096
    if difference < -2048:
        value += 4096
    return value & TS_MASK


# hit word and gain word

def hit_word(pixel, amplitude, ts, cathode):
    return ((pixel & 0x7F) << 25) | ((amplitude & 0xFFF) << 13) | ((ts & 0xFFF) << 1) | (cathode & 1)


def gain_address(module, pixel, depth):
    bank = pixel & 7
    word = (module << 7) | ((pixel >> 3) << 3) | (depth >> 1)
    return (bank << 10) | (word << 1) | (depth & 1)


def gain_word(gain, offset, flags=0):
    return ((gain & 0xFFFF) << 16) | ((offset & 0xFFF) << 4) | (flags & 0xF)


def pixel_row_col(pixel):
    if pixel > 120:
        return 11, pixel - 121
    return pixel // 11, pixel % 11


def pixels_touch(a, b):
    row_a, col_a = pixel_row_col(a)
    row_b, col_b = pixel_row_col(b)
    return abs(row_a - row_b) <= 1 and abs(col_a - col_b) <= 1


@dataclass
class Config:
    trigger_threshold: int = 0x100
    window_length: int = 16
    pretrigger_length: int = 8
    timeout: int = 48
    coincidence_window: int = 8
    tick_divider: int = 0
    depth_thresholds: list = field(default_factory=lambda: [16 * (i + 1) for i in range(15)])

    def register(self, address):
        names = {
            TRIGGER_THRESHOLD: "trigger_threshold",
            WINDOW_LENGTH: "window_length",
            PRETRIGGER_LENGTH: "pretrigger_length",
            TIMEOUT: "timeout",
            COINCIDENCE_WINDOW: "coincidence_window",
            TICK_DIVIDER: "tick_divider",
        }
        return names[address]

    def threshold_word(self, index):
        word = 0
        for byte in range(4):
            slot = 4 * index + byte
            if slot < 15:
                word |= (self.depth_thresholds[slot] & 0xFF) << (8 * byte)
        return word


@dataclass
class Hit:
    link: int
    pixel: int
    amplitude: int
    ts: int
    cathode: int
    arrival: float
    certain: bool = True


@dataclass
class Record:
    ts: int
    module: int
    truncated: int
    no_cathode: int
    excluded: object
    size: int
    depth: int
    pixel: int
    energy: object
    close_time: float
    event_start: int = 0
    event_number: int = 0
    lost_maybe: bool = False
    isolated: bool = False
    group: int = 0
    restart: bool = False
    lookups: tuple = ()
    stored: float = 0.0
    entered: float = None

    def optional(self):
        return self.lost_maybe or self.group != 0

    def pack(self):
        word = (self.ts & TS_MASK) << 48
        word |= (self.module & 3) << 46
        word |= (self.event_start & 1) << 45
        word |= (self.truncated & 1) << 44
        word |= (self.no_cathode & 1) << 43
        word |= ((self.excluded or 0) & 1) << 42
        word |= (self.size & 0x1F) << 37
        word |= (self.depth & 0xF) << 33
        word |= (self.pixel & 0x7F) << 26
        word |= (self.event_number & 0x3F) << 20
        word |= (self.energy or 0) & 0xFFFFF
        return word

    def mask(self):
        mask = (1 << 64) - 1
        if self.energy is None:
            mask &= ~0xFFFFF
        if self.excluded is None:
            mask &= ~(1 << 42)
        return mask


@dataclass
class Window:
    trigger_ts: int
    hits: list
    truncated: bool = False
    close_time: float = 0.0
    opened: float = 0.0
    triggered: float = 0.0


# depth bin, clusters, energy

def depth_bin(hits, thresholds):
    anode_sum = sum(hit.amplitude for hit in hits if not hit.cathode)
    cathode_sum = sum(hit.amplitude for hit in hits if hit.cathode)
    low = 0
    for step in (8, 4, 2, 1):
        if cathode_sum * 256 >= thresholds[low + step - 1] * anode_sum:
            low += step
    return low


def clusters(anodes):
    groups = []
    for hit in anodes:
        joined = [group for group in groups if any(pixels_touch(hit.pixel, other.pixel) for other in group)]
        merged = [hit]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return sorted(groups, key=lambda group: min(hit.pixel for hit in group))


def hit_energy(amplitude, word):
    gain = (word >> 16) & 0xFFFF
    offset = (word >> 4) & 0xFFF
    return ((amplitude * gain) >> 12) - offset


def cluster_record(module, window, group, depth, no_cathode, gains):
    largest = min(group, key=lambda hit: (-hit.amplitude, hit.pixel))
    energy = 0
    excluded = 0
    known = True
    for hit in group:
        word = gains.get(gain_address(module, hit.pixel, depth))
        if word is None:
            known = False
            continue
        if word & 1:
            excluded = 1
        else:
            energy += hit_energy(hit.amplitude, word)
    energy = min(max(energy, 0), (1 << 20) - 1)
    return Record(
        ts=window.trigger_ts,
        module=module,
        truncated=int(window.truncated),
        no_cathode=no_cathode,
        excluded=excluded if known else None,
        size=len(group),
        depth=depth,
        pixel=largest.pixel,
        energy=energy if known else None,
        close_time=window.close_time,
        lookups=tuple((module, hit.pixel, depth) for hit in group),
        stored=window.opened,
    )


def window_records(module, window, config, gains):
    depth = depth_bin(window.hits, config.depth_thresholds)
    no_cathode = int(not any(hit.cathode for hit in window.hits))
    anodes = [hit for hit in window.hits if not hit.cathode]
    return [cluster_record(module, window, group, depth, no_cathode, gains) for group in clusters(anodes)]


@dataclass
class Counter:
    low: int = 0
    high: int = 0

    def add(self, certain=True):
        self.high += 1
        if certain:
            self.low += 1

    def clear(self):
        self.low = 0
        self.high = 0

    def span(self):
        return self.low & 0xFFFF, self.high & 0xFFFF


class ModuleUnit:
    """Window gathering of one module, hit by hit in arrival order."""

    TIMEOUT_MARGIN = 24
    EXPIRY_MARGIN = 24

    # cycles from taking a trigger to storing it
    STORE_CYCLES = 3

    def __init__(self, index, chip):
        self.index = index
        self.chip = chip
        self.stalls = []
        self.clear()

    def clear(self):
        self.last_end = None
        self.last_end_stored = None
        self.newest = None
        self.newest_stored = None
        self.candidates = []
        self.window = None
        self.last_take = None
        self.busy_since = None

    @property
    def config(self):
        return self.chip.config

    def timeout_due(self):
        if self.last_take is None:
            return None
        if self.window is None and not self.candidates:
            return None
        due = self.last_take
        remaining = self.config.timeout
        for start, end in sorted(self.stalls):
            if end <= due:
                continue
            if start > due + remaining:
                break
            remaining -= max(0.0, start - due)
            due = max(due, end)
        due += remaining + 2

        # A window held open by TIMEOUT stays open for (W + 1) x (TICK_DIVIDER + 1) cycles at least. The span
        # timer counts ticks of its own from the cycle after the store, not the timebase's, so the close
        # falls that many cycles after it whatever the timebase's phase.
        if self.window is not None:
            shortest = (self.config.window_length + 1) * (self.config.tick_divider + 1)
            due = max(due, self.window.triggered + self.STORE_CYCLES + 1 + shortest)
        return due

    def expiries(self):
        """(time, action) of the stored timestamps that will expire, the timeout among them."""
        found = []
        due = self.timeout_due()
        if due is not None:
            found.append((due, "timeout"))
        if self.window is not None:
            found.append((self.chip.expiry(self.window.opened), "window"))
        if self.newest is not None:
            found.append((self.chip.expiry(self.newest_stored), "newest"))
        if self.last_end is not None:
            found.append((self.chip.expiry(self.last_end_stored), "last_end"))
        return [(when, action) for when, action in found if when is not None]

    def advance(self, time):
        while True:
            pending = [item for item in self.expiries() if item[0] <= time]
            if not pending:
                return
            when, action = min(pending)
            if action == "timeout":
                self.busy_since = None
                if self.window is not None:
                    self.close(when)
                else:
                    self.candidates = []
                    self.newest = None
            elif action == "window":
                self.busy_since = None
                self.close(when)
            elif action == "newest":
                self.newest = None
                self.candidates = []
                if self.window is None:
                    self.busy_since = None
            else:
                self.last_end = None

    def horizon(self):
        """No later cluster of the unit is older than this; None while it holds nothing."""
        if self.window is not None:
            return self.window.trigger_ts
        if self.candidates:
            return (self.newest - self.config.pretrigger_length - self.config.window_length) & TS_MASK
        return None

    def horizon_stored(self):
        """When the timestamp that the horizon comes from was stored, for its epoch count."""
        return self.window.opened if self.window is not None else self.newest_stored

    def horizon_certain(self):
        hits = self.window.hits if self.window is not None else self.candidates
        return all(hit.certain for hit in hits)

    def close(self, time):
        window = self.window
        window.close_time = time
        self.window = None
        self.last_end = (window.trigger_ts + self.config.window_length) & TS_MASK
        self.last_end_stored = window.opened
        if self.chip.expiry(window.opened) is not None and self.chip.expiry(window.opened) <= time:
            self.last_end = None
        self.chip.window_closed(self.index, window)

    def check_expiry(self, time):
        """A hit taken near an expiry, or near an epoch that decides one, has no certain outcome."""
        for when, action in self.expiries():
            if action != "timeout" and abs(time - when) < self.EXPIRY_MARGIN:
                raise ScenarioError(f"module {self.index}: hit at {time:.0f} too close to the expiry of {action} at {when:.0f}")
        stored = {"window": self.window.opened if self.window is not None else None,
                  "newest": self.newest_stored if self.newest is not None else None,
                  "last_end": self.last_end_stored if self.last_end is not None else None}
        for action, moment in stored.items():
            if moment is None:
                continue
            early = self.chip.expiry(moment - self.EXPIRY_MARGIN)
            late = self.chip.expiry(moment + self.EXPIRY_MARGIN)
            if early != late and early is not None and early - self.EXPIRY_MARGIN <= time <= (late or float("inf")) + self.EXPIRY_MARGIN:
                raise ScenarioError(f"module {self.index}: {action} stored at {moment:.0f} near an epoch, hit at {time:.0f}")

    def closes_anyway(self, hit):
        """A hit past the end of the open window leaves the same state whether the timeout closed it just before."""
        if self.window is None:
            return False
        return is_newer(hit.ts, (self.window.trigger_ts + self.config.window_length) & TS_MASK)

    def take(self, hit, time):
        due = self.timeout_due()
        if due is not None and abs(time - due) < self.TIMEOUT_MARGIN and not self.closes_anyway(hit):
            raise ScenarioError(f"module {self.index}: hit at {time:.0f} too close to the timeout at {due:.0f}")
        self.check_expiry(time)
        self.advance(time)
        self.last_take = time
        if self.window is None and not self.candidates:
            self.busy_since = time
        config = self.config
        counters = self.chip.counters[self.index]
        counters["accepted"].add(hit.certain)

        # open window
        if self.window is not None:
            window = self.window
            end = (window.trigger_ts + config.window_length) & TS_MASK
            start = (window.trigger_ts - config.pretrigger_length) & TS_MASK
            if is_newer(hit.ts, end):
                self.close(time)
                self.newest = hit.ts
                self.newest_stored = hit.arrival
                self.candidates = []
            elif is_older(hit.ts, start):
                counters["late"].add(hit.certain)
                return
            else:
                if len(window.hits) < self.chip.window_depth:
                    window.hits.append(hit)
                else:
                    window.truncated = True
                    counters["truncated"].add(hit.certain)
                return

        # idle: late, ageing, trigger or candidate
        if self.last_end is not None and not is_newer(hit.ts, self.last_end):
            counters["late"].add(hit.certain)
            return
        if self.newest is None or is_newer(hit.ts, self.newest):
            self.newest = hit.ts
            self.newest_stored = hit.arrival
        limit = (self.newest - config.pretrigger_length) & TS_MASK
        self.candidates = [other for other in self.candidates if not is_older(other.ts, limit)]
        if is_older(hit.ts, limit):
            counters["late"].add(hit.certain)
            return
        if not hit.cathode and hit.amplitude >= config.trigger_threshold:
            start = (hit.ts - config.pretrigger_length) & TS_MASK
            end = (hit.ts + config.window_length) & TS_MASK
            claimed = [other for other in self.candidates
                       if not is_older(other.ts, start) and not is_newer(other.ts, end)]
            self.candidates = []
            self.window = Window(trigger_ts=hit.ts, hits=claimed + [hit], opened=hit.arrival, triggered=time)
            if self.chip.expired(hit.arrival, time):
                self.close(time)
            return
        if len(self.candidates) < self.chip.window_depth - 1:
            self.candidates.append(hit)


class Chip:
    """The chip's function, fed with events in time order (core cycles)."""

    PIPELINE_CYCLES = 160
    MERGE_CYCLES = 40
    BUFFER_RECORDS = 512
    RECORD_CYCLES = 4.7
    WRITE_MARGIN = 25

    def __init__(self, window_depth=12):
        self.window_depth = window_depth
        self.gains = {}
        self.modules = [ModuleUnit(index, self) for index in range(4)]
        self.output = []
        self.pending = []
        self.link_resets = [[] for _ in range(4)]
        self.pipeline_resets = [[] for _ in range(4)]
        self.output_resets = []
        self.holds = []
        self.out_write = 0.0
        self.out_send = 0.0
        self.send_starts = []
        self.time = 0.0
        self.epochs = []
        self.held_spans = []
        self.config = Config()
        self.reset_chip(0.0)
        self.restart_next = False
        self.link_resets = [[] for _ in range(4)]
        self.pipeline_resets = [[] for _ in range(4)]
        self.output_resets = []

    # resets

    def reset_chip(self, time, group=0):
        """rst_n low at time: the whole chip, the configuration and the counters."""
        self.reset_datapath(time, time, time, group)
        self.config = Config()
        self.counters = [{name: Counter() for name in COUNTER_BASES.values()} for _ in range(4)]
        self.records_written = Counter()
        self.records_discarded = Counter()
        self.error_bits = 0

    def reset_datapath(self, start_low, start_high, end, group=0, output=True):
        """Data-path reset acting between start_low and start_high, released by end."""
        self.advance(start_high)
        self.drop_held(range(4))
        for link in range(4):
            self.reset_link(link, start_low, start_high, end, isolated=False)
        if output:
            self.output_resets.append((start_low, start_high, end, group))
        self.flush(start_high, final=True)
        self.pending = []
        self.event_first = None
        self.event_first_stored = None
        self.event_number = None
        self.restart_next = True

    def reset_link(self, link, start_low, start_high, end, isolated=True):
        """Link soft reset acting between start_low and start_high, released by end."""
        self.advance(start_high)
        self.drop_held([link])
        self.link_resets[link].append((start_low - 16, end + 32))
        self.pipeline_resets[link].append((start_low - self.PIPELINE_CYCLES, end, isolated))
        for record in self.pending:
            if record.module == link and record.close_time >= start_low - self.PIPELINE_CYCLES:
                record.lost_maybe = True
                record.isolated = isolated
        self.modules[link].clear()

    def time_sync(self, time):
        """tsync rising edge at time: after its synchronizer, the data-path reset without the output link."""
        start_low = time + 2
        start_high = time + 3
        self.reset_datapath(start_low, start_high, start_high + 16 + 6, output=False)

    def reset_output(self, start_low, start_high, end, group):
        """Output-link soft reset: records that may sit in the buffer join the group."""
        self.output_resets.append((start_low, start_high, end, group))

    def hold(self, start, end):
        self.holds.append((start, end))

    # traffic

    def certain_arrival(self, link, time):
        return not any(low <= time <= high for low, high in self.link_resets[link])

    def hit(self, link, pixel, amplitude, ts, cathode, arrival, certain=True, taken=None):
        """A hit word that reaches FIFO link at arrival and the module at taken; an uncertain one may also be lost.
        Its stored timestamps count epochs from arrival."""
        taken = arrival if taken is None else taken
        self.advance(taken)
        if not certain:
            self.counters[link]["lost"].high += 1
        certain = certain and self.certain_arrival(link, arrival)
        hit = Hit(link, pixel, amplitude, ts & TS_MASK, cathode, arrival, certain)
        self.modules[link].take(hit, taken)
        return hit

    def lost(self, link):
        self.counters[link]["lost"].add()
        self.error_bits |= 1 << link

    def framing_error(self, link):
        self.counters[link]["framing"].add()
        self.error_bits |= 1 << (4 + link)

    def stall(self, module, start, end):
        self.modules[module].stalls.append((start, end))

    # timestamp expiry

    def held_state(self, start, end):
        """A stored count reaches HELD_COUNT at start and the last such count leaves at end."""
        self.held_spans.append((start, end))

    def epoch_steps(self, pulses):
        """Steps that the stored counts take from the register file's epoch pulses: pulses of a held span wait
        until its end, five at most, and leave one a cycle."""
        steps = []
        for pulse in sorted(pulses):
            span = next(((start, end) for start, end in self.held_spans if start < pulse <= end), None)
            if span is None:
                steps.append(pulse)
                continue
            waiting = [step for step in steps if step > span[1]]
            if len(waiting) < PENDING_STEPS:
                steps.append(span[1] + 1 + len(waiting))
        return sorted(steps)

    def held_start(self, stored):
        """The step at which a count stored at stored reaches HELD_COUNT, None if beyond the run."""
        index = bisect.bisect_right(self.epochs, stored) + HELD_COUNT - 1
        return self.epochs[index] if index < len(self.epochs) else None

    def expiry(self, stored):
        """The time of the epoch pulse at which a timestamp stored at stored expires, None if beyond the run."""
        index = bisect.bisect_right(self.epochs, stored) + EPOCHS_TO_EXPIRE - 1
        return self.epochs[index] if index < len(self.epochs) else None

    def expired(self, stored, time):
        when = self.expiry(stored)
        return when is not None and when <= time

    def merge_entry(self, record):
        """When the merge takes the record: at its close, or once a held buffer has room for it."""
        room = self.send_starts[-self.BUFFER_RECORDS] if len(self.send_starts) >= self.BUFFER_RECORDS else 0.0
        return max(record.close_time, room)

    def epoch_steps_seen(self, stored, time):
        return max(bisect.bisect_right(self.epochs, time) - bisect.bisect_right(self.epochs, stored), 0)

    def epoch_count(self, stored, time):
        """Epoch steps that a timestamp stored at stored has seen by time, as a record counts them."""
        return min(self.epoch_steps_seen(stored, time), RECORD_COUNT_LIMIT)

    def count_apart(self, first, second, time):
        """0 while two stored timestamps lie within COUNT_SPAN epochs of each other, else 1 when first has the
        larger count and -1 when second has. An epoch pulse near either store makes the answer uncertain."""
        answers = set()
        for shift in (-ModuleUnit.EXPIRY_MARGIN, 0, ModuleUnit.EXPIRY_MARGIN):
            difference = self.epoch_count(first + shift, time) - self.epoch_count(second, time)
            answers.add(0 if abs(difference) <= COUNT_SPAN else (1 if difference > 0 else -1))
            difference = self.epoch_count(first, time) - self.epoch_count(second + shift, time)
            answers.add(0 if abs(difference) <= COUNT_SPAN else (1 if difference > 0 else -1))
        if len(answers) != 1:
            raise ScenarioError(f"timestamps stored at {first:.0f} and {second:.0f} lie near a change of their epoch distance")
        return answers.pop()

    def stored_older(self, ts, stored, other_ts, other_stored, time):
        """ts is older than other_ts: by their values while their counts lie within COUNT_SPAN, else by the counts."""
        apart = self.count_apart(stored, other_stored, time)
        if apart == 0:
            return is_older(ts, other_ts)
        return apart > 0

    def record_entry(self, record):
        return self.merge_entry(record) if record.entered is None else record.entered

    def advance(self, time):
        for module in self.modules:
            module.advance(time)
        self.time = max(self.time, time)

    def window_closed(self, module, window):
        records = window_records(module, window, self.config, self.gains)
        uncertain = not all(hit.certain for hit in window.hits)
        if uncertain and len(window.hits) != 1:
            raise ScenarioError(f"module {module}: an uncertain hit shares a window with others")
        isolated = uncertain
        for low, high, alone in self.pipeline_resets[module]:
            if low <= window.close_time <= high:
                uncertain = True
                isolated = isolated or alone
        for record in records:
            record.lost_maybe = uncertain
            record.isolated = isolated
        self.pending.extend(records)

    # merge

    def merge_order(self, records):
        """Oldest head first, by timestamp or, far apart in epochs, by epoch count; the lowest module on a tie."""
        queues = [[record for record in records if record.module == module] for module in range(4)]
        merged = []
        while any(queues):
            best = None
            for module in range(4):
                if not queues[module]:
                    continue
                head = queues[module][0]
                if best is None:
                    best = module
                    continue
                other = queues[best][0]
                time = max(self.record_entry(head), self.record_entry(other))
                if self.stored_older(head.ts, head.stored, other.ts, other.stored, time):
                    best = module
            merged.append(queues[best].pop(0))
        return merged

    def holder(self, record):
        """The module whose horizon keeps the record out of the merge, if any."""
        for module in self.modules:
            horizon = module.horizon()
            if module.index == record.module or horizon is None:
                continue
            stored = module.horizon_stored()
            if self.stored_older(horizon, stored, record.ts, record.stored, self.time):
                return module
            if horizon == record.ts and module.index < record.module and self.count_apart(stored, record.stored, self.time) == 0:
                return module
        return None

    def held_from(self, merged):
        """Position of the first record that the merge holds back; the ones after it wait as well."""
        for position, record in enumerate(merged):
            if self.holder(record) is not None:
                return position
        return len(merged)

    def drop_held(self, links):
        """Records of resetting links that the merge still holds back are discarded."""
        merged = self.merge_order([record for record in self.pending if record.close_time <= self.time])
        for record in merged[self.held_from(merged):]:
            if record.module not in links:
                continue
            holder = self.holder(record)
            if holder is not None and not holder.horizon_certain():
                raise ScenarioError(f"an uncertain hit of module {holder.index} holds back {record}")
            if holder is not None and holder.busy_since is not None and holder.busy_since < record.close_time:
                self.pending = [other for other in self.pending if other is not record]
            else:
                record.lost_maybe = True
                record.isolated = False

    def flush(self, time, final=False):
        """Windows closed by time leave in (ts, module) order; final cuts at a merge reset."""
        self.advance(time)
        ready = [record for record in self.pending if record.close_time <= time]
        merged = self.merge_order(ready)
        position = self.held_from(merged)
        merged, waiting = merged[:position], merged[position:]
        self.pending = waiting + [record for record in self.pending if record.close_time > time]
        cut = False
        for record in merged:
            record.entered = self.merge_entry(record)
            self.check_held(record)
            self.estimate_output(record)
            if final and record.optional():
                cut = True
            if cut and not record.optional():
                record.lost_maybe = True
                record.isolated = False
            self.number(record)
            if record.lost_maybe and record.isolated and not record.event_start:
                raise ScenarioError(f"uncertain record {record} joins an event")
            self.output.append(record)
            self.records_written.add(not record.lost_maybe)
            if record.group:
                self.records_discarded.high += 1
        for previous, following in zip(self.output, self.output[1:]):
            if previous.lost_maybe and previous.isolated and not following.event_start:
                raise ScenarioError(f"record {following} joins an uncertain event")

    def check_held(self, record):
        """A record whose count reaches HELD_COUNT before the merge takes it starts a held span of its own."""
        if self.epoch_steps_seen(record.stored, record.entered) < HELD_COUNT:
            return
        start = self.held_start(record.stored)
        if not any(low - ModuleUnit.EXPIRY_MARGIN <= start <= low + ModuleUnit.EXPIRY_MARGIN or low <= start <= high
                   for low, high in self.held_spans):
            raise ScenarioError(f"record {record} reaches the held state at {start:.0f} outside every held span")

    def estimate_output(self, record):
        """Rough buffer write and link times, to find the records that an output reset can discard."""
        write = max(self.out_write + 1, record.close_time + self.MERGE_CYCLES, record.entered or 0.0)
        for start_low, start_high, end, group in self.output_resets:
            if start_high + self.WRITE_MARGIN <= write <= end + 2:
                write = end + 4
        start = max(write + 10, self.out_send)
        for hold_start, hold_end in self.holds:
            if hold_start <= start < hold_end:
                start = hold_end + 10
        self.out_write = write
        self.out_send = start + self.RECORD_CYCLES
        self.send_starts.append(start)
        for start_low, start_high, end, group in self.output_resets:
            if write < start_high + self.WRITE_MARGIN and self.out_send >= start_low - 60:
                record.group = group or record.group or -1

    def number(self, record):
        """A record starts an event when it is the first, lies 5 or more epochs from FIRST, finds FIRST far, or is
        newer than FIRST + COINCIDENCE_WINDOW."""
        window = self.config.coincidence_window
        start = (self.event_first is None
                 or self.epoch_steps_seen(self.event_first_stored, record.entered) > RECORD_COUNT_LIMIT
                 or self.count_apart(record.stored, self.event_first_stored, record.entered) != 0
                 or is_newer(record.ts, (self.event_first + window) & TS_MASK))
        if start:
            self.event_number = FIRST_EVENT_NUMBER if self.event_number is None else (self.event_number + 1) & 63
            self.event_first = record.ts
            self.event_first_stored = record.stored
            record.event_start = 1
        record.event_number = self.event_number
        record.restart = self.restart_next
        self.restart_next = False

    # register file

    def write_register(self, address, data, time):
        """Returns (status, data) of the response."""
        self.advance(time)
        data &= 0xFFFFFFFF
        if address <= GAIN_LAST:
            self.gains[address] = data
            return STATUS_WRITE_DONE, data
        if address in CONFIG_WIDTHS:
            setattr(self.config, self.config.register(address), data & ((1 << CONFIG_WIDTHS[address]) - 1))
            return STATUS_WRITE_DONE, data
        if DEPTH_THRESHOLD <= address < DEPTH_THRESHOLD + 4:
            for byte in range(4):
                slot = 4 * (address - DEPTH_THRESHOLD) + byte
                if slot < 15:
                    self.config.depth_thresholds[slot] = (data >> (8 * byte)) & 0xFF
            return STATUS_WRITE_DONE, data
        if address == RESET:
            return STATUS_WRITE_DONE, data
        if address == ERROR:
            self.error_bits &= ~data & 0x1FF
            return STATUS_WRITE_DONE, data
        counter = self.counter(address)
        if counter is not None:
            counter.clear()
            return STATUS_WRITE_DONE, data
        if address in (RECORDS_WRITTEN, RECORDS_DISCARDED) or LOOKUP_LATENCY_MAX <= address < LOOKUP_LATENCY_MAX + 8:
            return STATUS_WRITE_DONE, data
        return STATUS_NO_ADDRESS, None

    def counter(self, address):
        for base, name in COUNTER_BASES.items():
            if base <= address < base + 4:
                return self.counters[address - base][name]
        if address == RECORDS_WRITTEN:
            return self.records_written
        if address == RECORDS_DISCARDED:
            return self.records_discarded
        return None

    def read_register(self, address, time):
        """Returns (status, low, high): the read data lies in [low, high]; None means not checked."""
        self.advance(time)
        if address <= GAIN_LAST:
            word = self.gains.get(address)
            return STATUS_READ_DONE, word, word
        if address == ID:
            return STATUS_READ_DONE, ID_VALUE, ID_VALUE
        if address == RESET:
            return STATUS_READ_DONE, 0, 0
        if address in CONFIG_WIDTHS:
            value = getattr(self.config, self.config.register(address))
            return STATUS_READ_DONE, value, value
        if DEPTH_THRESHOLD <= address < DEPTH_THRESHOLD + 4:
            value = self.config.threshold_word(address - DEPTH_THRESHOLD)
            return STATUS_READ_DONE, value, value
        if address == ERROR:
            return STATUS_READ_DONE, self.error_bits, self.error_bits
        if address in (STATUS, TIMEBASE) or LOOKUP_LATENCY_MAX <= address < LOOKUP_LATENCY_MAX + 8:
            return STATUS_READ_DONE, None, None
        counter = self.counter(address)
        if counter is not None:
            low, high = counter.span()
            return STATUS_READ_DONE, low, high
        return STATUS_NO_ADDRESS, None, None


# self-test

def _self_test():
    chip = Chip(window_depth=12)
    for pixel in (40, 41):
        chip.gains[gain_address(0, pixel, 6)] = gain_word(0x1000, 10)
    chip.hit(0, 0, 300, 500, 1, 100)
    chip.hit(0, 40, 200, 500, 0, 110)
    chip.hit(0, 41, 500, 500, 0, 120)
    chip.flush(1000)
    assert len(chip.output) == 1, chip.output
    record = chip.output[0]
    assert (record.size, record.pixel, record.ts, record.no_cathode) == (2, 41, 500, 0), record
    assert record.depth == depth_bin([Hit(0, 0, 300, 0, 1, 0), Hit(0, 40, 700, 0, 0, 0)], Config().depth_thresholds)
    assert record.depth == 6, record.depth
    assert record.energy == 680, record.energy
    assert extend_timestamp(0xFFF, 0x1000) == 0x0FFF
    assert extend_timestamp(0x001, 0x0C00) == 0x1001
    print("model self-test passed")


if __name__ == "__main__":
    _self_test()
