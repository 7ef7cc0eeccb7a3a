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
DECODE = (1.0, 5.0)

# Result queue, in core cycles after the cycle in which a lane applies a command (Interface
# document, under Result link). A word taken in cycle c frees its slot for a word taken in
# cycle c + SLOT_CYCLES at the earliest.
SLOT_CYCLES = 5
FLUSH_CYCLE = 2
ABANDON_CYCLE = 3
READ_CYCLE = 3
# A LINK_RESET beat that moves this close to the falling edge of a shot's last sample may
# abandon the shot or let it end with its DECISION.
LAST_SAMPLE_NS = 4.0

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


class Offer:
    """A result word as its queue sees it.

    low and high bound the time at which its source first offers it. Offers of one chain
    keep exact cycle distances (cycle), as the words of commands whose beats move back to
    back do. Words of one event keep their order in any case."""

    def __init__(self, key, word, event, low, high, chain, cycle, sequence, mask):
        self.key = key
        self.word = word
        self.event = event
        self.low = low
        self.high = high
        self.chain = chain
        self.cycle = cycle
        self.taken = cycle
        self.sequence = sequence
        self.mask = mask
        self.rank = cmd.SOURCE_RANK[word >> 28]
        self.lost_at_source = False
        self.swap = None
        self.entry = None

    @property
    def time(self):
        return 0.5 * (self.take_low + self.take_high)

    @property
    def take_low(self):
        return self.low + (self.taken - self.cycle) * CORE_NS * (1 - PERIOD_SPREAD)

    @property
    def take_high(self):
        return self.high + (self.taken - self.cycle) * CORE_NS * (1 + PERIOD_SPREAD)

    def label(self):
        return f"{cmd.describe_word(self.word)} ({self.event.label})"


# sources that wait to offer their next word instead of losing it
SERIAL_SOURCES = (cmd.SOURCE_RANK[cmd.COMMAND_FLUSHED], cmd.SOURCE_RANK[cmd.READ_I])


