import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("FLAT", "MODEL"),
                    help="port group slacks of the flat timing and of the model in its harness, one mode and corner")
parser.add_argument("--bound", type=float, required=True, help="ps by which the model may read a group better")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

line_format = re.compile(r"^group (flat|harness) (\w+) (\w+) (\w+) (in|out) setup (-?[\d.]+) hold (-?[\d.]+)$")


def read_groups(name, side):
    groups = {}
    with open(name) as file:
        for line in file:
            match = line_format.match(line.strip())
            if not match or match[1] != side:
                sys.exit(f"{name}: unparsed line: {line.rstrip()}")
            groups[(match[2], match[3], match[4])] = (match[5], float(match[6]), float(match[7]))
    if not groups:
        sys.exit(f"{name}: no port groups")
    return groups


rows = []
failed = []
pessimism = {}
for flat_name, model_name in arguments.pair:
    flat, model = read_groups(flat_name, "flat"), read_groups(model_name, "harness")
    if set(flat) != set(model):
        sys.exit(f"{model_name}: the groups differ from {flat_name}")
    for (mode, corner, name), (direction, flat_setup, flat_hold) in flat.items():
        model_setup, model_hold = model[(mode, corner, name)][1:]
        setup, hold = model_setup - flat_setup, model_hold - flat_hold
        if max(setup, hold) > arguments.bound:
            failed.append(f"{mode} {corner} {name} ({max(setup, hold):+.1f} ps)")
        pessimism[corner] = max(pessimism.get(corner, 0.0), -setup, -hold)
        rows.append((mode, corner, name, direction, flat_setup, model_setup, setup, flat_hold, model_hold, hold))

header = ("mode", "corner", "group", "dir", "flat setup", "model setup", "difference", "flat hold", "model hold",
          "difference")
widths = [5, 6, 15, 3, 10, 11, 10, 9, 10, 10]
lines = ["  ".join(f"{text:>{width}}" for text, width in zip(header, widths))]
for row in rows:
    cells = list(row[:4]) + [f"{value:+.1f}" for value in row[4:]]
    lines.append("  ".join(f"{text:>{width}}" for text, width in zip(cells, widths)))
lines.append("slacks in ps; difference = model - flat, positive where the model reads the group better")
lines.append("largest pessimism by corner: " + ", ".join(f"{corner} {value:.1f} ps" for corner, value in
                                                        sorted(pessimism.items())))
if failed:
    lines.append(f"views compare: the model reads {len(failed)} groups better than the flat timing by more than "
                 f"{arguments.bound:g} ps: {', '.join(failed)}")
else:
    lines.append(f"views compare: no group reads better in the model than in the flat timing by more than "
                 f"{arguments.bound:g} ps")

with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    sys.exit(1)
