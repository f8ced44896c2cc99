Integration notes
=================

``lps`` is delivered as one hard macro with its GDS, a LEF abstract, Liberty
views at SS and FF, the final netlist, SPEF for each corner and one SDC for
each mode. ``make views`` builds them from the routed database (see the
README). This page lists what the chip integrator must provide and what the
block assumes.

Pins and edges
--------------

=================================  ======================================
interface                          edge
=================================  ======================================
sample port (``smp_*``)            north, each lane's 160 data pins above
                                   its lane, lane 0 at the west
decision stream, ``dec_error``     west, upper part
``rst_n``                          west, between the decision and seed
                                   groups
seed output (``seed_*``)           west, just above the SRAM row
``clk_core``                       east edge at the south-east corner
scan (``scan_*``)                  east, above the SRAM row
=================================  ======================================

With LANES = 2, ``smp_data[639:320]`` has pins but no logic behind it, so the
fetch engine may leave those bits at any value.

Signals use M1 to M7 only. The block's power pins (``VDD``, ``VSS``) are
straps on M9, and the integrator's grid must land on them. Static IR drop
inside the block is held to 3% of the supply with every SRAM at 3 mW, and the
integrator's share of the drop comes on top of it.

Timing at the boundary
----------------------

Every port is registered inside the block. The budgets below are the ones the
block is closed to, counted from the mean clock arrival at the block's
registers. Drivers are taken as BUFx4_ASAP7_75t_L and loads as 10 fF.

============================  =========  =========
ports                         input      output
============================  =========  =========
decision stream, ``rst_n``    400 ps
sample port                   500 ps
seed output, ``dec_ready``,              450 ps
``dec_error``, ``smp_ready``
============================  =========  =========

Hold is met with a zero minimum delay at every port, at SS and FF with 8 ps
of uncertainty. In scan shift (10 ns) every port has 4 ns on each side.

Clock and reset
---------------

``clk_core`` is the only functional clock, 1.0 GHz. Insertion delay from the
pin to the register clock pins is at most 350 ps and skew at most 80 ps, so
that the block balances with the adjoining encoder stages. The Liberty views
carry the measured latency.

``rst_n`` is synchronous and active low, and must be held for at least 4
cycles. The ready outputs fall from the first edge that samples it low, so no
transfer is lost, and the neighbours need no reset of their own: the block
resynchronizes on ``dec_first``, ``smp_first`` with ``smp_frame``, and marks
its own packets with ``seed_first``. A receiver of the seed stream must drop
an incomplete packet when ``seed_first`` arrives.

Scan
----

Scan is full, in 16 chains from ``scan_in[k]`` to ``scan_out[k]``, shifted
with ``scan_en`` high at up to 100 MHz. The chains are built of ASAP7 SDFH
flops, which have an inverting output, so a chain inverts or not by the parity
listed in its chain file. ``scan_en`` is also the test enable of every clock
gate, so every flop shifts. ``scan_en`` must be low in functional operation.

Fetch engine
------------

The fetch engine must send each CTU's beats in the evaluation order of the
Interface specification, and must not send a frame's samples before the block
has accepted that frame's start packet.

Reading the views
-----------------

``make views`` reads every view back once it is built, with
``scripts/read_views.py``, in the way the chip integrator will read it. Each
reading prints one line with its figure and PASS or FAIL, and the target fails
on any FAIL, on a tool that does not run and on a report that cannot be
parsed. ``make test-views`` (also a CI step) shows that the LEF, Liberty and
SDC readings fail on a bad input (a pin moved to the south edge, a setup over
its budget, an SDC name that matches nothing, a Liberty cut short).

The figures below come from the views that ``make views`` built from the
routed database of make_signoff_5 (commit ``ec804e2``). The target took 173 s
on three cores, 51 s of it for the reading. 60 readings passed and 2 failed,
both on the shift-mode SDC (see below), so ``make views`` fails on that
database.

GDS
~~~

The GDS has the one top cell ``lps``, 213.192 x 178.470 um, which is the die
of the database. ``fakeram_256x128`` is its only empty cell, because the kit
has no layout for its SRAM model, so the integrator must merge the memory's
own layout.

LEF
~~~

The abstract is ``CLASS BLOCK`` with ``SIZE 213.192 BY 178.470``, the die of
the database, and its 947 pins match the database's ports by name and
direction.

=================  ======  =====  ====  ==========================
interface          edge    layer  pins  pin centres (um)
=================  ======  =====  ====  ==========================
sample port        north   M5     647   x 2.652 to 210.540
decision stream    west    M4     132   y 118.140 to 174.300
``rst_n``          west    M4     1     y 116.124
seed output        west    M4     131   y 88.140 to 113.100
``clk_core``       east    M4     1     y 3.180
scan               east    M4     33    y 88.140 to 106.572
=================  ======  =====  ====  ==========================

Every pin of a group stands on its edge and layer. The readings also require
the west edge to run seed output, ``rst_n``, decision stream from the south,
and ``clk_core`` to sit within 5 um of the south edge. ``VDD`` and ``VSS`` have 10 straps each, all on M9. The obstructions on M1 to
M7 cover the layout's whole extent, from (0, 2.137) to (213.192, 178.470) um.
The strip of 2.137 um along the south edge holds no shape and is left open.

