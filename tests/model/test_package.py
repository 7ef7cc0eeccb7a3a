"""Package parameters and the lane rules for tones that do not exist."""

import os
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import arithmetic, package  # noqa: E402
from model import commands as cmd  # noqa: E402
from model.package import PackageError  # noqa: E402

SIZES = """
  localparam int TONES = {tones};
  localparam int SHOT_VECTORS = 64;
  localparam int GRAD_VECTORS = SHOT_VECTORS / 4;
  localparam int TRACE_WORDS = (TONES + 1) / 2;
  localparam int MIN_GAP = (TONES == 8) ? 4 : 3;
"""


class Package(unittest.TestCase):

    def test_model_takes_tones_from_the_rtl_package(self):
        with open(package.PACKAGE_PATH) as handle:
            lines = re.findall(r"^\s*localparam int TONES = (\d+);", handle.read(), re.MULTILINE)
        self.assertEqual(len(lines), 1)
        self.assertEqual(arithmetic.TONES, int(lines[0]))
        self.assertEqual(cmd.MIN_GAP, package.VALUES["MIN_GAP"])
        self.assertEqual(arithmetic.TRACE_WORDS, package.VALUES["TRACE_WORDS"])

    def test_derived_sizes_at_each_tone_count(self):
        expected = {6: (3, 3), 7: (3, 4), 8: (4, 4)}
        for tones, (min_gap, trace_words) in expected.items():
            with self.subTest(tones=tones):
                values = package.parameters(SIZES.format(tones=tones))
                self.assertEqual(values["TONES"], tones)
                self.assertEqual(values["GRAD_VECTORS"], 16)
                self.assertEqual(values["MIN_GAP"], min_gap)
                self.assertEqual(values["TRACE_WORDS"], trace_words)

    def test_missing_tones_line_fails(self):
        text = SIZES.format(tones=6).replace("localparam int TONES = 6;", "// TONES = 6")
        with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as handle:
            handle.write(text)
        try:
            with self.assertRaisesRegex(PackageError, "TONES"):
                package.load(handle.name)
        finally:
            os.remove(handle.name)

    def test_unreadable_package_fails(self):
        with self.assertRaises(PackageError):
            package.load(os.path.join(ROOT, "no_such_package.sv"))

    def test_unknown_name_fails(self):
        with self.assertRaises(PackageError):
            package.parameters("localparam int MIN_GAP = (TONES == 8) ? 4 : 3;")


class MissingTones(unittest.TestCase):

    def setUp(self):
        self.lane = cmd.LaneState(0, tones=6)

    def command(self, beats):
        return cmd.parse_beats(beats)[0]

    def test_coefficient_of_a_missing_tone_is_ignored_and_reads_zero(self):
        items = [cmd.coefficient_item((100 + a, -a)) for a in range(64)]
        self.lane.config(self.command(cmd.config_packet(0, cmd.SPACE_COEFFICIENT, 0, items)))
        self.assertEqual(self.lane.coefficients[5][5], (145, -45))
        for address in (6, 7, 0o16, 0o60, 0o62, 0o77):
            with self.subTest(address=address):
                words = self.lane.read(self.command([cmd.read_beat(0, address)]))
                self.assertEqual(words, cmd.read_words(0, address, (0, 0)))
        words = self.lane.read(self.command([cmd.read_beat(0, 0o55)]))
        self.assertEqual(words, cmd.read_words(0, 0o55, (145, -45)))

    def test_threshold_of_a_missing_tone_is_ignored(self):
        values = [10, 11, 12, 13, 14, 15, 16, 17]
        self.lane.config(self.command(cmd.config_packet(0, cmd.SPACE_REGISTER, 0, values)))
        self.assertEqual(self.lane.thresholds, values[:6])

    def test_decision_bits_of_missing_tones_are_zero(self):
        result = arithmetic.ShotResult(6)
        result.decisions = [1] * 6
        self.assertEqual(result.decision_bits(), 0x3F)
        self.assertEqual(arithmetic.hypotheses(0, 0xFF, result.decisions, 6), [1] * 6)


if __name__ == "__main__":
    unittest.main()
