"""Bit-exact lane and spine arithmetic of the crosstalk canceller.

Complex values are (I, Q) tuples of Python integers. Every step follows the
Number formats table of the specification, and each intermediate result is
checked against its stated width so that a format the hardware cannot hold
shows up here first.
"""

from .package import VALUES, PackageError

TONES = VALUES["TONES"]
SHOT_VECTORS = VALUES["SHOT_VECTORS"]
TRACE_WORDS = VALUES["TRACE_WORDS"]
GRADIENT_STRIDE = 4
STATES = 2

SAT16_LIMIT = 32767
COEFFICIENT_MIN = -32768
COEFFICIENT_MAX = 32767


if not 6 <= TONES <= 8 or SHOT_VECTORS != 64 or TRACE_WORDS != (TONES + 1) // 2:
    raise PackageError(f"RTL package gives TONES = {TONES}, SHOT_VECTORS = {SHOT_VECTORS}, "
                       f"TRACE_WORDS = {TRACE_WORDS}, which the model does not cover")


class WidthError(ArithmeticError):
    pass


def check_width(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise WidthError(f"{name} = {value} does not fit {bits} bits")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-SAT16_LIMIT, min(SAT16_LIMIT, value))


def clamp_coefficient(value):
    return max(COEFFICIENT_MIN, min(COEFFICIENT_MAX, value))


# Crosstalk subtraction

def product(coefficient, sample):
    c_i, c_q = coefficient
    x_i, x_q = sample
    p_i = c_i * x_i - c_q * x_q
    p_q = c_i * x_q + c_q * x_i
    return check_width(p_i, 29, "pI"), check_width(p_q, 29, "pQ")


def partial_sum(coefficient_row, samples, tones=TONES):
    sum_i = 0
    sum_q = 0
    for j in range(tones):
        p_i, p_q = product(coefficient_row[j], samples[j])
        sum_i += p_i
        sum_q += p_q
    return check_width(sum_i, 32, "PI"), check_width(sum_q, 32, "PQ")


def output_part(sample_part, partial):
    return sat16(sample_part - ((partial + (1 << 14)) >> 15))


def crosstalk_output(coefficients, samples, tones=TONES):
    outputs = []
    for i in range(tones):
        partial_i, partial_q = partial_sum(coefficients[i], samples, tones)
        outputs.append((output_part(samples[i][0], partial_i),
                        output_part(samples[i][1], partial_q)))
    return outputs


# Integration and decision

def kernel(reference_0, reference_1):
    k_i = reference_1[0] - reference_0[0]
    k_q = reference_1[1] - reference_0[1]
    return check_width(k_i, 17, "kI"), check_width(k_q, 17, "kQ")


def integrator_term(output, kernel_value):
    term = output[0] * kernel_value[0] + output[1] * kernel_value[1]
    return check_width(term, 34, "integrator term")


def decide(integral, threshold):
    check_width(integral, 40, "integral")
    return 1 if (integral >> 8) > threshold else 0


# Errors and gradient terms

def error(output, reference):
    return sat16(output[0] - reference[0]), sat16(output[1] - reference[1])


def gradient_term(error_value, sample):
    e_i, e_q = error_value
    x_i, x_q = sample
    g_i = e_i * x_i + e_q * x_q
    g_q = e_q * x_i - e_i * x_q
    return check_width(g_i, 29, "gI"), check_width(g_q, 29, "gQ")


# LMS delta and coefficient update

def delta_part(gradient_sum, step):
    check_width(gradient_sum, 32, "gradient sum")
    rounding = (1 << (step - 1)) if step > 0 else 0
    widened = check_width(gradient_sum + rounding, 33, "rounded sum")
    return sat16(widened >> step)


def delta(gradient_sum, step):
    return delta_part(gradient_sum[0], step), delta_part(gradient_sum[1], step)


def updated_coefficient(coefficient, delta_value):
    return (clamp_coefficient(coefficient[0] + delta_value[0]),
            clamp_coefficient(coefficient[1] + delta_value[1]))


class ShotResult:
    def __init__(self, tones):
        self.integrals = [0] * tones
        self.decisions = [0] * tones
        # gradient_sums[h][i][j] = (I, Q)
        self.gradient_sums = [[[(0, 0)] * tones for _ in range(tones)]
                              for _ in range(STATES)]

    def decision_bits(self):
        return sum(bit << i for i, bit in enumerate(self.decisions))


def run_shot(coefficients, vectors, references, thresholds, tones=TONES):
    """One shot window.

    vectors[s][j] is sample (I, Q) of tone j in vector s, references[s][i][h]
    the reference of tone i in state h, thresholds[i] the signed threshold.
    Coefficients are not changed during a shot.
    """
    result = ShotResult(tones)
    integrals = [0] * tones
    sums = [[[[0, 0] for _ in range(tones)] for _ in range(tones)]
            for _ in range(STATES)]

    for s in range(SHOT_VECTORS):
        samples = vectors[s]
        outputs = crosstalk_output(coefficients, samples, tones)

        for i in range(tones):
            kernel_value = kernel(references[s][i][0], references[s][i][1])
            integrals[i] += integrator_term(outputs[i], kernel_value)

        if s % GRADIENT_STRIDE:
            continue
        for h in range(STATES):
            for i in range(tones):
                error_value = error(outputs[i], references[s][i][h])
                for j in range(tones):
                    g_i, g_q = gradient_term(error_value, samples[j])
                    sums[h][i][j][0] += g_i
                    sums[h][i][j][1] += g_q

    for i in range(tones):
        result.integrals[i] = check_width(integrals[i], 40, "integral")
        result.decisions[i] = decide(integrals[i], thresholds[i])
    for h in range(STATES):
        for i in range(tones):
            for j in range(tones):
                sum_i, sum_q = sums[h][i][j]
                result.gradient_sums[h][i][j] = (
                    check_width(sum_i, 32, "GI"), check_width(sum_q, 32, "GQ"))
    return result


def hypotheses(mode, labels, decisions, tones=TONES):
    """Per tone state used by the update: labels in calibration, decisions in tracking."""
    if mode == 0:
        return [(labels >> i) & 1 for i in range(tones)]
    return list(decisions[:tones])


def lms_update(coefficients, gradient_sums, chosen, step, tones=TONES):
    """Returns the new coefficient matrix and the deltas that were added."""
    new_coefficients = [list(row) for row in coefficients]
    deltas = [[(0, 0)] * tones for _ in range(tones)]
    for i in range(tones):
        for j in range(tones):
            delta_value = delta(gradient_sums[chosen[i]][i][j], step)
            deltas[i][j] = delta_value
            new_coefficients[i][j] = updated_coefficient(coefficients[i][j], delta_value)
    return new_coefficients, deltas
