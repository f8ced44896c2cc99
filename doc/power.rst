Power at idle, 25% and full load
================================

The block works in bursts. Nominal traffic keeps the sample port about 54%
busy, and between frames the block waits with its configuration
loaded and its clock running. The Quayside-LPS block specification (Power)
therefore limits the standard-cell power at idle and at 25% sample-port
occupancy as a share of full load. This note gives the power in all three
states, split into clock tree, registers and logic, with the SRAMs beside it.

Method
------

``scripts/power.py`` runs three cases of the system testbench on the routed
netlist in Verilator, with cell models built from the kit's Liberty:

* ``workload`` is the sustained full load, two frames of the standard ladder.
* ``quarter`` is the same ladder, one frame, with a sample beat offered in 25%
  of the cycles.
* ``idle`` is a configuration and a frame start with no CTU packets, so no
  valid input follows.

Each case runs once to find its length and the cycle at which every CTU
starts, then again to dump the activity of ``lps`` over its window alone. For
full load and 25% occupancy the window is two whole CTU periods in the middle
of the first frame, so that both windows hold the same work
(``runs/power_window.rst`` shows why a window across a frame boundary misled
us). The idle window is the 2,000 cycles that end 100 cycles before the end of
the run.

OpenROAD then reads the ECO's netlist (``6_final.v``) with the SPEF of the
flow's final extraction, the functional SDC with propagated clocks and the
window's VCD, and runs ``report_power``. Every figure is at the kit's TT
corner (0.7 V, 25 C), since the SRAM has no model at any other corner. The
ratios are the standard-cell totals of the idle and 25% windows over that of
the full-load window.

Clock tree, registers and logic
-------------------------------

The split is taken from the groups of ``report_power``:

* The clock tree is the Clock group. It holds every cell whose outputs all
  drive clock nets, which are the buffers and inverters of the tree, its
  dummy loads and the ICG clock gates. A cell's switching power is that of
  the net it drives, so the group also carries the clock nets, including the
  clock-pin capacitance of the flops and SRAMs on them.
* The registers are the Sequential group. This is the scan flops' own
  internal power, clock pin included, their leakage, and the switching of the
  nets that their outputs drive.
* Logic is the Combinational group, which is everything else.

The script walks the tree from ``clk_core`` through buffers, inverters and
the clock pins of clock gates, and fails unless the power of the cells it
finds equals the Clock group to within 1 uW. On make_signoff_10 the walk finds
2,615 cells. A small case with the clock gated by an AND cell
(``tests/cases/power_clock_and``) must fail here, and ``make own-tests`` runs
it. The script also fails unless the three groups add up to the
standard-cell total (all groups but Macro and Pad) to within 1 uW. In the
table each part is rounded to 0.001 mW by largest remainder, so the parts add
up to the printed total, and a part can differ by 0.001 mW from its own
rounding. The ratios are taken before rounding.

The SRAM column is the Macro group, the eight fakeram_256x128. Their Liberty
exists at the typical corner only and charges a fixed 1.345 pJ at each clock
edge, about 2.7 mW per SRAM at 1 GHz, plus 0.13 mW of leakage (1.03 mW for
the eight). In release 1.0 the SRAM clocks ran in every cycle, so the
column did not move between windows. Release 1.1 gates each SRAM's clock,
and its targets hold the estimate to at most 1.1 mW at idle and 1.5 mW at full
load. The script fails when either is over, or when the Macro group is
missing from the report. The figure is an estimate and takes no part in the
ratios.

Clock split
-----------

The walk of the tree also splits the clock power by where it is spent. Each
cell keeps its depth from ``clk_core`` (level 0 is the first buffer), whether
a clock gate is above it, and the set of clock pins that its fanout reaches.
The parts are:

==================  ===========================================================
part                cells
==================  ===========================================================
ungated tree        buffers and inverters above the gates, shared by more
                    than one kind of load, by level
SRAM branches       tree cells whose fanout reaches SRAM clock pins alone, a
                    clock gate in front of an SRAM included
free-flop branches  ungated buffers whose fanout reaches free flops alone
clock gates         the ICG cells, except those in SRAM branches
gated buffers       buffers and inverters below a gate
free flops          flops with no gate between them and ``clk_core``
gated flops         flops behind a gate
==================  ===========================================================

A dummy load drives nothing and is counted with the branch that it loads. A
tree cell's figure is its instance power, that is its internal power, leakage
and the switching of the net it drives, which holds the clock pins on that
net. A flop's figure is its own instance power, clock pin included, so the
two flop parts together are the Sequential group when every flop hangs on the
tree. The script fails unless the parts add up to the Clock and Sequential
groups within 1 uW in every window, or when a part is missing or cannot be
read. A flop clocked from anything but the tree is left out of the split, so
the check fails once such flops draw more than 1 uW
(``tests/cases/power_split_stray`` has four flops on an input that the SDC
does not declare as a clock). The idle split is printed and written below the
power table. ``runs/idle_clock.rst`` reads it for make_signoff_7.

