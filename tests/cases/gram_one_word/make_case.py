#!/usr/bin/env python3
# Gram passes over one word

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import engine  # noqa: E402
import gen_vectors  # noqa: E402
import model_rounds  # noqa: E402
import ucode  # noqa: E402

HEADER = "// Made by tests/cases/gram_one_word/make_case.py from the reference model; do not edit\n"
PROGRAM_WORDS = 8

# GRAM instructions of each program as (first entry, last entry, first word, last word). The
# programs run on the stores of the lag run's last model round.
PROGRAMS = [
    [(0, ucode.ENTRY_LAST, 100, 100)],
    [(0, engine.GRAM_ENTRIES - 1, 100, 101), (engine.GRADIENT_BASE, ucode.ENTRY_LAST, 100, 100)],
]


def program_words(jobs):
    words = [ucode.instruction(ucode.GRAM, word_first=word_first, word_last=word_last,
                               entry_first=entry_first, entry_last=entry_last)
             for entry_first, entry_last, word_first, word_last in jobs]
    words += [ucode.instruction(ucode.FACTOR), ucode.instruction(ucode.LINK_WAIT), ucode.instruction(ucode.SEND)]
    return words + [ucode.instruction(ucode.END)] * (PROGRAM_WORDS - len(words))


def candidates(result, present, jobs):
    stored = result["gram_stored"] + result["gradient_stored"]
    for entry_first, entry_last, word_first, word_last in jobs:
        engine.SUM_FIRST = 2 * word_first
        engine.SUM_LAST = 2 * word_last + 1
        entries, gradient = engine.gram(result["terms"], result["residual"])
        sums = entries + gradient
        for entry in range(entry_first, entry_last + 1):
            stored[entry] = engine.store(sums[entry])
    solved = engine.solve(stored[:engine.GRAM_ENTRIES], stored[engine.GRADIENT_BASE:], gen_vectors.DAMPING)
    return engine.update(present, solved["step"])


def write_hex(name, words, digits):
    with open(os.path.join(HERE, name), "w") as out:
        out.write(HEADER)
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def main():
    # Repeat the last model round, which leaves its terms, residual and candidates behind
    number, path, multiblock, taps, present, first_word = model_rounds.ROUNDS[-1]
    stream = gen_vectors.Stream(number, **gen_vectors.STREAMS[number])
    ref, obs = stream.window(path, multiblock, gen_vectors.CAP_START)
    engine.SUM_FIRST = 2 * first_word
    result = engine.iterate(obs, ref, present, gen_vectors.DAMPING, taps)
    committed = result["w_candidate"]
    print(f"round: stream {number}, path {path}, multiblock {multiblock}, delay "
          f"{result['delay_int']}+{result['delay_frac']}/256", file=sys.stderr)

    # Run each program from the committed set of that round
    words = []
    coefficients = []
    for index, jobs in enumerate(PROGRAMS):
        words += program_words(jobs)
        sent = candidates(result, committed, jobs)
        coefficients += [engine.coefficient_word(w) for w in sent]
        print(f"program {index}: {len(jobs)} GRAM jobs, coefficient 0 {coefficients[16 * index]:09x}",
              file=sys.stderr)

    write_hex("ucode.hex", words, 16)
    write_hex("present.hex", [engine.coefficient_word(w) for w in committed], 9)
    write_hex("coef.hex", coefficients, 9)


if __name__ == "__main__":
    main()
