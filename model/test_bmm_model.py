import random
import unittest

import bmm_model as bmm


def product_by_definition(element, array):
    result = 0
    for j in range(bmm.WIDTH):
        parity = 0
        for i in range(bmm.WIDTH):
            parity ^= ((element >> i) & 1) & ((array[i] >> j) & 1)
        result |= parity << j
    return result


def filled_model(seed=3):
    rng = random.Random(seed)
    model = bmm.BmmModel(powered=True)
    matrices = []
    for matrix in range(bmm.MATRICES):
        rows = bmm.random_matrix(rng)
        matrices.append(rows)
        for row, data in enumerate(rows):
            model.step(bmm.Inputs(store_valid=1, store_matrix=matrix, store_row=row, store_data=data))
    return model, matrices


def run(model, count, **fields):
    return [model.step(bmm.Inputs(**fields)) for _ in range(count)]


class ProductTest(unittest.TestCase):

    def test_product(self):
        rng = random.Random(1)
        for _ in range(20):
            array = bmm.random_matrix(rng)
            element = rng.getrandbits(64)
            self.assertEqual(bmm.gf2_product(element, array), product_by_definition(element, array))

    def test_known_values(self):
        identity = [1 << i for i in range(64)]
        self.assertEqual(bmm.gf2_product(0x123456789ABCDEF0, identity), 0x123456789ABCDEF0)
        ones = [bmm.MASK64] * 64
        self.assertEqual(bmm.gf2_product(0b111, ones), bmm.MASK64)
        self.assertEqual(bmm.gf2_product(0b11, ones), 0)

    def test_transposed_load(self):
        rows = bmm.random_matrix(random.Random(2))
        array = bmm.load_array(rows, transposed=True)
        for i in range(64):
            for r in range(64):
                self.assertEqual((array[i] >> r) & 1, (rows[r] >> i) & 1)


class StreamTest(unittest.TestCase):

    def test_load_window(self):
        model, matrices = filled_model()
        run(model, 1, in_load=1, in_matrix=5)
        run(model, 63)
        element = 0xDEADBEEFCAFEF00D
        lanes = (element,) * 8
        first = model.cycle
        sequence = [bmm.Inputs(in_load=1, in_matrix=9, in_transpose=1, in_valid=0xFF, in_data=lanes)]
        sequence += [bmm.Inputs(in_valid=0x01, in_data=lanes) for _ in range(63)]
        sequence += [bmm.Inputs(in_valid=0xFF, in_data=lanes)]
        sequence += [bmm.Inputs() for _ in range(10)]
        seen = {first + k: model.step(inputs) for k, inputs in enumerate(sequence)}
        self.assertTrue(seen[first + 1].errors & bmm.ELEM_DROPPED)
        old = seen[first + 7]
        new = seen[first + 64 + 7]
        self.assertEqual(old.out_valid, 0xFF)
        self.assertEqual(old.out_data[0], bmm.gf2_product(element, matrices[5]))
        self.assertEqual(new.out_valid, 0xFF)
        self.assertEqual(new.out_data[3], bmm.gf2_product(element, bmm.transpose(matrices[9])))
        self.assertEqual(sum(seen[c].out_valid for c in range(first + 8, first + 71)), 0)

    def test_store_during_load(self):
        model, matrices = filled_model()
        model.step(bmm.Inputs(store_valid=1, store_matrix=2, store_row=0, store_data=0x1))
        model.step(bmm.Inputs(in_load=1, in_matrix=2, store_valid=1, store_matrix=2, store_row=1, store_data=0x2))
        out = run(model, 63)[-1]
        self.assertTrue(out.errors & bmm.STORE_IN_LOAD)
        self.assertEqual(model.read_row(2, 0), 0x1)
        self.assertEqual(model.read_row(2, 1), matrices[2][1])

    def test_bist_waits_for_load(self):
        model, _ = filled_model()
        start = model.cycle
        model.step(bmm.Inputs(in_load=1, in_matrix=1))
        run(model, 9)
        out = model.step(bmm.Inputs(bist_start=1))
        self.assertTrue(out.bist_active)
        out = model.step(bmm.Inputs(in_load=1))
        self.assertTrue(out.errors & bmm.BIST_TRAFFIC)
        run(model, start + 64 - model.cycle)
        self.assertTrue(model.matrix_valid)
        while model.bist_pending or model.bist_running:
            model.step(bmm.Inputs())
        self.assertTrue(model.bist_done)
        self.assertEqual(model.misr, [bmm.expected_misr()] * 4)

    def test_store_after_aborted_load(self):
        model, matrices = filled_model()
        model.step(bmm.Inputs(in_load=1, in_matrix=4))
        run(model, 10)
        model.step(bmm.Inputs(power_enable=0))
        run(model, 3, power_enable=0)
        out = model.step(bmm.Inputs(power_enable=0, store_valid=1, store_matrix=4, store_row=7, store_data=0x77))
        self.assertFalse(out.errors & bmm.STORE_IN_LOAD)
        self.assertEqual(model.read_row(4, 7), 0x77)

    def test_store_in_window_while_bist_pending(self):
        model, _ = filled_model()
        model.step(bmm.Inputs(in_load=1, in_matrix=1))
        run(model, 5)
        model.step(bmm.Inputs(bist_start=1))
        out = model.step(bmm.Inputs(store_valid=1, store_matrix=3, store_row=0, store_data=0x5))
        self.assertEqual(out.errors & (bmm.STORE_IN_LOAD | bmm.BIST_TRAFFIC), bmm.STORE_IN_LOAD | bmm.BIST_TRAFFIC)

    def test_apb_reset_clears_errors(self):
        model, _ = filled_model()
        out = model.step(bmm.Inputs(in_valid=0x1, in_load=1))
        run(model, 2)
        self.assertTrue(model.errors)
        model.step(bmm.Inputs(apb_reset=1))
        self.assertEqual(model.errors, 0)


