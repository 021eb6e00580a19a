#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from netlist import module_text, simulate

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
VARIABLE = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end")


# cell pins on each scalar net; bits of a bus are ports, which the dump already names
def pins_by_net(path, module):
    nets = collections.defaultdict(list)
    for master, name, body in STATEMENT.findall(module_text(path, module)):
        if master in ("module", "input", "output", "wire", "assign") or "ASAP7" not in master:
            continue
        instance = name[1:] if name.startswith("\\") else name
        for pin, net in CONNECTION.findall(body):
            if net and "[" not in net and "'" not in net:
                nets[net].append((instance, pin))
    if not nets:
        sys.exit(f"activity: no cell pins in {path}")
    return nets


def read_scope_variables(header, path):
    stack = []
    found = {}
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack == path:
            match = VARIABLE.match(line.strip())
            if match:
                found[match.group(3)] = (match.group(2), line.strip())
    return found


def pin_header(variables, nets):
    lines = []
    by_instance = collections.defaultdict(list)
    covered = 0
    for net, pins in nets.items():
        if net not in variables:
            continue
        covered += 1
        identifier = variables[net][0]
        for instance, pin in pins:
            by_instance[instance].append((pin, identifier))
    lines += [declaration for _, declaration in variables.values()]
    for instance, pins in by_instance.items():
        lines.append(f"$scope module {instance} $end")
        lines += [f"$var wire 1 {identifier} {pin} $end" for pin, identifier in pins]
        lines.append("$upscope $end")
    return lines, covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--package", required=True, help="the package that the testbench imports")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--lane", default="u_lane0", help="the lane whose activity is recorded")
    parser.add_argument("--models", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {seed}")
    parser.add_argument("--seed", type=int, required=True, help="draws the registers' start state")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for name in (arguments.lane_netlist, arguments.top_netlist, arguments.bench, arguments.package, arguments.models):
        if not pathlib.Path(name).is_file():
            sys.exit(f"activity: missing {name}")
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    nets_vcd = work / f"{arguments.test}.nets.vcd"
    pins_vcd = work / f"{arguments.test}.vcd"

    # the sustained run on the netlists, recording the nets of the top and of one lane
    wrapper = work / "activity_tb.sv"
    wrapper.write_text("\n".join([
        "module activity_tb;", "", "  ieu_tb bench ();", "", "  initial begin",
        f"    $dumpfile(\"{nets_vcd}\");",
        "    $dumpvars(1, activity_tb.bench.dut);",
        f"    $dumpvars(1, activity_tb.bench.dut.{arguments.lane});",
        "  end", "", "endmodule", ""]))
    files = [arguments.models, arguments.package, arguments.lane_netlist, arguments.top_netlist, arguments.bench,
             wrapper]
    # Registers that the workload never writes keep their start state, and an unknown one would hide the toggling of
    # every gate behind it, so the run starts each register from a drawn value as silicon starts from some value.
    if "{seed}" not in arguments.simulator:
        sys.exit("activity: the simulator command has no {seed}, so every register would start unknown")
    simulator = arguments.simulator.replace("{seed}", str(arguments.seed))
    status, log = simulate(simulator, "activity_tb", files, work, work / f"{arguments.test}.log",
                           cwd=pathlib.Path.cwd(), plusargs=[f"+test={arguments.test}"])
    print("\n".join(line for line in log.splitlines() if line.startswith(("FIGURE", "BENCH"))))
    if status != 0 or "BENCH PASS" not in log or not nets_vcd.is_file():
        print("\n".join(log.splitlines()[-20:]))
        sys.exit(f"activity: the {arguments.test} run on the netlists failed ({work / (arguments.test + '.log')})")

    # power tools read activity onto pins, so each net is declared again on the pins it reaches
    header = []
    with open(nets_vcd) as dump:
        while line := dump.readline():
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        body_start = dump.tell()
    top_path = ["activity_tb", "bench", "dut"]
    top_variables = read_scope_variables(header, top_path)
    lane_variables = read_scope_variables(header, top_path + [arguments.lane])
    if not top_variables or not lane_variables:
        sys.exit(f"activity: {nets_vcd} lacks the scopes of the top or of {arguments.lane}")
    top_lines, top_covered = pin_header(top_variables, pins_by_net(arguments.top_netlist, "ieu"))
    lane_lines, lane_covered = pin_header(lane_variables, pins_by_net(arguments.lane_netlist, "ieu_lane"))

    with open(pins_vcd, "w") as out:
        for line in header:
            if line.startswith("$scope"):
                break
            out.write(line)
        out.write("$scope module activity_tb $end\n$scope module bench $end\n$scope module dut $end\n")
        out.write("\n".join(top_lines) + "\n")
        out.write(f"$scope module {arguments.lane} $end\n")
        out.write("\n".join(lane_lines) + "\n")
        out.write("$upscope $end\n" * 4)
        out.write("$enddefinitions $end\n")
        with open(nets_vcd) as dump:
            dump.seek(body_start)
            while chunk := dump.read(1 << 24):
                out.write(chunk)
    nets_vcd.unlink()
    print(f"activity: {top_covered} nets of the top and {lane_covered} of {arguments.lane} on their pins, {pins_vcd}")


if __name__ == "__main__":
    main()
