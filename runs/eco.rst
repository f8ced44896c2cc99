ECO rounds on the routed layout
===============================

The first routed layout (``slvt``, runs/route_slvt.rst) failed sign-off on
the scan enable's slew, one hold endpoint, the clock-pin slew of 19 flops and
power, IR and parasitics, which could not run because of bracketed instance
names. ``make eco`` (``flow/eco.tcl``) was run on it in
scratch build ``ecow``:

* the scan port buffers and chain nets renamed without brackets;
* ``repair_design -slew_margin 30`` on the placement estimate;
* ``repair_clock_nets -max_wire_length 40`` for the clock leaves that reach
  read-data flops in the open column east of the SRAM row, 80 um from their
  buffer;
* setup and hold repair, legalization of the new cells only, incremental
  global and detailed route (0 violations after four iterations), fill.

The tool's own lines::

  [INFO RSZ-0038] Inserted 96 buffers in 47 nets.
  [INFO RSZ-0048] Inserted 79 buffers in 39 nets.
  [INFO RSZ-0046] Found 483 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 354 hold buffers.
  ECO: 1239 nets rerouted

Sign-off before and after (scratch build ``so_slvt`` and scratch build ``so_eco``):

=========================  ==========================  ==========================
item                       routed (slvt)               first ECO round
=========================  ==========================  ==========================
setup, worst               +6.3 ps                     +30.7 ps
hold, worst                -3.2 ps, 1 endpoint (FF)    -37.9 ps, 215 endpoints (FF)
SE slew over 320 ps        634 pins (SS)               597 pins (SS)
clock-pin slew at TT       19 pins at 120 ps           pass
port-register skew         pass                        82 ps, 86 registers (SS)
power, IR, parasitics      could not run               pass
DRC                        pass                        4 markers of M7.W.3
placed cells               63,761                      64,423
=========================  ==========================  ==========================

The clock buffers that fixed the slew moved those flops' clock about 80 ps
later than the mean, which broke the port-register band and opened hold
misses, and the hold repair ran before the new nets had parasitics. The
estimate-based ``repair_design`` saw only 50 slew violations where the
extraction shows 597. The M7.W.3 markers sit on clock wires of the
double-width non-default rule, an even multiple of the M7 minimum width,
which the deck forbids.

The ECO script now runs ``repair_design`` a second time on sign-off's own
extraction before timing repair, and a second round was started on the first
round's result with that extraction (scratch build ``eco2``). The cause of the
clock-column problem is in placement: the open column east of the SRAM row
should carry a placement blockage for logic, so that the read-data flops sit
at their channel mouths, and the non-default rule should use an odd width
multiple on M7. Both need a new run from the floorplan and were not made in
this session.

The own clock script on the first round's result read an insertion of
542.8 ps and a skew of 154.7 ps at SS, against 403.7 and 79.4 ps before, so
the leaf buffers of ``repair_clock_nets`` did more harm than the slew they
cured. The second round on that result was stopped, ``repair_clock_nets``
was taken out of the ECO script, and the next round starts again from the
routed ``slvt`` layout with sign-off's extraction of it (scratch build ``eco3``),
leaving the clock-pin slew of the 19 column flops open.

Second ECO round
----------------

From the routed ``slvt`` layout again, with sign-off's extraction of it and
``repair_design`` run a second time on that extraction
(scratch build ``eco3``)::

  [INFO RSZ-0038] Inserted 96 buffers in 47 nets.
  [INFO RSZ-0038] Inserted 49 buffers in 52 nets.
  [INFO RSZ-0046] Found 278 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 116 hold buffers.
  ECO: 787 nets rerouted

=========================  ==========================  ==========================
item                       routed (slvt)               second ECO round
=========================  ==========================  ==========================
setup, worst (SS, func)    +6.3 ps                     +10.2 ps
hold, worst (FF)           -3.2 ps, 1 endpoint         +3.0 ps
SE slew over 320 ps        634 pins (SS), 834 (FF)     26 pins (SS), 53 (FF)
clock-pin slew at TT       19 pins at 120 ps           unchanged, open
power, IR, parasitics      could not run               pass
insertion, skew (SS)       403.7 ps, 79.4 ps           404.0 ps, 80.0 ps
placed cells               63,761                      64,175
=========================  ==========================  ==========================

This is the layout that the README's figures and ``runs/signoff.csv`` come
from.
