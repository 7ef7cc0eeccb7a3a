#!/usr/bin/env python3
"""Writes the testbench case folders in tests/cases from the reference model."""

import argparse
import cmath
import math
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import arithmetic  # noqa: E402
from model import commands as cmd  # noqa: E402
from model.arithmetic import TONES, SHOT_VECTORS  # noqa: E402
from model.case import (CaseRunner, Timeline, write_case, CORE_NS, PERIOD_SPREAD,  # noqa: E402
                        MARGIN_NS, SHOT_END, UPDATE_END, CLOCK_LOST, LAST_SAMPLE_NS)

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
LANES = cmd.LANES
MIN_GAP = cmd.MIN_GAP
VECTOR_NS = 4 * TONES
WINDOW_PITCH = SHOT_VECTORS + MIN_GAP


# Signals

class Plant:
    """Reference traces and crosstalk of one lane's tones."""

    def __init__(self, rng, amplitude=(500.0, 800.0), coupling=(0.02, 0.08), noise=12.0):
        self.rng = rng
        self.noise = noise
        self.traces = []
        for i in range(TONES):
            size = rng.uniform(*amplitude)
            angle = rng.uniform(0, 2 * math.pi)
            separation = rng.uniform(1.2, 2.2)
            rise = rng.uniform(5.0, 12.0)
            tone = []
            for s in range(SHOT_VECTORS):
                envelope = size * (1 - math.exp(-(s + 1) / rise))
                tone.append((envelope * cmath.exp(1j * angle),
                             envelope * 0.9 * cmath.exp(1j * (angle + separation))))
            self.traces.append(tone)
        self.coupling = [[0j] * TONES for _ in range(TONES)]
        for i in range(TONES):
            for j in range(TONES):
                if i != j:
                    self.coupling[i][j] = (rng.uniform(*coupling)
                                           * cmath.exp(1j * rng.uniform(0, 2 * math.pi)))

    def references(self):
        """references[s][i][h] as 16-bit integer pairs."""
        table = []
        for s in range(SHOT_VECTORS):
            row = []
            for i in range(TONES):
                row.append(tuple(complex_to_pair(self.traces[i][s][h]) for h in range(2)))
            table.append(row)
        return table

    def shot_vectors(self, states):
        vectors = []
        for s in range(SHOT_VECTORS):
            clean = [self.traces[i][s][(states >> i) & 1]
                     + complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
                     for i in range(TONES)]
            received = []
            for i in range(TONES):
                value = clean[i] + sum(self.coupling[i][j] * clean[j] for j in range(TONES))
                received.append(clip_sample(value))
            vectors.append(received)
        return vectors

    def idle_vectors(self, count):
        return [[clip_sample(complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise)))
                 for _ in range(TONES)] for _ in range(count)]

    def coefficient_estimate(self, error=0.02):
        matrix = []
        for i in range(TONES):
            row = []
            for j in range(TONES):
                guess = self.coupling[i][j] + error * cmath.exp(1j * self.rng.uniform(0, 2 * math.pi))
                row.append((arithmetic.clamp_coefficient(round(guess.real * 32768)),
                            arithmetic.clamp_coefficient(round(guess.imag * 32768))))
            matrix.append(row)
        return matrix


def complex_to_pair(value):
    return (max(-32767, min(32767, round(value.real))),
            max(-32767, min(32767, round(value.imag))))


def clip_sample(value):
    return (max(-2048, min(2047, round(value.real))),
            max(-2048, min(2047, round(value.imag))))


# Command link

class Link:
    """Command beats with their earliest times, kept in file order."""

    def __init__(self):
        self.entries = []

    def add(self, time_ns, beats):
        self.entries.append((time_ns, beats))

    def beats(self):
        ordered = sorted(enumerate(self.entries), key=lambda entry: (entry[1][0], entry[0]))
        flat = []
        for _, (time_ns, beats) in ordered:
            for beat in beats:
                flat.append((int(math.ceil(time_ns)), beat))
        return flat

    def busy_until(self, beats_before_ns):
        """Latest time at which the beats given before a time have all moved."""
        ordered = self.beats()
        late = 0.0
        for time_ns, _ in ordered:
            if time_ns > beats_before_ns:
                break
            late = max(time_ns, late) + CORE_NS * (1 + PERIOD_SPREAD)
        return late


def coefficient_exists(address):
    return (address >> 3) < TONES and (address & 7) < TONES


def spare_rng(lane):
    return random.Random(9000 + lane)


def trace_word(row, w, spare):
    """Trace word w of one sample, with random bits in the halves of missing tones."""
    word = cmd.trace_word(row, w)
    for half in range(2):
        if 2 * w + half >= TONES:
            word |= spare.getrandbits(64) << (64 * half)
    return word


def setup_packets(lane, coefficients=None, references=None, thresholds=None, lms_control=None):
    """Full-space loads. Addresses of missing tones get random items, which the lane must ignore."""
    packets = []
    spare = spare_rng(lane)
    if coefficients is not None:
        items = []
        for address in range(64):
            if coefficient_exists(address):
                value = coefficients[address >> 3][address & 7]
            else:
                value = (spare.randrange(-32768, 32768), spare.randrange(-32768, 32768))
            items.append(cmd.coefficient_item(value))
        packets.append(cmd.config_packet(lane, cmd.SPACE_COEFFICIENT, 0, items))
    if references is not None:
        items = []
        for address in range(256):
            items += cmd.trace_items(trace_word(references[address >> 2], address & 3, spare))
        packets.append(cmd.config_packet(lane, cmd.SPACE_TRACE, 0, items))
    if thresholds is not None:
        packets.append(cmd.config_packet(lane, cmd.SPACE_REGISTER, cmd.REG_THRESHOLD,
                                         [value & 0xFFFFFFFF for value in thresholds]))
    if lms_control is not None:
        packets.append(cmd.config_packet(lane, cmd.SPACE_REGISTER, cmd.REG_LMS_CONTROL,
                                         [lms_control]))
    return packets


def lms_word(step, enable=True):
    return (int(enable) << 8) | step


def window_time(vector):
    """Stream time at which the first sample of a vector starts."""
    return vector * VECTOR_NS


def last_fall(first_vector):
    return ((first_vector + SHOT_VECTORS) * TONES - 1) * 4 + 2


def vector_at_or_after(time_ns):
    return int(math.ceil(time_ns / VECTOR_NS))


# Case assembly

