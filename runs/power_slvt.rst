Power ratios on the first routed layout
=======================================

``scripts/power.py`` ran the bench's workload, idle and quarter runs on the
routed netlist of ``slvt`` (``build/backend/results/asap7/lps/slvt``) in
Verilator, dumped 2,000 cycles of each, and read the activity with the
extracted SPEF at the typical corner::

  power: workload: 10.300 mW of standard cells, 100% of pins annotated
  power: idle: 4.200 mW of standard cells, 100% of pins annotated
  power: quarter: 8.000 mW of standard cells, 100% of pins annotated
  power: idle is 40.8% of full load (limit 15%)
  power: 25% occupancy is 77.7% of full load (limit 40%)

Both ratios miss. The idle power by kind of instance (the SRAMs, 22.7 mW at
their model's figure, are not standard cells and are left out):

==========================================  =====  ========
instances                                   count  idle mW
==========================================  =====  ========
clock tree buffers (``clkbuf``)             1,481  2.26
balancing delay buffers (BUFx24 SLVT)          58  1.13
flops (ungated ones clocked, all leaking)   11,815  0.48
other logic                                49,394  0.11
clock gates                                   175  0.06
dummy clock loads                             830  0.05
==========================================  =====  ========

At full load the clock group is 5.6 of the 10.3 mW. The 175 clock gates
sit at the register groups, so the tree from the pin to every gate, with the
delay buffers that balance the gated branches against the free ones, runs in
every cycle whether the block works or not. The data path of two lanes is
small beside it. Sizing the trunk down would trade insertion delay, which
already misses its cap, for a few tenths of a milliwatt and would not reach
15%.

The fix that reaches the targets is structural: a clock gate for each large
unit (each lane, the evaluator, the scaler, the sequencer and the stores)
next to the root, enabled one cycle ahead by the OR of that unit's own
enables, so that at idle only the root and these few gates toggle. That is
an RTL change after freeze and a new clock tree; it was not made in this
session, and both ratios stay open in ``signoff/pending``.

Where the idle power goes
-------------------------

The clock tree of the routed ``eco_round2`` layout was traced from the pin
through buffers down to the first clock gate or register, and the idle
run's per-instance report (``report_power -instances`` on the same activity)
was summed over what was found. The tree above the gates drives the 175
gates, 340 free flops and the 8 SRAM clock pins through 141 buffers, 140 of
them BUFx24 SLVT::

  tree above the gates     141 cells   3.15 mW  (2.37 internal, 0.76 switching)
  trees below the gates  1,399 cells   0.26 mW
  dummy clock loads        830 cells   0.05 mW
  everything else       61,383 cells   0.63 mW

So three quarters of the idle power is the ungated top of the tree. Even with
that part at zero, idle would be about 1.05 of 7.15 mW (15%), so the idle
target needs the top of the tree gated almost entirely, including the branch
to the free flops. The quarter run's power below the top of the tree is 4.85
mW, 68% of the full load's 7.15 mW, against the 25% that its activity would
suggest, so the register-level enables also stay on between beats. Both
findings point at the RTL's gating (unit-level gates at the root and
narrower enables), which was not changed after the freeze.
