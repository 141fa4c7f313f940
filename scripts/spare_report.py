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
    "aoi21": "AOI21x", "oai21": "OAI21x", "sdff": "SDFHx",
    "low": "TIELOx",
}
REGISTERS = ("DFF", "SDF")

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
    """Size, class and signal pins of every master."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            lines = opener(path, "rt").readlines()
        except OSError as error:
            sys.exit(f"spare_report: FAIL cannot read {path}: {error}")
        name = None
        pin = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
            elif not name:
                continue
            elif pin:
                if words[:1] == ["DIRECTION"]:
                    pin["direction"] = words[1]
                elif words[:1] == ["USE"]:
                    pin["use"] = words[1]
                elif words[:2] == ["END", pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND") and pin["direction"] in ("INPUT", "OUTPUT"):
                        masters[name][pin["direction"].lower() + "s"].append(pin["name"])
                    pin = None
            elif words[:1] == ["PIN"]:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["END", name]:
                name = None
    return masters


def section(text, keyword, path):
    """Body of one DEF section, after its count line."""
    head = re.search(rf"^{keyword} \d+ ;", text, re.M)
    if not head:
        sys.exit(f"spare_report: FAIL {path} has no {keyword} section")
    end = text.find(f"\nEND {keyword}", head.end())
    if end < 0:
        sys.exit(f"spare_report: FAIL {path} has no END {keyword}")
    return text[head.end():end]


def read_def(path):
    """Components with their masters and places, and the pins of every net."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"spare_report: FAIL cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"spare_report: FAIL {path} has no units or no die area")
    units = int(units.group(1))
    die = (int(area.group(3)) / units, int(area.group(4)) / units)

    components = {}
    for record in section(text, "COMPONENTS", path).split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if not match:
            sys.exit(f"spare_report: FAIL unplaced or unread component: {record[:80]}")
        name, master, _, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    nets = {}
    for record in section(text, "NETS", path).split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        net = record.split()[1]
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])]
        nets[net] = connections
        for connection in connections:
            pins[connection] = net
    return die, components, pins, nets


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


