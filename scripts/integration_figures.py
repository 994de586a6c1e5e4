#!/usr/bin/env python3
"""Integration figures from a product's hand-off views."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The top's own uncertainty on core_clk, as in the block's sign-off
SETUP_UNCERTAINTY_PS = 28.0
HOLD_UNCERTAINTY_PS = 8.0

# Output load of the port table, unless a group names its own
DEFAULT_LOAD_FF = 5.0

# Port groups of the integration notes: label, direction, clock, budget,
# pin-name pattern and output load (fF). The budgets are the specification's.
GROUPS = [
    ("``ws_`` in", "input", "core_clk", "375 ps",
     r"ws_(tdata\[\d+\]|tvalid|tlast|tuser)", None),
    ("``ws_tready``", "output", "core_clk", "375 ps", r"ws_tready", DEFAULT_LOAD_FF),
    ("``ring_in_``", "input", "core_clk", "330 ps",
     r"ring_in_(data\[\d+\]|valid)", None),
    ("``ring_out_``", "output", "core_clk", "330 ps",
     r"ring_out_(data\[\d+\]|valid)", DEFAULT_LOAD_FF),
    ("``rs_tready``", "input", "core_clk", "470 ps", r"rs_tready", None),
    ("``rs_`` out", "output", "core_clk", "470 ps",
     r"rs_(tdata\[\d+\]|tvalid|tlast)", 10.0),
    ("``ctl_`` in", "input", "cfg_clk", "2.25 ns",
     r"ctl_(addr\[\d+\]|wdata\[\d+\]|req|we)", None),
    ("``ctl_`` out", "output", "cfg_clk", "2.25 ns",
     r"ctl_(rdata\[\d+\]|ack)", DEFAULT_LOAD_FF),
]

RING_IN = r"ring_in_(data\[\d+\]|valid)"
RING_OUT = r"ring_out_(data\[\d+\]|valid)"
WS_PIN = r"ws_\w+(\[\d+\])?"
RS_PIN = r"rs_\w+(\[\d+\])?"


class ViewError(Exception):
    pass


# Clock periods of mode func, from the product's design file (the constraints read the same)
def clock_periods(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: design file missing")
    try:
        with open(path) as handle:
            clocks = json.load(handle)["clocks"]
        periods = {clock["port"]: 1000.0 * float(clock["period_ns"]) for clock in clocks}
    except (ValueError, KeyError, TypeError) as error:
        raise ViewError(f"{path}: cannot read the clock periods ({error})")
    for port in ("core_clk", "cfg_clk"):
        if port not in periods:
            raise ViewError(f"{path}: no period for {port}")
    return periods


# Liberty

LIB_GROUP = re.compile(r'^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$')
LIB_SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
LIB_COMPLEX = re.compile(r'^(\w+)\s*\(\s*(.*?)\s*\)\s*;?$')


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    """Every line must be a group opening, a closing brace, or a simple or
    complex attribute; anything else stops the script with its line number."""
    if not os.path.isfile(path):
        raise ViewError(f"{path}: timing view missing")
    root = Group("file", path, 0)
    stack = [root]
    pending = ""
    pending_line = 0
    in_comment = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if in_comment:
                if "*/" in text:
                    text = text.split("*/", 1)[1].strip()
                    in_comment = False
                else:
                    continue
            if text.startswith("/*"):
                if "*/" not in text:
                    in_comment = True
                    continue
                text = text.split("*/", 1)[1].strip()
            if text.endswith("\\"):
                if not pending:
                    pending_line = number
                pending += text[:-1] + " "
                continue
            if pending:
                text = pending + text
                number = pending_line
                pending = ""
            if not text:
                continue
            match = LIB_GROUP.match(text)
            if match:
                group = Group(match.group(1), unquote(match.group(2)), number)
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if text == "}":
                if len(stack) == 1:
                    raise ViewError(f"{path}:{number}: closing brace with no open group")
                stack.pop()
                continue
            match = LIB_COMPLEX.match(text)
            if match and ":" not in text.split("(", 1)[0]:
                stack[-1].attrs.setdefault(match.group(1), []).append(match.group(2))
                continue
            match = LIB_SIMPLE.match(text)
            if match and match.group(2):
                stack[-1].attrs[match.group(1)] = unquote(match.group(2))
                continue
            raise ViewError(f"{path}:{number}: cannot parse line: {text[:80]}")
    if pending or in_comment:
        raise ViewError(f"{path}: file ends inside a continued line or comment")
    if len(stack) != 1:
        open_group = stack[-1]
        raise ViewError(f"{path}: file ends inside {open_group.kind}({open_group.name}) "
                        f"opened at line {open_group.line}; the view is truncated")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(path, group, text):
    values = []
    for item in unquote(text).replace('"', " ").replace(",", " ").split():
        try:
            values.append(float(item))
        except ValueError:
            raise ViewError(f"{path}:{group.line}: {group.kind} holds '{item}', not a number")
    return values


def check_units(path, library):
    if library.attrs.get("time_unit") != "1ps":
        raise ViewError(f"{path}: time_unit is {library.attrs.get('time_unit')}, expected 1ps")
    load_unit = library.attrs.get("capacitive_load_unit", [""])[0].replace(" ", "")
    if load_unit != "1,fF":
        raise ViewError(f"{path}: capacitive_load_unit is ({load_unit}), expected (1,fF)")


def collect_pins(group, pins):
    for child in group.children:
        if child.kind == "pin":
            pins[child.name] = child
        elif child.kind == "bus":
            collect_pins(child, pins)


def cell_pins(path, library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    collect_pins(cells[0], pins)
    if not pins:
        raise ViewError(f"{path}: cell {cells[0].name} has no pins")
    return pins


def scalar(path, table):
    if table.name != "scalar":
        raise ViewError(f"{path}:{table.line}: {table.kind} uses template {table.name}; "
                        "only scalar constraints are read")
    values = numbers(path, table, table.attrs.get("values", [""])[0])
    if len(values) != 1:
        raise ViewError(f"{path}:{table.line}: scalar {table.kind} holds {len(values)} values")
    return values[0]


def at_load(path, table, load):
    """Linear in load between the two index points around it, and along the
    first or last segment outside the index."""
    if "index_2" in table.attrs:
        raise ViewError(f"{path}:{table.line}: {table.kind} has two indices; "
                        "only load tables are read")
    if "index_1" not in table.attrs or "values" not in table.attrs:
        raise ViewError(f"{path}:{table.line}: {table.kind} has no index_1 or values")
    index = numbers(path, table, table.attrs["index_1"][0])
    values = numbers(path, table, table.attrs["values"][0])
    if len(index) < 2 or len(index) != len(values):
        raise ViewError(f"{path}:{table.line}: {table.kind} has {len(index)} loads "
                        f"and {len(values)} values")
    if any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise ViewError(f"{path}:{table.line}: {table.kind} index does not rise")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def arcs(pin, clock, timing_type):
    return [timing for timing in pin.find("timing")
            if timing.attrs.get("timing_type") == timing_type
            and timing.attrs.get("related_pin") == clock]


def constraint(path, pin, clock, timing_type):
    found = arcs(pin, clock, timing_type)
    if not found:
        raise ViewError(f"{path}: pin {pin.name} has no {timing_type} arc to {clock}")
    values = []
    for timing in found:
        for kind in ("rise_constraint", "fall_constraint"):
            for table in timing.find(kind):
                values.append(scalar(path, table))
    if not values:
        raise ViewError(f"{path}:{found[0].line}: {timing_type} arc of {pin.name} "
                        "has no rise or fall constraint")
    return max(values)


def clock_to_output(path, pin, clock, load):
    found = arcs(pin, clock, "rising_edge")
    if not found:
        raise ViewError(f"{path}: pin {pin.name} has no rising_edge arc from {clock}")
    values = []
    for timing in found:
        for kind in ("cell_rise", "cell_fall"):
            tables = timing.find(kind)
            if not tables:
                raise ViewError(f"{path}:{timing.line}: rising_edge arc of {pin.name} has no {kind}")
            values.extend(at_load(path, table, load) for table in tables)
    return min(values), max(values)


def smallest_load(path, pin, clock):
    tables = [table for timing in arcs(pin, clock, "rising_edge")
              for table in timing.find("cell_rise") + timing.find("cell_fall")]
    return min(numbers(path, table, table.attrs["index_1"][0])[0] for table in tables)


def members(pins, pattern):
    return sorted(name for name in pins if re.fullmatch(pattern, name))


# LEF

def read_lef(path):
    """Outline and the first shape of every pin, by name."""
    if not os.path.isfile(path):
        raise ViewError(f"{path}: abstract missing")
    size = None
    pins = {}
    pin = None
    in_obs = False
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ViewError(f"{path}:{number}: cannot parse SIZE line")
            elif words[0] == "PIN" and not in_obs:
                if len(words) != 2:
                    raise ViewError(f"{path}:{number}: cannot parse PIN line")
                pin = {"name": words[1], "layer": None, "rects": [], "line": number}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
                if not pin["rects"]:
                    raise ViewError(f"{path}:{pin['line']}: pin {pin['name']} has no shape")
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == "LIBRARY":
                ended = True
            elif pin and words[0] == "LAYER":
                pin["layer"] = pin["layer"] or words[1]
            elif pin and words[0] == "RECT":
                try:
                    rect = tuple(float(word) for word in words[1:5])
                except ValueError:
                    rect = ()
                if len(rect) != 4:
                    raise ViewError(f"{path}:{number}: cannot parse RECT line of {pin['name']}")
                pin["rects"].append(rect)
    if pin:
        raise ViewError(f"{path}: file ends inside pin {pin['name']}; the abstract is truncated")
    if not ended:
        raise ViewError(f"{path}: no END LIBRARY; the abstract is truncated")
    if size is None:
        raise ViewError(f"{path}: no SIZE line")
    if not pins:
        raise ViewError(f"{path}: no pins")
    return size, pins


def edge(pin, size):
    x0, y0, x1, y1 = pin["rects"][0]
    if x0 == 0.0:
        return "west"
    if x1 == size[0]:
        return "east"
    if y1 == size[1]:
        return "north"
    if y0 == 0.0:
        return "south"
    return "inside"


def height(pin):
    _, y0, _, y1 = pin["rects"][0]
    return (y0, y1)


# Figures

def ps(value):
    return f"{value:,.1f} ps"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def abutment(lef_path, size, pins):
    ring_in = {name: pin for name, pin in pins.items() if re.fullmatch(RING_IN, name)}
    ws = [pin for name, pin in pins.items() if re.fullmatch(WS_PIN, name)]
    rs = [pin for name, pin in pins.items() if re.fullmatch(RS_PIN, name)]
    for group, found in (("ring_in_", ring_in), ("ws_", ws), ("rs_", rs)):
        if not found:
            raise ViewError(f"{lef_path}: no {group} pins")

    ring_pairs = 0
    unpaired = []
    for name, pin in ring_in.items():
        partner = pins.get(name.replace("ring_in_", "ring_out_"))
        if (partner and edge(pin, size) == "west" and edge(partner, size) == "east"
                and height(pin) == height(partner)):
            ring_pairs += 1
        else:
            unpaired.append(name)

    ws_west = [pin for pin in ws if edge(pin, size) == "west"]
    rs_east = [pin for pin in rs if edge(pin, size) == "east"]
    clashes = []
    for ws_pin in ws_west:
        for rs_pin in rs_east:
            (a0, a1), (b0, b1) = height(ws_pin), height(rs_pin)
            if a0 < b1 and b0 < a1:
                clashes.append((a0, rs_pin["name"], ws_pin["name"]))
    clashes.sort()
    return {
        "ring_in": len(ring_in),
        "ring_pairs": ring_pairs,
        "unpaired": unpaired,
        "ws": len(ws), "ws_west": len(ws_west),
        "rs": len(rs), "rs_east": len(rs_east),
        "clashes": clashes,
    }


def port_figures(views, lef_pins, cycle):
    rows = []
    for label, direction, clock, budget, pattern, load in GROUPS:
        expected = members(lef_pins, pattern)
        if not expected:
            raise ViewError(f"abstract has no pins of group {label}")
        figures = {}
        for corner in ("ss", "ff"):
            path, pins = views[corner]
            names = members(pins, pattern)
            missing = sorted(set(expected) - set(names))
            if missing:
                raise ViewError(f"{path}: group {label} lacks {len(missing)} pins of the "
                                f"abstract, first {missing[0]}")
            if direction == "input":
                figures[corner] = (
                    max(constraint(path, pins[name], clock, "setup_rising") for name in names),
                    max(constraint(path, pins[name], clock, "hold_rising") for name in names))
            else:
                spans = [clock_to_output(path, pins[name], clock, load) for name in names]
                figures[corner] = (min(span[0] for span in spans), max(span[1] for span in spans))
        if direction == "input":
            text = (f"data by {ps(cycle[clock] - figures['ss'][0])} (SS); "
                    f"held {ps(figures['ff'][1])} (FF), {ps(figures['ss'][1])} (SS)")
        else:
            text = f"valid from {ps(figures['ff'][0])} (FF) to {ps(figures['ss'][1])} (SS)"
            if load != DEFAULT_LOAD_FF:
                text += f", {load:g} fF"
        rows.append(([label, clock, budget, text], figures))
    return rows


def ring_margin(views, cycle):
    """Each ring_out_ pin drives the ring_in_ pin of the same name in the next
    instance, so its clock-to-output is read at that pin's capacitance in the
    same corner's view."""
    figures = {}
    loads = {}
    for corner in ("ss", "ff"):
        path, pins = views[corner]
        outputs = members(pins, RING_OUT)
        if not outputs:
            raise ViewError(f"{path}: no ring_out_ pins")
        spans = []
        corner_loads = []
        for name in outputs:
            facing = pins.get(name.replace("ring_out_", "ring_in_"))
            if facing is None:
                raise ViewError(f"{path}: {name} has no facing ring_in_ pin")
            try:
                load = float(facing.attrs["capacitance"])
            except (KeyError, ValueError):
                raise ViewError(f"{path}:{facing.line}: pin {facing.name} has no capacitance")
            corner_loads.append(load)
            spans.append(clock_to_output(path, pins[name], "core_clk", load))
        inputs = members(pins, RING_IN)
        figures[corner] = {
            "first": min(span[0] for span in spans),
            "latest": max(span[1] for span in spans),
            "setup": max(constraint(path, pins[name], "core_clk", "setup_rising") for name in inputs),
            "hold": max(constraint(path, pins[name], "core_clk", "hold_rising") for name in inputs),
            "smallest_index": min(smallest_load(path, pins[name], "core_clk") for name in outputs),
        }
        loads[corner] = (min(corner_loads), max(corner_loads))
    ss, ff = figures["ss"], figures["ff"]
    setup_margin = cycle["core_clk"] - ss["latest"] - ss["setup"] - SETUP_UNCERTAINTY_PS
    hold_margin = ff["first"] - ff["hold"] - HOLD_UNCERTAINTY_PS
    return figures, loads, setup_margin, hold_margin


