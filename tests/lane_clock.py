#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTS = ("config", "random")
MUTANTS = {
    "gate_test_enable": ("rtl/ieu_lane.sv", ".test_enable(scan_en),", ".test_enable(1'b1),"),
    "busy_credit": ("rtl/ieu_issue_queue.sv", "| issue_op_valid | credit |", "| issue_op_valid | 1'b1 |"),
}
FAILURE = "clock ran while the lane is disabled and empty"


def build(work, mutant):
    sources = json.loads((ROOT / "designs/ieu.json").read_text())["files"]
    files = []
    for name in sources:
        path = ROOT / name
        if mutant and name == MUTANTS[mutant][0]:
            text = path.read_text()
            old, new = MUTANTS[mutant][1:]
            if text.count(old) != 1:
                sys.exit(f"lane clock: {name} holds '{old}' {text.count(old)} times, not once")
            path = work / pathlib.Path(name).name
            path.write_text(text.replace(old, new))
        files.append(str(path))
    files += [str(ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv"), str(ROOT / "tb/ieu_tb.sv"),
              str(ROOT / "tb/ieu_lane_clock_probe.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", "ieu_tb",
               "-Mdir", str(work / "obj")] + files
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"lane clock: the bench did not build ({work / 'build.log'})")
    return work / "obj" / "Vieu_tb"


def run(binary, test, work):
    log = work / f"{test}.log"
    with open(log, "w") as out:
        status = subprocess.run([str(binary), f"+test={test}", "+lane_clocks"], stdout=out,
                                stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = log.read_text().splitlines()
    passed = status == 0 and "BENCH PASS" in (line.strip() for line in lines) and not any("BENCH FAIL" in line for line in lines)
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    binary = build(work, arguments.mutant)
    failed = []
    for test in TESTS:
        passed, lines = run(binary, test, work)
        checked = [line for line in lines if "lane clock" in line or "clock ran" in line or "clock stopped" in line]
        print(f"{test}: {'BENCH PASS' if passed else 'BENCH FAIL'}")
        print("\n".join(f"  {line}" for line in checked[:3]))
        if not passed:
            failed.append(test)
            if not any(FAILURE in line for line in lines):
                print("\n".join(f"  {line}" for line in lines[-5:]))
    print("lane clock rule: " + ("holds in every run" if not failed else f"broken in {', '.join(failed)}"))
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
