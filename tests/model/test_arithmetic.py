"""Number formats of the reference model against values worked out by hand."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import arithmetic  # noqa: E402
from model.arithmetic import WidthError  # noqa: E402


def reference_delta(total, step):
    # exact rounding of total / 2^step, halves towards plus infinity, then sat16
    if step == 0:
        value = total
    else:
        value = (2 * total + (1 << step)) // (1 << (step + 1))
    return max(-32767, min(32767, value))


class Saturation(unittest.TestCase):

    def test_sat16_is_symmetric(self):
        self.assertEqual(arithmetic.sat16(32767), 32767)
        self.assertEqual(arithmetic.sat16(32768), 32767)
        self.assertEqual(arithmetic.sat16(-32767), -32767)
        self.assertEqual(arithmetic.sat16(-32768), -32767)
        self.assertEqual(arithmetic.sat16(-40000), -32767)
        self.assertEqual(arithmetic.sat16(0), 0)

    def test_output_rounds_then_saturates(self):
        # P = 2^14 rounds up to one step, P = 2^14 - 1 does not
        self.assertEqual(arithmetic.output_part(100, 1 << 14), 99)
        self.assertEqual(arithmetic.output_part(100, (1 << 14) - 1), 100)
        self.assertEqual(arithmetic.output_part(100, -(1 << 14)), 100)
        self.assertEqual(arithmetic.output_part(100, -(1 << 14) - 1), 101)
        self.assertEqual(arithmetic.output_part(-2048, 8 * 134184960), -32767)
        self.assertEqual(arithmetic.output_part(2047, -8 * 134184960), 32767)

    def test_error_saturates_at_full_scale_reference(self):
        self.assertEqual(arithmetic.error((-2048, -2048), (32767, 32767)), (-32767, -32767))
        self.assertEqual(arithmetic.error((2047, 2047), (-32767, -32767)), (32767, 32767))
        self.assertEqual(arithmetic.error((5, -7), (2, 3)), (3, -10))


class Products(unittest.TestCase):

    def test_complex_product(self):
        self.assertEqual(arithmetic.product((3, 5), (7, -2)), (3 * 7 + 10, 3 * -2 + 35))

    def test_largest_product_fits_29_bits(self):
        self.assertEqual(arithmetic.product((-32768, -32768), (-2048, 2047)),
                         (134184960, 32768))
        self.assertEqual(arithmetic.product((-32768, 32767), (-2048, 2047)), (34815, -134182912))
        with self.assertRaises(WidthError):
            arithmetic.check_width(2 ** 28, 29, "product")

    def test_gradient_term(self):
        self.assertEqual(arithmetic.gradient_term((3, 4), (5, -6)), (15 - 24, 20 + 18))


class Rounding(unittest.TestCase):

    def test_step_zero_has_no_rounding(self):
        self.assertEqual(arithmetic.delta_part(12345, 0), 12345)
        self.assertEqual(arithmetic.delta_part(-12345, 0), -12345)
        self.assertEqual(arithmetic.delta_part(40000, 0), 32767)
        self.assertEqual(arithmetic.delta_part(-40000, 0), -32767)

    def test_step_one_rounds_halves_up(self):
        self.assertEqual(arithmetic.delta_part(3, 1), 2)
        self.assertEqual(arithmetic.delta_part(-3, 1), -1)
        self.assertEqual(arithmetic.delta_part(-1, 1), 0)
        self.assertEqual(arithmetic.delta_part(1, 1), 1)

    def test_every_step_against_exact_division(self):
        samples = [0, 1, -1, 2, -2, 3, -3, 12345, -12345, 2 ** 20 + 1, -(2 ** 20) - 1,
                   2 ** 31 - 1, -(2 ** 31), 2 ** 30, -(2 ** 30) + 7]
        for step in range(1, 32):
            for total in samples + [1 << (step - 1), -(1 << (step - 1)),
                                    (1 << (step - 1)) - 1, -(1 << (step - 1)) - 1]:
                if not -(2 ** 31) <= total < 2 ** 31:
                    continue
                with self.subTest(step=step, total=total):
                    self.assertEqual(arithmetic.delta_part(total, step),
                                     reference_delta(total, step))

    def test_rounding_carries_past_31_bits(self):
        # 2^31 - 1 + 2^16 needs the 33rd bit before the shift
        self.assertEqual(arithmetic.delta_part(2 ** 31 - 1, 17), 16384)
        self.assertEqual(arithmetic.delta_part(2 ** 31 - 1, 31), 1)
        self.assertEqual(arithmetic.delta_part(-(2 ** 31), 31), -1)

    def test_sum_wider_than_32_bits_is_refused(self):
        with self.assertRaises(WidthError):
            arithmetic.delta_part(2 ** 31, 4)


class Clamp(unittest.TestCase):

    def test_coefficient_clamps_at_both_ends(self):
        self.assertEqual(arithmetic.updated_coefficient((32000, -32000), (32767, -32767)),
                         (32767, -32768))
        self.assertEqual(arithmetic.updated_coefficient((-32768, 32767), (-1, 1)),
                         (-32768, 32767))
        self.assertEqual(arithmetic.updated_coefficient((100, -100), (-50, 50)), (50, -50))


class Integral(unittest.TestCase):

    def test_integrator_term(self):
        self.assertEqual(arithmetic.integrator_term((3, -4), (5, 6)), 15 - 24)

    def test_worst_integral_fits_40_bits(self):
        term = arithmetic.integrator_term((32767, 32767), arithmetic.kernel((-32767, -32767),
                                                                            (32767, 32767)))
        self.assertEqual(term, 2 * 32767 * 65534)
        arithmetic.check_width(64 * term, 40, "integral")
        arithmetic.check_width(-64 * term, 40, "integral")

    def test_decision_compares_the_shifted_integral(self):
        self.assertEqual(arithmetic.decide(256 * 10 + 255, 10), 0)
        self.assertEqual(arithmetic.decide(256 * 11, 10), 1)
        self.assertEqual(arithmetic.decide(-1, -1), 0)
        self.assertEqual(arithmetic.decide(-1, -2), 1)
        self.assertEqual(arithmetic.decide(-257, -2), 0)


class GradientSums(unittest.TestCase):

    def test_clipped_sums_fit_32_bits(self):
        for sample in (-2048, 2047):
            for reference in (32767, -32767):
                error = arithmetic.error((sample, sample), (reference, reference))
                g_i, g_q = arithmetic.gradient_term(error, (sample, sample))
                total = 16 * g_i
                with self.subTest(sample=sample, reference=reference):
                    arithmetic.check_width(total, 32, "gradient sum")
                    self.assertEqual(g_q, 0)
        self.assertEqual(16 * arithmetic.gradient_term((-32767, -32767), (-2048, -2048))[0],
                         2147418112)

    def test_largest_term_magnitude(self):
        worst = 0
        for e_i in (-32767, 32767):
            for e_q in (-32767, 32767):
                for x_i in (-2048, 2047):
                    for x_q in (-2048, 2047):
                        g_i, g_q = arithmetic.gradient_term((e_i, e_q), (x_i, x_q))
                        worst = max(worst, abs(g_i), abs(g_q))
        self.assertEqual(worst, 2 * 32767 * 2048)
        self.assertLess(16 * worst, 2 ** 31)

    def test_full_shot_of_clipped_samples(self):
        tones = arithmetic.TONES
        zero = [[(0, 0)] * tones for _ in range(tones)]
        vectors = [[(-2048, -2048)] * tones for _ in range(arithmetic.SHOT_VECTORS)]
        references = [[((-32767, -32767), (32767, 32767))] * tones
                      for _ in range(arithmetic.SHOT_VECTORS)]
        result = arithmetic.run_shot(zero, vectors, references, [0] * tones)
        self.assertEqual(result.gradient_sums[1][0][0], (2147418112, 0))
        self.assertEqual(result.gradient_sums[0][0][0], (-16 * 2 * 30719 * 2048, 0))
        new, deltas = arithmetic.lms_update(zero, result.gradient_sums, [1] * tones, 17)
        self.assertEqual(deltas[0][0], (16384, 0))
        self.assertEqual(new[0][0], (16384, 0))


if __name__ == "__main__":
    unittest.main()
