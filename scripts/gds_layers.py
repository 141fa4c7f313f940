#!/usr/bin/env python3
"""GDS layer comparison"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

VIA_PREFIX = "VIA_"

# Masks that a metal-only change may touch
# The router draws no V0, so V0 counts with the base layers.
ROUTING = re.compile(r"^(M[1-9]|V[1-9])\b")

failures = []
start = time.time()


def say(message):
    print(f"gds_layers: {message}")


def fail(message):
    say(f"FAIL {message}")
    failures.append(message)


def read_layer_names(path):
    """Mask name of every layer and datatype, from a .lyp or from a .lyt and its .lyp."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"gds_layers: FAIL cannot read the layer map {path}: {error}")
    properties = path
    if root.tag == "technology":
        properties = os.path.join(os.path.dirname(path), root.findtext("layer-properties_file", ""))

        # Take the names of the DEF reader's map, such as DIEAREA
        for mapping in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping.text or ""):
                names[(int(layer), int(datatype))] = name
        try:
            root = ElementTree.parse(properties).getroot()
        except (OSError, ElementTree.ParseError) as error:
            sys.exit(f"gds_layers: FAIL cannot read the layer properties {properties}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name", ""))
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label.group(1).split())
    if not names:
        sys.exit(f"gds_layers: FAIL {properties} names no layer")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_layers: FAIL cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def shape_key(shape):
    """A hashable form of one shape, exact to the database unit."""
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    if shape.is_text():
        text = shape.text
        return ("text", text.string, text.trans.rot, text.trans.is_mirror(), text.x, text.y)
    if shape.is_path():
        path = shape.path
        return ("path", path.width, path.bgn_ext, path.end_ext, path.round, tuple((p.x, p.y) for p in path.each_point()))
    return ("polygon", str(shape.polygon))


def own_shapes(layout, cell):
    """Shapes drawn in a cell itself, by layer and datatype."""
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = collections.Counter(shape_key(shape) for shape in shapes.each())
    return found


def key_box(key):
    """Bounding box of a shape from its key."""
    if key[0] == "box":
        return db.Box(*key[1:])
    if key[0] == "text":
        return db.Box(key[4], key[5], key[4], key[5])
    if key[0] == "path":
        return db.Path([db.Point(x, y) for x, y in key[5]], key[1], key[2], key[3], key[4]).bbox()
    return db.Polygon.from_s(key[1]).bbox()


def orientation(code, x, y):
    """Transformation from KLayout's code of rotation and mirror."""
    return db.Trans(code % 4, code >= 4, db.Vector(x, y))


