"""Runs one case through the model and writes its testbench files.

Times are nominal times in ns from the release of the initial reset, with
core_clk at its nominal period. Each event of a lane is given as a range of
times that covers the pipeline depth of the hardware, and the run stops with
an error when two events whose order decides the outcome come closer than
one vector slot.
"""

import heapq
import os

from . import commands as cmd
from .arithmetic import TONES, SHOT_VECTORS
from .commands import MIN_GAP

SAMPLE_NS = 4.0
CORE_NS = 0.9412
PERIOD_SPREAD = 0.01
MARGIN_NS = 32.0
ORDER_NS = 4.0
TAIL_NS = 1000.0
FULL_MASK = 0xFFFFFFFF
# the interface leaves the arithmetic of a realigned vector open
FRAMING_MASK = FULL_MASK & ~(0xFF << 6)

# event ranges after the sample edge or command that causes them, in ns
WINDOW_SEEN = (4.0, 14.0)
SHOT_END = (12.0, 24.0)
# The update sends TONES^2 deltas after the decision at the earliest, and it
# must be over before a window at MIN_GAP is seen.
UPDATE_END = (round(SHOT_END[0] + TONES ** 2 * CORE_NS - 2.0),
              MIN_GAP * SAMPLE_NS * TONES + WINDOW_SEEN[0])
LINK_UP = (15.0, 70.0)
CLOCK_LOST = (10.0, 40.0)
READ_ANSWER_NS = 4.0
DECODE = (1.0, 5.0)

# core cycles from the rise of rst_n to the first beat that can move
RESET_EXIT = (2, 8)

# the result arbiter empties all nine queues of two within this time
DRAIN_NS = 2 * 9 * CORE_NS * (1 + PERIOD_SPREAD) + 4.0

# events.hex kinds
EVENT_RESET = 0x01
EVENT_CLOCK_STOP = 0x02
EVENT_CLOCK_START = 0x03
EVENT_RES_READY = 0x04
EVENT_PERIOD = 0x05


class MarginError(Exception):
    pass


def nominal(window):
    return 0.5 * (window[0] + window[1])


class StreamClock:
    """Rising edge times of one converter stream, with its stops and period."""

    def __init__(self, period_ns=SAMPLE_NS):
        self.period = period_ns
        self.segments = [(0, 0.0)]
        self.stops = []

    def start_late(self, start_ns):
        self.segments = [(0, float(start_ns))]
        self.stops = [(0.0, float(start_ns))]

    def stop_before(self, sample, start_ns):
        """No rising edge from sample's own until start_ns, which then carries it."""
        stop_ns = self.rise(sample)
        if start_ns <= stop_ns or stop_ns != int(stop_ns) or start_ns != int(start_ns):
            raise ValueError("clock stops must lie on whole ns and end after they begin")
        self.segments.append((sample, float(start_ns)))
        self.segments.sort()
        self.stops.append((stop_ns, float(start_ns)))
        return stop_ns

    def rise(self, sample):
        first, time = [segment for segment in self.segments if segment[0] <= sample][-1]
        return time + (sample - first) * self.period

    def edge(self, sample, falling):
        return self.rise(sample) + (self.period / 2 if falling else 0.0)

    def running(self, time):
        return not any(stop <= time < start for stop, start in self.stops)

    def next_start(self, time):
        """Time from which the clock runs, at or after time."""
        for stop, start in self.stops:
            if stop <= time < start:
                return start
        return time


