#!/usr/bin/env python3
"""Basis unit test: model vectors, RTL build and bench runs."""

import argparse
import cmath
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import frontend  # noqa: E402

UNIT_SOURCES = [
    "rtl/dpd_frontend_booth.sv",
    "rtl/dpd_frontend_mult.sv",
    "rtl/dpd_fdelay.sv",
    "rtl/dpd_basis_terms.sv",
    "rtl/dpd_basis_fir.sv",
    "rtl/dpd_basis.sv",
]
SUPPORT_SOURCES = [
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_clock_gate.sv",
    "models/fakeram_256x128.sv",
    "tests/unit/top/icg_model.sv",
]
BENCH = "tests/unit/frontend/frontend_tb.sv"

LOW_PASS = (-1100, 1900, 6300, 9600)
FULL_SCALE_TAPS = (32767, -32768, 32767, 32767)


def tone_signal(rng, count, peak):
    """A few random tones scaled to the given peak magnitude."""
    tones = [(rng.uniform(-0.2, 0.2), rng.uniform(0.3, 1.0), rng.uniform(0, 6.3))
             for _ in range(5)]
    raw = [sum(a * cmath.exp(1j * (2 * cmath.pi * f * n + p)) for f, a, p in tones)
           for n in range(count)]
    scale = peak * 32768 / max(abs(v) for v in raw)
    return [(max(-32768, min(32767, round(v.real * scale))),
             max(-32768, min(32767, round(v.imag * scale)))) for v in raw]


def extreme_signal(rng, count):
    return [(rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
             rng.choice((-32768, 32767, rng.randint(-32768, 32767)))) for _ in range(count)]


CASES = {
    "nominal": dict(seed=1, delay_int=13, delay_frac=77, taps=LOW_PASS, peak=0.45),
    "early": dict(seed=2, delay_int=0, delay_frac=0, taps=LOW_PASS, peak=0.49),
    "late": dict(seed=3, delay_int=31, delay_frac=255, taps=(0, 0, 0, 16384), peak=0.3),
    "odd": dict(seed=4, delay_int=1, delay_frac=128, taps=(300, -2500, 4000, 14000), peak=0.5),
    "full_scale": dict(seed=5, delay_int=6, delay_frac=201, taps=FULL_SCALE_TAPS, peak=None),
    "overload": dict(seed=6, delay_int=20, delay_frac=3, taps=(-32768, 0, 32767, -32768), peak=0.95),
}


def hex_lines(values, digits):
    return "".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)


def write_case(folder, seed, delay_int, delay_frac, taps, peak):
    rng = random.Random(seed)
    if peak is None:
        ref = extreme_signal(rng, frontend.REFERENCE_SAMPLES)
        obs = extreme_signal(rng, frontend.SAMPLES)
    else:
        ref = tone_signal(rng, frontend.REFERENCE_SAMPLES, peak)
        obs = tone_signal(rng, frontend.SAMPLES, min(0.99, 1.5 * peak))
    terms, target = frontend.build(ref, obs, delay_int, delay_frac, taps)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "ref.hex").write_text(hex_lines(frontend.reference_words(ref), 32))
    (folder / "obs.hex").write_text(hex_lines(frontend.observation_words(obs), 16))
    (folder / "config.hex").write_text(hex_lines([delay_int, delay_frac, *taps], 8))
    basis = [word for macro in frontend.basis_words(terms) for word in macro]
    (folder / "basis.hex").write_text(hex_lines(basis, 32))
    (folder / "target.hex").write_text(hex_lines(frontend.observation_words(target), 16))


def run(command, log):
    print("  $ " + " ".join(str(c) for c in command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("FRONTEND_BUILD", "build/unit/frontend"),
                        help="folder for vectors, objects and logs")
    parser.add_argument("--extra", action="append", default=[],
                        help="another source file for the build")
    parser.add_argument("--cases", default=",".join(CASES), help="comma-separated case names")
    args = parser.parse_args()

    build = Path(args.build)
    if not build.is_absolute():
        build = ROOT / build
    names = [name for name in args.cases.split(",") if name]
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"unknown case: {', '.join(unknown)}")

    sources = SUPPORT_SOURCES + args.extra + UNIT_SOURCES + [BENCH]
    missing = [path for path in sources if not (ROOT / path).exists()]
    if missing:
        sys.exit(f"FAIL: missing sources: {', '.join(missing)}")

    # Write the vectors from the model
    print(f"Writing {len(names)} cases to {build / 'cases'}", flush=True)
    for name in names:
        write_case(build / "cases" / name, **CASES[name])
        print(f"  {name}", flush=True)

    # Build the bench
    print("Building the bench", flush=True)
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--build-jobs", "4", "--top-module", "frontend_tb",
               "-Mdir", str(objects)] + sources
    build.mkdir(parents=True, exist_ok=True)
    if run(command, build / "build.log") != 0:
        sys.exit(f"FAIL: the bench did not build, see {build / 'build.log'}")

    # Run every case back to back, then an aborted pass
    runs = {
        "sequence": ["+restart"] + [f"+case{i}={build / 'cases' / n}" for i, n in enumerate(names)],
        "abort": ["+abort", f"+case0={build / 'cases' / names[0]}"],
    }
    failed = []
    for run_name, plusargs in runs.items():
        print(f"Run {run_name}", flush=True)
        log = build / f"{run_name}.log"
        code = run([str(objects / "Vfrontend_tb")] + plusargs + ["+period_ns=0.678168"], log)
        lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
        for line in lines:
            if line.startswith(("  ", "ERROR", "Pass", "Abort")):
                print("    " + line.strip(), flush=True)
        if code != 0 or not lines or lines[-1].strip() != "BENCH PASS":
            failed.append(run_name)
            print(f"  {run_name}: FAIL, see {log}", flush=True)
        else:
            print(f"  {run_name}: PASS", flush=True)

    if failed:
        sys.exit(f"FAIL: {', '.join(failed)}")
    print("PASS")


if __name__ == "__main__":
    main()
