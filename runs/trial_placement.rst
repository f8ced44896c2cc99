Trial placement and the lane count
==================================

The first full synthesis of the block with four lanes went through the
floorplan, scan swap, global placement and resizing (``build/flow``, RTL at
``8c52b2f``, 1.0 GHz, SS corner). Detailed placement stopped on endcap rows
under the SRAM keep-outs, which the floorplan scripts fixed later, so the
count below is from the resized database ``3_4_place_resized.odb``.

==========================================  ==========
figure                                      four lanes
==========================================  ==========
synthesized cells (ORFS, flat)              64,256
synthesized flops                           16,602
cells after resizing, taps and endcaps out  64,044
taps and endcaps                            5,570
flops after the scan swap (SDFH)            16,681
buffers after resizing                      3,594
utilization after global placement          54%
worst slack at global placement (ideal)     +4.7 ps
worst slack after resizing (ideal)          -1.6 ps
==========================================  ==========

One lane synthesizes to about 6,700 cells, and the rest of the block to
about 37,000, well above the plan's estimate of 14,000 for the control
units (the ladder check at frame start, the scaler's walk state, the
per-bank read registers and the order logic are the larger parts). The
clock tree, the scan hold buffers and the timing repair still add several
thousand cells after this point.

=====  ====================  ==================
lanes  cells after resizing  expected at route
=====  ====================  ==================
4      64,044                about 70,000
3      about 57,300          about 63,000
2      about 50,600          about 56,000
=====  ====================  ==================

Two lanes come nearest the planned 50,000 placed cells, so LANES was set to
2 (commit ``cede295``). A CTU then takes 1,152 sample beats, and the workload
run measures ``ctu_cycles`` 1171, a ratio of 1.016 against the limit of 1.05
and well inside the 2,141-cycle goal. The floorplan scripts take LANES from
the package, so the outline shrinks with it at the next synthesis.
