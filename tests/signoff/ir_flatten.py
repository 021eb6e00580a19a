#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s*(PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)(.*)$")
VIA_NAME = re.compile(r"^\s*-\s+(\S+)\s")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")

# a mirror about the lane's vertical axis, as the top places a lane with FN
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def sections(path):
    found = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if name is None and words and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and len(words) == 3:
                name = words[0]
                found[name] = [line]
            elif name is not None:
                found[name].append(line)
                if words[:2] == ["END", name]:
                    name = None
            elif words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "UNITS", "DIEAREA", "DESIGN"):
                found.setdefault("header", []).append(line)
    for name in ("header", "VIAS", "COMPONENTS", "SPECIALNETS"):
        if name not in found:
            sys.exit(f"flatten: {path} has no {name} section")
    return found


def master_widths(lefs, units):
    widths = {}
    for path in lefs:
        master = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            match = SIZE.match(line)
            if master and match:
                widths[master] = round(float(match.group(1)) * units)
    if not widths:
        sys.exit("flatten: no cell sizes in the LEF files")
    return widths


def die_size(header):
    for line in header:
        match = re.match(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x0, y0, x1, y1 = map(int, match.groups())
            return x0, y0, x1 - x0, y1 - y0
    sys.exit("flatten: no rectangular DIEAREA")


def special_routing(lines):
    body = []
    for line in lines[1:-1]:
        words = line.split()
        if words[:1] == ["-"]:
            if words[1] not in ("VDD", "VSS"):
                sys.exit(f"flatten: special net {words[1]} is neither VDD nor VSS")
            net = words[1]
            continue
        if words[:2] == ["+", "USE"]:
            continue
        if words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]:
            body.append((net, line.rstrip().rstrip(";").rstrip()))
        elif words == [";"]:
            continue
        else:
            sys.exit(f"flatten: unread special wiring: {line.strip()[:80]}")
    return body


class Placement:
    def __init__(self, x, y, orient, width, origin):
        if orient not in ("N", "FN"):
            sys.exit(f"flatten: lane orientation {orient} is not handled")
        self.x, self.y, self.mirror, self.width = x, y, orient == "FN", width
        self.origin_x, self.origin_y = origin

    def point(self, x, y):
        local_x, local_y = x - self.origin_x, y - self.origin_y
        return (self.x + self.width - local_x if self.mirror else self.x + local_x), self.y + local_y


# A mirrored lane places its vias at mirrored points in their own orientation, which is only right for vias that
# are symmetric about their vertical axis.
def check_symmetric(definition):
    if "OFFSET" in definition or "ORIGIN" in definition:
        sys.exit(f"flatten: via with an offset or origin is not handled: {definition.strip()[:80]}")
    rects = {(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
             re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition)}
    if rects != {(layer, -x2, y1, -x1, y2) for layer, x1, y1, x2, y2 in rects}:
        sys.exit(f"flatten: asymmetric via is not handled: {definition.strip()[:80]}")


