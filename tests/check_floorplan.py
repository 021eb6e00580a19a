#!/usr/bin/env python3
import os
import re
import sys

UTILIZATION = (0.51, 0.57)
ASPECT = (1.8, 2.2)
TOP_LAYER = 6
CHAIN_LIMIT = 300
CHAINS = 16
PIN_ORDER = [
    ("dispatch", r"disp_"),
    ("control", r"(cfg_|flush_|core_rst_n)"),
    ("wake", r"wake_"),
    ("test", r"scan_"),
    ("completion", r"cmp_"),
    ("register-file data", r"rf_rdata"),
    ("result", r"res_"),
    ("partner", r"(issue_|partner_)"),
    ("bypass", r"bypass_"),
    ("register-file address", r"rf_raddr"),
]
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y")}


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


def sections(text):
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, flags=re.S | re.M)
        yield name, found.group(1) if found else ""


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    box = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M)
    design["rows"] = [(int(x), int(y), int(count) * int(step)) for _, x, y, count, _, step, _ in rows]
    parts = dict(sections(text))
    design["components"] = {}
    for entry in parts["COMPONENTS"].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if found:
            design["components"][found.group(1)] = found.group(2)
    design["pins"] = {}
    for entry in parts["PINS"].split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if found and layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
            design["pins"][found.group(1)] = (layer.group(1), x + lx, y + ly, x + ux, y + uy)
        elif found:
            design["pins"][found.group(1)] = None
    design["special_layers"] = set(re.findall(r"\b(M\d+)\b", parts["SPECIALNETS"]))
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts["NETS"]))
    design["nets"] = {}
    for entry in parts["NETS"].split(";\n"):
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            design["nets"][found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def layer_level(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def check_outline(design, sizes, faults):
    rows = design["rows"]
    units = design["units"]
    height = 0.27 * units
    core_area = sum(width * height for _, _, width in rows) / units**2
    core_width = (max(x + width for x, _, width in rows) - min(x for x, _, _ in rows)) / units
    core_height = (max(y for _, y, _ in rows) + height - min(y for _, y, _ in rows)) / units
    missing = sorted({master for master in design["components"].values() if master not in sizes})
    if missing:
        faults.append(f"cells without a size: {', '.join(missing[:5])}")
    area = sum(sizes.get(master, 0.0) for master in design["components"].values())
    utilization = area / core_area if core_area else 0.0
    aspect = core_height / core_width if core_width else 0.0
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.2f}, utilization {100 * utilization:.1f}%")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {UTILIZATION}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults.append(f"aspect {aspect:.2f} is outside {ASPECT}")


def check_pins(design, faults):
    west = design["die"][0]
    units = design["units"]
    centres = {}
    for name, shape in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if shape is None:
            faults.append(f"pin {name} is not placed")
            continue
        layer, lx, ly, ux, uy = shape
        if lx != west:
            faults.append(f"pin {name} is not on the west edge (x {lx / units:.3f} um)")
        if layer_level(layer) > TOP_LAYER:
            faults.append(f"pin {name} is on {layer}")
        centres[name] = (ly + uy) / 2
    mean = {}
    for group, pattern in PIN_ORDER:
        heights = [y for name, y in centres.items() if re.match(pattern, name)]
        if not heights:
            faults.append(f"no pins of the {group} group")
            continue
        mean[group] = sum(heights) / len(heights)
    groups = [group for group, _ in PIN_ORDER if group in mean]
    for north, south in zip(groups, groups[1:]):
        if mean[north] <= mean[south]:
            faults.append(f"{north} pins are not north of {south} pins")
    if "core_clk" in centres:
        middle = (design["die"][1] + design["die"][3]) / 2
        if abs(centres["core_clk"] - middle) > units:
            faults.append("core_clk is not at mid-height of the west edge")


def check_layers(design, flow, faults):
    for layer in design["special_layers"] | design["wire_layers"]:
        if layer_level(layer) > TOP_LAYER:
            faults.append(f"wires on {layer}")
    settings = []
    for name in sorted(os.listdir(flow)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow, name)) as script:
                settings += re.findall(r"set_routing_layers.*?-signal\s+M\d+-(M\d+)", script.read())
    if not settings:
        faults.append(f"no set_routing_layers in {flow}")
    for layer in settings:
        if layer_level(layer) > TOP_LAYER:
            faults.append(f"the flow routes signals up to {layer}")


