#!/usr/bin/env python3
"""Holds the measured figures of a flow stage to the block's own targets.

Reads the tab-separated figures that scripts/measure.tcl writes and prints one
PASS or FAIL line per target. A figure that is missing or does not parse is a
FAIL. Exit status 1 on any FAIL.
"""
import argparse
import re
import sys

# Targets from the block specification, section Targets, and the plan's
# engineering targets for the clock tree.
START_UTIL_PCT = 54.0
START_UTIL_TOL_PCT = 1.0
SLVT_MAX_PCT = 35.0
CLONE_MAX_LOADS = 24
STAGE_SPREAD_MAX_PS = 100.0
LOOP_STAGES = 8
SKEW_MAX_PS = 40.0
INSERTION_MAX_PS = 300.0
# Register target, not the statement of work's: scan flip-flops on the netlist, at most. Release 1.1's
# 15,000 for the three-lane product; the four-lane derivative gives its own by --flops-max.
SCAN_FLOPS_MAX = 15000

# Floorplan and scan targets from the plan's floorplan and test sections, and the signal layers
# from the block specification's targets
PIN_SIDES = [
    ("ws_", "west"), ("ring_in_", "west"),
    ("rs_", "east"), ("ring_out_", "east"),
    ("ctl_", "north"), ("scan_", "north"),
    ("core_clk", "north"), ("cfg_clk", "north"), ("rst_n", "north"),
]
COLUMN_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64")
RSM_MASTER = "fakeram_256x64"
COLUMN_WEST_GAP_MIN_UM = 15.0
PIN_CHANNEL_MIN_UM = 8.0
SCAN_CHAINS = 16
# flush: within one placement row of the core's south edge
SOUTH_FLUSH_TOL_UM = 0.27
# row cut around each macro
MACRO_KEEPOUT_MIN_UM = 1.08
# M8 and M9 carry power only
SIGNAL_LAYERS = (1, 7)

# which targets each stage is held to
STAGE_TARGETS = {
    "floorplan": ["util", "depth", "pins", "macros", "keepouts", "layers"],
    "scan": ["chains", "pins", "keepouts"],
    "place": ["flops", "slvt", "clones", "balance", "depth", "pins", "macros", "keepouts", "chains", "layers"],
    "cts": ["flops", "slvt", "clones", "balance", "depth", "clock", "pins", "macros", "keepouts", "chains", "layers"],
    "final": ["flops", "slvt", "clones", "balance", "depth", "clock", "pins", "macros", "keepouts", "chains", "layers"],
}


