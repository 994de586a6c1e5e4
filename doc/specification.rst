phe_engine block specification
==============================

``phe_engine`` fits, for every well of a DNA sequencing run, the carry-forward
(CF) and incomplete-extension (IE) rates that the base caller needs. Wells
arrive as 64 flows of raw signal on a 128-bit AXI4-Stream. The engine
normalizes each well from its key flows, makes trial base calls, simulates the
phasing of the well's strand population for 16 candidate rate pairs at a time
on ``LANES`` parallel lanes, refines the grid three times, and returns one
result per well on a 64-bit AXI4-Stream. The block is flat, in ASAP7, with
``core_clk`` at 833 ps (release 1.2) and ``cfg_clk`` at 5 ns. The Python reference model
(``model/phe_model.py``) is bit-exact at every rounding point below and is the
source of every expected value.

This document is the contract for the RTL, the reference model and the
testbench. The plan of record fixes the names; where the statement of work and
this text disagree, the statement of work stands.

Targets
-------

================================  ===========================================
item                              figure
================================  ===========================================
``core_clk``                      833 ps (1,200 MHz) from release 1.2; 938 ps (1,066 MHz) is the longest period it serves
``cfg_clk``                       5 ns (200 MHz), asynchronous
scan shift                        10 ns on both clock ports
setup corner                      SS 0.63 V 100 C, 5% OCV early and late
hold corners                      SS and FF
uncertainty, setup                28 ps ``core_clk``, 150 ps ``cfg_clk``
uncertainty, hold                 8 ps
input/output delay ``ws_``        375 ps
input/output delay ``rs_``        470 ps
input/output delay ``ring_``      330 ps
input/output delay ``ctl_``       2.25 ns
lane loop latency                 at most 8 cycles (exactly 8 by design)
ring latency                      exactly 2 cycles
throughput                        at most 1,650 cycles per well at 4 lanes
outline                           1.5:1, long edges west and east
starting utilization              54%
signal layers                     M1 to M7; M8 and M9 power
static IR drop                    3% per rail, 1.5 mW per macro
SLVT share                        at most 35% of cells
clone loads                       at most 24 per broadcast, rate or stall copy
loop stage balance                worst setup slacks within 100 ps
================================  ===========================================

Products
--------

One RTL serves two products, which differ only in ``LANES``. The lane count
reaches the build as the define ``PHE_LANES``, the default of ``phe_engine``'s
``LANES`` parameter (3 when it is not set), so that no bench or top overrides
a parameter.

==================  ======  ============  ==========  ===========================  =========================
product             LANES   ``GEOMETRY``  passes      design file                  sign-off configuration
==================  ======  ============  ==========  ===========================  =========================
``phe_engine``      3       0x0306        6 a level   ``design.json``              ``signoff/phe_engine.toml``
``phe_engine_l4``   4       0x0404        4 a level   ``design_l4.json``           ``signoff/phe_engine_l4.toml``
==================  ======  ============  ==========  ===========================  =========================

Each product's figures come from run 31, the release run of release 1.6,
which rebuilt run 30's layout byte for byte, both at ``core_clk`` 833 ps:

===============================  ============================  ============================
figure                           ``phe_engine``                ``phe_engine_l4``
===============================  ============================  ============================
die, W-E by N-S                  135.810 x 202.500 um          147.690 x 220.320 um
synthesized, placed cells        85,681; 90,974                104,565; 110,648
scan flip-flops, chains          14,861 registers, 14,855 in   17,879 registers, 17,873 in
                                 16 chains                     16 chains
passes a level, cycles a well    6; 1,799                      4; 1,247
setup at SS, hold at SS and FF   +15.3 ps; +22.2, +8.1 ps      +19.4 ps; +21.8, +7.1 ps
clock skew, insertion at TT      39.3, 265.5 ps                34.6, 292.7 ps
power at TT, workload            54.30 mW                      64.35 mW
cell area                        13,004.2 um2                  15,804.2 um2
static IR drop                   0.642%                        0.665%
===============================  ============================  ============================

Hold ECO 1 (``phe_engine_l4_eco1``, implementation plan, section Hold ECO
on the derivative) was the derivative's hand-off in release 1.4 only. It
belongs to release 1.3's database and runs at ``v1.4``; ``eco/``,
``signoff/phe_engine_l4_eco1.toml`` and ``views_l4_eco1/`` stay in the tree
outside the build and CI.

Both products have the same top module, ports, clocks, modes and memories,
and their hand-off views the same cell name, ``phe_engine``, as the level
name is fixed. A top that uses both products renames one of them in all its
views (integration notes, section The four-lane derivative).
The four-lane derivative is timed at 833 ps only, and its throughput is at
most 1,650 cycles a well at four passes a level, with no scaling. At four lanes the RSM word still
holds four 16-bit signals (W = 16), and each cycle's measured signal, trial
call and stall reach 24 bins in place of 18.

Ports
-----

All ports but the control port, ``cfg_clk`` and the scan ports are timed on
``core_clk``.

