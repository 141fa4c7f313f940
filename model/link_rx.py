"""Lane receive path model"""

from dataclasses import dataclass, field

CRC_POLY = 0x80F
MASK64 = (1 << 64) - 1
LOCK_BLOCKS = 64
WINDOW_BLOCKS = 64
BAD_HEADERS = 16
BLOCKS = 32

# Sync-bit positions of the CRC, bit 11 first
CRC_BLOCKS = [1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15]

SOB = 1
CRC_DONE = 2
CRC_ERR = 4


def crc12(crc, word):
    for i in range(63, -1, -1):
        feedback = ((crc >> 11) ^ (word >> i)) & 1
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def descramble(tail, word):
    stream = ((tail & ((1 << 58) - 1)) << 64) | word
    plain = 0
    for i in range(64):
        bit = (stream >> i) ^ (stream >> (i + 39)) ^ (stream >> (i + 58))
        plain |= (bit & 1) << i
    return plain


def scramble(tail, plain):
    """Scramble a word, the inverse of descramble."""
    stream = (tail & ((1 << 58) - 1)) << 64
    for i in range(63, -1, -1):
        bit = ((plain >> i) ^ (stream >> (i + 39)) ^ (stream >> (i + 58))) & 1
        stream |= bit << i
    return stream & MASK64


@dataclass
class Offer:
    data: int
    tag: int


@dataclass
class Events:
    lock_lost: bool = False
    misaligned: bool = False
    crc_failed: bool = False


@dataclass
class LaneReceiver:
    locked: bool = False
    count: int = 0
    bad: int = 0
    aligned: bool = False
    block_next: int = 0
    history: int = 0
    tail: int = 0
    crc: int = 0
    crc_kept: int = 0
    crc_valid: bool = False
    received: int = 0
    events: Events = field(default_factory=Events)

    def block(self, header, data):
        """Take one presented block. Returns the offer to the buffer or None."""
        self.events = Events()
        header_ok = header in (1, 2)
        sync = (header >> 1) & 1
        plain = descramble(self.tail, data)
        number = self.block_next
        pattern = (self.history & 0xF) == 0 and sync == 1
        locked_before = self.locked

        # Tag the word from the state before this block
        offer = None
        if self.aligned:
            tag = SOB if number == 0 else 0
            if number == 15 and self.crc_valid:
                tag |= CRC_DONE
                if ((self.received << 1) | sync) & 0xFFF != self.crc_kept:
                    tag |= CRC_ERR
                    self.events.crc_failed = True
            offer = Offer(plain, tag)

        # Header lock
        lock_drop = False
        if not self.locked:
            if header_ok:
                if self.count == LOCK_BLOCKS - 1:
                    self.locked = True
                    self.count = 0
                    self.bad = 0
                else:
                    self.count += 1
            else:
                self.count = 0
        else:
            if not header_ok and self.bad == BAD_HEADERS - 1:
                lock_drop = True
                self.locked = False
                self.count = 0
                self.bad = 0
                self.events.lock_lost = True
            else:
                if self.count == WINDOW_BLOCKS - 1:
                    self.bad = 0
                elif not header_ok:
                    self.bad += 1
                self.count = (self.count + 1) % WINDOW_BLOCKS

        # CRC over the scrambled payloads
        if self.aligned:
            start = 0 if number == 0 else self.crc
            self.crc = crc12(start, data)
            if number == BLOCKS - 1:
                self.crc_kept = self.crc
                self.crc_valid = True
            if number < 16 and number % 4 != 0:
                self.received = ((self.received << 1) | sync) & 0x7FF

        # Multiblock alignment
        if lock_drop or not locked_before:
            self.aligned = False
        elif self.aligned:
            if number == BLOCKS - 1 and not pattern:
                self.aligned = False
                self.events.misaligned = True
            self.block_next = (number + 1) % BLOCKS
        elif pattern:
            self.aligned = True
            self.block_next = 0
        if not self.aligned:
            self.crc_valid = False

        self.history = ((self.history << 1) | sync) & 0xF
        self.tail = data & ((1 << 58) - 1)
        return offer


def samples(word):
    """The two 32-bit samples of a lane word, earlier first."""
    return [(word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF]


def path_stream(even_words, odd_words):
    """Samples of one path from the words of its even and odd lanes."""
    stream = []
    for even, odd in zip(even_words, odd_words):
        stream += samples(even) + samples(odd)
    return stream