class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.plants = [Plant(random.Random(seed * 100 + lane)) for lane in range(LANES)]
        self.segments = [[] for _ in range(LANES)]
        self.windows = [set() for _ in range(LANES)]
        self.misframes = [{} for _ in range(LANES)]
        self.gap_frames = [set() for _ in range(LANES)]
        self.misframe_cuts = [{} for _ in range(LANES)]
        self.link = Link()
        self.threshold_slots = {}
        self.notes = []
        self.timeline = Timeline()
        self.allowed_close = []

    # streams

    def stream_length(self, lane):
        return sum(len(segment) for segment in self.segments[lane])

    def idle_until(self, lane, vector):
        missing = vector - self.stream_length(lane)
        if missing < 0:
            raise ValueError(f"lane {lane} stream is already past vector {vector}")
        if missing:
            self.segments[lane].append(self.plants[lane].idle_vectors(missing))

    def add_window(self, lane, first_vector, states, vectors=None, misframe=None, cut=None):
        """misframe (s, tone) puts a rising-edge frame bit on that tone of vector s, and cut
        puts a second one on that tone of vector 62, which the lane then counts as its last."""
        self.idle_until(lane, first_vector)
        self.windows[lane].add(first_vector)
        if misframe is not None:
            vector, tone = misframe
            if not 0 < tone < TONES or not 0 <= vector < SHOT_VECTORS:
                raise ValueError("a misframe must fall on a tone other than 0 inside the window")
            self.misframes[lane][first_vector] = (first_vector + vector) * TONES + tone
            if cut is not None:
                if not 0 < cut < TONES or vector >= SHOT_VECTORS - 2:
                    raise ValueError("a cut needs a split before vector 62 and a tone other than 0")
                self.misframe_cuts[lane][first_vector] = (first_vector + SHOT_VECTORS - 2) * TONES + cut
        if vectors is None:
            vectors = self.plants[lane].shot_vectors(states)
        self.segments[lane].append(vectors)

    def add_gap_frames(self, lane, vector, tones):
        """Rising-edge frame bits on these tones of an idle vector, which the lane counts as
        one more vector each."""
        self.idle_until(lane, vector)
        for tone in tones:
            if not 0 < tone < TONES:
                raise ValueError("a stray frame bit must fall on a tone other than 0")
            self.gap_frames[lane].add(vector * TONES + tone)

    def finish_streams(self, tail_vectors=4):
        end = max(self.stream_length(lane) for lane in range(LANES)) + tail_vectors
        for lane in range(LANES):
            self.idle_until(lane, end)
        return [[vector for segment in self.segments[lane] for vector in segment]
                for lane in range(LANES)]

    # commands

    def thresholds_packet(self, time_ns, lane, values=None):
        """A threshold write whose values are set after the first model pass."""
        values = values or [0] * TONES
        packet = cmd.config_packet(lane, cmd.SPACE_REGISTER, cmd.REG_THRESHOLD,
                                   [value & 0xFFFFFFFF for value in values])
        self.threshold_slots.setdefault(lane, []).append(packet)
        self.link.add(time_ns, packet)
        return packet

    def shot(self, time_ns, lane, mode, labels, tag):
        self.link.add(time_ns, [cmd.shot_beat(lane, mode, labels, tag)])

    def read_all(self, time_ns, lanes, spacing_ns=4.0):
        """READ of every coefficient of the existing tones, lanes interleaved, one lane every 32 ns."""
        index = 0
        for address in filter(coefficient_exists, range(64)):
            for lane in lanes:
                self.link.add(time_ns + index * spacing_ns, [cmd.read_beat(lane, address)])
                index += 1
        return time_ns + index * spacing_ns

    # model

    def run(self, latency_vectors=None, info=""):
        streams = self.finish_streams()
        beats = self.link.beats()
        first = self.runner(streams, beats).run()
        self.tune_thresholds(first)
        beats = self.link.beats()
        runner = self.runner(streams, beats)
        outcome = runner.run()
        self.check_tuning(first, outcome)
        summary = [f"TONES {TONES}, MIN_GAP {MIN_GAP}"] + self.summary(outcome)
        folder = os.path.join(CASES_DIR, self.name)
        write_case(folder, runner, outcome, latency_vectors,
                   info.strip() + "\n\n" + "\n".join(self.notes + summary))
        return outcome, summary

    def runner(self, streams, beats):
        return CaseRunner(streams, self.windows, beats, allowed_close=self.allowed_close,
                          timeline=self.timeline, misframes=self.misframes,
                          gap_frames=self.gap_frames, misframe_cuts=self.misframe_cuts)

    def tune_thresholds(self, outcome):
        """Puts each tone's threshold on one integral so that an off-by-one flips it."""
        for lane, packets in self.threshold_slots.items():
            shots = [shot for shot in outcome.lanes[lane].shots
                     if not shot.depends_on_thresholds and not shot.framing_error]
            if not shots:
                continue
            values = []
            for i in range(TONES):
                candidates = sorted((shot.result.integrals[i] >> 8) for shot in shots)
                middle = candidates[len(candidates) // 2]
                values.append(middle - (i & 1))
            for packet in packets:
                for i in range(TONES):
                    packet[1 + i] = values[i] & 0xFFFFFFFF

    def check_tuning(self, first, final):
        for lane in range(LANES):
            before = [shot for shot in first.lanes[lane].shots if not shot.depends_on_thresholds]
            after = final.lanes[lane].shots[:len(before)]
            for old, new in zip(before, after):
                if old.result.integrals != new.result.integrals:
                    raise RuntimeError(f"lane {lane}: integrals moved with the thresholds")

    def summary(self, outcome):
        clamped_low = clamped_high = 0
        for lane_state in outcome.lanes:
            for shot in lane_state.shots:
                if not shot.deltas:
                    continue
                for i, row in enumerate(shot.deltas):
                    for j, value in enumerate(row):
                        for part in range(2):
                            total = shot.coefficients_before[i][j][part] + value[part]
                            clamped_low += total < arithmetic.COEFFICIENT_MIN
                            clamped_high += total > arithmetic.COEFFICIENT_MAX
        ones = zeros = 0
        deltas = nonzero = saturated = 0
        shots = 0
        for lane_state in outcome.lanes:
            for shot in lane_state.shots:
                shots += 1
                ones += sum(shot.result.decisions)
                zeros += TONES - sum(shot.result.decisions)
                if shot.deltas:
                    for row in shot.deltas:
                        for value in row:
                            for part in value:
                                deltas += 1
                                nonzero += part != 0
                                saturated += abs(part) == arithmetic.SAT16_LIMIT
        words = sum(len(queue) for queue in outcome.queues.values())
        kinds = {}
        for queue in outcome.queues.values():
            for word in queue:
                name = cmd.KIND_NAMES[word >> 28]
                kinds[name] = kinds.get(name, 0) + 1
        lines = [
            f"shots run: {shots}",
            f"decision bits: {ones} ones, {zeros} zeros",
            f"delta parts: {deltas}, nonzero {nonzero}, saturated {saturated}",
            f"coefficient parts clamped: {clamped_low} low, {clamped_high} high",
            f"result words lost: {outcome.lost}",
            f"result words: {words} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})",
            f"last model event at {outcome.end_time:.0f} ns "
            f"(about {outcome.end_time / CORE_NS:.0f} core cycles)",
        ]
        return lines


def setup_all(builder, lanes, time_ns=0.0, coefficients=True, lms_control=None, references=None):
    """Loads every lane's coefficients, traces, thresholds and LMS control, back to back.

    coefficients is True for the plant's estimate, a matrix for every lane, or a
    function of the lane."""
    for lane in lanes:
        plant = builder.plants[lane]
        if coefficients is True:
            matrix = plant.coefficient_estimate()
        elif callable(coefficients):
            matrix = coefficients(lane)
        else:
            matrix = coefficients
        packets = setup_packets(
            lane,
            coefficients=matrix,
            references=references[lane] if references else plant.references())
        for packet in packets:
            builder.link.add(time_ns, packet)
        builder.thresholds_packet(time_ns, lane)
        if lms_control is not None:
            builder.link.add(time_ns, setup_packets(lane, lms_control=lms_control[lane])[0])
    return builder.link.busy_until(time_ns)


def first_window_after(time_ns, extra_ns=MARGIN_NS + 40.0):
    return vector_at_or_after(time_ns + extra_ns)


# Cases

def case_workload():
    builder = CaseBuilder("workload", seed=11)
    lanes = range(LANES)
    steps = [12, 12, 11, 12, 13, 12, 11, 13]
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(step) for step in steps])

    read_time = setup_end + MARGIN_NS
    for lane in lanes:
        builder.link.add(read_time + 4.0 * lane, [cmd.read_beat(lane, 9)])
    for lane in lanes:
        builder.link.add(read_time + 32.0 + 4.0 * lane, [cmd.read_beat(lane, (TONES - 2) * 9)])
    shot_time = read_time + 2 * 32.0 + MARGIN_NS

    modes = [0, 0, 1, 1]
    first = first_window_after(shot_time + 16.0)
    for lane in lanes:
        for index, mode in enumerate(modes):
            vector = first + index * WINDOW_PITCH
            states = builder.rng.randrange(256)
            labels = states if mode == 0 else builder.rng.randrange(256)
            tag = (lane << 4) | index
            if index < 2:
                send = shot_time + 2.0 * lane + index
            else:
                send = window_time(first + (index - 2) * WINDOW_PITCH) + 64.0 + 2.0 * lane
            builder.shot(send, lane, mode, labels, tag)
            builder.add_window(lane, vector, states)

    last_vector = first + (len(modes) - 1) * WINDOW_PITCH
    builder.read_all(last_fall(last_vector) + UPDATE_END[1] + MARGIN_NS + 8.0, lanes)
    info = """Sustained workload on all eight lanes.
Coefficients, traces, thresholds and LMS control are loaded on every lane, two
coefficients are read back, then each lane runs two calibration and two tracking
shots with windows MIN_GAP vector slots apart. Every coefficient of every lane is
read at the end, which checks the four updates bit-exact."""
    return builder.run(info=info)


