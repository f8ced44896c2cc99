Verification
============

The function is defined by the Interface specification and by the reference
model (``model/lps_model.py``), which is bit-exact to it. The system testbench
(``tb/lps_tb.sv``) is written from the specification alone, not from the
RTL, and checks the block at its ports against the model's expected seed
packets.

Reference model
---------------

The model covers the top tree, the position mapping, seed vector scaling,
the four trees of the refinement, block SATD, the evaluation order with its
windows, the ladder check and the seed packets. ``python3
model/test_model.py`` runs its tests:

* unit tests of rounding, saturation, SATD and the mapping at ratio 0x5555;
* the depth property check: over random upper trees and every accepted depth
  map, the co-located, seed, split and merge trees are legal and every block
  of the last three lies within one depth of the co-located tree, including
  the case of a 720p CTU that samples depths 0 and 3 in one 16 x 16 area;
* the ladder sweep, about 110,000 ladders, each accepted ladder run again on
  explicit rings of row slots, where it must issue the same rows, never read
  an overwritten row and never deadlock;
* the standard ladder's row order, which the sequencer's unit bench also
  matches CTU by CTU.

The sweep showed that no bounds on the rung-to-rung ratios separate the
ladders that complete from those that deadlock, so the block runs the
evaluation order without data at each frame start (the specification's
*Checking a ladder*). For the standard ladder the model's timing estimate
leaves the lanes idle 1,090 cycles a frame against 1,120,896 busy (973 CTUs
of 1,152 beats), all of it at the frame start.

``python3 model/gen_cases.py`` writes the bench cases in ``tests/cases/``.
Sample beats are computed from a formula by both the model and the bench,
so only decision beats and expected seed beats are stored.

System testbench
----------------

Every run checks each seed packet bit for bit and in order, that nothing
unexpected is sent, the seed stream's hold rule under backpressure, that no
handshake completes while ``rst_n`` is low, the ready outputs around reset,
and every rise and fall of ``dec_error`` against the bench's own parser of the
decision stream. Inputs change on the falling clock edge, and data inputs
carry noise while their valid is low.

==============  ==============================================================
run             purpose
==============  ==============================================================
workload        sustained full load over two frames; prints ``ctu_cycles``
                and ``lanes`` and checks the throughput goal
idle            configured, no valid input; no output moves
quarter         ``smp_valid`` on one cycle in four
backpressure    random valid on both inputs and random ``seed_ready``
reconfig        four ladders and channels, one rung at ratio 0x5555, one
                with back-to-back read-modify-writes in the scaler
malformed       seven faults, each followed by a valid frame
reset           resets in mid-CTU, mid seed packet and mid decision packet
                with the sources still sending, at the minimum length, from
                a random start
edges           no picture size a multiple of 64
depth           lambda 0, extreme depth maps, top trees all 0 and all 3
sync            lone reset while the fetch engine holds the previous frame
ladder432       the 1080, 720, 540, 432, 234 ladder
misplaced       a misplaced ``smp_first`` mid-CTU and a first beat without it
==============  ==============================================================

All twelve runs take about 8 s under Verilator. ``signoff`` reruns them on
the synthesized and final netlists and against mutants.

Unit benches
------------

Each unit has a bench of its own under ``tb/unit/`` that compares it with a direct computation of the specification:
the lane against a matrix product, the evaluator against a block-level model
of the four trees and the costs, the scaler against the mapping and scaling
rules over four ladders, the configuration decoder against the model's ladder
check over 64 ladders, the decision input against a packet-level reference,
the stores for priority and the read-modify-write hold, the sequencer for
the standard ladder's order over 973 CTUs, and the seed output for every
field.

Mutants and coverage
--------------------

``signoff run signoff/lps.toml --only lock,design,bench,coverage,mutants``
with the fourth ``reconfig`` frame in place caught 30 of 30 mutants over all
modules and 19 of 20 in control logic, and the runs covered 100% of the RTL's
lines (1,398) and 99.6% of its branches (544 of 546). Seven earlier survivors
were answered with new cases: a 3200 x 64 ladder in ``edges`` that reaches
the high vector and tree banks and a read-modify-write in vector bank 4, a
ladder in ``malformed`` rejected only by the size-against-ratio rule, four
ladders rejected only by the early tree slot rule, a second ``ladder432``
frame whose row order depends on the first-row bound, and a fourth
``reconfig`` frame (below).

