#!/usr/bin/env python3
"""Drop the spare clusters around the middle of a layout"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS", start)
header_end = text.index(";", start) + 1
records = text[header_end:end].split(";")[:-1]

# Find the clusters of every kind within 30 um of the middle of the die
# One lattice cluster alone left no hole in release 2.1's layout, where a
# focus cluster nearby kept every cell within reach.
area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
middle_x = (int(area.group(1)) + int(area.group(3))) / 2
middle_y = (int(area.group(2)) + int(area.group(4))) / 2
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {}
for record in records:
    match = re.match(r"\s*- eco_spare_([a-z]\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)", record, re.S)
    if match:
        places.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
if not places:
    sys.exit("spare_drop_cluster: the layout has no spare cluster")
dropped = [name for name, (x, y) in places.items() if abs(x - middle_x) + abs(y - middle_y) <= 30 * units]
if not dropped:
    sys.exit("spare_drop_cluster: no spare cluster lies within 30 um of the middle")

# Write the layout without them
pattern = re.compile(r"\s*- eco_spare_(" + "|".join(dropped) + r")_")
kept = [record for record in records if not pattern.match(record)]
header = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {len(kept)} ;", text[start:header_end])
with open(target, "w") as layout:
    layout.write(text[:start] + header + ";".join(kept) + ";\n" + text[end:])
print(f"spare_drop_cluster: dropped {len(records) - len(kept)} cells of clusters {' '.join(sorted(dropped))} into {target}")