def case_latency():
    builder = CaseBuilder("latency", seed=23)
    lanes = range(LANES)
    setup_end = setup_all(builder, lanes)

    shot_time = setup_end + MARGIN_NS
    first = first_window_after(shot_time + 16.0)
    second = first + LANES + SHOT_VECTORS + MIN_GAP + 2
    timed = []
    for lane in lanes:
        for index, vector in enumerate((first + lane, second + (LANES - 1 - lane))):
            states = builder.rng.randrange(256)
            mode = (lane + index) & 1
            labels = states if mode == 0 else builder.rng.randrange(256)
            builder.shot(shot_time + 2.0 * lane + index, lane, mode, labels, (lane << 4) | index)
            builder.add_window(lane, vector, states)
        timed.append(first + lane)
    info = """Shot-end latency on every lane without contention.
Each lane runs two shots, staggered by one vector slot across the lanes so that
no two DECISION words meet on the result link. The LMS update is off. latency.hex
gives the last sample of each lane's first shot."""
    return builder.run(latency_vectors=timed, info=info)


GAP_PATTERNS = [
    [(None, 0), (0, 0), (MIN_GAP, 0), (MIN_GAP - 1, 1), (MIN_GAP, 1)],
    [(None, 0), (MIN_GAP - 1, 1), (MIN_GAP + 1, 0), (0, 1), (MIN_GAP + 2, 1)],
    [(None, 0), (MIN_GAP, 0), (1, 0, (1, 2)), (MIN_GAP, 1), (MIN_GAP, 1)],
    [(None, 0), (1, 0), (MIN_GAP, 1), (2, 1), (MIN_GAP, 0)],
    [(None, 1), (2, 0), (MIN_GAP + 3, 0), (MIN_GAP, 1), (1, 1)],
    [(None, 0), (MIN_GAP + 1, 1), (MIN_GAP - 1, 0), (MIN_GAP + 4, 1)],
    [(None, 0), (0, 1), (MIN_GAP, 1), (MIN_GAP, 0), (0, 0)],
    [(None, 1), (MIN_GAP + 2, 0), (1, 0), (MIN_GAP + 1, 1), (MIN_GAP - 1, 1)],
]


def tie_coefficients(rng):
    """Parts of 0 or plus or minus 0.5, so that an odd sum of the weighted samples of a row
    puts that output exactly halfway between two values."""
    half = 1 << 14
    return [[(rng.choice((-half, 0, half)), rng.choice((-half, 0, half))) for _ in range(TONES)]
            for _ in range(TONES)]


def case_gap():
    builder = CaseBuilder("gap", seed=37)
    lanes = range(LANES)
    ties = random.Random(3700)
    setup_end = setup_all(builder, lanes, coefficients=lambda lane: tie_coefficients(ties),
                          lms_control=[lms_word(12)] * LANES)
    shot_time = setup_end + MARGIN_NS
    first = first_window_after(shot_time + 16.0)

    expected_drops = 0
    busy_drops = 0
    span_end = 0
    for lane in lanes:
        vector = first
        dropped_before = False
        starts = []
        for index, (gap, mode, *stray) in enumerate(GAP_PATTERNS[lane]):
            if gap is not None:
                if dropped_before and gap < MIN_GAP:
                    raise ValueError("a window after a dropped one must keep MIN_GAP")
                vector += SHOT_VECTORS + gap
            dropped = gap is not None and gap < MIN_GAP
            if stray:
                # the lane counts MIN_GAP vectors in a gap of one, during the update
                if gap != 1 or len(stray[0]) != MIN_GAP - 1:
                    raise ValueError("stray frame bits must fill a gap of one to MIN_GAP")
                builder.add_gap_frames(lane, vector - 1, stray[0])
                builder.allowed_close.append((f"window lane {lane} vector {vector}",
                                              f"update end lane {lane}"))
                busy_drops += 1
            else:
                expected_drops += dropped
            dropped_before = dropped
            starts.append(vector)
            states = builder.rng.randrange(256)
            labels = states if mode == 0 else builder.rng.randrange(256)
            if index < 2:
                send = shot_time + 2.0 * lane + index
            else:
                send = window_time(starts[index - 2]) + 64.0 + 2.0 * lane
            builder.shot(send, lane, mode, labels, (lane << 4) | index)
            builder.add_window(lane, vector, states)
        span_end = max(span_end, last_fall(vector))

    builder.read_all(span_end + UPDATE_END[1] + MARGIN_NS + 8.0, lanes)
    builder.notes.append(f"windows dropped as too soon: {expected_drops}, "
                         f"during an update: {busy_drops}")
    info = """Window gaps against MIN_GAP in calibration and tracking shots.
Every lane runs its own sequence of window gaps, counted in vector slots from the
last vector of the previous window: 0, 1, 2 and MIN_GAP - 1 are dropped with
WINDOW_DROPPED cause 0 and consume their command, MIN_GAP and more are taken.
The first window after reset needs no gap. A window that follows a dropped one
keeps MIN_GAP from the dropped window's end as well, so the result does not
depend on which earlier window the gap is counted from. Every coefficient is
read at the end, which shows that dropped shots made no update and that each
shot ran with its own command's mode and labels. The LMS update is on, and a
window too soon after a shot is reported with cause 0 even while that shot's
update still runs. With MIN_GAP kept in whole vectors, the update ends before
the next window can start, so lane 2 provokes cause 1 with stray rising-edge
frame bits. Its third window comes one vector after the end of its second shot,
and that idle vector carries frame bits on tones 1 and 2 as well as on tone 0.
The lane realigns at each of them and counts three vectors, MIN_GAP, while the
converter has sent only one. The window is then not too soon, but it comes
about 30 ns after the last sample, while the update of the second shot still
runs, and it is dropped with WINDOW_DROPPED cause 1. A LINK_RESET cannot do the
same: one sent on the DECISION word brings the link back up only after the
update has ended, because the handshake alone takes about nine converter-clock
periods, and one sent before the DECISION word leaves open whether the shot
gives DECISION or ABANDONED.
The coefficients loaded at the start have parts of 0 and plus or minus 16384
(0.5), so in the first shot of every lane about half of the outputs fall exactly
on a rounding tie. An error of a few units anywhere in the products then moves
those outputs, and the deltas of that shot show it in the final read-back."""
    return builder.run(info=info)


def spare_coefficients(rng):
    return [cmd.coefficient_item((rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)))
            for _ in range(4)]