class PowerTest(unittest.TestCase):

    def test_power_up_and_loss(self):
        model = bmm.BmmModel(powered=False)
        regulator = bmm.Regulator(rise_cycles=20, fall_cycles=20)
        states = []
        power_good = 0
        for cycle in range(400):
            out = model.step(bmm.Inputs(power_good=power_good))
            power_good = regulator.clock(out.power_request)
            states.append(model.power.state)
        self.assertEqual(states.index(bmm.WAIT_GOOD), bmm.OFF_CYCLES - 1)
        on = states.index(bmm.ON)
        self.assertEqual(on - states.index(bmm.RESET), bmm.RESET_CYCLES)
        out = run(model, 4, power_good=0)[-1]
        self.assertTrue(out.errors & bmm.POWER_LOST)
        self.assertEqual(model.power.state, bmm.OFF)
        low = 0
        for cycle in range(bmm.OFF_CYCLES + 40):
            out = model.step(bmm.Inputs(power_good=0))
            low += out.power_request == 0
        self.assertGreaterEqual(low, bmm.OFF_CYCLES)

    def test_enable_cleared_in_wait_good(self):
        sequencer = bmm.PowerSequencer(bmm.WAIT_GOOD, power_good=1)
        sequencer.clock(1, 0, 1)
        self.assertEqual(sequencer.state, bmm.OFF)


class MisrTest(unittest.TestCase):

    def test_fault_free(self):
        fail, misr, reads = bmm.march_c_minus()
        self.assertFalse(fail)
        self.assertEqual(reads, 1280)
        self.assertEqual(misr, 0x5555275527272041)

    def test_stuck_bit_detected(self):
        fail, misr, _ = bmm.march_c_minus(fault=lambda address, data: data | 1 if address == 17 else data)
        self.assertTrue(fail)
        self.assertNotEqual(misr, bmm.expected_misr())


if __name__ == "__main__":
    unittest.main()
