"""Bit-exact reference model of phe_engine.

Each function follows one section of the block specification and rounds
exactly where the hardware does. Engine takes the control writes and well
beats as the ports see them and returns the result beats, so the testbench's
expected values come from here."""

# formats
FLOWS = 64
WELLS = 8
BINS = 6
POINTS = 16
POP_ONE = 0xFFFF
SIG_MAX = 0x7FFF
SSE_MAX = (1 << 32) - 1

# bin rate select
SEL_NONE = 0
SEL_EXT = 1
SEL_CF = 2

# result status bits
GAIN_CLAMP = 1
SSE_SAT = 2

# register map
ID = 0x00
CTRL = 0x04
KEY = 0x08
CF_BOUNDS = 0x0C
IE_BOUNDS = 0x10
RATE_EST = 0x14
FLOW_ORDER0 = 0x18
FLOW_ORDER1 = 0x1C
FLOW_ORDER2 = 0x20
FLOW_ORDER3 = 0x24
ERROR = 0x28
STATUS = 0x30
WELLS_OUT = 0x34
GROUPS_DONE = 0x38
LOOP_LAT = 0x3C
GEOMETRY = 0x40
FRAME_ERRORS = 0x44

ID_VALUE = 0x50484531
LOOP_LATENCY = 8
COUNT_MAX = (1 << 32) - 1

SHADOW_RESET = {
    KEY: 0x00020002,
    CF_BOUNDS: 0,
    IE_BOUNDS: 0,
    RATE_EST: 0,
    FLOW_ORDER0: 0x93939393,
    FLOW_ORDER1: 0x93939393,
    FLOW_ORDER2: 0x93939393,
    FLOW_ORDER3: 0x93939393,
}

WRITE_MASK = {
    KEY: 0xFFFF001F,
    CF_BOUNDS: 0x3FFF3FFF,
    IE_BOUNDS: 0x3FFF3FFF,
    RATE_EST: 0x3FFF3FFF,
    FLOW_ORDER0: 0xFFFFFFFF,
    FLOW_ORDER1: 0xFFFFFFFF,
    FLOW_ORDER2: 0xFFFFFFFF,
    FLOW_ORDER3: 0xFFFFFFFF,
}

NUCLEOTIDES = "ACGT"

# R[n] = round(65536 / n), n = 1 to 15
KEY_RECIP = [0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192,
             7282, 6554, 5958, 5461, 5041, 4681, 4369]


# Formats and arithmetic

def rne(x, n):
    """x / 2^n rounded to nearest, ties to even (signed or unsigned x)."""
    if n == 0:
        return x
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# Configuration

class Config:
    """One committed configuration set, decoded from register values."""

    def __init__(self, regs=None):
        regs = dict(SHADOW_RESET if regs is None else regs)
        self.regs = regs
        self.key_len = regs[KEY] & 0x1F
        self.key_calls = [(regs[KEY] >> (16 + i)) & 1 for i in range(16)]
        self.cf_lo = regs[CF_BOUNDS] & 0x3FFF
        self.cf_hi = (regs[CF_BOUNDS] >> 16) & 0x3FFF
        self.ie_lo = regs[IE_BOUNDS] & 0x3FFF
        self.ie_hi = (regs[IE_BOUNDS] >> 16) & 0x3FFF
        self.cf_est = regs[RATE_EST] & 0x3FFF
        self.ie_est = (regs[RATE_EST] >> 16) & 0x3FFF
        self.flow_order = flow_order_from_regs(
            [regs[FLOW_ORDER0], regs[FLOW_ORDER1],
             regs[FLOW_ORDER2], regs[FLOW_ORDER3]])


def flow_order_from_regs(words):
    """Nucleotide per flow (A=0, C=1, G=2, T=3), flow f in bits 2f+1:2f."""
    return [(words[f >> 4] >> (2 * (f & 15))) & 3 for f in range(FLOWS)]


def flow_order_to_regs(order):
    """Four FLOW_ORDER words from a string or list of 64 nucleotides."""
    nucs = [NUCLEOTIDES.index(n) if isinstance(n, str) else n for n in order]
    words = [0, 0, 0, 0]
    for f in range(FLOWS):
        words[f >> 4] |= nucs[f] << (2 * (f & 15))
    return words


