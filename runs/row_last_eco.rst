Release 1.3: the row-end flag as an ECO
=======================================

Base database
-------------

The ECO edits release 1.2's final database, which ``make`` rebuilds from the
frozen RTL and flow. Before any ECO work we recorded the checksums of
make_signoff_13's final netlist and DEF in ``runs/release_1.2.sha256``, from
that run's own build folder. make_signoff_13 ran ``make signoff
SIGNOFF_ARGS=--record FLOW_CPUS=0-11 BACKEND_CPUS=0-11 BACKEND_THREADS=12
RUN_NAME=make_signoff_13`` from a clean checkout of ``1b323e2``, so the
synthesis and placement steps ran on cores 0 to 11 at the flow's 8 threads,
and the clock tree, routing and ECO rounds at 12 threads on the same cores.
make_signoff_12 (``f8d3497``, same settings) left the same three files
(netlist, DEF and database byte-equal), so the rebuild repeats at these
settings. A rebuild at any other thread count is not expected to match.

===================================================  ====================================================================
file                                                 SHA-256
===================================================  ====================================================================
``build/backend/results/asap7/lps/eco/6_final.v``    ``6f67a453d28ec01d51bd9ce9222f196b525d2bcb9faa1c2e01e7c545114efaa4``
``build/backend/results/asap7/lps/eco/6_final.def``  ``ff9c6d98276e8989f596249f99e7c0392d395ea03f9dd13976dc14e6e93e4187``
===================================================  ====================================================================

``make eco-base`` checks the rebuilt base against the file with ``sha256sum
-c``.

Source nets
-----------

``eco/find_nets.py`` reduces the frozen RTL to gates with Yosys, evaluates
the nets of release 1.2's final netlist from the Liberty functions, cuts
both at the registers (matched by name) and compares every net with the RTL
signal over their joint support. Its report on make_signoff_13's netlist::

  netlist: 55805 cells, 11797 registers, 55493 nets; cut cells without a Liberty model: none
  start_packet: net _25012_ (direct, driven by _58967_), exhaustive 256 over 8 inputs; same: ['net4195', 'net4196']; opposite: ['_14204_', 'net4203', 'net4204', 'net4205', 'net7808']
  head_row_end: no single net; OR of ['_45691_', '_45688_'] (direct, direct), exhaustive 64 over 6 inputs, shared loads ['_83991_'], in cone of u_seed_out.u_sent_gate.enable, 0 other pairs
  u_seed_out.seed_data[58]: flop u_seed_out.seed_data[58]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L), D net _12550_, D low while start_packet: True (random 4096)

``start_packet`` is carried by ``_25012_`` and its two buffered copies.
``head_row_end`` is carried by no net: synthesis merged the queue-head
multiplexer into the ``rows_sent`` gate enable, whose OA21 (``_83991_``)
takes the two halves, one for ``send_index[1]`` low (entries 0 and 1) and
one for it high. A copy of the netlist in which one inverter of that
multiplexer read the neighbouring row-end bit made the script fail with the
six registers to rebuild the flag from.

Timing before the edit
----------------------

``make eco-reading`` read these slacks on release 1.2's final database with
sign-off's extraction of it, one corner a session (make_signoff_13's
database and sign-off run)::

  timing_reading: slow setup into u_seed_out.seed_data[58]$_SDFF_PP0_/D slack 157.4 ps
  timing_reading: slow setup through start_packet (_25012_) into seed_data[57:0] slack 347.6 ps
  timing_reading: slow setup from the queue head into seed_data[57:0] slack 330.5 ps
  timing_reading: fast hold into u_seed_out.seed_data[58]$_SDFF_PP0_/D slack 74.9 ps
  timing_reading: fast hold through start_packet (_25012_) into seed_data[57:0] slack 122.1 ps
  timing_reading: fast hold from the queue head into seed_data[57:0] slack 46.7 ps
  timing_reading: fast hold through _25012_ slack 98.2 ps
  timing_reading: fast hold through _45691_ slack 123.1 ps
  timing_reading: fast hold through _45688_ slack 111.8 ps

The worst path into the flop of bit 58 comes from ``send_index`` through the
beat multiplexer and has 157 ps at SS, so one more stage fits. Every path
that the new cell joins has at least 47 ps of hold at FF before the cell
adds its own delay, so no hold buffer is needed, and the edit is one cell.

