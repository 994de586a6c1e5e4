Run 12: release build from a fresh clone
========================================

Run 12 builds every stage from a fresh clone with an empty ``build/`` (a
link to an empty cache folder), by ``make signoff`` at 12 threads (the
flow's default), under ``nice``. It decides release 1.0.
``runs/run12_excerpt.txt`` holds the tools' lines.

How the run went
----------------

- The clone was made at ``870898f``. Synthesis, floorplan, placement, clock
  tree, global route and detailed route each ran once, from that checkout.
- ``make signoff``'s step runner was stopped during global placement by a
  process match meant for another checkout's run; the inner ``make
  finish`` went on. It was stopped at the start of the ECO, whose settings
  had changed since the clone (``d11133b``, ``4ee7902``).
- The checkout was moved to ``4ee7902`` and ``make signoff`` run again in
  the same build folder: the stages whose input hashes were unchanged were
  skipped, and the ECO ran from ``4ee7902``. During the ECO the checkout was
  moved to ``79ff33f``, which changes the views, the record, the pending
  list and documents, and no stage input. Every later step (final report,
  views, own checks, sign-off) ran at ``79ff33f``.
- The content of every stage's inputs is therefore that of ``79ff33f``.
  No uninterrupted single ``make signoff`` of one commit was run.

Reproduction
------------

Synthesis of the same inputs gave a netlist that differs from run 9's in two
lines: the outputs of two clone registers swap names
(``u_bcast.gen_clone[0].cl_sel[1]`` and ``gen_clone[1].cl_sel[1]``). The
two clones load the same value (``cl_sel <= src_sel``). Every later figure
equals run 11's: clock tree (3,521 clock cells, 2,325 hold cells, worst port
register 25.0 ps off the mean), global route (625 repair cells, no
overflow), detailed route (0 violations), ECO (``hold8016`` removed, 2
rounds, 110 nets). The six built views equal the committed ones byte for
byte, and sign-off's ``record`` finds all 21 recorded figures equal.

Stage times (12 threads, niced, beside run 11's ECO and sign-off): clock
tree 747 s, global route 579 s, detailed route 1,379 s, ECO 3,142 s.

Results
-------

``make signoff`` (``79ff33f``): step runner ``8 passed, 2 failed``. The
target judge's ``measure-cts`` and ``measure-final`` fail the clock skew
target (57.4 ps at TT against 40) and the loop stage balance (130 ps on the
tree database, 165 ps on the final one, against 100), as in run 11; the
judge's self-test, the scan shift through all 16 chains, the four-state test
and the floorplan and placement targets pass. Its sign-off step
(``signoff run signoff/phe_engine.toml -j 12``) gives ``SIGNOFF PASS``, 30
passed (``record`` 21 of 21); not applicable: frozen, antenna, levels,
faults.

Release (``signoff run signoff/phe_engine.toml -j 12 --release --out
build/signoff/release``, ``79ff33f``): ``SIGNOFF PASS``, 30 passed
(``record`` 21 of 21, ``rebuilt`` 6 of 6); not applicable: frozen, antenna
(the kit has no antenna rules), levels (flat), faults (none listed).

The final layout picture of this run equals ``runs/run11_final.png`` byte
for byte.

Second pass at ``169ab7c``
--------------------------

``169ab7c`` times the loop stages on the stage registers' data pins
(``runs/run11.rst``, own checks) and removes the ``loop_stage_balance`` row;
it changes no stage input. The checkout was moved to it and ``make signoff
SIGNOFF_CORES=8`` run again in the same build: every flow stage was skipped
by its input hash (``finish`` and ``views`` 1 s each), the own checks and
the sign-off ran again, and ``signoff run signoff/phe_engine.toml -j 7
--release --out build/signoff/release`` ran beside its sign-off step.

- Step runner: ``8 passed, 2 failed``. ``measure-cts`` and ``measure-final``
  fail only the clock skew target (57.4 ps at TT against 40); loop stage
  balance passes at placement (84 ps), after the tree (83 ps) and at final
  (82 ps).
- Sign-off step: ``SIGNOFF PASS``, 30 passed (``record`` 21 of 21).
- ``--release``: ``SIGNOFF PASS``, 30 passed (``record`` 21 of 21,
  ``rebuilt`` 6 of 6); not applicable: frozen, antenna, levels, faults.

Release 1.0 is ``169ab7c`` (tag ``v1.0``). Open at release, in
``signoff/pending`` under the project's own key (sign-off does not judge
it): ``clock_skew``, 57.4 ps at TT against the 40 ps engineering target.
