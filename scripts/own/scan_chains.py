#!/usr/bin/env python3
# Scan chains of a level traced from the netlist, and the shift simulation judged against them

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PATTERN_CYCLES = 96


def pass_through(master, instance):
    """How a chain may cross a cell without a flop: 0 plain, 1 inverting, None not at all."""
    cell = netlist.base_cell(master)
    if re.match(r"^(BUF|HB\dx|CKBUF)", cell):
        return 0
    if re.match(r"^(INV|CKINV)", cell):
        return 1
    if cell.startswith("AND2") and (".u_clamp." in instance or instance.startswith("scan_out_gate_")):
        return 0
    return None


def next_stops(graph, net):
    """Where a chain goes from a net: scan inputs, block scan pins or a scan port, with inversions."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in graph.loads.get(current, []):
            if name == "":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin, None, parity))
                continue
            instance = graph.instances[name]
            if pin == "SI":
                stops.append(("flop", name, None, parity))
            elif instance.master == "vmu_slice" and pin.startswith("scan_in["):
                stops.append(("slice", name, pin, parity))
            else:
                crossing = pass_through(instance.master, name)
                if crossing is not None and pin == "A":
                    for _, out in graph.output_nets(name):
                        frontier.append((out, parity ^ crossing))
    return stops


def trace(graph, chain_count, slice_chains=None):
    """Length and inversion of each chain from scan_in[c] to scan_out[c]."""
    chains = []
    for chain in range(chain_count):
        start = graph.find("scan_in[%d]" % chain)
        length = 0
        parity = 0
        net = start
        fault = None
        while True:
            stops = next_stops(graph, net)
            if len(stops) != 1:
                fault = "%d next links after %d flops" % (len(stops), length)
                break
            kind, name, pin, inversion = stops[0]
            parity ^= inversion
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    fault = "ends on %s" % name
                break
            if kind == "flop":
                length += 1
                parity ^= 1
                net = graph.net_of(name, "QN")
            else:
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                if slice_chains is None or index >= len(slice_chains) or slice_chains[index][2]:
                    fault = "enters %s.%s with no traced slice chain" % (name, pin)
                    break
                length += slice_chains[index][0]
                parity ^= slice_chains[index][1]
                net = graph.net_of(name, "scan_out[%d]" % index)
            if net is None:
                fault = "open after %d flops" % length
                break
            if length > 100000:
                fault = "loops"
                break
        chains.append((length, parity, fault))
    return chains


def package_value(name):
    with open("rtl/vmu_pkg.sv") as handle:
        found = re.search(r"localparam int %s = (\d+);" % name, handle.read())
    if not found:
        netlist.fail("scan: FAIL rtl/vmu_pkg.sv has no %s" % name)
    return int(found.group(1))


def prepare(args):
    sram_models = ["sram/fakeram_256x64.v", "sram/fakeregfile_128x64.v"]
    directions = netlist.all_directions(sram_models + [args.slice_netlist])
    slice_module = netlist.read_modules([args.slice_netlist]).get("vmu_slice")
    if slice_module is None:
        netlist.fail("scan: FAIL %s holds no vmu_slice" % args.slice_netlist)
    slice_count = package_value("SLICE_CHAINS")
    slice_chains = trace(netlist.Graph(slice_module, directions), slice_count)

    if args.level == "vmu_slice":
        chains = slice_chains
    else:
        top_module = netlist.read_modules([args.top_netlist]).get("yarrow_vmu")
        if top_module is None:
            netlist.fail("scan: FAIL %s holds no yarrow_vmu" % args.top_netlist)
        chain_count = package_value("SLICES") * slice_count + package_value("TOP_CHAINS")
        chains = trace(netlist.Graph(top_module, directions), chain_count, slice_chains)

    os.makedirs(args.out, exist_ok=True)
    faults = 0
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, (length, parity, fault) in enumerate(chains):
            handle.write("%d %d %d %s\n" % (index, length, parity, fault or "-"))
            if fault:
                print("scan: FAIL %s chain %d can't be traced: %s" % (args.level, index, fault))
                faults += 1

    longest = max(length for length, _, _ in chains)
    cycles = longest + PATTERN_CYCLES
    generator = random.Random(args.seed)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for _ in range(cycles):
            handle.write("%016x\n" % generator.getrandbits(len(chains)))
    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write("%d\n" % cycles)
    traced = [c[0] for c in chains if not c[2]]
    print("scan: %s %d of %d chains traced, %d to %d flops, %d shift cycles" %
          (args.level, len(traced), len(chains), min(traced, default=0), max(traced, default=0), cycles))
    return 1 if faults else 0


def shift_seen(samples, stimulus, index):
    """For a chain that the netlist can't confirm, the length at which the simulation gives the pattern back."""
    known = [cycle for cycle in sorted(samples) if index < len(samples[cycle]) and samples[cycle][index] in "01"]
    if not known:
        return ", and its output stays unknown"
    length = known[0]
    for parity in (0, 1):
        if all(int(samples[cycle][index]) == ((stimulus[cycle - length] >> index) & 1) ^ parity for cycle in known):
            return ", though the simulation gives the pattern back after %d cycles%s" % (length, ", inverted" if parity else "")
    return ", and the simulation does not give the pattern back"


