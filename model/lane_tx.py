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


def crc12_update(crc, word):
    for bit in range(63, -1, -1):
        feedback = ((crc >> 11) ^ (word >> bit)) & 1
        crc = (crc << 1) & CRC_MASK
        if feedback:
            crc ^= CRC_POLY
    return crc


def scramble(history, word):
    # History bit 0 is the last bit sent, so s(t-39) is bit 38 and s(t-58) bit 57
    out = 0
    for bit in range(63, -1, -1):
        s = ((word >> bit) ^ (history >> 38) ^ (history >> 57)) & 1
        history = ((history << 1) | s) & SCRAMBLER_MASK
        out |= s << bit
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
    """One lane: scrambler, CRC-12 of each multiblock and sync words."""

    def __init__(self, seed=0x3FF_FFFF_FFFF_FFFF, block=0):
        self.history = seed & SCRAMBLER_MASK
        self.block = block
        self.multiblock = 0
        self.crc = 0
        self.previous_crc = 0
        self.bad_crc = set()

    def corrupt_crc(self, multiblock):
        # The CRC of this multiblock goes out with the next one, inverted
        self.bad_crc.add(multiblock)

    def send(self, payload):
        sent_crc = self.previous_crc
        if self.multiblock - 1 in self.bad_crc:
            sent_crc ^= CRC_MASK
        header = header_for(sync_bit(self.block, sent_crc))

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
