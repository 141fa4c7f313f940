"""Lane transmitter for the unit benches"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import link_rx  # noqa: E402


class Transmitter:
    """Scrambles words and sends the sync word with the CRC of the last multiblock."""

    def __init__(self, tail=0):
        self.tail = tail
        self.block = 0
        self.crc = 0
        self.crc_sent = 0

    def sync_bit(self):
        block = self.block
        if block in link_rx.CRC_BLOCKS:
            bit = 11 - link_rx.CRC_BLOCKS.index(block)
            return (self.crc_sent >> bit) & 1
        return 1 if block % 4 == 0 and block < 28 or block == 31 else 0

    def send(self, plain):
        """Returns (header, scrambled word) of the next block."""
        sync = self.sync_bit()
        word = link_rx.scramble(self.tail, plain)
        self.tail = word & ((1 << 58) - 1)
        self.crc = link_rx.crc12(0 if self.block == 0 else self.crc, word)
        if self.block == 31:
            self.crc_sent = self.crc
        self.block = (self.block + 1) % 32
        return (2 if sync else 1), word


def lane_words(samples, odd):
    """Lane words of one path: the even lane takes 4k and 4k+1, the odd lane 4k+2 and 4k+3."""
    first = 2 if odd else 0
    return [(samples[k] << 32) | samples[k + 1] for k in range(first, len(samples) - 1, 4)]


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def random_samples(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def check_sync_pattern():
    tx = Transmitter()
    bits = []
    for _ in range(32):
        bits.append(tx.sync_bit())
        tx.send(0)
    expected = [1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0,
                1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1]
    assert bits == expected, bits


if __name__ == "__main__":
    check_sync_pattern()
    rng = random.Random(1)
    tx = Transmitter()
    rx = link_rx.LaneReceiver()
    offers = 0
    for plain in [rng.getrandbits(64) for _ in range(400)]:
        header, word = tx.send(plain)
        offers += rx.block(header, word) is not None
    print(f"lane_stream: {offers} offers from 400 blocks")
