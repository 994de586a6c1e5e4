#!/usr/bin/env python3
"""Unit tests of the reference model at the format corners.

Runs under pytest or alone: python3 model/test_model.py
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import phe_model as pm


def config(key=(1, 0, 1, 0, 0, 1, 0, 1), cf=(0, 600), ie=(0, 600), ie_est=100,
           order="TACG"):
    engine = pm.Engine()
    for _, addr, data in gen_cases.config_writes(
            0, key=list(key), cf=cf, ie=ie, ie_est=ie_est,
            order=pm.flow_order_string(order), commit=True):
        engine.write(addr, data)
    return engine.committed


def synthetic(seed, count=1):
    rng = gen_cases.Rng(seed)
    return [w[0] for w in gen_cases.random_wells(rng, count, gen_cases.KEY_TCAG,
                                                 gen_cases.TACG)]


# Formats and arithmetic

def test_rne_ties_unsigned():
    assert pm.rne(1, 1) == 0
    assert pm.rne(3, 1) == 2
    assert pm.rne(5, 1) == 2
    assert pm.rne(6, 2) == 2
    assert pm.rne(10, 2) == 2
    assert pm.rne(14, 2) == 4
    assert pm.rne(5, 2) == 1
    assert pm.rne(7, 2) == 2
    assert pm.rne(0xFFFF * 0x2000, 14) == 0x8000
    assert pm.rne(0x1234, 0) == 0x1234


def test_rne_ties_signed():
    assert pm.rne(-1, 1) == 0
    assert pm.rne(-3, 1) == -2
    assert pm.rne(-5, 1) == -2
    assert pm.rne(-6, 2) == -2
    assert pm.rne(-10, 2) == -2
    assert pm.rne(-14, 2) == -4
    assert pm.rne(-5, 2) == -1
    assert pm.rne(-7, 2) == -2
    assert pm.rne(-32768 * 65535, 16) == -32768


def test_simulated_signal_saturates():
    ext = [pm.POP_ONE, 0, 0, 0, 0, 0]
    assert pm.simulated_signal(ext, [8, 0, 0, 0, 0, 0]) == 0x7FFF
    assert pm.simulated_signal(ext, [15, 15, 0, 0, 0, 0]) == 0x7FFF
    assert pm.simulated_signal(ext, [1, 0, 0, 0, 0, 0]) == 0x1000


# R3: start population and update order

def test_start_population():
    slots = pm.flow_selects([0] * pm.FLOWS, pm.flow_order_from_regs([0x93939393] * 4))
    signals, sse = pm.simulate_point(slots, [0] * pm.FLOWS, 100, 100)
    assert signals == [0] * pm.FLOWS and sse == 0
    slots = pm.flow_selects([1] + [0] * 63, pm.flow_order_from_regs([0x93939393] * 4))
    signals, _ = pm.simulate_point(slots, [0] * pm.FLOWS, 0, 0)
    assert signals[0] == pm.rne(0xFFFF, 4) == 0x1000


def test_update_order_at_0xffc0():
    # bin 1 holds 0xFFC0, loses 0x100 and gains 0x80 from bin 2
    p = [0, 0xFFC0, 0x100, 0, 0, 0]
    ext = [0, 0x100, 0x80, 0, 0, 0]
    new = pm.bin_update(p, ext, 0)
    assert new[1] == 0xFF40
    other_order = pm.sat(pm.sat(0xFFC0 + 0x80, 0, 0xFFFF) - 0x100, 0, 0xFFFF)
    assert other_order == 0xFEFF != new[1]
    # gain beyond full scale saturates after the loss
    new = pm.bin_update([0, 0xFFC0, 0xFFFF, 0, 0, 0], [0, 0x10, 0x100, 0, 0, 0], 0)
    assert new[1] == 0xFFFF


def test_advance_shift_and_dropout():
    p = [100, 200, 300, 400, 500, 600]
    ext = [10, 20, 30, 40, 50, 60]
    new = pm.bin_update(p, ext, 1)
    assert new == [10, 90 + 20, 180 + 30, 270 + 40, 360 + 50, 450 + 60]
    new = pm.bin_update(p, ext, 0)
    assert new == [90 + 20, 180 + 30, 270 + 40, 360 + 50, 450 + 60, 540]


# R9: RSM narrowing

def test_rsm_narrowing_saturates():
    assert pm.rne(0x7FFF, 4) == 2048
    assert pm.rsm_narrow(0x7FFF, 12) == 2047
    assert pm.rne(0x7FFF, 6) == 512
    assert pm.rsm_narrow(0x7FFF, 10) == 511
    assert pm.rsm_narrow(0x7FFF, 16) == 0x7FFF
    assert pm.rsm_width(3) == 16
    assert pm.rsm_width(4) == 16
    assert pm.rsm_width(5) == 12
    assert pm.rsm_width(6) == 10
    # recall at W = 12 of a full-scale 8-mer keeps the call
    assert pm.recall_call(8, 0x7FFF, pm.rsm_narrow(0x7FFF, 12), 12) == 8


# R7: gain clamp

def test_gain_zero_clamps():
    cfg = config()
    m, mean0, gain, status = pm.normalize_well([517] * pm.FLOWS, cfg)
    assert (mean0, gain, status) == (517, 1, pm.GAIN_CLAMP)
    assert m == [0] * pm.FLOWS


def test_gain_negative_clamps():
    cfg = config()
    raw = [412 if c else 415 for c in cfg.key_calls[:8]] + [413] * 56
    m, mean0, gain, status = pm.normalize_well(raw, cfg)
    assert (mean0, gain, status) == (415, 1, pm.GAIN_CLAMP)
    assert m[8] == pm.rne(-2 * 65535, 4)


def test_gain_one_is_not_clamped():
    cfg = config()
    raw = [-6 if c else -7 for c in cfg.key_calls[:8]] + [-5] * 56
    _, mean0, gain, status = pm.normalize_well(raw, cfg)
    assert (mean0, gain, status) == (-7, 1, 0)


def test_reciprocal_range():
    for gain in [1, 2, 3, 255, 256, 257, 1000, 32767, 32768, 65535]:
        e = gain.bit_length()
        recip = ((1 << (15 + e)) - 1) // gain
        assert 32768 <= recip <= 65535


def test_full_scale_key_means():
    cfg = config()
    raw = [32767 if c else -32768 for c in cfg.key_calls[:8]] + [0] * 56
    m, mean0, gain, status = pm.normalize_well(raw, cfg)
    assert (mean0, gain, status) == (-32768, 65535, 0)
    assert m[8] == pm.rne(32767 * 32768, 19)


# Control registers

def test_key_refused():
    engine = pm.Engine()
    engine.write(pm.KEY, 0x001F0005)
    assert engine.read(pm.ERROR) == 1
    assert engine.read(pm.KEY) == 0x00020002
    engine.write(pm.ERROR, 1)
    assert engine.read(pm.ERROR) == 0
    for value in [0x00010001, 0x00000005, 0xFFFF0011, 0x00020000]:
        engine.write(pm.KEY, value)
        assert engine.read(pm.ERROR) == 1, hex(value)
        engine.write(pm.ERROR, 1)
    engine.write(pm.KEY, 0xFFFE0010)
    assert engine.read(pm.ERROR) == 0
    assert engine.read(pm.KEY) == 0xFFFE0010


def test_bounds_refused():
    engine = pm.Engine()
    engine.write(pm.CF_BOUNDS, 10 | 5 << 16)
    engine.write(pm.IE_BOUNDS, 7 | 7 << 16)
    assert engine.read(pm.ERROR) == 2
    assert engine.read(pm.CF_BOUNDS) == 0
    assert engine.read(pm.IE_BOUNDS) == 7 | 7 << 16


def test_shadow_needs_commit():
    engine = pm.Engine()
    engine.write(pm.CF_BOUNDS, 0 | 600 << 16)
    assert engine.committed.cf_hi == 0
    engine.write(pm.CTRL, 1)
    assert engine.committed.cf_hi == 600
    assert engine.read(pm.STATUS) == 1


# Grid search

def test_grid_level0_step():
    assert pm.axis_points(0, 0, 600, None, pm.level_steps(0, 600)[0]) == [0, 200, 400, 600]
    assert pm.axis_points(0, 10, 17, None, pm.level_steps(10, 17)[0]) == [10, 12, 14, 16]
    assert pm.level_steps(0, 600) == [200, 100, 50, 50]


def test_step_floor():
    assert pm.level_steps(0, 5) == [1, 1, 1, 1]
    assert pm.level_steps(120, 120) == [0, 1, 1, 1]
    assert pm.level_steps(0, 12) == [4, 2, 1, 1]
    assert pm.axis_points(0, 120, 120, None, 0) == [120] * 4


def test_winner_on_bound_clamps():
    assert pm.axis_points(1, 0, 600, 600, 100) == [500, 600, 600, 600]
    assert pm.axis_points(1, 0, 600, 0, 100) == [0, 0, 100, 200]
    assert pm.axis_points(2, 120, 120, 120, 1) == [120] * 4


def test_pass_points_idle_lanes():
    assert pm.passes(4) == 4 and pm.passes(3) == 6
    assert pm.passes(5) == 4 and pm.passes(6) == 3
    assert pm.pass_points(5, 3) == [15, None, None]
    assert pm.pass_points(3, 5) == [15, None, None, None, None]
    assert pm.pass_points(2, 6) == [12, 13, 14, 15, None, None]


def test_equal_sse_across_passes():
    # every pass sees the same lowest SSE: the first pass keeps it
    sse = [7, 5, 5, 9, 5, 6, 6, 6, 5, 5, 5, 5, 8, 5, 9, 9]
    for lanes in range(3, 7):
        assert hardware_argmin(sse, lanes) == 1
    # an idle lane never wins
    assert pm.pass_argmin([None, 3, 3]) == (1, 3)


def hardware_argmin(sse, lanes):
    best_k = best = None
    for q in range(pm.passes(lanes)):
        lane, value = pm.pass_argmin([None if k is None else sse[k]
                                      for k in pm.pass_points(q, lanes)])
        if best is None or value < best:
            best_k, best = q * lanes + lane, value
    return best_k


def test_argmin_is_lowest_point_on_ties():
    rng = gen_cases.Rng(11)
    for _ in range(2000):
        sse = [rng.integer(0, 3) for _ in range(pm.POINTS)]
        expect = min(range(pm.POINTS), key=lambda k: (sse[k], k))
        for lanes in range(3, 7):
            assert hardware_argmin(sse, lanes) == expect


def test_degenerate_grid_ties_to_point_0():
    # both axes pinned: all 16 points are one rate pair, so every level ties
    cfg = config(cf=(120, 120), ie=(5, 5))
    m, _, _, _ = pm.normalize_well([-123] * pm.FLOWS, cfg)
    trace = []
    cf, ie, sse = pm.fit_well(m, cfg, 4, trace)
    assert [t[1] for t in trace] == [0, 0, 0, 0]
    assert (cf, ie) == (120, 5)


def test_lanes_change_only_width():
    # levels 0 to 2 never depend on LANES; the recall does through W only
    cfg = config()
    for raw in synthetic(21, 2):
        m, _, _, _ = pm.normalize_well(raw, cfg)
        traces = {}
        for lanes in range(3, 7):
            traces[lanes] = []
            pm.fit_well(m, cfg, lanes, traces[lanes])
        for lanes in range(3, 7):
            assert traces[lanes][:3] == traces[4][:3]
        assert traces[3] == traces[4]


# Four lanes

def case_folders():
    folder = os.path.join(gen_cases.ROOT, "tests", "cases")
    found = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
             if os.path.exists(os.path.join(folder, name, "counts.hex"))]
    assert found, "no stream cases under " + folder
    return found


def test_four_lane_geometry():
    assert pm.Engine(4).read(pm.GEOMETRY) == 0x0404
    assert pm.Engine(3).read(pm.GEOMETRY) == 0x0306
    assert pm.passes(4) == 4
    assert [k for q in range(4) for k in pm.pass_points(q, 4)] == list(range(pm.POINTS))
    assert pm.rsm_width(4) == 16 and 4 * pm.rsm_width(4) == 64


def test_cases_hold_at_three_and_four_lanes():
    # each case's files, written at four lanes, are the model's at three too
    for folder in case_folders():
        case, expected = gen_cases.read_case(folder)
        for lanes in (3, 4):
            engine = pm.Engine(lanes)
            assert engine.run(case.beats, case.writes) == expected, (case.name, lanes)
            for addr, value in case.reads:
                assert engine.read(addr) == value, (case.name, lanes, hex(addr))


def test_recall_case_reaches_lane_3():
    # every well recalls from RSM bits 63:48 and changes calls
    case, _ = gen_cases.read_case(os.path.join(gen_cases.ROOT, "tests", "cases", "recall"))
    engine = pm.Engine(4)
    engine.run(case.beats, case.writes)
    cfg = engine.committed
    model_recall = pm.recall_call
    changed = []

    def recall_call(c0, *args):
        call = model_recall(c0, *args)
        changed.append(call != c0)
        return call

    for w in range(pm.WELLS):
        raw = [pm.to_signed(beat >> (16 * i), 16)
               for beat in case.beats[8 * w:8 * w + 8] for i in range(8)]
        m, _, _, _ = pm.normalize_well(raw, cfg)
        trace = []
        changed.clear()
        pm.recall_call = recall_call
        try:
            pm.fit_well(m, cfg, 4, trace)
        finally:
            pm.recall_call = model_recall
        assert trace[2][1] % 4 == 3 and any(changed), (w, trace)


# Phasing simulation

def test_flow_order_matters():
    calls = [1, 1, 0, 0, 1] + [0] * 59
    first = pm.flow_order_from_regs(pm.flow_order_to_regs(pm.flow_order_string("TACG")))
    second = pm.flow_order_from_regs(pm.flow_order_to_regs(pm.flow_order_string("TACTG")))
    slots_a = pm.flow_selects(calls, first)
    slots_b = pm.flow_selects(calls, second)
    assert slots_a[3][0] != slots_b[3][0]
    sig_a, _ = pm.simulate_point(slots_a, [0] * pm.FLOWS, 400, 400)
    sig_b, _ = pm.simulate_point(slots_b, [0] * pm.FLOWS, 400, 400)
    assert sig_a != sig_b


def test_pass_matches_points():
    rng = gen_cases.Rng(61)
    wells = []
    for w in range(pm.WELLS):
        calls = [rng.integer(0, 3) for _ in range(pm.FLOWS)]
        order = [rng.integer(0, 3) for _ in range(pm.FLOWS)]
        meas = [rng.integer(-32768, 32767) for _ in range(pm.FLOWS)]
        wells.append((pm.flow_selects(calls, order), meas,
                      rng.integer(0, 16383), rng.integer(0, 16383)))
    signals, sses = pm.simulate_pass(wells)
    for w, (slots, meas, cf, ie) in enumerate(wells):
        sig, sse = pm.simulate_point(slots, meas, cf, ie)
        assert signals[w::8] == sig and sses[w] == sse


def test_selects_from_history():
    order = pm.flow_order_from_regs([0x93939393] * 4)
    calls = [1, 2, 0, 0, 0] + [0] * 59
    slots = pm.flow_selects(calls, order)
    # flow 2 (C): bin 1 holds A, the previous flow's nucleotide -> CF
    assert slots[2][0][:3] == (pm.SEL_NONE, pm.SEL_CF, pm.SEL_NONE)
    assert slots[2][1][:3] == (0, 2, 1)
    # flow 4 (T): bin 2 holds T -> EXT
    assert slots[4][0][:3] == (pm.SEL_NONE, pm.SEL_NONE, pm.SEL_EXT)


def test_synthetic_fit_finds_ie():
    cfg = config()
    rng = gen_cases.Rng(31)
    raw, truth = gen_cases.synth_well(rng, gen_cases.KEY_TCAG, gen_cases.TACG,
                                      150, 250, 1500.0, 100.0, 0.0)
    m, _, _, _ = pm.normalize_well(raw, cfg)
    _, ie, _ = pm.fit_well(m, cfg)
    assert abs(ie - truth[1]) <= 50



def workload_ie(ie_est, wells):
    """Mean absolute IE error and mean fitted IE of wells at one estimate."""
    cfg = config(ie_est=ie_est)
    fits = []
    for raw, (_, ie) in wells:
        m, _, _, _ = pm.normalize_well(raw, cfg)
        fits.append((pm.fit_well(m, cfg)[1], ie))
    return (sum(abs(f - t) for f, t in fits) / len(fits),
            round(sum(f for f, _ in fits) / len(fits)))


def test_ie_estimate_feedback():
    # the workload case's wells; the true estimate is no worse than a low one,
    # and the fitted IE fed back three times stays near the truth
    wells = gen_cases.random_wells(gen_cases.Rng(101), 40, gen_cases.KEY_TCAG,
                                   gen_cases.TACG)
    truth = round(sum(ie for _, (_, ie) in wells) / len(wells))
    err_true, est = workload_ie(truth, wells)
    assert err_true <= 35
    assert err_true <= workload_ie(0, wells)[0]
    assert err_true <= workload_ie(100, wells)[0]
    for _ in range(3):
        assert abs(est - truth) <= 40, (truth, est)
        est = workload_ie(est, wells)[1]
    assert abs(est - truth) <= 40, (truth, est)


# Engine

def test_partial_group_and_numbering():
    raws = synthetic(41, 3)
    engine = pm.Engine()
    for _, addr, data in gen_cases.config_writes(0):
        engine.write(addr, data)
    beats = gen_cases.run_beats(raws) + gen_cases.run_beats(raws[:1])
    results = engine.run(beats, [])
    assert len(results) == 8
    assert [(b >> 32) & 7 for b in results[0::2]] == [0, 1, 2, 0]
    assert [b >> 48 for b in results[0::2]] == [0, 1, 2, 3]
    assert [b >> 64 for b in results] == [0, 1] * 4
    assert engine.read(pm.GROUPS_DONE) == 2
    assert engine.read(pm.LOOP_LAT) == 8


def test_commit_applies_at_group_start():
    raws = synthetic(51, 8)
    writes = gen_cases.config_writes(0) + [(10, pm.CF_BOUNDS, 300 | 300 << 16),
                                           (10, pm.CTRL, 1)]
    results = pm.Engine().run(gen_cases.run_beats(raws, close=False) * 2, writes)
    first = [b & 0x3FFF for b in results[0:16:2]]
    second = [b & 0x3FFF for b in results[16::2]]
    assert second == [300] * 8
    assert first != second


def test_frame_errors_count_bad_tlast():
    raws = synthetic(61, 8)
    writes = gen_cases.config_writes(0)
    clean = gen_cases.run_beats(raws, close=False)
    beats = list(clean)
    gen_cases.set_tlast(beats, 7, 0)
    gen_cases.set_tlast(beats, 8 + 2, 1)
    for beat in range(8):
        gen_cases.set_tlast(beats, 16 + beat, 1)
    engine = pm.Engine()
    results = engine.run(beats, writes)
    assert engine.read(pm.FRAME_ERRORS) == 9
    assert results == pm.Engine().run(clean, writes)
    assert engine.read(pm.WELLS_OUT) == 8


def test_frame_errors_saturate():
    engine = pm.Engine()
    engine.frame_errors = pm.COUNT_MAX - 1
    beats = gen_cases.run_beats(synthetic(62, 1), close=False)
    gen_cases.set_tlast(beats, 7, 0)
    gen_cases.set_tlast(beats, 0, 1)
    engine.run(beats, gen_cases.config_writes(0))
    assert engine.read(pm.FRAME_ERRORS) == pm.COUNT_MAX


def test_frame_case_counts_its_faults():
    case = gen_cases.case_frame()
    engine = pm.Engine()
    engine.run(case.beats, case.writes)
    assert engine.read(pm.FRAME_ERRORS) == len(gen_cases.FRAME_FAULTS) == 13


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items())
             if name.startswith("test_") and callable(fn)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
            passed += 1
        except Exception as exc:
            failed += 1
            print("FAIL %s: %r" % (name, exc))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
