#!/usr/bin/env python3
"""Outline, bank slots, pins, top straps and bump feed points from the synthesized netlist."""

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        text = match.group(2)
        if text.startswith("{") and text.endswith("}"):
            values[match.group(1)] = text[1:-1].split()
            continue
        try:
            values[match.group(1)] = float(text)
        except ValueError:
            values[match.group(1)] = text
    return values


def read_lef_macros(paths):
    macros = {}
    name = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"width": 0.0, "height": 0.0, "class": "CORE"}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_netlist(path, top, macros):
    """Instance masters and port bits of the top module."""
    ports = []
    instances = []
    in_top = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+);")
    with open(path) as netlist:
        for line in netlist:
            if not in_top:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    in_top = True
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        ports.append((name, direction))
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports.append((f"{name}[{bit}]", direction))
                continue
            words = line.split(None, 2)
            if len(words) >= 2 and words[0] in macros:
                name = words[1]
                instances.append((words[0], name.lstrip("\\")))
    if not in_top:
        sys.exit(f"floorplan: module {top} not found in {path}")
    return ports, instances


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def strap_spans(origin, end, offset, width, spacing, pitch):
    """Spans of one grid's VDD and VSS straps along one axis."""
    spans = []
    start = origin + offset
    while start < end:
        for net_index in range(2):
            low = start + net_index * (width + spacing)
            if low + width <= end:
                spans.append((low, low + width))
        start += pitch
    return spans


def track_slots(offset, pitch, low, high):
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [round(offset + k * pitch, 4) for k in range(first, last + 1)]


def free_of(position, spans, clearance):
    return all(not (low - clearance <= position <= high + clearance) for low, high in spans)


def assign_pins(requests, slots, min_gap):
    """Give each (pin, target) the nearest free slot; slots are (layer, position)."""
    used = {}
    placed = []
    for pin, target in requests:
        best = None
        for layer, position in slots:
            taken = used.get(layer, [])
            if any(abs(position - other) < min_gap[layer] for other in taken):
                continue
            distance = abs(position - target)
            if best is None or distance < best[0]:
                best = (distance, layer, position)
        if best is None:
            sys.exit(f"floorplan: no free pin slot left for {pin}")
        used.setdefault(best[1], []).append(best[2])
        placed.append((pin, best[1], best[2]))
    return placed