def case_config():
    builder = CaseBuilder("config", seed=41)
    rng = builder.rng
    lanes = range(LANES)
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(12)] * LANES)
    start = setup_end + MARGIN_NS
    first = first_window_after(start + 400.0)
    link = builder.link
    tags = {}

    def shot(time_ns, lane, mode=None):
        index = tags.get(lane, 0)
        tags[lane] = index + 1
        mode = rng.randrange(2) if mode is None else mode
        labels = rng.randrange(256)
        builder.shot(time_ns, lane, mode, labels, (lane << 4) | index)
        return labels if mode == 0 else rng.randrange(256)

    def window(lane, vector, states=None):
        builder.add_window(lane, vector, rng.randrange(256) if states is None else states)

    # lane 0: configuration and reads against a running shot, then applied when idle
    vector = first
    window(0, vector, shot(start, 0, 0))
    begin = window_time(vector)
    link.add(begin + 400.0, cmd.config_packet(0, cmd.SPACE_COEFFICIENT, 5, spare_coefficients(rng)[:2]))
    link.add(begin + 900.0, [cmd.read_beat(0, 5)])
    link.add(begin + 1400.0, cmd.config_packet(0, cmd.SPACE_TRACE, 0x10,
                                               [rng.getrandbits(64), rng.getrandbits(64)]))
    idle = last_fall(vector) + UPDATE_END[1] + MARGIN_NS + 8.0
    link.add(idle, [cmd.read_beat(0, 5)])
    link.add(idle + 40.0, cmd.config_packet(0, cmd.SPACE_COEFFICIENT, 62, spare_coefficients(rng)))
    # at fewer than 8 tones 62, 63 and the last two addresses belong to missing tones
    missing = ((2 << 3) | (TONES & 7), ((TONES & 7) << 3) | 2)
    for offset, address in enumerate((62, 63, 0, 1) + missing):
        link.add(idle + 80.0 + 32.0 * offset, [cmd.read_beat(0, address)])
    second = vector_at_or_after(idle + 360.0)
    window(0, second, shot(idle + 300.0, 0, 1))

    # lane 1: behind one and two queued shots, then a SHOT to the full queue
    vector = first + 3
    states_a = shot(start, 1, 0)
    link.add(start + 40.0, builder.plants[1] and cmd.config_packet(
        1, cmd.SPACE_REGISTER, cmd.REG_THRESHOLD, [0x7FFFFFFF] * TONES))
    states_b = shot(start + 80.0, 1, 1)
    link.add(start + 120.0, cmd.config_packet(1, cmd.SPACE_REGISTER, cmd.REG_LMS_CONTROL, [0]))
    link.add(start + 160.0, [cmd.read_beat(1, 17)])
    window(1, vector, states_a)
    window(1, vector + WINDOW_PITCH, states_b)

    # lane 2: configuration and a read in the last sample of a shot with the update on
    vector = first + 1
    window(2, vector, shot(start, 2, 0))
    window(2, vector + WINDOW_PITCH, shot(start + 2.0, 2, 1))
    link.add(last_fall(vector) - 4.0, cmd.config_packet(2, cmd.SPACE_COEFFICIENT, 0,
                                                         spare_coefficients(rng)[:1]))
    link.add(last_fall(vector + WINDOW_PITCH) - 4.0, [cmd.read_beat(2, 0)])

    # lane 3: windows with no command, the first one before any shot
    builder.idle_until(3, first - 4)
    builder.windows[3].add(first - 4)
    builder.segments[3].append(builder.plants[3].idle_vectors(SHOT_VECTORS))
    vector = first + SHOT_VECTORS + MIN_GAP
    window(3, vector, shot(window_time(first - 4) + 64.0, 3, 0))
    unarmed = vector + SHOT_VECTORS + 2
    builder.windows[3].add(unarmed)
    builder.idle_until(3, unarmed)
    builder.segments[3].append(builder.plants[3].idle_vectors(SHOT_VECTORS))

    # lane 4: a packet for no space, headers alone, wrapping register writes
    decoy = [cmd.shot_beat(4, 1, 0xFF, 0xEE), 0xF000000000000000, cmd.read_beat(4, 3)]
    link.add(start, cmd.config_packet(4, cmd.SPACE_NONE, 0x33, decoy))
    link.add(start + 40.0, [cmd.config_header(4, cmd.SPACE_COEFFICIENT, 7, 0)])
    link.add(start + 80.0, cmd.config_packet(4, cmd.SPACE_REGISTER, TONES - 2,
                                             [0x00000100, 0xFFFFF000, 0x12345678, 0x0BADF00D]))
    link.add(start + 120.0, cmd.config_packet(4, cmd.SPACE_REGISTER, 0x0F,
                                              [0x1234, lms_word(11), 0x5]))
    # lane 1's third SHOT meets a full queue, and lane 4's SHOT right behind it
    # must arrive in time for a window 40 ns later
    vector = first + 2
    shot(window_time(vector) - 40.0, 1, 0)
    window(4, vector, shot(window_time(vector) - 40.0, 4, 0))
    link.add(window_time(vector) + 200.0, [cmd.config_header(4, cmd.SPACE_REGISTER, 0, 0)])
    window(4, vector + WINDOW_PITCH, shot(window_time(vector) + 240.0, 4, 1))

    # lane 5: trace words rewritten between shots, with the address wrapping
    vector = first + 4
    window(5, vector, shot(start, 5, 0))
    idle = last_fall(vector) + UPDATE_END[1] + MARGIN_NS + 8.0
    plant = builder.plants[5]
    for s in range(SHOT_VECTORS):
        for i in range(TONES):
            plant.traces[i][s] = (plant.traces[i][s][0] * 1.1, plant.traces[i][s][1] * 0.8)
    table = plant.references()
    items = []
    for address in (254, 255, 0, 1, 2, 3):
        items += cmd.trace_items(trace_word(table[address >> 2], address & 3, spare_rng(5)))
    link.add(idle, cmd.config_packet(5, cmd.SPACE_TRACE, 254, items))
    second = vector_at_or_after(idle + 200.0)
    window(5, second, shot(idle + 100.0, 5, 1))

    # lanes 6 and 7 keep running; stray beats with invalid opcodes
    for lane, offset in ((6, 5), (7, 6)):
        vector = first + offset
        window(lane, vector, shot(start + 2.0 * lane, lane))
        window(lane, vector + WINDOW_PITCH, shot(start + 2.0 * lane + 1, lane))
        window(lane, vector + 2 * WINDOW_PITCH, shot(window_time(vector) + 64.0, lane))
    for index, opcode in enumerate((0x0, 0x5, 0x7, 0x8, 0xF)):
        beat = (opcode << 60) | ((index * 3 % 8) << 57) | rng.getrandbits(56)
        link.add(window_time(first) + 600.0 + 300.0 * index, [beat])

    # lanes 6 and 7: busy with the last shot running and nothing queued
    middle = window_time(first + 5 + 2 * WINDOW_PITCH + SHOT_VECTORS // 2)
    link.add(middle, cmd.config_packet(6, cmd.SPACE_COEFFICIENT, 9, spare_coefficients(rng)[:1]))
    link.add(middle + 40.0, [cmd.read_beat(7, 9)])

    builder.notes.append("lane 3 has two windows without a command")
    end = max(last_fall(max(builder.windows[lane])) for lane in lanes)
    idle = end + UPDATE_END[1] + MARGIN_NS + 8.0
    forwarded_reads(builder, idle, lanes)
    builder.read_all(idle + 400.0, lanes)
    info = """Configuration and reads against busy lanes, full shot queues, bad beats and
windows without a command, while other lanes keep running.
Lane 0 gets a coefficient write, a read and a trace write during a running shot
(all discarded), then reads and a wrapping coefficient write once idle. Four of
these reads (addresses 0x3e, 0x3f and, at 6 tones, 0x16 and 0x32) name a tone
that does not exist and answer 0, although the setup and the wrapping write sent
nonzero items to them. Lane 1 gets a threshold write behind one queued shot, an
LMS_CONTROL write and a read behind two, then a third SHOT, which is rejected as
the queue is full. Lane 4's first SHOT follows it on the link 40 ns before lane
4's window, so a link that waited for lane 1 would leave that window unarmed.
Lane 2 gets a coefficient write and a read in the last sample of its two shots,
with the update on, and both are discarded. Lane 3 sees a window before any
command and one after its shot, both unarmed. Lane 4 gets a packet for space 3
whose data beats look like commands, headers with a count of 0 on an idle and a
busy lane, and register writes that run past the last threshold, over the unused
threshold addresses of missing tones, and past LMS_CONTROL. Lane 5 has trace
words rewritten between shots with the address wrapping. In the middle of the
last shot of lanes 6 and 7, with nothing queued behind it, lane 6 gets a
coefficient write and lane 7 a read, and both are discarded because a running
shot alone keeps a lane busy. Beats with invalid opcodes go to the status
queue. Once every lane is idle, each gets coefficient loads that are followed
at once by a READ on the link. A READ of the word just loaded is answered from
the lane's write register before the word itself is written. READs of the
words that differ from it in one address bit, which must not be answered from
the register, of the first of two words just loaded, and of a missing tone's
address just loaded, which answers 0, follow. Every coefficient is read at the
end."""
    return builder.run(info=info)


def forwarded_reads(builder, time_ns, lanes):
    """Loads each followed at once by a READ, which meets the load in the write register."""
    rng = random.Random(4100)
    existing = [address for address in range(64) if coefficient_exists(address)]

    def value():
        return cmd.coefficient_item((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)))

    def load(lane, address, count=1):
        items = [value() for _ in range(count)]
        return cmd.config_packet(lane, cmd.SPACE_COEFFICIENT, address, items)

    for lane in lanes:
        same = rng.choice(existing)
        pair = rng.choice([a for a in existing if coefficient_exists(a + 1) and a & 7 < 7])
        missing = None
        if TONES < 8:
            missing = (rng.randrange(TONES) << 3) | (TONES + rng.randrange(8 - TONES))
        sequences = [load(lane, same) + [cmd.read_beat(lane, same)]]
        # neighbours in each address bit
        for bit in range(6):
            address = rng.choice([a for a in existing if coefficient_exists(a ^ (1 << bit))])
            sequences.append(load(lane, address) + [cmd.read_beat(lane, address ^ (1 << bit))])
        sequences.append(load(lane, pair, 2) + [cmd.read_beat(lane, pair)])
        if missing is not None:
            sequences.append(load(lane, missing) + [cmd.read_beat(lane, missing)])
        for index, beats in enumerate(sequences):
            builder.link.add(time_ns + 40.0 * index + 4.0 * lane, beats)