=====================  ===  ======  =====  ===============================================
port                   dir  width   edge   function
=====================  ===  ======  =====  ===============================================
``core_clk``           in   1       N      core clock
``cfg_clk``            in   1       N      control port clock
``rst_n``              in   1       N      reset, active low, asynchronous
``ws_tdata``           in   128     W      well stream data, eight 16-bit raw samples
``ws_tvalid``          in   1       W      well stream valid
``ws_tlast``           in   1       W      last beat of a well (beat 7), checked only
``ws_tuser``           in   1       W      last beat of a run
``ws_tready``          out  1       W      well stream ready
``ring_in_data``       in   256     W      raw-frame ring input
``ring_in_valid``      in   1       W      raw-frame ring valid
``rs_tdata``           out  64      E      result stream data
``rs_tvalid``          out  1       E      result stream valid
``rs_tlast``           out  1       E      last beat of a result (beat 1)
``rs_tready``          in   1       E      result stream ready
``ring_out_data``      out  256     E      raw-frame ring output
``ring_out_valid``     out  1       E      raw-frame ring valid
``ctl_req``            in   1       N      register request (``cfg_clk``)
``ctl_we``             in   1       N      write when 1, read when 0
``ctl_addr``           in   8       N      byte address
``ctl_wdata``          in   32      N      write data
``ctl_ack``            out  1       N      one-cycle acknowledge
``ctl_rdata``          out  32      N      read data, valid with ``ctl_ack``
``scan_en``            in   1       N      scan shift enable
``scan_mode``          in   1       N      scan test mode
``scan_in``            in   16      N      scan chain inputs
``scan_out``           out  16      N      scan chain outputs
=====================  ===  ======  =====  ===============================================

Formats and arithmetic
----------------------

===========================  =====================================================
quantity                     format
===========================  =====================================================
raw signal                   16-bit signed integer
normalized signal ``m``      Q4.12 signed, 16 bits (-8 to +8 - 2^-12)
population ``p``             Q0.16 unsigned, 16 bits (0xFFFF is the full strand)
rate CF, IE                  14-bit unsigned, units of 2^-14
trial call ``c``             4-bit homopolymer length, 0 to 15
simulated signal ``s``       Q4.12, 0 to 0x7FFF
SSE                          32-bit unsigned, saturating
===========================  =====================================================

``rne(x, n)`` is ``x / 2^n`` rounded to the nearest integer, ties to even, for
signed or unsigned ``x``: with ``q = floor(x / 2^n)`` and ``r = x - q * 2^n``,
the result is ``q + 1`` when ``r > 2^(n-1)`` or when ``r = 2^(n-1)`` and ``q``
is odd, else ``q``. ``sat(x, lo, hi)`` clamps. Every product is rounded with
``rne``; every sum saturates at its declared width.

Key normalization
-----------------

A well is 64 flows in eight beats. Beat ``b`` carries flows ``8b`` to
``8b + 7``, flow ``8b + i`` in ``ws_tdata[16i + 15 : 16i]``. The key is flows
0 to ``K - 1`` with known calls ``key_calls[i]`` (0 or 1), ``K`` from 2 to 16.
With ``n1`` key flows called 1 and ``n0 = K - n1`` called 0 (both at least 1):

- ``sum0``, ``sum1``: sums of the raw key samples called 0 and 1 (exact).
- ``mean0 = sat(rne(sum0 * R[n0], 16), -32768, 32767)``, ``mean1`` alike, with
  ``R[n] = round(65536 / n)``: 65536, 32768, 21845, 16384, 13107, 10923, 9362,
  8192, 7282, 6554, 5958, 5461, 5041, 4681, 4369 for ``n`` = 1 to 15.
- ``gain = mean1 - mean0``. A gain below 1 is clamped to 1 and sets status bit
  0 (``GAIN_CLAMP``). The gain is then 1 to 65535.
- ``e`` is the bit length of ``gain`` (1 to 16) and
  ``recip = floor((2^(15 + e) - 1) / gain)``, a 16-bit value from 32768 to
  65535, computed by a sequential divider.
- For each flow: ``d = sat(raw - mean0, -32768, 32767)`` and
  ``m = sat(rne(d * recip, 3 + e), -32768, 32767)``.

The result carries ``mean0`` as the offset and ``gain``.

Trial calls
-----------

Key flows (``f < K``) carry their known calls ``key_calls[f]`` in TCM, at the
start and after the recall. The initial call of any other flow ``f`` uses the
configured IE estimate: ``c0 = sat(rne(m * (2^15 + (f + 2) * ie_est), 27), 0, 15)``.
The factor is 1 + (f / 2 + 1) x IE, because the in-phase strand loses IE at
every homopolymer it incorporates, which is about one every two flows before
``f`` in a cyclic order of four nucleotides, and once more at flow ``f``.
``cf_est`` is stored and reads back; the trial caller does not use it.

The recall after the replay re-calls flows ``K`` to 63. It uses the winner's simulated signal ``s`` at width
``W`` (``Q4.(W-4)``): ``d = m - s * 2^(16 - W)`` (17-bit signed) and
``c1 = sat(c0 + rne(d, 12), 0, 15)``.

