#!/usr/bin/env python3
"""Power breakdown tables: clock network (tree buffers, clock gates, register clock pins), registers, logic by unit
and leakage by threshold voltage, one column a run.

A column is LABEL=FILE, where FILE is either a table written by power_breakdown.tcl (instance, master, class, unit,
power by kind, clock pin power) or, as LABEL=FILE@CLASSES, a sign-off power run's instances.tsv whose instances take
their class and unit from the breakdown table CLASSES of the same layout. For the latter the clock pins' share of
each register is that of the breakdown table, applied to the sign-off's internal power of that register.
"""
import argparse
import csv
import pathlib
import sys

CLOCK_ROWS = ("clock tree buffers", "clock gates", "register clock pins")


def read_breakdown(path):
    rows = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            rows[row["instance"].replace("\\", "")] = row
    if not rows:
        sys.exit(f"breakdown: {path} lists no instance")
    return rows


def vt_of(master):
    if master.endswith("_SL"):
        return "SLVT"
    if master.endswith("_L"):
        return "LVT"
    return "other"


def repair_kind(name):
    if name.startswith("rebuffer"):
        return "repair buffers (rebuffer)"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    return None


def column(spec):
    label, _, source = spec.partition("=")
    path, _, classes_path = source.partition("@")
    if not classes_path:
        table = read_breakdown(path)
        entries = [(name, row["master"], row["class"], row["unit"], float(row["internal_w"]),
                    float(row["switching_w"]), float(row["leakage_w"]), float(row["clock_pin_w"]))
                   for name, row in table.items()]
        return label, entries
    classes = read_breakdown(classes_path)
    entries = []
    missing = []
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if row["cell"] == "ieu_lane" or row["cell"].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            known = classes.get(name)
            if known is None:
                missing.append(name)
                continue
            internal = float(row["internal_w"])
            own_internal = float(known["internal_w"])
            share = float(known["clock_pin_w"]) / own_internal if own_internal > 0 else 0.0
            entries.append((name, row["cell"], known["class"], known["unit"], internal, float(row["switching_w"]),
                            float(row["leakage_w"]), min(1.0, share) * internal))
    if missing:
        sys.exit(f"breakdown: {len(missing)} instances of {path} are not in {classes_path} (first {missing[0]})")
    return label, entries


def tally(entries):
    sums = {}

    def add(key, watts):
        sums[key] = sums.get(key, 0.0) + watts

    for name, master, kind, unit, internal, switching, leakage, clock_pin in entries:
        dynamic = internal + switching
        if kind == "lane outputs":
            add(("boundary", unit), dynamic)
            continue
        add(("total", ""), dynamic + leakage)
        add(("leakage", vt_of(master)), leakage)
        if kind == "clock buffer":
            add(("clock", "clock tree buffers"), dynamic)
        elif kind == "clock gate":
            add(("clock", "clock gates"), dynamic)
        elif kind == "register":
            add(("clock", "register clock pins"), clock_pin)
            add(("registers", unit), dynamic - clock_pin)
        else:
            add(("logic", unit), dynamic)
            extra = repair_kind(name)
            if extra:
                add(("of the logic", extra), dynamic)
            if kind == "scan enable buffer":
                add(("of the logic", "scan enable buffers"), dynamic)
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("columns", nargs="+", help="LABEL=FILE or LABEL=INSTANCES.tsv@BREAKDOWN.tsv")
    parser.add_argument("--out", help="the table as text; printed too")
    arguments = parser.parse_args()
    columns = [column(spec) for spec in arguments.columns]
    tallies = [(label, tally(entries)) for label, entries in columns]
    keys = []
    for group in ("clock", "registers", "logic", "of the logic", "leakage", "total", "boundary"):
        names = sorted({name for _, sums in tallies for (kind, name) in sums if kind == group})
        if group == "clock":
            names = [name for name in CLOCK_ROWS if name in names]
        keys += [(group, name) for name in names]
    width = max(len(label) for label, _ in tallies)
    width = max(width, 9)
    header = f"{'group':<14}{'part':<34}" + "".join(f"{label:>{width + 2}}" for label, _ in tallies)
    lines = [header, "-" * len(header)]
    keys = [key for key in keys if key[0] == "total" or any(abs(sums.get(key, 0.0)) >= 5e-7 for _, sums in tallies)]
    for key in keys:
        group, name = key
        cells = "".join(f"{1e3 * sums.get(key, 0.0):>{width + 2}.3f}" for _, sums in tallies)
        lines.append(f"{group:<14}{name:<34}{cells}")
    clock_sums = "".join(f"{1e3 * sum(v for (k, _), v in sums.items() if k == 'clock'):>{width + 2}.3f}"
                         for _, sums in tallies)
    lines.insert(2 + len([k for k in keys if k[0] == "clock"]), f"{'clock':<14}{'(clock network in all)':<34}{clock_sums}")
    lines.append("power in mW at TT; dynamic power except in the leakage rows; 'of the logic' rows are parts of the "
                 "logic rows above them; the boundary row is outside the total")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
