#!/usr/bin/env python3
"""SLVT share of a final netlist by cells, area and leakage, and hold cells in SLVT."""

import argparse
import glob
import gzip
import os
import re
import sys
from pathlib import Path

from judge_targets import SLVT_MAX_PCT

# Cell name suffix to flavour
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_([A-Za-z]+)$")
MACRO = re.compile(r"^fake")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
QUOTE_OR_COMMENT = re.compile(r'"|/\*')
# Hold repair's cells, by the resizer's names
HOLD_CELL = re.compile(r"^hold[0-9]+$")
LEAKAGE_UNITS = {"fW": 1e-6, "pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}


class InputError(Exception):
    pass


# Statements with their offsets. endmodule takes no ';', and an escaped name may hold one, so both are
# found by token.
def statements(text):
    start = 0
    for piece in re.finditer(r"\\\S+|;|\bendmodule\b", text):
        if piece.group() == ";":
            yield start, text[start:piece.start()]
            start = piece.end()
        elif piece.group() == "endmodule":
            yield start, text[start:piece.start()]
            yield piece.start(), "endmodule"
            start = piece.end()
    yield start, text[start:]


# Instance count by cell master, and the hold cells' masters
def read_netlist(path):
    if not path.is_file():
        raise InputError(f"netlist {path} missing")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"\bendmodule\s*$", text):
        raise InputError(f"netlist {path} does not end in endmodule, it is truncated")
    masters = {}
    hold_cells = {}
    modules = []
    names = set()
    in_module = False
    line = 1
    counted = 0
    for offset, raw in statements(text):
        body = raw.strip()
        if not body:
            continue
        start = offset + len(raw) - len(raw.lstrip())
        line += text.count("\n", counted, start)
        counted = start
        first = body.split(None, 1)[0]
        if first == "endmodule":
            in_module = False
            continue
        if first == "module":
            found = re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)", body)
            if not found or in_module:
                raise InputError(f"{path}:{line}: unparsed module line: {body[:80]!r}")
            modules.append(found.group(1))
            in_module = True
            continue
        if not in_module:
            raise InputError(f"{path}:{line}: statement outside a module: {body[:80]!r}")
        if first in DECLARATIONS:
            continue
        found = INSTANCE.match(body)
        if not found or found.group(3).count("(") != found.group(3).count(")"):
            raise InputError(f"{path}:{line}: unparsed instance line: {body[:80]!r}")
        master, name = found.group(1), found.group(2)
        if name in names:
            raise InputError(f"{path}:{line}: instance {name} given twice")
        names.add(name)
        masters[master] = masters.get(master, 0) + 1
        if HOLD_CELL.match(name):
            hold_cells[name] = master
    if len(modules) != 1:
        raise InputError(f"netlist {path} holds {len(modules)} modules, a flat netlist holds one")
    return masters, hold_cells


