import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Liberty model as the timing model writer left it")
parser.add_argument("out")
parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("REFERENCE", "MODEL"),
                    help="port slacks of the reference timing and of the model in its harness, one mode")
parser.add_argument("--margin", type=float, required=True, help="ps by which every arc is left pessimistic")
parser.add_argument("--derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"),
                    help="the derates that the user's constraints apply to the model's delay arcs")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

KINDS = ("max_rise", "max_fall", "min_rise", "min_fall")
line_format = re.compile(r"^pin (\S+ \S+ \S+) (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)$")


def read_slacks(name):
    slacks = {}
    with open(name) as file:
        for line in file:
            match = line_format.match(line.strip())
            if not match:
                sys.exit(f"{name}: unparsed line: {line.rstrip()}")
            values = [None if text == "-" else float(text) for text in match.groups()[3:]]
            slacks[match[2]] = (match[3], dict(zip(KINDS, values)))
    if not slacks:
        sys.exit(f"{name}: no ports")
    return slacks


# The shift of each arc: how much better the model reads a port than the reference does, plus the margin, the
# largest over the modes. A port that the reference times and the model does not is a fault of the model.
shifts = defaultdict(dict)
directions = {}
for reference_name, model_name in arguments.pair:
    reference, model = read_slacks(reference_name), read_slacks(model_name)
    if set(reference) != set(model):
        sys.exit(f"{reference_name} and {model_name} list different ports")
    for port, (direction, reference_slacks) in reference.items():
        directions[port] = direction
        model_slacks = model[port][1]
        for kind in KINDS:
            if reference_slacks[kind] is None:
                continue
            if model_slacks[kind] is None:
                sys.exit(f"{model_name}: {port} has no {kind} path in the model, but one in {reference_name}")
            shift = model_slacks[kind] - reference_slacks[kind] + arguments.margin
            shifts[port][kind] = max(shift, shifts[port].get(kind, shift))

# which table of which arc each shift moves, and in which direction
tables = {
    ("setup_rising", False, "rise_constraint"): ("max_rise", 1), ("setup_rising", False, "fall_constraint"): ("max_fall", 1),
    ("hold_rising", False, "rise_constraint"): ("min_rise", 1), ("hold_rising", False, "fall_constraint"): ("min_fall", 1),
    ("rising_edge", False, "cell_rise"): ("max_rise", 1), ("rising_edge", False, "cell_fall"): ("max_fall", 1),
    ("rising_edge", True, "cell_rise"): ("min_rise", -1), ("rising_edge", True, "cell_fall"): ("min_fall", -1),
}

with open(arguments.model) as file:
    lines = file.read().split("\n")

output = []
pin = timing_type = None
early = False
moved = defaultdict(set)
late_tables, early_tables = {}, {}
index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()
    match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
    if match:
        pin = match[1]
    elif stripped.startswith("timing()"):
        timing_type, early = None, False
    elif stripped.startswith("timing_type :"):
        timing_type = stripped.split(":")[1].strip(" ;")
    elif stripped.startswith("sdf_cond :"):
        early = True
    table = re.match(r"(\w+)\(\w+\)\s*\{", stripped)
    key = (timing_type, early, table[1]) if table else None
    if key in tables and pin in shifts and tables[key][0] in shifts[pin]:
        kind, sign = tables[key]
        shift = sign * shifts[pin][kind]
        if key[0] == "rising_edge":
            shift /= arguments.derate[0] if early else arguments.derate[1]
        output.append(line)
        index += 1
        block = []
        while not lines[index].strip().startswith("}"):
            block.append(lines[index])
            index += 1
        text = "\n".join(block)
        values = re.search(r'values\((.*)\);', text, re.S)
        if not values:
            sys.exit(f"{arguments.model}: no values in the {table[1]} table of {pin}")
        rows = re.findall(r'"([^"]*)"', values[1])
        moved_rows = [",".join(f"{float(value) + shift:.3f}" for value in row.split(",")) for row in rows]
        body = ",\\\n ".join(f'"{row}"' for row in moved_rows)
        output.append(text[:values.start()] + f"values({body});" + text[values.end():])
        numbers = [[float(value) for value in row.split(",")] for row in moved_rows]
        (early_tables if early else late_tables)[(pin, table[1])] = numbers
        moved[pin].add(kind)
        continue
    output.append(line)
    index += 1

# every shift must have found its table
missing = [f"{pin} {kind}" for pin, kinds in shifts.items() for kind in kinds if kind not in moved[pin]]
if missing:
    sys.exit(f"{arguments.model}: no arc for {len(missing)} shifts, first {missing[:5]}")

# Where the reference gives an output common-path credit both ways, the early arc can end above the late one. A
# reader that takes the worse of two arcs then stays on the pessimistic side.
crossed = sum(1 for key, late in late_tables.items() if key in early_tables and any(
    e > l for early_row, late_row in zip(early_tables[key], late) for e, l in zip(early_row, late_row)))

with open(arguments.out, "w") as file:
    file.write("\n".join(output))

# the shifts by port group and kind
groups = defaultdict(list)
for port, kinds in shifts.items():
    for kind, shift in kinds.items():
        groups[(re.sub(r"\[\d+\]$", "", port), directions[port], kind)].append(shift)
report = [f"{len(shifts)} of {len(directions)} ports shifted, margin {arguments.margin:g} ps, "
          f"{crossed} output tables with the early arc above the late one"]
for (group, direction, kind), values in sorted(groups.items()):
    report.append(f"shift {group} {direction} {kind} {min(values):+.1f} to {max(values):+.1f} ps over {len(values)} ports")
with open(arguments.report, "w") as file:
    file.write("\n".join(report) + "\n")
print(report[0])