The edit
--------

``eco/row_last.py`` makes the edit on release 1.2's database:

- One AO221x1, ``eco_row_last_gate``, computes ``(start_packet & half0) |
  (start_packet & half1) | old D``. The old D net (``_12550_``) goes on C, its
  single-input term. The new net ``eco_row_last_d`` joins the flop's D pin.
- Of the three nets that carry ``start_packet`` the one with a pin nearest
  the flop is taken (``net4195``, 16.6 um).
- The cell goes on a run of fill cells in the rows beside the flop whose
  widths add up to exactly its own and that have one threshold voltage,
  which the cell takes. Of those runs, the one with the fewest wires of other
  nets on M1, V1 and M2 over any of its pins is taken: ``FILLER_352_356``, a
  DECAPx4 in LVT 3.2 um from the flop, with at most two wires over a pin.
- The changed nets are routed in a copy of the database, cut to a window of
  the edit's pins and join points with 10 um of margin (54 x 36 um), in
  which they are the only signal nets. The 262,780 shapes of other nets in
  the window stand as obstructions, and the 127,828 cells outside it are
  left out. A net that only gains a load keeps its wires and is joined at the
  nearest of its own wires on M2 to M4, which stands in the copy as a pin.
  Routing is held to M2 to M4. The routed wires are copied into the edited
  database, where the three nets that gained a load keep their old wires.

==================  ===================================  ======================
net                 change                               layers of new wires
==================  ===================================  ======================
``_12550_``         old D, now from the OA21 to C        M1 to M4, V1 to V3
``eco_row_last_d``  new, AO221 to the flop's D           M1 to M4, V1 to V3
``net4195``         ``start_packet``, gains A1 and B1    M1 to M4, V1 to V3
``_45691_``         half of the row-end flag, gains A2   M1 to M4, V1 to V3
``_45688_``         half of the row-end flag, gains B2   M1 to M4, V1 to V3
==================  ===================================  ======================

``runs/row_last_edit.png`` shows the window with every shape on M1 to M4 and
their vias that differs from release 1.2: 6 on M1, 36 on M2, 85 on M3 and 52
on M4, with the vias between them.

.. image:: row_last_edit.png

Trial on make_signoff_13's database
-----------------------------------

We first ran the ECO on make_signoff_13's own database (row_last_dev1, 8
threads on cores 0 to 7, 2026-12-27).

- The first routing, in a copy that kept every cell and used the first fill
  run of the right width next to the flop (a DECAPx4 in RVT 2.1 um from the
  flop), took 25 minutes and ended with two shorts on M2 at the cell's pins,
  under wires of other nets that stood as obstructions. The site is now
  chosen by the wires over its pins, and the copy holds only the cells in
  the window. The same routing then took 3 minutes with no violation.
- The global router put four guides of ``_45688_`` on M5 and M6 although the
  routing layers were set to M2 to M4, and the detailed router stopped on
  them (DRT-0155). Each such guide is now moved down to M3 or M4, the layer
  of its direction below.
- ``signoff run signoff/lps_row_last.toml`` passed every check but three:
  ``frozen`` named the fill cell under an ``except`` that matched no change
  (sign-off does not count fill as a removed cell, so the entry went and
  ``cells_removed`` is held at 0), ``rebuilt`` had no committed ECO views yet
  (they were committed from this trial), and ``record`` had no row for the
  configuration yet (the release run records it).

The frozen figures of the trial: 1 cell added, 0 removed, moved or resized, 5
nets rerouted, and no change on V4 to M9, to the ports, pins, pin order,
outline, placement or clock tree. Its own checks passed 7 of 7 and its port
traces 12 of 12.

Release run (make_signoff_14)
-----------------------------

make_signoff_14 is the run that release 1.3 rests on. It ran ``make signoff
SIGNOFF_ARGS=--record FLOW_CPUS=0-11 BACKEND_CPUS=0-11 BACKEND_THREADS=12
RUN_NAME=make_signoff_14`` from a clean checkout of ``872dd09`` with an empty
``build/``, from 01:23 to 05:12 on 2026-12-27, untouched from start to end.
The frozen flow's sign-off ran first in a make of its own and rebuilt
release 1.2, then ``make row-last`` took the ECO on its database. Cores 12
to 14 ran a test pass of ``.ci/run`` and sign-off's DRC check on the trial
layout with other seeds during the first three hours, which made the base
about 20 minutes slower than make_signoff_13.

