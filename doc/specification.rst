Quayside-LPS block specification
================================

Quayside-LPS is the multi-rendition partition sharer of the adaptive-streaming
HEVC transcoder. It takes the top-rung CTU decisions of one 2160p channel at a
time and seeds the five lower rungs of its ladder (1080p, 720p, 540p, 360p and
234p). Every lower-rung CTU gets quarter-pel seed vectors scaled from the top
rung and a partition tree refined from the rung above, by costing three
candidate trees with SATD of the fetch engine's samples. The transcoder
carries two instances, each serving eight 2160p60 inputs.

The block is one flat macro, ``lps``, on ASAP7 at 1.0 GHz, with eight
fakeram_256x128 SRAMs. Ports, packets and the function seen at the ports are
given in the Interface specification. This document
holds the structure, the floorplan, the clocking and the budgets.

Units
-----

=====================  ===============================================  ===========
module                 function                                         stages
=====================  ===============================================  ===========
``lps_dec_in``         skid buffer, packet framing, type decode,        2
                       raster-order check, discard after an error
``lps_cfg``            per-rung entries, serial divider for the         off path
                       mapping constants, ladder check at frame start
``lps_scaler``         top tree write, scatter of the lower units       4 to 5
                       whose centre falls in the top CTU, vector
                       scaling through a multiplier pair
``lps_satd_lane``      difference, row Hadamard, transpose, column      about 14
                       Hadamard, absolute sum, ``(sum + 2) >> 2``
``lps_evaluator``      co-located, seed, split and merge trees,         tree at
                       bits, lambda multiply, SATD per candidate,       most 26
                       choice and tree write                            cycles
``lps_sequencer``      evaluation order, dispatch, tree sampling,       control
                       sample port, frame drain and abort
``lps_seed_out``       queue of finished CTUs, ten-beat packets         3
``lps_vector_store``   six SRAMs, read-modify-write, arbitration        1 in, 1 out
``lps_tree_store``     two SRAMs, arbitration                           1 in, 1 out
``lps_sram``           fakeram_256x128 wrapper
``lps_clock_gate``     ICG wrapper, test enable on ``scan_en``
=====================  ===============================================  ===========

The block has two SATD lanes (``LANES`` = 2 in ``rtl/lps_pkg.sv``, set from
the trial placement in ``runs/trial_placement.rst``). A CTU's three candidates
in luma and 4:2:0 chroma are 288 blocks of 8 x 8, and each lane takes one
block in eight beats, so a CTU takes 2,304 / LANES = 1,152 sample beats.
Nominal traffic, eight 2160p60 channels, is 480 frames a second of 973 CTUs,
about 538 million beats a second, so the sample port is about 54% busy at
1.0 GHz. The block is idle or partly busy much of the time, and the clock
gating and operand isolation below carry the power targets.

Data flow
---------

Decision beats enter ``lps_dec_in``. Configuration packets go to
``lps_cfg``, which stores them as given. A frame start makes ``lps_cfg``
derive ``inv_r`` and ``q_r`` for every rung with a serial divider (about 220
cycles) and check the whole ladder. CTU packets go to the scaler, which
writes the top tree to the tree store and scatters about eight lower units a
top CTU into the vector store, one a cycle.

The sequencer issues lower-rung rows in the evaluation order of the interface
specification. For each CTU it waits for the upper trees it samples and for
its own tree slot, reads up to nine upper tree words, forms the 64 samples and
starts the evaluator. It then opens the sample port for the CTU's 1,152
beats. The two lanes run in lockstep. The evaluator builds its four trees
while the beats arrive, sums the SATDs per candidate and writes the winner.
The seed output then reads the tree and eight vector words and sends ten
beats.

Operand isolation is done with registers and clock gates, never with gates on
the data path:

* the lane input registers load only on an accept (``smp_valid & smp_ready``),
  so an idle lane holds its last row and its adders see no toggles;
* every later lane stage is gated by its own valid bit, so a CTU drains
  through the lane with no further beats;
* the scaler's multiplier operands and the evaluator's tree and lambda
  operands load only when a unit or a CTU starts.

Memories
--------

=======  ==========================  =========================================
SRAMs    contents                    window
=======  ==========================  =========================================
6        seed vectors, 2 units a     two CTU rows for each lower rung
         word, 8 words a CTU
