#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from scan_in[i] to scan_out[i].

Each step follows the net through buffers and inverters to the one SI pin it
reaches, then continues from that scan flop's QN. A chain ends where the net
reaches its own scan_out port. The script writes one line a chain:
'chain I LENGTH INVERTED' (INVERTED 1 when the output is the input inverted),
or 'chain I 0 BROKEN reason'. With --report, the lengths are compared with
the flow's scan chain report (lengths and end flops). Exit status 1 on any broken chain, fork, flop
left out of the chains, or disagreement with the report.

With --cut CHAIN POSITION DAMAGED.v it also writes a copy of the netlist whose
flop at POSITION (from 0) on chain CHAIN has its SI tied low: the broken
chain that the test must catch.

usage: chains.py NETLIST.v OUT.txt [--chains 16] [--report scan_chains.txt]
                 [--cut CHAIN POSITION DAMAGED.v]
"""
import argparse
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*((?:\\\S+|[^()\s]+)(?:\s*\[\s*\d+\s*\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
# Single-input cells the chain may pass through: (input pin, output pin, inverts)
PASS_THROUGH = [(re.compile(r"^(BUF|HB)"), "A", "Y", False), (re.compile(r"^(INV|CKINV)"), "A", "Y", True)]


def norm(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return re.sub(r"\s+", "", net)


def statements(path):
    """Yields top-level statements of the netlist, without the module header."""
    with open(path) as fh:
        text = fh.read()
    body = text[text.index(");", text.index("module")) + 2:]
    buf = []
    for line in body.splitlines():
        buf.append(line)
        stripped = line.rstrip()
        if stripped.endswith(";") or stripped == "endmodule":
            yield "\n".join(buf)
            buf = []


def parse(path):
    insts = {}
    loads = {}
    for stmt in statements(path):
        first = stmt.split(None, 1)[0] if stmt.strip() else ""
        if first in KEYWORDS or first in ("endmodule", ""):
            continue
        if first == "assign":
            m = ASSIGN.match(stmt.rstrip().rstrip(";"))
            if m:
                lhs, rhs = norm(m.group(1)), norm(m.group(2))
                loads.setdefault(rhs, []).append(("assign", lhs))
            continue
        m = INSTANCE.match(stmt.rstrip().rstrip(";"))
        if not m:
            continue
        master, name = m.group(1), norm(m.group(2))
        pins = {p: norm(n) for p, n in PIN.findall(m.group(3)) if n}
        insts[name] = (master, pins)
        if master.startswith("SDF") and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("si", name))
        for pattern, pin_in, pin_out, inverts in PASS_THROUGH:
            if pattern.match(master) and pin_in in pins and pin_out in pins:
                loads.setdefault(pins[pin_in], []).append(("cell", (pins[pin_out], inverts)))
    return insts, loads


def reach(net, loads):
    """SI pins and nets reachable from net through pass-through cells: lists of (name, inversions)."""
    sis, nets = [], []
    todo = [(net, 0)]
    seen = set()
    while todo:
        cur, inv = todo.pop()
        if cur in seen:
            continue
        seen.add(cur)
        nets.append((cur, inv))
        for kind, target in loads.get(cur, []):
            if kind == "si":
                sis.append((target, inv))
            elif kind == "assign":
                todo.append((target, inv))
            else:
                todo.append((target[0], inv + int(target[1])))
    return sis, nets


def trace(index, insts, loads, chains):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        sis, nets = reach(net, loads)
        ports = [(n, inv) for n, inv in nets if re.fullmatch(r"scan_out\[\d+\]", n)]
        if len(sis) > 1:
            return flops, inversions, f"fork after {len(flops)} flops at net {net}: " + ", ".join(s for s, _ in sis[:4])
        if not sis:
            own = [(n, inv) for n, inv in ports if n == f"scan_out[{index}]"]
            if own:
                return flops, inversions + own[0][1], None
            if ports:
                return flops, inversions, f"ends on {ports[0][0]} after {len(flops)} flops"
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, inversions, f"open after {len(flops)} flops: {where} reaches no SI and no scan_out"
        flop, inv = sis[0]
        if flop in on_chain:
            return flops, inversions, f"loop at {flop}"
        on_chain.add(flop)
        flops.append(flop)
        qn = insts[flop][1].get("QN")
        if qn is None:
            return flops, inversions, f"{flop} has no QN net"
        inversions += inv + 1
        net = qn


def read_report(path):
    lengths = {}
    with open(path) as fh:
        for line in fh:
            m = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
            if m:
                ends = line.split("flops", 1)[1].replace("\\", "").split(" .. ")
                lengths[int(m.group(1))] = (int(m.group(3)), m.group(2), [e.strip() for e in ends])
    return lengths


def cut(netlist, paths, chain, position, damaged):
    """Writes a copy of the netlist with one SI pin tied low."""
    flops = paths.get(chain, [])
    if position >= len(flops):
        sys.exit(f"cut: chain {chain} has {len(flops)} flops, no position {position}")
    target = flops[position]
    head = re.compile(r"^\s*SDF\w+\s+" + re.escape("\\" + target if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", target) else target) + r"\s*\(")
    done = False
    inside = False
    with open(netlist) as fi, open(damaged, "w") as fo:
        for line in fi:
            if not done and head.match(line):
                inside = True
            if inside:
                new, count = re.subn(r"\.SI\((?:\\\S+ |[^()]+)\)", ".SI(1'b0)", line)
                if count:
                    line = new
                    done = True
                if line.rstrip().endswith(";"):
                    inside = False
            fo.write(line)
    if not done:
        sys.exit(f"cut: SI pin of {target} not found")
    print(f"cut: chain {chain} flop {position} ({target}) SI tied low in {damaged}")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("out")
    ap.add_argument("--chains", type=int, default=16)
    ap.add_argument("--report")
    ap.add_argument("--cut", nargs=3, metavar=("CHAIN", "POSITION", "DAMAGED"))
    args = ap.parse_args()

    insts, loads = parse(args.netlist)
    paths = {}
    scan_flops = {n for n, (m, _) in insts.items() if m.startswith("SDF")}
    report = read_report(args.report) if args.report else {}
    errors = 0
    chained = set()
    lines = []
    for i in range(args.chains):
        flops, inversions, problem = trace(i, insts, loads, args.chains)
        chained.update(flops)
        paths[i] = flops
        if problem:
            errors += 1
            lines.append(f"chain {i} 0 BROKEN {problem}")
            print(f"chain {i:2d}: BROKEN, {problem}")
            continue
        lines.append(f"chain {i} {len(flops)} {inversions % 2}")
        note = ""
        if report:
            want = report.get(i)
            if want is None or want[0] != len(flops):
                errors += 1
                note = f", flow report gives {want[0] if want else 'no chain'}: MISMATCH"
            elif want[2] != [flops[0], flops[-1]]:
                errors += 1
                note = f", flow report ends {' .. '.join(want[2])}: MISMATCH"
            else:
                note = f", flow report agrees ({want[1]})"
        print(f"chain {i:2d}: {len(flops)} flops, {inversions} inversions, "
              f"output {'inverted' if inversions % 2 else 'true'}{note}")
    left_out = sorted(scan_flops - chained)
    if left_out:
        errors += 1
        print(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    with open(args.out, "w") as fh:
        fh.write("\n".join(lines) + "\n")
    print(f"traced {len(chained)} of {len(scan_flops)} scan flops in {args.chains} chains, {errors} errors")
    if args.cut:
        cut(args.netlist, paths, int(args.cut[0]), int(args.cut[1]), args.cut[2])
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
