#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model.

Usage: python3 model/gen_cases.py [--lanes N] [--out DIR] [case ...]
"""

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import phe_model as pm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TACG = pm.flow_order_string("TACG")
KEY_TCAG = [1, 0, 1, 0, 0, 1, 0, 1]


# Synthetic wells

class Rng:
    """Fixed-seed source that uses only random() and gauss(), which are
    stable across Python versions."""

    def __init__(self, seed):
        self.r = random.Random(seed)

    def uniform(self, lo, hi):
        return lo + (hi - lo) * self.r.random()

    def integer(self, lo, hi):
        return lo + int(self.r.random() * (hi - lo + 1))

    def gauss(self, sigma):
        return self.r.gauss(0.0, sigma)


def nucs_of(order):
    return [pm.NUCLEOTIDES.index(n) for n in order]


def flowgram(bases, nucs):
    calls = []
    i = 0
    for n in nucs:
        c = 0
        while i < len(bases) and bases[i] == n:
            c += 1
            i += 1
        calls.append(c)
    return calls


def template(rng, key_calls, nucs):
    """Random bases whose flowgram starts with the key calls."""
    key_bases = [nucs[f] for f, c in enumerate(key_calls) if c]
    if flowgram(key_bases, nucs)[:len(key_calls)] != list(key_calls):
        raise ValueError("key is not a flowgram of this flow order")
    for _ in range(1000):
        bases = key_bases + [rng.integer(0, 3) for _ in range(120)]
        if flowgram(bases, nucs)[:len(key_calls)] == list(key_calls):
            return bases
    raise ValueError("no template found for the key")


def forward_signal(bases, nucs, cf, ie):
    """Phasing of a strand population in template space, in 1-mer units.
    Strands whose next homopolymer is the flow's nucleotide extend by 1 - IE;
    strands whose next is the previous flow's nucleotide extend by CF."""
    runs = []
    for b in bases:
        if runs and runs[-1][0] == b:
            runs[-1][1] += 1
        else:
            runs.append([b, 1])
    pop = [0.0] * (len(runs) + 1)
    pop[0] = 1.0
    signal = []
    for f, n in enumerate(nucs):
        prev = nucs[f - 1] if f else None
        new = pop[:]
        total = 0.0
        for j, run in enumerate(runs):
            if pop[j] == 0.0:
                continue
            if run[0] == n:
                moved = pop[j] * (1.0 - ie)
            elif run[0] == prev:
                moved = pop[j] * cf
            else:
                continue
            total += moved * run[1]
            new[j] -= moved
            new[j + 1] += moved
        pop = new
        signal.append(total)
    return signal


def synth_well(rng, key_calls, order, cf, ie, gain, offset, noise):
    """raw = offset + gain * signal + noise, rates in units of 2^-14."""
    nucs = nucs_of(order)
    bases = template(rng, key_calls, nucs)
    signal = forward_signal(bases, nucs, cf / 16384.0, ie / 16384.0)
    raw = []
    for s in signal:
        x = int(round(offset + gain * s + rng.gauss(noise * gain)))
        raw.append(pm.sat(x, -32768, 32767))
    return raw, (cf, ie)


def random_well(rng, key_calls, order, cf_range=(30, 400), ie_range=(30, 400)):
    cf = rng.integer(*cf_range)
    ie = rng.integer(*ie_range)
    gain = math.exp(rng.uniform(math.log(300), math.log(3000)))
    offset = rng.uniform(-2000, 2000)
    noise = rng.uniform(0.03, 0.06)
    return synth_well(rng, key_calls, order, cf, ie, gain, offset, noise)


def random_wells(rng, count, key_calls, order, **ranges):
    return [random_well(rng, key_calls, order, **ranges) for _ in range(count)]


# Stimulus

def config_writes(beat, key=KEY_TCAG, cf=(0, 600), ie=(0, 600), cf_est=0,
                  ie_est=100, order=TACG, commit=True):
    writes = [
        (beat, pm.KEY, pm.key_word(key)),
        (beat, pm.CF_BOUNDS, cf[0] | cf[1] << 16),
        (beat, pm.IE_BOUNDS, ie[0] | ie[1] << 16),
        (beat, pm.RATE_EST, cf_est | ie_est << 16),
    ]
    for i, word in enumerate(pm.flow_order_to_regs(order)):
        writes.append((beat, pm.FLOW_ORDER0 + 4 * i, word))
    if commit:
        writes.append((beat, pm.CTRL, 1))
    return writes


def run_beats(raws, close=True):
    """Beats of one run; ws_tuser on the last beat when close is set."""
    beats = []
    for i, raw in enumerate(raws):
        beats += pm.well_beats(raw, close and i == len(raws) - 1)
    return beats


