# Lane transmitter model

BLOCKS_PER_MULTIBLOCK = 32
CRC_POLY = 0x80F
CRC_MASK = 0xFFF
SCRAMBLER_MASK = (1 << 58) - 1
WORD_MASK = (1 << 64) - 1

# Positions of the CRC bits in the sync word, bit 11 first
CRC_BLOCKS = (1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15)
MARKER_BLOCKS = (0, 4, 8, 12, 16, 20, 24, 31)


def pack_sample(i_part, q_part):
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def unpack_sample(sample):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed((sample >> 16) & 0xFFFF), signed(sample & 0xFFFF)


def crc12_update(crc, word):
    for bit in range(63, -1, -1):
        feedback = ((crc >> 11) ^ (word >> bit)) & 1
        crc = (crc << 1) & CRC_MASK
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc12(words):
    crc = 0
    for word in words:
        crc = crc12_update(crc, word)
    return crc


def scramble(history, word):
    # History bit 0 is the last bit sent, so s(t-39) is bit 38 and s(t-58) bit 57
    out = 0
    for bit in range(63, -1, -1):
        s = ((word >> bit) ^ (history >> 38) ^ (history >> 57)) & 1
        history = ((history << 1) | s) & SCRAMBLER_MASK
        out |= s << bit
    return history, out


def descramble(history, word):
    out = 0
    for bit in range(63, -1, -1):
        s = (word >> bit) & 1
        d = s ^ ((history >> 38) & 1) ^ ((history >> 57) & 1)
        history = ((history << 1) | s) & SCRAMBLER_MASK
        out |= d << bit
    return history, out


def sync_bit(block, previous_crc):
    if block in MARKER_BLOCKS:
        return 1
    if block in CRC_BLOCKS:
        return (previous_crc >> (11 - CRC_BLOCKS.index(block))) & 1
    return 0


def header_for(bit):
    return 0b10 if bit else 0b01


class LaneTransmitter:
    """One lane: scrambler, CRC-12 of each multiblock and sync words.

    Faults are keyed by the transmitter's own multiblock count and block
    number, so a generator can place them against the sample stream.
    """

    def __init__(self, seed=0x3FF_FFFF_FFFF_FFFF, block=0):
        self.history = seed & SCRAMBLER_MASK
        self.block = block
        self.multiblock = 0
        self.crc = 0
        self.previous_crc = 0
        self.bad_crc = set()
        self.bad_header = set()
        self.slips = {}

    def corrupt_crc(self, multiblock):
        # The CRC of this multiblock goes out with the next one, inverted
        self.bad_crc.add(multiblock)

    def corrupt_header(self, multiblock, block):
        self.bad_header.add((multiblock, block))

    def slip(self, multiblock, block, blocks):
        # Jump the block counter so that the end marker arrives early or late
        self.slips[(multiblock, block)] = blocks

    def send(self, payload):
        key = (self.multiblock, self.block)
        if key in self.slips:
            self.block = (self.block + self.slips.pop(key)) % BLOCKS_PER_MULTIBLOCK
            key = (self.multiblock, self.block)

        sent_crc = self.previous_crc
        if self.multiblock - 1 in self.bad_crc:
            sent_crc ^= CRC_MASK
        header = header_for(sync_bit(self.block, sent_crc))
        if key in self.bad_header:
            header = 0b00 if header == 0b01 else 0b11

        self.history, data = scramble(self.history, payload & WORD_MASK)
        self.crc = crc12_update(self.crc, data)

        self.block += 1
        if self.block == BLOCKS_PER_MULTIBLOCK:
            self.previous_crc = self.crc
            self.crc = 0
            self.block = 0
            self.multiblock += 1
        return header, data

    def run(self, payloads):
        return [self.send(word) for word in payloads]


def lane_of(path, sample):
    return 2 * path + ((sample >> 1) & 1)


def split_path(samples):
    """Two lane word lists of one path from its samples (length a multiple of 4)."""
    even = []
    odd = []
    for base in range(0, len(samples) - len(samples) % 4, 4):
        even.append((samples[base] << 32) | samples[base + 1])
        odd.append((samples[base + 2] << 32) | samples[base + 3])
    return even, odd


def split_lanes(path0, path1):
    lane0, lane1 = split_path(path0)
    lane2, lane3 = split_path(path1)
    return [lane0, lane1, lane2, lane3]


def merge_path(even, odd):
    samples = []
    for first, second in zip(even, odd):
        samples += [first >> 32, first & 0xFFFFFFFF, second >> 32, second & 0xFFFFFFFF]
    return samples


def transmit(words, seed=0x3FF_FFFF_FFFF_FFFF):
    return LaneTransmitter(seed).run(words)


def check():
    # Descramble and recheck every CRC of a short random stream
    import random
    generator = random.Random(7)
    words = [generator.getrandbits(64) for _ in range(4 * BLOCKS_PER_MULTIBLOCK)]
    stream = transmit(words)
    history = 0
    received = []
    for _, data in stream:
        history, word = descramble(history, data)
        received.append(word)
    assert received[1:] == words[1:], "descrambler lost the stream"
    for start in range(0, len(stream) - BLOCKS_PER_MULTIBLOCK, BLOCKS_PER_MULTIBLOCK):
        expected = crc12(data for _, data in stream[start:start + BLOCKS_PER_MULTIBLOCK])
        sync = [header >> 1 for header, _ in stream[start + 32:start + 64]]
        carried = 0
        for block in CRC_BLOCKS:
            carried = (carried << 1) | sync[block]
        assert carried == expected, "CRC field differs"
    print("lane_tx: scrambler and CRC round trip passed")


if __name__ == "__main__":
    check()
