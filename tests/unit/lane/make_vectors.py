"""Vectors for the lane unit benches"""

import pathlib
import random
import sys

from lane_stream import Transmitter, lane_words, random_samples, write_hex, check_sync_pattern
import link_rx

LINK_WORDS = 16384


def lane_vectors(rng):
    """One lane stream with gaps, CRC faults, header faults, a slip and a reset."""
    tx = Transmitter(rng.getrandbits(58))
    cycles = []

    # Send noise before the first lock
    for _ in range(40):
        cycles.append((0, rng.random() < 0.8, rng.randrange(4), rng.getrandbits(64)))

    multiblock = 0
    while multiblock < 60:
        for block in range(32):
            while rng.random() < 0.1:
                cycles.append((0, 0, rng.randrange(4), rng.getrandbits(64)))
            header, word = tx.send(rng.getrandbits(64))

            # Corrupt a payload bit, then a CRC sync bit
            if multiblock == 10 and block == 20:
                word ^= 1 << rng.randrange(64)
            if multiblock == 14 and block == 7:
                header ^= 3

            # Add invalid headers on command blocks, too few and then enough to drop lock
            if multiblock in (18, 19) and block in (17, 18, 19, 21, 22, 23, 25):
                header = 0
            if multiblock == 20 and block == 17:
                header = 0
            if multiblock in (26, 27) and block in (17, 18, 19, 21, 22, 23, 25, 26):
                header = 0

            # Slip one block
            if multiblock == 36 and block == 9:
                continue

            reset = 1 if multiblock == 48 and 3 <= block < 15 else 0
            cycles.append((reset, 1, header, word))
        multiblock += 1

    rx = link_rx.LaneReceiver()
    expected = []
    counts = [0, 0, 0]
    for reset, valid, header, word in cycles:
        offer = None
        events = link_rx.Events()
        if reset:
            rx = link_rx.LaneReceiver()
        elif valid:
            offer = rx.block(header, word)
            events = rx.events
        flags = [events.lock_lost, events.misaligned, events.crc_failed]
        counts = [c + f for c, f in zip(counts, flags)]
        event_bits = sum(int(f) << i for i, f in enumerate(flags))
        if offer is None:
            expected.append(event_bits << 64)
        else:
            expected.append((((8 | offer.tag) << 3 | event_bits) << 64) | offer.data)
    inputs = [(r << 67) | (v << 66) | (h << 64) | w for r, v, h, w in cycles]
    return inputs, expected, counts


def link_vectors(rng):
    """Four lanes of two paths, continuous from block 0."""
    lanes = []
    paths = []
    for path in range(2):
        samples = random_samples(rng, 4 * LINK_WORDS)
        paths.append(samples)
        for odd in (False, True):
            tx = Transmitter(rng.getrandbits(58))
            words = []
            for plain in lane_words(samples, odd):
                header, word = tx.send(plain)
                words.append((header << 64) | word)
            lanes.append(words)
    return lanes, paths


def main():
    build = pathlib.Path(sys.argv[1])
    build.mkdir(parents=True, exist_ok=True)
    check_sync_pattern()
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 7)

    inputs, expected, counts = lane_vectors(rng)
    write_hex(build / "lane_in.hex", inputs, 17)
    write_hex(build / "lane_expected.hex", expected, 18)
    with open(build / "lane_counts.svh", "w") as out:
        out.write(f"localparam int CYCLES = {len(inputs)};\n")
        out.write(f"localparam int LOCK_LOST = {counts[0]};\n")
        out.write(f"localparam int MISALIGNED = {counts[1]};\n")
        out.write(f"localparam int CRC_FAILED = {counts[2]};\n")
    offered = sum(1 for e in expected if e >> 70)
    print(f"make_vectors: lane stream of {len(inputs)} cycles, {offered} offers, "
          f"events lock {counts[0]} misaligned {counts[1]} crc {counts[2]}")

    lanes, paths = link_vectors(rng)
    for index, words in enumerate(lanes):
        write_hex(build / f"link_lane{index}.hex", words, 17)
    for index, samples in enumerate(paths):
        write_hex(build / f"link_path{index}.hex", samples, 8)
    print(f"make_vectors: link streams of {LINK_WORDS} words a lane")


if __name__ == "__main__":
    main()