def set_tlast(beats, index, tlast):
    """Drives ws_tlast of one beat, leaving data and ws_tuser as they are."""
    beats[index] = beats[index] & ~(1 << 128) | tlast << 128


class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.writes = []
        self.reads = []
        self.truth = []


# Cases

def case_workload(groups=5, name="workload"):
    case = Case(name)
    rng = Rng(101)
    wells = random_wells(rng, 8 * groups, KEY_TCAG, TACG)
    case.writes = config_writes(0)
    case.beats = run_beats([w[0] for w in wells], close=False)
    case.truth = [w[1] for w in wells]
    return case


def case_reconfig():
    case = Case("reconfig")
    rng = Rng(202)
    new_order = pm.flow_order_string("TACGTACGTCTGAGCA" + "TACG" * 12)
    old = random_wells(rng, 16, KEY_TCAG, TACG)
    new = random_wells(rng, 16, KEY_TCAG, new_order)
    case.writes = config_writes(0)
    case.writes += [
        (64, pm.CF_BOUNDS, 100 | 300 << 16),
        (80, pm.CF_BOUNDS, 40 | 440 << 16),
        (96, pm.IE_BOUNDS, 20 | 520 << 16),
        (112, pm.RATE_EST, 50 | 60 << 16),
        (120, pm.FLOW_ORDER0, pm.flow_order_to_regs(new_order)[0]),
        (128, pm.CTRL, 1),
    ]
    case.beats = run_beats([w[0] for w in old + new], close=False)
    case.truth = [w[1] for w in old + new]
    return case


def case_partial():
    case = Case("partial")
    rng = Rng(303)
    first = random_wells(rng, 11, KEY_TCAG, TACG)
    second = random_wells(rng, 8, KEY_TCAG, TACG)
    case.writes = config_writes(0)
    case.beats = (run_beats([w[0] for w in first])
                  + run_beats([w[0] for w in second]))
    case.truth = [w[1] for w in first + second]
    return case


def keyed_well(key, zero, one, rest):
    """Key flows at fixed 0-mer and 1-mer levels, other flows from rest()."""
    raw = []
    for f in range(pm.FLOWS):
        if f < len(key):
            raw.append(one if key[f] else zero)
        else:
            raw.append(pm.sat(rest(f), -32768, 32767))
    return raw


def case_gain():
    case = Case("gain")
    rng = Rng(404)
    normal = random_wells(rng, 3, KEY_TCAG, TACG)
    wells = [
        normal[0][0],
        [517] * pm.FLOWS,
        keyed_well(KEY_TCAG, 300, 300, lambda f: 300 + rng.integer(0, 40)),
        keyed_well(KEY_TCAG, 415, 412, lambda f: 413 + rng.integer(-2, 2)),
        keyed_well(KEY_TCAG, 1000, 200, lambda f: rng.integer(100, 1100)),
        keyed_well(KEY_TCAG, -7, -6, lambda f: rng.integer(-9, -3)),
        normal[1][0],
        keyed_well(KEY_TCAG, -32768, 32767,
                   lambda f: rng.integer(-32768, 32767)),
    ]
    case.writes = [(0, pm.KEY, 0x001F0005)] + config_writes(0)
    case.beats = run_beats(wells, close=False)
    case.reads = [(pm.ERROR, 1), (pm.KEY, pm.key_word(KEY_TCAG)),
                  (pm.FRAME_ERRORS, 0)]
    return case


def committed_config(writes):
    """The set that a commit applies after these writes."""
    engine = pm.Engine()
    for _, addr, data in writes:
        engine.write(addr, data)
    return engine.committed


# Trial-call ties: the initial call rne(m * factor, 27) rounds a product of
# exactly (q + 1/2) * 2^27 to the even one of q and q + 1, and an error in any
# low bit of the product moves such a call. With ie_est = 0 the factor is
# 2^15 on every flow, and with a power-of-two gain every raw LSB is a whole
# number of m units, so each sample has a tie within one gain of it.
CALL_SHIFT = 27
TIE_SAMPLES = 6


def call_tie(m, f, ie_est):
    """q when the initial call's product is exactly (q + 1/2) * 2^27, else None."""
    product = m * ((1 << 15) + (f + 2) * ie_est)
    q = product >> CALL_SHIFT
    if product - (q << CALL_SHIFT) == 1 << (CALL_SHIFT - 1):
        return q
    return None


