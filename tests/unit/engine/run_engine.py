#!/usr/bin/env python3
"""Engine unit tests: MAC lane bench, then full iterations against the model."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

ENGINE_RTL = [
    "rtl/dpd_sequencer.sv", "rtl/dpd_mac_array.sv", "rtl/dpd_mac_lane.sv",
    "rtl/dpd_solve.sv", "rtl/dpd_solve_mul.sv",
    "rtl/dpd_sram_256x64.sv", "rtl/dpd_sram_128x64.sv", "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_basis.sv", "rtl/dpd_basis_fir.sv", "rtl/dpd_basis_terms.sv", "rtl/dpd_fdelay.sv",
    "rtl/dpd_frontend_booth.sv", "rtl/dpd_frontend_mult.sv",
]
CELL_MODEL = "tests/unit/top/icg_model.sv"
FLAGS = ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4"]

# Window, loop delay, damping and earlier steps of each vector set
VECTOR_SETS = [
    ("near", ["--seed", "1", "--delay", "-12.4", "--damping", "64", "--steps", "1"]),
    ("late", ["--seed", "2", "--delay", "-20.7", "--damping", "64", "--steps", "3"]),
    ("early", ["--seed", "5", "--delay", "-3.1", "--damping", "16", "--steps", "2"]),
    ("edge", ["--seed", "9", "--delay", "-29.6", "--damping", "200", "--steps", "1"]),
]


def build(top, sources, folder, parameters=()):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *FLAGS, "--top-module", top, "-Mdir", str(folder), "-o", top,
               *parameters, *[str(ROOT / s) for s in sources]]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"engine: build of {top} failed")
    return folder / top


def run(binary, *args):
    result = subprocess.run([str(binary), *args], cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines) \
        and not any(line.startswith("FAIL") for line in lines)
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "engine"))
    parser.add_argument("--lanes", default="6,7,8")
    args = parser.parse_args()
    folder = Path(args.build)
    failures = 0

    # MAC lane
    print("engine: building the MAC lane bench")
    lane = build("mac_lane_tb", ["tests/unit/engine/mac_lane_tb.sv", "rtl/dpd_mac_lane.sv",
                                 "rtl/dpd_clock_gate.sv", CELL_MODEL], folder / "lane")
    passed, lines = run(lane)
    print(f"engine: mac_lane {'passed' if passed else 'FAILED'}: {lines[-1] if lines else ''}")
    failures += not passed

    # Vectors from the model
    for name, options in VECTOR_SETS:
        subprocess.run([sys.executable, str(HERE / "make_vectors.py"), "--out",
                        str(folder / name), *options], check=True)

    # Full iterations for each lane count
    for lanes in [int(x) for x in args.lanes.split(",")]:
        print(f"engine: building the engine bench for LANES = {lanes}")
        binary = build("engine_tb", ["tests/unit/engine/engine_tb.sv", *ENGINE_RTL, CELL_MODEL,
                                     *[str(p.relative_to(ROOT)) for p in sorted((ROOT / "models").glob("*.sv"))]],
                       folder / f"engine{lanes}", [f"-GLANES={lanes}"])
        for index, (name, _) in enumerate(VECTOR_SETS):
            path = str(index % 2)
            passed, lines = run(binary, f"+vectors={folder / name}", f"+path={path}")
            cycles = next((line.split()[3] for line in lines if "done after" in line), "?")
            print(f"engine: LANES {lanes} {name} path {path}: {'passed' if passed else 'FAILED'}, {cycles} cycles")
            failures += not passed
        passed, lines = run(binary, f"+vectors={folder / 'near'}", "+link_fault=1")
        print(f"engine: LANES {lanes} link error: {'passed' if passed else 'FAILED'}")
        failures += not passed

    print("engine: all passed" if failures == 0 else f"engine: {failures} FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
