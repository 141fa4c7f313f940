#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import fnmatch
import gzip
import re
import sys

import struct
import zlib

import numpy

PREFIX = "eco_spare_"

# Kinds and the master families that serve them
FAMILIES = {
    "inv": "INVx", "buf": "BUFx", "nand2": "NAND2x", "nor2": "NOR2x",
    "and2": "AND2x", "or2": "OR2x", "xor2": "XOR2x", "xnor2": "XNOR2x",
    "aoi21": "AOI21x", "oai21": "OAI21x", "dff": "DFFHQNx", "sdff": "SDFHx",
    "low": "TIELOx",
}
REGISTERS = ("DFF", "SDF")
OUTPUTS = {"Y", "QN", "L"}

failures = []


def fail(message):
    print(f"spare_report: FAIL {message}")
    failures.append(message)


def settings(path):
    """Read the SPARE_* settings of the flow, line continuations joined."""
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    found = {}
    for line in text.splitlines():
        match = re.match(r"export (SPARE_[A-Z_]+) = (.*)$", line)
        if match:
            found[match.group(1)] = match.group(2).split()
    for key in ("SPARE_REACH", "SPARE_FOCUS_REACH", "SPARE_FOCUS"):
        if key not in found:
            sys.exit(f"spare_report: FAIL {path} has no {key}")
    return float(found["SPARE_REACH"][0]), float(found["SPARE_FOCUS_REACH"][0]), found["SPARE_FOCUS"]


def read_lefs(paths):
    """Size and class of every master."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        for line in opener(path, "rt"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    """Components with their masters and centres, and the pins of every net."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    components = {}
    for record in text[text.index(";", start) + 1:end].split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if not match:
            sys.exit(f"spare_report: FAIL unplaced or unread component: {record[:80]}")
        name, master, _, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    for record in text[text.index(";", start) + 1:end].split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        net = record.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
        for inst, pin in connections:
            pins[(inst.replace("\\", ""), pin)] = net
    return components, pins


