#!/usr/bin/env python3
# ==============================================================================
# test_model.py
# Self-checks of the reference model
# ==============================================================================

import math
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ventoux_model as vm
from ventoux_model import Config, INVALID, MOVING, STATIC


def phase_error(phase, i, q):
    ideal = (math.atan2(q, i) / (2 * math.pi)) % 1.0 * 65536
    return abs((phase - ideal + 32768) % 65536 - 32768)


class Arithmetic(unittest.TestCase):
    def test_rounding_ties_away_from_zero(self):
        self.assertEqual(vm.round_divide(1, 2), 1)
        self.assertEqual(vm.round_divide(-1, 2), -1)
        self.assertEqual(vm.round_divide(3, 2), 2)
        self.assertEqual(vm.round_divide(-3, 2), -2)
        self.assertEqual(vm.round_divide(5, 4), 1)
        self.assertEqual(vm.round_divide(-7, 4), -2)

    def test_solver_half_mean_ties(self):
        self.assertEqual(vm.weighted_half_mean(1, 1, 1, 1), 1)
        self.assertEqual(vm.weighted_half_mean(1, -1, 1, -1), -1)
        self.assertEqual(vm.weighted_half_mean(1, 1, 1, 0), 0)
        self.assertEqual(vm.weighted_half_mean(0, 5, 0, 7), 0)

    def test_full_scale_taps_fit_twelve_bits(self):
        solved = vm.solve([4000, 1500, 100, 2600, 100, 2600, 4000, 1500], [64] * 16, 0)
        self.assertEqual((solved.i, solved.q, solved.cls), (1950, -550, STATIC))
        solved = vm.solve([0, 0, 4094, 4094, 4094, 4094, 0, 0], [64] * 16, 0)
        self.assertEqual((solved.i, solved.q, solved.conf), (-2047, -2047, 255))

    def test_classes(self):
        thresholds = [64] * 16
        self.assertEqual(vm.solve([1000] * 8, thresholds, 0).cls, STATIC)
        self.assertEqual(vm.solve([4095] + [1000] * 7, thresholds, 0).cls, INVALID)
        moving_first = [1200, 1200, 800, 800, 2200, 2200, 1800, 1800]
        self.assertEqual(vm.classify(vm.consistency(moving_first, thresholds)), (MOVING, 0b0011))
        first_only = [2000, 2100, 2000, 1900, 3000, 100, 200, 100]
        self.assertEqual(vm.classify(vm.consistency(first_only, thresholds)), (MOVING, 0b0011))
        neither = [4000, 0, 0, 100, 3000, 100, 200, 100]
        self.assertEqual(vm.classify(vm.consistency(neither, thresholds)), (INVALID, 0))
        first_broken = [3000, 100, 200, 100, 2000, 2100, 2000, 1900]
        self.assertEqual(vm.classify(vm.consistency(first_broken, thresholds)), (MOVING, 0b1100))

    def test_threshold_is_inclusive(self):
        thresholds = [10] * 16
        taps = [500, 505, 500, 505, 500, 500, 500, 500]
        check = vm.consistency(taps, thresholds)
        self.assertEqual((check.error_a, check.ok_a), (10, True))
        taps[1] = 506
        self.assertFalse(vm.consistency(taps, thresholds).ok_a)

    def test_fill_weights_and_zero_sum(self):
        half = 2
        empty = [[(0, 0, 0)] * 9 for _ in range(5)]
        empty[2][4] = (7, -3, 0)
        self.assertEqual(vm.fill(empty, 4, 16, half), ((7, -3, 0), False))

        window = [[(0, 0, 0)] * 9 for _ in range(5)]
        window[2][4] = (0, 0, 3)
        window[0][4] = (100, -100, 255)
        window[4][4] = (-50, 50, 128)
        values, filled = vm.fill(window, 4, 16, half)
        self.assertTrue(filled)
        self.assertEqual(values, (vm.round_divide(128 * 100 - 128 * 50, 256),
                                  vm.round_divide(-128 * 100 + 128 * 50, 256), 64))
        self.assertEqual(vm.fill_weight(1), 1)
        self.assertEqual(vm.fill_weight(255), 128)

    def test_cordic_axes(self):
        for i, q in ((1000, 0), (0, 1000), (-1000, 0), (0, -1000)):
            phase, amplitude = vm.cordic(i, q)
            self.assertLessEqual(phase_error(phase, i, q), 2, (i, q, hex(phase)))
            self.assertLessEqual(abs(amplitude - 1000), 1)

    def test_cordic_accuracy_at_large_amplitude(self):
        for i in range(-2048, 2048, 37):
            for q in range(-2048, 2048, 41):
                magnitude = math.hypot(i, q)
                if magnitude < 1024:
                    continue
                phase, amplitude = vm.cordic(i, q)
                self.assertLessEqual(phase_error(phase, i, q), 4, (i, q))
                self.assertLessEqual(abs(amplitude - min(4095, magnitude)), 1, (i, q))


