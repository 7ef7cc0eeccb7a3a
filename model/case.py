"""Runs one case through the model and writes its testbench files.

Times are nominal stream times in ns, with converter sample n at 4n ns and
core_clk at its nominal period. Each event of a lane is given as a range of
times that covers the pipeline depth of the hardware, and the run stops with
an error when two events whose order decides the outcome come closer than
one vector slot.
"""

import heapq
import os

from . import arithmetic
from . import commands as cmd
from .arithmetic import TONES, SHOT_VECTORS

SAMPLE_NS = 4.0
CORE_NS = 0.9412
PERIOD_SPREAD = 0.01
MARGIN_NS = 32.0
WORD_SPACING_NS = 24.0

# event ranges after the sample that causes them, in ns
WINDOW_SEEN = (4.0, 14.0)
SHOT_END = (12.0, 24.0)
UPDATE_END = (70.0, 132.0)
LINK_UP = (15.0, 70.0)
READ_ANSWER_NS = 4.0
DECODE = (1.0, 5.0)


class MarginError(Exception):
    pass


def nominal(window):
    return 0.5 * (window[0] + window[1])


class Event:
    def __init__(self, lane, kind, low, high, label):
        self.gap_guarded = False
        self.gap = None
        self.lane = lane
        self.kind = kind
        self.low = low
        self.high = high
        self.label = label

    def distance(self, other):
        if self.high < other.low:
            return other.low - self.high
        if other.high < self.low:
            return self.low - other.high
        return 0.0


class Outcome:
    def __init__(self, tones):
        self.tones = tones
        self.queues = {lane: [] for lane in range(cmd.LANES)}
        self.queues["status"] = []
        self.lanes = []
        self.events = []
        self.end_time = 0.0


