#!/usr/bin/env python3
"""Stimulus and expected values for the key_norm unit test.

Writes, into the folder given as the first argument:
  kn_beats.hex   one line per beat, {3'b0, tuser, tdata[127:0]}
  kn_groups.hex  one line per group, {nwells[3:0], 3'b0, key_len[4:0], key_calls[15:0]}
  kn_m.hex       64 lines per well, normalized signal m (16 bits)
  kn_info.hex    one line per well, {status[3:0], gain[15:0], offset[15:0]}
  kn_counts.hex  number of groups, wells, beats

Expected values come from the reference model (model/phe_model.py,
normalize_well) and are cross-checked against the formulas of the block
specification, section Key normalization, coded below; without the model the
formulas alone give them.
"""

import os
import random
import sys

R = [0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554,
     5958, 5461, 5041, 4681, 4369]


def rne(x, n):
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat(x, lo, hi):
    return max(lo, min(hi, x))


def normalize_spec(raw, key_len, key_calls):
    """Key normalization as written in the specification."""
    sum0 = sum1 = n0 = n1 = 0
    for i in range(key_len):
        if (key_calls >> i) & 1:
            sum1 += raw[i]
            n1 += 1
        else:
            sum0 += raw[i]
            n0 += 1
    mean0 = sat(rne(sum0 * R[n0], 16), -32768, 32767)
    mean1 = sat(rne(sum1 * R[n1], 16), -32768, 32767)
    gain = mean1 - mean0
    status = 0
    if gain < 1:
        gain = 1
        status = 1
    e = gain.bit_length()
    recip = ((1 << (15 + e)) - 1) // gain
    m = []
    for x in raw:
        d = sat(x - mean0, -32768, 32767)
        m.append(sat(rne(d * recip, 3 + e), -32768, 32767))
    return m, mean0, gain, status


def model_normalize():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
    sys.path.insert(0, root)
    try:
        import phe_model  # noqa: E402
    except ImportError:
        return None

    def normalize(raw, key_len, key_calls):
        regs = dict(phe_model.SHADOW_RESET)
        regs[phe_model.KEY] = ((key_calls & 0xFFFF) << 16) | key_len
        return phe_model.normalize_well(raw, phe_model.Config(regs))

    return normalize


def key_config(rng, key_len):
    while True:
        calls = rng.getrandbits(16)
        low = calls & ((1 << key_len) - 1)
        if low != 0 and low != (1 << key_len) - 1:
            return calls


def well_raw(rng, key_len, key_calls, kind):
    lvl0 = rng.randint(-2000, 2000)
    lvl1 = lvl0 + rng.randint(50, 4000)
    if kind == "clamp":
        lvl1 = lvl0 - rng.randint(0, 50)
    elif kind == "zero":
        lvl1 = lvl0
    elif kind == "wide":
        lvl0 = -32768
        lvl1 = 32767
    elif kind == "tiny":
        lvl1 = lvl0 + rng.randint(1, 3)
    raw = []
    for f in range(64):
        if f < key_len:
            base = lvl1 if (key_calls >> f) & 1 else lvl0
            noise = 0 if kind in ("zero", "wide") else rng.randint(-30, 30)
        else:
            base = lvl0 + rng.randint(0, 4) * (lvl1 - lvl0)
            noise = rng.randint(-300, 300)
        x = base + noise
        if kind == "extreme" and f >= key_len:
            x = rng.choice([-32768, 32767, x])
        raw.append(sat(x, -32768, 32767))
    return raw


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    ref = model_normalize()

    # group sizes and where tuser falls: None for no tuser, else the beat of the last well
    plan = [(8, None), (8, None), (3, 7), (8, None), (1, 7), (5, 2), (8, 7), (8, None), (2, 7)]
    kinds = ["normal", "clamp", "zero", "wide", "tiny", "extreme"]

    beats, groups, ms, infos = [], [], [], []
    checked = 0
    for g, (nwells, user_beat) in enumerate(plan):
        key_len = [2, 16, 8, 9, 5, 16, 3, 12, 7][g % 9]
        key_calls = key_config(rng, key_len)
        groups.append((nwells << 28) | (key_len << 16) | (key_calls & 0xFFFF))
        for w in range(nwells):
            kind = kinds[(g * 8 + w) % len(kinds)] if rng.random() < 0.6 else "normal"
            raw = well_raw(rng, key_len, key_calls, kind)
            m, off, gain, status = normalize_spec(raw, key_len, key_calls)
            if ref is not None:
                got = ref(raw, key_len, key_calls)
                if list(got[0]) != m or tuple(got[1:4]) != (off, gain, status):
                    sys.exit(f"reference model and specification formulas differ at group {g} well {w}")
                m, off, gain, status = list(got[0]), got[1], got[2], got[3]
                checked += 1
            ms.extend(m)
            infos.append((status << 32) | ((gain & 0xFFFF) << 16) | (off & 0xFFFF))
            for b in range(8):
                data = 0
                for i in range(8):
                    data |= (raw[8 * b + i] & 0xFFFF) << (16 * i)
                user = int(w == nwells - 1 and user_beat is not None and b == user_beat)
                beats.append((user << 128) | data)

    def put(name, vals, digits):
        with open(os.path.join(out, name), "w") as fh:
            for v in vals:
                fh.write(f"{v:0{digits}x}\n")

    put("kn_beats.hex", beats, 33)
    put("kn_groups.hex", groups, 8)
    put("kn_m.hex", [v & 0xFFFF for v in ms], 4)
    put("kn_info.hex", infos, 9)
    put("kn_counts.hex", [len(groups), len(infos), len(beats)], 8)
    src = f"reference model ({checked} wells cross-checked)" if ref is not None else "specification formulas"
    print(f"gen_key_norm: {len(groups)} groups, {len(infos)} wells, {len(beats)} beats, expected values from {src}")


if __name__ == "__main__":
    main()