def read_figures(path):
    figures = {}
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
            elif len(fields) == 3:
                rows.setdefault(fields[0], []).append((fields[1], fields[2]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    return figures, rows


def number(figures, key):
    if key not in figures:
        raise KeyError(f"figure {key} missing")
    return float(figures[key])


def check_util(figures, rows):
    util = number(figures, "start_util_pct")
    ok = abs(util - START_UTIL_PCT) <= START_UTIL_TOL_PCT
    return ok, f"starting utilization {util:.2f}% against {START_UTIL_PCT}% +- {START_UTIL_TOL_PCT}"


def check_slvt(figures, rows):
    slvt = number(figures, "slvt_cells")
    total = number(figures, "std_cells")
    if total <= 0:
        raise ValueError("std_cells is zero")
    share = 100.0 * slvt / total
    return share <= SLVT_MAX_PCT, f"SLVT share {share:.2f}% ({int(slvt)} of {int(total)} cells), limit {SLVT_MAX_PCT}%"


def check_flops(figures, rows):
    flops = number(figures, "scan_flops")
    return flops <= SCAN_FLOPS_MAX, f"scan flip-flops {int(flops)}, target at most {SCAN_FLOPS_MAX}"


def check_clones(figures, rows):
    clones = rows.get("clone_loads", [])
    if not clones:
        raise KeyError("no clone_loads rows")
    worst_name, worst = max(clones, key=lambda row: int(row[1]))
    over = [name for name, loads in clones if int(loads) > CLONE_MAX_LOADS]
    text = f"clone loads: {len(clones)} copies, worst {worst} ({worst_name}), {len(over)} over {CLONE_MAX_LOADS}"
    return not over, text


def check_balance(figures, rows):
    stages = rows.get("stage_slack_ps", [])
    seen = {int(stage): float(slack) for stage, slack in stages}
    if sorted(seen) != list(range(LOOP_STAGES)):
        raise KeyError(f"stage slacks for stages {sorted(seen)}, need 0 to {LOOP_STAGES - 1}")
    spread = max(seen.values()) - min(seen.values())
    listing = " ".join(f"{stage}:{seen[stage]:.0f}" for stage in sorted(seen))
    return spread <= STAGE_SPREAD_MAX_PS, f"loop stage worst slacks ps {listing}, spread {spread:.0f} against {STAGE_SPREAD_MAX_PS:.0f}"


def check_depth(figures, rows):
    depth = int(number(figures, "loop_depth"))
    return depth == LOOP_STAGES, f"lane loop depth {depth} registers, target exactly {LOOP_STAGES}"


def check_clock(figures, rows):
    skew = number(figures, "core_clk_skew_ps")
    insertion = number(figures, "core_clk_insertion_ps")
    ok = skew <= SKEW_MAX_PS and insertion <= INSERTION_MAX_PS
    return ok, f"core_clk at TT: skew {skew:.1f} ps (limit {SKEW_MAX_PS}), insertion {insertion:.1f} ps (limit {INSERTION_MAX_PS})"


def check_pins(figures, rows):
    pins = rows.get("pin_side", [])
    if not pins:
        raise KeyError("no pin_side rows")
    wrong = []
    for name, side in pins:
        want = next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
        if want is None:
            wrong.append(f"{name} has no planned edge")
        elif side != want:
            wrong.append(f"{name} on {side}, planned {want}")
    mismatch = int(number(figures, "ring_height_mismatch"))
    bits = int(number(figures, "ring_bits"))
    ok = not wrong and mismatch == 0 and bits > 0
    text = f"{len(pins)} pins, {len(wrong)} off their edge, {mismatch} of {bits} ring bits at unequal heights"
    if wrong:
        text += f" (first: {wrong[0]})"
    return ok, text


def check_macros(figures, rows):
    macros = rows.get("macro", [])
    if not macros:
        raise KeyError("no macro rows")
    faults = []
    rsm = []
    for name, text in macros:
        master, orient, face, west_gap, south_gap, x_min, x_max = text.split()
        if master in COLUMN_MASTERS:
            if face != "east":
                faults.append(f"{name} pins face {face}")
            if float(west_gap) < COLUMN_WEST_GAP_MIN_UM:
                faults.append(f"{name} {west_gap} um from the west edge")
        elif master == RSM_MASTER:
            rsm.append((float(x_min), float(x_max), face, float(south_gap), name))
        else:
            faults.append(f"{name} is an unplanned macro {master}")
    if len(rsm) != 2:
        faults.append(f"{len(rsm)} RSM macros, planned 2")
    else:
        west, east = sorted(rsm)
        if west[2] != "east" or east[2] != "west":
            faults.append("RSM pin edges do not face each other")
        channel = east[0] - west[1]
        if channel < PIN_CHANNEL_MIN_UM:
            faults.append(f"RSM pin channel {channel:.2f} um")
        for x_min, x_max, face, south_gap, name in rsm:
            if south_gap > SOUTH_FLUSH_TOL_UM:
                faults.append(f"{name} {south_gap} um off the south edge")
    text = f"{len(macros)} macros, {len(faults)} faults"
    if faults:
        text += f" (first: {faults[0]})"
    return not faults, text


def check_keepouts(figures, rows):
    macros = [name for name, _ in rows.get("macro", [])]
    if not macros:
        raise KeyError("no macro rows")
    readings = dict(rows.get("keepout", []))
    faults = []
    for name in macros:
        if name not in readings:
            raise KeyError(f"no keepout row for {name}")
        if readings[name] == "none":
            raise ValueError(f"no rows to read the keep-out of {name} from")
        keepout = float(readings[name])
        if not round(keepout, 3) >= MACRO_KEEPOUT_MIN_UM:
            faults.append(f"{name} has rows {keepout:.3f} um away")
    least = min(float(readings[name]) for name in macros)
    text = f"{len(macros)} macros, least keep-out {least:.3f} um, {len(faults)} under {MACRO_KEEPOUT_MIN_UM} um"
    if faults:
        text += f" (first: {faults[0]})"
    return not faults, text


def check_layers(figures, rows):
    if "routing_layers" not in figures:
        raise KeyError("figure routing_layers missing")
    setting = figures["routing_layers"]
    match = re.fullmatch(r"M(\d+)-M(\d+)", setting)
    if not match:
        raise ValueError(f"routing layers {setting!r} are not a range such as M2-M7")
    bottom, top = int(match.group(1)), int(match.group(2))
    low, high = SIGNAL_LAYERS
    ok = low <= bottom <= top <= high
    return ok, f"signal and clock routing layers {setting}, allowed M{low} to M{high}"


def check_chains(figures, rows):
    chains = rows.get("scan_chain", [])
    if not chains:
        raise KeyError("no scan_chain rows")
    faults = []
    clocks_seen = set()
    for index, text in chains:
        fields = text.split()
        length = int(fields[0])
        clocks = fields[1].split(",") if len(fields) > 1 else []
        ending = fields[2] if len(fields) > 2 else ""
        if length == 0:
            faults.append(f"chain {index} is empty")
        if len(clocks) != 1 or not clocks[0]:
            faults.append(f"chain {index} mixes clocks {clocks}")
        else:
            clocks_seen.add(clocks[0])
        if ending != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {ending or 'nothing'}")
    if len(chains) != SCAN_CHAINS:
        faults.append(f"{len(chains)} chains, planned {SCAN_CHAINS}")
    if "cfg_clk" not in clocks_seen:
        faults.append("no chain of cfg_clk")
    lengths = [int(text.split()[0]) for _, text in chains]
    text = f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, clocks {sorted(clocks_seen)}, {len(faults)} faults"
    if faults:
        text += f" (first: {faults[0]})"
    return not faults, text


CHECKS = {
    "util": check_util,
    "flops": check_flops,
    "slvt": check_slvt,
    "clones": check_clones,
    "balance": check_balance,
    "depth": check_depth,
    "clock": check_clock,
    "pins": check_pins,
    "macros": check_macros,
    "keepouts": check_keepouts,
    "chains": check_chains,
    "layers": check_layers,
}


def main():
    global SCAN_FLOPS_MAX
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(STAGE_TARGETS))
    parser.add_argument("--flops-max", type=int, default=SCAN_FLOPS_MAX)
    parser.add_argument("figures")
    args = parser.parse_args()
    SCAN_FLOPS_MAX = args.flops_max
    try:
        figures, rows = read_figures(args.figures)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1
    failed = 0
    for name in STAGE_TARGETS[args.stage]:
        try:
            ok, text = CHECKS[name](figures, rows)
        except (KeyError, ValueError) as error:
            ok, text = False, f"cannot judge: {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += 0 if ok else 1
    print(f"{args.stage}: {len(STAGE_TARGETS[args.stage]) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