2        refined trees, one CTU a    four rows for the top rung, three for
         word                        each lower rung
=======  ==========================  =========================================

For the standard ladder (C0 = 60 and C1 to C5 = 30, 20, 15, 10, 7) the vector
windows take 16 x 82 = 1,312 of 1,536 words and the tree windows
4 x 60 + 3 x 82 = 486 of 512 words.

SRAM read data is captured only in the cycle after a read, because the model
drives X when the SRAM is not enabled.

Timing budget
-------------

At SS (0.63 V, 100 C) a stage of 1,000 ps loses the 30 ps setup uncertainty,
50 ps to the 5% derate, about 60 ps of clock-to-output and about 50 ps of
setup, which leaves about 810 ps of logic. We plan stages of at most 700 ps,
so that the scan muxes and placement do not take the margin.

The SRAM's clock-to-output is 218 ps in its one typical view. With the 10%
derate that a typical-only view takes, its read data is registered at the
channel mouth before any logic.

The lambda multiply takes two stages and runs while the CTU's beats arrive,
off the path to the tree write. From the last accepted beat, the lanes take at
most 16 cycles and the evaluator at most 10 to the granted write, within the
26-cycle limit.

Size
----

The requirements estimate about 50,000 placed cells. The frozen design has
two lanes, the fewest that the requirements accept, and its final layout in
``make_signoff_7`` (commit ``a1092db``) holds 54,526 placed cells, so that is
the planned size. Placed cells are standard cells without taps, endcaps,
fill, decaps and the eight SRAMs, as the utilization check counts them.

The function is whole at that size. Every unit in the table under *Units* is
built, and nothing was left out or simplified to come nearer the estimate.
With two lanes the workload run still meets the throughput goal. In
make_signoff_7 the final netlist was proved equivalent to the synthesized one
(with ``scan_en`` low) and passed all twelve bench runs at gate level.

The table follows the count from synthesis to the final layout of
make_signoff_7. Each row is the difference between the databases before and
after the step, split by the instance names that the tools give (``input``,
``output``, ``place``, ``wire``, ``load_slew``, ``rebuffer``, ``hold``,
``clkbuf``, ``clkload``, ``delaybuf``). The steps' logs give the same counts
for the tie cells, the removed buffers, the port, hold and ECO buffers and the
dummy loads. Synthesis is counted from ``synth_stat.txt`` less the eight
SRAMs. Up to global route the cells, their names and their masters are the
same as in make_signoff_6 (commit ``0c0cbfb``). The second ECO round writes
over the first one's database, so the first round is counted on the copy that
the extraction before the second round exports
(``extraction_eco/layout/final.odb``). A cell that a step only resizes or
reconnects does not change the count. This holds for the four clock leaves
that the first round made BUFx12f and for the one SRAM clock tap that it
moved.

======================================================  =========  ========
step (make_signoff_7)                                   cells      total
======================================================  =========  ========
synthesis                                               49,786     49,786
floorplan, the one tie cell split into one per load     +17        49,803
scan swap, 11,796 DFFHQN to SDFH one for one            0          49,803
synthesis buffers removed before global placement       -2,919     46,884
port buffers, 459 on inputs and 133 on outputs          +592       47,476
scan stitch, 32 port buffers less 16 ``scan_out`` ties  +16        47,492
placement repair of slew, capacitance and long wires    +1,985     49,477
clock tree                                              +2,324     51,801
hold buffers at the clock tree and global route         +2,005     53,806
setup and slew repair at the same two steps             +29        53,835
ECO round one, 224 hold, 396 slew and 1 setup buffer    +621       54,456
ECO round two, 22 hold and 48 slew buffers              +70        54,526
======================================================  =========  ========

The clock tree row holds 1,347 clock buffers, 46 delay buffers, 923 dummy
loads that the builder adds to balance its branches and the eight SRAM clock
buffers. Of the final 54,526 cells, 46,866 come from synthesis (logic, flops
and clock gates) and 7,660 were added by the flow, the largest part being
the 2,251 hold buffers.

The RTL is the same as in make_signoff_5 (commit ``ec804e2``), whose layout
held 55,560 placed cells. Synthesis now maps arrays to flops before its
memory passes and keeps the encoding of the state machines, which gives 704
fewer cells and 17 fewer flops (50,490 and 11,813 before). The first ECO
round adds 396 slew buffers where make_signoff_6's single round added 184.
Its slew margin is 40% in place of 30%, and its two slew repairs found 82
and 263 violations where make_signoff_6 found 26 and 143.

