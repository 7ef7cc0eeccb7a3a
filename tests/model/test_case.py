"""Margin rules of the case runner around the end of a shot."""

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


def run_link_reset_after_shot(delay_ns):
    """One shot on one lane, then a LINK_RESET delay_ns after the shot's last sample."""
    builder = generate.CaseBuilder("margins", seed=5)
    setup_end = generate.setup_all(builder, [LANE])
    shot_time = setup_end + generate.MARGIN_NS
    first = generate.first_window_after(shot_time + 16.0)
    builder.shot(shot_time, LANE, 0, 0x15, 0x31)
    builder.add_window(LANE, first, 0x15)
    builder.link.add(generate.last_fall(first) + delay_ns, [cmd.link_reset_beat(LANE)])
    streams = builder.finish_streams()
    return builder.runner(streams, builder.link.beats()).run()


class LinkResetAtShotEnd(unittest.TestCase):

    def test_reset_before_the_decision_is_refused(self):
        # the interface allows DECISION or ABANDONED here, so no outcome can be expected
        for delay_ns in (2.0, 10.0, 14.0):
            with self.subTest(delay_ns=delay_ns):
                with self.assertRaises(MarginError):
                    run_link_reset_after_shot(delay_ns)

    def test_reset_well_after_the_decision_leaves_it(self):
        outcome = run_link_reset_after_shot(60.0)
        kinds = [word >> 28 for word in outcome.queues[LANE]]
        self.assertEqual(kinds, [cmd.DECISION])


if __name__ == "__main__":
    unittest.main()
