#!/usr/bin/env python3
"""Power tables of a sign-off run

Sums the power check's figures by kind, its per-instance table by unit and by
macro, and adds each macro's access duty from the duty probe's log. With
--before it sets a second run's figures beside each row.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
DUTY_LINE = re.compile(r"^SRAM_DUTY \S*?dut\.(\S+)\.u_duty_probe cycles (\d+) writes (\d+) reads (\d+)$")


def fail(message):
    print(f"power_report: FAIL {message}")
    sys.exit(1)


def read_run(folder):
    """Figures by kind, and instance power summed by unit and by macro, in mW"""
    try:
        figures = json.load(open(f"{folder}/report.json"))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {folder}/report.json: {error}")
    missing = [kind for kind in KINDS if kind not in figures]
    if missing:
        fail(f"{folder}/report.json has no {', '.join(missing)}")
    units = defaultdict(float)
    macros = {}
    rows = 0
    try:
        with open(f"{folder}/power/instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                power = float(row["total_w"]) * 1e3
                parts = row["instance"].split(".")
                unit = parts[0] if len(parts) > 1 else "top level (clock tree, ports, fill)"
                unit = re.sub(r"^g_lane\[\d+\]$", "lane reset synchronizers", unit)
                units[unit] += power
                if row["cell"].startswith("fakeram"):
                    macros[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3, power)
                rows += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {folder}/power/instances.tsv: {error}")
    if rows == 0 or len(macros) != 15:
        fail(f"{folder}/power/instances.tsv has {rows} rows and {len(macros)} macros, not 15")
    return figures, units, macros


def read_duty(path):
    """Cycles, writes and reads of each macro from the duty probe's log"""
    duty = {}
    passed = False
    for line in open(path):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        found = DUTY_LINE.match(line)
        if found:
            duty[found.group(1)] = tuple(int(value) for value in found.groups()[1:])
    if not passed:
        fail(f"{path} has no BENCH PASS")
    if len(duty) != 15:
        fail(f"{path} gives the duty of {len(duty)} macros, not 15")
    return duty


def table(headers, rows):
    """An RST simple table"""
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder (report.json, power/instances.tsv)")
    parser.add_argument("--duty", help="log of the duty probe on the workload test")
    parser.add_argument("--before", help="an earlier run's sign-off output folder")
    parser.add_argument("--core-cycles", type=int, default=0,
                        help="core_clk cycles of the power window (the duty probe's largest count by default)")
    parser.add_argument("--duty-only", action="store_true", help="print the duty table alone")
    args = parser.parse_args()

    if args.duty_only:
        duty = read_duty(args.duty)
        core_cycles = max(value[0] for value in duty.values())
        print(table(["macro", "clock cycles", "writes", "reads", "duty %"],
                    [[name, cycles, writes, reads, f"{100.0 * (writes + reads) / core_cycles:.2f}"]
                     for name, (cycles, writes, reads) in sorted(duty.items())]))
        return

    print(f"power_report: reading {args.run}")
    figures, units, macros = read_run(args.run)
    before = read_run(args.before) if args.before else None

    def pair(now, then):
        return [f"{now:.2f}"] + ([f"{then:.2f}", f"{now - then:+.2f}"] if before else [])

    extra = ["before", "change"] if before else []
    print("Power by kind (mW)\n")
    print(table(["figure", "mW"] + extra,
                [[kind] + pair(figures[kind], before[0][kind] if before else 0) for kind in KINDS]))

    print("\nInstance power by unit (mW, the fixed macro allowance excluded)\n")
    names = sorted(set(units) | set(before[1] if before else []), key=lambda name: -units.get(name, 0.0))
    rows = [[name] + pair(units.get(name, 0.0), before[1].get(name, 0.0) if before else 0) for name in names]
    rows.append(["sum"] + pair(sum(units.values()), sum(before[1].values()) if before else 0))
    print(table(["unit", "mW"] + extra, rows))

    duty = read_duty(args.duty) if args.duty else {}
    core_cycles = args.core_cycles or (max(value[0] for value in duty.values()) if duty else 0)
    print("\nMacros (mW of the instance table; duty over the window's core cycles)\n")
    headers = ["macro", "cell", "clock pin mW", "total mW"] + (["total before"] if before else [])
    if duty:
        headers += ["writes", "reads", "duty %"]
    rows = []
    for name in sorted(macros):
        cell, internal, total = macros[name]
        row = [name.removesuffix(".u_macro"), cell, f"{internal:.3f}", f"{total:.3f}"]
        if before:
            row.append(f"{before[2][name][2]:.3f}" if name in before[2] else "none")
        if duty:
            wrapper = name.removesuffix(".u_macro")
            if wrapper not in duty:
                fail(f"no duty for {wrapper}")
            _, writes, reads = duty[wrapper]
            row += [writes, reads, f"{100.0 * (writes + reads) / core_cycles:.2f}"]
        rows.append(row)
    print(table(headers, rows))
    if duty:
        print(f"\nDuty over {core_cycles} core_clk cycles of the workload test, from time zero to its end.")


if __name__ == "__main__":
    main()
