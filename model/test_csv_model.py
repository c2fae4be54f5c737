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

    def release_run(self, firsts, release=9):
        stim = model.Stimulus(80)
        stim.levels = {0: (1, 1), 1: (0, 0), release: (1, 1)}
        for cycle in firsts:
            stim.first[cycle] = 1
        return model.simulate(stim, judge_from=2)

    def test_machine_starts_two_cycles_after_the_release(self):
        for lead, slot in ((10, 14), (11, 13), (12, 14)):
            result = self.release_run(range(lead, 60, 2))
            self.assertEqual(result.slots[0].cycle, slot, lead)
            self.assertTrue(result.slots[0].in_lock, lead)

    def test_hit_first_before_the_start_sets_no_error(self):
        for lead, error in ((9, 0), (10, 0), (11, 1)):
            result = self.release_run([lead])
            self.assertEqual(result.status[40] >> 3 & 1, error, lead)


class Transfers(unittest.TestCase):
    def simulate(self, transfers, levels=None):
        stim = model.Stimulus(200)
        stim.levels = {0: (1, 1), 1: (0, 0), 9: (1, 1)}
        stim.levels.update(levels or {})
        stim.transfers = transfers
        return model.simulate(stim, judge_from=2)

    def test_readies_rise_after_the_release(self):
        rst = [1] * 60
        ares = [1] * 60
        for cycle in range(11, 20):
            rst[cycle] = 0
        for cycle in range(31, 40):
            ares[cycle] = 0
        normal = model.port_open(rst, ares, model.READY_EDGES_AXI)
        test = model.port_open(rst, ares, model.READY_EDGES_AXI_TEST)
        core = [edge for edge in range(12, 30, 2) if normal[edge]]
        axi = [edge for edge in range(32, 52, 2) if normal[edge]]
        axi_test = [edge for edge in range(32, 52, 2) if test[edge]]
        self.assertEqual(core[0], 26)
        self.assertEqual(axi[0], 48)
        self.assertEqual(axi_test[0], 46)
        self.assertTrue(normal[10] and not normal[12])

    def test_commit_eight_edges_after_the_taken_edge(self):
        write = model.Transfer("W", model.THRESHOLD, 0x00050203, 0xF, 40, 40)
        read = model.Transfer("R", model.THRESHOLD, address_edge=80, data_edge=80)
        self.simulate([write, read])
        self.assertEqual((write.first_commit, write.commit), (48, 48))
        self.assertEqual(write.allowed, (model.OKAY,))
        self.assertEqual(read.expect, (0x00050203, 0x00050203, model.WORD))

    def test_rst_n_cuts_before_the_commit_or_races_the_acknowledge(self):
        for data, span in ((0x00050203, model.ACK_SPAN), (3, model.ACK_SPAN_LONG)):
            address = model.THRESHOLD if span == model.ACK_SPAN else model.CONTROL
            for fall in range(40, 56):
                write = model.Transfer("W", address, data, 0xF, 40, 40)
                self.simulate([write], {fall: (0, 1), fall + 8: (1, 1)})
                if fall < 48:
                    self.assertEqual(write.allowed, (model.SLVERR,), fall)
                    self.assertFalse(write.executed)
                elif fall < 48 + span:
                    self.assertEqual(write.allowed, (model.OKAY, model.SLVERR), fall)
                else:
                    self.assertEqual(write.allowed, (model.OKAY,), fall)

    def test_read_answered_with_slverr_returns_zero(self):
        read = model.Transfer("R", model.THRESHOLD, address_edge=40, data_edge=40)
        self.simulate([read], {42: (0, 1), 50: (1, 1)})
        self.assertEqual(read.allowed, (model.SLVERR,))
        self.assertEqual(read.expect, (0, 0, model.WORD))
        before = model.Transfer("R", model.THRESHOLD, address_edge=40, data_edge=40)
        self.simulate([before], {47: (0, 1), 55: (1, 1)})
        self.assertEqual(before.allowed, (model.SLVERR,))
        late = model.Transfer("R", model.THRESHOLD, address_edge=40, data_edge=40)
        self.simulate([late], {49: (0, 1), 57: (1, 1)})
        self.assertEqual(late.allowed, (model.OKAY, model.SLVERR))
        self.assertEqual(late.expect, (model.THRESHOLD_RESET, model.THRESHOLD_RESET, model.WORD))

    def test_held_read_refused_and_write_taken_after_the_release(self):
        for address_edge, data_edge in ((40, 100), (100, 40)):
            write = model.Transfer("W", model.THRESHOLD, 0x00030405, 0xF, address_edge, data_edge)
            held = model.Transfer("R", model.STATUS, address_edge=40, data_edge=40)
            after = model.Transfer("R", model.THRESHOLD, address_edge=140, data_edge=140)
            self.simulate([write, held, after], {42: (0, 1), 51: (1, 1)})
            self.assertEqual(held.allowed, (model.SLVERR,))
            self.assertEqual(held.expect, (0, 0, model.WORD))
            self.assertEqual(write.allowed, (model.OKAY,))
            self.assertEqual(write.commit, 108)
            self.assertEqual(after.expect, (0x00030405, 0x00030405, model.WORD))

    def test_held_read_follows_the_acknowledge(self):
        write = model.Transfer("W", model.CONTROL, 3, 0xF, 40, 46)
        held = model.Transfer("R", model.STATUS, address_edge=40, data_edge=40)
        self.simulate([write, held])
        self.assertEqual(held.first_commit, 55)
        self.assertEqual(held.expect, (3, 3, model.WORD))

    def test_aresetn_drops_a_write_with_one_part_taken(self):
        write = model.Transfer("W", model.THRESHOLD, 0x00030405, 0xF, 40, 50)
        after = model.Transfer("R", model.THRESHOLD, address_edge=100, data_edge=100)
        self.simulate([write, after], {44: (1, 0), 52: (1, 1)})
        self.assertTrue(write.dropped)
        self.assertEqual(after.expect, (model.THRESHOLD_RESET, model.THRESHOLD_RESET, model.WORD))

    def test_aresetn_before_the_next_aclk_edge_drops_the_transfer(self):
        for fall in range(38, 46):
            write = model.Transfer("W", model.THRESHOLD, 0x00030405, 0xF, 40, 40)
            swap = model.Transfer("W", model.CONTROL, 3, 0xF, 100, 100)
            after = model.Transfer("R", model.THRESHOLD, address_edge=160, data_edge=160)
            status = model.Transfer("R", model.STATUS, address_edge=180, data_edge=180)
            levels = {fall: (1, 0), fall + 8: (1, 1), fall + 60: (1, 0), fall + 68: (1, 1)}
            self.simulate([write, swap, after, status], levels)
            dropped = fall < 42
            self.assertEqual(write.dropped, dropped, fall)
            self.assertEqual(swap.dropped, dropped, fall)
            self.assertEqual(swap.executed, not dropped, fall)
            value = model.THRESHOLD_RESET if dropped else 0x00030405
            self.assertEqual(after.expect, (value, value, model.WORD), fall)
            active = 0 if dropped else 1
            self.assertEqual(status.expect[0] & 3, active | active << 1, fall)

    def test_aresetn_counts_from_the_last_part_of_a_write(self):
        for address_edge, data_edge in ((40, 44), (44, 40)):
            for fall, dropped in ((44, True), (45, True), (46, False), (47, False)):
                write = model.Transfer("W", model.THRESHOLD, 0x00030405, 0xF, address_edge, data_edge)
                after = model.Transfer("R", model.THRESHOLD, address_edge=100, data_edge=100)
                self.simulate([write, after], {fall: (1, 0), fall + 8: (1, 1)})
                self.assertEqual(write.dropped, dropped, (address_edge, fall))
                value = model.THRESHOLD_RESET if dropped else 0x00030405
                self.assertEqual(after.expect, (value, value, model.WORD), (address_edge, fall))

    def test_flexible_transfer_in_the_drop_window_is_refused(self):
        write = model.Transfer("W", model.THRESHOLD, 1, 0xF, 40, 40, deadline=60)
        with self.assertRaises(model.ModelError):
            self.simulate([write], {61: (1, 0), 69: (1, 1)})
        write = model.Transfer("W", model.THRESHOLD, 1, 0xF, 40, 40, deadline=60)
        self.simulate([write], {62: (1, 0), 70: (1, 1)})
        self.assertTrue(write.executed)

    def test_no_fixed_handshake_while_the_slave_is_closed(self):
        for edge in (44, 50, 54):
            write = model.Transfer("W", model.THRESHOLD, 1, 0xF, edge, edge)
            with self.assertRaises(model.ModelError):
                self.simulate([write], {42: (0, 1), 51: (1, 1)})
        write = model.Transfer("W", model.THRESHOLD, 1, 0xF, 56, 56)
        self.simulate([write], {42: (0, 1), 51: (1, 1)})
        self.assertEqual(write.allowed, (model.OKAY,))

    def test_flexible_write_offered_in_a_reset(self):
        write = model.Transfer("W", model.THRESHOLD, 0x00030405, 0xF, 44, 44, deadline=64)
        after = model.Transfer("R", model.THRESHOLD, address_edge=120, data_edge=120)
        self.simulate([write, after], {43: (0, 1), 52: (1, 1)})
        self.assertEqual(write.first_commit, 58 + model.COMMIT_DELAY)
        self.assertEqual(write.allowed, (model.OKAY,))
        self.assertEqual(after.expect, (0x00030405, 0x00030405, model.WORD))


if __name__ == "__main__":
    unittest.main()
