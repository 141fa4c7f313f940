"""Vectors for the engine unit test, from the iteration model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import engine  # noqa: E402
import frontend  # noqa: E402
import pa  # noqa: E402


def write(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delay", type=float, default=-12.4)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--damping", type=int, default=64)
    parser.add_argument("--steps", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Build a window and a present set from earlier iterations
    ref = pa.reference_signal(1024, args.seed)
    obs = pa.observe(ref, args.delay)
    taps = (1638, -3277, 6554, 16384)
    weights = [(0, 0)] * 16
    for _ in range(args.steps - 1):
        weights = engine.iterate(obs, ref, weights, args.damping, taps, args.lanes)["w_candidate"]
    result = engine.iterate(obs, ref, weights, args.damping, taps, args.lanes)

    # Write the memories, settings and expected results
    write(os.path.join(args.out, "obs.hex"), frontend.observation_words(obs), 16)
    write(os.path.join(args.out, "ref.hex"), frontend.reference_words(ref), 32)
    write(os.path.join(args.out, "present.hex"), [engine.coefficient_word(w) for w in weights], 9)
    write(os.path.join(args.out, "expected.hex"),
          [engine.coefficient_word(w) for w in result["w_candidate"]], 9)
    write(os.path.join(args.out, "residual.hex"),
          [((r[0] & 0xFFFF) << 16) | (r[1] & 0xFFFF) for r in result["residual"]], 8)
    write(os.path.join(args.out, "settings.hex"),
          [args.damping, taps[0] & 0xFFFF, taps[1] & 0xFFFF, taps[2] & 0xFFFF, taps[3] & 0xFFFF,
           result["delay_int"], result["delay_frac"]], 4)
    print(f"vectors: delay {result['delay_int']} + {result['delay_frac']}/256, "
          f"block shift {result['block_shift']}, written to {args.out}")


if __name__ == "__main__":
    main()
