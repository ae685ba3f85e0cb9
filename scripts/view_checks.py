#!/usr/bin/env python3
"""Read back the hand-off views: timing model arcs and corners, abstract pins and bump straps, GDS cells and netlists."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from boundary_sdc import netlist_ports
from chain_order import netlist_instances


def fail(messages):
    for message in messages[:20]:
        print(f"view_checks: {message}", file=sys.stderr)
    sys.exit(f"view_checks: {len(messages)} faults")


# Timing model

def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};:()]|[^\s{};:()"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1][2][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = " ".join(tokens[index + 2:close]).strip('"')
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                # A complex attribute, kept under its name with "()" as its
                # argument tokens
                stack[-1][2][f"{token}()"] = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def liberty_pins(path):
    root = liberty_groups(Path(path).read_text())
    cells = [cell for library in root[3] if library[0] == "library" for cell in library[3] if cell[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    pins = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = [(timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"))
                        for timing in child[3] if timing[0] == "timing"]
                pins[child[1]] = {"direction": child[2].get("direction", ""), "arcs": arcs}
            elif child[0] == "bus":
                visit(child)
    visit(cells[0])
    return cells[0][1], pins


def check_liberty(args):
    faults = []
    try:
        cell, pins = liberty_pins(args.lib)
    except (ValueError, OSError) as error:
        fail([f"{args.lib}: {error}"])
    if cell != args.top:
        faults.append(f"{args.lib} models {cell}, not {args.top}")
    ports, _ = netlist_ports(args.netlist)
    names = {name for name, direction in ports if direction in ("input", "output")}
    for name in sorted(names - set(pins)):
        faults.append(f"port {name} is not a pin of {args.lib}")
    for name in sorted(set(pins) - names):
        faults.append(f"pin {name} of {args.lib} is not a port of the netlist")

    clocks = args.clocks.split(",")
    clock_arcs = {}
    for clock in clocks:
        data_pins = [name for name, pin in pins.items() if name != clock
                     and any(related == clock for related, _ in pin["arcs"])]
        clock_arcs[clock] = len(data_pins)
        if not data_pins:
            faults.append(f"no port has an arc against {clock} in {args.lib}")

    # Ports may go without arcs only where the mode holds them still or the
    # sign-off configuration lists them as constant or unread
    config = tomllib.loads(Path(args.config).read_text())
    allowed = {}
    for entry in config.get("allow", []):
        if entry["what"] in ("constant_output", "unread_input"):
            for name in entry["names"]:
                allowed[name] = entry["what"].replace("_", " ")
    modes = json.loads(Path(args.sdc_summary).read_text())["modes"]
    for case in modes[args.mode]["cases"]:
        for name in case["ports"]:
            allowed[name] = f"held at {case['value']} in mode {args.mode}"
    without = sorted(name for name in names if name not in clocks and not pins.get(name, {}).get("arcs"))
    for name in without:
        if name not in allowed:
            faults.append(f"port {name} has no arc in {args.lib}")
    if faults:
        fail(faults)
    summary = {"cell": cell, "pins": len(pins), "clock_arcs": clock_arcs,
               "without_arcs": {name: allowed[name] for name in without}}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"view_checks: {args.lib}: arcs against {clock_arcs}, {len(without)} ports without arcs as listed")


# Corners: each model written in a session of its own

def output_delays(path):
    """The first entry of each clock-to-output delay table, by (pin, clock, edge, table)."""
    root = liberty_groups(Path(path).read_text())
    cells = [cell for library in root[3] if library[0] == "library" for cell in library[3] if cell[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    delays = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "bus":
                visit(child)
            if child[0] != "pin" or child[2].get("direction") != "output":
                continue
            for timing in child[3]:
                kind = timing[2].get("timing_type", "combinational")
                if timing[0] != "timing" or kind not in ("rising_edge", "falling_edge"):
                    continue
                for values in timing[3]:
                    if values[0] not in ("cell_rise", "cell_fall"):
                        continue
                    entries = values[2].get("values()")
                    if not entries:
                        raise ValueError(f"{path}: pin {child[1]} has a {values[0]} table without values")
                    first = entries[0].split(",")[0].strip()
                    try:
                        delays[(child[1], timing[2].get("related_pin", ""), kind, values[0])] = float(first)
                    except ValueError:
                        raise ValueError(f"{path}: pin {child[1]}: {values[0]} value not understood: {first}")
    visit(cells[0])
    return delays


def check_corners(args):
    """Clock-to-output delays must fall from SS through TT to FF on every arc.

    A model written with several corners loaded takes the slow corner's
    clock-to-output delays into the fast view, and a top then reads hold at
    the block's outputs as better than it is."""
    faults = []
    delays = {}
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        try:
            delays[corner] = output_delays(path)
        except (ValueError, OSError) as error:
            fail([f"{path}: {error}"])
        if not delays[corner]:
            faults.append(f"{path} has no clock-to-output arc")
    order = args.order.split(",")
    if sorted(order) != sorted(delays):
        fail([f"corners {sorted(delays)} given, {order} expected"])
    arcs = set(delays[order[0]])
    for corner in order[1:]:
        for arc in sorted(arcs ^ set(delays[corner]))[:5]:
            faults.append(f"arc {arc} is not in every corner's model")
        arcs &= set(delays[corner])
    ratios = {}
    for slower, faster in zip(order, order[1:]):
        values = []
        for arc in sorted(arcs):
            slow_delay, fast_delay = delays[slower][arc], delays[faster][arc]
            if not fast_delay < slow_delay:
                faults.append(f"{' '.join(arc)}: {fast_delay:g} ps at {faster.upper()} is not below "
                              f"{slow_delay:g} ps at {slower.upper()}")
            elif slow_delay > 0:
                values.append(fast_delay / slow_delay)
        if values:
            values.sort()
            ratios[f"{faster}/{slower}"] = {"median": round(values[len(values) // 2], 3), "max": round(values[-1], 3)}
    if faults:
        fail(faults)
    summary = {"arcs": len(arcs), "ratios": ratios,
               "largest_ps": {corner: max(delays[corner][arc] for arc in arcs) for corner in order}}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"view_checks: {len(arcs)} clock-to-output arcs fall from {' to '.join(c.upper() for c in order)}: {ratios}")


# Abstract

def lef_macro(path, top):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": "", "use": "", "shapes": []})
        elif words[0] == "OBS":
            current = None
            layer = None
        elif words[0] == "DIRECTION" and current is not None:
            current["direction"] = words[1]
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[-4:])
            if current is not None:
                current["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and current is not None and words[1] in pins:
            current = None
    return macro, size, pins, obstructions


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_lef(args):
    faults = []
    macro, size, pins, obstructions = lef_macro(args.lef, args.top)
    if macro != args.top or size is None:
        fail([f"{args.lef} has no macro {args.top} with a size"])
    plan = json.loads(Path(args.plan).read_text())
    die = plan["die"]
    if abs(size[0] - (die[2] - die[0])) > 1e-3 or abs(size[1] - (die[3] - die[1])) > 1e-3:
        faults.append(f"size {size} differs from the die {die}")

    ports, _ = netlist_ports(args.netlist)
    layers = {}
    for name, direction in ports:
        if direction not in ("input", "output"):
            continue
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            faults.append(f"port {name} has no pin shape in {args.lef}")
            continue
        if pin["direction"].lower() != direction:
            faults.append(f"pin {name} is {pin['direction']}, the netlist says {direction}")
        if not any(box[0] <= 0 or box[1] <= 0 or box[2] >= size[0] or box[3] >= size[1] for _, box in pin["shapes"]):
            faults.append(f"pin {name} does not reach the block's edge")
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    for placed in plan["pins"]:
        pin = pins.get(placed["name"])
        if pin and placed["layer"] not in {layer for layer, _ in pin["shapes"]}:
            faults.append(f"pin {placed['name']} is not on {placed['layer']} as the floorplan placed it")

    # Supply pins, and a strap of the right net under every bump
    supplies = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            faults.append(f"no {use.lower()} pin {net} in {args.lef}")
            continue
        boxes = [box for _, box in pin["shapes"]]
        supplies[net] = {"layers": sorted({layer for layer, _ in pin["shapes"]}), "shapes": len(pin["shapes"]),
                         "span": [min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes)]}
        if supplies[net]["layers"] != [args.supply_layer]:
            faults.append(f"{net} pins lie on {supplies[net]['layers']}, not on {args.supply_layer} alone")
    bumps = []
    for bump in plan.get("bumps", []):
        half = bump["pad"] / 2
        pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
        straps = [box for layer, box in pins.get(bump["net"], {"shapes": []})["shapes"]
                  if layer == args.supply_layer and overlaps(box, pad)]
        bumps.append({"net": bump["net"], "x": bump["x"], "y": bump["y"], "pad": bump["pad"],
                      "straps": len(straps)})
        if not straps:
            faults.append(f"no {bump['net']} pin under the bump at ({bump['x']}, {bump['y']})")
    if not bumps:
        faults.append(f"{args.plan} places no bump")

    missing = [layer for layer in args.obstruction_layers.split(",") if layer not in obstructions]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")
    if faults:
        fail(faults)
    summary = {"size": size, "signal_pins": sum(1 for pin in pins.values() if pin["use"] == "SIGNAL"),
               "pin_layers": layers, "supplies": supplies, "bumps": bumps,
               "obstructions": {layer: len(boxes) for layer, boxes in obstructions.items()}}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"view_checks: {args.lef}: {summary['signal_pins']} signal pins, {len(bumps)} bumps each over "
          f"a strap of its net, obstructions on {len(obstructions)} layers")


