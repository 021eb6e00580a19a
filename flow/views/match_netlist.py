import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("netlist")
parser.add_argument("--module", required=True)
arguments = parser.parse_args()

# instances of the module in the netlist, escaped names without their backslash
instances = set()
inside = False
with open(arguments.netlist) as file:
    for line in file:
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == arguments.module
        elif inside and (match := re.match(r"^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)):
            instances.add(match[1].lstrip("\\"))

# components of the DEF, brackets unescaped
components = set()
with open(arguments.def_file) as file:
    section = False
    for line in file:
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            components.add(line.split()[1].replace("\\", ""))

if not instances or not components:
    sys.exit(f"match: no instances of {arguments.module} or no components read")
missing = sorted(components - instances)
extra = sorted(instances - components)
if missing or extra:
    sys.exit(f"match: {arguments.def_file} and {arguments.netlist} are not one layout: {len(missing)} components "
             f"not in the netlist ({' '.join(missing[:3])}), {len(extra)} instances not in the DEF ({' '.join(extra[:3])})")
print(f"match: {arguments.module} has the same {len(components)} instances in the DEF and the netlist")
