Clock tree on the four-lane placement
=====================================

The first tree was built on the four-lane placement (``3_place.odb`` of
``build/flow`` before LANES was set to 2), with LVT buffers of x12 and up, the
clock wire model on M5 and the SRAM clock pins taken off the tree. The
stage then hung each SRAM on the register tree and repaired setup and hold
at both corners. Global routing was stopped once the two-lane placement
came, so this run ends at the tree.

The tool's own lines::

  lps: u_tree_store.g_bank\[0\].u_sram.u_ram clocked from delaynet_47_clk_core, 59 ps ahead of its 126 input registers
  lps: u_vector_store.g_bank\[0\].u_sram.u_ram clocked from delaynet_53_clk_core, 70 ps ahead of its 326 input registers
  lps: cts: flop clock arrivals 419.7 to 525.7 ps, spread 106.0 ps (late, slow corner)
  [INFO RSZ-0046] Found 10851 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 11664 hold buffers.

==============================================  ================
figure (slow corner, placement parasitics)      four lanes, LVT
==============================================  ================
cells after the tree and repair                 79,078
latest flop clock arrival (late)                525.7 ps
spread of flop clock arrivals                   106.0 ps
SRAM clock advance                              55 to 70 ps
setup WNS after repair                          0 ps
hold endpoints before repair                    10,851
hold buffers inserted                           11,664 (+3.6% area)
worst hold slack left                           -50.9 ps (a scan input)
upper clock nets on the non-default rule        696
==============================================  ================

Diagnosis:

- The insertion delay is about 170 ps over the 350 ps cap, so the tree is
  tried with SLVT buffers next, as the plan allows.
- The hold buffers sit almost all on scan shift paths, where a chain
  neighbour is clocked up to 106 ps later than its predecessor. The spread
  is the thing to cut, not the margin.
- The SRAM hook works: every SRAM lands within 10 ps of the 60 ps advance
  after two estimates.

Not checked: routing, extracted parasitics and the fast corner.
