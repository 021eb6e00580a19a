#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from netlist import module_text, simulate

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
VARIABLE = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
VECTOR_CHANGE = re.compile(rb"^b(\S+) (\S+)\n", re.M)
LANE = re.compile(r"^\s*ieu_lane\s+(\S+)\s*\(", re.M)


# cell pins on each net, the bits of a bus included
def pins_by_net(path, module):
    nets = collections.defaultdict(list)
    for master, name, body in STATEMENT.findall(module_text(path, module)):
        if master in ("module", "input", "output", "wire", "assign") or "ASAP7" not in master:
            continue
        instance = name[1:] if name.startswith("\\") else name
        for pin, net in CONNECTION.findall(body):
            if net and "'" not in net:
                nets[net].append((instance, pin))
    if not nets:
        sys.exit(f"activity: no cell pins in {path}")
    return nets


# variables by scope path, each with its identifier, width, bit range and declaration
def read_variables(header):
    stack = []
    scopes = collections.defaultdict(dict)
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            match = VARIABLE.match(line.strip())
            if match:
                width, identifier, name, msb, lsb = match.groups()
                msb = int(msb) if msb else 0
                lsb = int(lsb) if lsb else msb
                scopes[tuple(stack)][name] = (identifier, int(width), msb, lsb, line.strip())
    return scopes


# scalar identifiers for the bits of recorded buses that reach cell pins
class Bits:
    def __init__(self, header):
        self.used = {words[3] for words in (line.split() for line in header) if words[:1] == ["$var"]}
        self.count = 0
        self.by_vector = collections.defaultdict(dict)
        self.shape = {}

    def identifier(self, vector, width, msb, lsb, bit):
        if bit in self.by_vector[vector]:
            return self.by_vector[vector][bit]
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            sys.exit(f"activity: bit {bit} is outside the range of the bus recorded as {vector}")
        while True:
            number = self.count
            self.count += 1
            code = ""
            while True:
                code = chr(33 + number % 94) + code
                number //= 94
                if not number:
                    break
            if code not in self.used:
                break
        self.used.add(code)
        self.shape[vector] = (width, msb, lsb)
        self.by_vector[vector][bit] = code
        return code


def pin_header(variables, nets, bits):
    lines = []
    by_instance = collections.defaultdict(list)
    covered = 0
    for net, pins in nets.items():
        if net in variables and variables[net][1] == 1:
            identifier = variables[net][0]
        else:
            match = BIT.match(net)
            if not match or match.group(1) not in variables:
                continue
            vector, width, msb, lsb, _ = variables[match.group(1)]
            if width == 1:
                identifier = vector
            else:
                identifier = bits.identifier(vector, width, msb, lsb, int(match.group(2)))
        covered += 1
        for instance, pin in pins:
            by_instance[instance].append((pin, identifier))
    lines += [declaration for *_, declaration in variables.values()]
    for instance, pins in by_instance.items():
        lines.append(f"$scope module {instance} $end")
        lines += [f"$var wire 1 {identifier} {pin} $end" for pin, identifier in pins]
        lines.append("$upscope $end")
    return lines, covered