class Timeline:
    """Clocks, resets and res_ready of one case, written to events.hex."""

    def __init__(self, lanes=cmd.LANES):
        self.clocks = [StreamClock() for _ in range(lanes)]
        self.resets = []
        self.ready = []

    def reset(self, time_ns, cycles=16):
        self.resets.append((float(time_ns), cycles))

    def res_ready(self, time_ns, value):
        self.ready.append((float(time_ns), value))

    def reset_window(self, fall):
        """Earliest fall and latest rise of one rst_n pulse."""
        time, cycles = fall
        slow = CORE_NS * (1 + PERIOD_SPREAD)
        return time, time + (cycles + 1) * slow

    def ready_low_periods(self):
        periods = []
        low = None
        for time, value in sorted(self.ready):
            if not value and low is None:
                low = time
            elif value and low is not None:
                periods.append((low, time))
                low = None
        if low is not None:
            periods.append((low, float("inf")))
        return periods

    def lines(self):
        entries = []
        for lane, clock in enumerate(self.clocks):
            if clock.period != SAMPLE_NS:
                entries.append((0, EVENT_PERIOD, lane, round(clock.period * 1000)))
            for stop, start in clock.stops:
                entries.append((int(stop), EVENT_CLOCK_STOP, lane, 0))
                entries.append((int(start), EVENT_CLOCK_START, lane, 0))
        for time, cycles in self.resets:
            entries.append((int(time), EVENT_RESET, 0, cycles))
        for time, value in self.ready:
            entries.append((int(time), EVENT_RES_READY, 0, value))
        entries.sort()
        return [f"{time:08x}{kind:02x}{lane:02x}{argument:04x}"
                for time, kind, lane, argument in entries]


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
        self.masks = {lane: [] for lane in range(cmd.LANES)}
        self.masks["status"] = []
        self.lanes = []
        self.events = []
        self.lost = 0
        self.end_time = 0.0