Phasing simulation
------------------

The trial calls define the template. The in-phase strand incorporates one
homopolymer at every flow with a nonzero call. A well's strands are held in six
population bins: bin 0 is in phase, bin ``k`` (1 to 5) lags the in-phase
strand by ``k`` homopolymers. The engine keeps, per well, the history of the
last five homopolymers that the in-phase strand incorporated,
``hist[1..5]`` (most recent first), each a valid bit, a nucleotide and a
length. A pass starts each well with ``p = {0xFFFF, 0, 0, 0, 0, 0}`` and an
empty history.

Flow ``f`` has nucleotide ``n_f`` from the flow order (A = 0, C = 1, G = 2,
T = 3) and call ``c = c[f]``. With ``adv = (c > 0)``:

- bin 0: ``sel = EXT`` if ``adv``, else ``NONE``; ``len = c``.
- bin ``k`` >= 1: ``sel = EXT`` if ``hist[k]`` is valid and its nucleotide is
  ``n_f``; else ``CF`` if ``f > 0``, ``hist[k]`` is valid and its nucleotide is
  ``n_(f-1)``; else ``NONE``. ``len = hist[k].len``.

For each bin, with the lane's rates for the well:
``q = rne(p * IE, 14)`` for ``EXT`` and ``rne(p * CF, 14)`` for ``CF``.
The extending part is ``ext = p - q`` for ``EXT``, ``ext = q`` for ``CF`` and
0 for ``NONE``.

A strand that extends advances one homopolymer; the reference advances by
``adv``. The new bins are, with ``s = k - adv`` and terms outside 0 to 5 taken
as 0:

``p'[k] = sat(sat(p[s] - ext[s], 0, 65535) + ext[s + 1], 0, 65535)``

so population that falls behind bin 5 leaves the window. Strands ahead of the
in-phase strand are not modelled: the trial calls give no template beyond the
current flow without a look-ahead. Carry-forward therefore acts on lagging
strands whose next base is the previous flow's nucleotide.

The simulated signal is ``sum = sum over bins of ext[k] * len[k]`` and
``s = sat(rne(sum, 4), 0, 32767)`` (Q4.12). The error is ``err = m - s``
(17-bit signed), the square ``sq = rne(err * err, 8)``, and
``SSE = sat(SSE + sq, 0, 2^32 - 1)`` over the 64 flows. An SSE that reaches
2^32 - 1 sets status bit 1 (``SSE_SAT``) when it is the final one.

After flow ``f``, when ``adv``, the history shifts: ``hist[k + 1] = hist[k]``
and ``hist[1] = (valid, n_f, c)``.

Grid search
-----------

A grid is 16 points, ``k = 4i + j`` with CF index ``i`` and IE index ``j``
(0 to 3). Bounds ``cf_lo``, ``cf_hi``, ``ie_lo``, ``ie_hi`` come from the
group's configuration, with ``lo <= hi``.

=====  ==========================================  =====================================
level  points on each axis                         step
=====  ==========================================  =====================================
0      ``lo + i * step0``                          ``step0 = floor((hi - lo) / 3)``
1      ``sat(win + (i - 1) * step, lo, hi)``       ``max(1, step0 >> 1)``
2      ``sat(win + (i - 1) * step, lo, hi)``       ``max(1, step1 >> 1)``
3      ``sat(win + (i - 1) * step, lo, hi)``       ``step2``
=====  ==========================================  =====================================

``win`` is the well's winner of the previous level. A level takes
``P = ceil(16 / LANES)`` passes; lane ``l`` of pass ``q`` evaluates point
``k = q * LANES + l``, and a lane with ``k >= 16`` is idle (rates 0, no
argmin entry). The per-well best resets at the start of every level. In a pass,
the lane with the lowest SSE wins, ties to the lowest lane; across passes a
strictly lower SSE replaces the best, so ties go to the earlier point.

After level 2 the replay pass re-runs, for each well, the level-2 pass
``floor(k_w / LANES)`` that holds its winner ``k_w``, and writes every lane's
simulated signal to RSM. The recall sweep then re-calls every flow of every
well from the winner's lane ``k_w mod LANES`` and writes the new calls to
TCM. Level 3 runs on the new calls with the level-2 step around the level-2
winner. The level-3 best is the result.

Fit sequence
------------

==========  ====================================================  ===========================
phase       work                                                  cycles
==========  ====================================================  ===========================
normalize   key means, gain, reciprocal, 64 flows into NSM        overlapped with the previous group
trial call  initial calls into TCM                                overlapped
level 0     ``P`` passes                                          ``P`` x (512 + turnaround)
level 1, 2  ``P`` passes each                                     ``2P`` x (512 + turnaround)
replay      one pass, lanes' signals into RSM                     512 + turnaround
recall      512 (flow, well) slots from RSM, NSM, TCM             about 560
level 3     ``P`` passes                                          ``P`` x (512 + turnaround)
result      two beats per well                                    overlapped
==========  ====================================================  ===========================