Floorplan
---------

The outline is 1.2:1, wider than tall. It is derived in ``flow/`` from the
synthesized cell area at the starting utilization of 54%, with the scan flops
counted at their scan size and the eight SRAMs (16.72 x 84 um each).

The RTL is frozen at commit ``cede295`` (LANES = 2). Its synthesis at the
freeze had 50,490 cells of 8,400 um2, with 11,813 flops counted at SDFH size,
and the eight SRAMs take 11,236 um2. At 54% that gives the outline below
(``flow/outline.mk``, written by ``flow/outline.py``). The outline was kept
when the synthesis changed. The synthesis of make_signoff_7 has 49,786 cells
of 8,303 um2 with 11,796 flops at SDFH size, and its floorplan starts at
54.0%.

==========  =====================  ===========
outline     width x height         area
==========  =====================  ===========
core        208.87 x 174.15 um     36,375 um2
die         213.19 x 178.47 um     38,048 um2
==========  =====================  ===========

The SRAM row then takes four pairs at a pitch of 47.52 um with 14.08 um
channels, which leaves an 18.8 um column at the east end. After the freeze an
RTL change needs a reason from a report, a review or a failing test, recorded
in ``runs/``.

* The sample pins run along the north edge, each lane's 160 pins above its
  lane. The input flops and the lane clock gates sit in a band under the pins,
  and the two lanes fill the north half side by side, lane 0 at the west.
  The 320 pins of the lanes that are not built (``smp_data[639:320]``) are
  spread over the whole edge between the others and have no logic behind
  them.
* The eight SRAMs stand in one row along the south edge, unrotated, as four
  pairs from the west edge eastwards. The two SRAMs of a pair face each other
  (MY, then R0) across a routing channel of about 14 um, so both pin edges
  face the channel, and pairs stand back to back. The channels carry a hard
  placement blockage except at their mouths, where the read-data registers
  sit.
* An open column of about 18 um is left at the east end of the SRAM row for
  the clock entry. It carries a soft placement blockage up to the SRAM row's
  top, so logic stays out of it and only clock and repair buffers are placed
  there.
* The tree-store pair is the westmost, under the seed output and near the
  evaluator. The decision input, configuration decoder and scaler sit at the
  west edge under the decision pins.
* The evaluator and sequencer sit in the middle, between the lanes and the
  SRAM row.
* Signals route on M2 to M7 (M1 carries only the cell rails and pins). M8 and
  M9 carry power.

Clock, reset and scan
---------------------

``clk_core`` enters at the south-east corner, where the chip's spine passes.
The tree is the stock builder's from the pin, with the clock wire model on M5,
SLVT buffers, clusters of 30 sinks within 50 um and double spacing on its
upper levels. The root and the levels above the clusters are BUFx24, the
cluster leaves BUFx8, and the delay buffers that balance the clock gates
against the free flops BUFx4f. Timing repair puts one BUFx16f between the pin
and the root, since the pin's wire to the root is long. The tree above the clock gates runs in every
cycle, so its size sets most of the idle power. The targets
are at most 350 ps of insertion delay and 80 ps of skew over register clock
pins, at SS and FF, so the block balances with the adjoining encoder stages.
The SRAM clock pins are hung ahead of the flops that drive them, so the
SRAMs' 50 ps input hold needs no delay chains. That advance is measured on its
own and not counted as skew.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The advance *A* of an SRAM is the mean clock latency of the registers that
drive its inputs less the latency at its clock pin. It serves three checks,
and its band at each corner is where all three are met:

* Input hold, counted with no logic between the launching register and the
  SRAM pin, so that it rests on the clock alone. The SRAM holds 50 ps from its
  typical-only view, hold uncertainty is 8 ps, and the fastest register's
  clock-to-Q, early-derated, is 49 ps at SS and 26 ps at FF. The register
  clocked earliest sits below the mean, and the 5% derates act on the clock
  paths below the point where the SRAM's branch leaves the register tree. So
  *A* must be at least 50 + 8 - t_cq + (mean - earliest) + 0.05 x (both
  uncommon clock paths).
