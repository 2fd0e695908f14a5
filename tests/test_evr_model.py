"""Hand-worked cases for the reference model (tests/cases/model_cases.json)."""

import json
import unittest
from pathlib import Path

from model import evr_model as model

CASES = json.loads((Path(__file__).parent / "cases" / "model_cases.json").read_text())


def run_case(case):
    chip = model.Chip(case.get("window_depth", 12))
    chip.epochs = case.get("epochs", [])
    for name, value in case.get("config", {}).items():
        setattr(chip.config, name, value)
    for module, pixel, depth, gain, offset, flags in case.get("gains", []):
        chip.gains[model.gain_address(module, pixel, depth)] = model.gain_word(gain, offset, flags)
    events = [(hit[5], hit) for hit in case["hits"]] + [(time, None) for time in case.get("tsync", [])]
    events += [(time, "flush") for time in case.get("flushes", [])]
    for time, hit in sorted(events, key=lambda event: event[0]):
        if hit is None:
            chip.time_sync(time)
        elif hit == "flush":
            chip.flush(time)
        else:
            chip.hit(*hit)
    chip.flush(case.get("end", 100000))
    return chip


class TimestampExtension(unittest.TestCase):
    def test_cases(self):
        for item in CASES["extension"]:
            with self.subTest(item=item):
                self.assertEqual(model.extend_timestamp(item["ts12"], item["timebase"]), item["expected"])


class Windows(unittest.TestCase):
    def test_cases(self):
        for case in CASES["windows"]:
            with self.subTest(case=case["name"]):
                chip = run_case(case)
                self.assertEqual(len(chip.output), len(case["records"]))
                for record, expected in zip(chip.output, case["records"]):
                    for field, value in expected.items():
                        self.assertEqual(getattr(record, field), value, f"{field} of {record}")
                for name, values in case.get("counters", {}).items():
                    self.assertEqual([chip.counters[link][name].low for link in range(4)], values, name)



class WindowMinimum(unittest.TestCase):
    def chip(self, divider):
        chip = model.Chip(8)
        chip.config.tick_divider = divider
        chip.config.coincidence_window = 50
        return chip

    def test_neighbour_after_the_timeout_joins(self):
        # TIMEOUT 48 has passed, but not 16 ticks of 118 cycles
        chip = self.chip(117)
        chip.hit(0, 60, 0x400, 500, 0, 100)
        chip.hit(0, 61, 0x200, 501, 0, 1100)
        chip.flush(10000)
        self.assertEqual([record.size for record in chip.output], [2])
        self.assertEqual(chip.counters[0]["late"].low, 0)

    def test_close_after_w_plus_one_ticks(self):
        # span timer from the cycle after the store, three cycles after the take
        chip = self.chip(117)
        chip.hit(0, 60, 0x400, 500, 0, 100)
        chip.flush(10000)
        self.assertEqual([record.close_time for record in chip.output], [100 + 4 + 17 * 118])

    def test_neighbour_in_the_last_tick_joins(self):
        # 16 ticks of 118 cycles have passed, but not 17
        chip = self.chip(117)
        chip.hit(0, 60, 0x400, 500, 0, 100)
        chip.hit(0, 61, 0x200, 500, 0, 2050)
        chip.flush(10000)
        self.assertEqual([record.size for record in chip.output], [2])
        self.assertEqual(chip.counters[0]["late"].low, 0)

    def test_older_hit_of_an_idle_module_leaves_first(self):
        chip = self.chip(117)
        chip.hit(0, 60, 0x400, 500, 0, 100)
        chip.flush(1500)
        self.assertEqual(chip.output, [])
        chip.hit(2, 60, 0x400, 498, 0, 1540)
        chip.flush(10000)
        self.assertEqual([(record.module, record.event_start) for record in chip.output], [(2, 1), (0, 0)])

    def test_reset_settings_close_on_the_timeout(self):
        chip = self.chip(0)
        chip.hit(0, 60, 0x400, 500, 0, 100)
        chip.flush(200)
        self.assertEqual(len(chip.output), 1)
        self.assertLess(chip.output[0].close_time, 160)


class EpochCounts(unittest.TestCase):
    def chip(self, epochs=80):
        chip = model.Chip(8)
        chip.epochs = [model.EPOCH_TICKS * index for index in range(1, epochs)]
        return chip

    def test_far_counts_order_held_records(self):
        # held 21 and 12 epochs, or 28 and 12: a count of four bits would read 15 and 12
        for apart in (40000, 65530):
            with self.subTest(apart=apart):
                chip = self.chip()
                early = 1000
                late = early + apart
                time = late + 49152
                self.assertTrue(chip.stored_older(80, early, (80 + apart) & model.TS_MASK, late, time))
                self.assertGreater(chip.epoch_count(early, time) - chip.epoch_count(late, time), model.COUNT_SPAN)

    def test_first_turns_far_past_63(self):
        chip = self.chip()
        first = model.Record(ts=100, module=0, truncated=0, no_cathode=1, excluded=0, size=1, depth=0, pixel=60,
                             energy=0, close_time=10, stored=10, entered=20)
        chip.number(first)
        # 59 steps against 63, near by count, and 2 ticks newer
        later = model.Record(ts=102, module=1, truncated=0, no_cathode=1, excluded=0, size=1, depth=0, pixel=60,
                             energy=0, close_time=10, stored=10 + 5 * model.EPOCH_TICKS,
                             entered=10 + 64 * model.EPOCH_TICKS + 100)
        self.assertEqual(chip.epoch_count(later.stored, later.entered), model.HELD_COUNT)
        chip.number(later)
        self.assertEqual((later.event_start, later.event_number), (1, 1))

    def test_held_span_defers_five_pulses(self):
        chip = model.Chip(8)
        pulses = [model.EPOCH_TICKS * index for index in range(1, 20)]
        chip.held_state(2 * model.EPOCH_TICKS, 10 * model.EPOCH_TICKS + 50)
        steps = chip.epoch_steps(pulses)
        end = 10 * model.EPOCH_TICKS + 50
        self.assertEqual([step for step in steps if 2 * model.EPOCH_TICKS < step <= end], [])
        self.assertEqual([step for step in steps if end < step < end + 10], [end + 1, end + 2, end + 3, end + 4, end + 5])
        self.assertEqual(len(steps), len(pulses) - 3)


if __name__ == "__main__":
    unittest.main()
