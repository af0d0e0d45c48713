#!/usr/bin/env python3
"""Write the top's bump map from the grid stage's log into the [power] table of its sign-off configuration."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

# bump lines of the grid stage
bumps = {}
pattern = re.compile(r"^bump: (\S+) (M\d) ([0-9.]+) ([0-9.]+)$")
with open(args.log) as log:
    for line in log:
        match = pattern.match(line.strip())
        if match:
            net, layer, x, y = match.groups()
            bumps.setdefault(net, []).append((layer, float(x), float(y)))
if not bumps:
    sys.exit(f"bump_sources: no bump lines in {args.log}")

# the [power] table's source lines
lines = []
for net in sorted(bumps):
    points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in bumps[net]]
    head = f"sources.{net} = ["
    rows = []
    for start in range(0, len(points), 4):
        rows.append(", ".join(points[start:start + 4]))
    indent = " " * len(head)
    lines.append(head + (",\n" + indent).join(rows) + "]")

# replace the table's body up to the next blank line
with open(args.config) as config:
    text = config.read()
start = text.find("[power]\n")
if start < 0:
    sys.exit(f"bump_sources: no [power] table in {args.config}")
body_start = start + len("[power]\n")
body_end = text.find("\n\n", body_start)
if body_end < 0:
    body_end = len(text.rstrip("\n"))
new_text = text[:body_start] + "\n".join(lines) + text[body_end:]
if not new_text.endswith("\n"):
    new_text += "\n"
with open(args.config, "w") as config:
    config.write(new_text)
print(f"bump_sources: {sum(len(points) for points in bumps.values())} source points on {len(bumps)} nets into {args.config}")
