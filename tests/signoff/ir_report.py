#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import pathlib
import re
import shlex
import struct
import subprocess
import sys
import tomllib
import zlib

HERE = pathlib.Path(__file__).resolve().parent
RAILS = ("VDD", "VSS")
LANES = 8
LANE_FEED_SIZE_UM = 0.5
BUMP_PITCH_UM = 50.0


def start_session(template, script, environment, log):
    command = [word.format(script=HERE / script) for word in shlex.split(template)]
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    return process, log


def finish_session(started, script):
    process, log = started
    process.wait()
    text = pathlib.Path(log).read_text()
    if process.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        sys.exit(f"ir: {script} failed ({log})")
    return text


def run_session(template, script, environment, log):
    return finish_session(start_session(template, script, environment, log), script)


def require(*paths):
    for path in paths:
        if path and not pathlib.Path(path).is_file():
            sys.exit(f"ir: missing {path}")


# the lane's pins and their capacitance, without the timing groups that hide the top's activity
def pins_liberty(source, out):
    text = pathlib.Path(source).read_text()
    kept = []
    position = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
    kept.append(text[position:])
    if len(kept) < 2:
        sys.exit(f"ir: no timing groups in {source}")
    pathlib.Path(out).write_text("".join(kept))


def lanes_of(top_def):
    lanes = sorted(re.findall(r"^\s*- (\S+) ieu_lane ", pathlib.Path(top_def).read_text(), re.M))
    if len(lanes) != LANES:
        sys.exit(f"ir: {len(lanes)} lanes in {top_def}")
    return lanes


# The workload runs from several start states of the registers, and each instance is loaded with the most that
# it draws in any of them. Every lane is loaded from its own recorded scope.
def power(arguments):
    require(arguments.lane_def, arguments.top_def, arguments.lane_spef, arguments.lane_lef, arguments.lane_lib,
            arguments.top_spef, *arguments.vcd)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    pins_liberty(arguments.lane_lib, work / "lane_pins.lib")
    lanes = lanes_of(arguments.top_def)
    levels = {
        "lane": ({"IR_DEF": arguments.lane_def, "IR_SDC": arguments.lane_sdc, "IR_SPEF": arguments.lane_spef},
                 {f"lane.{lane}": f"{arguments.scope}/{lane}" for lane in lanes}),
        "top": ({"IR_DEF": arguments.top_def, "IR_SDC": arguments.top_sdc, "IR_SPEF": arguments.top_spef or "",
                 "IR_LANE_LEF": arguments.lane_lef, "IR_LANE_PINS_LIB": str(work / "lane_pins.lib")},
                {"top": arguments.scope})}
    for level in arguments.levels:
        settings, scopes = levels[level]
        started = []
        for run, vcd in enumerate(arguments.vcd, 1):
            runs = " ".join(f"{scope} {work / f'{name}.run{run}.tsv'}" for name, scope in scopes.items())
            started.append(start_session(arguments.openroad, "ir_power.tcl", {
                **settings, "IR_VCD": vcd, "IR_RUNS": runs, "IR_MIN_ANNOTATED": str(arguments.min_annotated)},
                work / f"{level}.run{run}.log"))
        largest = {name: {} for name in scopes}
        for run, session in enumerate(started, 1):
            text = finish_session(session, "ir_power.tcl")
            print("\n".join(f"run {run} {line}" for line in text.splitlines()
                            if line.startswith(("power:", "activity:"))))
            for name in scopes:
                for instance, watts in read_power(work / f"{name}.run{run}.tsv").items():
                    largest[name][instance] = max(watts, largest[name].get(instance, 0.0))
        for name, cells in largest.items():
            (work / f"{name}.tsv").write_text("".join(f"{instance}\t{watts!r}\n" for instance, watts in cells.items()))
            print(f"power: {1e3 * sum(cells.values()):.3f} mW in the cells of {name.removeprefix('lane.')}, "
                  f"each at its most of {len(arguments.vcd)} runs")


def read_power(path):
    require(path)
    watts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split("\t")
        watts[name] = float(value)
    if not watts:
        sys.exit(f"ir: {path} lists no instance")
    return watts


