#!/usr/bin/env python3
"""Write each mode's constraints as they apply at the block's ports, and the test-mode settings."""

import argparse
import fnmatch
import json
import re
import sys
import tkinter
import tomllib
from pathlib import Path

from text_table import table

# Options that take a value, for every command that the constraints may use
VALUE_OPTIONS = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-lib_cell", "-pin", "-from",
                 "-to", "-through"}
FLAG_OPTIONS = {"-setup", "-hold", "-max", "-min", "-rise", "-fall", "-clock_fall", "-add_delay", "-early", "-late",
                "-cell_delay", "-net_delay", "-ignore_clock_latency", "-source_latency_included",
                "-network_latency_included"}
RECORDED = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
            "set_driving_cell", "set_load", "set_case_analysis", "set_input_delay", "set_output_delay",
            "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")

# Stand-ins for the object queries, so that the mode files run as written.
# Objects are strings such as port:clk and clock:clk.
TCL_PRELUDE = r"""
set ::records {}
set ::skipped {}
set ::sourced {}
set ::clocks {}
set ::clock_tree_built 1

proc record {command arguments} {
    set frame [info frame -2]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::records [list $command $file $line $arguments]
}

foreach command {RECORDED} {
    proc $command {args} "record $command \$args"
}
rename create_clock record_clock
proc create_clock {args} {
    set at [lsearch -exact $args -name]
    lappend ::clocks [lindex $args [expr {$at + 1}]]
    uplevel 1 [list record_clock {*}$args]
}

# Brackets in a port pattern name bus bits, as in the timer, and are no character class
proc match_ports {patterns {direction ""}} {
    set found {}
    foreach pattern $patterns {
        set hits 0
        set glob [string map {[ {\[} ] {\]}} $pattern]
        foreach {name port_direction} $::ports {
            if {[string match $glob $name] && ($direction eq "" || $direction eq $port_direction)} {
                lappend found port:$name
                incr hits
            }
        }
        if {!$hits} {
            error "get_ports: nothing matches $pattern"
        }
    }
    return $found
}

proc get_ports {args} {
    set direction ""
    if {[lindex $args 0] eq "-filter"} {
        if {![regexp {^direction\s*==\s*(\w+)$} [lindex $args 1] -> direction]} {
            error "get_ports: filter not understood: [lindex $args 1]"
        }
        set args [lrange $args 2 end]
    }
    match_ports [join $args] $direction
}
proc all_inputs {} { match_ports * input }
proc all_outputs {} { match_ports * output }
proc get_clocks {args} { lmap name [join $args] { string cat clock: $name } }
proc all_clocks {} { lmap name $::clocks { string cat clock: $name } }
proc get_lib_cells {args} { lmap name [join $args] { string cat lib_cell: $name } }

# Port budgets that count from the mean clock arrival are marked as such
proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean:$clock }

rename source tcl_source
proc source {file} {
    if {![string match $::constraints_dir/* [file normalize $file]]} {
        lappend ::skipped $file
        return
    }
    lappend ::sourced $file
    uplevel #0 [list tcl_source $file]
}
"""


def fail(message):
    sys.exit(f"boundary_sdc: {message}")


def netlist_ports(path):
    """Name and direction of every port bit, and the width of every bus."""
    ports = []
    buses = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    bits = range(int(low), int(high) + 1)
                    buses[name] = len(bits)
                    ports += [(f"{name}[{bit}]", direction) for bit in bits]
            elif re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        fail(f"no ports found in {path}")
    return ports, buses


def parse_arguments(words, split):
    """Options, flags, objects (lists of names with their kind) and the one plain value."""
    options = {}
    flags = set()
    objects = []
    value = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in VALUE_OPTIONS and index + 1 < len(words):
            options[word] = split(words[index + 1])
            index += 2
            continue
        if word in FLAG_OPTIONS:
            flags.add(word)
        elif re.fullmatch(r"-?[\d.]+", word):
            if value is not None:
                fail(f"two values in one command: {value} and {word}")
            value = word
        elif word.startswith("-"):
            fail(f"option {word} not understood")
        else:
            objects += split(word)
        index += 1
    return options, flags, objects, value


