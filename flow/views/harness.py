import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--module", default="ieu")
arguments = parser.parse_args()

# port declarations of the module, up to its first wire
declarations = []
inside = False
with open(arguments.netlist) as file:
    for line in file:
        if line.startswith(f"module {arguments.module} "):
            inside = True
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append(match.groups())
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
if not declarations:
    sys.exit(f"{arguments.netlist}: no ports of module {arguments.module}")

names = [name for direction, width, name in declarations]
with open(arguments.out, "w") as file:
    file.write(f"module {arguments.module}_harness ({', '.join(names)});\n")
    for direction, width, name in declarations:
        file.write(f"  {direction} {width or ''}{name};\n")
    file.write(f"  {arguments.module} u_{arguments.module} ({', '.join(f'.{name}({name})' for name in names)});\n")
    file.write("endmodule\n")
print(f"harness: {len(names)} ports of {arguments.module}")