# GDS

def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    faults = []
    if top is None:
        fail([f"{args.gds} has no cell {args.top}"])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not {args.top} alone")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if re.fullmatch(args.empty, name):
            counts[name] = counts.get(name, 0) + instance.size()
    if not counts:
        faults.append(f"no instance of {args.empty} in {args.top}")
    for name in counts:
        cell = layout.cell(name)
        if not cell.is_empty():
            faults.append(f"{name} holds shapes, yet no layout is shipped for it")
    if faults:
        fail(faults)
    box = top.dbbox()
    summary = {"top": args.top, "empty_cells": counts, "cells": layout.cells(),
               "extent_um": [round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)]}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"view_checks: {args.gds}: {layout.cells()} cells, empty {counts}")


# Netlists

def check_netlists(args):
    faults = []
    plain = netlist_instances(args.plain)
    supplied = netlist_instances(args.supplied)
    if plain != supplied:
        faults.append(f"the netlists differ in {len(plain ^ supplied)} instances, "
                      f"for example {sorted(plain ^ supplied)[:3]}")
    plain_ports = {name for name, _ in netlist_ports(args.plain)[0]}
    supplied_ports = dict(netlist_ports(args.supplied)[0])
    for net in ("VDD", "VSS"):
        if supplied_ports.get(net) != "inout":
            faults.append(f"{args.supplied} has no supply port {net}")
    extra = set(supplied_ports) - plain_ports - {"VDD", "VSS"}
    if extra or plain_ports - set(supplied_ports):
        faults.append("the netlists' signal ports differ")
    text = Path(args.supplied).read_text()
    connections = {net: len(re.findall(rf"\.{net}\({net}\)", text)) for net in ("VDD", "VSS")}
    for net, count in connections.items():
        if count < len(supplied):
            faults.append(f"{net} reaches {count} of {len(supplied)} instances")
    if faults:
        fail(faults)
    summary = {"instances": len(plain), "supply_connections": connections}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"view_checks: netlists agree on {len(plain)} instances; supplies {connections}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--top", required=True)
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--clocks", required=True)
    liberty.add_argument("--config", required=True)
    liberty.add_argument("--sdc-summary", required=True)
    liberty.add_argument("--mode", required=True, help="the mode whose constraints the model was written with")
    liberty.add_argument("--summary", required=True)

    corners = commands.add_parser("corners")
    corners.add_argument("--lib", action="append", required=True, help="CORNER=FILE, once for each corner")
    corners.add_argument("--order", required=True, help="the corners from slowest to fastest, as ss,tt,ff")
    corners.add_argument("--summary", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--plan", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--obstruction-layers", required=True)
    lef.add_argument("--summary", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--empty", required=True, help="cells without a shipped layout (regular expression)")
    gds.add_argument("--summary", required=True)

    netlists = commands.add_parser("netlists")
    netlists.add_argument("--plain", required=True)
    netlists.add_argument("--supplied", required=True)
    netlists.add_argument("--summary", required=True)

    args = parser.parse_args()
    {"liberty": check_liberty, "corners": check_corners, "lef": check_lef, "gds": check_gds, "netlists": check_netlists}[args.command](args)


if __name__ == "__main__":
    main()