==========================  ==========  ==============================================
stage                       ends at     result
==========================  ==========  ==============================================
synthesis                   01:26
placement                   01:39
clock tree                  01:50
global route                01:58
detailed route to GDS       02:30
ECO round one               03:11
ECO round two               03:49
views and their reading     03:55       62 readings passed, 0 failed
``signoff run`` (base)      04:09       SIGNOFF PASS, 30 checks
own checks (base)           04:29       7 passed, 0 failed
synthesis of the copy       04:30       patched RTL, for ``equiv``
timing reading              04:33       as in the trial, to the tenth of a ps
edit and routing            04:35       one AO221, 5 nets, 0 router violations
final report and GDS        04:41
views and their reading     04:45       LEF and Liberty equal to the committed ones
``signoff run`` (ECO)       05:10       SIGNOFF PASS, 31 checks
worst paths (ECO)           05:12       setup +7.9 ps (SS), hold +8.9 ps (FF)
own checks (ECO)            05:03       7 passed, 0 failed, beside sign-off
port traces (ECO)           05:04       12 of 12, beside sign-off
==========================  ==========  ==============================================

The rebuilt base equals release 1.2: ``make eco-base`` found the final
netlist and DEF equal to make_signoff_13's by checksum, and the database
was byte-equal as well. Its sign-off and own-check lines equal
make_signoff_13's (setup +7.7 ps at SS, hold +8.9 ps at FF, shift setup
+3,470.3 ps).

The ECO of make_signoff_14 gave the trial's layout: its final DEF, netlist
and database are byte-equal to row_last_dev1's (which ran at 8 threads), and
so are its LEF and Liberty to the views committed from the trial.

Sign-off of the ECO configuration::

  PASS  frozen       16 of 16 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS lps_row_last: 31 passed; not applicable: antenna, levels, record

The frozen figures: 1 cell added, 0 removed, moved or resized, 5 nets
rerouted, and no change on V4 to M9 or to the ports, pins, pin order,
outline, placement and clock tree. The fault ``eco_without_edit`` (release
1.2's layout in place of the ECO's) failed gatesim, as it must::

  caught by gatesim:final/test=workload,cases=cases: fails from seed1, seed2, seed3, ones:
  BENCH FAIL cycle 6645: seed packet 3 differs in beats 0; beat 0 is
  0000000000000000004003ed511800cb, expected 0000000000000000044003ed511800cb

Before and after the edit, on make_signoff_13's layout and on the ECO's,
each with sign-off's extraction of it:

=========================================  ========  ==============
figure                                     before    after the edit
=========================================  ========  ==============
setup at SS into ``seed_data[58]``         +157.4    +121.9 ps
hold at FF into ``seed_data[58]``          +74.9     +75.6 ps
hold at FF through ``_45688_``             +111.8    +75.6 ps
hold at FF through ``_45691_``             +123.1    +84.7 ps
worst setup at SS (sign-off)               +7.7      +7.9 ps
worst hold at FF (sign-off)                +8.9      +8.9 ps
standard cells at full load (own check)    14.957    14.957 mW
idle share (own check)                     11.8%     11.8%
placed cells                               55,797    55,798
=========================================  ========  ==============

The AO221 adds 36 ps to the worst path into the flop of bit 58. The worst
setup path of the block, in the tree sampler, moved by 0.2 ps with the
fresh extraction, and power did not move at the third decimal.

DRC of the edit
---------------

Sign-off's DRC check runs the deck on 80 of the die's 396 windows of about
11 x 11 um, drawn by a seed. The default draw on the trial layout covered 6
of the 12 windows that the edit's wires cross, and not the one that holds
the new cell and the flop. We ran the check alone with ``--seed 2``, ``3``
and ``4`` on the trial layout, which is byte-equal to make_signoff_14's. The
four draws together covered all 12 windows, and every draw passed. The
windows were identified from the extent of the M2 and M3 shapes in sign-off's
window files, not from a list that sign-off prints.

Release bars
------------

``signoff run signoff/lps_row_last.toml --release`` ran on the ECO layout in
make_signoff_14's checkout after the run, with the figures that the run had
recorded and the committed views, from 05:14 to 05:42::

  SIGNOFF PASS lps_row_last: 32 passed; not applicable: antenna, levels
