phe_engine interface
====================

This page gives what an integrator sees at the ports and registers of
``phe_engine``. The formats, the register map and the result fields are in
the block specification (sections Formats and arithmetic, Control registers
and Results); this page adds the transfer rules and the outcome wherever two
requests can meet on one address or resource.

Well stream in (``ws_``)
------------------------

The port is an AXI4-Stream slave on ``core_clk``. A beat transfers when
``ws_tvalid`` and ``ws_tready`` are both 1 at a rising edge. A well is eight
beats, framed by count from reset. ``ws_tlast`` must be 1 on beat 7 and 0 on
beats 0 to 6. A transferred beat with the wrong ``ws_tlast`` is still accepted
and used, the well boundary stays where the count puts it, and
``FRAME_ERRORS`` counts one framing error. ``ws_tuser`` on any beat of a well
closes the run at the end of that well: the group in progress is fitted with
the wells it has, and the next beat starts a new group. ``ws_tready`` is 0
during reset and until the first commit has reached the core; it then falls
whenever the skid buffer is full, while the key normalizer computes a well's
reciprocal, and while both NSM banks hold groups that have not handed all their
results to the output buffer. A group whose first beat waits for a bank enters
it, and takes the set that the core holds then, at the second ``core_clk``
edge after the bank's previous group hands its last result to that buffer,
plus one edge for each masked slot of that group. The output buffer holds two
beats, so the hand-off comes only once every beat ahead of that result has
transferred on ``rs_``, and a stalled ``rs_tready`` delays the entry past the
end of the fit. The engine never drops a beat that it has accepted.

Results out (``rs_``)
---------------------

The port is an AXI4-Stream master on ``core_clk``. Each unmasked well gives two
beats in slot order, ``rs_tlast`` on the second. ``rs_tvalid`` is 0 during and
right after reset, and once 1 it stays 1 with ``rs_tdata`` stable until the
beat transfers. ``rs_tready`` may stay 0 for any time; the fit of the next
group then waits once the two-beat output buffer and the result hand-off are full,
and no result is lost.

Raw-frame ring (``ring_in_``, ``ring_out_``)
--------------------------------------------

``ring_out_valid`` equals ``ring_in_valid`` delayed by exactly two
``core_clk`` cycles, in every cycle, in reset too, and whenever it is 1
``ring_out_data`` equals ``ring_in_data`` of two cycles before. There is no
back-pressure. While ``ring_out_valid`` is 0,
``ring_out_data`` holds the last frame and carries no meaning. During the first
two ``core_clk`` cycles after power-up ``ring_out_valid`` is unknown.

Control port (``ctl_``)
-----------------------

The host raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
stable and keeps them until ``ctl_ack``. ``ctl_ack`` is 1 for exactly one
``cfg_clk`` cycle; for a read ``ctl_rdata`` is valid in that cycle and 0
otherwise. The host must drop ``ctl_req`` for at least one cycle before the
next request. A request that arrives during reset is not acknowledged until
the reset ends.

The first ``cfg_clk`` edge out of reset that samples ``ctl_req`` high takes
the request. A read or a plain write is acknowledged in the cycle after that
edge. A write of ``COMMIT`` is acknowledged once the core holds the set, in
the cycle after the third edge that follows the one that takes it, so the host
first samples ``ctl_ack`` high at the fourth. This count holds at any phase of the two clocks
for every ``core_clk`` period up to 938 ps, because the core captures the set
within four ``core_clk`` periods of the request, less than one ``cfg_clk``
cycle.

Where requests meet
-------------------

=========================================================  ===========================================================================
case                                                       outcome
=========================================================  ===========================================================================
two writes to one shadow register                          the later write holds; nothing reaches the core until ``COMMIT``
a refused ``KEY`` or bounds write                          the register keeps its value; ``ERROR`` bit 0 or 1 is set; acknowledged as usual
write of 1 to an ``ERROR`` bit while a refused write       impossible: the port serves one request at a time, so the bit is
sets it                                                    set and cleared by separate requests, in their order
a shadow write while a commit is in flight                 impossible: the port acknowledges one request at a time and the commit's
                                                           acknowledge comes last
``COMMIT`` while a group is being fitted                   the fitting group and a group already in its bank keep their sets; the set
                                                           applies to every group that enters a bank after the core holds it
``COMMIT`` while a group's first beat waits for a bank     the group takes the set that the core holds when it enters its bank (Well
                                                           stream in): the new set if the commit was acknowledged before then, either
                                                           set if the commit is still in flight
a status read while the status snapshot updates             the read returns the old or the new snapshot whole, never a mix
``ws_`` beat and reset in one cycle                        the beat is not accepted (``ws_tready`` is 0 in reset)
``ws_tuser`` on a beat with a framing error                both act: ``FRAME_ERRORS`` counts the beat, and the run closes at the end
                                                           of the well that the count frames
NSM, TCM, RSM port use                                     one owner a cycle by construction; no unit reads and writes one address in
                                                           one cycle
initial calls of the next group and recall writes to TCM   the initial call's write goes first; a finished recall word waits in a
                                                           pending register, and the recall holds its next word until it is written
=========================================================  ===========================================================================

Reset
-----

``rst_n`` is asynchronous and active low. It must stay low for at least 8
``cfg_clk`` cycles (40 ns) with both clocks running. The first access that is
accepted after reset is a control request in the first ``cfg_clk`` cycle after
the cfg domain leaves reset; ``ws_tready`` then waits for the first commit.