# TT Liberty by flavour, the FAKE flop views left out as in the flow
def liberty_files(directory):
    if not directory.is_dir():
        raise InputError(f"Liberty folder {directory} missing")
    files = {}
    for flavour in FLAVOURS.values():
        found = sorted(glob.glob(str(directory / f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*")))
        found = [name for name in found if name.endswith((".lib", ".lib.gz"))]
        if not found:
            raise InputError(f"no {flavour} Liberty at TT in {directory}")
        files[flavour] = [Path(name) for name in found]
    return files


# A Liberty line without comments, and without braces and ';' inside strings. A string or comment can run
# over several lines (the statetable of ICGx1), so its state carries to the next line.
def without_text(line, state):
    kept = []
    position = 0
    while position < len(line):
        if state == "comment":
            end = line.find("*/", position)
            if end < 0:
                break
            position = end + 2
            state = None
        elif state == "string":
            end = line.find('"', position)
            stop = len(line) if end < 0 else end
            kept.append(re.sub(r"[{};]", " ", line[position:stop]))
            if end < 0:
                break
            kept.append('"')
            position = end + 1
            state = None
        else:
            found = QUOTE_OR_COMMENT.search(line, position)
            if not found:
                kept.append(line[position:])
                break
            kept.append(line[position:found.start()])
            if found.group() == '"':
                kept.append('"')
                state = "string"
            else:
                state = "comment"
            position = found.end()
    return "".join(kept), state


# Cell name to area (um2) and leakage (nW)
def read_liberty(path):
    if not path.is_file():
        raise InputError(f"Liberty {path} missing")
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    scale = None
    groups = []
    state = None
    cell = None
    leakage = None
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            # a table line holds whole strings and no brace, and goes as it is
            if state or "/*" in line or ('"' in line and (line.count('"') % 2 or "{" in line or "}" in line)):
                line, state = without_text(line, state)
            depth = len(groups)
            if "{" not in line and "}" not in line:
                if depth == 1 and "leakage_power_unit" in line:
                    found = re.search(r'leakage_power_unit\s*:\s*"?\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)', line)
                    if not found or found.group(2) not in LEAKAGE_UNITS:
                        raise InputError(f"{path}:{number}: unknown leakage_power_unit: {line.strip()!r}")
                    scale = float(found.group(1)) * LEAKAGE_UNITS[found.group(2)]
                elif cell is not None and depth == 2:
                    found = re.match(r'\s*(area|cell_leakage_power)\s*:\s*"?([-+0-9.eE]+)"?\s*;?\s*$', line)
                    if found:
                        cell[found.group(1)] = float(found.group(2))
                elif leakage is not None and depth == 3:
                    found = re.match(r'\s*(value|when)\s*:\s*"?(.*?)"?\s*;?\s*$', line)
                    if found:
                        leakage[found.group(1)] = found.group(2)
                continue
            # group headers and ends in line order
            for piece in re.finditer(r"([^{}]*)([{}])", line):
                before, brace = piece.groups()
                if brace == "{":
                    header = re.match(r'\s*(\w+)\s*\(\s*"?([^)"]*?)"?\s*(?:,[^)]*)?\)\s*$', before)
                    if not header:
                        raise InputError(f"{path}:{number}: unparsed group line: {line.strip()!r}")
                    kind, argument = header.groups()
                    groups.append(kind)
                    if kind == "cell" and len(groups) == 2:
                        cell = {"name": argument, "leakage": []}
                    elif kind == "leakage_power" and cell is not None and len(groups) == 3:
                        leakage = {}
                    continue
                if not groups:
                    raise InputError(f"{path}:{number}: '}}' outside every group")
                kind = groups.pop()
                if kind == "leakage_power" and leakage is not None and len(groups) == 2:
                    cell["leakage"].append(leakage)
                    leakage = None
                elif kind == "cell" and cell is not None and len(groups) == 1:
                    cells[cell["name"]] = cell
                    cell = None
    if groups:
        raise InputError(f"Liberty {path} ends inside group {groups[-1]}, it is truncated")
    if scale is None:
        raise InputError(f"Liberty {path} gives no leakage_power_unit")
    return {name: (cell.get("area"), cell_leakage(cell, scale)) for name, cell in cells.items()}


# The kit's cells give no cell_leakage_power. Their leakage_power group without a when condition holds the
# mean over the input states, so that group is summed over the supply pins.
def cell_leakage(cell, scale):
    if "cell_leakage_power" in cell:
        return cell["cell_leakage_power"] * scale
    values = [float(group["value"]) for group in cell["leakage"] if "when" not in group and "value" in group]
    if not values:
        return None
    return sum(values) * scale


# Flavour of file, area and leakage of each wanted cell
def library(directory, wanted):
    figures = {}
    files = liberty_files(directory)
    for flavour, paths in files.items():
        for path in paths:
            for name, (area, leakage) in read_liberty(path).items():
                if name not in wanted:
                    continue
                if name in figures:
                    raise InputError(f"cell {name} in both {figures[name][3].name} and {path.name}")
                figures[name] = (flavour, area, leakage, path)
    return figures, sum(len(paths) for paths in files.values())


# Cells, area and leakage by flavour, and the excluded counts
def shares(masters, directory):
    macros = {master: count for master, count in masters.items() if MACRO.match(master)}
    physical = {master: count for master, count in masters.items() if PHYSICAL_ONLY.match(master)}
    standard = {master: count for master, count in masters.items() if master not in macros and master not in physical}
    if not standard:
        raise InputError("the netlist has no standard cells")

    unknown = []
    flavour_of = {}
    for master in sorted(standard):
        found = SUFFIX.search(master)
        if not found or found.group(1) not in FLAVOURS:
            unknown.append(f"{master} ({standard[master]})")
        else:
            flavour_of[master] = FLAVOURS[found.group(1)]
    if unknown:
        raise InputError(f"unknown flavour suffix on {', '.join(unknown[:8])}")

    figures, file_count = library(directory, set(standard))
    missing = [f"{master} ({standard[master]})" for master in sorted(standard) if master not in figures]
    if missing:
        raise InputError(f"in no Liberty at TT: {', '.join(missing[:8])}")
    problems = []
    for master in sorted(standard):
        flavour, area, leakage, path = figures[master]
        if flavour != flavour_of[master]:
            problems.append(f"{master} found in {flavour} file {path.name}")
        if area is None:
            problems.append(f"{master} has no area in {path.name}")
        if leakage is None:
            problems.append(f"{master} has no leakage in {path.name}")
    if problems:
        raise InputError("; ".join(problems[:8]))

    totals = {flavour: [0, 0.0, 0.0] for flavour in FLAVOURS.values()}
    for master, count in standard.items():
        flavour, area, leakage, path = figures[master]
        totals[flavour][0] += count
        totals[flavour][1] += count * area
        totals[flavour][2] += count * leakage
    excluded = (sum(macros.values()), sum(physical.values()))
    return totals, excluded, file_count


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(netlist, directory, totals, excluded, file_count, hold_cells):
    lines = [
        f"netlist {netlist}",
        f"Liberty at TT: {file_count} files in {directory}",
        f"not in the shares: macros (fake*) {excluded[0]}, physical-only cells (TAPCELL*, FILLER*, DECAP*) {excluded[1]}",
        "",
        f"{'flavour':<8} {'cells':>8} {'cells %':>8} {'area um2':>12} {'area %':>8} {'leakage nW':>14} {'leakage %':>10}",
    ]
    total = [sum(figures[index] for figures in totals.values()) for index in range(3)]
    for flavour, figures in list(totals.items()) + [("total", total)]:
        lines.append(
            f"{flavour:<8} {figures[0]:>8} {percent(figures[0], total[0]):>8.2f} {figures[1]:>12.5f} "
            f"{percent(figures[1], total[1]):>8.2f} {figures[2]:>14.3f} {percent(figures[2], total[2]):>10.2f}")
    slvt = totals["SLVT"][0]
    ok = slvt * 100 <= SLVT_MAX_PCT * total[0]
    lines.append("")
    lines.append(f"{'PASS' if ok else 'FAIL'} slvt: SLVT share {percent(slvt, total[0]):.2f}% of cells "
                 f"({slvt} of {total[0]}), limit {SLVT_MAX_PCT:g}%")
    fast = sorted(name for name, master in hold_cells.items() if FLAVOURS.get(SUFFIX.search(master).group(1)) == "SLVT")
    hold_ok = not fast
    named = f": {', '.join(fast[:8])}" if fast else ""
    lines.append(f"{'PASS' if hold_ok else 'FAIL'} hold cells: {len(fast)} of {len(hold_cells)} hold cells (hold<N>) "
                 f"in SLVT, limit 0{named}")
    return ok and hold_ok, lines


def default_liberty_folder():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"]) / "lib" / "NLDM"
    if os.environ.get("FLOW_HOME"):
        return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, default=default_liberty_folder(),
                        help="folder of the platform's NLDM Liberty (default from PLATFORM_DIR or FLOW_HOME)")
    parser.add_argument("--report", type=Path, help="copy of the printed report")
    args = parser.parse_args()

    try:
        if args.liberty is None:
            raise InputError("no Liberty folder: set PLATFORM_DIR or FLOW_HOME, or give --liberty")
        masters, hold_cells = read_netlist(args.netlist)
        totals, excluded, file_count = shares(masters, args.liberty)
    except (InputError, OSError, EOFError, ValueError) as error:
        ok, lines = False, [f"FAIL vt_share: {error}"]
    else:
        ok, lines = report(args.netlist, args.liberty, totals, excluded, file_count, hold_cells)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
