#!/usr/bin/env python3
"""Writes tests/cases/lane/slots/ from the reference model: a cycle stream
for the lane unit test (+format=slots) with stall rounds and rate writes.

Usage: python3 tests/lane/gen_slots.py

Most rates have many trailing zero bits (8192, 4096, 12288, odd multiples of
1024 and 2048), so rne(p * rate, 14) meets exact ties in most rounds; the
reference-model vectors meet two ties in 2,118 products. Rates 0 and 16383
and random rates fill the rest. Each pass stalls a few whole rounds, which
the lane takes as bubbles.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import phe_model as pm

OUT = os.path.join(ROOT, "tests", "cases", "lane", "slots")
PASSES = 3
STALL_ROUNDS = 5
GAP_CYCLES = 20


def tie_rate(rng):
    pick = rng.random()
    if pick < 0.25:
        return 8192
    if pick < 0.4:
        return rng.choice([4096, 12288])
    if pick < 0.6:
        return 2048 * rng.choice([1, 3, 5, 7])
    if pick < 0.75:
        return 1024 * rng.choice([1, 3, 5, 7, 9, 11, 13, 15])
    if pick < 0.85:
        return rng.choice([0, 16383, 16384 - 8192 - 1])
    return rng.randrange(16384)


def slot_word(pass_active, rate_we, rate_well, cf, ie, valid, first, last, well, flow,
              meas, sel, lens, adv, mark):
    sel_bits = sum(s << (2 * k) for k, s in enumerate(sel))
    len_bits = sum(n << (4 * k) for k, n in enumerate(lens))
    fields = [(pass_active, 1), (rate_we, 1), (rate_well, 3), (cf, 14), (ie, 14),
              (valid, 1), (first, 1), (last, 1), (well, 3), (flow, 6), (meas & 0xFFFF, 16),
              (sel_bits, 12), (len_bits, 24), (adv, 1), (mark, 1)]
    word = 0
    for value, width in fields:
        word = word << width | value
    return word


def main():
    rng = random.Random(1515)
    slots = []
    sigs = []
    sses = []
    for q in range(PASSES):
        wells = []
        for w in range(pm.WELLS):
            order = [rng.randrange(4) for _ in range(pm.FLOWS)]
            calls = [0 if rng.random() < 0.35 else rng.randrange(1, 16 if q == 2 else 5)
                     for _ in range(pm.FLOWS)]
            meas = [rng.randrange(-32768, 32768) for _ in calls]
            wells.append((pm.flow_selects(calls, order), meas, tie_rate(rng), tie_rate(rng)))
        pass_sigs, pass_sses = pm.simulate_pass(wells)

        for w, (_, _, cf, ie) in enumerate(wells):
            slots.append(slot_word(0, 1, w, cf, ie, 0, 0, 0, 0, 0, 0, [0] * 6, [0] * 6, 0, 0))
        slots += [0] * 3

        stalls = set(rng.sample(range(1, pm.FLOWS), STALL_ROUNDS))
        for f in range(pm.FLOWS):
            if f in stalls:
                # a stalled round: bubbles with the round's fields still driven
                for w in range(pm.WELLS):
                    bundle, meas, _, _ = wells[w]
                    sel, lens, adv = bundle[f]
                    slots.append(slot_word(1, 0, 0, 0, 0, 0, 0, 0, w, f, meas[f], sel, lens, adv, 0))
            for w in range(pm.WELLS):
                bundle, meas, _, _ = wells[w]
                sel, lens, adv = bundle[f]
                t = 8 * f + w
                slots.append(slot_word(1, 0, 0, 0, 0, 1, int(f == 0), int(f == 63), w, f, meas[f],
                                       sel, lens, adv, int(t == 0)))
                sigs.append(w << 22 | f << 16 | pass_sigs[t])
        for w in range(pm.WELLS):
            sses.append(w << 32 | pass_sses[w])
        slots += [0] * GAP_CYCLES

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "slots.hex"), "w") as out:
        out.writelines("%025x\n" % v for v in slots)
    with open(os.path.join(OUT, "sig.hex"), "w") as out:
        out.writelines("%07x\n" % v for v in sigs)
    with open(os.path.join(OUT, "sse.hex"), "w") as out:
        out.writelines("%09x\n" % v for v in sses)
    with open(os.path.join(OUT, "counts.hex"), "w") as out:
        out.writelines("%08x\n" % v for v in (len(slots), len(sigs), len(sses)))
    print("lane slots: %d cycles, %d sig beats, %d SSEs" % (len(slots), len(sigs), len(sses)))


if __name__ == "__main__":
    main()
