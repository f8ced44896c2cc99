Clock tree power: leaf and delay buffers
=========================================

At idle the ungated top of the clock tree (the cells reached from
``clk_core`` through buffers only) drew 2.44 of the 3.51 mW of standard-cell
power on make_signoff_2 (``runs/power_window.rst``). All 104 of its cells were
BUFx24 SLVT: the builder took the leaf buffers of the clusters from a list of
x12 to x24, and padded the shallow branches with 34 delay buffers of the root
buffer's size, each driving one to three clock-gate pins.

Variants of the clock-tree step, each from make_signoff_2's placed database
(scratch build ``ctsexp``, four threads). The power is that of the ungated top
at TT with the clock running (SRAM clock buffers included, no other
activity), and insertion and skew are those of ``scripts/clock_tree.tcl`` at
SS, both on placement parasitics after the tree's timing repair. Variant a is
make_signoff_2's setting:

=========  ========  ===============  =====  ========  =========  =======  ============
variant    root      leaf list        Vt     top mW    insertion  skew     hold buffers
=========  ========  ===============  =====  ========  =========  =======  ============
a          BUFx24    x12 to x24       SLVT   2.19      217.1      59.5     2,465
b          BUFx24    x8 x12f x16f     SLVT   1.82      212.8      59.8     2,356
c          BUFx24    x6f x8 x12f      SLVT   1.46      198.4      41.6     2,336
d          BUFx12f   x6f x8 x12f      SLVT   1.33      185.9      49.9     1,790
f          BUFx24    x6f x8 x12f      LVT    1.21      228.8      48.5     2,433
g          BUFx12f   x6f x8 x12f      LVT    1.18      217.5      59.7     2,236
=========  ========  ===============  =====  ========  =========  =======  ============

A list of x4f, x6f and x8 under a BUFx12f root gave the same database as d,
and so did d with ``-tree_buf BUFx24``: the builder uses the root buffer for
every level above the clusters and for its delay buffers, and picks BUFx8 for
the leaves from either list.

Three went on to global route, where the flow reports the late flop clock
arrivals at SS (``lps: grt:`` in the step's log):

=========  ==================  ======
variant    arrivals (ps)       spread
=========  ==================  ======
a          326.3 to 413.3      87.1   (make_signoff_2)
c          325.4 to 401.1      75.7
d          288.1 to 401.5      113.4
f          363.2 to 453.7      90.5
=========  ==================  ======

A BUFx12f root and upper levels (d) left the spread over the skew limit, and
LVT (f) added 40 ps to the latest arrival, which at make_signoff_2's 320 ps
of routed insertion would cross the 350 ps cap. So c stays SLVT with the
BUFx24 root.

Its delay buffers were then swapped on c's tree database (``replace_cell``
on each ``delaybuf_*``), at placement:

===============  ========  =========  =====
delay buffers    top mW    insertion  skew
===============  ========  =========  =====
BUFx24 (c)       1.46      198.4      41.6
BUFx8            1.08      198.9      45.1
BUFx4f           0.98      191.5      37.3
===============  ========  =========  =====

A small buffer on a light load is no slower than a large one, and its input
loads the driver less. ``flow/backend_config.mk`` now gives the builder the
x6f, x8 and x12f list.

The first whole run with every delay buffer swapped (``make_signoff_4``,
commit ``7124582``) was stopped at global route, where the latest flop
arrival had grown instead::

  lps: grt: flop clock arrivals 322.6 to 433.0 ps, spread 110.4 ps (late, slow corner)

The latest flops (``u_scaler.operand_tail``) sit below two of the swapped
buffers, which drive five to seven leaf buffers of the trunk each over long
wires, at 51 ps a stage::

  clkbuf_2_2__f_clk_core (BUFx24)       191.2
  delaybuf_8_clk_core (BUFx4f)          242.1
  delaybuf_7_clk_core (BUFx4f)          293.3
  clkbuf_leaf_34_clk_core (BUFx8)       341.0
  u_scaler.u_operand_gate.u_cell        364.5

Placement parasitics model the clock wires on M5 and did not show it.
``flow/cts_post.tcl`` now keeps at the root buffer's size every delay
buffer that drives a clock buffer of the tree or a kept delay buffer (11 of
34 on c's tree), and swaps the other 23, which drive clock gates only. On
c's tree at placement:

===================  ========  =========  =====
delay buffers        top mW    insertion  skew
===================  ========  =========  =====
all BUFx24 (c)       1.46      198.4      41.6
23 of 34 BUFx4f      1.13      198.4      42.7
===================  ========  =========  =====

On the routed layout of ``make_signoff_5`` (commit ``ec804e2``), against
``make_signoff_3`` with the old tree:

===============================  ==============  ==============
item                             make_signoff_3  make_signoff_5
===============================  ==============  ==============
latest arrival at global route   413.3 ps        401.1 ps
insertion delay, SS              319.2 ps        307.6 ps
skew, SS                         70.0 ps         61.9 ps
setup, worst (SS)                +33.9 ps        +22.0 ps
ungated top of the tree, idle    2.44 mW         1.41 mW
idle power                       3.51 mW         2.36 mW
full load                        18.06 mW        16.94 mW
idle and 25% occupancy ratios    19.4%, 39.8%    13.9%, 35.7%
===============================  ==============  ==============

The power in make_signoff_3's column was measured on make_signoff_2's
netlist, whose layout is the same up to the ECO. Both ratios now meet their
limits. ``runs/make_signoff.rst`` has the rest of the run.
