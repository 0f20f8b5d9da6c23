#!/usr/bin/env python3
"""Reference model of the Likasi-BMM bit-matrix multiply unit.

The model works at the clk cycle. Cycle numbers are the cycles in which an
input is presented, and a result of an element presented in cycle c appears
on the outputs in cycle c + LATENCY.
"""

import argparse
import random
import sys
from dataclasses import dataclass, field

LANES = 8
WIDTH = 64
MASK64 = (1 << WIDTH) - 1
MATRICES = 16
SRAMS = 4
SRAM_WORDS = 256
LATENCY = 7
LOAD_CYCLES = 64
OFF_CYCLES = 128
RESET_CYCLES = 16
MISR_TAPS = 0x1B
# clk cycles with BIST active, from the start to the last MISR update
BIST_CYCLES = 2564

STORE_IN_LOAD = 1 << 0
ELEM_DROPPED = 1 << 1
LOAD_REFUSED = 1 << 2
POWER_LOST = 1 << 3
BIST_TRAFFIC = 1 << 4

OFF = 0
WAIT_GOOD = 1
RESET = 2
ON = 3
ISOLATE = 4
STATE_NAMES = {OFF: "OFF", WAIT_GOOD: "WAIT_GOOD", RESET: "RESET", ON: "ON", ISOLATE: "ISOLATE"}

ID_VALUE = 0x424D4D01


# product and loads

def gf2_product(element, rows):
    """Result bit j is the parity of element AND column j of the array."""
    result = 0
    for i in range(WIDTH):
        if (element >> i) & 1:
            result ^= rows[i]
    return result


def transpose(rows):
    columns = [0] * WIDTH
    for i in range(WIDTH):
        for j in range(WIDTH):
            if (rows[i] >> j) & 1:
                columns[j] |= 1 << i
    return columns


def load_array(stored_rows, transposed):
    """Array after a load: row r = stored row r, or column r = stored row r."""
    if any(row is None for row in stored_rows):
        return None
    if transposed:
        return transpose(stored_rows)
    return list(stored_rows)


def store_location(matrix, row):
    return matrix >> 2, ((matrix & 3) << 6) | row


# memory BIST

def misr_step(misr, data):
    feedback = MISR_TAPS if (misr >> 63) & 1 else 0
    return ((misr << 1) & MASK64) ^ feedback ^ data


def march_c_minus(memory=None, words=SRAM_WORDS, fault=None):
    """Run March C- on one SRAM and return (fail, misr, reads).

    memory is a list of words that is changed in place (a fresh one is made
    when None). fault, if given, is called as fault(address, data) on every
    read and returns the data seen, to model a defective cell.
    """
    if memory is None:
        memory = [0] * words
    zeros = 0
    ones = MASK64
    up = range(words)
    down = range(words - 1, -1, -1)
    elements = [
        (up, [("w", zeros)]),
        (up, [("r", zeros), ("w", ones)]),
        (up, [("r", ones), ("w", zeros)]),
        (down, [("r", zeros), ("w", ones)]),
        (down, [("r", ones), ("w", zeros)]),
        (up, [("r", zeros)]),
    ]
    misr = 0
    fail = False
    reads = 0
    for order, operations in elements:
        for address in order:
            for kind, value in operations:
                if kind == "w":
                    memory[address] = value
                    continue
                data = memory[address]
                if fault is not None:
                    data = fault(address, data)
                if data != value:
                    fail = True
                misr = misr_step(misr, data)
                reads += 1
    return fail, misr, reads


def march_operations(words=SRAM_WORDS):
    return words * (1 + 2 + 2 + 2 + 2 + 1)


def expected_misr():
    return march_c_minus()[1]


# power sequencer