# Mixed row

# Vertical layers of the channel between two instances, pitch in um
VERTICAL_PITCH_UM = {"M3": 0.036, "M5": 0.048, "M7": 0.064}

# Usable share of those tracks
TRACK_SHARE = 0.5

RING_BIT = r"data\[\d+\]|valid"


def ring_bits(path, size, pins, side, pin_edge):
    bits = {}
    for name, pin in pins.items():
        match = re.fullmatch(f"ring_{side}_({RING_BIT})", name)
        if not match:
            continue
        if edge(pin, size) != pin_edge:
            raise ViewError(f"{path}: {name} is not on the {pin_edge} edge")
        bits[match.group(1)] = pin
    if not bits:
        raise ViewError(f"{path}: no ring_{side}_ pins")
    return bits


def bit_order(bit):
    match = re.fullmatch(r"data\[(\d+)\]", bit)
    return (0, int(match.group(1))) if match else (1, 0)


def overlaps(first, second):
    (a0, a1), (b0, b1) = height(first), height(second)
    return a0 < b1 and b0 < a1


def most_at_one_height(spans):
    # At equal height an end sorts before a start, so touching spans do not count as overlapping.
    events = sorted([(low, 1) for low, _ in spans] + [(high, -1) for _, high in spans])
    count = most = 0
    for _, step in events:
        count += step
        most = max(most, count)
    return most