The fourth ``reconfig`` frame catches the test pin of the scaler's
middle-stage clock gate stuck at 1. That gate matters only when the vector
pipeline stalls while its product and middle stages both hold a unit, because
a middle stage clocked during the stall takes the product's unit in place of
its own. The stall comes from back-to-back read-modify-writes:

* A unit row of a rung whose share of a top CTU is two units from an odd
  column, with the next column still in the picture, is written as two half
  words (masks ``10`` and ``01``). The second write waits two cycles for the
  first.
* The walk steps to the next unit row during that wait, because only the
  pipeline stages hold, so the next row enters one slot behind the row before
  instead of three.
* With three such unit rows in one top CTU, the wait of the second row finds
  the third row's two units in the middle and product stages.

A probe bound into the scaler in a scratch build counted 12 such stalls of two
cycles in ``reconfig`` and none in the other runs, and no ladder of the
earlier runs has three such rows in one top CTU. In the signoff run the
mutant was caught by ``reconfig``. A scratch copy of the RTL with that pin
tied high failed ``reconfig`` with 11 seed packets of the fourth frame in
error, each in one or two vector words.

One mutant survives and is listed here as a weakness of the bench:
``lps_order.sv`` line 328, ``row_valid`` without its reset. A probe on a
hand-mutated copy showed that any reset of two cycles or more takes the
waiting row and clears the flag, and the specified minimum is four cycles,
so no legal stimulus reaches it. The tool's proof starts from zeros and
cannot use that limit.

Release 1.1 rewrote the control registers of every unit into next-state form
behind their new gates, so the tool draws other mutants. On commit
``2f18bd2`` the same command caught 30 of 30 over all modules (one more drawn
was equivalent) and 18 of 20 in control logic, with 100% of lines and 99.5%
of branches covered. Two control mutants survive, and both are listed here as
weaknesses of the bench. We found no stimulus for either by reading the RTL,
and no new test was written for them:

* ``lps_scaler.sv`` line 207, ``evaluated_count`` without its reset on
  ``rst_n``. The count is cleared again by ``frame_accept`` before the scaler
  takes a CTU, and until then it feeds only the scaler's own control gate, so
  the ports cannot show it.
* ``lps_cfg.sv`` line 174, ``start_take`` stuck at 0 in the logic of
  ``ordering``. ``start_take`` needs ``frame_start_ready``, which needs
  ``busy`` low, and ``ordering`` is set only while ``busy`` is high, so in
  every cycle with ``start_take`` the other branches also leave ``ordering``
  at 0. This mutant is equivalent.

The release 1.0 survivor in ``lps_order.sv`` was not drawn this time.

Release 1.2 replaced the control gates' next-state compares by load
conditions (specification, *Release 1.2*). Each unit asserts, for every
control gate, that no register behind a closed gate has a next state other
than its value, and the bench evaluates these immediate assertions (the
Verilator build checks them by default). Each assertion was seen to fail the
bench once, on a copy with one load term left out of its enable. The second
fault of the sign-off configuration, ``control_gate_without_load``, leaves
``ctu_start`` out of the sequencer's control enable, and the ``workload``
run fails on the sequencer's assertion. On the RTL of release 1.2
(make_signoff_12 and make_signoff_13) the mutant check caught 30 of 30 over
all modules (one more drawn was proved equivalent) and 19 of 20 in control
logic. The one survivor is again ``lps_scaler.sv`` line 207, for the reason
above. The ``lps_cfg.sv`` survivor was proved equivalent this time.

Release 1.3
-----------

Release 1.3 sets seed header bit 58 (``row_last``) by an ECO
(specification, *Release 1.3*). The RTL, bench and model change is
``eco/row_last.patch``, which ``make eco-source`` applies to a copy in
``build/eco/src`` before it generates that copy's cases from the patched
model. The locked bench and cases stay as they are.

- The bench compares all 128 bits of every seed beat with the expected
  packets, so ``row_last`` is checked on every packet of all twelve runs.
- The patched bench gives the reset run a fourth reset, which lands in the
  cycle that loads a row-end header. It holds the last beat of the packet
  before that header until the header's samples are in, then lets it go and
  drives ``rst_n`` low so that the reset's first edge is the edge that loads
  the header. In the next cycle ``seed_data`` must hold that header with
  ``row_last`` set while ``seed_valid`` is already low, and the run fails if
  the reset never lands there.