# Each instance's workload power against the sign-off's own power run of the same layout. The two runs draw the start
# state of the registers that the workload never writes differently, and the gates behind such a register toggle in
# one run and stand still in the other, so a small shortfall is allowed for each instance and for the level's sum.
def compare(arguments):
    failed = False
    lines = []
    totals = {}
    for level, signoff_path in (("top", arguments.signoff_top), ("lane", arguments.signoff_lane)):
        require(signoff_path)
        source = "top" if level == "top" else f"lane.{arguments.lane}"
        check = {name.replace("\\", ""): arguments.derate * watts for name, watts in
                 read_power(pathlib.Path(arguments.power) / f"{source}.tsv").items()}
        signoff = {}
        with open(signoff_path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["cell"] != "ieu_lane":
                    signoff[row["instance"]] = float(row["total_w"])
        unknown = [name for name in check if name not in signoff]
        if unknown:
            sys.exit(f"ir: {len(unknown)} instances of the {level} are not in {signoff_path} (first {unknown[0]}), "
                     "so the sign-off's run is of another layout")
        below = short = under_load = 0
        beyond = []
        for name, reference in signoff.items():
            ours = check.get(name, 0.0)
            under_load += arguments.scale * ours < reference
            if ours < reference:
                below += 1
                short += reference - ours
                if reference - ours > arguments.tolerance_w:
                    beyond.append((reference - ours, name, ours, reference))
        total = sum(check.values())
        reference_total = sum(signoff.values())
        totals[level] = reference_total
        where = "" if level == "top" else f" in {arguments.lane}"
        lines.append(f"{level}: workload power {1e3 * total:.3f} mW here{where}, {1e3 * reference_total:.3f} mW in the "
                     f"sign-off's run; {below} of {len(signoff)} instances below it by {1e6 * short:.1f} uW in all "
                     f"({100 * short / reference_total:.3f}%), {len(beyond)} by more than "
                     f"{1e6 * arguments.tolerance_w:g} uW, {under_load} whose load at {arguments.scale:g} times "
                     "stays below it")
        largest = sorted(((reference - check.get(name, 0.0), name) for name, reference in signoff.items()),
                         reverse=True)[:5]
        for gap, name in largest:
            if gap > 0:
                lines.append(f"{level}: {name} {1e6 * check.get(name, 0.0):.4f} uW here, "
                             f"{1e6 * signoff[name]:.4f} uW in the sign-off's run")
        if short > arguments.tolerance_total_pct / 100.0 * reference_total:
            lines.append(f"{level}: the shortfall passes {arguments.tolerance_total_pct:g}% of the level's power")
            failed = True
        failed |= bool(beyond)

    # The sign-off's lane run takes its activity at one lane, so the other lanes compare with it as totals only.
    lane_files = sorted(path for path in pathlib.Path(arguments.power).iterdir()
                        if re.fullmatch(r"lane\.u_lane\d+\.tsv", path.name))
    if len(lane_files) != LANES:
        sys.exit(f"ir: {len(lane_files)} lanes have a load in {arguments.power}, not {LANES}")
    lanes = {path.name.split(".")[1]: arguments.derate * sum(read_power(path).values()) for path in lane_files}
    top_total = arguments.derate * sum(read_power(pathlib.Path(arguments.power) / "top.tsv").values())
    lines.append("lanes: " + ", ".join(f"{lane} {1e3 * watts:.3f} mW ({100 * (watts / totals['lane'] - 1):+.1f}%)"
                                       for lane, watts in sorted(lanes.items()))
                 + " against the sign-off's lane run")
    lines.append(f"cluster: {1e3 * (top_total + sum(lanes.values())):.3f} mW here, "
                 f"{1e3 * (totals['top'] + LANES * totals['lane']):.3f} mW as the sign-off's top cells and "
                 f"{LANES} times its lane run")
    if arguments.signoff_config:
        with open(arguments.signoff_config, "rb") as file:
            stated = tomllib.load(file).get("power", {}).get("macro_mw", {}).get("ieu_lane")
        if stated is None:
            sys.exit(f"ir: {arguments.signoff_config} states no power for ieu_lane")
        busiest = max(lanes, key=lanes.get)
        lines.append(f"lanes: the busiest, {busiest}, draws {1e3 * lanes[busiest]:.3f} mW, the top's sign-off "
                     f"counts {stated:g} mW for each lane")
        # the stated power bounds every lane of the flat analysis (design review R1)
        over = sorted(lane for lane, watts in lanes.items() if 1e3 * watts > stated)
        if over:
            lines.append(f"lanes: {', '.join(over)} draw more than the {stated:g} mW that the top's sign-off states "
                         "for each lane")
            failed = True
        # the flat total at this load against the top's sign-off figure, from the report beside its power run
        report = pathlib.Path(arguments.signoff_top).parent.parent / "report.json"
        require(report)
        figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if not isinstance(figure, (int, float)):
            sys.exit(f"ir: {report} gives no power_mw figure")
        flat_total = 1e3 * (top_total + sum(lanes.values()))
        lines.append(f"cluster: the flat total {flat_total:.3f} mW at {arguments.derate:g} times the workload, "
                     f"{figure:.3f} mW in the top's sign-off")
        if flat_total > figure:
            lines.append("cluster: the flat total passes the top's sign-off figure")
            failed = True
    lines.append("IR POWER FAIL" if failed else "IR POWER PASS")
    (pathlib.Path(arguments.power) / f"compare{'' if arguments.derate == 1.0 else '.derated'}.rpt").write_text(
        "\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


# drop of every instance from its rail's supply, in volts, and where its pin is, in um
def read_voltages(path, volts):
    require(path)
    drops = {}
    places = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drops[row["Instance"]] = volts - voltage if volts else voltage
            places[row["Instance"]] = (float(row["X location"]), float(row["Y location"]))
    if not drops:
        sys.exit(f"ir: {path} holds no instance")
    return drops, places


def write_sources(sources_path, work, size, volts):
    with open(sources_path, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    points = {}
    for rail in RAILS:
        points[rail] = [(x, y) for layer, x, y in sources.get(rail, []) if layer == "M9"]
        if not points[rail]:
            sys.exit(f"ir: {sources_path} has no M9 source on {rail}")
        (work / f"{rail}.vsrc").write_text("".join(f"{x}, {y}, {size}, {volts[rail]}\n" for x, y in points[rail]))
        print(f"{rail}: {len(points[rail])} source points on M9")
    return points


# landing points closer than a quarter of the bump pitch belong to one bump
def bumps(points):
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if any(math.dist((x, y), other) < BUMP_PITCH_UM / 4 for other in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group), len(group))
            for group in groups]


def nearby_bumps(place, points):
    found = sorted((math.dist(place, (x, y)), count) for x, y, count in bumps(points))
    within = [(distance, count) for distance, count in found if distance <= 1.5 * BUMP_PITCH_UM]
    return found[0][0], len(within), sum(count for _, count in within)


def die_area(def_path):
    with open(def_path) as file:
        for line in file:
            match = re.match(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / 1000.0 for value in match.groups()]
    sys.exit(f"ir: no DIEAREA in {def_path}")


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (20, 150, 200)), (0.6, (90, 200, 80)), (0.8, (250, 220, 40)),
             (1.0, (210, 30, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))


