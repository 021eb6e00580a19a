#!/usr/bin/env python3
import os
import re
import sys

ASPECT = (0.8, 1.25)
CHANNEL_LIMIT_UM = 10.0
TOP_LAYER = 7
MIRRORED = {"u_lane0", "u_lane2", "u_lane4", "u_lane6"}
UPRIGHT = {"u_lane1", "u_lane3", "u_lane5", "u_lane7"}
EDGES = [
    ("north", r"(disp_|cmp_|redir_|scan_)"),
    ("south", r"(rf_|res_|core_clk|core_rst_n)"),
    ("east", r"ld_"),
]


def read_lane_size(path):
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    raise SystemExit(f"no SIZE in {path}")


def cell_sizes():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for vt in ("L", "SL"):
        with open(os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) as source:
            macro = None
            for line in source:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


# The die's rows run under the lanes, so the top's own rows are what the lane outlines leave of them. Fill and
# decap cells are counted apart, since they only take up what placement left.
def row_density(text, units, lanes, lane_size):
    sizes = cell_sizes()
    row_area = 0.0
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, flags=re.M):
        left, bottom = float(x) / units, float(y) / units
        right, top = left + int(count) * float(step) / units, bottom + 0.27
        length = right - left
        for lane_x, lane_y, _ in lanes.values():
            if lane_y < top and bottom < lane_y + lane_size[1]:
                length -= max(0.0, min(right, lane_x + lane_size[0]) - max(left, lane_x))
        row_area += length * 0.27
    block = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    logic = taps = fill = 0.0
    missing = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", block, flags=re.M):
        if master == "ieu_lane":
            continue
        if master not in sizes:
            missing.add(master)
        elif master.startswith(("FILLER", "DECAP")):
            fill += sizes[master]
        elif master.startswith("TAPCELL"):
            taps += sizes[master]
        else:
            logic += sizes[master]
    if missing:
        raise SystemExit(f"cells without a size: {' '.join(sorted(missing)[:5])}")
    print(f"top rows outside the lanes: {row_area:.1f} um2")
    print(f"top cell density: {100 * (logic + taps) / row_area:.1f}% ({logic:.1f} um2 of cells, {taps:.1f} um2 of taps), "
          f"fill and decap {100 * fill / row_area:.1f}%")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    lanes = {}
    for name, x, y, orient in re.findall(r"- (u_lane\d) ieu_lane \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text):
        lanes[name] = (float(x) / units, float(y) / units, orient)
    pins = {}
    block = text[text.index("\nPINS "):text.index("END PINS")]
    for entry in block.split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER M(\d+)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise SystemExit(f"pin {name} has no layer or location")
        pins[name] = (int(layer.group(1)), float(place.group(1)) / units, float(place.group(2)) / units)
    return text, units, die, lanes, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_top_floorplan.py TOP.def LANE.lef")
    text, units, die, lanes, pins = read_def(sys.argv[1])
    lane_width, lane_height = read_lane_size(sys.argv[2])
    width = die[2] - die[0]
    height = die[3] - die[1]
    faults = []

    # outline
    aspect = width / height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults.append(f"outline {width:.2f} x {height:.2f} um is not near square ({aspect:.2f})")

    # lanes and their orientation
    if set(lanes) != MIRRORED | UPRIGHT:
        faults.append(f"lanes placed: {sorted(lanes)}")
        return report(faults, width, height, aspect)
    for name in MIRRORED:
        if lanes[name][2] not in ("FN", "MY"):
            faults.append(f"{name} is {lanes[name][2]}, not mirrored about the vertical axis")
    for name in UPRIGHT:
        if lanes[name][2] not in ("N", "R0"):
            faults.append(f"{name} is {lanes[name][2]}, not upright")

    # plain channels between the lane columns and between the rows
    middle = lanes["u_lane4"][0] - (lanes["u_lane1"][0] + lane_width)
    rows = lanes["u_lane0"][1] - (lanes["u_lane2"][1] + lane_height)
    for label, gap in (("middle channel", middle), ("row channel", rows)):
        if not 0.0 <= gap <= CHANNEL_LIMIT_UM:
            faults.append(f"{label} is {gap:.2f} um")

    # pins on their edges, load pins where the base and the row channel meet the east edge
    base_top = lanes["u_lane2"][1]
    channel = (lanes["u_lane2"][1] + lane_height, lanes["u_lane0"][1])
    counts = {}
    for name, (layer, x, y) in sorted(pins.items()):
        if layer > TOP_LAYER:
            faults.append(f"pin {name} on M{layer}")
        edge = None
        for label, pattern in EDGES:
            if re.match(pattern, name):
                edge = label
                break
        if edge is None:
            faults.append(f"pin {name} belongs to no port group")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if edge == "north" and abs(y - die[3]) > 0.01:
            faults.append(f"pin {name} is not on the north edge")
        if edge == "south" and abs(y - die[1]) > 0.01:
            faults.append(f"pin {name} is not on the south edge")
        if edge == "east":
            if abs(x - die[2]) > 0.01:
                faults.append(f"pin {name} is not on the east edge")
            elif not (y <= base_top or channel[0] <= y <= channel[1]):
                faults.append(f"pin {name} at y {y:.2f} um is beside a lane")
    print("pins per edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    print(f"channels: middle {middle:.2f} um, row {rows:.2f} um")
    row_density(text, units, lanes, (lane_width, lane_height))
    return report(faults, width, height, aspect)


def report(faults, width, height, aspect):
    print(f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
    for fault in faults[:30]:
        print("FAIL " + fault)
    if faults:
        print(f"top floorplan: {len(faults)} faults")
        return 1
    print("top floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