class CaseRunner:
    """Plays the streams and the command link of one case through the lane rules."""

    def __init__(self, streams, windows, beats, tones=TONES, allowed_close=()):
        self.tones = tones
        self.streams = streams
        self.windows = windows
        self.beats = beats
        self.allowed_close = set(allowed_close)
        self.vector_ns = SAMPLE_NS * tones

    # timing helpers

    def sample_edge(self, vector, tone, falling):
        n = vector * self.tones + tone
        return SAMPLE_NS * n + (SAMPLE_NS / 2 if falling else 0.0)

    def presentation_times(self):
        """Earliest and latest time at which each beat moves."""
        times = []
        early_previous = None
        late_previous = None
        for time, _ in self.beats:
            fast = CORE_NS * (1 - PERIOD_SPREAD)
            slow = CORE_NS * (1 + PERIOD_SPREAD)
            early = time if early_previous is None else max(time, early_previous + fast)
            late = time + slow if late_previous is None else max(time + slow, late_previous + slow)
            times.append((early, late))
            early_previous = early
            late_previous = late
        return times

    # run

    def run(self):
        outcome = Outcome(self.tones)
        lanes = [cmd.LaneState(lane, self.tones) for lane in range(cmd.LANES)]
        outcome.lanes = lanes
        presented = self.presentation_times()
        packets = cmd.parse_beats([beat for _, beat in self.beats])

        heap = []
        sequence = 0

        def push(time, kind, payload):
            nonlocal sequence
            heapq.heappush(heap, (time, sequence, kind, payload))
            sequence += 1

        for packet in packets:
            early, late = presented[packet.first_beat]
            window = (early + CORE_NS * DECODE[0], late + CORE_NS * DECODE[1])
            push(nominal(window), "command", (packet, window))

        for lane in range(cmd.LANES):
            for first_vector in sorted(self.windows[lane]):
                edge = self.sample_edge(first_vector, 0, True)
                window = (edge + WINDOW_SEEN[0], edge + WINDOW_SEEN[1])
                push(nominal(window), "window", (lane, first_vector, window))

        produced = []
        down_until = [None] * cmd.LANES

        def emit(time, lane_key, words, event):
            for word in words:
                produced.append((time, cmd.SOURCE_RANK[word >> 28], len(produced), lane_key,
                                 word, event))

        while heap:
            time, _, kind, payload = heapq.heappop(heap)

            if kind == "command":
                packet, window = payload
                lane = packet.lane
                state = lanes[lane]
                event = Event(lane, "command", window[0], window[1], packet.describe())
                event.opcode = packet.opcode
                outcome.events.append(event)
                if packet.opcode == cmd.OP_SHOT:
                    emit(time, lane, state.shot_command(packet), event)
                elif packet.opcode == cmd.OP_CONFIG:
                    emit(time, lane, state.config(packet), event)
                elif packet.opcode == cmd.OP_READ:
                    emit(time + READ_ANSWER_NS, lane, state.read(packet), event)
                elif packet.opcode == cmd.OP_LINK_RESET:
                    if state.running is not None:
                        heap[:] = [entry for entry in heap
                                   if not (entry[2] == "shot_end" and entry[3][0] == lane)]
                        heapq.heapify(heap)
                    emit(time, lane, state.link_reset(), event)
                    up = (window[0] + LINK_UP[0], window[1] + LINK_UP[1])
                    down_until[lane] = up[1] + self.vector_ns
                    push(nominal(up), "link_up", (lane, up))
                else:
                    emit(time, "status", [cmd.bad_command_word(packet.beats[0])], event)

            elif kind == "window":
                lane, first_vector, window = payload
                state = lanes[lane]
                event = Event(lane, "window", window[0], window[1],
                              f"window lane {lane} vector {first_vector}")
                outcome.events.append(event)
                if state.running is not None:
                    raise MarginError(f"{event.label} falls inside a running shot, "
                                      "which the model does not cover")
                if down_until[lane] is not None and time <= down_until[lane]:
                    continue
                vectors = self.streams[lane][first_vector:first_vector + SHOT_VECTORS]
                if len(vectors) < SHOT_VECTORS:
                    raise ValueError(f"{event.label} runs past the end of the stream")
                event.gap_guarded = state.previous_window_end is not None
                if event.gap_guarded:
                    event.gap = first_vector - state.previous_window_end - 1
                words, started = state.window(first_vector, vectors)
                emit(time, lane, words, event)
                if started:
                    last_fall = self.sample_edge(first_vector + SHOT_VECTORS - 1, self.tones - 1, True)
                    end = (last_fall + SHOT_END[0], last_fall + SHOT_END[1])
                    push(nominal(end), "shot_end", (lane, end, last_fall))

            elif kind == "shot_end":
                lane, window, last_fall = payload
                state = lanes[lane]
                words, updating = state.shot_end()
                if updating:
                    end = (last_fall + UPDATE_END[0], last_fall + UPDATE_END[1])
                    push(nominal(end), "update_end", (lane, end))
                    event = Event(lane, "decision", window[0], window[1], f"shot end lane {lane}")
                else:
                    event = Event(lane, "shot_end", window[0], window[1], f"shot end lane {lane}")
                outcome.events.append(event)
                emit(time, lane, words, event)

            elif kind == "update_end":
                lane, window = payload
                lanes[lane].update_end()
                outcome.events.append(Event(lane, "update_end", window[0], window[1],
                                            f"update end lane {lane}"))

            elif kind == "link_up":
                lane, window = payload
                lanes[lane].link_restored()
                outcome.events.append(Event(lane, "link_up", window[0], window[1],
                                            f"link up lane {lane}"))

            outcome.end_time = max(outcome.end_time, time)

        produced.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        for _, _, _, lane_key, word, _ in produced:
            outcome.queues[lane_key].append(word)

        self.check_margins(outcome)
        self.check_word_spacing(produced)
        return outcome

    # checks

    def check_margins(self, outcome):
        by_lane = {}
        for event in outcome.events:
            by_lane.setdefault(event.lane, []).append(event)

        for lane, events in by_lane.items():
            commands = [event for event in events if event.kind == "command"]
            boundaries = [event for event in events if event.kind != "command"]
            windows = [event for event in events
                       if event.kind == "window" and not event.gap_guarded]
            for window in windows:
                for boundary in boundaries:
                    if boundary.kind == "update_end" and window.distance(boundary) < MARGIN_NS:
                        raise MarginError(f"{window.label} is too close to {boundary.label}")
            for command in commands:
                for boundary in boundaries:
                    if not self.order_matters(command, boundary):
                        continue
                    gap = command.distance(boundary)
                    if gap < MARGIN_NS:
                        raise MarginError(f"{command.label} is {gap:.1f} ns from "
                                          f"{boundary.label}")

    @staticmethod
    def order_matters(command, boundary):
        opcode = command.opcode
        if opcode not in (cmd.OP_SHOT, cmd.OP_CONFIG, cmd.OP_READ, cmd.OP_LINK_RESET):
            return False
        if boundary.kind == "window":
            return True
        if opcode == cmd.OP_SHOT:
            return boundary.kind == "link_up"
        if opcode == cmd.OP_LINK_RESET:
            return True
        # configuration and read see a shot and its update as one busy period
        return boundary.kind in ("shot_end", "update_end")

    def check_word_spacing(self, produced):
        last = {}
        for time, _, _, lane_key, word, event in produced:
            if lane_key in last:
                previous_time, previous_event = last[lane_key]
                gap = time - previous_time
                if previous_event is not event:
                    pair = (previous_event.label, event.label)
                    close = gap < WORD_SPACING_NS
                    other_source = previous_event.kind != event.kind and gap < MARGIN_NS
                    if (close or other_source) and not self.is_allowed(previous_event, event):
                        raise MarginError(f"words of queue {lane_key} only {gap:.1f} ns "
                                          f"apart: {pair[0]} then {pair[1]}")
            last[lane_key] = (time, event)

    def is_allowed(self, first, second):
        if (first.label, second.label) in self.allowed_close:
            return True
        # A window right after a shot is seen before that shot's decision is
        # out, because it needs no multiply or integration.
        return (first.kind == "window" and getattr(first, "gap", None) == 0
                and second.kind in ("decision", "shot_end"))


