#!/usr/bin/env python3
"""Drop one spare cluster from a layout"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS", start)
header_end = text.index(";", start) + 1
records = text[header_end:end].split(";")[:-1]

# Find the lattice cluster nearest the middle of the die
area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
middle_x = (int(area.group(1)) + int(area.group(3))) / 2
middle_y = (int(area.group(2)) + int(area.group(4))) / 2
places = {}
for record in records:
    match = re.match(r"\s*- eco_spare_(b\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)", record, re.S)
    if match:
        places.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
if not places:
    sys.exit("spare_drop_cluster: the layout has no lattice cluster")
cluster = min(places, key=lambda name: abs(places[name][0] - middle_x) + abs(places[name][1] - middle_y))

# Write the layout without it
kept = [record for record in records if not re.match(rf"\s*- eco_spare_{cluster}_", record)]
header = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {len(kept)} ;", text[start:header_end])
with open(target, "w") as layout:
    layout.write(text[:start] + header + ";".join(kept) + ";\n" + text[end:])
print(f"spare_drop_cluster: dropped {len(records) - len(kept)} cells of cluster {cluster} into {target}")
