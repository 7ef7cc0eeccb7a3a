"""Command link, result words and the per-lane window and queue rules.

The lane is modelled at the level of windows and commands. A window is seen
at its first vector, a shot ends after its 64th, and the coefficient update
runs from the shot end until the update's last write. Timing inside a vector
is not modelled, so the runner keeps every event that matters a vector slot
clear of the next.
"""

from collections import deque

from . import arithmetic
from .arithmetic import TONES, SHOT_VECTORS
from .package import VALUES, PackageError

LANES = 8
MIN_GAP = 4 if TONES == 8 else 3
if VALUES["MIN_GAP"] != MIN_GAP:
    raise PackageError(f"RTL package MIN_GAP = {VALUES['MIN_GAP']}, expected {MIN_GAP} "
                       f"at {TONES} tones")
QUEUE_DEPTH = 2
RESULT_QUEUE_DEPTH = 2

# opcodes, cmd_data[63:60]
OP_SHOT = 0x1
OP_CONFIG = 0x2
OP_LINK_RESET = 0x3
OP_READ = 0x4

SPACE_REGISTER = 0
SPACE_COEFFICIENT = 1
SPACE_TRACE = 2
SPACE_NONE = 3

REG_THRESHOLD = 0x00
REG_LMS_CONTROL = 0x10

# result kinds, res_data[31:28]
DECISION = 0x1
ABANDONED = 0x2
WINDOW_DROPPED = 0x3
WINDOW_UNARMED = 0x4
COMMAND_REJECTED = 0x5
COMMAND_FLUSHED = 0x6
CONFIG_DISCARDED = 0x7
READ_I = 0x8
READ_Q = 0x9
BAD_COMMAND = 0xF

KIND_NAMES = {
    DECISION: "DECISION", ABANDONED: "ABANDONED",
    WINDOW_DROPPED: "WINDOW_DROPPED", WINDOW_UNARMED: "WINDOW_UNARMED",
    COMMAND_REJECTED: "COMMAND_REJECTED", COMMAND_FLUSHED: "COMMAND_FLUSHED",
    CONFIG_DISCARDED: "CONFIG_DISCARDED", READ_I: "READ_I", READ_Q: "READ_Q",
    BAD_COMMAND: "BAD_COMMAND",
}

# Queue entry order of words that one lane produces in the same cycle
SOURCE_RANK = {
    DECISION: 0, ABANDONED: 0,
    WINDOW_DROPPED: 1, WINDOW_UNARMED: 1,
    COMMAND_FLUSHED: 2,
    READ_I: 3, READ_Q: 3,
    COMMAND_REJECTED: 4, CONFIG_DISCARDED: 4,
    BAD_COMMAND: 4,
}

CAUSE_TOO_SOON = 0
CAUSE_UPDATE_RUNNING = 1
CAUSE_QUEUE_FULL = 0
CAUSE_LINK_DOWN = 1
CAUSE_LINK_RESET = 0
CAUSE_CLOCK_LOST = 1


# Command beats

def shot_beat(lane, mode, labels, tag):
    return (OP_SHOT << 60) | (lane << 57) | (mode << 56) | (labels << 48) | (tag << 40)


def config_header(lane, space, address, count):
    return (OP_CONFIG << 60) | (lane << 57) | (space << 52) | (address << 40) | count


def link_reset_beat(lane):
    return (OP_LINK_RESET << 60) | (lane << 57)


def read_beat(lane, address, space=SPACE_COEFFICIENT):
    return (OP_READ << 60) | (lane << 57) | (space << 52) | (address << 40)


