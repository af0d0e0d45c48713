#!/usr/bin/env python3
"""Compare one level of a speed grade with the same level of the reference
grade: the abstract's outline and pins, the layout's die, pins, supply
straps on the bump layers, and the sign-off bump feeds.

A grade is a drop-in for the reference only if all of these are the same, so
any difference fails, but for pins named with --new-pins, which may be new
(a pin that a later design added) and are reported. Each line starts with 'compare:', and the last says
PASS or FAIL for the level.
"""

import argparse
import re
import sys
import tomllib


def fail_read(path, what):
    print(f"compare: FAIL {path}: {what}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_read(path, f"can't be read ({error.strerror})")


def numbers(text):
    return tuple(round(float(value), 4) for value in text.split())


def parse_lef(path):
    """The macro's size, origin and pins: direction, use and every shape."""
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        fail_read(path, f"holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        fail_read(path, f"macro {name} has no SIZE")
    outline = {"size": numbers(f"{size[1]} {size[2]}"), "origin": numbers(f"{origin[1]} {origin[2]}") if origin else (0.0, 0.0)}
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip()
                if line.startswith("LAYER "):
                    layer = line.split()[1]
                elif line.startswith("RECT "):
                    shapes.append((layer,) + numbers(line[5:].rstrip(" ;")))
                elif line and not line.startswith(("CLASS", "WIDTH")):
                    fail_read(path, f"pin {pin} has a port line that is not read: {line}")
        pins[pin] = {"direction": direction[1] if direction else None, "use": use[1] if use else None, "shapes": sorted(shapes)}
    if not pins:
        fail_read(path, f"macro {name} has no pins")
    return name, outline, pins


def def_sections(text, path):
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and pins):
        fail_read(path, "has no DIEAREA, UNITS or PINS section")
    return die[1].strip(), int(units[1]), pins[1]


def parse_def(path, special_layers):
    """The die, every pin's net, direction, use, shapes and place, and the
    supply wires on the given layers."""
    text = read_text(path)
    die, units, pin_text = def_sections(text, path)
    pins = {}
    for entry in pin_text.split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            if entry:
                fail_read(path, f"a PINS entry is not read: {entry[:60]}")
            continue
        name = entry.split()[1]
        # The net on a pin is named inside the block, as the scan stitching
        # names the top's scan outputs, and is no part of the outline. A pin
        # with several ports lists each as + PORT in the order written.
        pins[name] = re.sub(r" \+ NET \S+", "", entry)
    special = []
    if special_layers:
        nets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not nets:
            fail_read(path, "has no SPECIALNETS section")
        for net_entry in nets[1].split(";\n"):
            net_entry = " ".join(net_entry.split())
            if not net_entry.startswith("- "):
                continue
            net = net_entry.split()[1]
            for wire in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [^)]* \) ?)+)", net_entry):
                layer, width, points = wire
                if layer in special_layers:
                    special.append((net, layer, int(width), points.strip()))
    return {"die": die, "units": units, "pins": pins, "special": sorted(special)}


