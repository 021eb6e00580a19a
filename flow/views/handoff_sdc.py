import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()

arrival_source = re.compile(r"^source \S+/sdc\.tcl\n", re.M)
reference = re.compile(r"^set outside \[at_mean_arrival (\w+)\]$", re.M)
if len(arrival_source.findall(text)) != 1 or len(reference.findall(text)) != 1:
    sys.exit(f"{arguments.source}: expected one source of the arrival procedures and one at_mean_arrival")

# Outside the block the budgets count from the clock edge at the neighbours' registers, since the chip's tree brings
# the clock to the block's pin early by its mean insertion delay. The procedures are not part of the hand-off.
note = ("# budgets count from the clock edge at the neighbours' registers, which this block's registers meet when the\n"
        "# clock reaches its pin early by the block's mean insertion delay\n")
text = arrival_source.sub("", text)
text = reference.sub(lambda match: f"{note}set outside [list -clock {match[1]}]", text)

with open(arguments.out, "w") as file:
    file.write(text)
