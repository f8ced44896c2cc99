First routed layout
===================

The ``slvt`` tree (runs/cts_two_lanes.rst) was routed in detail, filled and
streamed to GDS in ``build/backend/results/asap7/lps/slvt``. The detailed
router started from 19,983 violations and ended with none after four
iterations. The flow's final report reads the extracted SPEF at each corner.

==========================================  =================
figure (final report, extracted)            slvt
==========================================  =================
setup worst slack (both corners)            +6.3 ps
setup and hold violations                   0 and 1
router violations                           0
design area                                 21,352 um2 (59%)
placed cells, taps and fill out             63,761
static IR drop, VDD and VSS (flow)          36.8 and 40.2 mV
max slew violations                         842, all on SE pins
==========================================  =================

The own clock script on the routed layout, midway between early and late::

  clock_tree: slow: 11813 register clock pins, insertion 403.7 ps at u_vector_store.g_bank[2].mouth_data[28]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: skew 79.4 ps, earliest 324.4 ps at u_vector_store.g_bank[5].mouth_data[87]$_DFF_P_/CLK (limit 80)
  clock_tree: fast: 11813 register clock pins, insertion 291.6 ps at u_vector_store.g_bank[2].mouth_data[28]$_DFF_P_/CLK (limit 350)
  clock_tree: fast: skew 68.4 ps, earliest 223.1 ps at u_vector_store.g_bank[4].mouth_data[63]$_DFF_P_/CLK (limit 80)

The SRAM clock pins lie 47 to 60 ps ahead of their input registers at SS
and 33 to 41 ps at FF, since the advance shrinks with the cell delays.

The first sign-off run on this layout (``--only`` all but drc, which ran
apart) failed on these items:

- electrical: 634 pins over the 320 ps slew limit at SS, 834 at FF, up to
  425 ps, all SE pins of scan flops. Global-route parasitics had put the
  worst at 319 ps, so repair stopped just short.
- slack: hold at FF, one endpoint, -3.2 ps (``scan_in[3]`` to a scan input).
- parasitics: 64 of 64,431 loaded nets with no or partial parasitics.
- power and ir: could not run, because ``scan_out_buffer[15]`` is not found
  in sign-off's SPEF of its own netlist. Names that end in an index are
  renamed from now on (``cts_pre.tcl``, ``eco.tcl``).
- structure: the 320 unread bits ``smp_data[639:320]`` of the two unused
  lanes, which the configuration does not list yet.

The ECO round (``make eco``) was started on this layout with a 30% slew
margin in its ``repair_design``, since the placement estimate reads the
scan enable's slews low.

Not checked yet: DRC (running apart), the 64 nets without parasitics, and
the power ratios on this netlist.
