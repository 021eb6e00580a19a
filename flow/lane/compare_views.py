#!/usr/bin/env python3
import re
import sys


def wrapper(netlist, out):
    text = open(netlist).read()
    header = re.search(r"module ieu_lane \((.*?)\);(.*?)\n\s*(wire|[A-Za-z0-9_]+ \S+ \()", text, re.S)
    if not header:
        sys.exit(f"compare: no module ieu_lane in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", header.group(2), re.M)
    if not declarations:
        sys.exit(f"compare: no port declarations in {netlist}")
    lines = ["module ieu_lane_view (" + ", ".join(name for _, _, name in declarations) + ");"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append("  ieu_lane u_lane (" + ", ".join(f".{name}({name})" for _, _, name in declarations) + ");")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


def table(prefix, view_side, bound, runs):
    rows = {}
    for run in runs:
        for side in ("netlist", view_side):
            for line in open(f"{prefix}.{run}.{side}"):
                group, direction, kind, slack = line.split()
                rows.setdefault((group, direction), {})[(run, kind, side)] = slack
    print("group direction " + " ".join(f"{r}_{k}_{s}" for r in runs for k in ("max", "min")
                                         for s in ("netlist", "view", "difference")))
    failed = []
    pessimism = 0.0
    for (group, direction), values in rows.items():
        cells = []
        for run in runs:
            for kind in ("max", "min"):
                netlist = values.get((run, kind, "netlist"), "-")
                view = values.get((run, kind, view_side), "-")
                if netlist == "-":
                    cells += [netlist, view, "-"]
                    continue
                if view == "-":
                    sys.exit(f"compare: {group} {direction} {run} {kind} has a path in the netlist and none in the view")
                difference = float(view) - float(netlist)
                if difference > bound:
                    failed.append(f"{group} {direction} {run} {kind} ({difference:+.1f} ps)")
                pessimism = max(pessimism, -difference)
                cells += [netlist, view, f"{difference:+.1f}"]
        print(f"{group} {direction} " + " ".join(cells))
    print(f"largest pessimism {pessimism:.1f} ps")
    if failed:
        print(f"lane views: the view reads {len(failed)} groups better than the netlist by more than {bound:g} ps: "
              + ", ".join(failed))
        sys.exit(1)
    print(f"lane views: no group reads better in the view than in the netlist by more than {bound:g} ps")


if __name__ == "__main__":
    if sys.argv[1] == "wrapper":
        wrapper(sys.argv[2], sys.argv[3])
    else:
        table(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5:])
