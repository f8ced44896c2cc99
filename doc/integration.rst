Integration notes
=================

``lps`` is delivered as one hard macro with its GDS, a LEF abstract, Liberty
views at SS and FF, the final netlist, SPEF for each corner and one SDC for
each mode. ``make views`` builds them from the routed database (see the
README). This page lists what the chip integrator must provide and what the
block assumes.

Pins and edges
--------------

=================================  ======================================
interface                          edge
=================================  ======================================
sample port (``smp_*``)            north, each lane's 160 data pins above
                                   its lane, lane 0 at the west
decision stream, ``dec_error``     west, upper part
``rst_n``                          west, between the decision and seed
                                   groups
seed output (``seed_*``)           west, just above the SRAM row
``clk_core``                       east edge at the south-east corner
scan (``scan_*``)                  east, above the SRAM row
=================================  ======================================

With LANES = 2, ``smp_data[639:320]`` has pins but no logic behind it, so the
fetch engine may leave those bits at any value.

Signals use M1 to M7 only. The block's power pins (``VDD``, ``VSS``) are
straps on M9, and the integrator's grid must land on them. Static IR drop
inside the block is held to 3% of the supply with every SRAM at 3 mW, and the
integrator's share of the drop comes on top of it.

Timing at the boundary
----------------------

Every port is registered inside the block. The budgets below are the ones the
block is closed to, counted from the mean clock arrival at the block's
registers. Drivers are taken as BUFx4_ASAP7_75t_L and loads as 10 fF.

============================  =========  =========
ports                         input      output
============================  =========  =========
decision stream, ``rst_n``    400 ps
sample port                   500 ps
seed output, ``dec_ready``,              450 ps
``dec_error``, ``smp_ready``
============================  =========  =========

Hold is met with a zero minimum delay at every port, at SS and FF with 8 ps
of uncertainty. In scan shift (10 ns) every port has 4 ns on each side.

Clock and reset
---------------

``clk_core`` is the only functional clock, 1.0 GHz. Insertion delay from the
pin to the register clock pins is at most 350 ps and skew at most 80 ps, so
that the block balances with the adjoining encoder stages. The Liberty views
carry the measured latency.

``rst_n`` is synchronous and active low, and must be held for at least 4
cycles. The ready outputs fall from the first edge that samples it low, so no
transfer is lost, and the neighbours need no reset of their own: the block
resynchronizes on ``dec_first``, ``smp_first`` with ``smp_frame``, and marks
its own packets with ``seed_first``. A receiver of the seed stream must drop
an incomplete packet when ``seed_first`` arrives.

Scan
----

Scan is full, in 16 chains from ``scan_in[k]`` to ``scan_out[k]``, shifted
with ``scan_en`` high at up to 100 MHz. The chains are built of ASAP7 SDFH
flops, which have an inverting output, so a chain inverts or not by the parity
listed in its chain file. ``scan_en`` is also the test enable of every clock
gate, so every flop shifts. ``scan_en`` must be low in functional operation.

Fetch engine
------------

The fetch engine must send each CTU's beats in the evaluation order of the
Interface specification, and must not send a frame's samples before the block
has accepted that frame's start packet.