def case_clipped():
    builder = CaseBuilder("clipped", seed=53)
    rng = builder.rng
    lanes = range(LANES)
    full = arithmetic.SAT16_LIMIT
    steps = [17, 17, 16, 0, 31, 14, 15, 1]

    references = []
    coefficients = []
    for lane in lanes:
        table = []
        for s in range(SHOT_VECTORS):
            row = []
            for i in range(TONES):
                if lane in (0, 1, 3, 4):
                    row.append(((-full, -full), (full, full)))
                else:
                    sign = 1 if (i + s // 16) & 1 else -1
                    row.append(((sign * full, -full), (-sign * full, full)))
            table.append(row)
        references.append(table)
        if lane == 3:
            matrix = [[(-30000, 30000)] * TONES for _ in range(TONES)]
        elif lane == 5:
            matrix = [[(-32768 if (i + j) & 1 else 32767, 32767 if i == j else -32768)
                       for j in range(TONES)] for i in range(TONES)]
        else:
            matrix = [[(0, 0)] * TONES for _ in range(TONES)]
        coefficients.append(matrix)

    setup_end = 0.0
    for lane in lanes:
        for packet in setup_packets(lane, coefficients=coefficients[lane],
                                    references=references[lane]):
            builder.link.add(0.0, packet)
        builder.thresholds_packet(0.0, lane)
        builder.link.add(0.0, setup_packets(lane, lms_control=lms_word(steps[lane]))[0])
    setup_end = builder.link.busy_until(0.0)

    def clipped_vectors(lane):
        vectors = []
        for s in range(SHOT_VECTORS):
            if lane == 0:
                vectors.append([(-2048, -2048)] * TONES)
            elif lane == 1:
                vectors.append([(2047, 2047)] * TONES)
            elif lane == 6:
                value = -2048 if (s + lane) & 1 else 2047
                vectors.append([(value, -value - 1)] * TONES)
            else:
                row = []
                for i in range(TONES):
                    angle = 0.7 * s + 1.3 * i + 0.4 * lane
                    size = rng.uniform(1500, 4000)
                    row.append(clip_sample(size * cmath.exp(1j * angle)))
                vectors.append(row)
        return vectors

    shot_time = setup_end + MARGIN_NS
    first = first_window_after(shot_time + 16.0)
    labels_of = {0: (0xFF, 0xFF, 0x00), 1: (0x00, 0x00, 0xFF)}
    modes = (0, 0, 1)
    for lane in lanes:
        for index, mode in enumerate(modes):
            labels = labels_of.get(lane, (rng.randrange(256),) * 3)[index]
            if lane not in labels_of:
                labels = rng.randrange(256)
            vector = first + lane % 2 + index * WINDOW_PITCH
            if index < 2:
                send = shot_time + 2.0 * lane + index
            else:
                send = window_time(vector - 2 * WINDOW_PITCH) + 64.0 + 2.0 * lane
            builder.shot(send, lane, mode, labels, (lane << 4) | index)
            builder.add_window(lane, vector, 0, clipped_vectors(lane))

    end = last_fall(first + 1 + (len(modes) - 1) * WINDOW_PITCH)
    builder.read_all(end + UPDATE_END[1] + MARGIN_NS + 8.0, lanes)
    info = """Clipped samples and full-scale references with the LMS update on.
Lane 0 is the case of a sample of -2048 on every tone against a reference of
32767: each gradient term is 134,213,632 after the error saturates, and the
16-term sum of 2,147,418,112 must not wrap. With a step of 17 the rounding
carries the sum past 2^31, which needs the 33-bit shift. Lane 1 is the same at
+2047. Lanes 2 and 6 to 7 use clipped tones with references that change sign,
lane 3 starts near the coefficient limits with a step of 0, so the deltas
saturate and the coefficients clamp at -32768, lane 4 uses a step of 31, and
lane 5 starts at the coefficient limits. The updates of lane 6 drive its outputs
to the largest magnitude that the tones allow, 2048 + TONES x 4095. That is
26,618 at 6 tones, so the output saturation is reached only at 8 tones. Every
coefficient is read at the end."""
    return builder.run(info=info)


def lane_shots(builder, lane, vectors, modes, send_times, tag_base=0):
    """Windows at the given vectors with SHOT commands sent at the given times."""
    for index, (vector, mode, send) in enumerate(zip(vectors, modes, send_times)):
        states = builder.rng.randrange(256)
        labels = states if mode == 0 else builder.rng.randrange(256)
        builder.shot(send, lane, mode, labels, (lane << 4) | (tag_base + index))
        builder.add_window(lane, vector, states)


def case_backpressure():
    builder = CaseBuilder("backpressure", seed=61)
    link = builder.link
    lanes = range(LANES)
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(12)] * LANES)

    low_from = int(setup_end + MARGIN_NS)
    builder.timeline.res_ready(low_from, 0)
    shot_time = low_from + MARGIN_NS
    first = first_window_after(shot_time + 16.0)
    modes = (0, 1, 1)
    for lane in lanes:
        vectors = [first + lane + index * WINDOW_PITCH for index in range(3)]
        sends = [shot_time + 2.0 * lane, shot_time + 2.0 * lane + 1,
                 window_time(vectors[0]) + 64.0]
        lane_shots(builder, lane, vectors, modes, sends)

    # more words while the queues are full
    idle = last_fall(first + LANES - 1 + 2 * WINDOW_PITCH) + UPDATE_END[1] + MARGIN_NS + 8.0
    reads = {0: 4, 1: 1, 2: 1, 3: 1}
    for lane, count in reads.items():
        for index in range(count):
            link.add(idle + 40.0 * index + 4.0 * lane, [cmd.read_beat(lane, 8 * index + lane)])
    for index in range(4):
        link.add(idle + 40.0 * index + 20.0, [(0xE << 60) | (index << 57)])

    high_at = int(idle + 4 * 40.0 + 2 * MARGIN_NS)
    builder.timeline.res_ready(high_at, 1)

    after = high_at + 120.0
    for lane in lanes:
        link.add(after + 4.0 * lane, [cmd.read_beat(lane, (TONES - 1) * 9)])
    link.add(after + 60.0, [0x0 << 60])
    builder.read_all(after + 200.0, lanes)
    info = """res_ready held low over three shots on every lane.
Each lane runs a calibration shot and two tracking shots with the LMS update on
while res_ready is low. The first two DECISION words fill each lane's queue and
the third is lost. Lane 0 then gets four READ commands and lanes 1 to 3 one each,
whose words are lost too, and four invalid beats fill the status queue and lose
two words. res_ready then rises. The queued words come out with a lost count of
0, and the first word that enters each queue afterwards (a READ_I, or a
BAD_COMMAND on the status queue) carries the count: 7 on lane 0 (saturated from
9), 3 on lanes 1 to 3, 1 on lanes 4 to 7 and 2 on the status queue. Every
coefficient is read at the end, which shows that the tracking updates used the
decisions of the shots whose DECISION words were lost. The case assumes that a
word on res_data waiting for res_ready still counts as one of its queue's two."""
    return builder.run(info=info)