- On the frozen RTL the patched bench fails 11 of 12 runs on bit 58 (``idle``
  sends no packet). Sign-off's fault ``eco_without_edit`` puts release 1.2's
  layout in place of the ECO's, and gatesim fails it.
- The mutant check runs on the patched RTL. The new line was not drawn, so
  its three mutants were run by hand: stuck at 0 is the frozen RTL above,
  inverted fails 11 of 12 runs, and stuck at 1 fails 10 of 12 (in
  ``malformed`` every rung is one CTU wide, so every packet is a row end).
- ``make eco-port-trace`` compares the copy's twelve runs with release 1.0's
  traces, with ``seed_data[58]`` following the model in every cycle in which
  the output register holds a header. The fourth reset changes the reset
  run's stimulus, so that run has a reference of its own, made from release
  1.0's RTL in the patched bench (``tests/reference/README.rst``). The test
  shows the comparison failing on a header without the flag, on a vector
  beat with bit 58 changed and on a flag dropped in a reset.

The own checks run on the ECO layout with the copy's RTL, bench and cases
(``make eco-own-checks``).

Own checks
----------

``scripts/xcheck.sh`` runs a short four-state simulation in Icarus: from
power-up X, after a reset of the minimum length, no control output
(``dec_ready``, ``dec_error``, ``smp_ready``, ``seed_valid``,
``seed_first``) is unknown. A committed negative case with ``rst_n`` unknown
for one cycle must fail it. ``make own-checks`` runs it first, ahead of the
checks on the final layout.

A weakness of this check: it judges only the control outputs and does not
read the assertion errors that Icarus prints from the RTL's immediate
assertions. Run on the RTL of release 1.2 (commit 1b323e2, 2026-12-26), its
reset log holds 424 of them. 26 come in the first five clock edges, while
the registers are still unknown. The other 398 come from the control-gate
assertions of the two stores, 199 each, at every edge from the end of reset
to the end of the run: their pending bank registers have no reset and load
only on a read grant, so they stay unknown in this run, and the compare of
next state and value is unknown, which Icarus counts as a failure. The
two-state bench evaluates the same assertions in every case and they pass
there. An assertion that failed in the four-state run for another reason
would therefore go unseen by this check. It is listed, not changed.

The scan, clock, utilization, Vt, clock-gating and power scripts are
described with the flow in the README.

Port traces
-----------

Release 1.1 adds clock gates to the RTL and must keep the cycle behaviour at
every port of release 1.0. ``scripts/port_trace.py`` builds the locked system
testbench under Verilator inside a top that samples every port of ``lps``
except ``clk_core`` at each rising edge, and keeps the edges at which some
port changed. It traces all twelve runs of ``design.json``, ``misplaced``
included. Unknown values are simulated as 0 in every build, so that the
trace does not depend on the build.

The references in ``tests/reference/`` were generated from the RTL and
``design.json`` of release 1.0 (commit a1092db) by ``python3
scripts/port_trace.py generate --rtl-commit a1092db``. ``make port-trace``
traces the checkout's RTL and compares it with them edge by edge. It needs no
git history. A case fails on any differing value or run length, a missing or
unreadable trace, or a run whose last line is not ``BENCH PASS``, and the
report gives the first differing cycle with each differing port and both
values.

Outputs and the narrow inputs are kept exactly. ``dec_data`` and
``smp_data`` are kept as an 8-bit digest, because the bench's noise on them
while their valid is low would take 34 MB where the twelve references now
take 2.8 MB. A change in the block's behaviour shows first at an output,
since the bench derives its inputs from the outputs it has seen.

``make port-trace-test`` delays the seed port's outputs (``seed_valid``,
``seed_first`` and ``seed_data``) in the ``depth`` trace by one cycle. The
comparison must fail at cycle 2,577, the first seed beat, naming all three
ports. The same test passes the unmodified trace and fails on a trace cut
short.

The comparison holds ``seed_data`` also while ``seed_valid`` is low, which
the bench does not check. A scratch copy of the RTL whose seed data gate also
opened while ``seed_valid`` was low passed the bench and failed the
comparison at cycle 1,407 of ``depth``.

On three cores the comparison of all twelve cases took 36 to 45 s from a
clean build folder (about 20 s of it building) and 20 s with the build in
place. The test took 16 s alone and 4 s after the comparison.