``LANES`` is 3 in this build, the lowest count that the statement of work
accepts (implementation plan, section Size), so ``P`` = 6. The throughput limit
of 1,650 cycles a well holds at four lanes, and at ``LANES`` lanes it scales
with the passes per level: a measured figure ``C`` at ``P`` passes is compared
as ``C x 4 / P``. The README's table gives the measured figure and its run.
The recall starts after the replay has drained; the two RSM banks hold flows
0 to 31 and 32 to 63.

Known limitations
-----------------

- Strands ahead of the in-phase strand are not simulated, so carry-forward
  acts only on lagging strands. At IE = 0 the CF axis changes nothing. On
  the synthetic wells of the generated cases the fitted CF lies high: on the
  workload case (40 wells, true CF and IE 30 to 400 units of 2^-14, mean
  true IE 192, bounds 0 to 600, ``ie_est`` 100 as the case sets it), the
  mean CF error is 288 units and 35 of the 40 CF fits lie above the truth
  (mean signed error +249, median +276), while the mean IE error is 42
  units. The mean CF error of the other cases is 191 to 264 units, and of IE
  31 to 62 units, but 93 in the recall case, whose IE bounds leave out most
  of its true rates, and 98 with the two-flow key (``ie_est`` 0). The figures
  are the reference model's fits of those cases (the case generator prints
  each case's mean errors), and the RTL matches the model bit for bit on
  every bench run, so it has the same bias.
- The fitted IE lies low, and less so the nearer ``ie_est`` is to the truth.
  On the workload case's wells the mean IE error is 56 units at ``ie_est``
  0 (signed -52), 42 at 100 (-38) and 30 at the true mean 192 (-23). Fed
  back as ``ie_est``, the mean fitted IE settles at 165 from 192 (170, 165,
  165). The model test ``test_ie_estimate_feedback`` requires at most 35
  units at the true mean, no more than at 0 and 100, and every fed-back
  estimate within 40 units of the truth.
- The population never exceeds 0xFFFF and the SSE of 64 flows stays below
  2^30, so the bin saturation and ``SSE_SAT`` cannot be reached from the
  ports. Both are implemented and tested in the model.
- The RTL leaves out the two saturations of the bin update: the population
  total starts at 0xFFFF and never grows, so they never act, and the RTL
  matches the model on every bench run. The SSE accumulator is 30 bits for
  the same reason (64 squares stay below 2^30).
- Masked slots of a partial group are recalled with the rest; no result
  leaves for them.
- ``grid_ctrl``'s arrival queue holds one group: a group starts only in a
  free bank, and a bank is freed one cycle before the waiting group is popped,
  so a third group is never ready while one waits. An assertion in
  ``grid_ctrl`` checks it on every bench run.
- A lane's clock gate is checked quiet while the lane is idle in the lane unit
  bench only; the top bench sees no port effect of a gate left open.

Well framing
------------

Wells are framed by count. Every eight accepted beats make a well, counted
from reset, and beat ``b`` of a well is accepted beat ``8n + b``. A beat is
accepted when ``ws_tvalid`` and ``ws_tready`` are both 1 at a rising edge of
``core_clk``.

``ws_tlast`` is checked on every accepted beat. An accepted beat whose
``ws_tlast`` differs from (beat index == 7) is a framing error, which adds 1
to ``FRAME_ERRORS``. Two kinds occur: ``ws_tlast`` missing on beat 7, and
``ws_tlast`` on one of beats 0 to 6. The beat is accepted and used as any
other beat, so a framing error changes no result and does not move the well
boundary. ``ws_tlast`` is not looked at in a cycle without a transfer.

``FRAME_ERRORS`` is 32 bits, saturates at 2^32 - 1 and is cleared by reset
only. It reaches the control port in the status snapshot, as ``WELLS_OUT``
does.

Groups and configuration
------------------------

Eight wells form a group, fitted together from one NSM bank. Groups alternate
between NSM0 and NSM1. Wells are numbered in arrival order within the group
(slot 0 to 7). ``ws_tuser`` on a beat closes the run: the partial group is
fitted with its missing wells masked, and no result leaves for a masked slot.
The next beat after ``ws_tuser`` starts a new group.

Configuration is written to shadow registers on ``cfg_clk`` and applied by a
commit write. The commit carries the whole set to ``core_clk`` by a toggle
handshake with the data held stable, and its acknowledge returns only once the
core holds the set. ``key_norm`` copies the committed set into the bank's own
set when it starts the group's first well in that bank, which happens only
once the bank's previous group has handed its last result to the two-beat
output buffer (``phe_engine`` interface, section Well stream in), so a stalled
``rs_tready`` holds it back past the end of that fit. A commit therefore never
changes a group in flight, and a group accepted into the skid buffer while both
banks are busy still gets the set that is committed when it enters its bank.

After reset ``ws_tready`` stays low until the first commit has reached the
core.

Results
-------

