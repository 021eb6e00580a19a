#!/usr/bin/env python3
import argparse
import statistics
import sys

CORNERS = ("ss", "tt", "ff")
GROUPS = ("top",) + tuple(f"lane{index}" for index in range(8))
CLASSES = ("in_top", "top_to_lane", "lane_to_top", "lane_to_lane", "in_lane")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"cluster clock: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def whole_number(text, where):
    if not text.isdigit():
        fail(f"{where}: '{text}' is not a count")
    return int(text)


def read_table(corner, name):
    try:
        with open(name) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"no table for {corner}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        fail(f"{name} is empty")

    registers = {group: [] for group in GROUPS}
    edges = []
    paths = {}
    period = None
    end = None
    for count, line in enumerate(lines, 1):
        where = f"{name}:{count}"
        fields = line.split("\t")
        kind = fields[0]
        if end is not None:
            fail(f"{where}: line after the end line")
        if kind == "corner" and len(fields) == 4 and count == 1:
            if fields[1] != corner or fields[2] != "core_clk":
                fail(f"{where}: table of {fields[1]} {fields[2]}, not {corner} core_clk")
            period = number(fields[3], where)
        elif kind == "register" and len(fields) == 6 and fields[1] in registers:
            early, late, arrival = (number(field, where) for field in fields[3:6])
            if not early <= arrival <= late:
                fail(f"{where}: arrival {arrival} is not between {early} and {late}")
            registers[fields[1]].append(arrival)
            edges.append((early, late))
        elif kind == "path" and len(fields) == 11 and fields[1] in CLASSES and fields[2] in CHECKS:
            slack, launch, capture, launch_checked, capture_checked, crpr = (number(field, where) for field in fields[3:9])
            paths.setdefault((fields[1], fields[2]), []).append(
                (slack, capture - launch, capture_checked - launch_checked + crpr))
        elif kind == "end" and len(fields) == 3:
            end = (whole_number(fields[1], where), whole_number(fields[2], where))
        else:
            fail(f"{where}: unparsed line '{line[:80]}'")

    if period is None:
        fail(f"{name}: no corner line")
    if end is None:
        fail(f"{name}: no end line, the table is cut short")
    found = (len(edges), sum(len(items) for items in paths.values()))
    if found != end:
        fail(f"{name}: {found[0]} registers and {found[1]} paths, the end line gives {end[0]} and {end[1]}")
    for group, arrivals in registers.items():
        if not arrivals:
            fail(f"{name}: no registers in {group}")
    for key in ((kind, check) for kind in CLASSES for check in CHECKS):
        if key not in paths:
            fail(f"{name}: no {key[1]} paths in class {key[0]}")
    return period, registers, edges, paths


# rounded so that a zero skew never prints as -0.0
def tenths(value):
    return round(value, 1) + 0.0


def row(label, values):
    return f"{label:<22} {len(values):>7} {min(values):>8.1f} {statistics.fmean(values):>8.1f} " \
           f"{max(values):>8.1f} {max(values) - min(values):>8.1f}"


def summary(corner, period, registers, edges, paths):
    everything = [arrival for arrivals in registers.values() for arrival in arrivals]
    lane_means = {group: statistics.fmean(registers[group]) for group in GROUPS[1:]}
    lanes = [arrival for group in GROUPS[1:] for arrival in registers[group]]
    spreads = {group: max(registers[group]) - min(registers[group]) for group in GROUPS[1:]}
    widest = max(spreads, key=spreads.get)
    offset = statistics.fmean(registers["top"]) - statistics.fmean(lanes)
    lines = [f"{corner}: core_clk {period:.0f} ps, clock arrival at the register clock pins in ps",
             f"{'':<22} {'count':>7} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}",
             row("all registers", everything),
             row("top", registers["top"])]
    lines += [row(group, registers[group]) for group in GROUPS[1:]]
    lines += [f"lane against lane: the lanes' means lie within {max(lane_means.values()) - min(lane_means.values()):.1f} ps",
              f"inside a lane: widest spread {spreads[widest]:.1f} ps ({widest})",
              f"top mean against the lanes' mean: {offset:+.1f} ps",
              f"derated edges over all registers: earliest early {min(early for early, _ in edges):.1f} ps, "
              f"latest late {max(late for _, late in edges):.1f} ps",
              "",
              f"{'':<28}{'worst path':<27}{'skew over the class':>23}",
              f"{'class':<14} {'check':<6} {'paths':>5} {'slack':>8} {'skew':>7} {'checked':>8} "
              f"{'min':>7} {'mean':>7} {'max':>7}"]
    for kind in CLASSES:
        for check in CHECKS:
            items = paths[(kind, check)]
            worst = min(items)
            skews = [skew for _, skew, _ in items]
            figures = [tenths(value) for value in (worst[1], worst[2], min(skews), statistics.fmean(skews), max(skews))]
            lines.append(f"{kind:<14} {check:<6} {len(items):>5} {worst[0]:>8.1f} {figures[0]:>+7.1f} {figures[1]:>+8.1f} "
                         f"{figures[2]:>+7.1f} {figures[3]:>+7.1f} {figures[4]:>+7.1f}")
    return lines, offset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", nargs=2, action="append", default=[], metavar=("CORNER", "TSV"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--aim-ps", type=float, default=-15.0,
                        help="top's registers minus the lanes' at SS; negative where the lanes switch later")
    parser.add_argument("--tolerance-ps", type=float, default=12.0)
    arguments = parser.parse_args()
    tables = dict(arguments.table)
    for corner in CORNERS:
        if corner not in tables:
            fail(f"no table for corner {corner}")
    unknown = sorted(set(tables) - set(CORNERS))
    if unknown:
        fail(f"unknown corner {unknown[0]}")

    lines = []
    offsets = {}
    for corner in CORNERS:
        text, offsets[corner] = summary(corner, *read_table(corner, tables[corner]))
        lines += text
        lines.append("")
    missed = abs(offsets["ss"] - arguments.aim_ps) > arguments.tolerance_ps
    lines += [f"lane offset at SS: {offsets['ss']:+.1f} ps against an aim of {arguments.aim_ps:+.1f} ps, "
              f"{'outside' if missed else 'within'} {arguments.tolerance_ps:g} ps", ""]
    lines += ["Arrivals are taken midway between the early and the late edge, derated by 5% each way. The skew is",
              "capture minus launch of those arrivals (positive helps setup and costs hold), at the worst path and",
              "over the class. The checked skew of the worst path takes the late launch and the early capture for",
              "setup, the reverse for hold, and adds the reconvergence credit, as its check does."]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    if missed:
        fail(f"the lanes' offset at SS, {offsets['ss']:+.1f} ps, lies more than {arguments.tolerance_ps:g} ps from "
             f"its aim of {arguments.aim_ps:+.1f} ps")


if __name__ == "__main__":
    main()