class Interface(unittest.TestCase):
    def setUp(self):
        self.stimulus = vm.Stimulus()
        self.stimulus.pixel_reset = [(0, 0), (4, 1)]
        self.stimulus.axi_reset = [(0, 0), (4, 1)]
        cycle = 8
        for address, data in ((vm.REG_CTRL, 7), (vm.REG_FRAME_ROWS, 4), (vm.REG_APPLY, 1 << 31)):
            self.stimulus.write(cycle, address, data)
            cycle += 8

    def frame(self, start, rows=4, period=176, last_length=vm.COLUMNS):
        for row in range(rows):
            length = last_length if row == rows - 1 else vm.COLUMNS
            for column in range(length):
                self.stimulus.pixel(start + row * period + column, vm.pack_taps([1000] * 8),
                                    sof=int(row == 0 and column == 0), sol=int(column == 0))

    def test_result_and_exchange_cycles(self):
        self.frame(300)
        outcome = vm.Model(5).run(self.stimulus)
        self.assertEqual(outcome.hazards, [])
        cycles = sorted(outcome.results)
        self.assertEqual(cycles[0], 300 + 2 * 176 + vm.LATENCY_C)
        self.assertEqual(cycles[-1], 300 + 3 * 176 + 2 * 176 + vm.LATENCY_C + 159)
        self.assertEqual(outcome.results[cycles[0]][4:], (1, 1))
        self.assertEqual(len(cycles), 4 * vm.COLUMNS)
        self.assertEqual(sorted(outcome.west_out)[:2], [315, 316])
        self.assertEqual(sorted(outcome.east_out)[:2], [315 + 158, 315 + 159])

    def test_pixel_reset_cuts_results(self):
        self.frame(300)
        self.stimulus.pixel_reset += [(1000, 0), (1100, 1)]
        outcome = vm.Model(5).run(self.stimulus)
        self.assertEqual(max(outcome.results), 1001)

    def test_short_line_abandons_frame(self):
        self.frame(300, rows=3, last_length=100)
        for column in range(vm.COLUMNS):
            self.stimulus.pixel(300 + 2 * 176 + 100 + column, 0, sol=int(column == 0))
        outcome = vm.Model(5).run(self.stimulus)
        self.assertEqual(len(outcome.results), vm.COLUMNS)
        self.assertEqual([bits for _, bits, _, _ in outcome.status_events], [vm.SHORT_LINE])

    def test_register_port(self):
        read_unmapped = self.stimulus.read(40, 0x028)
        refused = self.stimulus.write(48, vm.REG_CONF_FLOOR, 5)
        before = self.stimulus.read(56, vm.REG_CONF_FLOOR)
        disarm = self.stimulus.write(56, vm.REG_APPLY, 0)
        vm.Model(5).run(self.stimulus)
        self.assertEqual((read_unmapped.read_data, read_unmapped.response), (0, vm.SLVERR))
        self.assertEqual(refused.response, vm.SLVERR)
        self.assertEqual(before.read_data, 16)
        self.assertEqual(disarm.response, vm.OKAY)

    def transfer_access(self, sof, offset, address, data, strobe=0xF):
        """One write near the transfer edge of a frame armed at sof, a read of
        APPLY in its edge, a read of its register after it and one of STATUS."""
        self.setUp()
        self.frame(sof)
        edge = sof + 2 + sof % 2 + offset
        write = self.stimulus.write(edge, address, data, strobe)
        same_edge = self.stimulus.read(edge, vm.REG_APPLY)
        after = self.stimulus.read(edge + 8, address)
        status = self.stimulus.read(edge + 16, vm.REG_STATUS)
        outcome = vm.Model(5).run(self.stimulus)
        self.assertEqual(outcome.hazards, [])
        return write.response, same_edge.read_data, after.read_data, status.read_data

    def test_transfer_edge(self):
        arm = 1 << 31
        locked = vm.STAGED_LOCKED
        floor = vm.REG_CONF_FLOOR
        apply = vm.REG_APPLY
        for sof in (300, 301):
            with self.subTest(sof=sof):
                self.assertEqual(self.transfer_access(sof, -2, floor, 0x99), (vm.SLVERR, arm, 16, locked))
                self.assertEqual(self.transfer_access(sof, 0, floor, 0x99), (vm.SLVERR, arm, 16, locked))
                self.assertEqual(self.transfer_access(sof, 0, floor, 0x99, 0x0), (vm.SLVERR, arm, 16, locked))
                self.assertEqual(self.transfer_access(sof, 2, floor, 0x99), (vm.OKAY, 0, 0x99, 0))
                self.assertEqual(self.transfer_access(sof, -2, apply, arm | 1), (vm.OKAY, arm, 1, 0))
                self.assertEqual(self.transfer_access(sof, 0, apply, arm | 1), (vm.OKAY, arm, arm | 1, 0))
                self.assertEqual(self.transfer_access(sof, 0, apply, arm | 1, 0x3), (vm.OKAY, arm, 1, 0))
                self.assertEqual(self.transfer_access(sof, 2, apply, arm | 1), (vm.OKAY, 0, arm | 1, 0))

    def test_staged_locked(self):
        locked = vm.STAGED_LOCKED
        refused = self.stimulus.write(40, vm.REG_THRESHOLD + 60, 0x123, strobe=0x0)
        same_edge = self.stimulus.read(40, vm.REG_STATUS)
        cleared = self.stimulus.write(44, vm.REG_STATUS, locked)
        before_clear = self.stimulus.read(44, vm.REG_STATUS)
        after_clear = self.stimulus.read(48, vm.REG_STATUS)

        # failed for another reason, or not a clear of bit 5
        others = [self.stimulus.write(52 + 8 * k, address, 0xFFFFFFFF, strobe)
                  for k, (address, strobe) in enumerate(((0x03C, 0xF), (0x080, 0xF),
                                                         (vm.REG_REVISION, 0xF),
                                                         (vm.REG_LATENCY, 0xF)))]
        untouched = self.stimulus.read(84, vm.REG_STATUS)
        self.stimulus.write(84, vm.REG_CTRL, 0)
        keeps = [self.stimulus.write(92 + 8 * k, vm.REG_STATUS, data, strobe)
                 for k, (data, strobe) in enumerate(((0xFFFFFFDF, 0xF), (locked, 0xE)))]
        kept = self.stimulus.read(108, vm.REG_STATUS)

        # pixel reset alone keeps it, AXI reset alone clears it
        self.stimulus.pixel_reset += [(120, 0), (140, 1)]
        after_pixel_reset = self.stimulus.read(160, vm.REG_STATUS)
        self.stimulus.axi_reset += [(200, 0), (220, 1)]
        after_axi_reset = self.stimulus.read(230, vm.REG_STATUS)
        accepted = self.stimulus.write(230, vm.REG_CTRL, 1)
        after_accepted = self.stimulus.read(238, vm.REG_STATUS)

        outcome = vm.Model(5).run(self.stimulus)
        self.assertEqual(outcome.hazards, [])
        self.assertEqual(refused.response, vm.SLVERR)
        self.assertEqual(cleared.response, vm.OKAY)
        self.assertEqual([same_edge.read_data, before_clear.read_data, after_clear.read_data],
                         [0, locked, 0])
        self.assertEqual([write.response for write in others], [vm.SLVERR] * 4)
        self.assertEqual(untouched.read_data, 0)
        self.assertEqual([write.response for write in keeps], [vm.OKAY] * 2)
        self.assertEqual(kept.read_data, locked)
        self.assertEqual(after_pixel_reset.read_data, locked)
        self.assertEqual(after_axi_reset.read_data, 0)
        self.assertEqual((accepted.response, after_accepted.read_data), (vm.OKAY, 0))

    def test_turnaround(self):
        self.stimulus.read(40, vm.REG_STATUS)
        self.stimulus.read(44, vm.REG_STATUS)
        self.stimulus.write(48, vm.REG_STATUS, 0, hold=1)
        self.stimulus.write(52, vm.REG_STATUS, 0)
        hazards = vm.Model(5).run(self.stimulus).hazards
        self.assertEqual(hazards, ["W 0x008 at 52: too close to the previous W"])

    def test_revision_register(self):
        written = self.stimulus.write(40, vm.REG_REVISION, 0xFFFFFFFF)
        same_edge = self.stimulus.read(40, vm.REG_REVISION)
        after = self.stimulus.read(48, vm.REG_REVISION + 3)
        unmapped = [self.stimulus.read(56 + 8 * k, address)
                    for k, address in enumerate((0x028, 0x03C, 0x080))]
        self.assertEqual((vm.TWO_PORT.revision, vm.SINGLE_PORT.revision), (0x20, 0x30))
        for variant in (vm.TWO_PORT, vm.SINGLE_PORT):
            with self.subTest(variant=variant.name):
                outcome = vm.Model(5, variant).run(self.stimulus)
                self.assertEqual(outcome.hazards, [])
                self.assertEqual(written.response, vm.SLVERR)
                self.assertEqual((same_edge.read_data, same_edge.response), (variant.revision, vm.OKAY))
                self.assertEqual((after.read_data, after.response), (variant.revision, vm.OKAY))
                for read in unmapped:
                    self.assertEqual((read.read_data, read.response), (0, vm.SLVERR), hex(read.address))

    def test_fill_width_from_package(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "ventoux_pkg.sv")
            with open(path, "w") as handle:
                handle.write("package ventoux_pkg;\n  localparam int FILL_WIDTH = 7;\nendpackage\n")
            self.assertEqual(vm.read_fill_width(path), 7)
            self.assertEqual(vm.read_fill_width(os.path.join(folder, "missing.sv")), 5)