Two beats per unmasked well, ``rs_tlast`` on beat 1. Results leave in the
order in which their wells arrived, within a group and across groups.

====  =========  ==================================================
beat  bits       field
====  =========  ==================================================
0     13:0       CF (2^-14)
0     29:16      IE (2^-14)
0     34:32      slot in the group
0     39:36      status: bit 0 ``GAIN_CLAMP``, bit 1 ``SSE_SAT``
0     63:48      well number, counted from 0 after reset over unmasked wells (a masked slot takes
                 none), modulo 2^16
1     31:0       SSE
1     47:32      offset (``mean0``, signed)
1     63:48      gain
====  =========  ==================================================

Unlisted bits are 0.

Control registers
-----------------

The port is on ``cfg_clk``. The host drives ``ctl_req`` with ``ctl_we``,
``ctl_addr`` and ``ctl_wdata`` and holds them until ``ctl_ack``; the engine
pulses ``ctl_ack`` for one cycle with ``ctl_rdata`` for a read. The host drops
``ctl_req`` for at least one cycle between requests.

=======  ================  ===  ==========  =========================================================
address  name              RW   reset       fields
=======  ================  ===  ==========  =========================================================
0x00     ``ID``            RO   0x50484531  block identity
0x04     ``CTRL``          WO   0           bit 0 ``COMMIT``: apply the shadow set; acknowledged once the core holds it.
                                            A write with bit 0 clear commits nothing, and a read returns 0
0x08     ``KEY``           RW   0x00020002  4:0 ``key_len``, 31:16 ``key_calls``
0x0C     ``CF_BOUNDS``     RW   0           13:0 ``cf_lo``, 29:16 ``cf_hi``
0x10     ``IE_BOUNDS``     RW   0           13:0 ``ie_lo``, 29:16 ``ie_hi``
0x14     ``RATE_EST``      RW   0           13:0 ``cf_est``, 29:16 ``ie_est``
0x18     ``FLOW_ORDER0``   RW   0x93939393  2 bits a flow, flows 0 to 15 (TACG repeated)
0x1C     ``FLOW_ORDER1``   RW   0x93939393  flows 16 to 31
0x20     ``FLOW_ORDER2``   RW   0x93939393  flows 32 to 47
0x24     ``FLOW_ORDER3``   RW   0x93939393  flows 48 to 63
0x28     ``ERROR``         W1C  0           bit 0 key write refused, bit 1 bounds write refused
0x30     ``STATUS``        RO   0           bit 0 configured, bit 1 busy: 1 from the end of a group's normalization
                                            until its bank is freed, and while ``rs_tvalid`` is 1
0x34     ``WELLS_OUT``     RO   0           results sent
0x38     ``GROUPS_DONE``   RO   0           groups fitted
0x3C     ``LOOP_LAT``      RO   0           7:0 lane loop round trip in cycles, from the last pass
0x40     ``GEOMETRY``      RO   see text    7:0 passes per level ``P``, 15:8 ``LANES``
0x44     ``FRAME_ERRORS``  RO   0           31:0 framing errors of the well stream, saturating at 2^32 - 1
=======  ================  ===  ==========  =========================================================

``GEOMETRY`` is a constant of the build: 0x0306 at ``LANES`` = 3 and 0x0404
at ``LANES`` = 4.

A ``KEY`` write with ``key_len`` outside 2 to 16, or without both a 0 and a 1
among ``key_calls[key_len-1:0]``, is refused: the register keeps its value and
``ERROR`` bit 0 is set. A bounds write with ``lo > hi`` is refused alike and
sets bit 1. Bits outside the listed fields are ignored on write and read as 0.
Other addresses read 0 and ignore writes; every request is
acknowledged. The status registers (``STATUS`` bit 1, ``WELLS_OUT``,
``GROUPS_DONE``, ``LOOP_LAT`` and ``FRAME_ERRORS``) are one snapshot copied
from ``core_clk`` continuously. A read returns them as they stood less than 6
``cfg_clk`` cycles (30 ns) before the edge that takes it, so it counts every
result and framing error whose beat transferred at least that long before.

Memories
--------

=========  ======================  ==========================================  =========================================
name       macro                   role                                        map
=========  ======================  ==========================================  =========================================
NSM0, 1    ``fakeregfile_128x64``  normalized signals, one group each          addr ``{flow, slot[2]}``, bits ``16 slot[1:0] +: 16``
TCM        ``fakeregfile_64x64``   trial calls of both groups                  addr ``{bank, flow[5:1]}``, bits ``32 flow[0] + 4 slot +: 4``
RSM0, 1    ``fakeram_256x64``      every lane's replay signal                  bank ``flow[5]``, addr ``{flow[4:0], slot}``, bits ``W l +: W``
=========  ======================  ==========================================  =========================================

``W = min(16, floor(64 / LANES))``; the stored value is
``sat(rne(s, 16 - W), 0, 2^(W-1) - 1)``. Macro outputs are registered before
any logic. Each macro has an own behavioural model with its LEF's pins: a
register file writes ``wdata_in`` under ``wmask_in`` on ``wclk`` with
``wen_in`` and reads on ``rclk`` with ``ren_in``; the single-port RAM writes on
``clk`` with ``ce_in`` and ``we_in`` and reads with ``ce_in`` alone. No unit
reads and writes one address in one cycle.