def judge(args):
    chains = []
    with open(os.path.join(args.out, "chains.txt")) as handle:
        for line in handle:
            index, length, parity, fault = line.split(None, 3)
            chains.append((int(length), int(parity), fault.strip()))
    with open(os.path.join(args.out, "stimulus.hex")) as handle:
        stimulus = [int(line, 16) for line in handle if line.strip()]

    samples = {}
    power_low = []
    try:
        with open(args.log) as handle:
            for line in handle:
                found = re.match(r"^SCAN (\d+) (\S) ([01xzXZ]+)$", line.strip())
                if found:
                    cycle = int(found.group(1))
                    samples[cycle] = found.group(3)[::-1]
                    if found.group(2) not in "1-":
                        power_low.append(cycle)
    except OSError:
        netlist.fail("scan: FAIL %s no simulation log %s" % (args.level, args.log))

    failures = 0
    if len(samples) != len(stimulus):
        print("scan: FAIL %s the simulation gave %d of %d shift cycles" % (args.level, len(samples), len(stimulus)))
        failures += 1

    for index, (length, parity, fault) in enumerate(chains):
        if fault != "-":
            print("scan: FAIL %s chain %d not traced (%s)%s" % (args.level, index, fault, shift_seen(samples, stimulus, index)))
            failures += 1
            continue
        wrong = []
        unknown = 0
        first_known = None
        for cycle in sorted(samples):
            bits = samples[cycle]
            if index >= len(bits):
                wrong.append(cycle)
                continue
            value = bits[index]
            if value in "01" and first_known is None:
                first_known = cycle
            if cycle < length:
                continue
            expected = ((stimulus[cycle - length] >> index) & 1) ^ parity
            if value not in "01":
                unknown += 1
            elif int(value) != expected:
                wrong.append(cycle)
        checked = max(0, len(samples) - length)
        ok = checked >= PATTERN_CYCLES and not wrong and unknown == 0 and first_known == length
        detail = "%d flops%s, first known bit in cycle %s, %d bits compared, %d wrong, %d unknown" % (
            length, " inverting" if parity else "", first_known, checked, len(wrong), unknown)
        print("scan: %s %s chain %d: %s" % ("PASS" if ok else "FAIL", args.level, index, detail))
        if not ok:
            failures += 1

    if args.level == "yarrow_vmu":
        ok = not power_low and samples
        print("scan: %s %s vx_pwr_req high in %d of %d shift cycles" %
              ("PASS" if ok else "FAIL", args.level, len(samples) - len(power_low), len(samples)))
        if not ok:
            failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", required=True, choices=["vmu_slice", "yarrow_vmu"])
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except netlist.NetlistError as error:
        print("scan: FAIL %s %s" % (args.level, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