def power_of_two_gain(raw, cfg):
    """Moves the first 1-mer key sample until the gain is the power of two
    nearest the well's own gain."""
    _, _, gain, _ = pm.normalize_well(raw, cfg)
    target = 1 << round(math.log2(gain))
    one = cfg.key_calls.index(1)
    while gain != target:
        raw[one] += 1 if gain < target else -1
        _, _, gain, _ = pm.normalize_well(raw, cfg)
    return raw


def tie_raw(raw, f, cfg, parity):
    """Raw value nearest raw[f] whose initial call is a tie between q and
    q + 1, with q of the given parity and 0 to 14; None if no raw value within
    one gain of raw[f] gives one."""
    _, mean0, gain, _ = pm.normalize_well(raw, cfg)
    e = gain.bit_length()
    recip = ((1 << (15 + e)) - 1) // gain
    for step in range(gain + 1):
        for r in (raw[f] - step, raw[f] + step):
            if r < -32768 or r > 32767:
                continue
            d = pm.sat(r - mean0, -32768, 32767)
            m = pm.sat(pm.rne(d * recip, 3 + e), -32768, 32767)
            q = call_tie(m, f, cfg.ie_est)
            if q is not None and q <= 14 and q % 2 == parity:
                return r
    return None


def on_call_ties(raws, cfg, count=TIE_SAMPLES):
    """Sets a power-of-two gain in every well and moves count of its samples
    onto ties of the initial call, q even for even j and odd for odd j. Sample j goes to the first flow from
    K + (j * (64 - K) / count + well) on that has a raw value in reach."""
    span = pm.FLOWS - cfg.key_len
    for w, raw in enumerate(raws):
        power_of_two_gain(raw, cfg)
        used = set()
        for j in range(count):
            for i in range(span):
                f = cfg.key_len + (j * span // count + w + i) % span
                if f in used:
                    continue
                r = tie_raw(raw, f, cfg, j % 2)
                if r is not None:
                    raw[f] = r
                    used.add(f)
                    break
            else:
                raise ValueError("well %d: no flow for tie sample %d" % (w, j))
    return raws


def case_key(key, seed, name, ties=False):
    case = Case(name)
    rng = Rng(seed)
    wells = random_wells(rng, 8, key, TACG)
    case.writes = config_writes(0, key=key, ie_est=0 if ties else 100)
    raws = [w[0] for w in wells]
    if ties:
        on_call_ties(raws, committed_config(case.writes))
    case.beats = run_beats(raws, close=False)
    case.truth = [w[1] for w in wells]
    return case


def case_grid():
    case = Case("grid")
    rng = Rng(505)
    first = random_wells(rng, 7, KEY_TCAG, TACG, ie_range=(100, 400))
    second = random_wells(rng, 7, KEY_TCAG, TACG, cf_range=(300, 500))
    flat = [[-123] * pm.FLOWS, [2047] * pm.FLOWS]
    raws = [w[0] for w in first] + [flat[0]] + [w[0] for w in second] + [flat[1]]
    case.writes = config_writes(0, cf=(120, 120), ie=(0, 5))
    case.writes += [(64, pm.IE_BOUNDS, 500 | 100 << 16)]
    case.writes += config_writes(64, cf=(0, 150), ie=(200, 200))
    case.beats = run_beats(raws, close=False)
    case.reads = [(pm.ERROR, 2), (pm.IE_BOUNDS, 200 | 200 << 16),
                  (pm.FRAME_ERRORS, 0)]
    return case


def case_order2():
    case = Case("order2")
    rng = Rng(606)
    other = pm.flow_order_string("TACGTCTGAGCATCGA" * 4)
    wells = random_wells(rng, 8, KEY_TCAG, TACG)
    raws = [w[0] for w in wells]
    case.writes = config_writes(0) + config_writes(64, order=other)
    case.beats = run_beats(raws) + run_beats(raws)
    return case


# (well, beat, ws_tlast) of each framing error: missing on beat 7, extra on
# beats 0 to 6, a well with ws_tlast on every beat, one with none, and one
# with its ws_tlast a beat early
FRAME_FAULTS = ([(0, 7, 0), (1, 3, 1)]
                + [(2, beat, 1) for beat in range(7)]
                + [(3, 7, 0), (9, 6, 1), (9, 7, 0), (15, 0, 1)])


def case_frame():
    """The wells of backpressure with ws_tlast wrong on chosen beats; the
    results are those of the well-framed stream."""
    case = case_workload(2, "frame")
    for well, beat, tlast in FRAME_FAULTS:
        set_tlast(case.beats, 8 * well + beat, tlast)
    case.reads = [(pm.FRAME_ERRORS, len(FRAME_FAULTS))]
    return case


def case_reset():
    case = Case("reset")
    rng = Rng(707)
    wells = random_wells(rng, 8, KEY_TCAG, TACG)
    case.writes = config_writes(0)
    case.beats = run_beats([w[0] for w in wells], close=False)
    case.truth = [w[1] for w in wells]
    return case


# The first eight draws of seed 41 whose level-2 winner at four lanes lies on
# lane 3 (IE index 3) and whose recall changes calls, found by fitting the
# draws in order. In no other case does a recall at four lanes read RSM bits
# 63:48, because such a winner needs the true rates outside narrow bounds.
RECALL_DRAWS = [5666, 6230, 6364, 6606, 7230, 8805, 12413, 12779]


def case_recall():
    case = Case("recall")
    rng = Rng(41)
    wells = [random_well(rng, KEY_TCAG, TACG, cf_range=(330, 530), ie_range=(240, 440))
             for _ in range(RECALL_DRAWS[-1])]
    picked = [wells[n - 1] for n in RECALL_DRAWS]
    case.writes = config_writes(0, cf=(176, 234), ie=(279, 304))
    case.beats = run_beats([w[0] for w in picked], close=False)
    case.truth = [w[1] for w in picked]
    return case


def long_template(rng, key_calls, nucs, runs=4, shortest=7, longest=10):
    """A template whose flowgram starts with the key and holds a few long
    homopolymers after it."""
    bases = template(rng, key_calls, nucs)
    key_len = len([c for c in key_calls if c])
    for _ in range(runs):
        at = rng.integer(key_len + 4, 70)
        bases[at:at] = [bases[at]] * (rng.integer(shortest, longest) - 1)
    return bases


def case_long(name="long", case=None):
    """Homopolymers of 7 to 10 bases, so that trial calls of 8 and more occur;
    appended as a further run to case when one is given."""
    if case is None:
        case = Case(name)
        case.writes = config_writes(0, ie_est=150)
    rng = Rng(1313)
    nucs = nucs_of(TACG)
    wells = []
    for _ in range(8):
        cf = rng.integer(30, 200)
        ie = rng.integer(30, 200)
        gain = rng.uniform(1000, 2000)
        offset = rng.uniform(-1000, 1000)
        bases = long_template(rng, KEY_TCAG, nucs)
        signal = forward_signal(bases, nucs, cf / 16384.0, ie / 16384.0)
        raw = [pm.sat(int(round(offset + gain * x + rng.gauss(0.03 * gain))), -32768, 32767)
               for x in signal]
        wells.append((raw, (cf, ie)))
    case.beats = case.beats + run_beats([w[0] for w in wells], close=False)
    case.truth = case.truth + [w[1] for w in wells]
    return case


def case_backpressure_long():
    """The backpressure case's 16 wells, then the long case's 8."""
    return case_long(case=case_workload(2, "backpressure_long"))


def stream_cases():
    return {
        "workload": lambda: case_workload(),
        "reconfig": case_reconfig,
        "partial": case_partial,
        "gain": case_gain,
        "key2": lambda: case_key([0, 1], 808, "key2", ties=True),
        "key16": lambda: case_key(KEY_TCAG * 2, 909, "key16"),
        "grid": case_grid,
        "order2": case_order2,
        "backpressure": lambda: case_workload(2, "backpressure"),
        "frame": case_frame,
        "reset": case_reset,
        "recall": case_recall,
        "backpressure_long": case_backpressure_long,
    }


# Lane unit vectors

def lane_vectors(seed=1001):
    """Two passes of 512 slots, every well with its own calls, flow order,
    measured signal and rates. Pass 1 drives the corners (long
    homopolymers, rates near 1, full-scale measured signals)."""
    rng = Rng(seed)
    slots = []
    signals = []
    sses = []
    for q in range(2):
        wells = []
        for w in range(pm.WELLS):
            order = [rng.integer(0, 3) for _ in range(pm.FLOWS)]
            if q == 0:
                calls = [0 if rng.r.random() < 0.45 else rng.integer(1, 4)
                         for _ in range(pm.FLOWS)]
                cf = rng.integer(0, 800)
                ie = rng.integer(0, 800)
                meas = [pm.sat(c * 4096 + rng.integer(-600, 600), -32768, 32767)
                        for c in calls]
            else:
                calls = [0 if rng.r.random() < 0.3 else rng.integer(1, 15)
                         for _ in range(pm.FLOWS)]
                cf = rng.integer(0, 16383) if w < 6 else 16383 * (w & 1)
                ie = rng.integer(0, 16383) if w < 6 else 16383 * (1 - (w & 1))
                meas = [rng.integer(-32768, 32767) for _ in calls]
            wells.append((pm.flow_selects(calls, order), meas, cf, ie))
        pass_signals, pass_sses = pm.simulate_pass(wells)
        signals += pass_signals
        sses += pass_sses
        for t in range(512):
            f = t >> 3
            w = t & 7
            bundle, meas, cf, ie = wells[w]
            sel, lens, adv = bundle[f]
            sel_bits = sum(s << (2 * k) for k, s in enumerate(sel))
            len_bits = sum(l << (4 * k) for k, l in enumerate(lens))
            word = int(f == 0)
            word = word << 1 | int(f == 63)
            word = word << 1 | adv
            word = word << 3 | w
            word = word << 6 | f
            word = word << 16 | (meas[f] & 0xFFFF)
            word = word << 12 | sel_bits
            word = word << 24 | len_bits
            word = word << 14 | cf
            word = word << 14 | ie
            slots.append(word)
    return slots, signals, sses


# Output

def write_lines(path, values, digits):
    with open(path, "w") as out:
        for v in values:
            out.write("%0*x\n" % (digits, v))


def write_case(case, outdir, lanes):
    engine = pm.Engine(lanes)
    results = engine.run(case.beats, case.writes)
    folder = os.path.join(outdir, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "ws.hex"), case.beats, 33)
    write_lines(os.path.join(folder, "ctl.hex"),
                [b << 40 | a << 32 | d for b, a, d in case.writes], 14)
    write_lines(os.path.join(folder, "exp.hex"), results, 17)
    reads = []
    for addr, value in case.reads:
        if engine.read(addr) != value:
            raise AssertionError("%s: register 0x%02x reads 0x%x, expected 0x%x"
                                 % (case.name, addr, engine.read(addr), value))
        reads.append(addr << 32 | value)
    counts = [len(case.beats), len(case.writes), len(results), len(reads)]
    write_lines(os.path.join(folder, "counts.hex"), counts, 8)
    if reads:
        write_lines(os.path.join(folder, "rd.hex"), reads, 10)
    elif os.path.exists(os.path.join(folder, "rd.hex")):
        os.remove(os.path.join(folder, "rd.hex"))
    return results