Read data is used only in the cycle that its request marks. A reader
(``bcast`` for NSM and TCM in a pass, ``trial_caller`` for NSM, TCM and RSM
in the recall) registers its read enable and address, and shifts the enable
through a tag of ``RD_LAT`` = 2 stages. With the enable registered at edge
``n``, the macro reads at edge ``n + 1``, the wrapper registers the macro
output at edge ``n + 2``, and the reader takes the wrapper's output at edge
``n + 3``, when the tag's last stage is 1. Every other cycle of the wrapper's
output is ignored: ``bcast`` loads its measurement and call buffers only under
its tags, and ``trial_caller`` uses ``x_meas``, ``x_sig`` and ``x_call`` only
under ``x_valid``.

A macro's output after an edge without a read therefore never reaches a
reader. Between reads the output may hold, change or be unknown, and no port
can see the difference. The NSM read data are all in use (bit 16 is bit 0 of
the sample of slot 1 or slot 5, which enters that well's error and SSE), so a
wrong value read at a marked edge does change results; only the value held
on an idle edge is free. For example, NSM0's read data bit 16 inverted on
every edge without a read is invisible at every port, and the top-level
testbench cannot catch it. The memory unit bench checks the macro models
themselves, including that the output holds between reads, and catches it.

Each macro clock pin has a clock gate of its own in the wrapper (ICG, test
enable on ``scan_en``), opened by its port's access, so a macro is clocked only
at an edge where it reads or writes. The macro acts only under its enables, so
its contents and output are the same as on a free clock. The wrapper's output
register ``rdata`` has a gate too, opened by ``read_done``, the read of the edge
before. It loads the macro's output on exactly the edge after each read, when
that output has changed, and a free register would load the value it already
holds on every other edge, so ``rdata`` is the same as on a free clock in every
cycle after the first read.

========================  ================  =========================  ==========================================
wrapper                   gate              clocks                     enable
========================  ================  =========================  ==========================================
``nsm_ram``, ``tcm_ram``  ``u_rclk_gate``   macro ``rclk``             ``ren``
``nsm_ram``, ``tcm_ram``  ``u_wclk_gate``   macro ``wclk``             ``wen``
``nsm_ram``, ``tcm_ram``  ``u_rdata_gate``  ``rdata``, 64 registers    ``read_done``: ``ren`` at the edge before
``rsm_ram``               ``u_clk_gate``    macro ``clk``              ``ce``
``rsm_ram``               ``u_rdata_gate``  ``rdata``, 64 registers    ``read_done``: ``ce`` and not ``we`` at the
                                                                       edge before
========================  ================  =========================  ==========================================

Every enable comes from a register of its reader or writer (``bcast``,
``trial_caller``, ``key_norm``, ``grid_ctrl``), or is one AND or OR of such
registers (a port that two units share, an NSM bank select), so it settles
early in the cycle and is stable while the gate's latch is open.
``read_done`` is the wrapper's own register on the free clock. Every reader
and writer clears its enables in reset, so the macros are not clocked while
the core is in reset.

The memory unit bench checks each gated clock at every edge: a pulse exactly
where its enable is 1, or ``scan_en`` is 1.

Pipeline
--------

The lane loop has eight register stages; stage 0 is its input register and
stage 7 feeds stage 0, so a well's state returns after exactly eight cycles,
when the same well's next flow arrives (slot ``t`` of a pass is flow
``t >> 3`` of well ``t mod 8``).

