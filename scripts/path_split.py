#!/usr/bin/env python3
"""Splits setup paths of report_checks -format json into logic, wire, skew and derate, by unit."""

import argparse
import json
import sys

# Derates of the SDC on cells and nets
LATE = 1.05
EARLY = 0.95


def fail(message):
    print(f"path_split: FAIL {message}")
    sys.exit(1)


def read_checks(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("{")
    if start < 0:
        fail(f"{path}: no JSON")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: unparsed ({error})")
    return checks


def unit(name):
    parts = name.split(".")
    if parts[0].startswith("gen_lane"):
        return "lane"
    return parts[0] if len(parts) > 1 else "(port)"


def split(check):
    for key in ("source_path", "target_clock_path", "data_arrival_time", "slack", "crpr"):
        if key not in check:
            raise KeyError(key)
    # a port path has no launch clock path: its launch is the port's arrival
    launch_tree = check.get("source_clock_path", [])
    capture_tree = check["target_clock_path"]
    data = check["source_path"]
    if not data:
        raise KeyError("source_path steps")
    launch = launch_tree[-1]["arrival"] if launch_tree else data[0]["arrival"]
    capture = capture_tree[-1]["arrival"] if capture_tree else 0.0
    # common part of the two clock paths, by pin
    launch_at = {step["pin"]: step["arrival"] for step in launch_tree}
    common_launch = 0.0
    common_capture = capture_tree[0]["arrival"] if capture_tree else 0.0
    for step in capture_tree:
        if step["pin"] in launch_at:
            common_launch = launch_at[step["pin"]]
            common_capture = step["arrival"]
    branch_launch = launch - common_launch
    branch_capture = capture - common_capture
    # capture arrival counts from its own edge: take it back to time zero
    period = capture_tree[0]["arrival"] if capture_tree else 0.0
    derate = branch_launch * (1 - 1 / LATE) + branch_capture * (1 / EARLY - 1)
    cells = 0.0
    wires = 0.0
    previous = launch
    for step in data:
        delay = step["arrival"] - previous
        previous = step["arrival"]
        if step.get("net") is None or step is data[0]:
            cells += delay
        elif step["pin"].endswith(("/Y", "/QN", "/Q", "/CON", "/SN", "/GCLK")) or "/dout" in step["pin"]:
            cells += delay
        else:
            wires += delay
    start = check.get("startpoint", data[0]["pin"])
    end = check.get("endpoint", data[-1]["pin"])
    return {
        "slack": 1e12 * check["slack"],
        "start": start,
        "end": end,
        "launch": 1e12 * launch,
        "capture": 1e12 * (capture - period),
        "skew": 1e12 * (launch - (capture - period)),
        "crpr": 1e12 * check["crpr"],
        "derate": 1e12 * derate,
        "cells": 1e12 * cells,
        "wires": 1e12 * wires,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="report_checks -format json output")
    parser.add_argument("--paths", type=int, default=20, help="paths to list")
    args = parser.parse_args()
    checks = [check for check in read_checks(args.json) if check.get("source_clock") == "core_clk"
              and check.get("target_clock") == "core_clk"]
    if not checks:
        fail(f"{args.json}: no core_clk path")
    rows = []
    for check in checks:
        try:
            rows.append(split(check))
        except KeyError as error:
            fail(f"{args.json}: a path without {error}")
    rows.sort(key=lambda row: row["slack"])
    print("slack\tlaunch\tcapture\tskew\tcrpr\tderate\tcells\twires\tstart\tend")
    for row in rows[:args.paths]:
        print("{slack:.1f}\t{launch:.1f}\t{capture:.1f}\t{skew:.1f}\t{crpr:.1f}\t{derate:.1f}\t{cells:.1f}\t"
              "{wires:.1f}\t{start}\t{end}".format(**row))
    print()
    print("unit\tendpoints\tworst\tmean skew\tmean cells\tmean wires")
    by_unit = {}
    for row in rows:
        by_unit.setdefault(unit(row["end"]), []).append(row)
    for name, group in sorted(by_unit.items(), key=lambda item: min(row["slack"] for row in item[1])):
        count = len(group)
        print(f"{name}\t{count}\t{min(row['slack'] for row in group):.1f}\t"
              f"{sum(row['skew'] - row['crpr'] for row in group) / count:.1f}\t"
              f"{sum(row['cells'] for row in group) / count:.1f}\t{sum(row['wires'] for row in group) / count:.1f}")


if __name__ == "__main__":
    main()