def spread(count, low, high):
    step = (high - low) / count
    return [low + (k + 0.5) * step for k in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan-settings", required=True)
    parser.add_argument("--pdn-settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    settings = read_settings(args.floorplan_settings)
    grid = read_settings(args.pdn_settings)
    macros = read_lef_macros(args.lef)
    ports, instances = read_netlist(args.netlist, args.top, macros)

    # Cell and bank area from the netlist
    cell_area = 0.0
    cell_count = 0
    banks = []
    for master, name in instances:
        view = macros[master]
        if view["class"] == "BLOCK":
            banks.append((name, master))
        else:
            cell_area += view["width"] * view["height"]
            cell_count += 1
    bank_master = settings["bank_master"]
    banks = sorted((name for name, master in banks if master == bank_master), key=natural_key)
    bank_width = macros[bank_master]["width"]
    bank_height = macros[bank_master]["height"]
    macro_area = len(banks) * bank_width * bank_height
    columns = int(settings["bank_columns"])
    if len(banks) % columns:
        sys.exit(f"floorplan: {len(banks)} banks do not fill {columns} columns")
    per_column = len(banks) // columns

    # Outline: 3:2 die, core inset by the margin, rows of whole sites
    site_width = 0.054
    row_height = 0.27
    margin = settings["core_margin"]
    utilization = settings["floorplan_utilization"]
    aspect = settings["floorplan_aspect"]
    needed = (cell_area + macro_area) / utilization
    fixed_rows = int(settings.get("floorplan_rows", 0))
    rows = fixed_rows or 2
    while True:
        die_height = rows * row_height + 2 * margin
        die_width = aspect * die_height
        core_width = snap_down(die_width - 2 * margin, site_width)
        core_height = rows * row_height
        if core_width * core_height >= needed:
            break
        if fixed_rows:
            sys.exit(f"floorplan: {fixed_rows} rows give {core_width * core_height:.1f} um2 of core, "
                     f"under the {needed:.1f} um2 that a utilization of {utilization} needs")
        rows += 2
    die_width = round(die_width, 3)
    die_height = round(die_height, 3)
    core = (margin, margin, round(margin + core_width, 3), round(margin + core_height, 3))

    # Bank slots, on rows and on the M4 track grid
    bank_grid = settings["bank_grid"]
    edge = settings["bank_edge_margin"]
    span = core[3] - core[1] - 2 * edge
    pitch = snap_down((span - bank_height) / (per_column - 1), bank_grid)
    stack = (per_column - 1) * pitch + bank_height
    first_y = snap_up(core[1] + (core[3] - core[1] - stack) / 2, bank_grid)
    column_x = [core[0]]
    for _ in range(columns - 1):
        column_x.append(round(snap_up(column_x[-1] + bank_width + settings["bank_channel"], site_width), 3))
    slots = []
    for x in column_x:
        for k in range(per_column):
            slots.append((round(x, 3), round(first_y + k * pitch, 3)))
    bank_region_east = column_x[-1] + bank_width

    # Straps that pins must clear
    m5 = strap_spans(core[0], core[2], grid["m5_offset"], grid["m5_width"], grid["m5_spacing"], grid["m5_pitch"])
    m6 = strap_spans(core[1], core[3], grid["m6_offset"], grid["m6_width"], grid["m6_spacing"], grid["m6_pitch"])
    m7 = strap_spans(core[0], core[2], grid["m7_offset"], grid["m7_width"], grid["m7_spacing"], grid["m7_pitch"])
    clearance = settings["pin_strap_clearance"]
    corner = settings["pin_corner_keepout"]
    tracks = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
    min_gap = {layer: settings["pin_min_tracks"] * pitch_ for layer, (_, pitch_) in tracks.items()}

    def edge_slots(layers, low, high, blocked):
        result = []
        for layer in layers:
            offset, step = tracks[layer]
            for position in track_slots(offset, step, low, high):
                if free_of(position, blocked.get(layer, []), clearance):
                    result.append((layer, position))
        return result

    west_banks = [(y, y + bank_height) for x, y in slots if x == column_x[0]]
    vertical_low, vertical_high = core[1] + corner, core[3] - corner
    horizontal_low, horizontal_high = core[0] + corner, core[2] - corner
    # West pins enter between banks, so that their wires run east beside the
    # banks on M2, M4 and M6 and leave M6 over the banks to the banks' own traffic
    west_slots = edge_slots(["M4", "M6"], vertical_low, vertical_high, {"M4": west_banks, "M6": m6 + west_banks})
    east_slots = edge_slots(["M4", "M6"], vertical_low, vertical_high, {"M6": m6})
    south_slots = edge_slots(["M5", "M7"], horizontal_low, horizontal_high, {"M5": m5, "M7": m7})
    north_slots = edge_slots(["M5", "M7"], horizontal_low, horizontal_high, {"M5": m5, "M7": m7})

    # Pin groups by edge
    names = [name for name, _ in ports]

    def group(prefixes):
        return [n for n in names if any(n == p or (p.endswith("*") and n.startswith(p[:-1])) for p in prefixes)]

    west_order = (group(["ev0_*"]) + group(["axi_aw*", "axi_w*", "axi_b*"]) + group(["cfg_clk", "cfg_rst_n"])
                  + group(["axi_ar*", "axi_r*"]) + group(["ev1_*"]))
    irq = sorted(group(["irq[*"]), key=natural_key)
    link = group(["link_*"])
    scan_in = sorted(group(["scan_in[*"]), key=natural_key)
    scan_out = sorted(group(["scan_out[*"]), key=natural_key)
    tap = group(["tck", "tms", "tdi", "tdo", "trst_n"])
    test = group(["scan_en", "test_mode"])
    north = group(["clk", "rst_n"])
    placed_names = set(west_order + irq + link + scan_in + scan_out + tap + test + north)
    stray = [n for n in names if n not in placed_names]
    if stray:
        sys.exit(f"floorplan: ports without an edge: {' '.join(stray[:10])}")

    pins = []
    positions = sorted(position for _, position in west_slots)
    targets = [positions[int((k + 0.5) * len(positions) / len(west_order))] for k in range(len(west_order))]
    pins += [("west",) + p for p in assign_pins(list(zip(west_order, targets)), west_slots, min_gap)]

    middle = (vertical_low + vertical_high) / 2
    band = (vertical_high - vertical_low) * 0.3
    east_requests = list(zip(irq, spread(len(irq), vertical_low, vertical_high)))
    east_requests += list(zip(link, spread(len(link), middle - band, middle + band)))
    pins += [("east",) + p for p in assign_pins(east_requests, east_slots, min_gap)]

    width = horizontal_high - horizontal_low
    chain_targets = spread(len(scan_in), horizontal_low, horizontal_high)
    south_requests = []
    for k, target in enumerate(chain_targets):
        south_requests.append((scan_in[k], target - 0.4))
        south_requests.append((scan_out[k], target + 0.4))
    centre = (horizontal_low + horizontal_high) / 2
    south_requests += list(zip(test, [centre - 1.0, centre + 1.0]))
    south_requests += list(zip(tap, spread(len(tap), centre - 0.2 * width, centre - 0.1 * width)))
    pins += [("south",) + p for p in assign_pins(south_requests, south_slots, min_gap)]

    north_requests = list(zip(north, [centre - 1.0, centre + 1.0]))
    pins += [("north",) + p for p in assign_pins(north_requests, north_slots, min_gap)]

    length = settings["pin_length"]
    layer_width = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
    pin_lines = []
    pin_records = []
    for side, name, layer, position in pins:
        if side == "west":
            x, y, size = length / 2, position, (length, layer_width[layer])
        elif side == "east":
            x, y, size = die_width - length / 2, position, (length, layer_width[layer])
        elif side == "south":
            x, y, size = position, length / 2, (layer_width[layer], length)
        else:
            x, y, size = position, die_height - length / 2, (layer_width[layer], length)
        pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                         f"-pin_size {{{size[0]} {size[1]}}}")
        pin_records.append({"name": name, "side": side, "layer": layer, "x": round(x, 4), "y": round(y, 4)})

    # Top straps under the bumps, VDD and VSS in a checkerboard from VDD at the first bump
    bump_pitch = grid["bump_pitch"]
    pad = grid["bump_pad"]
    pairs = int(grid["top_pairs"])
    top_width = grid["top_width"]
    top_spacing = grid["top_spacing"]
    pair_pitch = grid["top_pair_pitch"]
    band_width = (pairs - 1) * pair_pitch + 2 * top_width + top_spacing
    if band_width > pad:
        sys.exit(f"floorplan: top straps span {band_width} um, wider than the {pad} um pad")

    def bump_centres(first, size):
        centres = []
        centre = first
        while centre + pad / 2 <= size:
            if centre - pad / 2 >= 0:
                centres.append(round(centre, 3))
            centre += bump_pitch
        return centres

    bump_x = bump_centres(grid["bump_first_x"], die_width)
    bump_y = bump_centres(grid["bump_first_y"], die_height)
    if not bump_x or not bump_y:
        sys.exit("floorplan: the die holds no whole bump pad")

    def band_straps(centre):
        """(net, low, high) of the straps under one bump row or column."""
        straps = []
        low = centre - band_width / 2
        for k in range(pairs):
            start = low + k * pair_pitch
            straps.append(("VDD", start, start + top_width))
            straps.append(("VSS", start + top_width + top_spacing, start + 2 * top_width + top_spacing))
        return straps

    bumps = []
    sources = {"VDD": [], "VSS": []}
    step = pad / (grid["bump_points_per_strap"] + 1)
    for i, x in enumerate(bump_x):
        for j, y in enumerate(bump_y):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": x, "y": y, "pad": pad})
            for strap_net, low, high in band_straps(x):
                if strap_net != net:
                    continue
                for k in range(int(grid["bump_points_per_strap"])):
                    point_y = y - pad / 2 + (k + 1) * step
                    sources[net].append(["M9", round((low + high) / 2, 3), round(point_y, 3)])

    # The grid counts a strap's offset to its centre line, from the core's corner
    first_band = band_straps(bump_x[0])[0][1]
    m9_offset = round(first_band + top_width / 2 - core[0], 3)
    first_band = band_straps(bump_y[0])[0][1]
    m8_offset = round(first_band + top_width / 2 - core[1], 3)

    # Outputs
    lines = [
        f"# Written by flow/floorplan.py from {Path(args.netlist).name}; do not edit",
        f"set die_area {{0 0 {die_width} {die_height}}}",
        f"set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}",
        "set bank_slots {" + " ".join(f"{{{x} {y}}}" for x, y in slots) + "}",
        f"set top_band_pitch {bump_pitch}",
        f"set m8_offset {m8_offset}",
        f"set m9_offset {m9_offset}",
        "",
        "proc place_block_pins {} {",
    ]
    lines += ["  " + line for line in pin_lines]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = {
        "top": args.top,
        "netlist": args.netlist,
        "cell_count": cell_count,
        "cell_area_um2": round(cell_area, 3),
        "macro_count": len(banks),
        "macro_area_um2": round(macro_area, 3),
        "utilization_target": utilization,
        "core_area_needed_um2": round(needed, 3),
        "die": [0, 0, die_width, die_height],
        "core": list(core),
        "core_area_um2": round(core_width * core_height, 3),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "rows": rows,
        "bank_pitch_um": round(pitch, 3),
        "bank_columns_x": column_x,
        "bank_region_east_um": round(bank_region_east, 3),
        "banks": [{"name": n, "x": x, "y": y} for n, (x, y) in zip(banks, slots)],
        "pins": pin_records,
        "bumps": bumps,
        "top_band_width_um": band_width,
    }
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")

    toml = [f"# Bump feed points, written by flow/floorplan.py for a {die_width} x {die_height} um die",
            "[power]"]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net])
        toml.append(f"sources.{net} = [{points}]")
    Path(args.sources).write_text("\n".join(toml) + "\n")

    print(f"floorplan: {cell_count} cells, {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of banks; "
          f"die {die_width} x {die_height} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * record['utilization']:.2f}%; {len(bumps)} bumps")


if __name__ == "__main__":
    main()