Note that ``write_abstract_lef -bloat_occupied_layers`` also obstructs M8 and
M9 over the whole block, the M9 supply straps included. M9 holds nothing but
those straps, so a chip grid that must cross the block on M9 needs that
obstruction cut back.

Liberty
~~~~~~~

``lps_ss.lib`` is at 0.63 V and 100 C and ``lps_ff.lib`` at 0.77 V and 0 C,
the conditions of the kit's SS and FF cells. Each has the 947 ports as pins,
and every connected port carries its arcs (475 inputs with setup and hold,
149 outputs with clock to output). ``scan_en`` has no arc, since the
functional SDC holds it at 0, and neither have ``smp_data[639:320]``, which
have no logic with two lanes.

``write_timing_model`` leaves out the derates and the clock uncertainty, so
the arcs are nominal. We add the uncertainty back and count each budget from
the mean clock arrival at the registers, as ``constraints/func.sdc`` does.
The mean comes from ``scripts/clock_tree.tcl`` on the layout at the same
corner, under the SDC that the Liberty was written with, which has no driver
on the clock port. A port passes when

* the input setup plus the mean latency, the input budget and 30 ps is at
  most 1000 ps,
* the input hold plus 8 ps is at most the mean latency,
* the clock to output into 10 fF is at most 1000 ps plus the mean latency,
  less the output budget and 30 ps.

The latest setup, hold and clock to output of each interface are below in
ps, with the limit of each reading in parentheses. The mean latency is
266.2 ps at SS and 193.7 ps at FF.

=================  ======  =============  =============  =============
interface          corner  setup          hold           clock to
                                                         output
=================  ======  =============  =============  =============
decision stream    SS      12.6 (303.8)   172.0 (258.2)  517.2 (786.2)
``rst_n``          SS      25.9 (303.8)   115.3 (258.2)
seed output        SS      67.4 (303.8)   144.6 (258.2)  537.8 (786.2)
sample port        SS      61.4 (203.8)   171.8 (258.2)  506.1 (786.2)
scan               SS      -54.2 (303.8)  203.0 (258.2)  596.6 (786.2)
decision stream    FF      -26.8 (376.3)  147.8 (185.7)  320.8 (713.7)
``rst_n``          FF      -41.1 (376.3)  119.4 (185.7)
seed output        FF      -26.8 (376.3)  133.9 (185.7)  332.8 (713.7)
sample port        FF      2.8 (276.3)    147.4 (185.7)  312.8 (713.7)
scan               FF      -57.8 (376.3)  150.0 (185.7)  381.4 (713.7)
=================  ======  =============  =============  =============

The decision stream's outputs are ``dec_ready`` and ``dec_error``, the seed
output's input is ``seed_ready`` and the sample port's output is
``smp_ready``. Output hold is not read, because the model carries one clock
to output arc for each output.

The clock latency that the Liberty carries (``max_clock_tree_path``, 293.1 ps
at SS and 216.8 ps at FF) is within 5% of the insertion that
``scripts/clock_tree.tcl`` measures on the layout under the same SDC (287.6 ps
and 211.5 ps). The own checks quote 307.6 ps at SS because
``constraints/func.sdc`` puts a BUFx4 driver on the clock port. At SS the
``min_clock_tree_path`` (203.4 ps) is set by an SRAM clock pin, and the SRAMs
are clocked about 60 ps ahead of their registers on purpose, so it is no
measure of the skew among the registers.

SPEF and netlist
~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, a single model that serves every
corner, so ``lps_ss.spef`` and ``lps_ff.spef`` carry the same RC and differ
only in their date line. The corners differ only in their cell libraries.
``flow/view_timing.tcl`` stops if the rules ever hold more than one model.
Each SPEF names ``lps`` and annotates every driver that has a load. The 1,234
drivers without parasitics are the 914 dummy loads of the clock tree and the
320 unused sample inputs, none of which has a load. ``lps.v`` links as ``lps``
with 55,568 instances.

SDC
~~~

Each mode's SDC was read in OpenSTA (``sta``) with ``lps.v`` and the SPEF of
each corner, then checked with ``check_setup``.

=====  ======  ========  ======================
mode   corner  warnings  unconstrained endpoints
=====  ======  ========  ======================
func   SS      0         0
func   FF      0         0
shift  SS      0         19,768
shift  FF      0         19,768
=====  ======  ========  ======================

Both SDCs load with every name matched. In shift mode 19,768 endpoints have
no constraint: the scan inputs of 11,458 flops, the data inputs of 8,167, the
128 ``seed_data`` ports and 15 of the 16 ``scan_out`` ports. The cause is
``set_case_analysis 1`` on ``scan_en``, which reaches the test enable of
every clock gate. With that enable constant, OpenSTA passes only the falling
clock edge through the ICG's state table, so the flops behind a clock gate
see no rising edge. ``constraints/shift.sdc`` read with the routed database
leaves the same 19,768 endpoints, and the written SDC without the case
analysis leaves none. This stays open until the shift constraint is changed.
