#!/usr/bin/env python3
# Net-level VCD of the top and its slices rewritten with the cell pins on each net

# The timer takes activity only from leaf pins, and a dump of every cell's
# pins from the simulator is about forty times larger and slower than one
# of the nets. So the simulator dumps nets, and each net's value codes are
# given again under the names of the pins that the netlist puts on it.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

_var = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end$")


def leaf_pins(graph, net, skip):
    pins = []
    for name, pin in graph.drivers.get(net, []) + graph.loads.get(net, []):
        if name and name not in skip:
            pins.append((name, pin))
    return pins


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name


class Codes:
    """Fresh VCD identifier codes that no code of the input uses."""

    def __init__(self, used):
        self.used = used
        self.count = 0

    def next(self):
        while True:
            self.count += 1
            value = self.count
            code = ""
            while value:
                value, digit = divmod(value, 94)
                code += chr(33 + digit)
            code = "%" + code
            if code not in self.used:
                return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", required=True, help="the top's scope in the VCD, such as xstate_tb/dut")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    args = parser.parse_args()

    try:
        directions = netlist.all_directions(["sram/fakeram_256x64.v", "sram/fakeregfile_128x64.v", args.slice_netlist])
        top = netlist.read_modules([args.top_netlist])["yarrow_vmu"]
        top_graph = netlist.Graph(top, directions)
        slice_graph = netlist.Graph(netlist.read_modules([args.slice_netlist])["vmu_slice"], directions)
    except (netlist.NetlistError, KeyError) as error:
        netlist.fail("power: FAIL %s" % error)
    slices = {i.name for i in top.instances if i.master == "vmu_slice"}
    top_scope = args.scope.split("/")

    # header
    header = []
    with open(args.vcd) as handle:
        while True:
            line = handle.readline()
            if not line:
                netlist.fail("power: FAIL %s has no end of definitions" % args.vcd)
            header.append(line.rstrip("\n"))
            if line.startswith("$enddefinitions"):
                break
        body_start = handle.tell()
    codes = Codes({m.group(2) for m in (_var.match(l.strip()) for l in header) if m})

    scope = []
    kept = []
    pins_by_scope = {}
    split = {}
    covered = set()
    for line in header:
        text = line.strip()
        if text.startswith("$scope"):
            scope.append(text.split()[2])
            continue
        if text.startswith("$upscope"):
            scope.pop()
            continue
        found = _var.match(text)
        if not found:
            if not text.startswith("$var"):
                kept.append(line)
            continue
        width, code, name, msb, lsb = found.groups()
        width = int(width)
        if scope == top_scope:
            graph, prefix, skip = top_graph, [], slices
        elif scope[:-1] == top_scope and scope[-1] in slices:
            graph, prefix, skip = slice_graph, [scope[-1]], set()
        else:
            continue

        if width == 1:
            bits = [(code, name if msb is None else "%s[%s]" % (name, msb))]
        else:
            first, last = int(msb), int(lsb)
            step = -1 if first >= last else 1
            bits = [(codes.next(), "%s[%d]" % (name, i)) for i in range(first, last + step, step)]
            split[code] = [bit_code for bit_code, _ in bits]
        for bit_code, bit_name in bits:
            # A port of the top is a pin of its own.
            if not prefix and name in top.ports:
                pins_by_scope.setdefault(tuple(), []).append((bit_code, "$var wire 1 %s %s $end" % (bit_code, bit_name)))
            net = graph.find(bit_name)
            for instance, pin in leaf_pins(graph, net, skip):
                key = tuple(prefix + [instance, pin])
                if key in covered:
                    continue
                covered.add(key)
                pins_by_scope.setdefault(tuple(prefix + [instance]), []).append(
                    (bit_code, "$var wire 1 %s %s $end" % (bit_code, pin)))

    with open(args.out, "w") as out:
        for line in kept:
            if not line.strip().startswith("$enddefinitions"):
                out.write(line + "\n")
        for part in top_scope:
            out.write("$scope module %s $end\n" % part)
        current = []
        for path in sorted(pins_by_scope):
            common = 0
            while common < min(len(current), len(path)) and current[common] == path[common]:
                common += 1
            for _ in range(len(current) - common):
                out.write("$upscope $end\n")
            for part in path[common:]:
                out.write("$scope module %s $end\n" % escaped(part))
            current = list(path)
            for _, var in pins_by_scope[path]:
                out.write(var + "\n")
        for _ in range(len(current) + len(top_scope)):
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")

        # value changes, with each bus split into its bits
        # Changes of nets that no pin takes are left out, since the timer
        # refuses a code without a name.
        declared = {code for vars_ in pins_by_scope.values() for code, _ in vars_}
        with open(args.vcd) as handle:
            handle.seek(body_start)
            for line in handle:
                if line[0] in "bB":
                    value, code = line[1:].split()
                    bit_codes = split.get(code)
                    if bit_codes is None:
                        out.write(line)
                        continue
                    value = value.rjust(len(bit_codes), "0" if value[0] in "01" else value[0])
                    for bit, bit_code in zip(value[-len(bit_codes):], bit_codes):
                        if bit_code in declared:
                            out.write("%s%s\n" % (bit, bit_code))
                elif line[0] in "01xXzZ":
                    if line[1:].strip() in declared:
                        out.write(line)
                else:
                    out.write(line)
    print("power: %d cell pins on %d instances take the activity of %s" % (len(covered), len(pins_by_scope) - 1, args.vcd))
    return 0


if __name__ == "__main__":
    sys.exit(main())