* Input setup with the logic as built. *A* takes time from the paths into
  the SRAM, so *A* may grow by at most the setup slack at the SRAM pins.
* Read-data hold at the mouth registers, again with no logic. The SRAM's
  218 ps clock-to-output is derated to 196 ps early, so *A* must stay under
  about 196 - 8 less the register hold, the spread and the derates.

Neither bound is a fixed number, because each rests on the spread and the
uncommon clock path of the bank. The band is therefore computed for each
SRAM on the routed layout from exactly these margins, one corner at a time,
and the advance passes when all three are met. On the routed layout of
``make_signoff_5`` the lower bound came to 29 to 55 ps at SS and 47 to 65 ps
at FF, and the upper bound to 99 to 161 ps at SS and 153 to 170 ps at FF.
These bounds are estimates: they rest on the SRAM's typical-only view, read
at SS and FF alike.
FF sets the lower bound, because clock-to-Q shrinks there while the SRAM's
hold does not, and SS sets the upper bound through the input setup.

Each SRAM's branch starts at a tap on the ungated register tree, at most
four buffers below the clock pin. A tap buffer (BUFx12f) stands beside the
tap net's driver, so that the trunk carries a short stub for the branch and
not the wire to the SRAM. Beside the SRAM follow a chain of zero to three
delay buffers (BUFx2), the SRAM's clock gate and its clock buffer. The tap
sets the advance in steps of a tree level, about 50 ps, and the chain in
steps of one delay buffer. The tap and chain length are those whose least
margin of the six (three checks at two corners) is largest. They are chosen
after the tree on placement parasitics, and chosen again in the ECO for an
SRAM with less than 10 ps of routed margin, each setting moved by the
difference that it makes on placement parasitics.

The lane clock gates open in the cycle a beat is accepted. The accept is
``smp_valid``, which arrives 500 ps after the clock edge, and the registered
``smp_ready``, so the gates sit near the centre of the north edge and their
enable must meet the gate's setup against an early gate clock. It is the first
path we read after placement.

``rst_n`` is synchronous. The flops behind ``dec_ready``, ``smp_ready`` and
``seed_valid`` are cleared straight from the pin, and the rest of the block
takes a registered copy, so no port accepts a transfer while the logic behind
it is in reset.

Scan is full. Flops are mapped to DFFHQN cells and swapped for SDFH scan flops
after the floorplan (ASAP7 scan flops have QN only and no asynchronous reset),
then stitched into 16 chains after global placement. A chain runs through
one clock-gate domain after another, by location within each, so that shift
paths between neighbours stay on one branch of the tree and need no hold
buffers. Every clock
gate's test enable is ``scan_en``, so every flop shifts. The scan ports stand
in the RTL, with ``scan_out`` tied low until stitching. Shift runs at 100 MHz.

Power
-----

The grid has M1 rails, M5 and M6 straps, then M7, M8 and M9 straps, with the
block's power pins on M9. M5 straps cross every SRAM's M4 supply pins. Static
IR drop must stay within 3% per rail with each SRAM taken at 3 mW.

Flops are LVT and clock buffers SLVT. Logic is LVT and RVT, with SLVT only
where timing needs it, at most 32% of cells. At least 90% of the flops sit behind
clock gates. Standard-cell power at idle (configured, no valid input) must be
at most 15% of full load, and at 25% sample-port occupancy at most 40%.

Release 1.1
-----------

Release 1.0 (commit ``a1092db``, tag ``release-1.0``) met every target, and
it still builds from its tag. Its power note (make_signoff_7, TT) showed two
weak points, and the RTL was reopened after the freeze for them alone:

* The eight SRAM clocks ran in every cycle. The SRAM's Liberty charges
  1.345 pJ at each clock edge whether ``ce_in`` is high or not, so the SRAMs
  drew 22.55 mW in every window, about 90% of the block at idle, while at full
  load the banks are accessed in about 3% of the cycles, summed over the
  banks.
* Standard-cell power at idle was 14.3% of full load against 15%, and 1.83 of
  its 2.37 mW was the clock tree. ``runs/idle_clock.rst`` splits that power
  by part of the tree.

The cycle behaviour at every port is that of release 1.0, so ``ctu_cycles``
stays 1,171 and the bench runs unchanged. The targets of release 1.1, on the
routed layout at TT with the same windows and bench cases, are:

