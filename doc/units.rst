phe_engine unit interfaces
==========================

The units below connect inside ``phe_engine``. Every unit runs on ``core_clk``
(port ``clk``) with the synchronized active-high reset ``rst`` unless noted.
Shared types and constants are in ``rtl/phe_pkg.sv`` (``cfg_t``, ``stat_t``,
``SEL_*``). Handshakes are valid/ready unless a pulse is stated. ``bank`` is
the NSM bank of a group (0 or 1).

Unit owners and files
---------------------

==================  ===========================================  ======================================
unit                files                                        contents
==================  ===========================================  ======================================
``lane``            ``rtl/lane.sv``                              population loop, signal, error, SSE, rate table
``bcast``           ``rtl/bcast.sv``                             NSM/TCM readers, history, selects, clone stage 1
``argmin``          ``rtl/argmin.sv``                            per-pass lane compare, per-well best
``grid_ctrl``       ``rtl/grid_ctrl.sv``                         levels, passes, grid points, rate writes, replay, recall, result hand-off
``trial_caller``    ``rtl/trial_caller.sv``                      initial calls, recall sweep, TCM writer
``ws_if``           ``rtl/ws_if.sv``                             AXI4-Stream skid buffer, framing check
``key_norm``        ``rtl/key_norm.sv``                          key means, reciprocal, scaler, NSM writer, bank sets
``res_fmt``         ``rtl/res_fmt.sv``                           per-bank well info, result beats, output skid
``ring``            ``rtl/ring.sv``                              two gated register stages
``ctl_regs``        ``rtl/ctl_regs.sv``                          register file on ``cfg_clk``
``cdc``             ``rtl/cdc.sv``                               commit and status handshakes
wrappers            ``rtl/sync2.sv``, ``rtl/rst_sync.sv``,       two-flop synchronizer, reset synchronizer,
                    ``rtl/clk_gate.sv``, ``rtl/nsm_ram.sv``,     ICG, memory wrappers with registered outputs
                    ``rtl/tcm_ram.sv``, ``rtl/rsm_ram.sv``
macro models        ``rtl/mem/fakeregfile_128x64.sv``,           behavioural models with the LEF's pins
                    ``rtl/mem/fakeregfile_64x64.sv``,
                    ``rtl/mem/fakeram_256x64.sv``
top                 ``rtl/phe_engine.sv``                        instances and glue only
==================  ===========================================  ======================================

Slot bundle, ``bcast`` to ``lane``
----------------------------------

``bcast`` presents one slot a cycle to every lane, from its clone-stage-1
registers: one copy per lane of ``slot_valid`` and ``slot_well``, one copy
shared by the lanes of every other field. Slot ``t`` of a pass is flow
``t >> 3`` of well ``t & 7``. A bubble has ``slot_valid`` = 0 (the stall).

=================  =====  ===========================================
signal             width  meaning
=================  =====  ===========================================
``slot_valid``     1      round issued (0: stall, state recirculates)
``slot_first``     1      flow 0: start from ``{0xFFFF, 0 x5}``
``slot_last``      1      flow 63: SSE final after this slot
``slot_well``      3      well slot
``slot_flow``      6      flow; tied to 0 in ``phe_engine``, which does not use ``sig_flow``
``err_meas``       16     ``m``, Q4.12, of the slot 11 cycles after it stood at the lane input (one delay line in ``bcast``)
``slot_sel``       12     ``sel[k]`` in bits ``2k +: 2``; ``sel[0]`` is EXT with ``slot_adv`` and NONE without
``slot_len``       24     ``len[k]`` in bits ``4k +: 4``
``slot_adv``       1      ``c[f] > 0``
``slot_mark``      1      first slot of a pass on lane 0: latency marker
=================  =====  ===========================================

``lane`` ports
--------------

=================  ===  =====  ===================================================
port               dir  width  meaning
=================  ===  =====  ===================================================
``clk``, ``rst``   in   1      ungated clock, synchronous reset
``scan_en``        in   1      clock gate test enable
``pass_active``    in   1      pass issued: opens the datapath clock gate
slot bundle        in          as above
``rate_we``        in   1      write the rate table (between passes only)
``rate_well``      in   3      well
``rate_cf``        in   14     CF, stored as written
``rate_ie``        in   14     IE, stored as written
``sse_valid``      out  1      final SSE of ``sse_well`` (after its flow-63 slot)
``sse_well``       out  3
``sse``            out  32     the SSE ring's input register
``sig_valid``      out  1      simulated signal of a valid slot
``sig_well``       out  3
``sig_flow``       out  6
``sig``            out  16     ``s``, Q4.12, from the signal sum register through the rounding
``busy``           out  1      a valid slot or drain flag is inside the lane
``mark_back``      out  1      the marker re-enters stage 0 (one-cycle pulse)
=================  ===  =====  ===================================================

