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


def table(prefix, corners):
    rows = {}
    for corner in corners:
        for side in ("netlist", "view"):
            for line in open(f"{prefix}.{corner}.{side}"):
                group, direction, kind, slack = line.split()
                rows.setdefault((group, direction), {})[(corner, kind, side)] = slack
    print("group direction " + " ".join(f"{c}_{k}_{s}" for c in corners for k in ("max", "min")
                                         for s in ("netlist", "view", "difference")))
    for (group, direction), values in rows.items():
        cells = []
        for corner in corners:
            for kind in ("max", "min"):
                netlist = values.get((corner, kind, "netlist"), "-")
                view = values.get((corner, kind, "view"), "-")
                if "-" in (netlist, view):
                    sys.exit(f"compare: {group} {direction} {corner} {kind} has no path on one side")
                cells += [netlist, view, f"{float(view) - float(netlist):+.1f}"]
        print(f"{group} {direction} " + " ".join(cells))


if __name__ == "__main__":
    if sys.argv[1] == "wrapper":
        wrapper(sys.argv[2], sys.argv[3])
    else:
        table(sys.argv[2], sys.argv[3:])
