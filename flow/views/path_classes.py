#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off timing table, grouped by path class."""
import argparse
import re
import sys
from collections import defaultdict


def unit(pin, ports):
    name = pin.split("/")[0]
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ports or "/" not in pin and "." not in name:
        return re.sub(r"_?\d*$", "", base.split("[")[0]) + " port"
    parts = name.split(".")
    if re.fullmatch(r"u_lane\d", parts[0]):
        return "lane " + pin.split("/")[-1].split("[")[0] if len(parts) == 1 else parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "(top level)"


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("cmp_wake_", "disp_credit", "ld_wake_", "rf_raddr", "rf_rdata", "partner_a_", "partner_b_",
                   "bypass_request_", "bypass_data", "scan_", "disp_", "cmp_", "redir_", "res_", "ld_", "wake_",
                   "flush_", "cfg_", "issue_", "core_rst_n"):
        if base.startswith(prefix):
            return prefix.rstrip("_") + "*"
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--limit", type=float, default=0.0, help="slack below which an endpoint counts, in ns")
    args = parser.parse_args()

    ports = set()
    rows = []
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack" and fields[1] == "max":
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"path classes: no setup slack in {args.table}")

    classes = defaultdict(list)
    for slack, end, start in rows:
        if slack >= args.limit:
            continue
        end_name = end.split("/")[0]
        start_name = start.split("/")[0]
        source = port_group(start_name) + " in" if "." not in start_name and "/" not in start else unit(start, ports)
        target = port_group(end_name) + " out" if "." not in end_name and "/" not in end else unit(end, ports)
        classes[(source, target)].append(slack)

    print(f"{'from':<28} {'to':<28} {'endpoints':>9} {'worst (ps)':>10}")
    for (source, target), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        print(f"{source:<28} {target:<28} {len(slacks):>9} {min(slacks) * 1000:>10.1f}")
    print(f"endpoints below {args.limit * 1000:.0f} ps: {sum(len(s) for s in classes.values())} of {len(rows)}")


if __name__ == "__main__":
    main()