def case_link_reset():
    builder = CaseBuilder("link_reset", seed=67)
    link = builder.link
    lanes = range(LANES)
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(12)] * LANES)
    shot_time = setup_end + MARGIN_NS
    first = first_window_after(shot_time + 16.0)

    # lane 0: link reset in mid-shot with one queued command, a SHOT while down
    lane_shots(builder, 0, [first], [0], [shot_time])
    builder.shot(shot_time + 1.0, 0, 1, 0x5A, 0x0E)
    down = window_time(first + 30)
    shot_down = cmd.shot_beat(0, 0, 0x3C, 0x0F)
    link.add(down, [cmd.link_reset_beat(0)] * 50 + [shot_down] + [cmd.link_reset_beat(0)] * 50)
    again = first + SHOT_VECTORS + 2
    lane_shots(builder, 0, [again], [0], [down + 400.0], tag_base=1)
    lane_shots(builder, 0, [again + WINDOW_PITCH], [1], [window_time(again) + 64.0], tag_base=2)

    # lane 1: two queued commands and a stream without window marks
    builder.shot(shot_time + 2.0, 1, 0, 0x11, 0x10)
    builder.shot(shot_time + 3.0, 1, 1, 0x22, 0x11)
    reset_1 = window_time(first + 20)
    link.add(reset_1, [cmd.link_reset_beat(1)])
    later = first + 40
    lane_shots(builder, 1, [later, later + WINDOW_PITCH], [1, 0],
               [reset_1 + 300.0, reset_1 + 301.0], tag_base=2)

    # lane 2: a window mark while the link is held down by repeated resets
    builder.shot(shot_time + 4.0, 2, 0, 0x33, 0x20)
    unseen = first + 10
    builder.idle_until(2, unseen)
    builder.windows[2].add(unseen)
    builder.segments[2].append(builder.plants[2].idle_vectors(SHOT_VECTORS))
    edge = window_time(unseen) + 2.0
    link.add(edge - 45.0, [cmd.link_reset_beat(2)] * 100)
    builder.allowed_close.append(("LINK_RESET lane 2", f"window lane 2 vector {unseen}"))
    after = unseen + SHOT_VECTORS + MIN_GAP
    lane_shots(builder, 2, [after], [1], [edge + 400.0], tag_base=1)

    # lane 3: link reset while the update runs, which goes on
    lane_shots(builder, 3, [first + 3], [0], [shot_time + 5.0])
    link.add(last_fall(first + 3) + SHOT_END[1] + MARGIN_NS + 4.0, [cmd.link_reset_beat(3)])
    lane_shots(builder, 3, [first + 3 + SHOT_VECTORS + 12], [1],
               [last_fall(first + 3) + 180.0], tag_base=1)

    # lanes 4 to 7 keep running
    for lane in range(4, LANES):
        vectors = [first + lane, first + lane + WINDOW_PITCH, first + lane + 2 * WINDOW_PITCH]
        sends = [shot_time + 2.0 * lane + 8, shot_time + 2.0 * lane + 9,
                 window_time(vectors[0]) + 64.0]
        lane_shots(builder, lane, vectors, (0, 1, 1), sends)

    # every lane: a SHOT beat right behind a LINK_RESET, with 0 to 2 spacer beats between,
    # and another one after 8 more, all inside the reset handshake
    end = max(last_fall(max(builder.windows[lane])) for lane in lanes)
    idle = end + UPDATE_END[1] + MARGIN_NS + 8.0
    for lane in lanes:
        spacer = cmd.config_header((lane + 4) % LANES, cmd.SPACE_REGISTER, 0, 0)
        tags = ((lane << 4) | 12, (lane << 4) | 13)
        link.add(idle + 40.0 * lane,
                 [cmd.link_reset_beat(lane)] + [spacer] * ((lane + 2) % 3)
                 + [cmd.shot_beat(lane, 0, 0xFF, tags[0])] + [spacer] * 8
                 + [cmd.shot_beat(lane, 0, 0xFF, tags[1])])
        labels = [f"SHOT lane {lane} tag {tag:#04x}" for tag in tags]
        builder.allowed_close += [(label, f"link up lane {lane}") for label in labels]
        # both rejections come from the decoder's source in link order
        builder.allowed_close.append(tuple(labels))

    builder.read_all(idle + 40.0 * LANES + 200.0, lanes)
    info = """LINK_RESET against running and queued shots, while other lanes run.
Lane 0 gets a burst of link resets in vector 30 of a shot with one command
queued: ABANDONED cause 0 and COMMAND_FLUSHED, and a SHOT in the middle of the
burst is rejected with cause 1. Lane 1 holds two queued commands and its
converter sends no window mark, and a LINK_RESET flushes both. Lane 2 gets 100
link resets back to back, which hold its link down across a window mark, so the
window is never seen and gives no word (its queued command was flushed by the
first reset). Lane 3 gets a LINK_RESET a vector slot after its DECISION, while its
update runs or just after it has ended at 6 tones, and the update completes.
Each lane then runs shots normally, the first one with no gap needed. At the
end every idle lane gets a LINK_RESET followed within three beats by a SHOT
and eight beats later by another, and both are rejected with cause 1 because
the link goes down at once.
Every coefficient is read at the end."""
    return builder.run(info=info)