def transform_wiring(text, placement, vias):
    words = text.split()
    out = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            close = words.index(")", index)
            extra = words[index + 3:close]
            new_x = x if x == "*" else str(placement.point(int(x), 0)[0])
            new_y = y if y == "*" else str(placement.point(0, int(y))[1])
            out += ["(", new_x, new_y, *extra, ")"]
            index = close + 1
            continue
        if word in ("RECT", "POLYGON", "VIRTUAL"):
            sys.exit(f"flatten: special wiring with {word} is not handled")
        out.append(vias.get(word, word))
        index += 1
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-master", default="ieu_lane")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the widths of mirrored cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = sections(arguments.top_def)
    lane = sections(arguments.lane_def)
    for name, found in (("top", top), ("lane", lane)):
        digest = hashlib.sha256("".join(found["SPECIALNETS"]).encode()).hexdigest()
        print(f"flatten: SPECIALNETS of the {name} ({arguments.top_def if name == 'top' else arguments.lane_def}) "
              f"sha256 {digest}")
    units = next((int(line.split()[3]) for line in top["header"] if line.split()[:1] == ["UNITS"]), 0)
    lane_units = next((int(line.split()[3]) for line in lane["header"] if line.split()[:1] == ["UNITS"]), 0)
    if not units or units != lane_units:
        sys.exit(f"flatten: database units differ or are missing ({units}, {lane_units})")
    widths = master_widths(arguments.lef, units)
    lane_x, lane_y, lane_width, _ = die_size(lane["header"])

    # lanes as the top places them
    placements = {}
    top_components = []
    for line in top["COMPONENTS"][1:-1]:
        match = COMPONENT.match(line)
        if match and match.group(2) == arguments.lane_master:
            placements[match.group(1)] = Placement(int(match.group(5)), int(match.group(6)), match.group(7),
                                                   lane_width, (lane_x, lane_y))
        else:
            top_components.append(line)
    if not placements:
        sys.exit(f"flatten: no {arguments.lane_master} in {arguments.top_def}")

    # the lane's vias under names of their own, since both levels write generated names
    vias = {}
    lane_vias = []
    for line in lane["VIAS"][1:-1]:
        match = VIA_NAME.match(line)
        if match:
            vias[match.group(1)] = f"lane_{match.group(1)}"
            lane_vias.append(line.replace(match.group(1), vias[match.group(1)], 1))
        elif line.strip():
            lane_vias[-1] += line
    for definition in lane_vias:
        check_symmetric(definition)
    top_vias = top["VIAS"][1:-1]
    via_count = sum(1 for line in top_vias if VIA_NAME.match(line)) + len(vias)

    lane_cells = []
    for line in lane["COMPONENTS"][1:-1]:
        match = COMPONENT.match(line)
        if not match:
            if line.strip():
                sys.exit(f"flatten: unread component line in {arguments.lane_def}: {line.strip()[:80]}")
            continue
        lane_cells.append(match.groups())
    top_routing = special_routing(top["SPECIALNETS"])
    lane_routing = special_routing(lane["SPECIALNETS"])

    with open(arguments.out, "w") as out:
        out.writelines(top["header"])
        out.write(f"VIAS {via_count} ;\n")
        out.writelines(top_vias)
        out.writelines(lane_vias)
        out.write("END VIAS\n")

        out.write(f"COMPONENTS {len(top_components) + len(placements) * len(lane_cells)} ;\n")
        out.writelines(top_components)
        for lane_name, placement in sorted(placements.items()):
            for name, master, _, status, x, y, orient, _ in lane_cells:
                if master not in widths:
                    sys.exit(f"flatten: no LEF size for {master}")
                if placement.mirror:
                    if orient not in MIRRORED:
                        sys.exit(f"flatten: cell orientation {orient} is not handled")
                    new_x, new_y = placement.point(int(x) + widths[master], int(y))
                    orient = MIRRORED[orient]
                else:
                    new_x, new_y = placement.point(int(x), int(y))
                out.write(f"    - {lane_name}/{name} {master} + {status} ( {new_x} {new_y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")

        out.write("SPECIALNETS 2 ;\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            out.write(f"    - {net} ( * {net} ) + USE {use}\n")
            first = True
            wiring = [line for owner, line in top_routing if owner == net]
            for lane_name, placement in sorted(placements.items()):
                wiring += [transform_wiring(line, placement, vias) for owner, line in lane_routing if owner == net]
            for line in wiring:
                words = line.split()
                if words[0] in ("+", "NEW"):
                    words = words[2:] if words[0] == "+" else words[1:]
                out.write(f"      {'+ ROUTED' if first else 'NEW'} {' '.join(words)}\n")
                first = False
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    print(f"flatten: {len(top_components)} top components and {len(placements)} lanes of {len(lane_cells)} "
          f"into {arguments.out}")


if __name__ == "__main__":
    main()