def write_image(path, die, macros, clusters, width=360):
    """Draw the macros and the spare clusters as a PNG."""
    scale = width / die[0]
    height = int(round(die[1] * scale))
    picture = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    picture[:, :] = (24, 24, 24)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = height - max(int(y0 * scale) + 1, int(y1 * scale)), height - int(y0 * scale)
        picture[max(0, top):bottom, max(0, left):right] = colour

    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, (110, 110, 120))
    colours = {"b": (80, 200, 90), "g": (230, 200, 60), "f": (230, 70, 60)}
    for role, x, y in clusters:
        fill(x - 1.6, y - 1.6, x + 1.6, y + 1.6, colours.get(role, (255, 255, 255)))
    rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--list", help="write the spare list here")
    parser.add_argument("--image", help="draw the macros and clusters here")
    args = parser.parse_args()

    reach, focus_reach, focus = settings(args.settings)
    masters = read_lefs(args.lef)
    print(f"spare_report: reading {args.layout}")
    components, pins = read_def(args.layout)

    # Sort components into spares and function cells
    spares = {kind: [] for kind in FAMILIES}
    macros = []
    clusters = {}
    spare_rows = []
    cells = []
    focus_cells = []
    for name, (master, x, y, orient) in components.items():
        if master not in masters:
            fail(f"{name} has master {master}, which no LEF holds")
            continue
        width, height = masters[master]["size"]
        centre = (x + width / 2, y + height / 2)
        if masters[master]["class"] == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        if name.startswith(PREFIX):
            match = re.match(rf"{PREFIX}([a-z]\d+)_([a-z0-9]+)_(\d+)$", name)
            if not match or match.group(2) not in FAMILIES:
                fail(f"{name} is no known spare kind")
                continue
            kind = match.group(2)
            if not master.startswith(FAMILIES[kind]):
                fail(f"{name} is a {master}, not a {FAMILIES[kind]}*")
            spares[kind].append(centre)
            clusters.setdefault(match.group(1), []).append(centre)
            spare_rows.append((name, kind, master, x, y, orient))
            continue
        if masters[master]["class"] != "CORE":
            continue
        cells.append(centre)
        if master.startswith(REGISTERS) and any(fnmatch.fnmatchcase(name, pattern) for pattern in focus):
            focus_cells.append(centre)
    print(f"spare_report: {len(cells)} standard cells, {len(focus_cells)} focus registers, {len(spare_rows)} spares")
    if not cells or not focus_cells:
        fail("no standard cells or no focus cells found")

    # Check ties and open outputs
    loose = 0
    for name, kind, master, x, y, orient in spare_rows:
        cluster = name[len(PREFIX):].split("_")[0]
        for pin in ("A", "B", "A1", "A2", "D", "SE", "SI", "CLK"):
            net = pins.get((name, pin))
            if net is not None and net != f"{PREFIX}{cluster}_low":
                loose += 1
                fail(f"{name}/{pin} is on {net}, not on its cluster's tie")
        for pin in OUTPUTS:
            net = pins.get((name, pin))
            if net is None:
                continue
            if kind == "low" and pin == "L" and net == f"{PREFIX}{cluster}_low":
                continue
            loose += 1
            fail(f"{name}/{pin} drives {net}")
    tied = sum(1 for (inst, pin), net in pins.items() if inst.startswith(PREFIX) and net.endswith("_low"))
    print(f"spare_report: {tied} spare pins on their cluster's tie, {loose} elsewhere")
    if tied == 0:
        fail("no spare pin is tied")

    # Measure the reach of each kind
    points = numpy.array(cells)
    focus_points = numpy.array(focus_cells) if focus_cells else numpy.zeros((0, 2))
    print(f"spare_report: {'kind':6} {'count':>5} {'worst um':>9} {'focus um':>9}  farthest cell")
    for kind in FAMILIES:
        places = numpy.array(spares[kind])
        if len(places) == 0:
            fail(f"no spare of kind {kind}")
            continue
        worst = numpy.zeros(len(points))
        for begin in range(0, len(points), 20000):
            chunk = points[begin:begin + 20000]
            distance = numpy.abs(chunk[:, None, 0] - places[None, :, 0]) + numpy.abs(chunk[:, None, 1] - places[None, :, 1])
            worst[begin:begin + 20000] = distance.min(axis=1)
        focus_worst = 0.0
        if len(focus_points):
            distance = numpy.abs(focus_points[:, None, 0] - places[None, :, 0]) + \
                numpy.abs(focus_points[:, None, 1] - places[None, :, 1])
            focus_worst = float(distance.min(axis=1).max())
        far = points[int(worst.argmax())]
        print(f"spare_report: {kind:6} {len(places):5d} {worst.max():9.1f} {focus_worst:9.1f}  at {far[0]:.1f} {far[1]:.1f}")
        if worst.max() > reach:
            fail(f"{kind}: a cell at {far[0]:.1f} {far[1]:.1f} um is {worst.max():.1f} um from the nearest spare, over {reach} um")
        if focus_worst > focus_reach:
            fail(f"{kind}: a focus cell is {focus_worst:.1f} um from the nearest spare, over {focus_reach} um")

    # Write the list for metal-only fixes
    if args.list:
        with open(args.list, "w") as listing:
            listing.write("# Spare cells of fecht_dpd, written by scripts/spare_report.py from the final layout\n")
            listing.write("name,kind,master,x_um,y_um,orient\n")
            for name, kind, master, x, y, orient in sorted(spare_rows):
                listing.write(f"{name},{kind},{master},{x:.3f},{y:.3f},{orient}\n")
        print(f"spare_report: wrote {len(spare_rows)} spares to {args.list}")

    # Draw the clusters
    if args.image:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.layout).read())
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.layout).read()).group(1))
        middles = [(name[0], sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
                   for name, places in clusters.items()]
        write_image(args.image, (int(die.group(3)) / units, int(die.group(4)) / units), macros, middles)
        print(f"spare_report: drew {len(middles)} clusters in {args.image}")

    if failures:
        print(f"spare_report: FAIL {len(failures)} problems")
        sys.exit(1)
    print(f"spare_report: PASS reach {reach} um, focus reach {focus_reach} um")


if __name__ == "__main__":
    main()
