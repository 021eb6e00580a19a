#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTS = ("workload", "flush", "random", "redirect")

# every flush-index copy, by the clock gate that it should have
COPIES = [f"g_lane_flush[{lane}].u_gate" for lane in range(8)]
for spine in ("west", "east"):
    COPIES += [f"u_dispatch_{spine}.{gate}" for gate in ("u_wake_flush_gate", "u_cmp_flush_gate", "u_cmp_kill_gate")]
for repeater in ("u_repeater_west", "u_repeater_east", "u_wake_output"):
    COPIES += [f"{repeater}.g_flush[{group}].u_gate" for group in (0, 1)]
COPIES.append("u_redirect_pick.u_flush_gate")

MUTANTS = {
    "flush_gate_open": ("rtl/ieu_redirect_pick.sv", ".enable(port_flush_valid),", ".enable(1'b1),"),
}
FAILURE = "clocked outside a flush cycle"


def build(work, mutant):
    sources = json.loads((ROOT / "designs/ieu.json").read_text())["files"]
    files = []
    for name in sources:
        path = ROOT / name
        if mutant and name == MUTANTS[mutant][0]:
            text = path.read_text()
            old, new = MUTANTS[mutant][1:]
            if text.count(old) != 1:
                sys.exit(f"flush clock: {name} holds '{old}' {text.count(old)} times, not once")
            path = work / pathlib.Path(name).name
            path.write_text(text.replace(old, new))
        files.append(str(path))
    files += [str(ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv"), str(ROOT / "tb/ieu_tb.sv"),
              str(ROOT / "tests/unit/flush_clock_probe.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", "ieu_tb",
               "-Mdir", str(work / "obj")] + files
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"flush clock: the bench did not build ({work / 'build.log'})")
    return work / "obj" / "Vieu_tb"


def run(binary, test, work):
    log = work / f"{test}.log"
    with open(log, "w") as out:
        status = subprocess.run([str(binary), f"+test={test}"], stdout=out, stderr=subprocess.STDOUT,
                                cwd=ROOT).returncode
    lines = log.read_text().splitlines()
    passed = status == 0 and "BENCH PASS" in (line.strip() for line in lines)
    port = [re.fullmatch(r"FLUSH CLOCK port cycles=(\d+) flushes=(\d+)", line.strip()) for line in lines]
    port = [match for match in port if match]
    gates = {}
    for line in lines:
        match = re.fullmatch(r"FLUSH CLOCK gate (\S+)\.u_gate_clock_count edges=(\d+)", line.strip())
        if match:
            gates[match.group(1)] = int(match.group(2))
    return passed, port, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    binary = build(work, arguments.mutant)
    faults = []
    for test in TESTS:
        passed, port, gates = run(binary, test, work)
        if not passed:
            faults.append(f"{test}: the bench did not pass ({work / (test + '.log')})")
            continue
        if len(port) != 1:
            faults.append(f"{test}: the port count was printed {len(port)} times, not once")
            continue
        cycles, flushes = int(port[0].group(1)), int(port[0].group(2))
        print(f"{test}: {cycles} cycles, {flushes} flush packets")
        for copy in COPIES:
            found = [path for path in gates if path.endswith(".dut." + copy)]
            if len(found) != 1:
                faults.append(f"{test}: {copy} has no clock gate of its own, so its index is clocked in every cycle")
                continue
            edges = gates[found[0]]
            if edges > flushes:
                faults.append(f"{test}: {copy} {FAILURE}: clocked in {edges} cycles against {flushes} flush packets")
        if flushes == 0 and test != "workload":
            faults.append(f"{test}: the run held no flush packet")
        clocked = [gates[path] for copy in COPIES for path in gates if path.endswith(".dut." + copy)]
        if clocked:
            print(f"  flush-index copies clocked in at most {max(clocked)} cycles")
    print("\n".join(faults))
    print("flush clock rule: " + ("holds in every run" if not faults else f"broken, {len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