=====  ================================================================  ===========================
stage  work ending in the stage's registers                              registers of a bin
=====  ================================================================  ===========================
0      ``p = stay + ext`` (16-bit add) or the first-flow start value;    ``p0``, ``rate0`` (bits
       the bin's rate (IE, CF or 0) by its select, digits 0 and 1        13:3), ``one_lo0`` to
       decoded                                                           ``neg_hi0``
1      ``h = 2^13 + (d0 + 4 d1) p`` (21-bit add), low 4 bits to the      ``h1``, ``zero1``, ``p1``,
       zero flag                                                         ``rate1`` (11 bits)
2      ``h + d2 p`` (19-bit add), low 2 bits to the zero flag            ``h2``, ``zero2``, ``p2``,
                                                                         ``rate2`` (9 bits)
3      digit 3 alike                                                     ``rate3`` (7 bits)
4      digit 4 alike                                                     ``rate4`` (5 bits)
5      digit 5 alike                                                     ``rate5`` (3 bits)
6      digit 6 alike: ``h = floor((2^13 + p (rate - 2^14 r13)) /         ``h6``, ``zero6``, ``p6``,
       2^14)``, zero flag = exact tie                                    ``top6``, ``top_n6``
7      ``q = h + r13 p`` with bit 0 cleared on a tie, ``p - q`` (two     ``stay_src7``,
       16-bit adds); extending and staying parts by the select,          ``ext_src7``
       advance shift across neighbouring bins
=====  ================================================================  ===========================

``d0`` to ``d6`` are the radix-4 Booth digits of the rate. Each stage also
carries ``ext_sel`` (select is EXT), ``adv`` and ``len``, 363 flip-flops a
bin in all.

The cut gives every stage one carry-propagate add of 16 to 21 bits and the
selects in front of it. Two digits a stage in stages 1 to 3
would take fewer registers (``p`` would stop after stage 4), but stages 5 to 7
would then hold a 16-bit subtract, two multiplexers and a 10-bit add, a whole
add less than each digit stage, and their slacks would spread by much more
than the 100 ps allowed. Digits 0 and 1 share stage 1 because the
accumulator input there is the constant 2^13, so that stage still has one
add of two rows. Placed at SS (run 13, the RTL freeze), the eight stages'
worst slacks are 168, 140, 212, 206, 169, 194, 194 and 122 ps (spread 90 ps);
a placement of the lane work alone gave 166, 128, 189, 166, 186, 220, 180 and
160 ps (spread 91 ps). Stages 1 and 7 are the slowest: stage 1's digit
selects each drive a 17-bit row, and stage 7 holds two adds side by side
ahead of the part selects. A first placement, with the
digits of stage 1 decoded in stage 1 and one register of rate bit 13 for
both adds of stage 7 (48 loads), spread the slacks by 115 ps, with stage 1
at 91 ps.

The signal sum, error, square and SSE run outside the loop, fed forward from
stage 7, and the SSE accumulator is its own eight-deep loop. Stage 7 of bin
``k`` holds its own extending part after an advance and bin ``k + 1``'s
without one, so its signal term ``ext_src7 * len`` takes the length of that
bin; without an advance bin 0 is NONE, so its extending part is 0 and the
sum loses no term. The terms, the sum and the error take one stage each; the
square takes two (the upper 24 bits of two rows, then their add; the low 8
bits of the rows never carry). A stalled round is
a bubble: the slot's state recirculates unchanged, and no stall enable reaches
the loop's registers. The stall is decided a round ahead and travels with the
data. A pass issues its 64 rounds back to back; bubbles fill the rounds between
passes.

Broadcast: the measured signal, the bin selects, lengths and advance, and the
stall leave ``bcast`` from one source register each and pass one registered
copy, then one per bin group inside the lane, each copy driving at most 24
loads after placement. The valid (the stall) and the well drive 16 and 11
loads in every lane, so each lane gets its own copy of them. The measured
signal, selects, lengths, advance and the first and last flags drive one load
a lane, so one copy serves all lanes (four loads with the scan link). Clones
carry ``keep``. The error stage takes the slot's measured signal 11 cycles
after the slot stood at the lane input, from one delay line in ``bcast``
(``err_meas``) that serves every lane; a lane uses it only under a valid slot,
during whose travel its datapath clock runs on every cycle, so the free-running
line gives the value that a line in the lane would. Each lane holds the eight wells'
14-bit rate pairs in its own table, as written. The clone stage holds two
one-hot copies of the slot's well for each table (one a 7-bit field), which
select the pair, and each bin takes its rate (IE, CF or 0) into stage 0.
Digits 0 and 1 enter stage 0 decoded (``one``, ``two`` and ``neg`` of each),
so each of those copies drives one partial-product row, 17 to 21 loads.

Fetch: ``bcast`` keeps one 128-bit measurement buffer and one 64-bit call
buffer. Round ``r`` of a pass fetches flow ``r`` while it issues flow
``r - 1``. The NSM reads of wells 0 to 3 and 4 to 7 are requested at phases 0
and 4 and land at the end of phases 3 and 7, in the cycle that issues the
last well of the half they replace. The TCM word of flows ``r`` and ``r + 1``
is requested at phase 4 of an even round and lands at the end of phase 7.

The slot order is fixed, so the results need no sideband: ``argmin`` counts
lane 0's final SSEs to find the well (eight a recorded pass), and
``grid_ctrl`` counts lane 0's simulated signals to find the RSM address
``{flow[4:0], well}`` and bank ``flow[5]`` (512 a pass).

Clocks, resets and modes
------------------------

- ``core_clk`` drives everything but the control port. ``cfg_clk`` drives
  ``ctl_regs`` and its side of the crossings.
- ``rst_n`` is synchronized in each domain by two flip-flops and is a
  synchronous reset everywhere else. In ``scan_mode`` the synchronizers are
  bypassed, so the reset is controllable from the port.
- The minimum reset is ``rst_n`` low for 8 ``cfg_clk`` cycles (40 ns) with both
  clocks running: 48 ``core_clk`` edges at 833 ps (42 at 938 ps). That covers both
  synchronizers and the handshakes. A shorter reset is not supported.
- Each domain enters reset on its second clock edge after ``rst_n`` falls and
  leaves it on its second edge after ``rst_n`` rises. In the two edges before
  entry the domain still works: a ``ws_`` beat can be accepted and is then
  lost, and a control request can be taken and acknowledged. From the cycle
  after the entry edge, ``ws_tready`` and ``rs_tvalid`` are 0 (core domain)
  and ``ctl_ack`` and ``ctl_rdata`` are 0 (cfg domain), so no port transfers
  in reset. Each of these ports is its register ANDed with the domain's reset.
- The core domain enters and leaves reset first, up to two ``cfg_clk`` cycles
  before the cfg domain (11.7 ``core_clk`` cycles on average in bench run
  ``reset``). A ``COMMIT`` taken while the core is in reset and the cfg domain
  is not is lost and never acknowledged.
- A control request held through the release is taken on the third
  ``cfg_clk`` edge after ``rst_n`` rises. A status read after reset returns the
  reset values, not a snapshot from before it.
- Reset of one domain alone does not occur: both synchronizers take the one
  pin. While the core domain is out of reset and the cfg domain is not, the
  core holds its last committed set (none after power-up) and accepts no well.
- Datapath registers have no reset; every valid, state, counter and handshake
  flip-flop has one and runs on the ungated clock.
- The raw-frame ring is outside the functional reset: it forwards every frame
  in exactly two cycles, in reset too, so engines downstream never lose a
  frame. Its valid flip-flops hold an unknown power-up value until two
  ``core_clk`` edges have passed, which the minimum reset covers.
- Clock gates (ICG, test enable on ``scan_en``) cover datapath registers and
  macro clock pins only: each lane (enable: pass issued or drain flag), each
  ring stage's 256 data bits (stage 1 on ``ring_in_valid``, stage 2 on stage
  1's valid), the datapaths of ``key_norm`` and ``res_fmt``, and in each
  memory wrapper every macro clock pin and the output register (see
  Memories). ``trial_caller`` has no gate. The core reset is ORed into every
  gate enable but the memory wrappers', which clock no register that reset
  clears.
- ``func``: ``scan_en`` = 0, ``scan_mode`` = 0. ``shift``: both 1, both clock
  ports at 10 ns.
- Full scan: every flip-flop but the synchronizers' first stages is a scan
  flip-flop, swapped in by the flow. Sixteen chains, at least one for
  ``cfg_clk`` alone, none ending on a synchronizer's first stage.

Bench reset tests
-----------------

Bench run ``reset`` sweeps the minimum reset over two control writes from the
power-up state, then cuts the case's group four times (mid-stream, mid-fit,
with result beat 1 held, and in full).

