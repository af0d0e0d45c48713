# Copy of a netlist with the clamps that a case names tied open
# Copy of a netlist with the clamps that a case names tied open

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--case", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.case) as handle:
    prefixes = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
with open(args.netlist) as handle:
    text = handle.read()

opened = 0


def tie_open(match):
    global opened
    name = match.group(2).lstrip("\\")
    if not name.startswith(tuple(prefixes)) or not name.endswith(".u_and"):
        return match.group(0)
    opened += 1
    return match.group(1) + re.sub(r"\.B\([^)]*\)", ".B(1'b1)", match.group(3))


text = re.sub(r"(^\s*AND2\w+\s+(\\\S+)\s*)(\(.*?\);)", tie_open, text, flags=re.M | re.S)
with open(args.out, "w") as handle:
    handle.write(text)
print("open_clamps: %d clamps tied open" % opened)
sys.exit(0 if opened else 1)