Results
-------

The tables below are generated by ``scripts/power.py``. ``make own-checks``
writes them to ``build/backend/checks/power_table.rst`` and names the run in
them (``RUN_NAME``, by default the checkout's commit). ``make power-table``
copies that file over ``doc/power_table.rst`` when a run is recorded, so a
run leaves the checkout unchanged and the file is never edited by hand. The
figures are from the ECO layout of make_signoff_14, the run that release
1.3 rests on (``make eco-own-checks`` writes them to
``build/eco/checks/power_table.rst``). The row-end ECO adds one AO221 and
changes no figure at the third decimal but two, by 0.001 mW. The text below
reads release 1.2's layout (make_signoff_13), whose figures are the same.

.. include:: power_table.rst

What make_signoff_13 (release 1.2) shows, against make_signoff_10 (release 1.1):

* Full load fell from 17.06 to 14.96 mW. Most of it came from the buffers
  below the clock gates, which the tree builder had made BUFx24 above the
  leaf clusters and which are now BUFx12f (``runs/full_load_clock.rst``).
  The load-condition enables of the control gates took about 0.12 mW
  (``runs/make_signoff.rst``, eleventh run).
* Idle fell from 1.831 to 1.759 mW, but the share rose to 11.8% of full
  load, close to the 12% limit, because idle is mostly the ungated tree in
  front of the gates, which changed little. A further cut at full load
  alone would take the share over 12%.
* The 25% window is 5.23 mW, 35.0% of full load.

What the release 1.1 figures showed, against make_signoff_7 (release 1.0):

* The SRAM estimate fell from 22.55 mW in every window to 1.031 mW at idle,
  which is their leakage, and 1.060 mW at full load. The gates open only in
  cycles with a request, about 3% of the bank cycles at full load.
* Idle fell from 2.374 to 1.831 mW, 10.7% of full load. The free flops and
  their subtree, 0.74 mW in release 1.0, are down to four flops and 0.21 mW.
  The SRAM branches ahead of their gates (tap buffers and their wires) draw
  0.115 mW, and the ungated tree in front of the gates 0.97 mW, which is now
  the largest part.
* Full load rose from 16.55 to 17.06 mW, over its limit. The control gates'
  next-state compares switch at full load, and the subtrees of the added
  gates and the larger number of hold buffers add to the clock tree and the
  logic, more than the gated flops save (``runs/make_signoff.rst``, ninth
  run).
* The 25% window (5.86 mW, 34.3%) lies close to a straight line between idle
  and full load.

Sign-off's power figure
-----------------------

Sign-off's ``power`` check reported ``power_mw`` 62.05 for make_signoff_7
(``runs/signoff.csv``), where our full-load figure is 16.55 mW. Its help
(``signoff help layout``, power) and its outputs of that run explain the gap.
It runs the bench's ``workload`` case on the final netlist at the typical
corner, with the same TT Liberty, and its TT parasitics are the same
extraction as ours (the SPEF differs only in its header). It counts every
instance, the SRAMs included, and averages the whole run of 62,854 cycles,
with the configuration, the gap between the two frames and the drain. That run
takes 57,600 sample beats, or 91.6% occupancy, where our full-load window
takes one in every cycle. Its standard cells come to 15.49 mW (clock 6.12,
sequential 4.85, combinational 4.53), and a straight line between our idle and
full-load figures gives 15.4 mW at 91.6%. To these it adds 22.56 mW for the
SRAMs from their Liberty, which matches our 22.55 mW, and a further 3.0 mW for
each of the eight, 24.0 mW in all, which the locked limits set (``macro_mw``
in ``signoff/lps.limits.toml``) for the IR-drop budget. The sum is 15.49 +
22.56 + 24.00 = 62.05 mW. The two figures therefore answer different
questions, and only ours enters the ratios.

For make_signoff_10 the same check reported 41.02 mW: standard cells 15.93 mW
(clock 6.35, sequential 4.62, combinational 4.96) and 25.10 mW of macros,
that is the 24.0 mW of the limits and 1.10 mW for the gated SRAMs over the
whole run, against our 1.060 mW in the full-load window.

What was not measured
---------------------

* Power at SS and FF, where the SRAM has no model.
* Glitches. The netlist simulation has no delays, and sign-off leaves
  glitches out as well.
* The SRAMs beyond their Liberty's fixed energy per clock edge.
