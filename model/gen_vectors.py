#!/usr/bin/env python3
# Testbench vector generator

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402
import lane_tx  # noqa: E402
import link_rx  # noqa: E402
import pa  # noqa: E402
import ucode  # noqa: E402

CASE_MAGIC = 0xFD9DCA5E
STREAM = 2048
MULTIBLOCK_CYCLES = 128
STREAM_MULTIBLOCKS = STREAM // MULTIBLOCK_CYCLES

# Release at core edge T0 + 28 T after the block-0 edge of a zero-offset lane,
# one cycle inside the release window's upper end, so run sample n leaves the
# deskew in cycle P + 2 + n, 30 core cycles after its word was on the pins
RELEASE_PHASE = 28
DELIVERY_LATENCY = RELEASE_PHASE + 2

CAP_START = 16
BULK_DELAY = 58
DAMPING = 64
FIR_TAPS = [328, -1311, 2621, 14746]

# A second low-pass set with the same DC gain, whose Booth digits take the other "one" flag
# in 27 of the 32 digits of the four taps
OTHER_FIR_TAPS = [-515, 2098, 1672, 13129]

# Loop delays in actuator samples, giving peaks near the middle and the ends
# of the fitted lag range (1 to 30), and drive levels from light to full
STREAMS = {
    0: {"seed": 11, "loop_delay": 41.3, "peak": 0.7},
    1: {"seed": 12, "loop_delay": 55.4, "peak": 0.95},
    2: {"seed": 13, "loop_delay": 25.6, "peak": 0.35},
    3: {"seed": 14, "loop_delay": 37.8, "peak": 0.8, "real": True},
}

# Stream 3 keeps the real parts of its signal and of the amplifier, so every sum of the
# iteration has a zero imaginary part
REAL_TERMS = {key: complex(value.real, 0.0) for key, value in pa.TERMS.items()}

SHIFTS = 9
PEAK_CACHE = {}

HEADER = "// Made by model/gen_vectors.py from the reference model; do not edit\n"


def windows(multiblock, latency=DELIVERY_LATENCY, cap_start=CAP_START, bulk_delay=BULK_DELAY):
    """First actuator sample and first observation sample of a capture.

    Edge 0 samples the release in grid cycle 128 j + 28, and the reference
    window is the ref_data of edges C + 1 to C + 512, two actuator samples
    each. The observation window is what the deskew delivers in cycles
    C + B + 1 to C + B + 512.
    """
    release = MULTIBLOCK_CYCLES * multiblock + RELEASE_PHASE
    ref_first = 2 * (release + cap_start + 1)
    obs_first = release + cap_start + bulk_delay + 1 - latency
    return ref_first, obs_first


def take(samples, first, count):
    return [samples[(first + index) % len(samples)] for index in range(count)]


def peak_word(result):
    return (result["delay_int"] << 8) | result["delay_frac"]


class Stream:
    def __init__(self, number, seed, loop_delay, peak, real=False):
        self.number = number
        self.loop_delay = loop_delay
        self.reference = [pa.reference_signal(2 * STREAM, seed + path, peak=peak) for path in range(2)]
        terms = pa.TERMS
        if real:
            self.reference = [[(i, 0) for i, _ in samples] for samples in self.reference]
            terms = REAL_TERMS
        self.observation = [pa.observe(self.reference[path], loop_delay, terms=terms) for path in range(2)]

    def window(self, path, multiblock, cap_start, latency=DELIVERY_LATENCY):
        ref_first, obs_first = windows(multiblock, latency, cap_start)
        ref = take(self.reference[path], ref_first, 2 * engine.SAMPLES)
        obs = take(self.observation[path], obs_first, engine.SAMPLES)
        return ref, obs

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "obs.hex"), "w") as out:
            out.write(HEADER)
            for cycle in range(STREAM):
                path0 = lane_tx.pack_sample(*self.observation[0][cycle])
                path1 = lane_tx.pack_sample(*self.observation[1][cycle])
                out.write(f"{(path1 << 32) | path0:016x}\n")
        with open(os.path.join(folder, "ref.hex"), "w") as out:
            out.write(HEADER)
            for cycle in range(STREAM):
                word = 0
                for path in (1, 0):
                    for sample in (2 * cycle, 2 * cycle + 1):
                        word = (word << 32) | lane_tx.pack_sample(*self.reference[path][sample])
                out.write(f"{word:032x}\n")