def case_clocks():
    builder = CaseBuilder("clocks", seed=71)
    clocks = builder.timeline.clocks
    lanes = range(LANES)
    for lane, period in ((3, 3.96), (4, 4.04), (5, 3.96), (6, 4.04)):
        clocks[lane].period = period
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(12)] * LANES)
    late_start = int(setup_end + 600.0) // 4 * 4
    clocks[0].start_late(late_start)
    clocks[2].start_late(late_start)

    def rise(lane, vector):
        return clocks[lane].rise(vector * TONES)

    def first_vector_after(lane, time_ns):
        vector = 0
        while rise(lane, vector) < time_ns:
            vector += 1
        return vector

    def lane_fall(lane, vector):
        return clocks[lane].edge((vector + SHOT_VECTORS) * TONES - 1, True)

    shot_time = setup_end + MARGIN_NS

    # lane 0: clock started late, then stopped in vector 20 of a shot with one queued command
    first = first_window_after(shot_time + 16.0)
    first_0 = first_vector_after(0, late_start + 300.0)
    lane_shots(builder, 0, [first_0], [0], [late_start + 150.0])
    builder.shot(late_start + 151.0, 0, 1, 0x77, 0x0E)
    stop_sample = (first_0 + 20) * TONES + 3
    restart = int(rise(0, first_0 + 20)) + 640
    stop_0 = clocks[0].stop_before(stop_sample, restart)
    builder.shot(stop_0 + 200.0, 0, 0, 0x12, 0x0F)
    again = max(first_0 + SHOT_VECTORS + 2, first_vector_after(0, restart + 400.0))
    lane_shots(builder, 0, [again], [1], [restart + 300.0], tag_base=1)

    # lane 1: clock stopped while the update runs, with one queued command
    lane_shots(builder, 1, [first + 1], [0], [shot_time + 2.0])
    builder.shot(shot_time + 3.0, 1, 1, 0x44, 0x1E)
    fall_1 = lane_fall(1, first + 1)
    stop_index = (first + 1 + SHOT_VECTORS) * TONES
    while clocks[1].rise(stop_index) < fall_1 + SHOT_END[1] + MARGIN_NS - CLOCK_LOST[0]:
        stop_index += 1
    restart_1 = int(fall_1) + 700
    clocks[1].stop_before(stop_index, restart_1)
    after_1 = first_vector_after(1, restart_1 + 400.0)
    lane_shots(builder, 1, [after_1], [1], [restart_1 + 300.0], tag_base=1)

    # lane 2: converter clock starts only after the reset, a SHOT before it
    builder.shot(setup_end + 100.0, 2, 0, 0x21, 0x2E)
    vector_2 = first_vector_after(2, late_start + 300.0)
    lane_shots(builder, 2, [vector_2, vector_2 + WINDOW_PITCH], [0, 1],
               [late_start + 150.0, late_start + 151.0])

    # lanes 3 to 7: clock periods 1% off on lanes 3 to 6
    for lane in range(3, LANES):
        vector = first_vector_after(lane, shot_time + 120.0 + 32.0 * lane)
        lane_shots(builder, lane, [vector, vector + WINDOW_PITCH], [0, 1],
                   [shot_time + 2.0 * lane, shot_time + 2.0 * lane + 1])

    # lane 1: a framing error in a shot without update, then a clean shot with it
    idle_1 = lane_fall(1, after_1) + UPDATE_END[1] + MARGIN_NS + 8.0
    builder.link.add(idle_1, setup_packets(1, lms_control=lms_word(12, enable=False))[0])
    builder.shot(idle_1 + 40.0, 1, 0, 0x35, 0x1C)
    misframed = first_vector_after(1, idle_1 + 200.0)
    builder.add_window(1, misframed, 0x35, misframe=(20, 2))
    idle_1 = lane_fall(1, misframed - 1) + SHOT_END[1] + MARGIN_NS + 8.0
    builder.link.add(idle_1, setup_packets(1, lms_control=lms_word(12))[0])
    clean = first_vector_after(1, idle_1 + 200.0)
    lane_shots(builder, 1, [clean], [0], [idle_1 + 40.0], tag_base=13)

    # lane 1: a frame bit in the last vector cuts the shot short
    idle_1 = lane_fall(1, clean) + UPDATE_END[1] + MARGIN_NS + 8.0
    builder.link.add(idle_1, setup_packets(1, lms_control=lms_word(12, enable=False))[0])
    builder.shot(idle_1 + 40.0, 1, 1, 0xCA, 0x1E)
    cut = first_vector_after(1, idle_1 + 200.0)
    builder.add_window(1, cut, 0xCA, misframe=(SHOT_VECTORS - 1, 3))

    # lane 1: a split in vector 61 and a cut in vector 62 end a calibration shot with the
    # update on about 50 cycles after the last sample of vector 60, before the last terms
    # of that gradient vector are summed
    idle_1 = lane_fall(1, cut) + SHOT_END[1] + MARGIN_NS + 8.0
    builder.link.add(idle_1, setup_packets(1, lms_control=lms_word(12))[0])
    builder.shot(idle_1 + 40.0, 1, 0, 0x5A, 0x1D)
    early = first_vector_after(1, idle_1 + 200.0)
    builder.add_window(1, early, 0x5A, misframe=(SHOT_VECTORS - 3, 2), cut=1)

    # every lane but 1: calibration shots with the update on and a frame bit on tone 3 of
    # vector 1 or 2, which brings two gradient vectors within three vector slots. Only at
    # 6 tones do the terms of one gradient vector fit into three slots.
    realigned_lanes = [0] + list(range(2, LANES))
    if 2 * TONES ** 2 >= 3 * VECTOR_NS / CORE_NS:
        realigned_lanes = []
    for lane in realigned_lanes:
        send = lane_fall(lane, max(builder.windows[lane])) + UPDATE_END[1] + MARGIN_NS + 8.0
        split = first_vector_after(lane, send + 200.0)
        labels = builder.rng.randrange(256)
        builder.shot(send, lane, 0, labels, (lane << 4) | 10)
        builder.add_window(lane, split, labels, misframe=(1 + lane % 2, 3))
        lane_shots(builder, lane, [split + WINDOW_PITCH + 1], [1],
                   [rise(lane, split) + 64.0], tag_base=11)

    end = 0.0
    for lane in lanes:
        end = max(end, lane_fall(lane, max(builder.windows[lane])))
    builder.read_all(end + UPDATE_END[1] + MARGIN_NS + 8.0, lanes)
    builder.notes.append(f"lanes 0 and 2 start at {late_start} ns, lane 0 clock stopped "
                         f"{stop_0:.0f} to {restart} ns, lane 1 {clocks[1].stops[0][0]:.0f} "
                         f"to {restart_1} ns")
    info = """Converter clocks that stop, start late or run 1% off, and a framing error.
Lane 0's clock starts only after the reset has ended and the setup is done, as
lane 2's does, so that the lane's own netlist, which is simulated in lane 0, meets
the first link reset in its power-up state. Its clock then stops in vector 20 of a
shot with one command queued. The watchdog
abandons the shot (ABANDONED cause 1) and flushes the command, and a SHOT sent
while the clock is stopped is rejected with cause 1. Lane 1's clock stops after
its DECISION, before or (at 6 tones) near the end of its update, so only the
queued command is flushed, and the update completes. Both clocks restart and the lanes run a shot each with no
gap needed. Lane 2's clock starts only after the reset has ended and the setup is
done: a SHOT before it is rejected with cause 1, and the lane then works
normally. Lanes 3 and 5 run at 3.96 ns and lanes 4 and 6 at 4.04 ns per sample,
with two shots each. Lane 1 then runs a shot with the update off in which the
converter sends a rising-edge frame bit on tone 2 of vector 20. The lane
realigns, so vector 20 is closed after two tones, and its last four samples
form vector 21, which the next tone 0 closes in turn. The shot therefore ends a
vector early, with the framing-error flag set.
Its decision bits are masked, because the interface leaves the outputs of a
realigned vector open. A clean calibration shot with the update on follows,
and then a tracking shot with the update off whose last vector carries a frame
bit on tone 3, which ends the shot at that sample. Lane 1's last shot is a
calibration shot with the update on and frame bits on tone 2 of vector 61 and
tone 1 of vector 62. The first splits vector 61, so the lane counts the stream's
vector 62 as its last, and the second cuts it short. The shot then ends about 50
core cycles after the last sample of vector 60, while that gradient vector's 72
terms are still being summed, and the update must wait for the last of them
before it reads the sums. Its gradient vectors are whole and its hypotheses are
the labels, so the model gives its update. Every other lane then runs a
calibration shot with the update on and a frame bit on tone 3 of vector 1 or 2.
The lane's vector 4 is then the stream's vector 3, so two gradient vectors come
three vector slots apart instead of four, and the 72 terms of the first must
still be summed before the second begins (at 6 tones). Only the decisions of
these shots are masked. Their gradient vectors are whole vectors and their
hypotheses are the labels, so the model gives their updates, and a clean
tracking shot follows on each lane. Every coefficient is read at the end."""
    return builder.run(info=info)


def case_resets():
    builder = CaseBuilder("resets", seed=73)
    link = builder.link
    lanes = range(LANES)
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(12)] * LANES)
    shot_time = setup_end + MARGIN_NS
    first = first_window_after(shot_time + 16.0)

    # before the reset: one shot done on every lane, then lanes in every state
    for lane in lanes:
        if lane != 6:
            lane_shots(builder, lane, [first + lane % 2], [lane & 1], [shot_time + 2.0 * lane])
    second = first + WINDOW_PITCH
    for lane in range(4):
        lane_shots(builder, lane, [second + lane % 2], [0],
                   [window_time(first + lane % 2) + 64.0 + lane],
                   tag_base=1)
    for lane in (4, 5):
        builder.shot(window_time(first + lane % 2) + 64.0 + lane, lane, 1, 0x0F, (lane << 4) | 1)
    late = second - 27
    lane_shots(builder, 6, [late], [1], [shot_time + 12.0], tag_base=1)
    cut = last_fall(late) + 76.0

    # rst_n at its minimum length, beats waiting for cmd_ready
    cut = int(cut)
    builder.timeline.reset(cut, 16)
    resume = cut + 2.0
    link.add(resume, [cmd.read_beat(0, 9)])
    link.add(resume, [cmd.read_beat(7, 0)])
    for lane in lanes:
        link.add(resume, setup_packets(lane, lms_control=lms_word(11))[0])
        builder.thresholds_packet(resume, lane)
    restart = max(second + SHOT_VECTORS + 2, vector_at_or_after(cut + 600.0))
    for lane in lanes:
        lane_shots(builder, lane, [restart + lane, restart + lane + WINDOW_PITCH], [0, 1],
                   [resume + 200.0, resume + 201.0], tag_base=4)

    end = max(last_fall(max(builder.windows[lane])) for lane in lanes)
    builder.read_all(end + UPDATE_END[1] + MARGIN_NS + 8.0, lanes)
    builder.notes.append(f"rst_n low at {cut} ns for 16 core cycles")
    info = """rst_n in mid-traffic at its minimum length of 16 core cycles.
Lanes 0 to 5 and 7 run one shot before the reset. When rst_n falls, lanes 0 to 3 are in
the middle of a second shot, lanes 4 and 5 hold a queued command and lane 6 is at
the end of its coefficient update (76 ns after its last sample, which at 6 tones
is just after the update), and none of this is reported. Beats sent while rst_n is
low must wait for cmd_ready and move in its first cycle: two READ commands, which
return coefficients of 0, then LMS_CONTROL and thresholds on every lane. Two SHOT
commands per lane follow once the links are up again, because a SHOT that meets
a link still down after the reset would be rejected. The trace RAM keeps its contents through the reset, so
the shots after it run on the old references with coefficients that start from 0.
Every coefficient is read at the end."""
    return builder.run(info=info)