def nearest(points, places):
    """Distance from every point to its nearest place, and that place's index."""
    distance = numpy.zeros(len(points))
    index = numpy.zeros(len(points), dtype=int)
    for begin in range(0, len(points), 20000):
        chunk = points[begin:begin + 20000]
        span = numpy.abs(chunk[:, None, 0] - places[None, :, 0]) + numpy.abs(chunk[:, None, 1] - places[None, :, 1])
        index[begin:begin + 20000] = span.argmin(axis=1)
        distance[begin:begin + 20000] = span[numpy.arange(len(chunk)), index[begin:begin + 20000]]
    return distance, index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--list", help="write the spare list here")
    parser.add_argument("--image", help="draw the macros and clusters here")
    args = parser.parse_args()

    reach, focus_reach, focus = settings(args.settings)
    print(f"spare_report: reading {len(args.lef)} LEFs")
    masters = read_lefs(args.lef)
    print(f"spare_report: reading {args.layout}")
    die, components, pins, nets = read_def(args.layout)

    # Sort components into spares and function cells
    macros = []
    clusters = {}
    spare_rows = []
    cells = []
    focus_cells = []
    focus_names = []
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
            if not masters[master]["outputs"] or (kind != "low" and not masters[master]["inputs"]):
                fail(f"{name}: the LEF gives {master} no signal pins")
            clusters.setdefault(match.group(1), []).append(centre)
            spare_rows.append((name, kind, master, x, y, orient, centre))
            continue
        if masters[master]["class"] != "CORE":
            continue
        cells.append(centre)
        if master.startswith(REGISTERS) and any(fnmatch.fnmatchcase(name, pattern) for pattern in focus):
            focus_cells.append(centre)
            focus_names.append(name)
    print(f"spare_report: {len(cells)} standard cells, {len(focus_cells)} focus registers, {len(spare_rows)} spares")
    if not cells or not focus_cells:
        fail("no standard cells or no focus cells found")

    # Check each cluster's tie
    for cluster in sorted(clusters):
        tie = f"{PREFIX}{cluster}_low"
        driver = f"{PREFIX}{cluster}_low_1"
        outputs = masters.get(components.get(driver, ("",))[0], {}).get("outputs", [])
        if tie not in nets:
            fail(f"cluster {cluster} has no tie net {tie}")
        elif not any(inst == driver and pin in outputs for inst, pin in nets[tie]):
            fail(f"{tie} is not driven by {driver}")

    # Sort the spares into free and used
    # A spare is free while every input is on its cluster's tie and its
    # output is open. The tie cell is free while its net reaches only its
    # own cluster's spares, and used once it holds a fix's input low.
    used = {}
    broken = set()
    tied = 0
    loose = 0
    for name, kind, master, x, y, orient, centre in spare_rows:
        cluster = name[len(PREFIX):].split("_")[0]
        tie = f"{PREFIX}{cluster}_low"
        drives = []
        moved = False
        for pin in masters[master]["inputs"]:
            net = pins.get((name, pin))
            if net is None:
                fail(f"{name}/{pin} is open, neither on its cluster's tie nor on a fix's net")
                broken.add(name)
            elif net == tie:
                tied += 1
            else:
                loose += 1
                moved = True
        for pin in masters[master]["outputs"]:
            net = pins.get((name, pin))
            if net is None and kind == "low":
                fail(f"{name}/{pin} is open, so it holds no tie")
                broken.add(name)
            if net is None:
                continue
            if kind == "low" and net == tie:
                tied += 1
                if any(not inst.startswith(f"{PREFIX}{cluster}_") for inst, _ in nets[net]):
                    drives.append(net)
                continue
            loose += 1
            drives.append(net)
        if moved or drives:
            used[name] = (kind, drives)
    print(f"spare_report: {tied} spare pins on their cluster's tie, {loose} elsewhere")
    if tied == 0:
        fail("no spare pin is tied")
    free_count = len(spare_rows) - len(used) - len(broken - set(used))
    print(f"spare_report: {len(used)} spares used, {free_count} free, {len(broken)} with an open pin")
    for name in sorted(used):
        kind, drives = used[name]
        print(f"spare_report: used {name} {kind} drives {' '.join(drives) if drives else 'no net'}")

    # Measure the reach of each kind over the free spares
    points = numpy.array(cells) if cells else numpy.zeros((0, 2))
    focus_points = numpy.array(focus_cells) if focus_cells else numpy.zeros((0, 2))
    print("spare_report: reach over the free spares")
    print(f"spare_report: {'kind':6} {'count':>5} {'used':>4} {'worst um':>9} {'focus um':>9}  farthest cell")
    changes = []
    for kind in FAMILIES:
        every = [(name, centre) for name, k, master, x, y, orient, centre in spare_rows if k == kind]
        free = [(name, centre) for name, centre in every if name not in used and name not in broken]
        if not free:
            fail(f"no free spare of kind {kind}")
            continue
        places = numpy.array([centre for name, centre in free])
        worst, _ = nearest(points, places)
        focus_worst, focus_index = nearest(focus_points, places)
        far = points[int(worst.argmax())] if len(points) else (0.0, 0.0)
        worst_max = float(worst.max()) if len(points) else 0.0
        focus_max = float(focus_worst.max()) if len(focus_points) else 0.0
        in_use = sum(1 for name, centre in every if name in used)
        print(f"spare_report: {kind:6} {len(every):5d} {in_use:4d} {worst_max:9.1f} {focus_max:9.1f}"
              f"  at {far[0]:.1f} {far[1]:.1f}")
        if worst_max > reach:
            fail(f"{kind}: a cell at {far[0]:.1f} {far[1]:.1f} um is {worst_max:.1f} um from the nearest spare, over {reach} um")
        # A fix takes the spares beside the logic that it changes, so the focus
        # reach holds for the kinds that it used only over every spare
        if focus_max > focus_reach and not in_use:
            fail(f"{kind}: a focus cell is {focus_max:.1f} um from the nearest spare, over {focus_reach} um")
        if focus_max > focus_reach and in_use:
            focus_all = float(nearest(focus_points, numpy.array([centre for name, centre in every]))[0].max())
            print(f"spare_report: {kind}: the free spares reach the focus cells within {focus_max:.1f} um, "
                  f"every {kind} spare within {focus_all:.1f} um")
            if focus_all > focus_reach:
                fail(f"{kind}: a focus cell is {focus_all:.1f} um from the nearest spare, over {focus_reach} um")

        # Compare with the reach that the used spares gave
        if free and len(free) < len(every) and len(points) and len(focus_points):
            places = numpy.array([centre for name, centre in every])
            before = float(nearest(points, places)[0].max())
            focus_before = float(nearest(focus_points, places)[0].max())
            farthest = int(focus_worst.argmax())
            changes.append(f"{kind} without its {len(every) - len(free)} used or open: worst {before:.1f} -> {worst_max:.1f} um, "
                           f"focus {focus_before:.1f} -> {focus_max:.1f} um at {focus_names[farthest]} "
                           f"(nearest free {free[focus_index[farthest]][0]})")
    for line in changes:
        print(f"spare_report: {line}")

    # Write the list for metal-only fixes
    if args.list:
        with open(args.list, "w") as listing:
            listing.write("# Spare cells of fecht_dpd, written by scripts/spare_report.py from the final layout\n")
            listing.write("name,kind,master,x_um,y_um,orient,state\n")
            for name, kind, master, x, y, orient, centre in sorted(spare_rows):
                state = "used" if name in used else "open" if name in broken else "free"
                listing.write(f"{name},{kind},{master},{x:.3f},{y:.3f},{orient},{state}\n")
        print(f"spare_report: wrote {len(spare_rows)} spares, {len(used)} used, to {args.list}")

    # Draw the clusters
    if args.image:
        middles = [(name[0], sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
                   for name, places in clusters.items()]
        write_image(args.image, die, macros, middles)
        print(f"spare_report: drew {len(middles)} clusters in {args.image}")

    if failures:
        print(f"spare_report: FAIL {len(failures)} problems")
        sys.exit(1)
    print(f"spare_report: PASS reach {reach} um over the free spares, focus reach {focus_reach} um over the free spares "
          f"of the kinds that no fix used and over every spare of the others")


if __name__ == "__main__":
    main()