def coefficient_item(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def tone_references(reference_0, reference_1):
    """64-bit tone layout of a trace word: state 0 I, Q, then state 1 I, Q."""
    fields = (reference_0[0], reference_0[1], reference_1[0], reference_1[1])
    value = 0
    for position, field in enumerate(fields):
        value |= (field & 0xFFFF) << (16 * position)
    return value


def trace_word(references_of_sample, w):
    """references_of_sample[i][h] for one s; returns the 128-bit word w."""
    word = 0
    for half in range(2):
        tone = 2 * w + half
        if tone < len(references_of_sample):
            pair = references_of_sample[tone]
            word |= tone_references(pair[0], pair[1]) << (64 * half)
    return word


def trace_items(word):
    return [word & ((1 << 64) - 1), word >> 64]


def config_packet(lane, space, address, items):
    """Header and data beats; items are already split into beats for space 2."""
    if space == SPACE_TRACE:
        count = len(items) // 2
    else:
        count = len(items)
    return [config_header(lane, space, address, count)] + list(items)


def items_per_entry(space):
    return 2 if space == SPACE_TRACE else 1


def address_span(space):
    return 64 if space == SPACE_COEFFICIENT else 256


class Command:
    def __init__(self, first_beat, beats):
        header = beats[0]
        self.first_beat = first_beat
        self.beats = beats
        self.opcode = (header >> 60) & 0xF
        self.lane = (header >> 57) & 0x7
        self.mode = (header >> 56) & 0x1
        self.labels = (header >> 48) & 0xFF
        self.tag = (header >> 40) & 0xFF
        self.space = (header >> 52) & 0x3
        self.address = (header >> 40) & 0xFF
        self.count = header & 0x1FF

    def describe(self):
        names = {OP_SHOT: "SHOT", OP_CONFIG: "CONFIG", OP_LINK_RESET: "LINK_RESET",
                 OP_READ: "READ"}
        if self.opcode == OP_SHOT:
            return f"SHOT lane {self.lane} tag {self.tag:#04x}"
        return f"{names.get(self.opcode, 'BAD')} lane {self.lane}"


def parse_beats(beats):
    """Splits the beat stream into commands, as the decoder does."""
    commands = []
    index = 0
    while index < len(beats):
        opcode = (beats[index] >> 60) & 0xF
        length = 1
        if opcode == OP_CONFIG:
            space = (beats[index] >> 52) & 0x3
            length += (beats[index] & 0x1FF) * items_per_entry(space)
        if index + length > len(beats):
            raise ValueError(f"packet at beat {index} runs past the end of the link")
        commands.append(Command(index, beats[index:index + length]))
        index += length
    return commands


# Result words

def result_word(kind, lane, payload=0, lost=0):
    return (kind << 28) | (lane << 25) | (min(lost, 7) << 22) | (payload & 0x3FFFFF)


def decision_word(lane, tag, bits, mode, framing_error=0):
    return result_word(DECISION, lane,
                       (tag << 14) | (bits << 6) | (mode << 5) | (framing_error << 4))


def tagged_word(kind, lane, tag, cause=0):
    return result_word(kind, lane, (tag << 14) | cause)


def discarded_word(lane, space, address, is_read):
    return result_word(CONFIG_DISCARDED, lane, (space << 20) | (address << 12) | is_read)


def read_words(lane, address, value):
    address &= 0x3F
    return [result_word(READ_I, lane, (address << 16) | (value[0] & 0xFFFF)),
            result_word(READ_Q, lane, (address << 16) | (value[1] & 0xFFFF))]


def bad_command_word(beat):
    opcode = (beat >> 60) & 0xF
    lane = (beat >> 57) & 0x7
    return result_word(BAD_COMMAND, lane, opcode << 18)


def describe_word(word):
    kind = word >> 28
    lane = (word >> 25) & 7
    payload = word & 0x3FFFFF
    name = KIND_NAMES.get(kind, f"kind {kind:x}")
    if kind == DECISION:
        return (f"{name} lane {lane} tag {payload >> 14} bits {(payload >> 6) & 0xFF:02x} "
                f"mode {(payload >> 5) & 1} framing {(payload >> 4) & 1}")
    if kind in (ABANDONED, WINDOW_DROPPED, COMMAND_REJECTED, COMMAND_FLUSHED):
        return f"{name} lane {lane} tag {payload >> 14} cause {payload & 1}"
    if kind == CONFIG_DISCARDED:
        return (f"{name} lane {lane} space {payload >> 20} address {(payload >> 12) & 0xFF:02x} "
                f"read {payload & 1}")
    if kind in (READ_I, READ_Q):
        return f"{name} lane {lane} address {payload >> 16:02x} value {payload & 0xFFFF:04x}"
    if kind == BAD_COMMAND:
        return f"{name} lane {lane} opcode {payload >> 18:x}"
    return f"{name} lane {lane}"


# Lane state and rules

class ShotCommand:
    def __init__(self, mode, labels, tag):
        self.mode = mode
        self.labels = labels
        self.tag = tag


class RunningShot:
    def __init__(self, command, first_vector, result, framing_error=False, realigned=None):
        self.command = command
        self.first_vector = first_vector
        self.result = result
        self.framing_error = framing_error
        self.realigned = realigned


class ShotRecord:
    """What the model saw of one accepted shot, for case tuning and reports."""

    def __init__(self, lane, command, first_vector, result, coefficients_before):
        self.lane = lane
        self.command = command
        self.first_vector = first_vector
        self.result = result
        self.coefficients_before = coefficients_before
        self.deltas = None
        self.depends_on_thresholds = False
        self.abandoned = False
        self.framing_error = False


class LaneState:
    """Storage, shot queue and window rules of one lane with its spine slice."""

    def __init__(self, lane, tones=TONES):
        self.lane = lane
        self.tones = tones
        self.coefficients = [[(0, 0)] * self.tones for _ in range(self.tones)]
        self.thresholds = [0] * self.tones
        self.lms_control = 0
        self.trace = [0] * 256
        self.queue = deque()
        self.running = None
        self.update_running = False
        # a LINK_RESET has emptied the queue, but the lane counts the commands as queued
        # until their COMMAND_FLUSHED words are out, which the runner tracks by cycle
        self.flushing = False
        self.link_up = False
        self.previous_window_end = None
        self.tracking_updates = 0
        self.shots = []

    def reset(self):
        """rst_n: everything but the trace RAM, and nothing is reported."""
        if self.running is not None:
            self.shots[-1].abandoned = True
        self.coefficients = [[(0, 0)] * self.tones for _ in range(self.tones)]
        self.thresholds = [0] * self.tones
        self.lms_control = 0
        self.queue.clear()
        self.running = None
        self.update_running = False
        self.link_up = False
        self.previous_window_end = None

    # configuration

    def busy(self):
        return (self.running is not None or bool(self.queue) or self.update_running
                or self.flushing)

    def write_register(self, address, value):
        if address < self.tones:
            self.thresholds[address] = arithmetic.to_signed(value, 32)
        elif address == REG_LMS_CONTROL:
            self.lms_control = value & 0x11F

    def apply_config(self, command):
        space = command.space
        data = command.beats[1:]
        span = address_span(space)
        for item in range(command.count):
            address = (command.address + item) % span
            if space == SPACE_REGISTER:
                self.write_register(address, data[item] & 0xFFFFFFFF)
            elif space == SPACE_COEFFICIENT:
                beat = data[item]
                value = (arithmetic.to_signed(beat >> 16, 16), arithmetic.to_signed(beat, 16))
                row, column = address >> 3, address & 7
                if row < self.tones and column < self.tones:
                    self.coefficients[row][column] = value
            elif space == SPACE_TRACE:
                low = data[2 * item] & ((1 << 64) - 1)
                high = data[2 * item + 1] & ((1 << 64) - 1)
                self.trace[address] = (high << 64) | low

    def config(self, command):
        if self.busy() or command.space == SPACE_NONE:
            return [discarded_word(self.lane, command.space, command.address, 0)]
        self.apply_config(command)
        return []

    def read(self, command):
        if self.busy() or command.space != SPACE_COEFFICIENT:
            return [discarded_word(self.lane, command.space, command.address, 1)]
        address = command.address & 0x3F
        return read_words(self.lane, address, self.coefficient(address))

    def coefficient(self, address):
        """C[i][j] at address {i, j}, and 0 for a tone that does not exist."""
        row, column = address >> 3, address & 7
        if row < self.tones and column < self.tones:
            return self.coefficients[row][column]
        return (0, 0)

    # shot commands

    def shot_command(self, command):
        if not self.link_up:
            return [tagged_word(COMMAND_REJECTED, self.lane, command.tag, CAUSE_LINK_DOWN)]
        if len(self.queue) >= QUEUE_DEPTH:
            return [tagged_word(COMMAND_REJECTED, self.lane, command.tag, CAUSE_QUEUE_FULL)]
        self.queue.append(ShotCommand(command.mode, command.labels, command.tag))
        return []

    def link_reset(self, cause=CAUSE_LINK_RESET):
        words = []
        if self.running is not None:
            words.append(tagged_word(ABANDONED, self.lane, self.running.command.tag, cause))
            self.shots[-1].abandoned = True
            self.running = None
        while self.queue:
            words.append(tagged_word(COMMAND_FLUSHED, self.lane, self.queue.popleft().tag))
        self.link_up = False
        self.previous_window_end = None
        return words

    def flush_after_shot(self):
        """LINK_RESET after the lane has taken the running shot's last sample: the shot still
        ends with its DECISION, and the queued commands are flushed behind it."""
        words = [tagged_word(COMMAND_FLUSHED, self.lane, command.tag) for command in self.queue]
        self.queue.clear()
        self.link_up = False
        self.previous_window_end = None
        return words

    def link_restored(self):
        self.link_up = True

    # windows

    def references(self):
        """references[s][i][h] from the trace RAM."""
        table = []
        for s in range(SHOT_VECTORS):
            row = []
            for i in range(self.tones):
                word = self.trace[(s << 2) | (i >> 1)]
                tone_bits = (word >> (64 * (i & 1))) & ((1 << 64) - 1)
                fields = [arithmetic.to_signed(tone_bits >> (16 * k), 16) for k in range(4)]
                row.append(((fields[0], fields[1]), (fields[2], fields[3])))
            table.append(row)
        return table

    def window(self, first_vector, vectors, framing_error=False, realigned=None, gap=None):
        """A window starts at first_vector. Returns (words, shot started).

        A shot with a framing error ends a vector early, because the lane either
        realigns one vector into two or cuts the last one short. Its decisions
        are not modelled. vectors are then the shot as the lane counts it, and
        realigned holds the indexes of the vectors that the realignment made.
        gap is the number of vectors that the lane counted since the previous
        accepted window, where stray frame bits make it differ from the stream's."""
        if not self.queue:
            return [result_word(WINDOW_UNARMED, self.lane)], False
        if gap is None and self.previous_window_end is not None:
            gap = first_vector - self.previous_window_end - 1
        too_soon = self.previous_window_end is not None and gap < MIN_GAP
        if too_soon or self.update_running:
            command = self.queue.popleft()
            cause = CAUSE_TOO_SOON if too_soon else CAUSE_UPDATE_RUNNING
            return [tagged_word(WINDOW_DROPPED, self.lane, command.tag, cause)], False

        if self.running is not None:
            raise RuntimeError("a window was taken while the previous shot still runs")
        command = self.queue.popleft()
        matrix = [row[:] for row in self.coefficients]
        result = arithmetic.run_shot(matrix, vectors, self.references(),
                                     self.thresholds, self.tones)
        self.running = RunningShot(command, first_vector, result, framing_error, realigned)
        record = ShotRecord(self.lane, command, first_vector, result, matrix)
        record.depends_on_thresholds = self.tracking_updates > 0
        record.framing_error = framing_error
        self.shots.append(record)
        # a split and a cut end the shot two vectors early
        shortened = len(realigned) - 1 if realigned and len(realigned) > 2 else int(framing_error)
        self.previous_window_end = first_vector + SHOT_VECTORS - 1 - shortened
        return [], True

    def shot_end(self):
        """Returns (words, update started)."""
        shot = self.running
        self.running = None
        bits = shot.result.decision_bits()
        words = [decision_word(self.lane, shot.command.tag, bits, shot.command.mode,
                               int(shot.framing_error))]
        if not (self.lms_control >> 8) & 1:
            return words, False
        if shot.framing_error and not self.update_modelled(shot):
            raise ValueError(f"lane {self.lane}: the update after this shot with a framing error "
                             "is not modelled, so LMS_CONTROL must disable it")
        step = self.lms_control & 0x1F
        chosen = arithmetic.hypotheses(shot.command.mode, shot.command.labels,
                                       shot.result.decisions, self.tones)
        matrix = [row[:] for row in self.coefficients]
        new_matrix, deltas = arithmetic.lms_update(matrix, shot.result.gradient_sums,
                                                   chosen, step, self.tones)
        for i in range(self.tones):
            for j in range(self.tones):
                self.coefficients[i][j] = new_matrix[i][j]
        self.shots[-1].deltas = deltas
        if shot.command.mode == 1:
            self.tracking_updates += 1
        self.update_running = True
        return words, True

    @staticmethod
    def update_modelled(shot):
        """A calibration shot whose gradient vectors all escaped the realignment.

        Its sums come from whole vectors and its hypotheses from the labels, so
        only its decisions are left open."""
        if shot.command.mode != 0 or shot.realigned is None:
            return False
        return all(s % arithmetic.GRADIENT_STRIDE for s in shot.realigned)

    def update_end(self):
        self.update_running = False