def flow_order_string(text):
    """Repeat a flow order pattern to 64 flows."""
    return (text * (FLOWS // len(text) + 1))[:FLOWS]


def key_word(calls):
    """KEY register value from a list of 0/1 key calls."""
    bits = 0
    for i, c in enumerate(calls):
        bits |= c << i
    return (bits << 16) | len(calls)


def key_valid(value):
    key_len = value & 0x1F
    if key_len < 2 or key_len > 16:
        return False
    mask = (1 << key_len) - 1
    calls = (value >> 16) & mask
    return 0 < calls < mask


def bounds_valid(value):
    return (value & 0x3FFF) <= ((value >> 16) & 0x3FFF)


# Key normalization

def key_mean(total, n):
    return sat(rne(total * KEY_RECIP[n], 16), -32768, 32767)


def normalize_well(raw, cfg):
    """Returns (m[64], mean0, gain, status) for one well's raw samples."""
    k = cfg.key_len
    sum0 = sum(raw[f] for f in range(k) if not cfg.key_calls[f])
    sum1 = sum(raw[f] for f in range(k) if cfg.key_calls[f])
    n1 = sum(cfg.key_calls[:k])
    n0 = k - n1
    mean0 = key_mean(sum0, n0)
    mean1 = key_mean(sum1, n1)
    gain = mean1 - mean0
    status = 0
    if gain < 1:
        gain = 1
        status |= GAIN_CLAMP
    e = gain.bit_length()
    recip = ((1 << (15 + e)) - 1) // gain
    m = []
    for f in range(FLOWS):
        d = sat(raw[f] - mean0, -32768, 32767)
        m.append(sat(rne(d * recip, 3 + e), -32768, 32767))
    return m, mean0, gain, status


# Trial calls

def trial_call(m, f, ie_est):
    # one homopolymer every two flows before f, and f's own
    return sat(rne(m * ((1 << 15) + (f + 2) * ie_est), 27), 0, 15)


def rsm_narrow(s, width):
    """Replay signal as stored in RSM: RNE to W bits, then saturated."""
    return sat(rne(s, 16 - width), 0, (1 << (width - 1)) - 1)


def recall_call(c0, m, stored, width):
    d = m - (stored << (16 - width))
    return sat(c0 + rne(d, 12), 0, 15)


def rsm_width(lanes):
    return min(16, 64 // lanes)


# Phasing simulation

def flow_selects(calls, nucs):
    """Per flow (sel[6], len[6], adv), the slot bundle that bcast sends."""
    hist = []
    slots = []
    for f in range(FLOWS):
        n = nucs[f]
        c = calls[f]
        adv = 1 if c > 0 else 0
        sel = [SEL_EXT if adv else SEL_NONE]
        lens = [c]
        for k in range(1, BINS):
            if k <= len(hist):
                hnuc, hlen = hist[k - 1]
                if hnuc == n:
                    sel.append(SEL_EXT)
                elif f > 0 and hnuc == nucs[f - 1]:
                    sel.append(SEL_CF)
                else:
                    sel.append(SEL_NONE)
                lens.append(hlen)
            else:
                sel.append(SEL_NONE)
                lens.append(0)
        slots.append((tuple(sel), tuple(lens), adv))
        if adv:
            hist = [(n, c)] + hist[:BINS - 2]
    return slots


def bin_ext(p, sel, cf, ie):
    """Extending part of one bin."""
    if sel == SEL_EXT:
        return p - rne(p * ie, 14)
    if sel == SEL_CF:
        return rne(p * cf, 14)
    return 0


def bin_update(p, ext, adv):
    """New bins p'[k] = sat(sat(p[s] - ext[s]) + ext[s + 1]), s = k - adv."""
    new = []
    for k in range(BINS):
        s = k - adv
        stay = sat(p[s] - ext[s], 0, POP_ONE) if 0 <= s < BINS else 0
        move = ext[s + 1] if 0 <= s + 1 < BINS else 0
        new.append(sat(stay + move, 0, POP_ONE))
    return new


def simulated_signal(ext, lens):
    total = 0
    for k in range(BINS):
        total += ext[k] * lens[k]
    return sat(rne(total, 4), 0, SIG_MAX)


def square_error(m, s):
    err = m - s
    return rne(err * err, 8)


def simulate_point(slots, meas, cf, ie):
    """One well at one rate pair over 64 flows: (signals, SSE)."""
    p = [POP_ONE, 0, 0, 0, 0, 0]
    sse = 0
    signals = []
    for f in range(FLOWS):
        sel, lens, adv = slots[f]
        ext = [bin_ext(p[k], sel[k], cf, ie) for k in range(BINS)]
        s = simulated_signal(ext, lens)
        signals.append(s)
        sse = sat(sse + square_error(meas[f], s), 0, SSE_MAX)
        p = bin_update(p, ext, adv)
    return signals, sse


def simulate_pass(wells):
    """One lane over a pass of 512 slots, slot t = flow t >> 3 of well t & 7.
    wells: eight (slots, meas, cf, ie); returns (signal per slot, SSE per well)."""
    pops = [[POP_ONE, 0, 0, 0, 0, 0] for _ in wells]
    sses = [0] * len(wells)
    signals = []
    for t in range(FLOWS * WELLS):
        f = t >> 3
        w = t & 7
        slots, meas, cf, ie = wells[w]
        sel, lens, adv = slots[f]
        p = pops[w]
        ext = [bin_ext(p[k], sel[k], cf, ie) for k in range(BINS)]
        s = simulated_signal(ext, lens)
        signals.append(s)
        sses[w] = sat(sses[w] + square_error(meas[f], s), 0, SSE_MAX)
        pops[w] = bin_update(p, ext, adv)
    return signals, sses


# Grid search

def level_steps(lo, hi):
    """Axis step per level 0 to 3."""
    step0 = (hi - lo) // 3
    step1 = max(1, step0 >> 1)
    step2 = max(1, step1 >> 1)
    return [step0, step1, step2, step2]


def axis_points(level, lo, hi, win, step):
    if level == 0:
        return [lo + i * step for i in range(4)]
    return [sat(win + (i - 1) * step, lo, hi) for i in range(4)]


def grid_points(level, cfg, win_cf, win_ie):
    """16 rate pairs (cf, ie) of one well's grid, point k = 4i + j."""
    cf_step = level_steps(cfg.cf_lo, cfg.cf_hi)[level]
    ie_step = level_steps(cfg.ie_lo, cfg.ie_hi)[level]
    cfs = axis_points(level, cfg.cf_lo, cfg.cf_hi, win_cf, cf_step)
    ies = axis_points(level, cfg.ie_lo, cfg.ie_hi, win_ie, ie_step)
    return [(cfs[k >> 2], ies[k & 3]) for k in range(POINTS)]


def passes(lanes):
    return -(-POINTS // lanes)


def pass_points(q, lanes):
    """Point index per lane of pass q, None for an idle lane."""
    return [q * lanes + l if q * lanes + l < POINTS else None
            for l in range(lanes)]


def pass_argmin(lane_sse):
    """Lowest SSE of one pass, ties to the lowest lane: (lane, sse)."""
    best = None
    for lane, sse in enumerate(lane_sse):
        if sse is None:
            continue
        if best is None or sse < best[1]:
            best = (lane, sse)
    return best


def run_level(slots, meas, points, lanes):
    """One level over its passes, best reset at its start: (k, sse)."""
    best_k = None
    best_sse = None
    for q in range(passes(lanes)):
        lane_sse = []
        for k in pass_points(q, lanes):
            if k is None:
                lane_sse.append(None)
                continue
            _, sse = simulate_point(slots, meas, *points[k])
            lane_sse.append(sse)
        lane, sse = pass_argmin(lane_sse)
        if best_sse is None or sse < best_sse:
            best_k = q * lanes + lane
            best_sse = sse
    return best_k, best_sse


def replay(slots, meas, points, k_win, lanes):
    """Level-2 pass holding the winner: RSM words, one W-bit value per lane."""
    width = rsm_width(lanes)
    q = k_win // lanes
    lane_words = []
    for k in pass_points(q, lanes):
        cf, ie = points[k] if k is not None else (0, 0)
        sig, _ = simulate_point(slots, meas, cf, ie)
        lane_words.append([rsm_narrow(s, width) for s in sig])
    return [[lane_words[l][f] for l in range(lanes)] for f in range(FLOWS)]


def fit_well(meas, cfg, lanes=4, trace=None):
    """Grid levels 0 to 2, replay, recall, level 3: (cf, ie, sse)."""
    # key flows carry their known calls, before and after the recall
    key = cfg.key_calls[:cfg.key_len]
    calls = [key[f] if f < cfg.key_len else trial_call(meas[f], f, cfg.ie_est)
             for f in range(FLOWS)]
    slots = flow_selects(calls, cfg.flow_order)
    win_cf = win_ie = 0
    points = None
    k = None
    for level in range(3):
        points = grid_points(level, cfg, win_cf, win_ie)
        k, sse = run_level(slots, meas, points, lanes)
        win_cf, win_ie = points[k]
        if trace is not None:
            trace.append((level, k, sse, points[k]))
    rsm = replay(slots, meas, points, k, lanes)
    width = rsm_width(lanes)
    lane = k % lanes
    calls = [key[f] if f < cfg.key_len
             else recall_call(calls[f], meas[f], rsm[f][lane], width)
             for f in range(FLOWS)]
    slots = flow_selects(calls, cfg.flow_order)
    points = grid_points(3, cfg, win_cf, win_ie)
    k, sse = run_level(slots, meas, points, lanes)
    if trace is not None:
        trace.append((3, k, sse, points[k]))
    cf, ie = points[k]
    return cf, ie, sse


def fit_group(wells, cfg, lanes=4):
    """wells: eight raw sample lists or None for a masked slot.
    Returns per slot None or a dict of the result fields."""
    results = []
    for raw in wells:
        if raw is None:
            results.append(None)
            continue
        meas, mean0, gain, status = normalize_well(raw, cfg)
        cf, ie, sse = fit_well(meas, cfg, lanes)
        if sse == SSE_MAX:
            status |= SSE_SAT
        results.append(dict(cf=cf, ie=ie, sse=sse, offset=mean0,
                            gain=gain, status=status))
    return results


# Results

def result_beats(well_number, slot, result):
    """Two rs_ beats of one well as 65-bit values {rs_tlast, rs_tdata}."""
    beat0 = (result["cf"]
             | result["ie"] << 16
             | slot << 32
             | result["status"] << 36
             | (well_number & 0xFFFF) << 48)
    beat1 = (result["sse"]
             | (result["offset"] & 0xFFFF) << 32
             | result["gain"] << 48)
    return [beat0, (1 << 64) | beat1]


# Well stream

def beat_word(samples, tlast=0, tuser=0):
    """ws_ beat {tuser, tlast, tdata} from eight signed samples."""
    data = 0
    for i, x in enumerate(samples):
        data |= (x & 0xFFFF) << (16 * i)
    return (tuser << 129) | (tlast << 128) | data


def well_beats(raw, last_of_run=False):
    beats = []
    for b in range(8):
        beats.append(beat_word(raw[8 * b:8 * b + 8], int(b == 7),
                               int(last_of_run and b == 7)))
    return beats


# Engine

class Engine:
    """Whole block: control writes and reads, well framing, groups, results.

    Control writes are applied before the beat with their index; a group
    takes the set committed when its first beat arrives. Wells are framed by
    count, eight beats a well; a beat whose ws_tlast differs from
    (beat index == 7) counts in FRAME_ERRORS and is used as usual."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.shadow = dict(SHADOW_RESET)
        self.committed = Config()
        self.configured = False
        self.error = 0
        self.wells_out = 0
        self.groups_done = 0
        self.loop_lat = 0
        self.frame_errors = 0
        self.results = []
        self.group = None
        self.well = []
        self.run_end = False

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == CTRL:
            if data & 1:
                self.committed = Config(self.shadow)
                self.configured = True
        elif addr == KEY:
            if key_valid(data):
                self.shadow[KEY] = data & WRITE_MASK[KEY]
            else:
                self.error |= 1
        elif addr in (CF_BOUNDS, IE_BOUNDS):
            if bounds_valid(data):
                self.shadow[addr] = data & WRITE_MASK[addr]
            else:
                self.error |= 2
        elif addr in WRITE_MASK:
            self.shadow[addr] = data & WRITE_MASK[addr]
        elif addr == ERROR:
            self.error &= ~data & 3

    def read(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr in self.shadow:
            return self.shadow[addr]
        if addr == ERROR:
            return self.error
        if addr == STATUS:
            busy = self.group is not None or bool(self.well)
            return int(self.configured) | int(busy) << 1
        if addr == WELLS_OUT:
            return self.wells_out
        if addr == GROUPS_DONE:
            return self.groups_done
        if addr == LOOP_LAT:
            return self.loop_lat
        if addr == GEOMETRY:
            return self.lanes << 8 | passes(self.lanes)
        if addr == FRAME_ERRORS:
            return self.frame_errors
        return 0

    def beat(self, value):
        tuser = (value >> 129) & 1
        tlast = (value >> 128) & 1
        data = value & ((1 << 128) - 1)
        if self.group is None:
            self.group = dict(cfg=self.committed, wells=[])
        self.well.extend(to_signed(data >> (16 * i), 16) for i in range(8))
        well_end = len(self.well) == FLOWS
        if tlast != well_end:
            self.frame_errors = min(self.frame_errors + 1, COUNT_MAX)
        self.run_end |= bool(tuser)
        if not well_end:
            return
        self.group["wells"].append(self.well)
        self.well = []
        if self.run_end or len(self.group["wells"]) == WELLS:
            self.fit(self.group)
            self.group = None
            self.run_end = False

    def fit(self, group):
        wells = group["wells"] + [None] * (WELLS - len(group["wells"]))
        results = fit_group(wells, group["cfg"], self.lanes)
        for slot, result in enumerate(results):
            if result is None:
                continue
            self.results.extend(result_beats(self.wells_out, slot, result))
            self.wells_out += 1
        self.groups_done += 1
        self.loop_lat = LOOP_LATENCY

    def run(self, beats, writes):
        """beats: ws_ values; writes: (beat_index, addr, data) in file order."""
        pending = list(writes)
        indices = [w[0] for w in pending]
        if indices != sorted(indices):
            raise ValueError("control writes out of beat order")
        for index, value in enumerate(beats):
            while pending and pending[0][0] <= index:
                self.write(*pending.pop(0)[1:])
            self.beat(value)
        for write in pending:
            self.write(*write[1:])
        return self.results