def comment_above(lines, number):
    """The comment block over a command, past the commands of its own group."""
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    block = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        block.insert(0, lines[index].lstrip()[1:].strip())
        index -= 1
    return "\n".join(block)


def evaluate(sdc_path, ports, constraints_dir):
    tcl = tkinter.Tcl()
    tcl.eval(TCL_PRELUDE.replace("{RECORDED}", "{" + " ".join(RECORDED) + "}"))
    tcl.setvar("::ports", " ".join(f"{{{name}}} {direction}" for name, direction in ports))
    tcl.setvar("::constraints_dir", str(Path(constraints_dir).resolve()))
    try:
        tcl.eval(f"source {{{Path(sdc_path).resolve()}}}")
    except tkinter.TclError as error:
        fail(f"{sdc_path}: {error}")

    def split(word):
        return [str(item) for item in tcl.splitlist(word)]

    records = []
    files = {}
    for record in split(tcl.eval("set ::records")):
        command, file, line, arguments = split(record)
        if file and file not in files:
            files[file] = Path(file).read_text().splitlines()
        options, flags, objects, value = parse_arguments(split(arguments), split)
        reason = comment_above(files[file], int(line)) if file else ""
        records.append({"command": command, "file": file, "line": int(line), "options": options,
                        "flags": flags, "objects": objects, "value": value, "reason": reason})
    skipped = split(tcl.eval("set ::skipped"))
    sourced = split(tcl.eval("set ::sourced"))
    return records, skipped, sourced


def names_of(objects, kind):
    found = []
    for item in objects:
        if not item.startswith(kind + ":"):
            fail(f"expected {kind} objects, found {item}")
        found.append(item.split(":", 1)[1])
    return found


def port_list(names, buses):
    """Ports in Tcl form, a whole bus as name[*]."""
    chosen = set(names)
    words = []
    seen = set()
    for name in names:
        bus = re.fullmatch(r"(\w+)\[\d+\]", name)
        if bus and bus.group(1) in buses:
            base = bus.group(1)
            if base in seen:
                continue
            bits = [f"{base}[{bit}]" for bit in range(buses[base])]
            if all(bit in chosen for bit in bits):
                words.append(f"{base}[*]")
                seen.add(base)
                continue
        words.append(name)
    return "[get_ports {" + " ".join(words) + "}]"