==========  =====  ============================================================  ==========================================
sweep       steps  write                                                         each step checks
==========  =====  ============================================================  ==========================================
KEY write   30     ``KEY`` in the cfg domain alone, no commit, core idle         ``KEY`` and ``ERROR`` at their reset
                                                                                 values in the first ``cfg_clk`` cycle
``COMMIT``  42     ``CTRL.COMMIT`` with the engine configured and one framing    every status register and ``KEY`` at
                   error counted                                                 reset values; no beat accepted
==========  =====  ============================================================  ==========================================

Each step raises the request three ``cfg_clk`` cycles after a falling
``cfg_clk`` edge and puts ``rst_n``'s fall 0.3 ns after ``core_clk`` edge
``step - L`` of the request. Edge 1 is the request's first ``core_clk`` edge,
strictly after the raise, and L is the number of whole ``core_clk`` periods in
the three ``cfg_clk`` cycles (18 at 833 ps). The bench takes both from
``core_clk`` as it generates it, so each step moves the reset by exactly one
core edge at any period. The KEY write sweep must reach ``cfg_clk`` edges 0
to 3 of the request; the ``COMMIT`` sweep must reach ``cfg_clk`` edges 0 to
one past the acknowledge and every ``core_clk`` edge between the first and
the last it reaches. Up to release 1.1 each reset counted from the falling
``cfg_clk`` edge instead, which missed core edge 0 at 833 ps (design review,
K6).

Crossings
---------

==========================  =======================  ======================================
crossing                    scheme                   bound
==========================  =======================  ======================================
``rst_n`` into each domain  reset synchronizer       one ``core_clk`` period
commit toggle, cfg to core  two-flop synchronizer    one ``core_clk`` period
commit data, cfg to core    qualified by the toggle  one ``core_clk`` period, held stable
acknowledge, core to cfg    two-flop synchronizer    one ``core_clk`` period
status toggle, core to cfg  two-flop synchronizer    one ``core_clk`` period
status data, core to cfg    qualified by the toggle  one ``core_clk`` period, held stable
==========================  =======================  ======================================

The commit data is the shadow set itself. ``ctl_regs`` takes no request from
the commit write until its acknowledge, which returns only after the core has
captured the set, so the shadow set stays stable through the crossing. The
status data is held in ``stat_hold`` on the core side.

Loop latency measurement
------------------------

Lane 0 carries a marker bit in its loop's control sideband. At each pass's
first slot a counter starts; it stops when the marker re-enters stage 0, and
the count is ``LOOP_LAT``. The value is 8.