def take_cycles(offers):
    """Cycle in which the queue takes each offer of one chain, by the source rules.

    Every cycle the highest-ranked source that offers a word has it taken. A source that is
    passed over holds its word and offers it again. The flush and read sources offer their
    next word only from the cycle after the last one was taken. The decision, window and
    decoder sources hold one word each, and a new word that finds the held one passed over
    is lost."""
    waiting = sorted(offers, key=lambda offer: (offer.cycle, offer.sequence))
    held = {}
    serial = {}
    cycle = waiting[0].cycle if waiting else 0
    while waiting or held or any(serial.values()):
        arrived = [offer for offer in waiting if offer.cycle <= cycle]
        waiting = [offer for offer in waiting if offer.cycle > cycle]
        contenders = []
        for offer in arrived:
            if offer.rank in SERIAL_SOURCES:
                serial.setdefault(offer.rank, []).append(offer)
            elif offer.rank in held:
                contenders.append(offer)
            else:
                held[offer.rank] = offer
        for rank, queue in serial.items():
            if queue and rank not in held:
                held[rank] = queue.pop(0)
        if held:
            rank = min(held)
            chosen = held.pop(rank)
            chosen.taken = cycle
        for offer in contenders:
            if offer.rank in held:
                offer.lost_at_source = True
                offer.taken = cycle
            else:
                held[offer.rank] = offer
        cycle += 1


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

    def beat_runs(self):
        """First beat of the run of back-to-back beats that each beat belongs to.

        A beat that is due by the time the one before it can move goes in the next cycle,
        so the commands of one run are applied in consecutive cycles."""
        runs = []
        for index, (time, _) in enumerate(self.beats):
            if index and time <= self.presented[index - 1][0]:
                runs.append(runs[-1])
            else:
                runs.append(index)
        return runs

    # run

    def run(self):
        outcome = Outcome(self.tones)
        lanes = [cmd.LaneState(lane, self.tones) for lane in range(cmd.LANES)]
        outcome.lanes = lanes
        clocks = self.timeline.clocks
        presented = self.presentation_times()
        self.presented = presented
        runs = self.beat_runs()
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
        pending_flush = {}
        flushing = {}
        fast = CORE_NS * (1 - PERIOD_SPREAD)
        slow = CORE_NS * (1 + PERIOD_SPREAD)

        def emit(lane_key, words, event, window, chain=None, cycle=0, mask=FULL_MASK):
            """Words that their sources offer from cycle cycle of chain on, in this order."""
            for word in words:
                low = window[0] + cycle * fast
                high = window[1] + cycle * slow
                produced.append(Offer(lane_key, word, event, low, high, chain, cycle,
                                      len(produced), mask))

        def command_chain(packet):
            first = packet.first_beat
            return ("link", runs[first]), first - runs[first]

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
                chain, cycle = command_chain(packet)
                state.flushing = self.still_flushing(flushing, lane, chain, cycle, window, event)
                if packet.opcode == cmd.OP_SHOT:
                    emit(lane, state.shot_command(packet), event, window, chain, cycle)
                elif packet.opcode == cmd.OP_CONFIG:
                    emit(lane, state.config(packet), event, window, chain, cycle)
                elif packet.opcode == cmd.OP_READ:
                    words = state.read(packet)
                    if len(words) == 2:
                        cycle += READ_CYCLE
                    emit(lane, words, event, window, chain, cycle)
                elif packet.opcode == cmd.OP_LINK_RESET:
                    early, late = presented[packet.first_beat]
                    moved = (early, late + slow)
                    ending = self.shot_in_flight(heap, lane, moved, event.label)
                    if ending is None:
                        cancel(lane, ("shot_end",))
                        words = state.link_reset()
                        first = ABANDON_CYCLE if words and words[0] >> 28 == cmd.ABANDONED \
                            else FLUSH_CYCLE
                        emit(lane, words[:1], event, window, chain, cycle + first)
                        emit(lane, words[1:], event, window, chain,
                             cycle + first + (first == ABANDON_CYCLE))
                        flushes = sum(1 for word in words if word >> 28 == cmd.COMMAND_FLUSHED)
                        if flushes:
                            last = cycle + ABANDON_CYCLE + flushes if first == ABANDON_CYCLE \
                                else cycle + FLUSH_CYCLE + flushes - 1
                            flushing[lane] = (chain, last, window[1] + (last - cycle) * slow)
                    else:
                        # the lane has taken the shot's last sample, so the shot ends with its
                        # DECISION and the flushes wait for it
                        flushes = state.flush_after_shot()
                        if lane not in pending_flush:
                            pending_flush[lane] = (flushes, event, window)
                    bring_up(lane, window)
                else:
                    emit("status", [cmd.bad_command_word(packet.beats[0])], event, window)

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
                emit(lane, words, event, window)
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
                chain = ("end", lane, len(outcome.events))
                emit(lane, words, event, window, chain, 0,
                     FRAMING_MASK if framing_error else FULL_MASK)
                if lane in pending_flush:
                    flushes, reset_event, reset_window = pending_flush.pop(lane)
                    # the first flush comes in the cycle after DECISION, or FLUSH_CYCLE after
                    # the reset if that is later
                    reset_ready = reset_window[1] + FLUSH_CYCLE * slow
                    if not flushes or reset_ready <= window[0] + fast:
                        emit(lane, flushes, reset_event, window, chain, 1)
                    else:
                        raise MarginError(f"the flushes of {reset_event.label} may come later "
                                          f"than the cycle after the DECISION of lane {lane}")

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
                    emit(lane, state.link_reset(cmd.CAUSE_CLOCK_LOST), event, window)
                    bring_up(lane, (start, start))

            elif kind == "reset":
                _, window, rise = payload
                for lane, state in enumerate(lanes):
                    cancel(lane, ("shot_end", "update_end", "link_up"))
                    state.reset()
                    outcome.events.append(Event(lane, "reset", window[0], window[1],
                                                f"rst_n falls at {window[0]:.0f} ns"))
                    bring_up(lane, (rise, rise + RESET_EXIT[1] * CORE_NS))
                cut = [offer for offer in produced if offer.high >= window[0]]
                if cut:
                    raise MarginError(f"{cmd.describe_word(cut[0].word)} is produced at "
                                      f"{cut[0].time:.0f} ns, after rst_n falls")

            outcome.end_time = max(outcome.end_time, time)

        if pending_flush:
            raise ValueError("a LINK_RESET waits for a shot end that never came")
        chains = {}
        for offer in produced:
            if offer.chain is not None:
                chains.setdefault((offer.key, offer.chain), []).append(offer)
        for offers in chains.values():
            take_cycles(offers)
        produced.sort(key=lambda offer: (offer.time, offer.taken if offer.chain else 0,
                                         offer.rank, offer.sequence))
        self.check_resets(produced)
        swaps = self.check_word_spacing(produced)
        self.fill_queues(outcome, produced)
        self.mask_swaps(outcome, swaps)
        self.check_margins(outcome)
        self.check_tail(outcome, produced)
        return outcome

    @staticmethod
    def still_flushing(flushing, lane, chain, cycle, window, event):
        """Whether a command applied in this cycle still finds commands that a LINK_RESET
        is flushing, which keep the lane busy until their COMMAND_FLUSHED words are out."""
        if lane not in flushing:
            return False
        flush_chain, last, last_high = flushing[lane]
        if chain == flush_chain:
            return cycle <= last
        if window[0] > last_high:
            del flushing[lane]
            return False
        raise MarginError(f"{event.label} may meet the flushes of an earlier LINK_RESET")

    @staticmethod
    def shot_in_flight(heap, lane, moved, label):
        """The pending end of a shot that a LINK_RESET meets after the shot's last sample.

        Returns None when the reset abandons the shot or finds none, and stops when the
        beat moves too close to the last sample for either outcome to be certain."""
        for entry in heap:
            if entry[2] == "shot_end" and entry[3][0] == lane:
                last_fall = entry[3][2]
                if moved[0] >= last_fall + LAST_SAMPLE_NS:
                    return entry
                if moved[1] <= last_fall - LAST_SAMPLE_NS:
                    return None
                raise MarginError(f"{label} moves within {LAST_SAMPLE_NS:.0f} ns of the last "
                                  f"sample of its shot")
        return None

    # result queues

    def fill_queues(self, outcome, produced):
        """Queue entry: a word taken while two words are queued is lost.

        With res_ready low the queue keeps the first two words. Otherwise a queued word
        frees its slot no earlier than SLOT_CYCLES after it was taken, and certainly once
        the arbiter has had DRAIN_NS to send it."""
        periods = self.timeline.ready_low_periods()
        lost = {}
        entered = {}
        queued = {}
        for offer in produced:
            key = offer.key
            if offer.lost_at_source:
                lost[key] = lost.get(key, 0) + 1
                outcome.lost += 1
                continue
            time = offer.time
            period = next((p for p in periods if p[0] - MARGIN_NS <= time <= p[1] + DRAIN_NS
                           + MARGIN_NS), None)
            if period is not None:
                inside = (period[0] + MARGIN_NS <= offer.event.low
                          and offer.event.high < period[1] - MARGIN_NS)
                if not inside:
                    raise MarginError(f"{cmd.describe_word(offer.word)} at {time:.0f} ns is too "
                                      f"close to a change of res_ready")
                count = entered.setdefault((key, period), 0)
                if count >= cmd.RESULT_QUEUE_DEPTH:
                    lost[key] = lost.get(key, 0) + 1
                    outcome.lost += 1
                    continue
                entered[(key, period)] = count + 1
                gone = period[1] + DRAIN_NS
            else:
                certain = possible = 0
                for earlier, earlier_gone in queued.get(key, []):
                    if offer.take_low >= earlier_gone:
                        continue
                    possible += 1
                    certain += self.still_queued(earlier, offer)
                if certain >= cmd.RESULT_QUEUE_DEPTH:
                    lost[key] = lost.get(key, 0) + 1
                    outcome.lost += 1
                    continue
                if possible >= cmd.RESULT_QUEUE_DEPTH:
                    raise MarginError(f"queue {key} may overflow at {offer.label()}")
                gone = offer.take_high + DRAIN_NS
            queued.setdefault(key, []).append((offer, gone))
            if offer.swap is not None and lost.get(key, 0):
                raise MarginError(f"{offer.label()} may swap with {offer.swap.label()} and "
                                  f"would carry a lost count")
            offer.entry = len(outcome.queues[key])
            word = offer.word | (min(lost.get(key, 0), 7) << 22)
            lost[key] = 0
            outcome.queues[key].append(word)
            outcome.masks[key].append(offer.mask)

    @staticmethod
    def still_queued(earlier, offer):
        """True when offer is taken before earlier can have left its queue."""
        if earlier.chain is not None and earlier.chain == offer.chain:
            return offer.taken < earlier.taken + SLOT_CYCLES
        return offer.take_high < earlier.take_low + SLOT_CYCLES * CORE_NS * (1 - PERIOD_SPREAD)

    # checks

    def check_resets(self, produced):
        for reset in self.timeline.resets:
            fall, _ = self.timeline.reset_window(reset)
            for offer in produced:
                if fall - MARGIN_NS - DRAIN_NS <= offer.time < fall:
                    raise MarginError(f"{cmd.describe_word(offer.word)} at {offer.time:.0f} ns "
                                      f"may still be queued when rst_n falls")

    def check_tail(self, outcome, produced):
        end = max((late for _, late in self.presented), default=0.0)
        for lane in range(cmd.LANES):
            for first_vector in self.windows[lane]:
                end = max(end, self.last_fall(lane, first_vector))
        for offer in produced:
            if offer.time > end + TAIL_NS:
                raise MarginError(f"{cmd.describe_word(offer.word)} comes more than "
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
            # A link reset leaves a running update alone, and one that meets the end of an
            # earlier reset only holds the link down longer. Against its shot's end only the
            # last sample counts, which the reset handler checks.
            return boundary.kind not in ("unseen", "update_end", "link_up", "shot_end",
                                         "decision")
        # configuration and read see a shot and its update as one busy period
        return boundary.kind in ("shot_end", "update_end")

    def check_word_spacing(self, produced):
        """Words of one queue keep their order: words of one event or one chain come in
        the order that their rules give, and any others must be ORDER_NS apart.

        Two words closer than that may swap. Such a pair is returned, and fill_queues and
        mask_swaps then require that both enter in either order and check only the bits
        that they share. A word that may swap with two others stops the generator."""
        by_queue = {}
        for offer in produced:
            if not offer.lost_at_source:
                by_queue.setdefault(offer.key, []).append(offer)
        swaps = []
        for key, offers in by_queue.items():
            for index in range(1, len(offers)):
                offer = offers[index]
                previous = offers[index - 1]
                if previous.event is offer.event or self.is_allowed(previous.event, offer.event):
                    continue
                if previous.chain is not None and previous.chain == offer.chain:
                    continue
                if offer.take_low - previous.take_high < ORDER_NS:
                    if previous.swap is not None:
                        raise MarginError(f"words of queue {key} may swap: "
                                          f"{previous.swap.label()}, {previous.label()} and "
                                          f"{offer.label()}")
                    previous.swap = offer
                    offer.swap = previous
                    swaps.append((previous, offer))
        return swaps

    @staticmethod
    def mask_swaps(outcome, swaps):
        """Both words of a pair that may swap fill two neighbouring entries, which then
        check only the bits that the two words share."""
        for first, second in swaps:
            key = first.key
            if first.entry is None or second.entry is None or second.entry != first.entry + 1:
                raise MarginError(f"{first.label()} and {second.label()} may swap, and the "
                                  f"words that enter depend on their order")
            words = outcome.queues[key]
            masks = outcome.masks[key]
            shared = ~(words[first.entry] ^ words[second.entry]) & FULL_MASK
            mask = masks[first.entry] & masks[second.entry] & shared
            masks[first.entry] = mask
            masks[second.entry] = mask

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