def mixed_row(west, east):
    """Engine n (west) drives engine n+1 (east), south edges in line. Each
    ring_out_ bit of engine n must face a ring_in_ bit of the same name."""
    west_path, west_size, west_pins = west
    east_path, east_size, east_pins = east
    outputs = ring_bits(west_path, west_size, west_pins, "out", "east")
    inputs = ring_bits(east_path, east_size, east_pins, "in", "west")
    unmatched = sorted(set(outputs) ^ set(inputs), key=bit_order)
    if unmatched:
        bit = unmatched[0]
        counts = f"{len(outputs)} ring_out_ bits against {len(inputs)} ring_in_ bits"
        if bit in outputs:
            raise ViewError(f"{east_path}: no ring_in_{bit} for ring_out_{bit} of {west_path} ({counts})")
        raise ViewError(f"{west_path}: no ring_out_{bit} for ring_in_{bit} of {east_path} ({counts})")

    offset_bits = []
    for bit in sorted(outputs, key=bit_order):
        (out_low, out_high), (in_low, in_high) = height(outputs[bit]), height(inputs[bit])
        if (out_low, out_high) != (in_low, in_high):
            offset = (in_low + in_high - out_low - out_high) / 2.0
            offset_bits.append((bit, offset, (min(out_low, in_low), max(out_high, in_high))))
    if not offset_bits:
        raise ViewError(f"{west_path} and {east_path}: every ring bit meets its neighbour; "
                        "the notes' prose on the mixed row no longer holds")
    largest = max(offset_bits, key=lambda item: abs(item[1]))
    smallest = min(offset_bits, key=lambda item: abs(item[1]))
    shorter = min(west_size[1], east_size[1])

    rs = [pin for name, pin in west_pins.items()
          if re.fullmatch(RS_PIN, name) and edge(pin, west_size) == "east"]
    ws = [pin for name, pin in east_pins.items()
          if re.fullmatch(WS_PIN, name) and edge(pin, east_size) == "west"]
    if not rs:
        raise ViewError(f"{west_path}: no rs_ pins on the east edge")
    if not ws:
        raise ViewError(f"{east_path}: no ws_ pins on the west edge")
    stream_clashes = sum(1 for first in rs for second in ws if overlaps(first, second))
    ring_clashes = (sum(1 for first in outputs.values() for second in ws if overlaps(first, second))
                    + sum(1 for first in rs for second in inputs.values() if overlaps(first, second)))

    usable = TRACK_SHARE * sum(1.0 / pitch for pitch in VERTICAL_PITCH_UM.values())
    streams = len(rs) + len(ws)
    jogs = len(offset_bits)
    most = most_at_one_height([span for _, _, span in offset_bits])
    return {
        "heights": (west_size[1], east_size[1]),
        "bits": len(outputs),
        "meeting": len(outputs) - jogs,
        "jogs": jogs,
        "largest": largest,
        "smallest": smallest,
        "above": sum(1 for _, _, (_, high) in offset_bits if high > shorter),
        "stream_clashes": stream_clashes,
        "ring_clashes": ring_clashes,
        "streams": streams,
        "most": most,
        "streams_um": streams / usable,
        "one_track_um": (streams + jogs) / usable,
        "shared_um": (streams + most) / usable,
    }


