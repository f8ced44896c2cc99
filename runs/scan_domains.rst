Scan chains by clock-gate domain
================================

The routed ``eco_round2`` layout held 64,175 placed cells against the
specification's figure of about 50,000. Counting its hold buffers by what
they drive showed the cause::

  hold buffers                 11,284
  on scan-in (SI) paths         8,733
  on functional paths           2,551

The chains were stitched in horizontal bands by position alone. Two
neighbours in a band usually sat under different clock gates, whose branches
of the tree reach the flops up to 80 ps apart, so nearly every shift path
needed hold buffers at FF.

``flow/scan_stitch.tcl`` now groups the scan flops by the net on their clock
pin (176 domains: 175 gates and the free clock), orders the domains along a
serpentine over the core and the flops of each domain along a finer one, and
cuts the list into 16 equal chains. Only the steps between domains and the
chain ends are left with a clock difference.

The tree builder's hold repair on the same flow, before and after (``slvt``
on the earlier placement, ``base`` from ``make signoff`` on commit
``8d39912``)::

  slvt  [INFO RSZ-0046] Found 6665 endpoints with hold violations.
  slvt  [INFO RSZ-0032] Inserted 10029 hold buffers.
  base  [INFO RSZ-0046] Found 1088 endpoints with hold violations.
  base  [INFO RSZ-0032] Inserted 2465 hold buffers.

The floorplan check passed on the new chains (16 chains of 738 to 739
flops). The shift paths across domains and the chain ends are now the long
scan wires, and chain ends no longer lie next to the scan pins, so the scan
ports' buffers drive up to the width of the core in shift mode at 100 MHz.
