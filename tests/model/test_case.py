"""Rules of the case runner around the end of a shot."""

import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate  # noqa: E402
from model import commands as cmd  # noqa: E402
from model.case import MarginError, FRAMING_MASK, FULL_MASK  # noqa: E402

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


def run_window_behind_cut_shot(cut_tone, gap=0, ready_low=False):
    """A shot cut short by a frame bit on cut_tone of its last vector, or a whole shot for
    None, then a window with no command gap vectors after it. With ready_low, res_ready is
    low throughout and an earlier shot's DECISION takes one of the queue's two slots."""
    builder = generate.CaseBuilder("margins", seed=5)
    setup_end = generate.setup_all(builder, [LANE])
    shot_time = setup_end + generate.MARGIN_NS
    first = generate.first_window_after(shot_time + 16.0)
    if ready_low:
        builder.timeline.res_ready(setup_end, 0)
        builder.shot(shot_time, LANE, 0, 0x0A, 0x30)
        builder.add_window(LANE, first, 0x0A)
        first += generate.WINDOW_PITCH
    builder.shot(shot_time + 1.0, LANE, 0, 0x15, 0x31)
    misframe = None if cut_tone is None else (generate.SHOT_VECTORS - 1, cut_tone)
    builder.add_window(LANE, first, 0x15, misframe=misframe)
    builder.add_window(LANE, first + generate.SHOT_VECTORS + gap, 0x00)
    streams = builder.finish_streams()
    return builder.runner(streams, builder.link.beats()).run()


class WindowNearTheDecision(unittest.TestCase):

    def test_words_that_may_swap_check_their_shared_bits(self):
        outcome = run_window_behind_cut_shot(4)
        words = outcome.queues[LANE]
        masks = outcome.masks[LANE]
        self.assertEqual(sorted(word >> 28 for word in words), [cmd.DECISION, cmd.WINDOW_UNARMED])
        self.assertEqual(masks[0], masks[1])
        self.assertEqual(masks[0], FRAMING_MASK & ~(words[0] ^ words[1]) & FULL_MASK)
        # both entries accept either word, and a WINDOW_DROPPED in its place fails
        dropped = cmd.tagged_word(cmd.WINDOW_DROPPED, LANE, 0)
        for word in words:
            self.assertEqual(word & masks[0], words[0] & masks[0])
        self.assertNotEqual(dropped & masks[0], words[0] & masks[0])

    def test_window_a_vector_later_keeps_its_order(self):
        outcome = run_window_behind_cut_shot(None, gap=1)
        self.assertEqual(kinds(outcome), [cmd.DECISION, cmd.WINDOW_UNARMED])
        self.assertEqual(outcome.masks[LANE], [FULL_MASK, FULL_MASK])

    def test_swap_that_decides_the_lost_word_is_refused(self):
        with self.assertRaises(MarginError):
            run_window_behind_cut_shot(4, ready_low=True)


if __name__ == "__main__":
    unittest.main()