def case_meetings():
    builder = CaseBuilder("meetings", seed=79)
    link = builder.link
    rng = builder.rng
    lanes = range(LANES)
    setup_end = setup_all(builder, lanes, lms_control=[lms_word(12)] * LANES)
    shot_time = setup_end + MARGIN_NS
    first = first_window_after(shot_time + 16.0)

    def spacer(lane):
        # a header without items for an idle lane, which only takes a cycle of the link
        return cmd.config_header(lane, cmd.SPACE_REGISTER, 0x20, 0)

    def shot_beat(lane, tag):
        return cmd.shot_beat(lane, rng.randrange(2), rng.randrange(256), tag)

    # lanes 0 and 1: a shot with two commands queued behind it, and a LINK_RESET 8 ns before
    # (lane 0) or 4 ns after (lane 1) the falling edge of its last sample
    for lane, offset in ((0, -8.0), (1, LAST_SAMPLE_NS)):
        vector = first + lane
        lane_shots(builder, lane, [vector], [0], [shot_time + lane])
        queued = window_time(vector) + 200.0
        builder.shot(queued, lane, 1, rng.randrange(256), (lane << 4) | 5)
        builder.shot(queued + 1.0, lane, 0, rng.randrange(256), (lane << 4) | 6)
        link.add(last_fall(vector) + offset, [cmd.link_reset_beat(lane)])
        again = vector + SHOT_VECTORS + 12
        lane_shots(builder, lane, [again], [1], [last_fall(vector) + 200.0], tag_base=1)

    # lanes 2 to 7: commands queued, then a LINK_RESET with later beats of the same lane in
    # chosen cycles behind it
    meet = shot_time + 100.0
    plans = {
        2: (1, ["shot"], 1),
        3: (1, ["config"], 1),
        4: (2, ["shot"], 0),
        5: (2, ["shot"], 1),
        6: (0, ["read", "shot"], 2),
        7: (1, ["shot"], 0),
    }
    for lane, (queued, kinds, spacers) in plans.items():
        for index in range(queued):
            builder.shot(meet + index, lane, 0, rng.randrange(256), (lane << 4) | index)
        beats = [cmd.link_reset_beat(lane)]
        for kind in kinds:
            if kind == "shot":
                beats += [spacer(6 if lane != 6 else 2)] * spacers
                beats.append(shot_beat(lane, (lane << 4) | 9))
                # a few beats behind the reset, well inside its handshake
                builder.allowed_close.append((f"SHOT lane {lane} tag {(lane << 4) | 9:#04x}",
                                              f"link up lane {lane}"))
            elif kind == "config":
                beats += [spacer(6)] * spacers
                beats.append(cmd.config_header(lane, cmd.SPACE_REGISTER, 0x12, 0))
            else:
                beats.append(cmd.read_beat(lane, 9))
        link.add(meet + 200.0 + 60.0 * (lane - 2), beats)

    # lanes 2 and 3 again, each with the other word type held behind the flush
    again = meet + 800.0
    for lane, kind in ((2, "config"), (3, "shot")):
        builder.shot(again + lane, lane, 1, rng.randrange(256), (lane << 4) | 2)
        last = (cmd.config_header(lane, cmd.SPACE_COEFFICIENT, 0x2A, 0) if kind == "config"
                else shot_beat(lane, (lane << 4) | 10))
        link.add(again + 200.0 + 60.0 * lane, [cmd.link_reset_beat(lane), spacer(6), last])
        if kind == "shot":
            builder.allowed_close.append((f"SHOT lane {lane} tag {(lane << 4) | 10:#04x}",
                                          f"link up lane {lane}"))

    # the other lanes, each holding a discarded CONFIG and then a rejected SHOT behind a flush
    end = max(last_fall(max(builder.windows[lane])) for lane in (0, 1))
    late = end + UPDATE_END[1] + MARGIN_NS + 8.0
    others = (0, 1, 4, 5, 6, 7)
    for round_index, kind in enumerate(("config", "shot")):
        start = late + 800.0 * round_index
        for index, lane in enumerate(others):
            builder.shot(start + index, lane, 0, rng.randrange(256), (lane << 4) | (3 + round_index))
            last = (cmd.config_header(lane, cmd.SPACE_REGISTER, 0x10, 0) if kind == "config"
                    else shot_beat(lane, (lane << 4) | 11))
            link.add(start + 200.0 + 60.0 * index, [cmd.link_reset_beat(lane), spacer(2), last])
            if kind == "shot":
                builder.allowed_close.append((f"SHOT lane {lane} tag {(lane << 4) | 11:#04x}",
                                              f"link up lane {lane}"))

    # every lane: a shot cut short by a frame bit on tone 4 of its last vector, and an
    # unarmed window right behind it, seen in about the cycle of the DECISION
    cut_send = late + 1600.0
    cut_vector = vector_at_or_after(cut_send + 16.0 + MARGIN_NS + 40.0)
    # The order of the two words is left open and both entries are masked to their shared
    # bits. An even vector here puts the window in the DECISION's own cycle in simulation,
    # so the window word is held for a cycle, and an odd one puts it a cycle earlier.
    cut_vector += cut_vector % 2
    for lane in lanes:
        states = rng.randrange(256)
        builder.shot(cut_send + lane, lane, 0, states, (lane << 4) | 12)
        builder.add_window(lane, cut_vector, states, misframe=(SHOT_VECTORS - 1, 4))
        builder.add_window(lane, cut_vector + SHOT_VECTORS, 0)

    builder.read_all(last_fall(cut_vector) + UPDATE_END[1] + MARGIN_NS + 8.0, lanes)
    info = """Words of one lane that meet in the result queue, and a LINK_RESET on each side of
a shot's last sample.
Lanes 0 and 1 run a shot with two commands queued behind it. Lane 0 gets a
LINK_RESET 8 ns before the falling edge of the shot's last sample, which abandons
the shot: ABANDONED, then the older COMMAND_FLUSHED, and the younger flush, the
third word in three cycles, finds the queue full. Lane 1 gets its LINK_RESET
4 ns after that edge, when the lane has taken the last sample: the shot ends with
DECISION, the flushes follow it, and again the younger one is lost. Each lane
then runs another shot, whose DECISION carries the lost count of 1.
Lanes 2 to 7 hold queued commands and get a LINK_RESET followed by beats of
their own in chosen cycles (a header without items for an idle lane fills a
cycle). Lane 2's rejected SHOT and lane 3's discarded CONFIG come in the cycle of
the first COMMAND_FLUSHED, so the decoder's source holds its word for a cycle and
it enters behind the flush. Later each lane holds the other type: a discarded
CONFIG on lane 2 and a rejected SHOT on lane 3. Lane 4's SHOT right behind the
LINK_RESET is rejected ahead of the flushes, and the second flush is lost. Lane
5's rejected SHOT meets the first flush, is passed over again by the second and
is lost. Lane 6's READ (the link is down, the lane idle) gives READ_I in the
cycle of a rejected SHOT, which waits behind READ_I and READ_Q and is lost. Lane
7's SHOT right behind the LINK_RESET is rejected, then its one queued command is
flushed. Once lanes 0 and 1 are idle, lanes 0, 1 and 4 to 7 each hold a
discarded CONFIG and later a rejected SHOT behind a flush in the same way, so
every lane's decoder source holds both types, each after a cycle in which it
took no word. The first of these flushes on lanes 4 to 6 carries the lost count
of 1. Last, every lane runs a calibration shot that a rising-edge frame bit on
tone 4 of its last vector cuts short, and a window starts in the next vector with
no command queued. Its WINDOW_UNARMED and the shot's DECISION (framing error set)
come within a few cycles of each other, so the Interface leaves their order free.
Both enter the empty queue in either order, and both entries check only the
bits that the two words share, which still tells them from WINDOW_DROPPED. In
simulation the window is seen in the DECISION's own cycle, so the window source
holds its word for one cycle. Every coefficient is read at the end.
The stimulus of top record 22-held-flush, a window seen in the cycle of the
DECISION while a flush follows, is not here: which of its words is lost depends
on converter-side cycles, and the Interface leaves it free."""
    return builder.run(info=info)


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "gap": case_gap,
    "config": case_config,
    "clipped": case_clipped,
    "backpressure": case_backpressure,
    "link_reset": case_link_reset,
    "clocks": case_clocks,
    "resets": case_resets,
    "meetings": case_meetings,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        start = time.time()
        _, summary = CASES[name]()
        print(f"{name}: {time.time() - start:.1f} s")
        for line in summary:
            print(f"  {line}")


if __name__ == "__main__":
    main()
