Full-load clock power by part of the tree
=========================================

Release 1.1 drew 17.057 mW of standard-cell power at full load on
make_signoff_10, 0.51 mW over release 1.0. Before any tree change for
release 1.2 we split the full-load window by part of the tree, the way
``runs/idle_clock.rst`` splits idle, and put a net figure on each candidate.

The layouts
-----------

make_signoff_10 kept none of its databases, so tag ``release-1.1`` (commit
``5f01990``) was built again at that run's settings, 12 threads on cores 0
to 11 (``rebuild_r11``: ``make place backend extract eco eco-again``). Up to
global route the rebuild repeats make_signoff_10 exactly, as far as the logs
show::

  lps: cts: flop clock arrivals 322.5 to 375.3 ps, spread 52.8 ps (late, slow corner)
  lps: grt: flop clock arrivals 337.6 to 395.2 ps, spread 57.6 ps (late, slow corner)

Both lines are those recorded for make_signoff_10 (``runs/make_signoff.rst``,
tenth run). We read two of its databases:

* global route (``base/5_1_grt.odb``), wires from ``estimate_parasitics
  -global_routing`` with the flow's layer values,
* the routed layout before the ECO (``base/6_final.odb``, ``6_final.v`` and
  the flow's extraction ``6_final.spef``).

The netlist at global route and after detailed routing is the same file, so
the routed layout was read with the activity of the global-route run. The
bench cases, windows and corner are those of the own power check: TT, the
workload case from cycle 14,746 for 2,304 cycles, idle from cycle 1,412 for
2,000 cycles and the quarter case from cycle 52,689 for 9,113 cycles.

Commands, on cores 12 to 14::

  python3 scripts/power.py --design 5_1_grt.odb --estimate global_routing --work ... --threads 3
  python3 scripts/power.py --netlist 6_final.v --spef 6_final.spef --activity ... --scope lps_power_top/tb/dut ...
  LPS_DESIGN=6_final.odb LPS_SPEF=6_final.spef LPS_VCD=.../workload.vcd LPS_BUDGET=... openroad scripts/clock_budget.tcl

``scripts/power.py`` now prints the split of every window, with the
internal, switching and leakage power of each part and the share of the
switching power that charges wire, and the hold buffers beside it.
``--estimate`` reads a database before detailed routing in place of a SPEF.
``scripts/clock_budget.tcl`` runs the same split for one window, writes the
power of every tree cell and hold buffer, and swaps cells for smaller ones
in its own session to read the power again (the net budget below).

Totals
------

::

  global route  power: workload: 17.670 mW of standard cells (clock tree 7.054 in 2,615 cells, registers 5.064, logic 5.552)
  routed        power: workload: 17.025 mW of standard cells (clock tree 6.726 in 2,615 cells, registers 4.988, logic 5.311)
  routed        power: idle: 1.830 mW of standard cells (clock tree 1.677 in 2,615 cells, registers 0.058, logic 0.095)
  routed        power: idle is 10.8% of full load (limit 12%)

Note that the global-route estimate runs 0.65 mW above the routed figure,
where the placement estimate of ``runs/control_gates.rst`` ran 2 mW below
it. A candidate judged at global route should therefore be compared with
``a61bafa`` at global route, never with a routed figure.

Split at full load
------------------

Each figure is the cells' instance power in mW, with the switching of the
net that a cell drives counted with the cell. Wire is the part of that
switching that charges wire rather than pins. The sums equal the Clock and
Sequential groups to 1 uW. The hold buffers are part of the logic group and
are listed below the sum.

=====================  ======  ======  ======  ========  =========  =====  =======  ======
part                   cells   global  routed  internal  switching  wire   leakage  idle,
                               route                                                routed
=====================  ======  ======  ======  ========  =========  =====  =======  ======
ungated tree, level 0  1       0.019   0.014   0.008     0.007      0.005  0.000    0.014
ungated tree, level 1  1       0.032   0.028   0.011     0.018      0.005  0.000    0.028
ungated tree, level 2  1       0.036   0.031   0.018     0.013      0.008  0.000    0.031
ungated tree, level 3  4       0.134   0.118   0.067     0.051      0.030  0.000    0.118
ungated tree, level 4  31      0.354   0.318   0.183     0.134      0.048  0.001    0.318
ungated tree, level 5  40      0.380   0.348   0.177     0.169      0.044  0.001    0.348
ungated tree, level 6  19      0.120   0.112   0.054     0.058      0.011  0.000    0.112
SRAM branches          29      0.129   0.115   0.072     0.042      0.031  0.001    0.115
free-flop branches     11      0.211   0.205   0.174     0.030      0.017  0.001    0.205
clock gates            197     0.208   0.200   0.158     0.033      0.002  0.009    0.126
gated buffers          2,281   5.432   5.237   3.904     1.145      0.262  0.188    0.262
free flops             4       0.005   0.005   0.005     0.000      0.000  0.000    0.005
gated flops            11,793  5.059   4.983   4.131     0.819      0.270  0.034    0.053
sum                    14,412  12.119  11.714                                       1.735
hold buffers (logic)   2,946   0.482   0.459   0.309     0.150      0.066  0.000    0.000
=====================  ======  ======  ======  ========  =========  =====  =======  ======

The idle column and its cell counts equal the idle split recorded for
make_signoff_10 (``doc/power_table.rst``) within 0.001 mW a part (sum 1.735
against 1.734 mW), although that was read after the ECO.

Reading
-------

* At full load the clock is 6.73 mW and the flops 4.99 mW, and 5.24 mW of
  the clock sits in the buffers below the gates. The ungated tree in front
  of the gates, which dominates at idle, is 0.97 mW.
* The 2,281 cells below the gates are 1,351 BUFx24 and 930 dummy loads. The
  BUFx24 draw 5.06 mW (3.74 mW internal). Every buffer below a gate is
  BUFx24, the leaves included: the builder takes the root buffer for the
  subtree of each gate, where the ungated tree gets BUFx8 leaves from the
  list. The dummy loads draw 0.18 mW.
* The gated flops' own 4.98 mW is mostly the internal power of their clock
  pins, which no tree change reaches.
* The free-flop subtree is 11 BUFx24 for four flops: seven delay buffers
  (``delaybuf_38`` to ``delaybuf_44``) in a chain, then
  ``clkbuf_regs_0``, ``clkbuf_0_clk_core_regs`` and two more. The delay
  buffers drive clock buffers, so ``cts_post.tcl`` counts them as trunk and
  keeps their size. They cost 0.205 mW in every window.
* The SRAM branches draw 0.115 mW, of which the eight BUFx12f tap buffers
  0.096 mW (0.061 mW internal, 0.031 mW in the wire to the chain).
* The hold buffers draw 0.459 mW at full load, almost all on the sample
  port (``runs/hold_buffers.rst``).

Net budget per candidate
------------------------

Each variant was read in one session of ``scripts/clock_budget.tcl`` on the
routed layout before the ECO, with the workload window. The cells are
swapped with ``replace_cell``, the SPEF and the activity are read again
(a swapped cell loses both), and the cells are put back, after which the
power must come back to the baseline within 1 nW. The wires stay as routed,
so neither the tree builder's answer nor a new route is in these figures.
Latency and slew are at TT, over the register clock pins that the swapped
cells drive.

==================================  =======  ==========  ===================  ===================
variant (routed, before ECO)        cells    full load   register latency     worst slew at
                                             change      before, after (ps)   register clock (ps)
==================================  =======  ==========  ===================  ===================
free-flop branches to BUFx4f        11       -0.157 mW   250.8-255.7,         31.7, 31.7
                                                         204.5-213.3
gated buffers at most BUFx12f       1,420    -2.020 mW   217.7-265.0,         42.0, 43.5
                                                         210.7-255.6
gated buffers at most BUFx8         1,351    -2.887 mW   217.7-265.0,         42.0, 48.2
                                                         215.3-254.3
gated buffers at most BUFx6f        1,420    -3.165 mW   217.7-265.0,         42.0, 50.4
                                                         210.9-249.0
gated buffers at most BUFx4f        1,420    -3.439 mW   217.7-265.0,         42.0, 59.4
                                                         213.9-256.5
SRAM taps to BUFx4f                 8        -0.048 mW   -                    60.1, 72.5 (chain
                                                                              input)
==================================  =======  ==========  ===================  ===================

The same variants read with the idle window give the idle figure, and with
it the idle share, which rises as full load falls (limit 12%). The 25%
window was not read for the variants.

==================================  ==========  ==========  =========
variant (routed, before ECO)        full load   idle        idle over
                                                            full load
==================================  ==========  ==========  =========
none                                17.025 mW   1.830 mW    10.8%
free-flop branches to BUFx4f        16.867 mW   1.673 mW    9.9%
gated buffers at most BUFx12f       15.005 mW   1.724 mW    11.5%
gated buffers at most BUFx8         14.138 mW   1.669 mW    11.8%
gated buffers at most BUFx6f        13.860 mW   1.654 mW    11.9%
gated buffers at most BUFx4f        13.586 mW   1.631 mW    12.01%
SRAM taps to BUFx4f                 16.977 mW   1.782 mW    10.5%
==================================  ==========  ==========  =========

Candidates in order of justified saving:

1. Buffer sizes below the gates. BUFx12f in place of every BUFx24 below a
   gate saves 2.02 mW at full load with the register clock pins' slew at
   43.5 ps and the latest gated flop 9 ps earlier at TT. BUFx8 saves
   2.89 mW. Smaller sizes save more, but the idle share then reaches the
   12% limit (BUFx4f: 12.01%), because idle falls by only 0.1 to 0.2 mW.
   In the flow this is the buffer that the builder uses above the clusters
   of each gated subtree: the root buffer of the builder (BUFx24) serves the
   whole tree, so a smaller size below the gates needs either a resize of
   the gated subtrees in ``cts_post.tcl``, before the timing repair, or a
   tree built for the gated nets with their own root buffer. The ECO's
   leaf-slew guard must then cover that size.
2. The extra hold buffers. 0.19 mW, from the sample port's 528 buffers
   beyond release 1.0 at 0.37 uW each (``runs/hold_buffers.rst``). In the
   flow the two lane input gates are tapped so that their registers arrive
   10 to 20 ps ahead of the mean register clock, as in release 1.0.
3. The free-flop subtree. 0.157 mW for a swap of its 11 BUFx24 to BUFx4f,
   of the 0.205 mW that it draws, at idle as at full load. The four flops
   then arrive 37 to 47 ps earlier at TT, 22 to 31 ps ahead of the mean
   register clock (235.5 ps) instead of 15 to 20 ps behind it, so the
   port-register check must be read at SS and FF on a routed trial. In
   the flow this is ``cts_post.tcl`` counting a delay buffer whose fanout
   ends at free flops as a leaf rather than trunk. Hanging the flops on the
   nearest ungated nets (1.6 to 12.2 um away) would save the whole
   0.205 mW less a pin and a short wire each, but those nets arrive 63 to
   98 ps ahead of the flops at TT, and the delay would have to be put back.
4. The SRAM taps. Removing them saves at most their internal power and
   leakage, 0.061 mW, because their wire to the chain stays on the trunk.
   BUFx4f taps save 0.048 mW and raise the slew at the chain's input from
   60.1 to 72.5 ps at TT. make_signoff_9, without taps, reached 343.0 ps of
   insertion and 2.3 ps of band margin, so the taps are not worth a trial
   for this figure.

The first candidate alone covers the 0.51 mW that release 1.2 must find,
and the first three together leave about 14.7 mW at full load before the
ECO, if their savings add.

What was not measured
---------------------

* The final layout after the ECO was not read. ECO round one of
  ``rebuild_r11`` was still in detailed routing when this record was
  written, and the rebuild was then stopped in that round to free its
  cores for make_signoff_12 (make_signoff_10's final layout gave
  17.057 mW, against 17.025 mW here before the ECO).
* No variant was built by the flow. The swaps keep the routed wires and
  the tree's placement, and the builder may answer a smaller buffer list
  with more levels or other clusters. Insertion, skew, the SRAM bands and
  the port registers at SS and FF were not read for any variant, only the
  latency and slew at TT.
* The worst slew at all pins that the gated buffers drive reads 110 ps at
  TT on the routed layout before any swap, at a pin other than a register
  clock pin. It was not traced here.
* The netlist simulation has no delays, so glitches are not counted, as in
  the own power check.
