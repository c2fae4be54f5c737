import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csv_model as model  # noqa: E402


def bits(*runs):
    value = 0
    for first, last in runs:
        for strip in range(first, last + 1):
            value |= 1 << strip
    return value


class ClusterRule(unittest.TestCase):
    def test_large_run_after_noise_is_kept(self):
        result = model.cluster_layer(bits((1, 1), (5, 5), (9, 9), (13, 13), (40, 51)), 8)
        self.assertEqual(result.centres, [45])
        self.assertEqual(result.runs, 5)
        self.assertEqual(result.size, 16)
        self.assertTrue(result.overflow)

    def test_first_k_large_runs_from_strip_zero(self):
        pairs = [(4 * run, 4 * run + 1) for run in range(model.K + 1)] + [(62, 63)]
        result = model.cluster_layer(bits(*pairs), 2)
        self.assertEqual(result.centres, [4 * run for run in range(model.K)])

    def test_large_min_limits(self):
        full = bits((0, 63))
        self.assertEqual(model.cluster_layer(full, 64).centres, [31])
        self.assertEqual(model.cluster_layer(full, 65).centres, [])
        self.assertEqual(model.cluster_layer(bits((3, 3)), 0).centres, [3])
        singles = [(2 * run, 2 * run) for run in range(model.K)]
        self.assertFalse(model.cluster_layer(bits(*singles), 0).overflow)
        singles.append((2 * model.K, 2 * model.K))
        self.assertTrue(model.cluster_layer(bits(*singles), 0).overflow)


class PhaseMachine(unittest.TestCase):
    def run_pattern(self, firsts):
        machine = model.PhaseMachine()
        half0 = []
        errors = []
        for cycle, first in enumerate(firsts):
            is_half0, error = machine.step(first)
            if is_half0:
                half0.append(cycle)
            if error:
                errors.append(cycle)
        return half0, errors

    def test_note_example(self):
        firsts = [0] * 40
        for cycle in range(10, 21, 2):
            firsts[cycle] = 1
        for cycle in range(21, 40, 2):
            firsts[cycle] = 1
        firsts[20] = 0
        half0, errors = self.run_pattern(firsts)
        self.assertEqual(errors, [20])
        slots = [cycle + 2 for cycle in half0]
        self.assertIn(18, slots)
        self.assertIn(20, slots)
        self.assertNotIn(22, slots)
        self.assertNotIn(21, slots)
        self.assertIn(23, slots)

    def test_mismatch_cycle_does_not_lock(self):
        half0, errors = self.run_pattern([1, 1, 0, 1, 0])
        self.assertEqual(errors, [1])
        self.assertEqual(half0, [0, 3])


class Slots(unittest.TestCase):
    def test_locking_crossing_is_not_output(self):
        stim = model.Stimulus(80)
        stim.levels = {0: (1, 1), 1: (0, 0), 9: (1, 1)}
        for cycle in range(30, 50, 2):
            stim.first[cycle] = 1
            stim.stubs[cycle] = (1, 0, 0, 0)
        result = model.simulate(stim, judge_from=2)
        self.assertEqual([slot.cycle for slot in result.slots], list(range(32, 52, 2)))
        self.assertFalse(result.slots[-1].in_lock)
        self.assertTrue(all(slot.in_lock for slot in result.slots[:-1]))
        self.assertEqual(min(result.outputs), 32 + model.OUTPUT_DELAY)


if __name__ == "__main__":
    unittest.main()