All lanes are identical and run in lockstep, so their ``sse_valid`` and
``sig_valid`` rise together. ``phe_engine`` leaves ``sse_well``, ``sig_well``
and ``sig_flow`` unconnected: the results come in slot order, and ``argmin``
and ``grid_ctrl`` count them. The latency from a slot at the lane input to its
``sig_valid`` and ``sse_valid`` is fixed (the lane documents it as a
localparam ``SIG_LATENCY`` and ``SSE_LATENCY``).

``argmin`` ports
----------------

``sse_valid`` from lane 0 and ``sse[LANES]`` from all lanes in (the tree
starts from the lanes' SSE registers; bits 31 and 30 are 0 and are not used);
from ``grid_ctrl``: ``level_start`` (pulse: reset every well's best),
``pass_base`` (``q * LANES``, 5 bits), ``lane_ok[LANES]`` (``k < 16``),
``record`` (1 in grid passes, 0 in the replay). Out: ``best_k[8]`` (4 bits),
``best_sse[8]`` (32 bits), readable at any time by ``grid_ctrl``.

``ws_if`` ports
---------------

=================  ===  =====  ===================================================
port               dir  width  meaning
=================  ===  =====  ===================================================
``clk``, ``rst``   in   1      ungated clock, synchronous reset
``configured``     in   1      a commit has reached the core: ``ws_tready`` may rise
``ws_tdata``       in   128    well stream port, as at the block's pins
``ws_tvalid``      in   1
``ws_tlast``       in   1      checked against the beat count, not passed on
``ws_tuser``       in   1
``ws_tready``      out  1
``beat_valid``     out  1      beat to ``key_norm``, from the output register
``beat_ready``     in   1
``beat_data``      out  128
``beat_user``      out  1      ``ws_tuser`` of the beat
``frame_errors``   out  32     framing errors since reset, saturating; to ``stat_t``
=================  ===  =====  ===================================================

``ws_if`` counts accepted beats modulo 8 itself. ``key_norm`` frames wells by
its own count of the same beats, so both counts agree at every beat.
``frame_errors`` lags the accepted beat by two cycles: the error is registered
before it is counted.

Configuration and bank interfaces
---------------------------------

``cdc`` captures the shadow set from ``ctl_regs`` and delivers ``cfg_t
committed`` and ``configured`` (1 once a commit has arrived) on ``core_clk``.
``key_norm`` copies ``committed`` into ``bank_cfg[b]`` when it starts the
first well of a group in bank ``b``, and exports ``bank_cfg[2]``. The key
length, bounds and flow order are held per bank. The key calls and the IE
estimate are read only for the bank being normalized, so one copy, taken at
every group start, stands in both entries; a unit may read them only for
``norm_bank``.

``key_norm`` to ``grid_ctrl``: ``group_ready`` (pulse), ``group_bank``,
``group_mask[8]`` (unmasked slots). ``grid_ctrl`` to ``key_norm``:
``bank_release`` (pulse), ``release_bank``: the bank's fit and result
hand-off are done and it may take the next group. Both banks start free.

``key_norm`` writes NSM (``nsm_we``, ``nsm_bank``, ``nsm_addr`` 7 bits,
``nsm_wdata`` 64, ``nsm_wmask`` 64) and streams each normalized sample to
``trial_caller`` (``norm_valid``, ``norm_bank``, ``norm_well``, ``norm_flow``,
``norm_m``). It gives ``res_fmt`` per well ``info_valid``, ``info_bank``,
``info_well``, ``info_offset`` 16, ``info_gain`` 16, ``info_status`` 4 (bit 0
``GAIN_CLAMP``, bits 3 to 1 are 0; ``res_fmt`` stores bit 0 alone).

``trial_caller`` writes TCM (``tcm_we``, ``tcm_addr`` 6, ``tcm_wdata`` 64,
``tcm_wmask`` 64) for the initial calls from the stream, with ``ie_est`` of
the stream's bank set. For the recall, ``grid_ctrl`` pulses ``recall_start``
with ``recall_bank`` and ``recall_lane[8]`` (winner lane per well); the
trial caller reads RSM, NSM and TCM itself (it owns the TCM read port and the
NSM read port of the bank only while ``recall_busy``; ``bcast`` owns them
otherwise) and pulses ``recall_done``.

``grid_ctrl`` to ``res_fmt``: ``res_valid``, ``res_ready``, ``res_bank``,
``res_well``, ``res_cf``, ``res_ie``, ``res_sse``, ``res_last`` (last
unmasked well of the group). ``res_fmt`` adds offset, gain and status from its
per-bank info and the running well number.

``grid_ctrl`` to ``bcast``: ``pass_start`` (pulse), ``pass_bank``; ``bcast``
returns ``pass_done`` when its last slot has left. ``grid_ctrl`` to lanes:
``pass_active``, the rate table writes.

Status: ``stat_t`` from ``grid_ctrl``, ``res_fmt`` and ``ws_if`` to ``cdc``,
which carries it whole to ``ctl_regs``.