# Each change of a bus that reaches cell pins is followed by the changes of those bits, under their own identifiers.
def copy_body(dump, out, bits):
    vectors = {vector.encode(): {bit: code.encode() for bit, code in codes.items()}
               for vector, codes in bits.by_vector.items()}
    shapes = {vector.encode(): shape for vector, shape in bits.shape.items()}
    last = {}
    while chunk := dump.read(1 << 24):
        chunk += dump.readline()
        pieces = []
        position = 0
        for match in VECTOR_CHANGE.finditer(chunk):
            vector = match.group(2)
            if vector not in vectors:
                continue
            width, msb, lsb = shapes[vector]
            value = match.group(1).lower()
            if len(value) < width:
                value = (value[:1] if value[:1] in (b"x", b"z") else b"0") * (width - len(value)) + value
            previous = last.get(vector)
            added = []
            for bit, code in vectors[vector].items():
                place = msb - bit if msb >= lsb else bit - msb
                if previous is None or previous[place] != value[place]:
                    added.append(value[place:place + 1] + code + b"\n")
            last[vector] = value
            pieces += [chunk[position:match.end()], *added]
            position = match.end()
        pieces.append(chunk[position:])
        out.write(b"".join(pieces))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--package", required=True, help="the package that the testbench imports")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", type=float, help="clock period of the run, else the bench's own")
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
    lanes = LANE.findall(module_text(arguments.top_netlist, "ieu"))
    if not lanes:
        sys.exit(f"activity: no ieu_lane in {arguments.top_netlist}")

    # the sustained run on the netlists, recording the nets of the top and of every lane
    wrapper = work / "activity_tb.sv"
    wrapper.write_text("\n".join([
        "module activity_tb;", "", "  ieu_tb bench ();", "", "  initial begin",
        f"    $dumpfile(\"{nets_vcd}\");",
        "    $dumpvars(1, activity_tb.bench.dut);",
        *[f"    $dumpvars(1, activity_tb.bench.dut.{lane});" for lane in lanes],
        "  end", "", "endmodule", ""]))
    files = [arguments.models, arguments.package, arguments.lane_netlist, arguments.top_netlist, arguments.bench,
             wrapper]
    # Registers that the workload never writes keep their start state, and an unknown one would hide the toggling of
    # every gate behind it, so the run starts each register from a drawn value as silicon starts from some value.
    if "{seed}" not in arguments.simulator:
        sys.exit("activity: the simulator command has no {seed}, so every register would start unknown")
    simulator = arguments.simulator.replace("{seed}", str(arguments.seed))
    status, log = simulate(simulator, "activity_tb", files, work, work / f"{arguments.test}.log",
                           cwd=pathlib.Path.cwd(), plusargs=[f"+test={arguments.test}"] +
                           ([f"+period_ns={arguments.period_ns:.3f}"] if arguments.period_ns else []))
    print("\n".join(line for line in log.splitlines() if line.startswith(("FIGURE", "BENCH"))))
    if status != 0 or "BENCH PASS" not in log or not nets_vcd.is_file():
        print("\n".join(log.splitlines()[-20:]))
        sys.exit(f"activity: the {arguments.test} run on the netlists failed ({work / (arguments.test + '.log')})")

    # power tools read activity onto pins, so each net is declared again on the pins it reaches
    header = []
    with open(nets_vcd, "rb") as dump:
        while line := dump.readline():
            header.append(line.decode())
            if line.startswith(b"$enddefinitions"):
                break
        body_start = dump.tell()
    scopes = read_variables(header)
    bits = Bits(header)
    top_path = ("activity_tb", "bench", "dut")
    if not scopes.get(top_path):
        sys.exit(f"activity: {nets_vcd} lacks the scope of the top")
    top_lines, top_covered = pin_header(scopes[top_path], pins_by_net(arguments.top_netlist, "ieu"), bits)
    lane_pins = pins_by_net(arguments.lane_netlist, "ieu_lane")
    lane_lines = {}
    lane_covered = {}
    for lane in lanes:
        if not scopes.get(top_path + (lane,)):
            sys.exit(f"activity: {nets_vcd} lacks the scope of {lane}")
        lane_lines[lane], lane_covered[lane] = pin_header(scopes[top_path + (lane,)], lane_pins, bits)
    if len(set(lane_covered.values())) != 1:
        sys.exit(f"activity: the lanes have different numbers of recorded nets ({lane_covered})")

    with open(pins_vcd, "wb") as out:
        text = []
        for line in header:
            if line.startswith("$scope"):
                break
            text.append(line)
        text.append("$scope module activity_tb $end\n$scope module bench $end\n$scope module dut $end\n")
        text.append("\n".join(top_lines) + "\n")
        for lane in lanes:
            text.append(f"$scope module {lane} $end\n")
            text.append("\n".join(lane_lines[lane]) + "\n")
            text.append("$upscope $end\n")
        text.append("$upscope $end\n" * 3)
        text.append("$enddefinitions $end\n")
        out.write("".join(text).encode())
        with open(nets_vcd, "rb") as dump:
            dump.seek(body_start)
            copy_body(dump, out, bits)
    nets_vcd.unlink()
    print(f"activity: {top_covered} nets of the top and {lane_covered[lanes[0]]} of each of {len(lanes)} lanes "
          f"({', '.join(lanes)}) on their pins, {sum(map(len, bits.by_vector.values()))} of them bits of a bus, "
          f"{pins_vcd}")


if __name__ == "__main__":
    main()
