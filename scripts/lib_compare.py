"""Table-by-table comparison of two Liberty views of one block."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--changed", default="", help="comma-separated pin patterns whose arcs the change may move")
args = parser.parse_args()

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
NUMBER = r"-?\d+\.?\d*(?:[eE]-?\d+)?"


# Each table is keyed by its pin, related pin, timing type and kind, and
# a count for repeats.
def tables(path):
    found = {}
    pins = []
    pin = related = kind = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin, related, kind = match.group(1), None, None
                pins.append(pin)
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
            match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', text)
            if match:
                kind = match.group(1)
            match = re.match(r"(\w+)\s*\([^)]*\)\s*\{", text)
            if match and match.group(1) in TABLES:
                current = (pin, related, kind, match.group(1))
                lines = []
                continue
            if current is not None:
                lines.append(text)
                if text.startswith("}"):
                    body = " ".join(lines)
                    values = re.search(r"values\s*\((.*?)\)\s*;", body)
                    numbers = [float(value) for value in re.findall(NUMBER, values.group(1))] if values else []
                    count = 0
                    while current + (count,) in found:
                        count += 1
                    found[current + (count,)] = numbers
                    current = None
    return found, pins


old, old_pins = tables(args.old)
new, new_pins = tables(args.new)
patterns = [pattern for pattern in args.changed.split(",") if pattern]
status = 0
if old_pins != new_pins:
    print("lib compare: FAIL the pins differ")
    status = 1
if set(old) != set(new):
    print("lib compare: FAIL the timing arcs differ: %d only in the old view, %d only in the new" % (
        len(set(old) - set(new)), len(set(new) - set(old))))
    status = 1

changed = {"moved": [], "other": []}
for key in sorted(set(old) & set(new), key=str):
    if len(old[key]) != len(new[key]):
        print("lib compare: FAIL table %s has %d values, then %d" % (key, len(old[key]), len(new[key])))
        status = 1
        continue
    difference = max((abs(a - b) for a, b in zip(old[key], new[key])), default=0.0)
    if difference > 0:
        group = "moved" if any(re.fullmatch(pattern.replace("*", ".*"), key[0] or "") for pattern in patterns) else "other"
        changed[group].append((difference, key))

print("lib compare: %d pins, %d tables in each view" % (len(new_pins), len(new)))
for group, text in (("moved", "on the changed pins (%s)" % args.changed), ("other", "on every other pin")):
    entries = sorted(changed[group], reverse=True)
    if entries:
        difference, key = entries[0]
        print("lib compare: %d tables differ %s, by at most %.2f ps (%s to %s, %s %s)" % (
            len(entries), text, difference, key[1], key[0], key[2], key[3]))
    else:
        print("lib compare: no table differs %s" % text)
sys.exit(status)