================================================  ==============
figure                                            limit
================================================  ==============
SRAM estimate at idle                             1.1 mW
SRAM estimate at full load                        1.5 mW
standard cells at idle, share of full load        12%
standard cells at 25% occupancy, share            40%
standard cells at full load                       16.55 mW
================================================  ==============

Every other target of release 1.0 still holds. SRAM leakage alone is
1.03 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each ``lps_sram`` clocks its SRAM through its own ``lps_clock_gate``, with
``scan_en`` as test enable. The enable is the OR of the bank's requests
before arbitration and, in the vector store, a pending read-modify-write
write. It is a superset of ``ce_in``, so a bank is clocked only in cycles in
which release 1.0 also clocked it with a request present, and in every cycle
in which ``ce_in`` is high. Read data is taken only in the cycle after a read,
so an SRAM output held by a closed gate changes nothing. The stores assert
that the request covers every enabled cycle.

The gate and the SRAM's clock buffer stand beside the SRAM's clock pin, since
an ICG cannot drive that pin within the SRAM's slew range. The gate's clock
pin is therefore ahead of the SRAM's by the gate and the buffer. The gate's
enable setup at SS is 36 to 50 ps (ICGx4, SLVT, from the Liberty at 5 to 80 ps
of slew) against the SRAM's 50 ps, but its clock is earlier, which is why the
enable is taken before arbitration: the arbitrated ``ce_in`` would have had
35 to 55 ps less slack at the gate than at the SRAM pin.

The band of *SRAM clock advance* keeps its three checks, and its setup check
also covers the gate's enable pin. The gate's clock pin is moved with the
branch, and the band is judged on routed margins. With the gate and buffer in
the branch the taps moved up to the trunk, where make_signoff_9 (commit
``2f18bd2``) showed two faults of the release 1.0 branch: the long wires to
the SRAM gates loaded the trunk net and put about 30 ps on every register's
insertion delay, and the tree's levels, about 50 ps apart, left five banks
with less than 10 ps of routed margin before its ECO, one of them at
-2.2 ps. The tap buffer
and the delay chain answer both (runs/sram_advance.rst).

Control clock gates
~~~~~~~~~~~~~~~~~~~

In release 1.0 about 320 flops had no clock gate above them. They are the
units' control registers (states, counters, valid bits and pending flags),
and they hung on a subtree of their own behind a chain of delay buffers, so
at idle their clock pins and that subtree drew about 0.74 mW
(``runs/idle_clock.rst``). In release 1.1 they load through two more gates in
each unit:

* ``u_control_gate`` takes the registers whose next state is ready early
  enough. In release 1.1 its enable was the unit's reset term or any
  difference between a register's next state and its value, so it opened in
  reset and in exactly the cycles in which one of them would change. Release
  1.2 replaces the compare by load conditions (*Release 1.2*).
* ``u_state_gate`` takes the registers whose next state comes too late for a
  compare, because their D-pin setup slack at SS was under 150 ps in
  make_signoff_7 and the gate's clock pin is ahead of the flops'. Its enable
  is their load condition, made of registers and decodes of registers: the
  reset term, the register away from its resting value, or the condition
  that starts it. The lanes' row counter and the sequencer's pending count
  also take the accept, the signal that already enables the lane input
  gates. A comment above each enable gives the reason that it covers every
  change.

In release 1.1, registers with no reset value joined the compare. Until they
were first loaded, four-state simulation found the compare unknown, and the
gated clock then rose from 0 to X, which loaded the group's next state as on
a free clock. Every load-condition enable of release 1.2 holds the reset
term, so each gate is open in reset, and the four-state reset check finds no
control output unknown after reset. Four flops stay on the free clock: those behind ``dec_ready``,
``smp_ready`` and ``seed_valid``, which are cleared straight from the
``rst_n`` pin and must stay clocked in reset, and the registered reset
``rst_q``.

No gate is placed above other gates. An upper gate would have to open
whenever anything below it clocks, and the enables of the lower gates have
too little slack at SS to feed a gate whose clock is earlier still.

