#!/usr/bin/env python3
# Raw reset ports followed through the top's netlist under one mode's held constants

import argparse
import collections
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

RESET_PORTS = ("por_n", "rst_n", "csr_rst_n")
SYNCHRONIZERS = ("u_por_rail_sync", "u_por_sync", "u_rst_sync", "u_csr_rst_sync", "u_por_lite_sync")
STAGE = re.compile(r"^(%s)\.stage([12])_n(?![A-Za-z0-9])" % "|".join(SYNCHRONIZERS))
ROLES = {"clocked_on": "clock", "enable": "clock", "next_state": "data", "data_in": "data",
         "clear": "asynchronous", "preset": "asynchronous"}
SHOWN = 5

NAME = re.compile(r'\s*"?(\w+)')
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:", re.M)
STATE = re.compile(r'^\s*(%s)\s*:\s*"([^"]*)"' % "|".join(ROLES), re.M)
PYTHON = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or "}
CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_(?:ports|pins)\s+\{?([^\]}]*)\}?\s*\]", re.M)


class Cell:
    def __init__(self, body):
        self.sequential = SEQUENTIAL.search(body) is not None
        self.roles = {pin: ROLES[key] for key, value in STATE.findall(body) for pin in re.findall(r"[A-Za-z_]\w*", value)}
        self.directions, self.functions, self.logic = {}, {}, {}
        for pin in re.split(r"\n\s*pin\s*\(", body)[1:]:
            name = NAME.match(pin).group(1)
            direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin, re.M)
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', pin, re.M)
            self.directions[name] = direction.group(1) if direction else None
            if function:
                self.functions[name] = function.group(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
                text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        except (OSError, EOFError) as error:
            raise netlist.NetlistError("cannot read %s: %s" % (path, error))
        cells.update((NAME.match(body).group(1), Cell(body)) for body in re.split(r"\n\s*cell\s*\(", text)[1:])
    return cells


def compile_function(text):
    if re.search(r"[^\w\s!*&+|()]", text):
        raise ValueError(text)
    python = re.sub(r"[A-Za-z_]\w*", lambda match: "v[%r]" % match.group(0), text)
    for symbol, word in PYTHON.items():
        python = python.replace(symbol, word)
    return compile(python.strip(), "<function>", "eval"), sorted(set(re.findall(r"[A-Za-z_]\w*", text)))


def glob_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="yarrow_vmu")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[], help="Verilog files with the ports of macros and black boxes")
    parser.add_argument("--sdc", action="append", default=[], help="mode file whose set_case_analysis lines are held")
    parser.add_argument("--hold", action="append", default=[], metavar="PIN=VALUE")
    args = parser.parse_args()
    mode = args.mode

    def stop(text):
        netlist.fail("resets: FAIL %s %s" % (mode, text))

    # netlist and cells
    if not args.liberty:
        stop("no Liberty files given")
    try:
        cells = read_liberty(args.liberty)
        top = netlist.read_modules([args.netlist]).get(args.top)
        if top is None:
            stop("%s holds no module %s" % (args.netlist, args.top))
        graph = netlist.Graph(top, netlist.all_directions(args.blackbox))
    except netlist.NetlistError as error:
        stop(str(error))

    library = {}
    for instance in top.instances:
        cell = cells.get(netlist.base_cell(instance.master))
        if cell is None and netlist.VT_SUFFIX.search(instance.master):
            stop("no Liberty cell for %s" % instance.master)
        if cell is None:
            continue
        library[instance.name] = cell
        for pin in [pin for pin, direction in cell.directions.items() if direction == "output"]:
            if cell.sequential or pin in cell.logic:
                continue
            try:
                cell.logic[pin] = compile_function(cell.functions[pin])
            except (KeyError, ValueError, SyntaxError):
                stop("can't read the Liberty function of %s/%s: %r" % (instance.master, pin, cell.functions.get(pin)))

    def combinational(name):
        return name in library and not library[name].sequential

    # held constants
    holds = []
    for path in args.sdc:
        try:
            with open(path) as handle:
                holds += [(pattern, int(value)) for value, patterns in CASE.findall(handle.read()) for pattern in patterns.split()]
        except OSError as error:
            stop("cannot read %s: %s" % (path, error))
    for text in args.hold:
        pattern, _, value = text.rpartition("=")
        if value not in ("0", "1") or not pattern:
            stop("can't read the hold %s" % text)
        holds.append((pattern, int(value)))

    # Ports are matched as their bit names and instance pins as instance/pin.
    # A hold on a pin keeps only that pin constant, not its net.
    candidates = {bit: ("", bit) for port, kind in top.ports.items() if kind == "input" for bit in top.port_bits(port)}
    candidates.update(("%s/%s" % (instance.name, pin), (instance.name, pin)) for instance in top.instances for pin in instance.pins)
    values = {graph.find("1'b0"): 0, graph.find("1'b1"): 1}
    held = {}
    for pattern, value in holds:
        regex = glob_regex(pattern)
        matched = [candidates[text] for text in candidates if regex.fullmatch(text)]
        if not matched:
            stop("the hold %s=%d matches nothing in %s" % (pattern, value, args.netlist))
        for name, pin in matched:
            held[(name, pin)] = value
            if not name:
                values[graph.find(pin)] = value

    def pin_value(name, pin):
        return held[(name, pin)] if (name, pin) in held else values.get(graph.net_of(name, pin))

    # Inputs are enumerated per net, not per pin. The test bypasses of
    # u_por_sync and u_rst_sync are mapped to OA222 cells with a consensus
    # term, which take the raw reset and the second stage on two pins each,
    # and only the tie between those pins keeps the raw reset out while
    # test_mode is low.
    cache = {}

    def outcomes(name, output, toggled=None):
        # A toggled pin's net is always the first free input.
        code, inputs = library[name].logic[output]
        free = [graph.net_of(name, toggled)] if toggled else []
        signature = []
        for pin in inputs:
            value = pin_value(name, pin)
            net = graph.net_of(name, pin) or name + "/" + pin
            if value is None and net not in free:
                free.append(net)
            signature.append(("constant", value) if value is not None else ("free", free.index(net)))
        key = (netlist.base_cell(graph.instances[name].master), output, toggled is None, tuple(signature))
        if key not in cache:
            table = {}
            for bits in itertools.product((0, 1), repeat=len(free)):
                assignment = {pin: bits[index] if kind == "free" else index for pin, (kind, index) in zip(inputs, signature)}
                table[bits] = 1 if eval(code, {"__builtins__": {}}, {"v": assignment}) else 0
            if toggled is None:
                cache[key] = set(table.values())
            else:
                cache[key] = {table[bits] != table[(1 - bits[0],) + bits[1:]] for bits in table}
        return cache[key]

    # constant propagation
    queue = collections.deque(name for name in library if combinational(name))
    while queue:
        name = queue.popleft()
        for output, net in graph.output_nets(name):
            if net not in values and output in library[name].logic and len(outcomes(name, output)) == 1:
                values[net] = next(iter(outcomes(name, output)))
                queue.extend(load for load, _ in graph.loads.get(net, []) if combinational(load))
    print("resets: note %s holds %d pins and ports from %d patterns, %d nets constant" % (mode, len(held), len(holds), len(values)))

    # synchronizer flops
    stages = collections.defaultdict(list)
    for name in library:
        match = STAGE.match(name)
        if match and library[name].sequential:
            stages[(match.group(1), int(match.group(2)))].append(name)
    sync_flops = {names[0] for names in stages.values() if len(names) == 1}
    sync_faults = {}
    for sync in SYNCHRONIZERS:
        first, second = stages[(sync, 1)], stages[(sync, 2)]
        if len(first) != 1 or len(second) != 1:
            sync_faults[sync] = "%s has %d first-stage and %d second-stage flops" % (sync, len(first), len(second))
            continue
        loads, frontier, seen = [], [net for _, net in graph.output_nets(first[0])], set()
        while frontier:
            net = frontier.pop()
            seen.add(net)
            for name, pin in graph.loads.get(net, []):
                cell = library.get(name)
                if cell and not cell.sequential and len(cell.logic) == 1 and len(list(cell.logic.values())[0][1]) == 1:
                    frontier += [out for _, out in graph.output_nets(name) if out not in seen]
                else:
                    loads.append((name, pin))
        if len(loads) != 1 or loads[0][0] != second[0] or library[second[0]].roles.get(loads[0][1]) != "data":
            shown = ["%s/%s" % load if load[0] else "output %s" % load[1] for load in loads[:SHOWN]]
            sync_faults[sync] = "%s first stage reaches %d loads, not its second stage's data pin alone: %s" % (
                sync, len(loads), ", ".join(shown) or "none")
    if not sync_faults:
        print("resets: note %s the first stage of each of the %d synchronizers reaches its second stage alone" %
              (mode, len(SYNCHRONIZERS)))

    # forward walk from each raw reset
    failures = 0
    reached_syncs = set()
    for port in RESET_PORTS:
        if top.ports.get(port) != "input":
            print("resets: FAIL %s %s is not an input port of %s" % (mode, port, args.top))
            failures += 1
            continue
        start = graph.find(port)
        parent = {start: None}
        queue = collections.deque([] if ("", port) in held else [start])
        reached = []
        while queue:
            net = queue.popleft()
            for name, pin in graph.loads.get(net, []):
                if (name, pin) in held:
                    continue
                if not combinational(name):
                    reached.append((name, pin, net))
                    continue
                for output, out_net in graph.output_nets(name):
                    if out_net not in parent and out_net not in values and True in outcomes(name, output, pin):
                        parent[out_net] = (net, name, pin, output)
                        queue.append(out_net)

        good = [(name, pin) for name, pin, _ in reached
                if name in sync_flops and library[name].roles.get(pin) in ("data", "asynchronous")]
        bad = [(name, pin, net) for name, pin, net in reached if (name, pin) not in good]
        found = sorted({STAGE.match(name).group(1) for name, _ in good})
        reached_syncs.update(found)
        faulty = [sync for sync in found if sync in sync_faults]
        ok = found and not bad and not faulty
        failures += 0 if ok else 1
        text = "%s %s reaches %d pins, %d of them on %d synchronizer%s (%s)" % (
            mode, port, len(reached), len(good), len(found), "" if len(found) == 1 else "s", ", ".join(found) or "none")
        text += ", %d elsewhere" % len(bad) if bad else ""
        text += ", with a faulty first stage in %s" % ", ".join(faulty) if faulty else ""
        print("resets: %s %s" % ("PASS" if ok else "FAIL", text))

        for name, pin, net in bad[:SHOWN]:
            hops = []
            while parent[net]:
                net, cell_name, input_pin, output = parent[net]
                hops.append("%s (%s to %s)" % (cell_name, input_pin, output))
            if name:
                role = library[name].roles.get(pin, "") if name in library else "black box"
                target = "%s/%s (%s%s)" % (name, pin, graph.instances[name].master, ", " + role if role else "")
            else:
                target = "output %s" % pin
            print("resets: %s %s reaches %s through %s" % (mode, port, target, ", ".join([port] + hops[::-1])))
        for sync in faulty:
            print("resets: %s %s" % (mode, sync_faults[sync]))

    for sync in SYNCHRONIZERS:
        if sync in sync_faults and sync not in reached_syncs:
            print("resets: FAIL %s %s" % (mode, sync_faults[sync]))
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