class PowerSequencer:
    """The clk-side power sequencer, with its two-flop power_good synchronizer."""

    def __init__(self, state=OFF, power_good=0):
        self.state = state
        self.sync = [power_good, power_good]
        self.off_count = 0
        self.reset_count = 0

    @property
    def power_good_sync(self):
        return self.sync[1]

    def outputs(self, test_mode=0):
        state = self.state
        request = 0 if state == OFF else 1
        isolate = 0 if state == ON else 1
        tile_clock = 1 if state in (RESET, ON) else 0
        tile_reset = 0 if state == ON else 1
        if test_mode:
            request = 1
            isolate = 0
            tile_clock = 1
        return {"power_request": request, "isolate": isolate,
                "tile_clock_on": tile_clock, "tile_reset": tile_reset}

    def clock(self, rst_n, power_enable, power_good):
        """Apply one clock edge. Returns True when power_good was lost."""
        good = self.sync[1]
        lost = False
        state = self.state
        following = state

        if not rst_n:
            following = OFF if state in (OFF, ISOLATE) else ISOLATE
            self.off_count = 0
        elif state == OFF:
            self.off_count = min(self.off_count + 1, OFF_CYCLES)
            if power_enable and not good and self.off_count >= OFF_CYCLES:
                following = WAIT_GOOD
        elif state == WAIT_GOOD:
            if not power_enable:
                following = OFF
            elif good:
                following = RESET
        elif state == RESET:
            if not good:
                following = ISOLATE
                lost = True
            elif self.reset_count + 1 >= RESET_CYCLES:
                following = ON
        elif state == ON:
            if not good:
                following = ISOLATE
                lost = True
            elif not power_enable:
                following = ISOLATE
        elif state == ISOLATE:
            following = OFF

        if following == OFF and state != OFF:
            self.off_count = 0
        if following == RESET and state != RESET:
            self.reset_count = 0
        elif state == RESET and following == RESET:
            self.reset_count += 1

        self.sync = [power_good, self.sync[0]]
        self.state = following
        return lost


class Regulator:
    """A package regulator that follows the four-phase handshake."""

    def __init__(self, rise_cycles=40, fall_cycles=40, powered=0):
        self.rise_cycles = rise_cycles
        self.fall_cycles = fall_cycles
        self.power_good = powered
        self.count = 0

    def clock(self, power_request):
        if power_request == self.power_good:
            self.count = 0
            return self.power_good
        self.count += 1
        limit = self.rise_cycles if power_request else self.fall_cycles
        if self.count >= limit:
            self.power_good = power_request
            self.count = 0
        return self.power_good


# cycle model

@dataclass
class Inputs:
    rst_n: int = 1
    in_valid: int = 0
    in_data: tuple = (0,) * LANES
    in_load: int = 0
    in_transpose: int = 0
    in_matrix: int = 0
    store_valid: int = 0
    store_matrix: int = 0
    store_row: int = 0
    store_data: int = 0
    power_enable: int = 1
    power_good: int = 1
    bist_start: int = 0
    error_clear: int = 0
    apb_reset: int = 0
    test_mode: int = 0


@dataclass
class Outputs:
    out_valid: int = 0
    out_data: list = field(default_factory=lambda: [0] * LANES)
    power_request: int = 0
    isolate: int = 1
    power_state: int = OFF
    matrix_valid: int = 0
    load_busy: int = 0
    bist_active: int = 0
    bist_done: int = 0
    errors: int = 0
    events: int = 0


