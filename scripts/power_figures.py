#!/usr/bin/env python3
"""Clock-gating figures of a sign-off run on the workload: each macro clock pin's active share and the share
of registers behind a clock gate.

Reads the run's folder (its --out): report.json for the power figures, activity/activity.tcl for the
workload's toggle rate and high share of every pin, and layout/final.v for the flat netlist. With --netlist
alone, only the register count by clock gate is given.

A macro clock pin's active share is its pulses over the clock port's cycles; its enable's share is the part
of the workload in which the port's enable pin is high. A register is behind a clock gate when its clock
pin's net leads back through tree buffers and inverters to an ICG's output; otherwise it reaches a clock port.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# Macro clock pins and the enable that opens each, by the kit macros' pin names
MACRO_CLOCK_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
# Cells that pass a clock on: output pin and input pin
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
TREE_PINS = ("Y", "A")
GATE_CELL = re.compile(r"^ICG")
GATE_PINS = ("GCLK", "CLK")
REGISTER_CELL = re.compile(r"^(DFF|SDF)")
# Pin names that drive a net, for the cells above
OUTPUT_PINS = {"Y", "GCLK"}
REGISTER_CLOCK_PIN = "CLK"


class FigureError(Exception):
    pass


def unescape(name):
    """Netlist and activity names without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").strip()


def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, the module's input ports, and net aliases from assign."""
    if not path.is_file():
        raise FigureError(f"{path}: netlist missing")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"\bendmodule\b", text):
        raise FigureError(f"{path}: no endmodule, the netlist is truncated")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    inputs = set()
    aliases = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")
    for raw in body.split(";"):
        if not raw.strip():
            continue
        words = raw.split()
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] == "input":
                inputs.add(unescape(words[-1]))
            continue
        if words[0] == "assign":
            found = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", raw, re.S)
            if not found:
                raise FigureError(f"{path}: cannot read the statement '{raw.strip()[:80]}'")
            aliases[unescape(found.group(1))] = unescape(found.group(2))
            continue
        found = statement.match(raw)
        if not found:
            raise FigureError(f"{path}: cannot read the statement '{raw.strip()[:80]}'")
        cell, name, pins = found.groups()
        instances[unescape(name)] = (cell, {pin: unescape(net) for pin, net in connection.findall(pins)})
    if not instances:
        raise FigureError(f"{path}: no instances")
    return instances, inputs, aliases


def drivers_of(instances):
    """Net to (instance, cell) for the outputs of tree cells and clock gates."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell)
    return drivers


def clock_source(net, drivers, instances, inputs, aliases):
    """('port', name) or ('gate', instance) behind a clock net."""
    seen = set()
    while True:
        if net in seen:
            raise FigureError(f"clock net {net} leads round a loop")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net in drivers:
            name, cell = drivers[net]
            if GATE_CELL.match(cell):
                return "gate", name
            if TREE_CELL.match(cell):
                net = instances[name][1].get(TREE_PINS[1], "")
                continue
        if net in inputs:
            return "port", net
        raise FigureError(f"clock net {net} reaches neither a clock port nor a clock gate")


def register_counts(instances, inputs, aliases):
    """Registers by clock port: total and behind a gate, and each register's gate or port."""
    drivers = drivers_of(instances)
    gate_port = {}
    counts = {}
    sources = {}
    for name, (cell, pins) in sorted(instances.items()):
        if not REGISTER_CELL.match(cell):
            continue
        net = pins.get(REGISTER_CLOCK_PIN, "")
        if not net:
            raise FigureError(f"register {name} has no clock net")
        kind, source = clock_source(net, drivers, instances, inputs, aliases)
        if kind == "gate":
            if source not in gate_port:
                gate_clock = instances[source][1].get(GATE_PINS[1], "")
                gate_kind, port = clock_source(gate_clock, drivers, instances, inputs, aliases)
                if gate_kind != "port":
                    raise FigureError(f"clock gate {source} sits behind another gate, {port}")
                gate_port[source] = port
            port = gate_port[source]
        else:
            port = source
        total, gated = counts.get(port, (0, 0))
        counts[port] = (total + 1, gated + (kind == "gate"))
        sources[name] = (kind, source, port)
    if not counts:
        raise FigureError("the netlist has no registers")
    return counts, sources