# Files

def stream_lines(vectors, windows, tones):
    lines = []
    for vector, samples in enumerate(vectors):
        for tone in range(tones):
            sample_i, sample_q = samples[tone]
            frame_rise = 1 if tone == 0 else 0
            frame_fall = 1 if tone == 0 and vector in windows else 0
            value = ((frame_rise << 25) | (frame_fall << 24)
                     | ((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF))
            lines.append(f"{value:07x}")
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)


def write_case(folder, runner, outcome, latency_vectors=None, info=""):
    os.makedirs(folder, exist_ok=True)
    tones = runner.tones

    for lane in range(cmd.LANES):
        lines = stream_lines(runner.streams[lane], runner.windows[lane], tones)
        write_lines(os.path.join(folder, f"conv{lane}.hex"), lines)

    lines = []
    for time, beat in runner.beats:
        lines.append(f"{int(time) & 0xFFFFFFFF:08x}{beat & ((1 << 64) - 1):016x}")
    write_lines(os.path.join(folder, "cmd.hex"), lines)

    for key in list(range(cmd.LANES)) + ["status"]:
        lines = [f"{cmd.RESULT_MASK:08x}{word:08x}" for word in outcome.queues[key]]
        write_lines(os.path.join(folder, f"expect{key}.hex" if key != "status"
                                 else "expect_status.hex"), lines)

    latency_path = os.path.join(folder, "latency.hex")
    if latency_vectors is not None:
        lines = []
        for first_vector in latency_vectors:
            if first_vector is None:
                lines.append("ffffffff")
            else:
                last_sample = (first_vector + SHOT_VECTORS - 1) * tones + tones - 1
                lines.append(f"{last_sample:08x}")
        write_lines(latency_path, lines)
    elif os.path.exists(latency_path):
        os.remove(latency_path)

    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write(info.rstrip() + "\n")
