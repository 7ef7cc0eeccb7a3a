"""Words of one lane that meet in its result queue."""

import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate  # noqa: E402
from model import commands as cmd  # noqa: E402
from model.case import MarginError  # noqa: E402

LANE = 2
IDLE_LANE = 5


def spacer():
    return cmd.config_header(IDLE_LANE, cmd.SPACE_REGISTER, 0x20, 0)


def run_burst(queued, beats, running=False):
    """Commands queued on an idle lane (behind a running shot if running), then a burst of
    back-to-back beats that starts with a LINK_RESET."""
    builder = generate.CaseBuilder("queue", seed=7)
    setup_end = generate.setup_all(builder, [LANE])
    start = setup_end + generate.MARGIN_NS
    burst = start + 200.0
    if running:
        first = generate.first_window_after(start + 16.0)
        builder.shot(start, LANE, 0, 0x15, 0x2F)
        builder.add_window(LANE, first, 0x15)
        start = generate.window_time(first) + 200.0
        burst = generate.window_time(first + 30)
    for index in range(queued):
        builder.shot(start + index, LANE, 0, 0x00, 0x20 + index)
    builder.link.add(burst, [cmd.link_reset_beat(LANE)] + beats)
    builder.allowed_close.append((f"SHOT lane {LANE} tag 0x29", f"link up lane {LANE}"))
    streams = builder.finish_streams()
    return builder.runner(streams, builder.link.beats()).run()


def rejected():
    return cmd.shot_beat(LANE, 0, 0x00, 0x29)


def words(outcome):
    return outcome.queues[LANE]


FLUSHED_0 = cmd.tagged_word(cmd.COMMAND_FLUSHED, LANE, 0x20)
FLUSHED_1 = cmd.tagged_word(cmd.COMMAND_FLUSHED, LANE, 0x21)
REJECTED = cmd.tagged_word(cmd.COMMAND_REJECTED, LANE, 0x29, cmd.CAUSE_LINK_DOWN)


class ThreeWordsInFiveCycles(unittest.TestCase):

    def test_reset_in_a_shot_with_two_queued_loses_the_younger_flush(self):
        outcome = run_burst(2, [], running=True)
        self.assertEqual(words(outcome), [cmd.tagged_word(cmd.ABANDONED, LANE, 0x2F), FLUSHED_0])
        self.assertEqual(outcome.lost, 1)

    def test_two_flushes_alone_both_enter(self):
        self.assertEqual(words(run_burst(2, [])), [FLUSHED_0, FLUSHED_1])

    def test_slot_that_may_have_freed_stops_the_generator(self):
        # READ_I in cycle 4, READ_Q in 5, and a rejection in cycle 9 finds READ_I's slot
        # free only if the arbiter sent it at once
        with self.assertRaises(MarginError):
            run_burst(0, [cmd.read_beat(LANE, 9)] + [spacer()] * 7 + [rejected()])

    def test_rejection_behind_both_read_words_is_lost(self):
        outcome = run_burst(0, [cmd.read_beat(LANE, 9), spacer(), spacer(), rejected()])
        self.assertEqual([word >> 28 for word in words(outcome)], [cmd.READ_I, cmd.READ_Q])
        self.assertEqual(outcome.lost, 1)


class DecoderWordAgainstFlush(unittest.TestCase):

    def test_shot_right_behind_the_reset_is_rejected_first(self):
        self.assertEqual(words(run_burst(1, [rejected()])), [REJECTED, FLUSHED_0])

    def test_shot_in_the_cycle_of_the_flush_waits_behind_it(self):
        self.assertEqual(words(run_burst(1, [spacer(), rejected()])), [FLUSHED_0, REJECTED])

    def test_rejection_passed_over_by_two_flushes_is_lost(self):
        outcome = run_burst(2, [spacer(), rejected()])
        self.assertEqual(words(outcome), [FLUSHED_0, FLUSHED_1])
        self.assertEqual(outcome.lost, 1)

    def test_config_in_the_cycle_of_the_flush_is_discarded(self):
        header = cmd.config_header(LANE, cmd.SPACE_REGISTER, 0x12, 0)
        discarded = cmd.discarded_word(LANE, cmd.SPACE_REGISTER, 0x12, 0)
        self.assertEqual(words(run_burst(1, [spacer(), header])), [FLUSHED_0, discarded])
        # one cycle later the flush is out and the header is applied
        self.assertEqual(words(run_burst(1, [spacer(), spacer(), header])), [FLUSHED_0])


if __name__ == "__main__":
    unittest.main()