class SelfTest(unittest.TestCase):
    variant = vm.TWO_PORT

    def setUp(self):
        self.stimulus = vm.Stimulus()
        self.stimulus.pixel_reset = [(0, 0), (4, 1)]
        self.stimulus.axi_reset = [(0, 0), (4, 1)]
        for cycle, (address, data) in zip((8, 16, 24), ((vm.REG_CTRL, 7), (vm.REG_FRAME_ROWS, 4),
                                                        (vm.REG_APPLY, 1 << 31))):
            self.stimulus.write(cycle, address, data)
        self.busy = self.variant.busy_cycles

        # the first read that sees the end of a test started at 40
        self.end = 40 + self.busy + 2

    def frame(self, start):
        for row in range(4):
            for column in range(vm.COLUMNS):
                self.stimulus.pixel(start + row * 176 + column, vm.pack_taps([1000] * 8),
                                    sof=int(row == 0 and column == 0), sol=int(column == 0))
        return start + 5 * 176 + vm.LATENCY_C + vm.COLUMNS - 1

    def start(self, cycle, data=vm.START, strobe=0xF):
        return self.stimulus.write(cycle, vm.REG_MBIST, data, strobe)

    def reads(self, *cycles):
        return [self.stimulus.read(cycle, vm.REG_MBIST) for cycle in cycles]

    def run_model(self):
        outcome = vm.Model(5, self.variant).run(self.stimulus)
        self.assertEqual(outcome.hazards, [])
        return outcome

    def fail_bit(self, macro):
        return self.variant.fail_field(1 << macro)

    def test_cycle_count(self):
        self.assertEqual((self.variant.test_edges, self.busy), (5637, 5638))
        values = []
        for last in (self.end - 2, self.end):
            self.setUp()
            write = self.start(40)
            reads = self.reads(40, 44, last)
            self.run_model()
            self.assertEqual(write.response, vm.OKAY)
            values.append([read.read_data for read in reads])
        self.assertEqual(values, [[0, vm.BUSY, vm.BUSY], [0, vm.BUSY, vm.DONE]])

    def test_fail_bits(self):
        self.assertEqual([self.fail_bit(macro) for macro in range(5)], [1 << bit for bit in range(2, 7)])
        self.assertEqual(self.variant.fail_field(0x1F), 0x1F << 2)
        self.assertEqual(self.variant.fail_field(0), 0)

    def test_injection_outcome(self):
        macros = self.variant.macros
        self.assertEqual(vm.march(variant=self.variant), (0, 0, 0))
        for macro in range(macros):
            for address in (0, 0x5A, 255):
                self.assertEqual(vm.march(True, macro, address, variant=self.variant),
                                 (1 << macro, macro, address))
        for macro in range(macros, 8):
            self.assertEqual(vm.march(True, macro, 0x81, variant=self.variant), (0, macro, 0x81))

        # through the register, and with the address lane not written
        self.start(40, vm.START | vm.INJECT | 3 << 2 | 0xC4 << 8)
        self.start(self.end, vm.START | vm.INJECT | 3 << 2 | 0xC4 << 8, strobe=0x1)
        first, second = self.reads(self.end, self.end + self.busy + 2)
        self.run_model()
        self.assertEqual(first.read_data, vm.DONE | self.fail_bit(3) | 0xC4 << 8 | 3 << 16)
        self.assertEqual(second.read_data, vm.DONE | self.fail_bit(3) | 3 << 16)

    def test_stuck_bits_in_march_order(self):
        # A bit stuck at 1 fails the first read of element 1, and one stuck at
        # 0 only the read of 1 in element 2, which comes after every address
        # of element 1.
        faults = {(2, 9): (1, 0), (1, 200): (1 << 31, 1 << 31), (4, 200): (2, 2)}
        self.assertEqual(vm.march(faults=faults, variant=self.variant), (0b10110, 1, 200))
        self.assertEqual(vm.march(faults={(2, 9): (1, 0)}, variant=self.variant), (0b100, 2, 9))
        self.assertEqual(vm.march(True, 0, 3, faults={(2, 9): (1, 0)}, variant=self.variant),
                         (0b101, 0, 3))

    def test_injection_follows_first_failure(self):
        # A real fault found before the injected address takes FIRST_MACRO
        # and FIRST_ADDRESS, and the injection then moves to them, so the
        # injected macro never fails.
        faults = {(1, 90): (1 << 7, 1 << 7)}
        self.assertEqual(vm.march(True, 3, 200, faults=faults, variant=self.variant), (0b10, 1, 90))
        self.assertEqual(vm.march(True, 0, 200, faults=faults, variant=self.variant), (0b10, 1, 90))

    def test_refused_while_busy(self):
        self.start(40)
        self.start(44)
        self.start(self.end - 4)
        accepted = self.start(self.end)
        reads = self.reads(44, 48, self.end, self.end + 6)
        self.run_model()
        self.assertEqual(accepted.response, vm.OKAY)
        self.assertEqual([read.read_data for read in reads],
                         [vm.BUSY, vm.BUSY | vm.REFUSED, vm.DONE | vm.REFUSED, vm.BUSY])

    def test_frame_marks(self):
        """START decided at T against a pix_sof at T + 2 down to T - 2."""
        outcomes = {}
        for offset in (-2, -1, 0, 1, 2):
            self.setUp()
            decision = 1001
            self.start(decision - 1)
            read = self.reads(decision + 3)[0]
            self.frame(decision - offset)
            count = self.stimulus.read(decision + 999, vm.REG_FRAME_COUNT)
            outcome = self.run_model()
            outcomes[offset] = (read.read_data, count.read_data, len(outcome.results),
                                len(outcome.west_out))
        ignored = (vm.BUSY, 1, 0, 0)
        taken = (vm.REFUSED, 1, 4 * vm.COLUMNS, 8)
        self.assertEqual(outcomes, {-2: ignored, -1: ignored, 0: taken, 1: taken, 2: taken})

    def test_pipeline_idle_offset(self):
        values = []
        for start, offset in ((401, 1), (400, 2)):
            self.setUp()
            last = self.frame(start)
            self.start(last + offset - 1)
            read = self.reads(last + offset + 3)[0]
            self.run_model()
            values.append(read.read_data)
        self.assertEqual(vm.IDLE_OFFSET, 2)
        self.assertEqual(values, [vm.REFUSED, vm.BUSY])

    def test_pixel_reset(self):
        # stops the test, and a START decided in the reset is refused
        self.start(40)
        self.stimulus.pixel_reset += [(1001, 0), (1041, 1)]
        self.start(1038)
        self.start(1042)
        reads = self.reads(1002, 1006, 1040, 1044, 1048)
        self.run_model()
        self.assertEqual([read.read_data for read in reads],
                         [vm.BUSY, 0, 0, vm.BUSY | vm.REFUSED, vm.BUSY])

    def test_axi_reset(self):
        # the test runs on and REFUSED clears
        self.start(40, vm.START | vm.INJECT | 2 << 2 | 0x77 << 8)
        self.start(44)
        self.stimulus.axi_reset += [(1000, 0), (1020, 1)]
        reads = self.reads(1024, self.end)
        self.run_model()
        self.assertEqual([read.read_data for read in reads],
                         [vm.BUSY, vm.DONE | self.fail_bit(2) | 0x77 << 8 | 2 << 16])