def wrap(text, width=100, prefix="# "):
    lines = []
    line = ""
    for word in text.split():
        if line and len(prefix) + len(line) + 1 + len(word) > width:
            lines.append(prefix + line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(prefix + line)
    return lines


def number(value):
    value = round(float(value), 3)
    return str(int(value)) if value == int(value) else f"{value:g}"


def comment(reason):
    return [f"# {line}".rstrip() for line in reason.splitlines()]


def port_budgets(config, mode, port, kind, periods, clock):
    """(min, max) in ps of every [[timing.port]] entry that gives this port a budget in this mode."""
    budgets = set()
    for entry in config:
        if not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if f"{kind}_ns" in entry:
            low, high = entry[f"{kind}_ns"]
            budgets.add((round(low * 1000, 3), round(high * 1000, 3)))
        elif f"{kind}_pct" in entry:
            low, high = entry[f"{kind}_pct"]
            period = periods[clock]
            budgets.add((round(low * period / 100, 3), round(high * period / 100, 3)))
    return budgets


def check_clocks(mode, clocks, config):
    errors = []
    locked = [entry for entry in config["clocks"] if mode in entry.get("modes", [mode])]
    for entry in locked:
        clock = clocks.get(entry["name"])
        if clock is None:
            errors.append(f"{mode}: the lock's clock {entry['name']} is not created")
            continue
        if abs(clock["period"] - entry["period_ns"] * 1000) > 1e-6:
            errors.append(f"{mode}: {entry['name']} has a period of {number(clock['period'])} ps, "
                          f"the lock {entry['period_ns']} ns")
        hold, setup = (round(value * 1000, 3) for value in entry["uncertainty_ns"])
        if (clock["hold"], clock["setup"]) != (hold, setup):
            errors.append(f"{mode}: {entry['name']} has uncertainty {clock['hold']} and {clock['setup']} ps, "
                          f"the lock {hold} and {setup}")
    for name in clocks:
        if name not in {entry["name"] for entry in locked}:
            errors.append(f"{mode}: clock {name} is not in the lock for this mode")
    return errors


def check_ports(mode, records, ports, clock_ports, periods, config):
    errors = []
    delays = {}
    for record in records:
        if record["command"] in ("set_input_delay", "set_output_delay"):
            kind = "input" if record["command"] == "set_input_delay" else "output"
            side = "max" if "-max" in record["flags"] else "min"
            for port in names_of(record["objects"], "port"):
                delay = delays.setdefault((kind, port), {"clock": record["options"]["-clock"][0]})
                delay[side] = float(record["value"])
    for (kind, port), delay in sorted(delays.items()):
        budgets = port_budgets(config["ports"], mode, port, kind, periods, delay["clock"])
        if len(budgets) != 1:
            errors.append(f"{mode}: {kind} {port} has {len(budgets)} budgets in the sign-off configuration")
        elif not all(delay.get(side) is not None and abs(delay[side] - budget) < 0.01
                     for side, budget in zip(("min", "max"), next(iter(budgets)))):
            errors.append(f"{mode}: {kind} {port} has delays {delay.get('min')} and {delay.get('max')} ps, "
                          f"the configuration {next(iter(budgets))}")
    for port, direction in ports:
        if direction in ("input", "output") and (direction, port) not in delays and port not in clock_ports:
            if port_budgets(config["ports"], mode, port, direction, periods, "clk"):
                errors.append(f"{mode}: {direction} {port} has a budget in the configuration and no delay")

    for record in records:
        if record["command"] not in ("set_driving_cell", "set_load"):
            continue
        for port in names_of(record["objects"], "port"):
            entries = [entry for entry in config["ports"] if fnmatch.fnmatchcase(port, entry["name"])
                       and mode in entry.get("modes", [mode])]
            if record["command"] == "set_driving_cell":
                cell = record["options"]["-lib_cell"][0]
                wanted = {entry["driver"] for entry in entries if "driver" in entry}
                if wanted != {cell}:
                    errors.append(f"{mode}: {port} is driven by {cell}, the configuration names {sorted(wanted)}")
            else:
                load = float(record["value"])
                wanted = {float(entry["load_ff"]) for entry in entries if "load_ff" in entry}
                if wanted != {load}:
                    errors.append(f"{mode}: {port} has a load of {load} fF, the configuration {sorted(wanted)}")
    return errors


def objects_text(objects, buses):
    kind = objects[0].split(":", 1)[0]
    names = names_of(objects, kind)
    if kind == "port":
        return port_list(names, buses)
    return f"[get_clocks {{{' '.join(names)}}}]"


def build_mode(mode, sdc_path, ports, buses, config, arrivals, constraints_dir):
    records, skipped, sourced = evaluate(sdc_path, ports, constraints_dir)
    sources = [str(Path(file).resolve().relative_to(Path.cwd())) if Path(file).resolve().is_relative_to(Path.cwd())
               else file for file in sourced]

    clocks = {}
    for record in records:
        if record["command"] == "create_clock":
            clocks[record["options"]["-name"][0]] = {
                "period": float(record["options"]["-period"][0]),
                "waveform": [float(edge) for edge in record["options"].get("-waveform", [])],
                "ports": names_of(record["objects"], "port"), "setup": None, "hold": None}
        elif record["command"] == "set_clock_uncertainty":
            for name in names_of(record["objects"], "clock"):
                side = "setup" if "-setup" in record["flags"] else "hold"
                clocks[name][side] = float(record["value"])
    clock_ports = {port for clock in clocks.values() for port in clock["ports"]}
    periods = {name: clock["period"] for name, clock in clocks.items()}
    errors = check_clocks(mode, clocks, config)
    errors += check_ports(mode, records, ports, clock_ports, periods, config)

    text = wrap(f"Generated by scripts/boundary_sdc.py from {' and '.join(sources)}, with the clocks and "
                "port budgets checked against the sign-off configuration and its limits; do not edit.")
    text += wrap(f"Mode {mode} of {config['top']} at its ports, in ps and fF.")
    text.append("")
    arrival_block = len(text)
    text += wrap("Port budgets count from the clock's arrival at a port register of the block (the one "
                 "nearest the mean arrival), so each port delay here adds that arrival in the routed block: "
                 "the late one to input maximum and output minimum delays, the early one to the others. "
                 "Set boundary_corner to ss, tt or ff before reading the file, for the corner being timed.")
    text.append("if {![info exists ::boundary_corner]} {")
    text.append("    set ::boundary_corner ss")
    text.append("}")
    text.append("set arrival [dict get {")
    arrival_at = len(text)
    text.append("} $::boundary_corner]")
    text.append("")
    text.append("# Clocks")
    for name, clock in clocks.items():
        waveform = ""
        if clock["waveform"]:
            waveform = " -waveform {" + " ".join(number(edge) for edge in clock["waveform"]) + "}"
        text.append(f"create_clock -name {name} -period {number(clock['period'])}{waveform} "
                    f"{port_list(clock['ports'], buses)}")
    text += wrap("Propagated clocks let the timing model place the block's registers at their insertion delay.")
    text.append("set_propagated_clock [all_clocks]")
    for side in ("setup", "hold"):
        groups = {}
        for name, clock in clocks.items():
            groups.setdefault(clock[side], []).append(name)
        for value, names in groups.items():
            if value is not None:
                text.append(f"set_clock_uncertainty -{side} {number(value)} [get_clocks {{{' '.join(names)}}}]")

    cases = [record for record in records if record["command"] == "set_case_analysis"]
    if cases:
        text.append("")
        text.append("# Mode settings")
        heading = None
        for record in cases:
            if record["reason"] != heading:
                heading = record["reason"]
                text += comment(heading)
            text.append(f"set_case_analysis {record['value']} {objects_text(record['objects'], buses)}")

    text.append("")
    text.append("# Drivers and loads")
    text += wrap("The clock ports have no driving cell, because the top's clock tree drives them.")
    for record in records:
        if record["command"] == "set_driving_cell":
            names = [port for port in names_of(record["objects"], "port") if port not in clock_ports]
            text.append(f"set_driving_cell -lib_cell {record['options']['-lib_cell'][0]} "
                        f"-pin {record['options']['-pin'][0]} {port_list(names, buses)}")
        elif record["command"] == "set_load":
            text.append(f"set_load {number(record['value'])} {objects_text(record['objects'], buses)}")

    text.append("")
    text.append("# Port budgets")
    used_keys = []
    heading = None
    for record in records:
        if record["command"] not in ("set_input_delay", "set_output_delay"):
            continue
        if record["reason"] != heading:
            heading = record["reason"]
            text.append("")
            text += comment(heading)
        clock = record["options"]["-clock"][0]
        reference = record["options"].get("-reference_pin", [None])[0]
        late = ("-max" in record["flags"]) == (record["command"] == "set_input_delay")
        key = f"{clock}{'_fall' if '-clock_fall' in record['flags'] else ''}_{'late' if late else 'early'}"
        if reference == f"mean:{clock}":
            if any(key not in arrivals[corner] for corner in arrivals):
                fail(f"{mode}: no arrival {key} from the views")
            used_keys.append(key)
            sign = "+" if record["command"] == "set_input_delay" else "-"
            budget = number(record["value"])
            if budget != "0":
                delay = f"[expr {{{budget} {sign} [dict get $arrival {key}]}}]"
            elif sign == "+":
                delay = f"[dict get $arrival {key}]"
            else:
                delay = f"[expr {{-[dict get $arrival {key}]}}]"
        elif reference is not None:
            fail(f"{mode}: a port delay refers to {reference}, inside the block")
        else:
            delay = number(record["value"])
        side = "-max" if "-max" in record["flags"] else "-min"
        edge = " -clock_fall" if "-clock_fall" in record["flags"] else ""
        text.append(f"{record['command']} -clock {clock}{edge} {side} {delay} "
                    f"{objects_text(record['objects'], buses)}")

    # The model writer computes each arc from the cells' delays without the
    # derates, so the top derates the model's arcs as the block derates its
    # cells. A derate on named cells, the SRAMs, cannot reach inside the
    # model and is left out below.
    derates = [record for record in records if record["command"] == "set_timing_derate"]
    if derates:
        text.append("")
        text.append("# On-chip variation")
        text += wrap("The timing models' arcs are the cells' delays without derates, so the block's derates "
                     "apply to them at the top.")
        for record in derates:
            if record["objects"]:
                continue
            words = ["set_timing_derate"] + [flag for flag in ("-early", "-late", "-cell_delay", "-net_delay")
                                             if flag in record["flags"]]
            text.append(" ".join(words + [number(record["value"])]))

    exceptions = [record for record in records if record["command"] in EXCEPTIONS]
    if exceptions:
        text.append("")
        text.append("# Exceptions")
        heading = None
        for record in exceptions:
            if not record["reason"]:
                errors.append(f"{mode}: {record['command']} at {record['file']}:{record['line']} "
                              "has no written reason")
            if record["reason"] != heading:
                heading = record["reason"]
                text.append("")
                text += comment(heading)
            words = [record["command"]] + sorted(record["flags"])
            if record["value"] is not None:
                words.append(number(record["value"]))
            for option in ("-from", "-through", "-to"):
                if option in record["options"]:
                    words += [option, objects_text(record["options"][option], buses)]
            text.append(" ".join(words))

    keys = sorted(set(used_keys), key=used_keys.index)
    if keys:
        text[arrival_at:arrival_at] = [
            f"    {corner} {{{' '.join(f'{key} {arrivals[corner][key]:.1f}' for key in keys)}}}"
            for corner in ("ss", "tt", "ff")]
    else:
        del text[arrival_block - 1:arrival_at + 1]

    left_out = []
    for record in derates:
        if record["objects"]:
            cells = ", ".join(name.split(":", 1)[1] for name in record["objects"])
            side = "early" if "-early" in record["flags"] else "late"
            left_out.append(f"The {side} derate of {number(record['value'])} on {cells}, which stand inside the "
                            "timing models; their arcs through these cells take the block-wide derate above.")
    for file in skipped:
        left_out.append(f"The sign-off helper {file}, whose reference pins lie inside the block.")
    if left_out:
        text.append("")
        text.append("# Left out at the boundary")
        for item in left_out:
            text += wrap(item)

    settings = {
        "mode": mode,
        "clocks": periods,
        "cases": [{"ports": names_of(record["objects"], "port"), "value": record["value"],
                   "reason": record["reason"]} for record in cases],
        "exceptions": len(exceptions),
        "max_delay_ports": sorted({name for record in exceptions if record["command"] == "set_max_delay"
                                   and record["options"].get("-from", [""])[0].startswith("port:")
                                   for name in names_of(record["options"]["-from"], "port")}),
    }
    return "\n".join(text) + "\n", settings, errors


def test_settings(top, settings, crossings):
    lines = [f"Test-mode settings of {top}", "",
             "Generated by scripts/boundary_sdc.py from the constraints of the scan modes and the sign-off "
             "configuration; do not edit.", "", "Clock periods in ps", ""]
    names = list(settings[0]["clocks"])
    lines += table(["mode"] + names, [[mode["mode"]] + [number(mode["clocks"][name]) for name in names]
                                      for mode in settings])
    lines += ["", "Ports held by the tester", ""]
    rows = []
    for mode in settings:
        for case in mode["cases"]:
            reason = " ".join(case["reason"].splitlines())
            rows += [[mode["mode"], port, case["value"], reason] for port in case["ports"]]
    lines += table(["mode", "port", "value", "reason"], rows)
    modes = {mode["mode"] for mode in settings}
    rows = [[", ".join(crossing["from"]), ", ".join(crossing["modes"]), crossing["reason"]]
            for crossing in crossings if modes & set(crossing.get("modes", []))]
    if rows:
        lines += ["", "Resets in the scan modes", ""]
        lines += table(["ports", "modes", "behaviour"], rows)
    return "\n".join(lines) + "\n"


def load_config(config_path):
    config = tomllib.loads(Path(config_path).read_text())
    merged = {"clocks": [], "ports": [], "crossings": config.get("crossing", [])}
    for path in [config.get("include")] if config.get("include") else []:
        limits = tomllib.loads(Path(path).read_text())
        merged["clocks"] += limits.get("timing", {}).get("clock", [])
        merged["ports"] += limits.get("timing", {}).get("port", [])
    merged["clocks"] += config.get("timing", {}).get("clock", [])
    merged["ports"] += config.get("timing", {}).get("port", [])
    if not merged["clocks"]:
        fail(f"no [[timing.clock]] in {config_path} or the limits that it includes")
    return merged


def read_arrivals(paths):
    """Early and late arrival of each clock edge at the reference register, per corner."""
    arrivals = {}
    for item in paths:
        corner, path = item.split("=", 1)
        values = {}
        for line in Path(path).read_text().splitlines():
            match = re.fullmatch(r"(\w+)_(rise|fall)_(early|late)_ps\s+(-?[\d.]+)", line.strip())
            if match:
                clock, edge, side, value = match.groups()
                values[f"{clock}{'_fall' if edge == 'fall' else ''}_{side}"] = float(value)
        if not values:
            fail(f"no clock arrivals in {path}")
        arrivals[corner] = values
    if set(arrivals) != {"ss", "tt", "ff"}:
        fail("clock arrivals are needed for ss, tt and ff")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, for the ports")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--arrivals", action="append", required=True,
                        help="CORNER=FILE with lines CLOCK_EDGE_SIDE_ps VALUE from the views")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--test-modes", default="shift,capture")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--settings", help="test-mode settings file")
    parser.add_argument("--summary", help="JSON figures for the notes")
    args = parser.parse_args()

    ports, buses = netlist_ports(args.netlist)
    config = load_config(args.config)
    config["top"] = args.top
    arrivals = read_arrivals(args.arrivals)
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    errors = []
    all_settings = []
    summary = {}
    for item in args.mode:
        mode, sdc = item.split("=", 1)
        sdc_path = Path(sdc)
        text, settings, mode_errors = build_mode(mode, sdc_path, ports, buses, config, arrivals, sdc_path.parent)
        errors += mode_errors
        (out_dir / f"{mode}.sdc").write_text(text)
        summary[mode] = settings
        if mode in args.test_modes.split(","):
            all_settings.append(settings)
    if errors:
        for error in errors[:20]:
            print(f"boundary_sdc: {error}", file=sys.stderr)
        for item in args.mode:
            (out_dir / f"{item.split('=', 1)[0]}.sdc").unlink(missing_ok=True)
        fail(f"{len(errors)} constraints disagree with the sign-off configuration")
    if args.settings:
        if not all_settings:
            fail(f"none of the scan modes {args.test_modes} is among the modes given")
        Path(args.settings).write_text(test_settings(args.top, all_settings, config["crossings"]))
    if args.summary:
        Path(args.summary).write_text(json.dumps({"modes": summary, "arrivals": arrivals}, indent=1) + "\n")


if __name__ == "__main__":
    main()
