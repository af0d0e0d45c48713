#!/usr/bin/env python3
# Clamps between the switched slices and lanes and the always-on top, checked on the top's netlist

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CLAMP_NAME = re.compile(r"(^|\.)u_clamp\.g_bit\[\d+\]\.u_and$|^u_cmd_clamp\.g_bit\[\d+\]\.u_and$")
SWITCHED_INPUTS = ["lane*", "cmd_*"]
MACROS = ("fakeram", "fakeregfile", "vmu_slice")


def is_clamp(instance):
    return netlist.base_cell(instance.master).startswith("AND2") and CLAMP_NAME.search(instance.name) is not None


def is_buffer(instance):
    return re.match(r"^(BUF|HB\dx)", netlist.base_cell(instance.master)) is not None


def is_inverter(instance):
    return netlist.base_cell(instance.master).startswith("INV")


def enable_root(graph, net):
    """The first driver behind buffers and inverters on a clamp's enable net,
    with the count of inverters on the way, since synthesis may drive the
    enable through inverter pairs."""
    inverters = 0
    for _ in range(64):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return "%d drivers of %s" % (len(drivers), net)
        name, pin = drivers[0]
        if name == "":
            return "port %s" % pin
        instance = graph.instances[name]
        if not is_buffer(instance) and not is_inverter(instance):
            return "%s/%s%s" % (name, pin, " inverted" if inverters % 2 else "")
        inverters += is_inverter(instance)
        net = graph.net_of(name, "A")
    return "a buffer chain from %s" % net


def report(ok, text):
    print("clamp: %s %s" % ("PASS" if ok else "FAIL", text))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()

    try:
        directions = netlist.all_directions(["sram/fakeram_256x64.v", "sram/fakeregfile_128x64.v", args.slice_netlist])
        top = netlist.read_modules([args.top_netlist]).get("yarrow_vmu")
        if top is None:
            netlist.fail("clamp: FAIL %s holds no yarrow_vmu" % args.top_netlist)
        graph = netlist.Graph(top, directions)
        sequential = netlist.sequential_cells()
    except netlist.NetlistError as error:
        netlist.fail("clamp: FAIL %s" % error)

    clamps = [i for i in top.instances if is_clamp(i)]
    slices = [i for i in top.instances if i.master == "vmu_slice"]
    failures = 0

    # clamp enable
    # The router may swap the two inputs of an AND, so the enable is the
    # source that most clamps share, and each clamp's other input is its data.
    sources = {}
    for clamp in clamps:
        for pin in ("A", "B"):
            sources.setdefault(enable_root(graph, graph.net_of(clamp.name, pin)), set()).add(clamp.name)
    enable = max(sources, key=lambda root: len(sources[root])) if sources else None
    data_pin = {}
    for clamp in clamps:
        roots = [enable_root(graph, graph.net_of(clamp.name, pin)) for pin in ("A", "B")]
        if roots.count(enable) == 1:
            data_pin[clamp.name] = "B" if roots[0] == enable else "A"
        else:
            print("clamp: %s takes %s and %s, not one input from the enable" % (clamp.name, roots[0], roots[1]))
    swapped = sum(1 for pin in data_pin.values() if pin == "B")
    print("clamp: enable source %s, %d clamps with their inputs swapped" % (enable, swapped))
    ok = enable is not None and not enable.startswith(("port", "0 drivers", "a buffer")) and len(data_pin) == len(clamps)
    failures += report(ok, "enable: %d of %d clamps take one input from the shared enable source" %
                       (len(data_pin), len(clamps)))

    # slice outputs
    # Every load of a slice output must be the A input of a clamp. Any other
    # cell there, a repair buffer too, sits on VDD_AO with a floating input
    # while VDD_VX is off.
    pins = 0
    faults = []
    for block in slices:
        for pin, net in graph.output_nets(block.name):
            pins += 1
            for name, load_pin in graph.loads.get(net, []):
                load = graph.instances.get(name)
                if load is None or data_pin.get(name) != load_pin:
                    what = "port %s" % load_pin if load is None else "%s/%s (%s)" % (name, load_pin, load.master)
                    faults.append("%s/%s reaches %s" % (block.name, pin, what))
    for fault in faults[:20]:
        print("clamp: %s" % fault)
    failures += report(pins > 0 and not faults,
                       "slice outputs: %d loads other than a clamp input on %d output pins" % (len(faults), pins))
    failures += report(len(slices) == args.slices, "slices: %d vmu_slice instances, %d expected" %
                       (len(slices), args.slices))

    # lane and command inputs
    # Each input is followed through logic until it meets a clamp input.
    # Reaching a register, a macro, a slice or an output first is a fault.
    inputs = [bit for port, kind in top.ports.items() if kind == "input"
              and any(fnmatch.fnmatch(port, p) for p in SWITCHED_INPUTS) for bit in top.port_bits(port)]
    faults = []
    crossed = set()
    for bit in inputs:
        reached = None
        passed = set()
        frontier = [graph.find(bit)]
        seen = set()
        while frontier and reached is None:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in graph.loads.get(net, []):
                load = graph.instances.get(name)
                if load is None:
                    reached = "output %s" % pin
                    break
                if data_pin.get(name) == pin:
                    continue
                if is_clamp(load) or netlist.base_cell(load.master) in sequential or load.master.startswith(MACROS):
                    reached = "%s/%s (%s)" % (name, pin, load.master)
                    break
                passed.add(name)
                frontier.extend(out for _, out in graph.output_nets(name))
        if reached:
            faults.append("%s reaches %s without a clamp" % (bit, reached))
        else:
            crossed |= passed
    for fault in faults[:20]:
        print("clamp: %s" % fault)
    failures += report(len(inputs) > 0 and not faults,
                       "lane and command inputs: %d of %d input bits reach state or an output without a clamp" %
                       (len(faults), len(inputs)))
    buffers = sum(1 for name in crossed if is_buffer(graph.instances[name]))
    print("clamp: note %d cells, %d of them buffers, lie between clamped lane or command inputs and their clamps" %
          (len(crossed), buffers))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
