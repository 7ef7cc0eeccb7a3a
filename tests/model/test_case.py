"""Rules of the case runner around the end of a shot."""

import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate  # noqa: E402
from model import commands as cmd  # noqa: E402
from model.case import MarginError  # noqa: E402

LANE = 3


def run_link_reset_after_shot(delay_ns, queued=0):
    """One shot on one lane with queued commands behind it, then a LINK_RESET delay_ns after
    the falling edge of the shot's last sample."""
    builder = generate.CaseBuilder("margins", seed=5)
    setup_end = generate.setup_all(builder, [LANE])
    shot_time = setup_end + generate.MARGIN_NS
    first = generate.first_window_after(shot_time + 16.0)
    builder.shot(shot_time, LANE, 0, 0x15, 0x31)
    builder.add_window(LANE, first, 0x15)
    for index in range(queued):
        builder.shot(generate.window_time(first) + 200.0 + index, LANE, 1, 0x00, 0x32 + index)
    builder.link.add(generate.last_fall(first) + delay_ns, [cmd.link_reset_beat(LANE)])
    streams = builder.finish_streams()
    return builder.runner(streams, builder.link.beats()).run()


def kinds(outcome):
    return [word >> 28 for word in outcome.queues[LANE]]


class LinkResetAtShotEnd(unittest.TestCase):

    def test_reset_near_the_last_sample_is_refused(self):
        # within 4 ns of the last sample the interface allows DECISION or ABANDONED
        for delay_ns in (-3.0, 0.0, 2.0):
            with self.subTest(delay_ns=delay_ns):
                with self.assertRaises(MarginError):
                    run_link_reset_after_shot(delay_ns)

    def test_reset_after_the_last_sample_gives_the_decision(self):
        for delay_ns in (4.0, 10.0, 14.0):
            with self.subTest(delay_ns=delay_ns):
                self.assertEqual(kinds(run_link_reset_after_shot(delay_ns)), [cmd.DECISION])

    def test_reset_before_the_last_sample_abandons(self):
        outcome = run_link_reset_after_shot(-8.0)
        self.assertEqual(outcome.queues[LANE], [cmd.tagged_word(cmd.ABANDONED, LANE, 0x31)])

    def test_flushes_follow_the_decision_and_the_third_word_is_lost(self):
        outcome = run_link_reset_after_shot(4.0, queued=2)
        self.assertEqual(kinds(outcome), [cmd.DECISION, cmd.COMMAND_FLUSHED])
        self.assertEqual(outcome.queues[LANE][1], cmd.tagged_word(cmd.COMMAND_FLUSHED, LANE, 0x32))
        self.assertEqual(outcome.lost, 1)

    def test_reset_well_after_the_decision_leaves_it(self):
        outcome = run_link_reset_after_shot(60.0)
        self.assertEqual(kinds(outcome), [cmd.DECISION])


if __name__ == "__main__":
    unittest.main()
