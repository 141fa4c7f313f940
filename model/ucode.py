"""Microcode of the iteration: instruction words and the default program."""

import argparse
import os

END = 0
CAPTURE = 1
CORRELATE = 2
PEAK = 3
BASIS = 4
RESIDUAL = 5
GRAM = 6
FACTOR = 7
LINK_WAIT = 8
SEND = 9

WORD_FIRST = 8
WORD_LAST = 247
ENTRY_LAST = 151


def instruction(opcode, lag_first=0, lag_last=0, word_first=0, word_last=0,
                entry_first=0, entry_last=0):
    word = opcode << 60
    word |= (entry_last & 0xFF) << 40
    word |= (entry_first & 0xFF) << 32
    word |= (word_first & 0xFF) << 16
    word |= (word_last & 0xFF)
    if opcode == CORRELATE:
        word |= (lag_first & 0x1F) << 8
        word |= (lag_last & 0x1F)
    return word


def default_program():
    return [
        instruction(CAPTURE),
        instruction(CORRELATE, lag_first=0, lag_last=31),
        instruction(PEAK),
        instruction(BASIS),
        instruction(RESIDUAL, word_first=WORD_FIRST, word_last=WORD_LAST),
        instruction(GRAM, word_first=WORD_FIRST, word_last=WORD_LAST,
                    entry_first=0, entry_last=ENTRY_LAST),
        instruction(FACTOR),
        instruction(LINK_WAIT),
        instruction(SEND),
        instruction(END),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "ucode.hex")
    parser.add_argument("-o", "--output", default=default)
    args = parser.parse_args()

    # Write one 16-digit word a line
    program = default_program()
    with open(args.output, "w") as out:
        for word in program:
            out.write(f"{word:016x}\n")
    print(f"ucode: {len(program)} words to {args.output}")


if __name__ == "__main__":
    main()