class CaseRunner:
    """Plays the streams and the command link of one case through the lane rules."""

    def __init__(self, streams, windows, beats, tones=TONES, allowed_close=(), timeline=None,
                 misframes=None, gap_frames=None, misframe_cuts=None):
        self.tones = tones
        self.streams = streams
        self.windows = windows
        self.misframes = misframes or [{} for _ in range(cmd.LANES)]
        self.gap_frames = gap_frames or [set() for _ in range(cmd.LANES)]
        self.misframe_cuts = misframe_cuts or [{} for _ in range(cmd.LANES)]
        self.beats = beats
        self.allowed_close = set(allowed_close)
        self.timeline = timeline or Timeline()
        self.vector_ns = SAMPLE_NS * tones

    # timing helpers

    def sample_edge(self, lane, vector, tone, falling):
        return self.timeline.clocks[lane].edge(vector * self.tones + tone, falling)

    def last_fall(self, lane, first_vector):
        return self.sample_edge(lane, first_vector + SHOT_VECTORS - 1, self.tones - 1, True)

    def misframed_fall(self, lane, first_vector):
        """Sample that ends a shot with a framing error, which the lane ends a vector early.

        A frame bit in one of the first 62 vectors splits it in two, so the
        window's last vector is left over. One in vector 62 splits it too, and
        the next tone 0 then cuts vector 63 short. One in vector 63 cuts the shot
        at once. A cut is closed by the sample that carries it. After a split, a
        second stray bit in the stream's vector 62, which the lane counts as its
        last, cuts the shot there."""
        misframe = self.misframes[lane][first_vector]
        end = (first_vector + SHOT_VECTORS - 1) * self.tones
        if first_vector in self.misframe_cuts[lane]:
            last = self.misframe_cuts[lane][first_vector]
        elif misframe >= end:
            last = misframe
        elif misframe >= end - self.tones:
            last = end
        else:
            last = end - 1
        return self.sample_edge(lane, last // self.tones, last % self.tones, True)

    def lane_vectors(self, lane, first_vector, vectors):
        """The window's vectors as the lane counts them after a framing error.

        The vector that carries the stray frame bit becomes two, both realigned,
        and every later vector of the shot moves up by one, so the lane's last
        vector is the stream's second last. A stray bit in the last vector cuts
        it short instead. The realigned vectors are stand-ins here, because the
        arithmetic of a realigned vector is left open."""
        split = self.misframes[lane][first_vector] // self.tones - first_vector
        if split == SHOT_VECTORS - 1:
            return vectors, {split}
        view = (vectors[:split] + [vectors[split], vectors[split]]
                + vectors[split + 1:SHOT_VECTORS - 1])
        if first_vector in self.misframe_cuts[lane]:
            return view, {split, split + 1, SHOT_VECTORS - 1}
        return view, {split, split + 1}

    def gap_vectors(self, lane, previous_end, first_vector):
        """Vectors that the lane counts between two windows.

        Each stray rising-edge frame bit in the gap realigns the lane and starts
        one more vector, so the lane counts more vectors than the stream sends."""
        first_sample = (previous_end + 1) * self.tones
        last_sample = first_vector * self.tones
        stray = sum(1 for sample in self.gap_frames[lane] if first_sample <= sample < last_sample)
        return first_vector - previous_end - 1 + stray

    def blocked(self):
        """Times in which no beat moves: every rst_n pulse and the exit after it."""
        spans = [(-1.0, 0.0)]
        for reset in self.timeline.resets:
            spans.append(self.timeline.reset_window(reset))
        return spans

    def presentation_times(self):
        """Earliest and latest time at which each beat moves."""
        fast = CORE_NS * (1 - PERIOD_SPREAD)
        slow = CORE_NS * (1 + PERIOD_SPREAD)
        spans = self.blocked()
        times = []
        early_previous = None
        late_previous = None
        for time, _ in self.beats:
            early = time if early_previous is None else max(time, early_previous + fast)
            late = time + slow if late_previous is None else max(time + slow, late_previous + slow)
            for fall, rise in spans:
                if fall <= early < rise + RESET_EXIT[0] * fast:
                    early = rise + RESET_EXIT[0] * fast
                if fall - slow <= late < rise + RESET_EXIT[1] * slow:
                    late = rise + RESET_EXIT[1] * slow
            times.append((early, late))
            early_previous = early
            late_previous = late
        return times

    # run

    def run(self):
        outcome = Outcome(self.tones)
        lanes = [cmd.LaneState(lane, self.tones) for lane in range(cmd.LANES)]
        outcome.lanes = lanes
        clocks = self.timeline.clocks
        presented = self.presentation_times()
        self.presented = presented
        packets = cmd.parse_beats([beat for _, beat in self.beats])

        heap = []
        sequence = 0

        def push(time, kind, payload):
            nonlocal sequence
            heapq.heappush(heap, (time, sequence, kind, payload))
            sequence += 1

        def cancel(lane, kinds):
            heap[:] = [entry for entry in heap
                       if not (entry[2] in kinds and entry[3][0] == lane)]
            heapq.heapify(heap)

        def bring_up(lane, after):
            """Link up once the reset handshake has run on a running clock."""
            cancel(lane, ("link_up",))
            start = clocks[lane].next_start(after[0])
            late_start = clocks[lane].next_start(after[1])
            up = (max(after[0], start) + LINK_UP[0], max(after[1], late_start) + LINK_UP[1])
            push(nominal(up), "link_up", (lane, up))

        for packet in packets:
            early, late = presented[packet.first_beat]
            window = (early + CORE_NS * DECODE[0], late + CORE_NS * DECODE[1])
            push(nominal(window), "command", (packet, window))

        for lane in range(cmd.LANES):
            for first_vector in sorted(self.windows[lane]):
                edge = self.sample_edge(lane, first_vector, 0, True)
                window = (edge + WINDOW_SEEN[0], edge + WINDOW_SEEN[1])
                push(nominal(window), "window", (lane, first_vector, window))
            for stop, start in clocks[lane].stops:
                if stop > 0:
                    lost = (stop + CLOCK_LOST[0], stop + CLOCK_LOST[1])
                    push(nominal(lost), "clock_lost", (lane, lost, start))
            bring_up(lane, (0.0, RESET_EXIT[1] * CORE_NS))

        for reset in self.timeline.resets:
            fall, rise = self.timeline.reset_window(reset)
            push(fall, "reset", (None, (fall, fall + 3 * CORE_NS), rise))

        produced = []
        self.word_masks = {}

        def emit(time, lane_key, words, event, mask=FULL_MASK):
            for word in words:
                if mask != FULL_MASK:
                    self.word_masks[len(produced)] = mask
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
                event.presented = presented[packet.first_beat]
                outcome.events.append(event)
                if packet.opcode == cmd.OP_SHOT:
                    emit(time, lane, state.shot_command(packet), event)
                elif packet.opcode == cmd.OP_CONFIG:
                    emit(time, lane, state.config(packet), event)
                elif packet.opcode == cmd.OP_READ:
                    emit(time + READ_ANSWER_NS, lane, state.read(packet), event)
                elif packet.opcode == cmd.OP_LINK_RESET:
                    # Keep the end of the shot that this reset abandons as a boundary, since
                    # a reset near it may meet the shot after its last sample, where the
                    # interface allows DECISION as well as ABANDONED.
                    for entry in heap:
                        if entry[2] == "shot_end" and entry[3][0] == lane:
                            end = entry[3][1]
                            outcome.events.append(Event(lane, "shot_end", end[0], end[1],
                                                        f"shot end lane {lane}"))
                    cancel(lane, ("shot_end",))
                    emit(time, lane, state.link_reset(), event)
                    bring_up(lane, window)
                else:
                    emit(time, "status", [cmd.bad_command_word(packet.beats[0])], event)

            elif kind == "window":
                lane, first_vector, window = payload
                state = lanes[lane]
                event = Event(lane, "window", window[0], window[1],
                              f"window lane {lane} vector {first_vector}")
                outcome.events.append(event)
                if not state.link_up:
                    event.kind = "unseen"
                    continue
                if state.running is not None:
                    if first_vector <= state.running.first_vector + SHOT_VECTORS - 1:
                        raise MarginError(f"{event.label} falls inside a running shot, "
                                          "which the model does not cover")
                vectors = self.streams[lane][first_vector:first_vector + SHOT_VECTORS]
                if len(vectors) < SHOT_VECTORS:
                    raise ValueError(f"{event.label} runs past the end of the stream")
                event.gap_guarded = state.previous_window_end is not None
                lane_gap = None
                if event.gap_guarded:
                    event.gap = first_vector - state.previous_window_end - 1
                    lane_gap = self.gap_vectors(lane, state.previous_window_end, first_vector)
                    # with stray frame bits the gap no longer keeps the update out
                    event.gap_guarded = lane_gap == event.gap
                if state.running is not None and event.gap >= cmd.MIN_GAP:
                    raise MarginError(f"{event.label} would start before the last shot ended")
                framing_error = first_vector in self.misframes[lane]
                realigned = None
                if framing_error:
                    vectors, realigned = self.lane_vectors(lane, first_vector, vectors)
                words, started = state.window(first_vector, vectors, framing_error, realigned,
                                              lane_gap)
                emit(time, lane, words, event)
                if started:
                    if framing_error:
                        last_fall = self.misframed_fall(lane, first_vector)
                    else:
                        last_fall = self.last_fall(lane, first_vector)
                    end = (last_fall + SHOT_END[0], last_fall + SHOT_END[1])
                    push(nominal(end), "shot_end", (lane, end, last_fall))

            elif kind == "shot_end":
                lane, window, last_fall = payload
                state = lanes[lane]
                framing_error = state.running.framing_error
                words, updating = state.shot_end()
                if updating:
                    end = (last_fall + UPDATE_END[0], last_fall + UPDATE_END[1])
                    push(nominal(end), "update_end", (lane, end))
                    event = Event(lane, "decision", window[0], window[1], f"shot end lane {lane}")
                else:
                    event = Event(lane, "shot_end", window[0], window[1], f"shot end lane {lane}")
                outcome.events.append(event)
                emit(time, lane, words, event, FRAMING_MASK if framing_error else FULL_MASK)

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

            elif kind == "clock_lost":
                lane, window, start = payload
                state = lanes[lane]
                event = Event(lane, "link_down", window[0], window[1],
                              f"clock lost lane {lane}")
                outcome.events.append(event)
                if state.link_up:
                    cancel(lane, ("shot_end",))
                    emit(time, lane, state.link_reset(cmd.CAUSE_CLOCK_LOST), event)
                    bring_up(lane, (start, start))

            elif kind == "reset":
                _, window, rise = payload
                for lane, state in enumerate(lanes):
                    cancel(lane, ("shot_end", "update_end", "link_up"))
                    state.reset()
                    outcome.events.append(Event(lane, "reset", window[0], window[1],
                                                f"rst_n falls at {window[0]:.0f} ns"))
                    bring_up(lane, (rise, rise + RESET_EXIT[1] * CORE_NS))
                cut = [entry for entry in produced if entry[0] >= window[0]]
                if cut:
                    raise MarginError(f"{cmd.describe_word(cut[0][4])} is produced at "
                                      f"{cut[0][0]:.0f} ns, after rst_n falls")

            outcome.end_time = max(outcome.end_time, time)

        produced.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        self.check_resets(produced)
        self.fill_queues(outcome, produced)
        self.check_margins(outcome)
        self.check_word_spacing(produced)
        self.check_tail(outcome, produced)
        return outcome

    # result queues

    def fill_queues(self, outcome, produced):
        """Queue entry with res_ready low: a word that finds two queued is lost."""
        periods = self.timeline.ready_low_periods()
        lost = {}
        entered = {}
        for time, _, sequence, key, word, event in produced:
            period = next((p for p in periods if p[0] - MARGIN_NS <= time <= p[1] + DRAIN_NS
                           + MARGIN_NS), None)
            if period is not None:
                inside = period[0] + MARGIN_NS <= event.low and event.high < period[1] - MARGIN_NS
                if not inside:
                    raise MarginError(f"{cmd.describe_word(word)} at {time:.0f} ns is too close "
                                      f"to a change of res_ready")
                count = entered.setdefault((key, period), 0)
                if count >= cmd.RESULT_QUEUE_DEPTH:
                    lost[key] = lost.get(key, 0) + 1
                    outcome.lost += 1
                    continue
                entered[(key, period)] = count + 1
            word |= min(lost.get(key, 0), 7) << 22
            lost[key] = 0
            outcome.queues[key].append(word)
            outcome.masks[key].append(self.word_masks.get(sequence, FULL_MASK))

    # checks

    def check_resets(self, produced):
        for reset in self.timeline.resets:
            fall, _ = self.timeline.reset_window(reset)
            for time, _, _, _, word, _ in produced:
                if fall - MARGIN_NS - DRAIN_NS <= time < fall:
                    raise MarginError(f"{cmd.describe_word(word)} at {time:.0f} ns may still "
                                      f"be queued when rst_n falls")

    def check_tail(self, outcome, produced):
        end = max((late for _, late in self.presented), default=0.0)
        for lane in range(cmd.LANES):
            for first_vector in self.windows[lane]:
                end = max(end, self.last_fall(lane, first_vector))
        for time, _, _, _, word, _ in produced:
            if time > end + TAIL_NS:
                raise MarginError(f"{cmd.describe_word(word)} comes more than "
                                  f"{TAIL_NS:.0f} ns after the end of the stimulus")

    def check_margins(self, outcome):
        by_lane = {}
        for event in outcome.events:
            by_lane.setdefault(event.lane, []).append(event)

        for lane, events in by_lane.items():
            commands = [event for event in events if event.kind == "command"]
            boundaries = [event for event in events if event.kind != "command"]
            windows = [event for event in events if event.kind in ("window", "unseen")]
            for window in windows:
                for boundary in boundaries:
                    if boundary.kind == "update_end" and window.gap_guarded:
                        continue
                    if boundary.kind not in ("update_end", "link_up", "link_down", "reset"):
                        continue
                    if window.distance(boundary) < MARGIN_NS and not self.is_allowed(window,
                                                                                    boundary):
                        raise MarginError(f"{window.label} is too close to {boundary.label}")
            for command in commands:
                for boundary in boundaries:
                    if boundary.kind == "reset":
                        # a beat that cannot move before rst_n falls waits for cmd_ready
                        early, late = command.presented
                        if early >= boundary.low or late < boundary.low - MARGIN_NS:
                            continue
                    if not self.order_matters(command, boundary):
                        continue
                    gap = command.distance(boundary)
                    if gap < MARGIN_NS and not self.is_allowed(command, boundary):
                        raise MarginError(f"{command.label} is {gap:.1f} ns from "
                                          f"{boundary.label}")
            for boundary in boundaries:
                if boundary.kind not in ("shot_end", "decision", "link_down"):
                    continue
                if boundary.kind == "link_down":
                    for end in (event for event in boundaries
                                if event.kind in ("shot_end", "decision")):
                        if boundary.distance(end) < MARGIN_NS:
                            raise MarginError(f"{boundary.label} is too close to {end.label}")
                for reset in (event for event in boundaries if event.kind == "reset"):
                    if boundary.distance(reset) < MARGIN_NS:
                        raise MarginError(f"{boundary.label} is too close to {reset.label}")

    @staticmethod
    def order_matters(command, boundary):
        opcode = command.opcode
        if boundary.kind == "reset":
            return True
        if opcode not in (cmd.OP_SHOT, cmd.OP_CONFIG, cmd.OP_READ, cmd.OP_LINK_RESET):
            return False
        if boundary.kind in ("window", "link_down"):
            return True
        if opcode == cmd.OP_SHOT:
            return boundary.kind == "link_up"
        if opcode == cmd.OP_LINK_RESET:
            # a link reset leaves a running update alone, and one that meets
            # the end of an earlier reset only holds the link down longer
            return boundary.kind not in ("unseen", "update_end", "link_up")
        # configuration and read see a shot and its update as one busy period
        return boundary.kind in ("shot_end", "update_end")

    def check_word_spacing(self, produced):
        """Words of one queue keep their order and never pile up past its depth."""
        by_queue = {}
        for time, _, _, lane_key, word, event in produced:
            half = 0.5 * (event.high - event.low)
            by_queue.setdefault(lane_key, []).append((time - half, time + half, event, word))
        for lane_key, words in by_queue.items():
            ready_low = self.timeline.ready_low_periods()
            for index in range(1, len(words)):
                low, _, event, _ = words[index]
                _, previous_high, previous_event, _ = words[index - 1]
                if previous_event is event or self.is_allowed(previous_event, event):
                    continue
                if low - previous_high < ORDER_NS:
                    raise MarginError(f"words of queue {lane_key} may swap: "
                                      f"{previous_event.label} then {event.label}")
            depth = cmd.RESULT_QUEUE_DEPTH
            for index in range(depth, len(words)):
                low, _, event, word = words[index]
                if any(start - MARGIN_NS <= low <= end for start, end in ready_low):
                    continue
                _, early_high, early_event, _ = words[index - depth]
                if early_event is not event and low - early_high < DRAIN_NS:
                    raise MarginError(f"queue {lane_key} may overflow at "
                                      f"{cmd.describe_word(word)} ({event.label})")

    def is_allowed(self, first, second):
        if (first.label, second.label) in self.allowed_close:
            return True
        if (second.label, first.label) in self.allowed_close:
            return True
        # A window right after a shot is seen before that shot's decision is
        # out, because it needs no multiply or integration.
        return (first.kind == "window" and getattr(first, "gap", None) == 0
                and second.kind in ("decision", "shot_end"))


# Files

def stream_lines(vectors, windows, tones, extra_frames=()):
    lines = []
    for vector, samples in enumerate(vectors):
        for tone in range(tones):
            sample_i, sample_q = samples[tone]
            frame_rise = 1 if tone == 0 or vector * tones + tone in extra_frames else 0
            frame_fall = 1 if tone == 0 and vector in windows else 0
            value = ((frame_rise << 25) | (frame_fall << 24)
                     | ((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF))
            lines.append(f"{value:07x}")
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)
    return len(lines)


def write_case(folder, runner, outcome, latency_vectors=None, info=""):
    os.makedirs(folder, exist_ok=True)
    tones = runner.tones
    counts = []

    for lane in range(cmd.LANES):
        extra_frames = (set(runner.misframes[lane].values()) | set(runner.gap_frames[lane])
                        | set(runner.misframe_cuts[lane].values()))
        lines = stream_lines(runner.streams[lane], runner.windows[lane], tones, extra_frames)
        counts.append(write_lines(os.path.join(folder, f"conv{lane}.hex"), lines))

    lines = []
    for time, beat in runner.beats:
        lines.append(f"{int(time) & 0xFFFFFFFF:08x}{beat & ((1 << 64) - 1):016x}")
    counts.append(write_lines(os.path.join(folder, "cmd.hex"), lines))

    for key in list(range(cmd.LANES)) + ["status"]:
        lines = [f"{mask:08x}{word:08x}"
                 for mask, word in zip(outcome.masks[key], outcome.queues[key])]
        name = f"expect{key}.hex" if key != "status" else "expect_status.hex"
        counts.append(write_lines(os.path.join(folder, name), lines))

    counts.append(write_lines(os.path.join(folder, "events.hex"), runner.timeline.lines()))
    write_lines(os.path.join(folder, "lengths.hex"), [f"{count:08x}" for count in counts])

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
