import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"),
                    help="port group slacks of the flat timing and of the model at one corner")
parser.add_argument("--insertion", required=True)
parser.add_argument("--ocv", type=float, required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

line_format = re.compile(r"^group (flat|harness) (\w+) (\w+) (\w+) (in|out) setup (-?[\d.]+) hold (-?[\d.]+)$")


def read_groups(name):
    groups = {}
    with open(name) as file:
        for line in file:
            match = line_format.match(line.strip())
            if not match:
                sys.exit(f"{name}: unparsed line: {line.rstrip()}")
            groups[(match[2], match[4])] = (match[5], float(match[6]), float(match[7]))
    if not groups:
        sys.exit(f"{name}: no port groups")
    return groups


insertion = {}
with open(arguments.insertion) as file:
    for line in file:
        clock, corner, value = line.split()
        insertion[corner] = float(value)

rows = []
worst = 0.0
failed = []
for corner, flat_name, model_name in arguments.pair:
    if corner not in insertion:
        sys.exit(f"{arguments.insertion}: no insertion delay at {corner}")
    tolerance = 2 * arguments.ocv * insertion[corner] + arguments.margin
    flat, model = read_groups(flat_name), read_groups(model_name)
    if set(flat) != set(model):
        sys.exit(f"{corner}: the groups differ: flat {sorted(flat)}, model {sorted(model)}")
    for (mode, name), (direction, flat_setup, flat_hold) in flat.items():
        model_setup, model_hold = model[(mode, name)][1:]
        setup, hold = model_setup - flat_setup, model_hold - flat_hold
        worst = max(worst, abs(setup), abs(hold))
        if max(abs(setup), abs(hold)) > tolerance:
            failed.append(f"{mode} {corner} {name}")
        rows.append((mode, corner, name, direction, flat_setup, model_setup, setup, flat_hold, model_hold, hold))

header = ("mode", "corner", "group", "dir", "flat setup", "model setup", "difference", "flat hold", "model hold",
          "difference")
widths = [5, 6, 15, 3, 10, 11, 10, 9, 10, 10]
lines = ["  ".join(f"{text:>{width}}" for text, width in zip(header, widths))]
for row in rows:
    cells = list(row[:4]) + [f"{value:+.1f}" for value in row[4:]]
    lines.append("  ".join(f"{text:>{width}}" for text, width in zip(cells, widths)))
lines.append("slacks in ps; difference = model - flat, positive where the model is the more optimistic")
for corner in sorted({pair[0] for pair in arguments.pair}):
    lines.append(f"{corner}: mean insertion delay {insertion[corner]:.1f} ps, tolerance "
                 f"{2 * arguments.ocv * insertion[corner] + arguments.margin:.1f} ps "
                 f"(twice {arguments.ocv:g} of the insertion, and {arguments.margin:g} ps)")
verdict = "agree" if not failed else f"DISAGREE on {', '.join(failed)}"
lines.append(f"views compare: model and flat {verdict}, largest difference {worst:.1f} ps")

with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    sys.exit(1)