def instance_key(instance, names):
    trans = instance.trans
    key = (names[instance.cell_index], trans.rot, trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        key += (instance.na, instance.nb, instance.a.x, instance.a.y, instance.b.x, instance.b.y)
    return key


def read_side(path, label):
    say(f"reading {label} {path}")
    layout, top = read_layout(path)

    # Split the cells into vias of the routing and library cells
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    vias = {}
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        shapes = own_shapes(layout, cell)
        if cell.name.startswith(VIA_PREFIX) and cell.child_instances() == 0:
            vias[cell.cell_index()] = (cell.name, shapes, cell.bbox())
        else:
            cells[cell.name] = (shapes, collections.Counter(instance_key(instance, names) for instance in cell.each_inst()))

    # Sort the top's instances into vias and placed cells
    via_places = collections.Counter()
    placed = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in vias:
            via_places[instance_key(instance, names)] += 1
        else:
            placed[instance_key(instance, names)] += 1
    say(f"{label}: top {top.name}, {len(cells)} cells, {len(vias)} via cells, "
        f"{sum(placed.values())} placed instances, {sum(via_places.values())} vias ({time.time() - start:.0f} s)")
    return {"top": top.name, "dbu": layout.dbu, "cells": cells,
            "vias": {name: shapes for name, shapes, box in vias.values()},
            "via_boxes": {name: box for name, shapes, box in vias.values()}, "via_places": via_places,
            "placed": placed, "shapes": own_shapes(layout, top)}


def layer_label(layer, names):
    return f"{layer[0]}/{layer[1]}", names.get(layer, "(not in the map)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer-map", required=True, help="the platform's .lyt or .lyp")
    parser.add_argument("--show", type=int, default=10, help="differences listed of each kind")
    args = parser.parse_args()

    names = read_layer_names(args.layer_map)
    say(f"{len(names)} layer names from {args.layer_map}")
    before = read_side(args.before, "first")
    after = read_side(args.after, "second")
    if before["dbu"] != after["dbu"]:
        fail(f"database units differ: {before['dbu']} and {after['dbu']} um")
    if before["top"] != after["top"]:
        fail(f"top cells differ: {before['top']} and {after['top']}")

    # Compare the library cells and their own shapes
    say("comparing cells")
    for name in sorted(set(before["cells"]) - set(after["cells"]))[:args.show]:
        fail(f"cell {name} is only in the first")
    for name in sorted(set(after["cells"]) - set(before["cells"]))[:args.show]:
        fail(f"cell {name} is only in the second")
    if set(before["cells"]) ^ set(after["cells"]):
        fail(f"{len(set(before['cells']) ^ set(after['cells']))} cells are in one file only")
    changed = [name for name in sorted(set(before["cells"]) & set(after["cells"]))
               if before["cells"][name] != after["cells"][name]]
    for name in changed[:args.show]:
        shapes_before, shapes_after = before["cells"][name][0], after["cells"][name][0]
        layers = sorted(layer for layer in set(shapes_before) | set(shapes_after)
                        if shapes_before.get(layer) != shapes_after.get(layer))
        fail(f"cell {name} differs on {', '.join(' '.join(layer_label(layer, names)) for layer in layers) or 'its instances'}")
    say(f"{len(set(before['cells']) & set(after['cells']))} cells in both, {len(changed)} differ")

    # Compare the placed instances of the top
    say("comparing placed instances")
    only_first = before["placed"] - after["placed"]
    only_second = after["placed"] - before["placed"]
    unit = before["dbu"]
    for label, extra in (("first", only_first), ("second", only_second)):
        for key in sorted(extra)[:args.show]:
            fail(f"instance of {key[0]} at {key[2] * unit:.3f} {key[3] * unit:.3f} um, "
                 f"{str(orientation(key[1], 0, 0)).split()[0]}, is only in the {label}")
    if only_first or only_second:
        fail(f"{sum(only_first.values())} placed instances only in the first, {sum(only_second.values())} only in the second")
    say(f"{sum(before['placed'].values())} and {sum(after['placed'].values())} placed instances, "
        f"{sum(only_first.values())} only in the first, {sum(only_second.values())} only in the second")

    # Check that the vias stay on the routing masks
    for side in (before, after):
        for via, shapes in side["vias"].items():
            for layer in shapes:
                if not ROUTING.match(names.get(layer, "")):
                    fail(f"via cell {via} has shapes on {layer_label(layer, names)[0]} {names.get(layer, '')}")

    # Count the shapes of the top and of its vias on every layer
    say("comparing the top's shapes and vias")
    totals = {}
    reach = db.Box()
    for label, side, other in (("first", before, after), ("second", after, before)):
        count = collections.Counter()
        extra = collections.Counter()
        for layer, shapes in side["shapes"].items():
            count[layer] += sum(shapes.values())
            alone = shapes - other["shapes"].get(layer, collections.Counter())
            extra[layer] += sum(alone.values())
            for key in alone:
                reach += key_box(key)
        moved = side["via_places"] - other["via_places"]
        for key, number in side["via_places"].items():
            for layer, shapes in side["vias"][key[0]].items():
                count[layer] += number * sum(shapes.values())
        for key, number in moved.items():
            for layer, shapes in side["vias"][key[0]].items():
                extra[layer] += number * sum(shapes.values())
            reach += side["via_boxes"][key[0]].transformed(orientation(key[1], key[2], key[3]))
        totals[label] = (count, extra)
        say(f"{sum(moved.values())} vias only in the {label}")

    # List the via cells of one file only
    for label, side, other in (("first", before, after), ("second", after, before)):
        alone = sorted(set(side["vias"]) - set(other["vias"]))
        if alone:
            say(f"via cells only in the {label}: {' '.join(alone)}")

    # Fail on a via cell changed under its own name
    for via in sorted(set(before["vias"]) & set(after["vias"])):
        if before["vias"][via] != after["vias"][via]:
            fail(f"via cell {via} has different shapes in the two files")

    layers = sorted(set(totals["first"][0]) | set(totals["second"][0]))
    if not layers:
        fail("no layer has shapes in the top of either file")
    differing = [layer for layer in layers if totals["first"][1][layer] or totals["second"][1][layer]]

    # Print the table
    say(f"{len(layers)} layers in the top, {len(differing)} differ")
    if differing:
        header = f"{'layer':8} {'mask':22} {'first':>9} {'second':>9} {'only 1st':>9} {'only 2nd':>9}"
        say(header)
        say("-" * len(header))
    for layer in differing:
        number, name = layer_label(layer, names)
        say(f"{number:8} {name:22} {totals['first'][0][layer]:9d} {totals['second'][0][layer]:9d} "
            f"{totals['first'][1][layer]:9d} {totals['second'][1][layer]:9d}")
    if differing:
        say("-" * len(header))
    for layer in differing:
        if not ROUTING.match(names.get(layer, "")):
            fail(f"layer {' '.join(layer_label(layer, names))} is no metal or via mask and differs")
    if not reach.empty():
        say(f"the differences lie within {reach.left * unit:.3f} {reach.bottom * unit:.3f} "
            f"{reach.right * unit:.3f} {reach.top * unit:.3f} um")

    if failures:
        say(f"FAIL {len(failures)} problems ({time.time() - start:.0f} s)")
        sys.exit(1)
    say(f"PASS cells and placed instances are the same, {len(differing)} layers differ ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
