Shift-mode constraints
======================

Reading the shift-mode SDC back with the final netlist and SPEF of
``make_signoff_5`` left 19,768 endpoints unconstrained at SS and FF: 11,458
scan inputs, 8,167 data inputs, the 128 ``seed_data`` outputs and 15 of the
16 ``scan_out`` ports. ``constraints/shift.sdc`` read on the routed database
in OpenROAD gave the same count, so the view was not the cause.

Cause. The SDC held ``scan_en`` at 1 with ``set_case_analysis`` on the port.
The constant reaches the test enable of every clock gate. The ICG's Liberty
has an unconditional CLK to GCLK arc and two conditional ones, and with SE
constant the timer disabled the unconditional arc and kept the conditional
arc of ``ENA+(!ENA*SE)``, which carries the falling edge only::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 18.16:19.35
    v -> v 19.23:20.37
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 19.23:20.37

So no rising edge reached the 97% of flops that sit behind a clock gate, and
their shift paths were not timed at all in that mode. Sign-off's shift-mode
setup and hold figures therefore covered only the ungated flops.

Fix. The constant now goes on the SE pins of the scan flops, where it selects
the scan input, and ``scan_en`` stays free at the clock gates. The same
routed database then gave, in shift mode with sign-off's SPEF:

=======================  =============  ==============
figure                   SS             FF
=======================  =============  ==============
unconstrained endpoints  19,768, now 0  19,768, now 0
worst hold slack         +20.08 ps      +8.21 ps
hold violations          0              0
=======================  =============  ==============

The worst hold path runs between two flops of one lane row behind one clock
gate, 8.21 ps at FF. With the new SDC the view reading (``make views`` on the
same database, scratch folder) passed all 62 readings. No repair was needed
for shift hold on that layout, and the flow still repairs in the functional
mode only, so shift hold rests on sign-off's check of each new layout.