def spoken(items):
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else items[0]


def mixed_lines(orders):
    def both(key, form):
        return [form(figures[key]) for _, figures in orders]

    def offset(item):
        return f"{item[1]:+.3f} um, ``ring_out_{item[0]}``"

    rows = [
        ["die height, engine n and n+1"] + both("heights", lambda h: f"{h[0]:.3f} and {h[1]:.3f} um"),
        ["ring bits, ``ring_out_`` of n to ``ring_in_`` of n+1"] + both("bits", str),
        ["ring bits at equal height"] + both("meeting", str),
        ["ring bits offset, one jog each"] + both("jogs", str),
        ["largest offset"] + both("largest", offset),
        ["smallest offset"] + both("smallest", offset),
        ["jogs above the lower die's north edge"] + both("above", str),
        ["``ws_`` pins of n+1 at the height of an ``rs_`` pin of n"] + both("stream_clashes", str),
        ["ring pins at the height of a stream pin, across the pair"] + both("ring_clashes", str),
        ["stream wires, ``rs_`` of n and ``ws_`` of n+1"] + both("streams", str),
        ["jogs at one height, most"] + both("most", str),
        ["channel for the stream wires alone, estimate"] + both("streams_um", lambda w: f"{w:.1f} um"),
        ["channel with a track for every jog, estimate"] + both("one_track_um", lambda w: f"{w:.1f} um"),
        ["channel with jogs sharing tracks, estimate"] + both("shared_um", lambda w: f"{w:.1f} um"),
    ]
    pitches = spoken([f"{1000 * pitch:g}" for pitch in VERTICAL_PITCH_UM.values()])
    tracks = sum(1.0 / pitch for pitch in VERTICAL_PITCH_UM.values())
    lines = table(["mixed row"] + [label for label, _ in orders], rows)
    lines += [
        "",
        "Engine n lies west of engine n+1 with their south edges in line. An offset is",
        "the height of the ``ring_in_`` pin of engine n+1 less that of the ``ring_out_``",
        "pin of engine n, for the bit named. A ring pin at the height of a stream pin",
        "across the pair is a ``ring_out_`` pin of engine n beside a ``ws_`` pin of",
        "engine n+1, or an ``rs_`` pin of engine n beside a ``ring_in_`` pin of engine n+1.",
        "",
        "Each offset bit jogs on a vertical layer in the channel between the two",
        "instances, and each stream wire takes a vertical track of its own.",
        f"{spoken(list(VERTICAL_PITCH_UM))} ({pitches} nm pitch) give {tracks:.1f} tracks an um, "
        f"of which {100 * TRACK_SHARE:g}% are counted.",
        "Jogs share a track where their heights do not overlap.",
        "The channel widths are estimates, not routed.",
    ]
    return lines


