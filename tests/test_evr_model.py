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


if __name__ == "__main__":
    unittest.main()