class SinglePortSelfTest(SelfTest):
    variant = vm.SINGLE_PORT

    def test_cycle_count(self):
        self.assertEqual((self.variant.test_edges, self.busy), (5639, 5640))
        values = []
        for last in (self.end - 2, self.end):
            self.setUp()
            self.start(40)
            reads = self.reads(44, last)
            self.run_model()
            values.append([read.read_data for read in reads])
        self.assertEqual(values, [[vm.BUSY, vm.BUSY], [vm.BUSY, vm.DONE]])

    def test_fail_bits(self):
        super().test_fail_bits()
        self.assertEqual(self.fail_bit(5), 1 << 19)
        self.assertEqual(self.variant.fail_field(0x3F) & vm.REFUSED, 0)

    def test_macro_five(self):
        # FAIL at bit 19 with REFUSED clear, and a real fault of macro 5 in
        # the compare of a lower macro's injection gives way to it
        self.start(40, vm.START | vm.INJECT | 5 << 2 | 0xFF << 8)
        read = self.reads(self.end)[0]
        self.run_model()
        self.assertEqual(read.read_data, vm.DONE | 1 << 19 | 0xFF << 8 | 5 << 16)
        self.assertEqual(vm.march(True, 4, 9, faults={(5, 9): (1, 1)}, variant=self.variant),
                         (0b110000, 4, 9))
        self.assertEqual(vm.march(True, 5, 9, faults={(0, 9): (1, 1)}, variant=self.variant),
                         (0b100001, 0, 9))
        self.assertEqual(vm.march(True, 5, 9, variant=vm.TWO_PORT), (0, 5, 9))


if __name__ == "__main__":
    unittest.main()