class Case:
    def __init__(self, name, stream, program, present=None, cap_start=CAP_START, damping=DAMPING,
                 fir_taps=FIR_TAPS):
        self.name = name
        self.cap_start = cap_start
        self.damping = damping
        self.fir_taps = fir_taps
        self.stream = stream
        self.program = program
        self.present = [list(words) for words in present] if present else [[(0, 0)] * engine.TERMS] * 2
        self.initial = [list(words) for words in self.present]
        self.iterations = []
        self.peaks = [0] * (STREAM_MULTIBLOCKS * SHIFTS)

    def iterate(self, path, multiblock, sends=True):
        """Add an iteration; a clean one commits its candidate as the new present set.

        With multiblock None the release may come in any multiblock of the
        stream, so every one is modelled, and the path's present set is then
        unknown to later iterations.
        """
        choices = range(STREAM_MULTIBLOCKS) if multiblock is None else [multiblock]
        peaks = [0] * STREAM_MULTIBLOCKS
        words = [[0] * engine.TERMS for _ in range(STREAM_MULTIBLOCKS)]
        for choice in choices:
            ref, obs = self.stream.window(path, choice, self.cap_start)
            result = engine.iterate(obs, ref, self.present[path], self.damping, self.fir_taps)
            peaks[choice] = peak_word(result)
            words[choice] = [engine.coefficient_word(w) for w in result["w_candidate"]]
            print(f"{self.name}: iteration {len(self.iterations)} path {path} multiblock {choice} "
                  f"peak {result['delay_int']}+{result['delay_frac']}/256 sends {int(sends)}")
        if sends:
            self.present[path] = result["w_candidate"] if multiblock is not None else None
        self.iterations.append((path, -1 if multiblock is None else multiblock, sends, peaks, words))

    def peak_only(self, path, multiblock, latency=DELIVERY_LATENCY):
        """PEAK of a capture and correlation alone, as the short program leaves it."""
        key = (self.stream.number, path, multiblock, self.cap_start, latency)
        if key not in PEAK_CACHE:
            ref, obs = self.stream.window(path, multiblock, self.cap_start, latency)
            stored = [engine.store(v) for v in engine.correlate(obs, ref)]
            _, _, delay_int, delay_frac = engine.peak_fit(stored)
            PEAK_CACHE[key] = (delay_int << 8) | delay_frac
        return PEAK_CACHE[key]

    def peak_table(self):
        """PEAK of path 0 for a release in each multiblock, with the deskew 4 cycles early to 4 late."""
        self.peaks = [self.peak_only(0, multiblock, DELIVERY_LATENCY + shift)
                      for multiblock in range(STREAM_MULTIBLOCKS)
                      for shift in range(-(SHIFTS // 2), SHIFTS // 2 + 1)]

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        params = [0] * 64
        params[0] = CASE_MAGIC
        params[1] = self.cap_start
        params[2] = BULK_DELAY
        params[3] = self.damping
        for tap, value in enumerate(self.fir_taps):
            params[4 + tap] = value & 0xFFFF
        params[8] = RELEASE_PHASE
        params[9] = len(self.program)
        params[10] = len(self.iterations)
        params[11] = self.stream.number
        params[12] = DELIVERY_LATENCY
        for index, (path, multiblock, sends, _, _) in enumerate(self.iterations):
            params[16 + 4 * index] = path
            params[17 + 4 * index] = multiblock
            params[19 + 4 * index] = int(sends)
        write_lines(os.path.join(folder, "params.hex"), [f"{value & 0xFFFFFFFF:08x}" for value in params])
        write_lines(os.path.join(folder, "peaks.hex"), [f"{value:08x}" for value in self.peaks])
        write_lines(os.path.join(folder, "ucode.hex"), [f"{word:016x}" for word in self.program])
        present = [engine.coefficient_word(w) for path in range(2) for w in self.initial[path]]
        write_lines(os.path.join(folder, "present.hex"), [f"{word:09x}" for word in present])
        # Write the PEAK of iteration i after a release in multiblock j at line 16 i + j, and its
        # coefficients from line 256 i + 16 j
        peaks = [peak for iteration in self.iterations for peak in iteration[3]]
        write_lines(os.path.join(folder, "expect_peak.hex"), [f"{value:08x}" for value in peaks or [0]])
        coefficients = [word for iteration in self.iterations for words in iteration[4] for word in words]
        write_lines(os.path.join(folder, "coef.hex"), [f"{word:09x}" for word in coefficients or [0]])


def write_lines(path, lines):
    with open(path, "w") as out:
        out.write(HEADER)
        for line in lines:
            out.write(line + "\n")


def short_program():
    return [
        ucode.instruction(ucode.CAPTURE),
        ucode.instruction(ucode.CORRELATE, lag_first=0, lag_last=31),
        ucode.instruction(ucode.PEAK),
        ucode.instruction(ucode.END),
    ]


def split_program():
    """The default program with the correlation, residual and Gram passes each split in two.

    A Gram pass over entries 0 to 17 comes first and is then done again in full. It leaves the
    entry cursor inside row 1, so the next pass must start again from entry 0.
    """
    return [
        ucode.instruction(ucode.CAPTURE),
        ucode.instruction(ucode.CORRELATE, lag_first=0, lag_last=13),
        ucode.instruction(ucode.CORRELATE, lag_first=14, lag_last=31),
        ucode.instruction(ucode.PEAK),
        ucode.instruction(ucode.BASIS),
        ucode.instruction(ucode.RESIDUAL, word_first=ucode.WORD_FIRST, word_last=127),
        ucode.instruction(ucode.RESIDUAL, word_first=128, word_last=ucode.WORD_LAST),
        ucode.instruction(ucode.GRAM, word_first=ucode.WORD_FIRST, word_last=ucode.WORD_LAST,
                          entry_first=0, entry_last=17),
        ucode.instruction(ucode.GRAM, word_first=ucode.WORD_FIRST, word_last=ucode.WORD_LAST,
                          entry_first=0, entry_last=135),
        ucode.instruction(ucode.GRAM, word_first=ucode.WORD_FIRST, word_last=ucode.WORD_LAST,
                          entry_first=136, entry_last=ucode.ENTRY_LAST),
        ucode.instruction(ucode.FACTOR),
        ucode.instruction(ucode.LINK_WAIT),
        ucode.instruction(ucode.SEND),
        ucode.instruction(ucode.END),
    ]


def link_program():
    return [
        ucode.instruction(ucode.CAPTURE),
        ucode.instruction(ucode.LINK_WAIT),
        ucode.instruction(ucode.SEND),
        ucode.instruction(ucode.END),
    ]


def check_link_layer(stream):
    """Send every lane of the stream through the transmitter and the receive model.

    One multiblock of each lane carries a wrong CRC, and the receive model
    must report exactly that one and return every payload.
    """
    lanes = lane_tx.split_lanes([lane_tx.pack_sample(*s) for s in stream.observation[0]],
                                [lane_tx.pack_sample(*s) for s in stream.observation[1]])
    for lane, words in enumerate(lanes):
        words = words + words
        transmitter = lane_tx.LaneTransmitter()
        transmitter.corrupt_crc(5 + lane)
        receiver = link_rx.LaneReceiver()
        failures = []
        offered = 0
        for index, (header, data) in enumerate(transmitter.run(words)):
            offer = receiver.block(header, data)
            if receiver.events.misaligned or receiver.events.lock_lost:
                raise SystemExit(f"link check: lane {lane} lost alignment at block {index}")
            if receiver.events.crc_failed:
                failures.append(index // lane_tx.BLOCKS_PER_MULTIBLOCK - 1)
            if offer is not None:
                offered += 1
                if offer.data != words[index]:
                    raise SystemExit(f"link check: lane {lane} block {index} differs after the receive model")
        if offered < len(words) // 2 or failures != [5 + lane]:
            raise SystemExit(f"link check: lane {lane} gave {offered} words and CRC failures {failures}")
    print("link check: transmitter and receive model agree on all four lanes")


def lane_stream(stream, words=64):
    """Header and data of lane 0 for words 1 to 64, as the testbench sends them after power-up.

    The testbench transmitter starts with the scrambler all ones and a zero
    CRC, and its first word is word 1 of the stream, which is block 1.
    """
    even, _ = lane_tx.split_path([lane_tx.pack_sample(*s) for s in stream.observation[0]])
    transmitter = lane_tx.LaneTransmitter(block=1)
    return [(header << 64) | data for header, data in transmitter.run(even[1:words + 1])]


def initial_set(path):
    # A present set near the amplifier's own terms, so an update starts from non-zero values
    scale = [1, 4, 16, 64]
    guess = {(1, 0): 0.9, (1, 1): 0.05, (3, 0): -0.1 + 0.04j}
    words = [(0, 0)] * engine.TERMS
    for (order, tap), value in guess.items():
        value = value / scale[(order - 1) // 2] * (1 + 0.3 * path)
        words[4 * ((order - 1) // 2) + tap] = (round(value.real * 32768), round(value.imag * 32768))
    return words


def build(root):
    streams = {number: Stream(number, **settings) for number, settings in STREAMS.items()}
    for number, stream in streams.items():
        folder = os.path.join(root, f"stream{number}")
        stream.write(folder)
        write_lines(os.path.join(folder, "lane0.hex"), [f"{word:017x}" for word in lane_stream(stream)])
    check_link_layer(streams[0])

    zero = [(0, 0)] * engine.TERMS
    full = ucode.default_program()
    cases = []

    # Model the workload, path 0 from zero and path 1 from a loaded set
    workload = Case("workload", streams[0], full, [zero, initial_set(1)])
    workload.iterate(0, None)
    workload.iterate(1, None)
    cases.append(workload)

    # Tabulate the PEAK of the short program for every release multiblock and delivery latency
    for name in ("latency", "reset", "apb", "overflow"):
        case = Case(name, streams[0], short_program())
        case.peak_table()
        cases.append(case)

    # Give the lane faults a program that only captures, waits and sends
    cases.append(Case("lane_faults", streams[0], link_program()))

    # Model one iteration for the back-pressure run, under a program with split passes
    backpressure = Case("backpressure", streams[0], split_program(), [zero, initial_set(1)])
    backpressure.iterate(1, 11)
    cases.append(backpressure)

    # Put the correlation peak at both ends of the lag range, the second under the other FIR taps
    for number, name, path, damping, taps in ((1, "lag_low", 0, 600, FIR_TAPS),
                                              (2, "lag_high", 1, 8, OTHER_FIR_TAPS)):
        case = Case(name, streams[number], full, damping=damping, fir_taps=taps)
        case.iterate(path, 2)
        cases.append(case)

    # Model an iteration of the real-valued stream
    real = Case("real_signal", streams[3], full)
    real.iterate(0, 3)
    cases.append(real)

    # Model an iteration with a link error and the one after it, from the same present set
    hold = Case("link_hold", streams[0], full, [initial_set(0), zero])
    hold.iterate(0, 4, sends=False)
    hold.iterate(0, 6)
    cases.append(hold)

    # End the observation window at sample 2 of a multiblock (C + B = 132), so that the link
    # status stays open for most of two multiblocks
    late = Case("late_fault", streams[0], link_program(), cap_start=74)
    for multiblock in (1, 3, 5):
        late.iterations.append((0, multiblock, False, [0] * STREAM_MULTIBLOCKS,
                                [[0] * engine.TERMS] * STREAM_MULTIBLOCKS))
    cases.append(late)

    for case in cases:
        case.write(root)
        print(f"{case.name}: written")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    build(args.out)


if __name__ == "__main__":
    main()