class BmmModel:
    """Cycle model of the unit as seen at the top ports.

    With powered=True the model starts in ON with power_good high, which is
    the usual start for stream tests. Otherwise it starts in OFF after reset.
    """

    def __init__(self, powered=True):
        self.cycle = 0
        self.store = [[None] * SRAM_WORDS for _ in range(SRAMS)]
        self.power = PowerSequencer(ON if powered else OFF, 1 if powered else 0)
        if not powered:
            self.power.off_count = 0
        self.array = None
        self.matrix_valid = False
        self.load = None
        self.last_load = None
        self.bist_pending = False
        self.bist_running = False
        self.bist_count = 0
        self.bist_done = False
        self.bist_fail = [False] * SRAMS
        self.misr = [0] * SRAMS
        self.errors = 0
        self.pending_store = None
        self.flight = {}
        self.reset_history = []
        self.on_history = []

    # helpers

    def read_row(self, matrix, row):
        sram, address = store_location(matrix, row)
        return self.store[sram][address]

    def write_row(self, matrix, row, data):
        sram, address = store_location(matrix, row)
        self.store[sram][address] = data & MASK64

    def window_open(self, cycle):
        return self.load is not None and self.load["start"] < cycle < self.load["start"] + LOAD_CYCLES

    def store_blocked(self, cycle):
        return (self.load is not None and not self.load["aborted"]
                and self.load["start"] <= cycle < self.load["start"] + LOAD_CYCLES)

    def load_reading(self, cycle):
        return self.last_load is not None and self.last_load <= cycle <= self.last_load + LOAD_CYCLES

    def status_word(self):
        word = self.power.state & 7
        word |= int(self.load is not None) << 4
        word |= int(self.matrix_valid) << 5
        word |= int(self.bist_pending or self.bist_running) << 6
        return word

    def bist_status_word(self):
        word = int(self.bist_done) | (int(self.bist_pending or self.bist_running) << 1)
        for k in range(SRAMS):
            word |= int(self.bist_fail[k]) << (4 + k)
        return word

    # one cycle

    def step(self, inputs):
        cycle = self.cycle
        power_outputs = self.power.outputs(inputs.test_mode)
        events = 0
        outputs = Outputs()

        # results leaving the top
        if cycle in self.flight:
            outputs.out_valid, outputs.out_data = self.flight.pop(cycle)

        # power sequencer edge
        # Commands, lanes and store writes are judged one cycle after they are presented, so they
        # see the state after this edge.
        lost = self.power.clock(inputs.rst_n, inputs.power_enable, inputs.power_good)
        if lost:
            events |= POWER_LOST
        powered_on = self.power.state == ON
        if not powered_on and self.load is not None:
            self.load["aborted"] = True
            self.last_load = None

        # element lanes and load command
        if inputs.rst_n:
            load_ok = False
            if inputs.in_load:
                refused = False
                if self.bist_pending or self.bist_running:
                    events |= BIST_TRAFFIC
                    refused = True
                if self.window_open(cycle) or not powered_on:
                    events |= LOAD_REFUSED
                    refused = True
                load_ok = not refused

            accept_mask = 0
            if inputs.in_valid:
                usable = powered_on and self.matrix_valid and not self.window_open(cycle)
                if usable:
                    accept_mask = inputs.in_valid & 0xFF
                else:
                    events |= ELEM_DROPPED
            if accept_mask:
                results = [0] * LANES
                for lane in range(LANES):
                    if (accept_mask >> lane) & 1:
                        if self.array is None:
                            results[lane] = None
                        else:
                            results[lane] = gf2_product(inputs.in_data[lane] & MASK64, self.array)
                self.flight[cycle + LATENCY] = (accept_mask, results)

            if load_ok:
                rows = [self.read_row(inputs.in_matrix, r) for r in range(WIDTH)]
                self.load = {"start": cycle, "array": load_array(rows, inputs.in_transpose),
                             "aborted": False}
                self.last_load = cycle
                self.matrix_valid = False

            # store write
            if inputs.store_valid:
                bist_busy = self.bist_pending or self.bist_running
                blocked = self.store_blocked(cycle)
                if bist_busy:
                    events |= BIST_TRAFFIC
                if blocked:
                    events |= STORE_IN_LOAD
                if not bist_busy and not blocked:
                    self.write_row(inputs.store_matrix, inputs.store_row, inputs.store_data)

            # bist start
            if inputs.bist_start and not (self.bist_pending or self.bist_running):
                self.bist_pending = True
                self.bist_done = False

        # load completes for elements from cycle L+64
        if self.load is not None and cycle + 1 >= self.load["start"] + LOAD_CYCLES:
            if not self.load["aborted"]:
                self.array = self.load["array"]
                self.matrix_valid = True
            self.load = None

        # leaving ON or reset
        left_on = self.power.state != ON
        if left_on or not inputs.rst_n:
            if not inputs.rst_n:
                self.load = None
                self.last_load = None
            if self.load is not None:
                self.load["aborted"] = True
                self.last_load = None
            self.matrix_valid = False
            self.array = None
            for due in list(self.flight):
                start = due - LATENCY
                if not inputs.rst_n or (left_on and cycle + 1 <= start + 5):
                    self.flight.pop(due)

        # bist progress
        if self.bist_pending and not self.load_reading(cycle) and inputs.rst_n:
            self.bist_pending = False
            self.bist_running = True
            self.bist_count = 0
            for k in range(SRAMS):
                self.store[k] = [None] * SRAM_WORDS
        elif self.bist_running:
            self.bist_count += 1
            if self.bist_count >= BIST_CYCLES:
                self.bist_running = False
                self.bist_done = True
                for k in range(SRAMS):
                    memory = [0] * SRAM_WORDS
                    fail, misr, _ = march_c_minus(memory)
                    self.bist_fail[k] = fail
                    self.misr[k] = misr
                    self.store[k] = [None] * SRAM_WORDS

        if not inputs.rst_n:
            self.bist_pending = False
            self.bist_running = False
            self.bist_done = False
            self.errors = 0
            events = 0
        else:
            self.errors = (self.errors & ~inputs.error_clear) | events
        if inputs.apb_reset:
            self.errors = 0

        outputs.power_request = power_outputs["power_request"]
        outputs.isolate = power_outputs["isolate"]
        outputs.power_state = self.power.state
        outputs.matrix_valid = int(self.matrix_valid)
        outputs.load_busy = int(self.load is not None)
        outputs.bist_active = int(self.bist_pending or self.bist_running)
        outputs.bist_done = int(self.bist_done)
        outputs.errors = self.errors
        outputs.events = events
        self.cycle += 1
        return outputs