def check_settings(flow, faults):
    text = ""
    for name in sorted(os.listdir(flow)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow, name)) as script:
                text += script.read()
    utilization = re.search(r"^set utilization ([\d.]+)", text, flags=re.M)
    aspect = re.search(r"^set aspect ([\d.]+)", text, flags=re.M)
    stitch = re.search(r"scan_stitch \S+ \S+ (\d+) (\d+)", text)
    if not utilization or abs(float(utilization.group(1)) - 0.54) > 0.005:
        faults.append("the floorplan is not sized for 54% utilization")
    if not aspect or abs(float(aspect.group(1)) - 2.0) > 0.05:
        faults.append("the floorplan is not sized for an aspect of 2")
    if not stitch or int(stitch.group(1)) != CHAINS or int(stitch.group(2)) > CHAIN_LIMIT:
        faults.append(f"the flow does not stitch {CHAINS} chains of at most {CHAIN_LIMIT} flops")


def check_chains(design, chains_file, faults):
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    flops = {name for name, master in components.items() if re.match(r"(SDF|DFF)", master)}
    plain = sorted(name for name in flops if not components[name].startswith("SDFH"))
    if plain:
        faults.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")
    seen = {}
    lengths = []
    for chain in range(CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((name for name, connections in design["nets"].items() if ("PIN", start) in connections), None)
        if net is None:
            faults.append(f"no net on {start}")
        members = []
        while net is not None:
            connections = design["nets"][net]
            if ("PIN", end) in connections:
                break
            following = None
            frontier = [net]
            visited = set()
            while frontier and following is None:
                current = frontier.pop()
                visited.add(current)
                for instance, pin in design["nets"][current]:
                    master = components.get(instance, "")
                    if pin == "SI" and instance in flops:
                        following = instance
                        break
                    kind = next((kind for kind in PASS_THROUGH if master.startswith(kind)), None)
                    if kind and pin == PASS_THROUGH[kind][0]:
                        output = pins_of.get(instance, {}).get(PASS_THROUGH[kind][1])
                        if output and output not in visited:
                            frontier.append(output)
                    if ("PIN", end) in design["nets"][current]:
                        frontier = []
                        break
            if following is None:
                if not any(("PIN", end) in design["nets"][name] for name in visited):
                    faults.append(f"chain {chain} breaks after {len(members)} flops")
                break
            if following in seen:
                faults.append(f"flop {following} is on chains {seen[following]} and {chain}")
                break
            seen[following] = chain
            members.append(following)
            net = pins_of.get(following, {}).get("QN")
        lengths.append(len(members))
        if len(members) > CHAIN_LIMIT:
            faults.append(f"chain {chain} has {len(members)} flops, over {CHAIN_LIMIT}")
    if lengths and max(lengths) - min(lengths) > 2:
        faults.append(f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    unchained = sorted(flops - set(seen))
    if unchained:
        faults.append(f"{len(unchained)} flops are on no chain, such as {unchained[0]}")
    listed = {}
    with open(chains_file) as source:
        for line in source:
            words = line.split()
            if len(words) >= 3 and words[0] == "chain":
                listed[int(words[1])] = int(words[2])
    if listed and [listed.get(chain) for chain in range(CHAINS)] != lengths:
        faults.append("the chain list of the flow does not match the placed netlist")
    print(f"{len(seen)} flops in {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_floorplan.py PLACED.def CHAINS.txt FLOW_DIR")
    design = read_def(sys.argv[1])
    faults = []
    check_outline(design, cell_sizes(), faults)
    check_pins(design, faults)
    check_layers(design, sys.argv[3], faults)
    check_settings(sys.argv[3], faults)
    check_chains(design, sys.argv[2], faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
