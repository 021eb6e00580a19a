import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--supply-layer", default="M9")
arguments = parser.parse_args()

# outline and port count of the routed layout
with open(arguments.def_file) as file:
    head = file.read(1 << 20)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)[1])
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
if not die or int(die[1]) or int(die[2]):
    sys.exit(f"{arguments.def_file}: no die area with its origin at 0 0")
width, height = int(die[3]) / units, int(die[4]) / units
with open(arguments.def_file) as file:
    ports = next((int(match[1]) for line in file if (match := re.match(r"^PINS (\d+) ;", line))), None)
if ports is None:
    sys.exit(f"{arguments.def_file}: no PINS section")

with open(arguments.abstract) as file:
    lines = file.read().split("\n")

size = next((line for line in lines if line.strip().startswith("SIZE ")), "")
if size.split()[1:4:2] != [f"{width:g}", f"{height:g}"]:
    sys.exit(f"{arguments.abstract}: {size.strip()} is not the die of {width:g} by {height:g}")

# Pin shapes sit across the die edge in the layout, half outside. They are clipped to the outline, so that every
# pin lies inside the block and touches its edge. Obstructions grow past the outline too and are set to it.
out = []
pin = None
pin_use = {}
pin_layers = {}
edges = Counter()
clipped = 0
outside = []
section = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin, section = words[1], "pin"
    elif words[:1] == ["OBS"]:
        section = "obs"
    elif words[:2] == ["END", pin] or (section == "obs" and words == ["END"]):
        section = None
    elif section == "pin" and words[:1] == ["USE"]:
        pin_use[pin] = words[1]
    elif section == "pin" and words[:1] == ["LAYER"]:
        pin_layers.setdefault(pin, set()).add(words[1])
    if words[:1] == ["RECT"] and section:
        x1, y1, x2, y2 = map(float, words[1:5])
        if section == "obs":
            line = f"{line[:line.index('RECT')]}RECT  0 0 {width:g} {height:g} ;"
        else:
            box = max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)
            if box[0] >= box[2] or box[1] >= box[3]:
                outside.append(pin)
                continue
            if box != (x1, y1, x2, y2):
                clipped += 1
                line = f"{line[:line.index('RECT')]}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"
            if pin_use.get(pin) == "SIGNAL":
                touches = [name for name, hit in (("west", box[0] == 0), ("south", box[1] == 0),
                                                  ("east", box[2] == width), ("north", box[3] == height)) if hit]
                if len(touches) != 1:
                    sys.exit(f"{arguments.abstract}: pin {pin} does not lie on exactly one edge")
                edges[touches[0]] += 1
    out.append(line)

if outside:
    sys.exit(f"{arguments.abstract}: shapes outside the outline for {' '.join(sorted(set(outside))[:5])}")
if len(pin_use) != ports:
    sys.exit(f"{arguments.abstract}: {len(pin_use)} pins against {ports} ports in the layout")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if pin_use.get(supply) != use or pin_layers.get(supply) != {arguments.supply_layer}:
        sys.exit(f"{arguments.abstract}: {supply} is not a {use} pin on {arguments.supply_layer} alone")
landings = Counter()
pin = None
for line in out:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["PORT"] and pin in ("VDD", "VSS"):
        landings[pin] += 1

with open(arguments.out, "w") as file:
    file.write("\n".join(out))
signals = sum(edges.values())
print(f"abstract: {width:g} x {height:g} um, {signals} signal pins "
      f"({', '.join(f'{edge} {edges[edge]}' for edge in ('north', 'south', 'east', 'west'))}), "
      f"{clipped} shapes clipped to the outline, landings VDD {landings['VDD']} VSS {landings['VSS']}")