# vectors

def random_matrix(rng, density=0.5):
    rows = []
    for _ in range(WIDTH):
        row = 0
        for j in range(WIDTH):
            if rng.random() < density:
                row |= 1 << j
        rows.append(row)
    return rows


def workload_inputs(seed, cycles, load_every=400):
    """Per-cycle inputs: fill the store, load, then stream with store writes."""
    rng = random.Random(seed)
    sequence = []
    for matrix in range(MATRICES):
        for row, data in enumerate(random_matrix(rng)):
            sequence.append(Inputs(store_valid=1, store_matrix=matrix, store_row=row, store_data=data))
    load_cycle = len(sequence)
    sequence.append(Inputs(in_load=1, in_matrix=rng.randrange(MATRICES), in_transpose=rng.randrange(2)))
    while len(sequence) < load_cycle + cycles:
        offset = len(sequence) - load_cycle
        inputs = Inputs()
        if offset % load_every == 0:
            inputs.in_load = 1
            inputs.in_matrix = rng.randrange(MATRICES)
            inputs.in_transpose = rng.randrange(2)
        if offset % load_every >= LOAD_CYCLES:
            inputs.in_valid = 0xFF
            inputs.in_data = tuple(rng.getrandbits(WIDTH) for _ in range(LANES))
            inputs.store_valid = 1
            inputs.store_matrix = rng.randrange(MATRICES)
            inputs.store_row = rng.randrange(WIDTH)
            inputs.store_data = rng.getrandbits(WIDTH)
        sequence.append(inputs)
    for _ in range(LATENCY + 1):
        sequence.append(Inputs())
    return sequence


def lanes_hex(values):
    text = []
    for value in reversed(values):
        text.append("x" * 16 if value is None else f"{value:016x}")
    return "".join(text)


def write_vectors(stream, sequence, model=None):
    model = model or BmmModel(powered=True)
    stream.write("# cycle in_valid in_load in_transpose in_matrix store_valid store_matrix "
                 "store_row store_data in_data out_valid out_data errors\n")
    for inputs in sequence:
        outputs = model.step(inputs)
        fields = [
            str(model.cycle - 1),
            f"{inputs.in_valid:02x}",
            str(inputs.in_load),
            str(inputs.in_transpose),
            f"{inputs.in_matrix:x}",
            str(inputs.store_valid),
            f"{inputs.store_matrix:x}",
            f"{inputs.store_row:02x}",
            f"{inputs.store_data:016x}",
            lanes_hex(list(inputs.in_data)),
            f"{outputs.out_valid:02x}",
            lanes_hex([value if (outputs.out_valid >> lane) & 1 else 0
                       for lane, value in enumerate(outputs.out_data)]),
            f"{outputs.errors:02x}",
        ]
        stream.write(" ".join(fields) + "\n")
    return model


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Likasi-BMM reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("misr", help="print the fault-free BIST signatures")

    vectors = commands.add_parser("vectors", help="write workload vectors with expected results")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--cycles", type=int, default=2000)
    vectors.add_argument("--load-every", type=int, default=400)
    vectors.add_argument("--out", default="-")

    product = commands.add_parser("product", help="multiply one element by a stored matrix")
    product.add_argument("--seed", type=int, default=1)
    product.add_argument("--element", type=lambda text: int(text, 0), required=True)
    product.add_argument("--transpose", action="store_true")

    arguments = parser.parse_args(argv)

    if arguments.command == "misr":
        fail, misr, reads = march_c_minus()
        for k in range(SRAMS):
            print(f"sram{k} misr {misr:016x} lo {misr & 0xFFFFFFFF:08x} hi {misr >> 32:08x} fail {int(fail)}")
        print(f"reads {reads} operations {march_operations()}")
        return 0

    if arguments.command == "vectors":
        sequence = workload_inputs(arguments.seed, arguments.cycles, arguments.load_every)
        if arguments.out == "-":
            write_vectors(sys.stdout, sequence)
        else:
            with open(arguments.out, "w") as stream:
                stream.write("# written by model/bmm_model.py vectors "
                             f"--seed {arguments.seed} --cycles {arguments.cycles} "
                             f"--load-every {arguments.load_every}\n")
                write_vectors(stream, sequence)
        return 0

    if arguments.command == "product":
        rows = random_matrix(random.Random(arguments.seed))
        array = load_array(rows, arguments.transpose)
        print(f"{gf2_product(arguments.element & MASK64, array):016x}")
        return 0

    return 1


if __name__ == "__main__":
    sys.exit(main())