def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def read_case(folder):
    """A written stream case: beats, writes, result beats and reads."""
    counts = read_lines(os.path.join(folder, "counts.hex"))
    if len(counts) != 4:
        raise ValueError("%s: no counts.hex of four lines" % folder)
    case = Case(os.path.basename(folder))
    case.beats = read_lines(os.path.join(folder, "ws.hex"))
    case.writes = [(v >> 40, v >> 32 & 0xFF, v & 0xFFFFFFFF)
                   for v in read_lines(os.path.join(folder, "ctl.hex"))]
    results = read_lines(os.path.join(folder, "exp.hex"))
    case.reads = [(v >> 32, v & 0xFFFFFFFF)
                  for v in read_lines(os.path.join(folder, "rd.hex"))]
    found = [len(case.beats), len(case.writes), len(results), len(case.reads)]
    if found != counts:
        raise ValueError("%s: files hold %s lines, counts.hex says %s"
                         % (folder, found, counts))
    return case, results


def fit_error(case, results):
    """Mean absolute CF and IE error of the fits against the synthetic truth."""
    fits = results[0::2]
    if not case.truth or len(fits) != len(case.truth):
        return None
    cf_err = sum(abs((b & 0x3FFF) - t[0]) for b, t in zip(fits, case.truth))
    ie_err = sum(abs(((b >> 16) & 0x3FFF) - t[1]) for b, t in zip(fits, case.truth))
    return cf_err / len(fits), ie_err / len(fits)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    builders = stream_cases()
    names = args.cases or list(builders) + ["lane"]
    for name in names:
        start = time.time()
        if name == "lane":
            slots, signals, sses = lane_vectors()
            folder = os.path.join(args.out, "lane")
            os.makedirs(folder, exist_ok=True)
            write_lines(os.path.join(folder, "lane_in.hex"), slots, 23)
            write_lines(os.path.join(folder, "lane_sig.hex"), signals, 4)
            write_lines(os.path.join(folder, "lane_sse.hex"), sses, 8)
            print("lane: %d slots, %d SSEs, %.1f s"
                  % (len(slots), len(sses), time.time() - start))
            continue
        case = builders[name]()
        results = write_case(case, args.out, args.lanes)
        line = ("%s: %d beats, %d writes, %d result beats, %.1f s"
                % (name, len(case.beats), len(case.writes), len(results),
                   time.time() - start))
        error = fit_error(case, results)
        if error:
            line += ", mean fit error CF %.0f IE %.0f (2^-14)" % error
        print(line)


if __name__ == "__main__":
    main()
