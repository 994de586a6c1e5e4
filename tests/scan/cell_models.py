#!/usr/bin/env python3
"""Zero-delay simulation models of the ASAP7 standard cells that a netlist uses.

Yosys read_liberty turns each cell's function and ff group into a module; it
leaves out the integrated clock gates (latch_posedge_precontrol), which get a
latch model here, and the physical-only cells with no pins (taps, fillers,
decaps), which get empty modules. Masters that stay without a model are an
error, except the names given with --macro, which the caller models.

usage: cell_models.py OUT.v SCRATCH_DIR NETLIST.v [NETLIST.v ...] [--macro NAME ...]
"""
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

# Cell name suffix to Liberty threshold-voltage tag
VT_BY_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def netlist_masters(path):
    """Master name to (instance count, True if some instance has pins)."""
    masters = {}
    inst = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)")
    with open(path) as fh:
        for line in fh:
            m = inst.match(line)
            if not m or m.group(1) in KEYWORDS:
                continue
            count, pins = masters.get(m.group(1), (0, False))
            masters[m.group(1)] = (count + 1, pins or m.group(3) != ")")
    return masters


def icg_model(name):
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
            "  reg enable_latched;\n"
            "  // latch_posedge_precontrol: enable transparent while CLK is low\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enable_latched = ENA | SE;\n"
            "  assign GCLK = CLK & enable_latched;\n"
            "endmodule\n")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("scratch")
    ap.add_argument("netlists", nargs="+")
    ap.add_argument("--macro", action="append", default=[])
    args = ap.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    masters = {}
    defined = set()
    for path in args.netlists:
        if not os.path.isfile(path):
            sys.exit(f"cell_models: netlist {path} not found")
        for name, (count, pins) in netlist_masters(path).items():
            old = masters.get(name, (0, False))
            masters[name] = (old[0] + count, old[1] or pins)
        with open(path) as fh:
            defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", fh.read(), re.M))
    for name in defined:
        masters.pop(name, None)

    suffixes = {m.group(1) for name in masters for m in [re.search(r"_ASAP7_75t_([A-Z]+)$", name)] if m}
    vts = sorted(VT_BY_SUFFIX[s] for s in suffixes if s in VT_BY_SUFFIX)
    if not vts:
        sys.exit("cell_models: no ASAP7 cells in the netlists")

    # Slow-corner Liberty files, unpacked to the scratch folder
    os.makedirs(args.scratch, exist_ok=True)
    libs = []
    for vt in vts:
        found = sorted(glob.glob(os.path.join(platform, "lib/NLDM", f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*")))
        if not found:
            sys.exit(f"cell_models: no {vt} SS Liberty files under {platform}/lib/NLDM")
        for src in found:
            dst = os.path.join(args.scratch, os.path.basename(src).removesuffix(".gz"))
            if not os.path.isfile(dst) or os.path.getmtime(dst) < os.path.getmtime(src):
                if src.endswith(".gz"):
                    with gzip.open(src, "rb") as fi, open(dst, "wb") as fo:
                        shutil.copyfileobj(fi, fo)
                else:
                    shutil.copyfile(src, dst)
            libs.append(dst)

    lib_out = os.path.join(args.scratch, "liberty_cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {lib_out}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"cell_models: yosys read_liberty failed\n{run.stderr[-2000:]}")
    text = open(lib_out).read()
    modelled = set(re.findall(r"^module\s+([A-Za-z0-9_]+)\s*\(", text, re.M))

    # Clock gates of every library read, so a resized gate still finds a model
    lib_cells = set()
    for lib in libs:
        with open(lib) as fh:
            lib_cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", fh.read(), re.M))
    extra = [icg_model(c) for c in sorted(lib_cells) if c.startswith("ICG") and c not in modelled]
    modelled.update(c for c in lib_cells if c.startswith("ICG"))

    missing = []
    for name, (count, pins) in sorted(masters.items()):
        if name in modelled or name in args.macro:
            continue
        if not pins:
            extra.append(f"module {name} ();\nendmodule\n")
            modelled.add(name)
        else:
            missing.append(f"{name} ({count} instances)")
    if missing:
        sys.exit("cell_models: no model for " + ", ".join(missing))

    with open(args.out, "w") as fh:
        fh.write("// Generated from the ASAP7 SS Liberty files by tests/scan/cell_models.py\n")
        fh.write(text)
        fh.write("".join(extra))
    used = sum(1 for n in masters if n not in args.macro)
    print(f"cell models: {len(modelled)} modules from {len(libs)} Liberty files ({', '.join(vts)}), "
          f"{used} masters used, {len(extra)} written by rule")


if __name__ == "__main__":
    main()