def compare_level(args):
    problems = []
    allowed = set(args.new_pins.split(",")) if args.new_pins else set()
    if args.lef:
        ref_name, ref_outline, ref_pins = parse_lef(args.ref_lef)
        name, outline, pins = parse_lef(args.lef)
        if name != ref_name:
            problems.append(f"LEF macro {name}, reference {ref_name}")
        for key in ("size", "origin"):
            if outline[key] != ref_outline[key]:
                problems.append(f"LEF {key} {outline[key]}, reference {ref_outline[key]}")
        for pin in sorted(set(ref_pins) - set(pins)):
            problems.append(f"LEF pin {pin} is missing")
        for pin in sorted(set(pins) - set(ref_pins)):
            if pin in allowed:
                print(f"compare: {name} LEF pin {pin} is new, which --new-pins allows")
            else:
                problems.append(f"LEF pin {pin} is new")
        for pin in sorted(set(pins) & set(ref_pins)):
            for key in ("direction", "use", "shapes"):
                if pins[pin][key] != ref_pins[pin][key]:
                    problems.append(f"LEF pin {pin} {key} {pins[pin][key]}, reference {ref_pins[pin][key]}")
        print(f"compare: {name} LEF: {len(pins)} pins, size {outline['size'][0]:g} x {outline['size'][1]:g} um read")
    else:
        name = args.name
        print(f"compare: {name} LEF: none given, so only the DEF is compared")

    layers = set(args.special_layers.split(",")) if args.special_layers else set()
    ref_def = parse_def(args.ref_def, layers)
    layout = parse_def(args.def_file, layers)
    for key in ("die", "units"):
        if layout[key] != ref_def[key]:
            problems.append(f"DEF {key} {layout[key]}, reference {ref_def[key]}")
    for pin in sorted(set(ref_def["pins"]) - set(layout["pins"])):
        problems.append(f"DEF pin {pin} is missing")
    for pin in sorted(set(layout["pins"]) - set(ref_def["pins"])):
        if pin in allowed:
            print(f"compare: {name} DEF pin {pin} is new, which --new-pins allows")
        else:
            problems.append(f"DEF pin {pin} is new")
    for pin in sorted(set(layout["pins"]) & set(ref_def["pins"])):
        if layout["pins"][pin] != ref_def["pins"][pin]:
            problems.append(f"DEF pin {pin}: '{layout['pins'][pin]}', reference '{ref_def['pins'][pin]}'")
    print(f"compare: {name} DEF: die {layout['die']}, {len(layout['pins'])} pins read")
    if layers:
        if layout["special"] != ref_def["special"]:
            only_new = sorted(set(layout["special"]) - set(ref_def["special"]))
            only_ref = sorted(set(ref_def["special"]) - set(layout["special"]))
            problems.append(f"DEF supply wires on {args.special_layers}: {len(only_new)} only in the grade, "
                            f"{len(only_ref)} only in the reference, first {(only_new or only_ref)[0]}")
        print(f"compare: {name} DEF: {len(layout['special'])} supply wires on {args.special_layers} read")

    if args.ref_config or args.config:
        sources = []
        for path in (args.ref_config, args.config):
            try:
                with open(path, "rb") as handle:
                    sources.append(tomllib.load(handle).get("power", {}).get("sources"))
            except (OSError, tomllib.TOMLDecodeError) as error:
                fail_read(path, f"can't be read as TOML ({error})")
        if sources[0] is None or sources[1] is None:
            problems.append("a configuration gives no [power] sources")
        elif sources[0] != sources[1]:
            problems.append(f"bump feeds in {args.config} differ from {args.ref_config}")
        else:
            print(f"compare: {name} bump feeds: {sum(len(points) for points in sources[1].values())} points on "
                  f"{', '.join(sorted(sources[1]))} read")

    for problem in problems[:args.show]:
        print(f"compare: {name} differs: {problem}")
    if len(problems) > args.show:
        print(f"compare: {name} differs in {len(problems) - args.show} more")
    if problems:
        print(f"compare: FAIL {name}: {len(problems)} differences from the reference")
        return 1
    print(f"compare: PASS {name}: outline and pins the same as the reference")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref-lef")
    parser.add_argument("--lef")
    parser.add_argument("--name", help="the level's name where no LEF is given")
    parser.add_argument("--ref-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--special-layers", default="", help="supply wire layers to compare, such as M8,M9")
    parser.add_argument("--ref-config", help="the reference grade's sign-off configuration, for its bump feeds")
    parser.add_argument("--config", help="the grade's sign-off configuration")
    parser.add_argument("--new-pins", default="", help="pins that may be new, such as flush")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    if bool(args.lef) != bool(args.ref_lef) or not (args.lef or args.name):
        parser.error("give both --ref-lef and --lef, or neither and --name")
    sys.exit(compare_level(args))


if __name__ == "__main__":
    main()