# Each square micron shows the largest drop of the instances in it, from blue at none to red at the rail's worst,
# and is drawn as a square of pixels. Squares with no instance take their neighbours' largest drop, and grey stays
# where none is near. The rail's landing points are black, the worst instance is a white cross, and the bar on the
# right is the scale.
def drop_map(path, die, drops, places, points, worst, scale_volts):
    zoom = 2
    x0, y0, x1, y1 = die
    columns = math.ceil(x1 - x0)
    rows = math.ceil(y1 - y0)
    largest = [[-1.0] * columns for _ in range(rows)]
    for name, drop in drops.items():
        x, y = places[name]
        row = min(rows - 1, max(0, rows - 1 - int(y - y0)))
        column = min(columns - 1, max(0, int(x - x0)))
        largest[row][column] = max(largest[row][column], drop)
    for _ in range(2):
        filled = [row[:] for row in largest]
        for row in range(rows):
            for column in range(columns):
                if largest[row][column] < 0:
                    near = [largest[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                            for c in range(max(0, column - 1), min(columns, column + 2))]
                    filled[row][column] = max(near)
        largest = filled

    bar = 12
    width = columns * zoom + bar
    height = rows * zoom
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            drop = largest[row][column]
            rgb = (200, 200, 200) if drop < 0 else colour(drop / scale_volts)
            for r in range(row * zoom, row * zoom + zoom):
                pixels[r][column * zoom:column * zoom + zoom] = [rgb] * zoom
    for row in range(height):
        for column in range(columns * zoom + 4, width):
            pixels[row][column] = colour(1.0 - row / max(1, height - 1))

    def paint(row, column, rgb):
        if 0 <= row < height and 0 <= column < columns * zoom:
            pixels[row][column] = rgb

    def pixel(x, y):
        return round((rows - (y - y0)) * zoom), round((x - x0) * zoom)

    for x, y in points:
        row, column = pixel(x, y)
        for r in range(row - 1, row + 1):
            for c in range(column - 1, column + 1):
                paint(r, c, (0, 0, 0))
    row, column = pixel(*places[worst])
    for step in range(-9, 10):
        for thickness in (-1, 0, 1):
            paint(row + step, column + step + thickness, (255, 255, 255))
            paint(row + step, column - step + thickness, (255, 255, 255))
    write_png(path, width, height, pixels)


def two_levels(arguments, work, volts, top_cells, lane_loads):
    settings = {"IR_SCALE": str(arguments.scale), "IR_VOLTS": str(arguments.volts)}
    lane_watts = " ".join(f"{lane} {sum(cells.values())!r}" for lane, cells in lane_loads.items())
    text = run_session(arguments.openroad, "ir_grid.tcl", {
        **settings, "IR_OUT": str(work / "top"), "IR_DEF": arguments.top_def, "IR_LANE_LEF": arguments.lane_lef,
        "IR_POWER": str(pathlib.Path(arguments.power) / "top.tsv"), "IR_LANE_WATTS": lane_watts,
        **{f"IR_VSRC_{rail}": str(work / f"{rail}.vsrc") for rail in RAILS}}, work / "top.log")
    print(next(line for line in text.splitlines() if line.startswith("ir:")))
    feeds = [line.split() for line in (work / "top.feeds.txt").read_text().splitlines()]

    results = {}
    for rail in RAILS:
        drops, _ = read_voltages(work / f"top.{rail}.csv", volts[rail])
        lanes = {name: drop for name, drop in drops.items() if re.fullmatch(r"u_lane\d+", name)}
        cells = {name: drop for name, drop in drops.items() if name in top_cells}
        if len(lanes) != LANES or not cells:
            sys.exit(f"ir: {rail} reaches {len(lanes)} lanes and {len(cells)} powered cells")
        worst_lane = max(lanes, key=lanes.get)
        worst_cell = max(cells, key=cells.get)
        points = [(x, y) for lane, net, x, y in feeds if lane == worst_lane and net == rail]
        if not points:
            sys.exit(f"ir: no M6 to M7 via of {rail} over {worst_lane}")
        (work / f"lane.{rail}.vsrc").write_text(
            "".join(f"{x}, {y}, {LANE_FEED_SIZE_UM}, {volts[rail]}\n" for x, y in points))
        results[rail] = {"lane": worst_lane, "lane_pins": lanes[worst_lane], "feeds": len(points),
                         "cell": worst_cell, "cell_drop": cells[worst_cell], "lanes": lanes}

    # on each rail the lane whose pins drop most, with its own load, fed at its own via points
    for rail in RAILS:
        lane = results[rail]["lane"]
        run_session(arguments.openroad, "ir_grid.tcl", {
            **settings, "IR_OUT": str(work / "lane"), "IR_DEF": arguments.lane_def, "IR_NETS": rail,
            "IR_POWER": str(pathlib.Path(arguments.power) / f"lane.{lane}.tsv"),
            f"IR_VSRC_{rail}": str(work / f"lane.{rail}.vsrc")}, work / f"lane.{rail}.log")
        drops, _ = read_voltages(work / f"lane.{rail}.csv", volts[rail])
        drops = {name: drop for name, drop in drops.items() if name in lane_loads[lane]}
        inner = max(drops, key=drops.get)
        results[rail].update(inner=inner, inner_drop=drops[inner])

    # each level against its share of the limit, which the floorplan gives at workload power
    lines = []
    failed = False
    shares = {"top": arguments.top_share_pct * arguments.scale, "lane": arguments.lane_share_pct * arguments.scale}
    for rail in RAILS:
        result = results[rail]
        top_part = max(result["lane_pins"], result["cell_drop"])
        parts = {"top": top_part, "lane": result["inner_drop"]}
        lines += [
            f"{rail}: top cells worst {1e3 * result['cell_drop']:.2f} mV at {result['cell']}",
            f"{rail}: lane pins worst {1e3 * result['lane_pins']:.2f} mV at {result['lane']} "
            f"(lanes 0 to 7: {', '.join(f'{1e3 * drop:.2f}' for lane, drop in sorted(result['lanes'].items()))})",
            f"{rail}: inside {result['lane']} from its {result['feeds']} M7 feeds "
            f"{1e3 * result['inner_drop']:.2f} mV at {result['inner']}",
            f"{rail}: two levels added {1e3 * (result['lane_pins'] + result['inner_drop']):.2f} mV"]
        for level, drop in parts.items():
            percent = 100 * drop / arguments.volts
            over = percent > shares[level]
            failed |= over
            lines.append(f"FIGURE ir_share_{level}_{rail}_pct {percent:.2f} (share {shares[level]:.2f})"
                         + (" OVER" if over else ""))
    return lines, failed


def flat(arguments, work, volts, points, top_cells, lane_loads):
    # one flat layout: the top's cells and grid with the cells and grid of every lane placed in it
    flat_def = work / "flat.def"
    result = subprocess.run([sys.executable, str(HERE / "ir_flatten.py"), "--top-def", arguments.top_def,
                             "--lane-def", arguments.lane_def, "--out", str(flat_def),
                             *[word for lef in arguments.cell_lef for word in ("--lef", lef)]],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        sys.exit(f"ir: flattening failed: {result.stderr.strip()}")
    digests = [line.replace("flatten: ", "") for line in result.stdout.splitlines() if "sha256" in line]

    # every lane with its own workload power
    with open(work / "flat.tsv", "w") as out:
        out.writelines(f"{name}\t{watts!r}\n" for name, watts in top_cells.items())
        for lane, cells in lane_loads.items():
            out.writelines(f"{lane}/{name}\t{watts!r}\n" for name, watts in cells.items())
    text = run_session(arguments.openroad, "ir_grid.tcl", {
        "IR_SCALE": str(arguments.scale), "IR_VOLTS": str(arguments.volts), "IR_OUT": str(work / "flat"),
        "IR_DEF": str(flat_def), "IR_POWER": str(work / "flat.tsv"),
        **{f"IR_VSRC_{rail}": str(work / f"{rail}.vsrc") for rail in RAILS}}, work / "flat.log")
    print(next(line for line in text.splitlines() if line.startswith("ir:")))

    powered = set(top_cells) | {f"{lane}/{name}" for lane, cells in lane_loads.items() for name in cells}
    load = arguments.scale * (sum(top_cells.values()) + sum(sum(cells.values()) for cells in lane_loads.values()))
    die = die_area(arguments.top_def)
    limit = arguments.limit_pct / 100.0 * arguments.volts
    lines = digests
    failed = False
    for rail in RAILS:
        drops, places = read_voltages(work / f"flat.{rail}.csv", volts[rail])
        missing = [name for name in powered if name not in drops]
        if missing:
            sys.exit(f"ir: {len(missing)} powered instances are not on {rail} (first {missing[0]})")
        worst = max(powered, key=drops.get)
        distance, count, landings = nearby_bumps(places[worst], points[rail])
        picture = work / f"flat.{rail}.png"
        drop_map(picture, die, drops, places, points[rail], worst, drops[worst])
        failed |= drops[worst] > limit
        lines += [
            f"FIGURE ir_drop_{rail}_mv {1e3 * drops[worst]:.2f}",
            f"FIGURE ir_drop_{rail}_pct {100 * drops[worst] / arguments.volts:.2f} (limit {arguments.limit_pct:.1f})",
            f"{rail}: worst instance {worst} at ({places[worst][0]:.2f}, {places[worst][1]:.2f}) um",
            f"{rail}: fed there by {count} bumps within {1.5 * BUMP_PITCH_UM:.0f} um ({landings} landing points), "
            f"the nearest {distance:.1f} um away",
            f"{rail}: load {1e3 * load:.2f} mW, mean drop "
            f"{1e3 * sum(drops[name] for name in powered) / len(powered):.2f} mV over {len(powered)} powered instances",
            f"{rail}: drop map {picture} (blue 0 to red {1e3 * drops[worst]:.2f} mV)"]
    return lines, failed


def grid(arguments):
    require(arguments.sources, arguments.top_def, arguments.lane_def, arguments.lane_lef)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top_cells = read_power(pathlib.Path(arguments.power) / "top.tsv")
    lane_loads = {}
    for lane in lanes_of(arguments.top_def):
        path = pathlib.Path(arguments.power) / f"lane.{lane}.tsv"
        if not path.is_file():
            sys.exit(f"ir: {lane} has no load of its own ({path})")
        lane_loads[lane] = read_power(path)
    top_watts = sum(top_cells.values())
    lane_watts = {lane: sum(cells.values()) for lane, cells in lane_loads.items()}
    volts = {"VDD": arguments.volts, "VSS": 0.0}
    points = write_sources(arguments.sources, work, arguments.source_size, volts)

    lines = [f"static IR drop at {arguments.scale:.2f} times the workload power, {arguments.volts} V, "
             f"fed at {arguments.sources}",
             f"workload power: top cells {1e3 * top_watts:.2f} mW, lanes 0 to 7 "
             + ", ".join(f"{1e3 * watts:.2f}" for _, watts in sorted(lane_watts.items()))
             + f" mW, cluster {1e3 * (top_watts + sum(lane_watts.values())):.2f} mW"]
    failed = False
    if arguments.method in ("flat", "both"):
        found, over = flat(arguments, work, volts, points, top_cells, lane_loads)
        lines += ["the cluster flat:"] + found
        failed |= over
    if arguments.method in ("levels", "both"):
        found, over = two_levels(arguments, work, volts, top_cells, lane_loads)
        lines += ["each level against its share:"] + found
        failed |= over
    lines.append("IR FAIL" if failed else "IR PASS")
    (work / "ir.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("power", "compare", "grid"))
    parser.add_argument("--openroad", help="command with {script}")
    parser.add_argument("--work")
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-lef")
    parser.add_argument("--top-def")
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--lane-spef")
    parser.add_argument("--lane-lib")
    parser.add_argument("--lane-sdc")
    parser.add_argument("--top-sdc")
    parser.add_argument("--top-spef")
    parser.add_argument("--vcd", action="append", default=[])
    parser.add_argument("--scope", default="activity_tb/bench/dut")
    parser.add_argument("--lane", default="u_lane0", help="the lane whose activity the sign-off's lane run takes")
    parser.add_argument("--levels", nargs="+", choices=("lane", "top"), default=["lane", "top"])
    parser.add_argument("--signoff-config", help="the top's sign-off configuration, for the power it states a lane")
    parser.add_argument("--min-annotated", type=float, default=90.0)
    parser.add_argument("--power", help="folder of the power stage")
    parser.add_argument("--signoff-top", help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--signoff-lane", help="instances.tsv of the lane's sign-off power run")
    parser.add_argument("--derate", type=float, default=1.0, help="scales the load, for the faulty twin")
    parser.add_argument("--tolerance-w", type=float, default=1e-6, help="shortfall allowed an instance")
    parser.add_argument("--tolerance-total-pct", type=float, default=0.5, help="shortfall allowed a level")
    parser.add_argument("--sources")
    parser.add_argument("--source-size", type=float, default=1.6, help="um, the width of a landing's bar")
    parser.add_argument("--method", choices=("flat", "levels", "both"), default="both")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--top-share-pct", type=float, default=1.8, help="at workload power")
    parser.add_argument("--lane-share-pct", type=float, default=0.6, help="at workload power")
    arguments = parser.parse_args()
    {"power": power, "compare": compare, "grid": grid}[arguments.stage](arguments)


if __name__ == "__main__":
    main()
