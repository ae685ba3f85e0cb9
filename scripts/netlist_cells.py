"""Cell instances of a flat Verilog netlist or a DEF, and cell sizes from LEF, for the project's own checks."""

import re
from collections import Counter
from pathlib import Path

DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", re.S)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


class ParseError(Exception):
    pass


def netlist_masters(path):
    """Count of instances by master in a flat structural Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = Counter()
    modules = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            if first == "module":
                modules.append(re.split(r"[\s(#]", statement.split(None, 1)[1], 1)[0])
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"{path}: statement not understood: {statement[:100]}")
        masters[match.group(1)] += 1
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules; only a flat netlist of one module is read")
    if not masters:
        raise ParseError(f"{path}: no instance")
    return masters


def def_masters(path):
    """Count of components by master in a DEF, with the units, rows and die area."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    masters = Counter()
    listed = 0
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: component not understood: {statement[:100]}")
        masters[words[2]] += 1
        listed += 1
    if listed != int(section.group(1)):
        raise ParseError(f"{path}: COMPONENTS declares {section.group(1)} and lists {listed}")
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
    row_lines = len(re.findall(r"^ROW ", text, re.M))
    if row_lines != len(rows):
        raise ParseError(f"{path}: {row_lines - len(rows)} ROW lines not understood")
    return masters, int(units.group(1)), rows


def lef_sizes(paths):
    """Width and height in microns of every macro and site in the LEF files."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name, kind = words[1], words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and name is not None:
                size = (float(words[1]), float(words[3]))
                (macros if kind == "MACRO" else sites)[name] = size
    if not macros:
        raise ParseError("no MACRO with a SIZE in the LEF files")
    return macros, sites


def flavor(master):
    """Threshold flavor of a standard cell by its name, or None for anything else."""
    if master.endswith("_SL") or "SLVT" in master:
        return "SLVT"
    if master.endswith("_L") or "LVT" in master:
        return "LVT"
    if master.endswith("_R") or "RVT" in master:
        return "RVT"
    return None


def is_physical(master):
    return bool(PHYSICAL.match(master))