def read_activity(path):
    """Pin name to (toggles per second, share of time high)."""
    if not path.is_file():
        raise FigureError(f"{path}: activity missing")
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # the Tcl that applies the values follows them
        if not line.startswith('set "::so::activity('):
            continue
        found = line_form.match(line)
        if not found:
            raise FigureError(f"{path} line {number}: cannot read '{line[:80]}'")
        try:
            activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            raise FigureError(f"{path} line {number}: not a number in '{line[:80]}'") from None
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise FigureError(f"no activity for {instance}/{pin}")
    return activity[key]


def macro_shares(instances, activity, clock_port, macro_cells):
    """Rows: macro pin, enable pin, enable high share, pulse share."""
    if clock_port not in activity:
        raise FigureError(f"no activity for the clock port {clock_port}")
    port_rate = activity[clock_port][0]
    if port_rate <= 0:
        raise FigureError(f"clock port {clock_port} does not toggle")
    rows = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell not in macro_cells:
            continue
        for clock_pin, enable_pin in MACRO_CLOCK_ENABLES.items():
            if clock_pin not in pins:
                continue
            if enable_pin not in pins:
                raise FigureError(f"macro {name} has {clock_pin} but no {enable_pin}")
            rate = pin_activity(activity, name, clock_pin)[0]
            enable_high = pin_activity(activity, name, enable_pin)[1]
            rows.append((f"{name}/{clock_pin}", enable_pin, enable_high, rate / port_rate))
    if not rows:
        raise FigureError(f"no instance of {', '.join(sorted(macro_cells))} in the netlist")
    return rows


def register_pulse_share(sources, activity, clock_port):
    """Clock pulses at the registers of one port over a free clock at each of them."""
    port_rate = activity[clock_port][0]
    pulses = 0.0
    count = 0
    for name, (kind, source, port) in sources.items():
        if port != clock_port:
            continue
        pulses += pin_activity(activity, name, REGISTER_CLOCK_PIN)[0]
        count += 1
    return pulses / (count * port_rate) if count else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", type=Path, help="a sign-off run's folder (its --out)")
    source.add_argument("--netlist", type=Path, help="a flat Verilog netlist, for the register count alone")
    parser.add_argument("--clock", default="core_clk", help="clock port of the macros (default core_clk)")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json, for the macro names")
    args = parser.parse_args()
    try:
        lines = []
        netlist = args.netlist if args.netlist else args.run / "layout" / "final.v"
        instances, inputs, aliases = read_netlist(netlist)
        counts, sources = register_counts(instances, inputs, aliases)
        if args.run:
            report = args.run / "report.json"
            if not report.is_file():
                raise FigureError(f"{report}: report missing")
            figures = json.loads(report.read_text()).get("figures", {})
            if "power_mw" not in figures:
                raise FigureError(f"{report}: no power_mw, the run has no power check")
            groups = ["macro", "clock", "sequential", "combinational"]
            kinds = ["internal", "switching", "leakage"]
            lines.append("power: %.2f mW; %s; %s" % (
                figures["power_mw"],
                ", ".join(f"{g} {figures.get(g + '_power_mw', float('nan')):.2f}" for g in groups),
                ", ".join(f"{k} {figures.get(k + '_power_mw', float('nan')):.2f}" for k in kinds)))
            if not args.design.is_file():
                raise FigureError(f"{args.design}: design missing")
            macro_cells = set(json.loads(args.design.read_text()).get("macros") or [])
            activity = read_activity(args.run / "activity" / "activity.tcl")
            rows = macro_shares(instances, activity, args.clock, macro_cells)
            for pin, enable, high, share in rows:
                lines.append(f"macro clock {pin}: active {100 * share:.2f}% of {args.clock} cycles, "
                             f"{enable} high {100 * high:.2f}%")
            mean = sum(row[3] for row in rows) / len(rows)
            lines.append(f"macro clocks: {len(rows)} pins, mean active share {100 * mean:.2f}%")
        total = sum(c[0] for c in counts.values())
        gated = sum(c[1] for c in counts.values())
        by_port = ", ".join(f"{port} {c[1]} of {c[0]}" for port, c in sorted(counts.items()))
        lines.append(f"registers: {total}, {gated} behind a clock gate ({100 * gated / total:.2f}%); {by_port}")
        if args.run:
            for port in sorted(counts):
                share = register_pulse_share(sources, activity, port)
                lines.append(f"register clock pulses on {port}: {100 * share:.2f}% of a free clock")
    except FigureError as error:
        print(f"power_figures: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