The compares and gates take synthesis from 49,786 to 51,073 cells
(sign-off's ``synth_cells``), and make_signoff_10 holds 56,763 placed cells
against 54,526 in make_signoff_7, with 51,090 at the floorplan.

Release 1.2
-----------

Release 1.1 (make_signoff_10) met both SRAM targets, the idle share (10.7%)
and the 25% share (34.3%), but its standard cells drew 17.057 mW at full load
against release 1.0's 16.55 mW. The control gates' next-state compares
toggle at full load, and they hold the worst functional setup path of the
release (``smp_valid`` through the lane accept and the sequencer's compare to
its control gate, +12.7 ps at SS). The RTL was reopened for that reason
alone, and only in two places:

* the enables of the control clock gates, and
* the next state of the control registers behind them.

The cycle behaviour at every port stays that of release 1.0, so the port
traces stay equal, ``ctu_cycles`` stays 1,171 and the bench runs unchanged.
The targets are those of release 1.1, with standard-cell power at full load
at most 16.55 mW, so idle may draw at most 1.986 mW.

Load-condition enables
~~~~~~~~~~~~~~~~~~~~~~

Each control gate's enable is now the unit's reset term or the OR of the
conditions under which a register of its group is written, taken from
registers and from the accept, grant and clear terms that the unit already
decodes, as the state gates' enables were in release 1.1. An enable may be
wider than its group needs, and the group then reloads its values, but it
must be high in every cycle in which a register behind it changes. Each unit
asserts that no register behind a closed gate has a next state different from
its value, and a planted fault that leaves one load term out of an enable
fails the bench.

Registers that copied an input in every cycle had no load condition but
"always". They now load only under the qualifier that their readers already
use and hold otherwise:

* ``first_q``, ``frame_q`` and ``expected_first_q`` in the sequencer load on
  the lane accept. Their readers (``take``, ``drop``, ``smp_error``) are
  qualified by ``accepted_q``, which is the accept one cycle later.
* The stores' pending bank registers load on the read grant and move on with
  the first pending stage. The readers take the read data only with its
  valid bit.
* The sequencer's ``slot_free`` holds in ``DISPATCH_ROW``, since it is read
  only in ``DISPATCH_START``, which is entered from ``DISPATCH_SAMPLE``.

The sample accept is high in every cycle of the full-load window, since a
beat is taken in every cycle. The registers that load on it sit behind a gate
of their own, so the rest of their unit's group stays closed when it has
nothing to load. In the sequencer this is ``u_beat_gate``, which now clocks
``accepted_q``, ``expect_first``, ``first_q``, ``frame_q`` and
``expected_first_q`` beside the beat count. The scaler's control group is
split in two: ``u_walk_gate`` takes the write request and the seven valid
bits of the vector walk, which stay high through a rung, so that
``u_control_gate`` keeps only its counters and opens in 812 cycles of the
workload case instead of 11,219 with one gate.

Each enable's terms are ordered with the late ones last: the lane accept,
the grants of the other units and the decodes of input pins (``dec_valid``
in the decision input, ``seed_ready`` in the seed output).

The load conditions take synthesis from 51,081 to 50,451 cells (ORFS
``synth_stat``, a rebuild of release 1.1 from its tag against the merged RTL
of release 1.2).

Release 1.3
-----------

Release 1.3 adds one bit to the seed header and changes nothing else at the
ports. Release 1.2 (make_signoff_13) is signed off, and release 1.3 is made as
an ECO on its routed database.

A seed receiver works through a rung row by row. Without a mark in the header
it must repeat the block's column rule to know where a row ends, partial CTUs
at the right edge included (``Cr = ceil(width / 64)``, *Frames* in the
Interface specification). The block already decodes the row end. The
sequencer queues ``desc_row_end`` with each descriptor, and the seed output
reads it at the queue head (``head_row_end``) to count ``rows_sent``.

The change
~~~~~~~~~~

Header bit 58, ``row_last``, is loaded from ``head_row_end`` with the rest of
the header. It is set on the packet of the last CTU of each row in its rung
and clear on every other packet. Every other bit and the cycle timing of
every port stay as in release 1.2.

The ECO
~~~~~~~

Release 1.2's RTL, functional-mode constraints and flow are frozen, and
``make`` rebuilds its routed database from them. The RTL and test change is a patch
(``eco/row_last.patch``) that holds the seed output's header, the reference
model's header and what the bench and its cases need. ``make`` applies it to
a copy under ``build/`` and generates the ECO's cases from the patched model
there. The ECO script then edits the rebuilt database:

* While ``start_packet`` is high the old next state of ``seed_data[58]`` is 0,
  because the bit carries data only on tree and vector beats. The new next
  state is therefore the old one ORed with ``start_packet`` AND
  ``head_row_end``.
* Release 1.2's netlist has a net that carries ``start_packet`` but none that
  carries ``head_row_end``. Synthesis merged the queue-head multiplexer into
  the ``rows_sent`` gate enable, and two of its nets carry the halves of the
  flag for ``send_index[1]`` low and high. The edit is therefore one AO221,
  ``(start_packet & half0) | (start_packet & half1) | old D``, with the old D
  net on C, the single-input term, as it arrives last.
* Net names differ from the RTL's, and synthesis may have merged
  ``head_row_end`` into the ``rows_sent`` enable. The script finds both source
  nets on release 1.2's netlist by function, matching each candidate against
  the RTL signal, and rebuilds a signal that no net carries from the
  registers behind it (the queue's row-end bits and the head pointer). It
  reports the cells and nets of the edit.
* The new gate adds a stage to every path into ``seed_data[58]``, tree and
  vector beats included, and with no cell moved or resized only a hold buffer
  can repair it. Before the edit we read, with sign-off's extraction, the
  worst setup slack at SS over every path into that D pin, and the setup
  slack at SS and hold slack at FF of the queue-head and ``start_packet``
  paths into ``seed_data[57:0]``. The cell, its site and any hold buffer
  follow from that reading.
* Placement and the clock tree are kept. The new cell takes the place of a
  run of fill cells next to the flop whose widths add up to exactly its own,
  and of the same threshold voltage, so no other cell moves and the implant
  shapes of the row stay as they were. Of such runs the one with the fewest
  other wires over the cell's pins on M1 and M2 is taken.
* Only the nets that the edit creates or reconnects are routed. Every other
  net keeps its wires, vias and fill, and M5 to M9 stay unchanged. The stock
  detailed router rips up neighbouring nets, so the changed nets are routed
  in a copy of the database in which they are the only signal nets. The
  other nets' wires near the edit stand there as obstructions, and a net
  that only gains a load is joined at the nearest of its own wires, which
  stands in the copy as a pin. Routing is held to M2 to M4, and the routed
  wires are then copied into the edited database, where a net that gained a
  load keeps its old wires. The closure rounds of the frozen release 1.2 flow
  still route the whole block.

The ECO has its own sign-off configuration (``signoff/lps_row_last.toml``)
with the same limits, the patched RTL, bench and cases, and the ECO's views.
Its ``[frozen]`` table is set on release 1.2's final database and keeps the
ports, pins, pin order, outline, placement and clock tree, with M5 to M9
under ``layers``. Its goals are taken from the edit's count before routing,
with the count and its reason written beside them: one cell added, none
moved, resized or removed, and five nets rerouted (the old and the new D
net, and the three nets that gain a load). The reading before the edit left
47 ps or more of hold at FF on every path that the new cell joins, so no
hold buffer is needed. The ECO
layout without the edit must fail the patched bench. ``equiv`` against the
resynthesized patched RTL and ``rtl`` against the patched RTL prove the edit.

The patched bench checks ``row_last`` on every seed packet of every run
against the patched model, and one added case resets the block in the cycle
that loads a row-end header. The port traces of the ECO's runs must equal
release 1.0's on every port and bit, except ``seed_data[58]`` in every cycle
in which the output register holds a header, whether ``seed_valid`` is high
or not. There it follows the model.

The timing reading, the edit's cells and nets, the routed layers, and slack
and power before and after are given in the ECO's run record, *Release 1.3:
the row-end flag as an ECO*.

Release 1.4
-----------

Release 1.4 keeps release 1.3's design and layout and changes the shift-mode
SDC only. The shift mode sets no case analysis, so ``scan_en`` is timed at
the 10 ns shift period to the SE pin of every scan flop and the test enable
of every clock gate, at SS and FF, and each scan flop's D and SI are both
timed. The flow reads the functional-mode SDC alone, so ``make`` rebuilds
release 1.2's and release 1.3's databases unchanged, and both
configurations are signed off under the new SDC. The ``lps_shift.sdc`` view
is written from it.
