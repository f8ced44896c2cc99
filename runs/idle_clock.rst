Idle clock power by part of the tree
====================================

At idle the clock tree drew 1.831 of the 2.374 mW of standard-cell power on
make_signoff_7 (``doc/power.rst``), and idle stood at 14.3% of full load. We
split that power by part of the tree before choosing what to cut in release
1.1. The split is the one that ``scripts/power.py`` now prints for every run
(``doc/power.rst``, Clock split).

It was read on make_signoff_7's routed netlist after the ECO (``6_final.v``,
``6_final.spef``) at TT, with that run's idle activity (the 2,000 cycles from
cycle 1,412, scope ``lps_power_top/tb/dut``). ``scripts/power.tcl`` alone took
50 s with two threads.

Split
-----

Each figure is the cells' instance power, rounded as in the generated table
so that the parts add up to the sum. A tree cell's figure holds the
switching of the net it drives, so the clock pins of the gates, SRAMs and
flops on that net are counted with the buffer that drives them.

==================================  =======  =======
part                                cells    mW
==================================  =======  =======
ungated tree, level 0               1        0.014
ungated tree, level 1               1        0.021
ungated tree, level 2               2        0.054
ungated tree, level 3               5        0.141
ungated tree, level 4               22       0.265
ungated tree, level 5               40       0.347
ungated tree, level 6               29       0.180
SRAM branches                       8        0.121
free-flop branches                  19       0.326
clock gates                         175      0.111
gated buffers                       2,199    0.252
free flops                          323      0.414
gated flops                         11,473   0.052
sum                                 14,297   2.298
==================================  =======  =======

The sum equals the Clock group (1.831672 mW) and the Sequential group
(0.465843 mW) to 1 nW, and the tree's 2,501 cells are the Clock group's.

Reading
-------

* The ungated tree dominates with 1.022 mW in 100 cells. Of these, 94 cells
  (0.881 mW, levels 3 to 6) reach nothing but clock gates: the leaf buffers
  (BUFx8 and BUFx4f) and BUFx24 delay buffers that carry the clock to the
  175 gates. The rest is the root pair (0.035 mW), ``clkbuf_0_clk_core``
  (0.035 mW) and the chain ``delaybuf_42`` to ``delaybuf_44`` (0.070 mW)
  that the SRAM branches and the free flops share.
* The free flops come next. They hang on their own subtree behind
  ``delaybuf_45_clk_core``: ``clkbuf_regs_0_clk_core``,
  ``clkbuf_0_clk_core_regs`` and two BUFx24 below it, eleven leaf buffers with
  27 to 30 loads each and three dummy loads, 19 cells and 0.326 mW. With the flops'
  own 0.414 mW they cost 0.740 mW, and more with the shared delay chain.
* The eight SRAM clock buffers draw 0.121 mW, the gates' own clock pins
  0.111 mW. The 2,199 buffers below the gates draw 0.252 mW, mostly leakage,
  and the 11,473 gated flops 0.052 mW.

The 0.44 mW that idle must lose for 12% can therefore come from the free
flops and their subtree (0.740 mW, less whatever gates take their place) or
from the ungated tree in front of the gates, and not from the SRAM branches
alone.

Earlier reading
---------------

A first script counted 15 cells and 0.127 mW for the SRAM branches and 112
cells and 1.342 mW for levels 0 to 9. It took every buffer with no load
(dummy loads) as an SRAM branch and had no free-flop branches. Here a dummy
load goes with the branch that it loads, so 4 of them sit in the ungated
levels and 3 in the free-flop branches. The totals agree.

What was not checked
--------------------

* Only TT and the idle window are split here. The check also adds up the
  split in the other two windows, but this record does not read them.
* The netlist simulation has no delays, so glitches on gated clocks are not
  counted.