def write(out_path, run, lef_path, ss_path, ff_path, target, counts, ring, ports, mixed):
    figures, loads, setup_margin, hold_margin = ring
    ss, ff = figures["ss"], figures["ff"]
    sources = f"``{lef_path}``, ``{ss_path}`` and ``{ff_path}``, the views of {run}"
    views_line = f"   {lef_path}, {ss_path} and {ff_path}, the views of {run}"
    if mixed:
        head = [views_line + ",", f"   and {mixed['lef']}, the abstract of {mixed['run']}."]
    else:
        head = [views_line + "."]
    lines = [".. Generated by scripts/integration_figures.py from"] + head + [
        f"   Do not edit: make {target} writes it.",
        "",
        ".. abutment-figures",
        "",
        f"Generated by ``scripts/integration_figures.py`` from {sources}.",
        "",
    ]
    clash = counts["clashes"][0]
    lines += table(["abstract", "count"], [
        ["``ring_in_`` pins", f"{counts['ring_in']}"],
        ["ring pairs at equal height, west to east", f"{counts['ring_pairs']}"],
        ["``ws_`` pins on the west edge", f"{counts['ws_west']} of {counts['ws']}"],
        ["``rs_`` pins on the east edge", f"{counts['rs_east']} of {counts['rs']}"],
        ["``ws_`` pins at the height of an ``rs_`` pin", f"{len(counts['clashes'])}"],
    ])
    lines += [
        "",
        f"The lowest of the clashing pairs is ``{clash[1]}`` of engine n and "
        f"``{clash[2]}`` of engine n+1, both at {clash[0]:.3f} um.",
        "",
    ]
    lines += table(["ring margin", "setup, SS", "hold, FF"], [
        ["``ring_out_`` clock-to-output, latest", ps(ss["latest"]), ""],
        ["``ring_out_`` clock-to-output, first", "", ps(ff["first"])],
        ["``ring_in_`` setup, largest", ps(ss["setup"]), ""],
        ["``ring_in_`` hold, largest", "", ps(ff["hold"])],
        [f"margin, less {SETUP_UNCERTAINTY_PS:g} ps or {HOLD_UNCERTAINTY_PS:g} ps",
         ps(setup_margin), ps(hold_margin)],
    ])
    lines += [
        "",
        "Each ``ring_out_`` pin is loaded with the capacitance of the ``ring_in_`` pin",
        f"of the same name, {loads['ss'][0]:.2f} to {loads['ss'][1]:.2f} fF at SS and "
        f"{loads['ff'][0]:.2f} to {loads['ff'][1]:.2f} fF at FF,",
        f"extrapolated below the views' smallest load of {ss['smallest_index']:.2f} fF.",
        "The margins are worked out before rounding.",
        "",
        ".. port-figures",
        "",
        f"Generated by ``scripts/integration_figures.py`` from {sources}.",
        "",
    ]
    lines += table(["ports", "clock", "budget",
                    "from the timing views, counted from the block's clock pin"],
                   [row for row, _ in ports])
    if mixed:
        lines += [
            "",
            ".. mixed-row-figures",
            "",
            f"Generated by ``scripts/integration_figures.py`` from ``{lef_path}``, the abstract of",
            f"{run}, and ``{mixed['lef']}``, the abstract of {mixed['run']}.",
            "",
        ]
        lines += mixed_lines(mixed["orders"])
    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True,
                        help="the run that wrote the views, named in the output")
    parser.add_argument("--lef", default="views/phe_engine.lef")
    parser.add_argument("--ss", default="views/phe_engine_ss.lib")
    parser.add_argument("--ff", default="views/phe_engine_ff.lib")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design file that gives the clock periods")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    parser.add_argument("--target", default="integration-figures",
                        help="make target named in the output as its writer")
    parser.add_argument("--mixed", metavar="LEF",
                        help="abstract of the other product, for the figures of a mixed row")
    parser.add_argument("--mixed-run", help="the run that wrote the other product's abstract")
    parser.add_argument("--label", help="this product's name in the mixed-row table")
    parser.add_argument("--mixed-label", help="the other product's name in the mixed-row table")
    args = parser.parse_args()
    if args.mixed and not (args.mixed_run and args.label and args.mixed_label):
        parser.error("--mixed needs --mixed-run, --label and --mixed-label")
    try:
        cycle = clock_periods(args.design)
        size, lef_pins = read_lef(args.lef)
        views = {}
        for corner, path in (("ss", args.ss), ("ff", args.ff)):
            library = read_liberty(path)
            check_units(path, library)
            views[corner] = (path, cell_pins(path, library))
        counts = abutment(args.lef, size, lef_pins)
        if counts["unpaired"]:
            raise ViewError(f"{args.lef}: {len(counts['unpaired'])} ring_in_ pins without a "
                            f"ring_out_ pin at their height, first {counts['unpaired'][0]}")
        if not counts["clashes"]:
            raise ViewError(f"{args.lef}: no ws_ pin at the height of an rs_ pin; "
                            "the notes' prose on the clash no longer holds")
        ring = ring_margin(views, cycle)
        ports = port_figures(views, lef_pins, cycle)
        mixed = None
        if args.mixed:
            other_size, other_pins = read_lef(args.mixed)
            own = (args.lef, size, lef_pins)
            other = (args.mixed, other_size, other_pins)
            mixed = {"lef": args.mixed, "run": args.mixed_run, "orders": [
                (f"{args.mixed_label} n, {args.label} n+1", mixed_row(other, own)),
                (f"{args.label} n, {args.mixed_label} n+1", mixed_row(own, other)),
            ]}
    except ViewError as error:
        print(f"integration_figures: FAIL {error}", file=sys.stderr)
        return 1
    text = write(args.out, args.run, args.lef, args.ss, args.ff, args.target,
                 counts, ring, ports, mixed)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
