Integration notes
=================

``lps`` is one flat hard macro of 213.192 x 178.47 um on ASAP7, with one
clock (``clk_core``, 1.0 GHz), one synchronous reset and 16 scan chains. Every
signal port is registered inside the block. ``make views`` builds the hand-off
views from the routed and ECO'd database (see the README). The figures on this
page come from ``make_signoff_7`` (commit ``a1092db``, release 1.0) unless
another run is named. Releases 1.1 to 1.3 keep the outline, the pins and the
port budgets. Release 1.3 adds seed header bit 58 (``row_last``) by an ECO on
release 1.2's routed database, and nothing else at the ports. Its LEF and
Liberty at SS and FF are committed in ``views/`` from the ECO's layout, and
release 1.2's in ``views/release_1.2/``. The other figures on this page were
not read again on those runs. The function seen at the ports is given in the
Interface specification.

Pins and edges
--------------

Signal pins are 0.192 um deep, at least two routing tracks apart, on M4 on
the west and east edges and on M5 on the north edge. The south edge has no
pins. Positions are pin centres in um from the south-west corner of the die,
as placed by ``flow/pins.tcl`` and read from the final DEF.

==========================================  =====  =====  ===============
pins                                        edge   layer  position
==========================================  =====  =====  ===============
``seed_valid``, ``seed_first``,             west   M4     y 88.14 to
``seed_ready``, ``seed_data[127:0]``                      113.10
``rst_n``                                   west   M4     y 116.12
``dec_error``                               west   M4     y 118.14
``dec_ready``, ``dec_valid``,               west   M4     y 120.11 to
``dec_first``, ``dec_data[127:0]``                        174.30
``smp_data[159:0]`` (lane 0)                north  M5     x 3.18 to 105.61
``smp_valid``, ``smp_ready``,               north  M5     x 104.60 to
``smp_first``, ``smp_frame[3:0]``                         108.59
``smp_data[319:160]`` (lane 1)              north  M5     x 107.68 to
                                                          210.01
``smp_data[639:320]`` (not used)            north  M5     x 2.65 to 210.54
``clk_core``                                east   M4     y 3.18
``scan_en``, then ``scan_in[k]`` and        east   M4     y 88.14 to
``scan_out[k]`` in pairs from k = 0                       106.57
==========================================  =====  =====  ===============

The seed and scan groups start just above the SRAM row, which fills the
south of the block up to y 86.2. The sample pins of the two lanes and the
handshake in the middle of the edge are interleaved where they meet, and the
unused sample pins are spread between all the others along the whole edge.

Signal wires inside the block stay on M2 to M7. M8 and M9 carry only power.

Clock
-----

``clk_core`` enters on M4 at the east edge, 3.18 um above the south-east
corner, where the chip's clock spine passes. The pin drives a BUFx12f and
then a BUFx16f ahead of the tree's BUFx24 root, a load of 3.0 fF at SS and
3.5 fF at FF in the Liberty views. The block's timing assumes a
BUFx4_ASAP7_75t_L driving the pin.

The latency from the pin to the register clock pins, read by the clock
script at each corner with the routed parasitics, is:

=====================================  ===========  ===========
figure (make_signoff_7)                SS           FF
=====================================  ===========  ===========
insertion delay, latest register       309.5 ps     228.1 ps
earliest register                      256.9 ps     184.4 ps
skew                                   52.5 ps      43.6 ps
mean arrival (sign-off)                289.5 ps     208.3 ps
=====================================  ===========  ===========

The limits are 350 ps of insertion and 80 ps of skew at both corners. The
mean arrival at TT is 236.0 ps. The port budgets below count from the mean
arrival, so that is the latency the chip must balance against. The chip
clock should reach ``clk_core`` earlier by that latency than it reaches the
neighbours' registers that exchange data with the block. The Liberty views
carry the tree as clock-tree arcs (163.1 to 333.9 ps at SS, 113.4 to
247.4 ps at FF).

The SRAMs are clocked 73.4 to 107.6 ps ahead of the registers that drive them
at SS and 59.6 to 83.6 ps at FF, on purpose, for the SRAMs' input hold. Each
advance lies inside the band of its SRAM and corner (Block specification,
*SRAM clock advance*); the band is an estimate, since it rests on the SRAM's
typical-only view, read at SS and FF alike. That offset stays inside the
block and needs nothing from the chip.

Port budgets
------------

Each budget is the part of the 1,000 ps cycle that the logic outside the
block may use. An input budget is the latest arrival at the pin after the
clock edge, and an output budget is the time that the path outside needs
before the next edge. Both count from the mean clock arrival at the block's
registers (289.5 ps after the pin at SS in make_signoff_7), at every corner,
as ``constraints/func.sdc`` sets them through the sign-off's
``at_mean_arrival``. Every input is taken as driven by a
BUFx4_ASAP7_75t_L and every output as loaded with 10 fF.

=======================================  ========  ========
ports                                    input     output
=======================================  ========  ========
``dec_valid``, ``dec_first``,            400 ps
``dec_data``
``dec_ready``, ``dec_error``                       450 ps
``rst_n``                                400 ps
``seed_ready``                           400 ps
``seed_valid``, ``seed_first``,                    450 ps
``seed_data``
``smp_valid``, ``smp_first``,            500 ps
``smp_frame``, ``smp_data``
``smp_ready``                                      450 ps
``scan_en``, ``scan_in``                 400 ps
``scan_out``                                       450 ps
=======================================  ========  ========

The minimum delay is 0 at every port, so an input may change right at the
mean arrival, and hold is met there at SS, TT and FF with 8 ps of hold
uncertainty. In the scan shift mode (``constraints/shift.sdc``, 10 ns) every
port has 4,000 ps as input and as output delay and 0 as its minimum. In
make_signoff_7 every budget was met in both modes at every corner, and the
registers on port paths lay within 30.6 ps of the mean arrival.

Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``, timed like a data
input. It must be held low for at least 4 consecutive cycles (Interface
specification, *Reset*). The pin clears the flops behind ``dec_ready``,
``smp_ready`` and ``seed_valid`` directly, and the rest of the block takes a
registered copy one cycle later. The outputs then behave as follows.

==============  ===================================  ===================================
output          while ``rst_n`` is low               after ``rst_n`` returns high
==============  ===================================  ===================================
``dec_ready``   low from the first edge that         low at the first edge that samples
                samples ``rst_n`` low                ``rst_n`` high, high from the second
``smp_ready``   low from the first edge              low until a frame start has been
                                                     accepted and its first CTU may take
                                                     beats
``seed_valid``  low from the first edge              low until the first seed packet of
                                                     a new frame
``seed_first``  low from the second edge             low until the next header beat
``seed_data``   not reset; may load at the first     holds until the next packet, and
                two edges that sample ``rst_n``      means nothing while ``seed_valid``
                low, then holds its last value       is low
``dec_error``   low from the second edge             low until an error
``scan_out``    follows the last flop of its chain   the same
==============  ===================================  ===================================

So no transfer completes on any stream while the block is in reset. A reset
of the block alone needs no reset of its neighbours, because the block
resynchronizes on ``dec_first`` and on ``smp_first`` with ``smp_frame``, and
marks its own packets with ``seed_first``. A receiver of the seed stream must
drop an incomplete packet when ``seed_first`` arrives. The SRAM contents are
not cleared, and the block never sends a word that it has not written in the
current frame.

Scan
----

Scan is full. The 11,796 flops are ASAP7 SDFH cells, stitched after global
placement into 16 chains from ``scan_in[k]`` to ``scan_out[k]``, with a
buffer beside each of those pins.

==========  ======  =========
chains      flops   inverting
==========  ======  =========
0 to 3      738     no
4 to 15     737     yes
==========  ======  =========

A chain inverts when its length is odd, because the SDFH flop has an
inverting output. The order of the flops in each chain is in
``scan_chains.txt``, which the stitch writes beside the placed database
(``build/flow/results/asap7/lps/base``). ``make views`` does not copy it into
the views folder.

``scan_en`` high shifts every chain at up to 100 MHz. It is also the test
enable of every one of the 206 clock gates, so every flop is clocked while
it is high. ``scan_en`` must be low in functional operation. The SRAMs are
not in the chains, and their enables are not held off in shift, so their
contents after a scan test are arbitrary. ``rst_n`` must be applied after
scan before the block is used.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with ten pins each. Every
pin is a strap on M9, 1.6 um wide, that runs from y 2.151 to 176.319:

======  =====================================
net     strap centres (um)
======  =====================================
VSS     x = 7.56 + 21.6 k, for k = 0 to 9
VDD     x = 10.76 + 21.6 k, for k = 0 to 9
======  =====================================

The chip grid must land on every one of these straps, either with
horizontal straps on Pad and V9 vias, or with its own M9 straps at the same
positions and width. The LEF abstract obstructs M9 over the rest of the
block. Inside, ``flow/pdn.tcl`` builds M1 and M2 rails, M5 and M6 straps at
a 5.4 um pitch, M7 straps at 10.8 um and M8 straps at 21.6 um, and joins the
M5 straps to every SRAM's M4 supply pins.

The static IR drop inside the block was 0.86% on VDD (6.01 mV) and 0.95% on
VSS (6.62 mV) in make_signoff_7, with ideal supplies at the 20 M9 pins and
each SRAM taken at 3 mW as the limit prescribes, so the figure is an
estimate. The limit for the block alone is 3% per rail. Because drops at the
chip and block levels add, a chip that holds 3% per rail at the block's
cells leaves its own grid at most 2.14% on VDD and 2.05% on VSS up to these
pins.

Unused sample bits
------------------

With LANES = 2 the block builds two of the four lanes that the sample port
is sized for. ``smp_data[639:320]`` keeps its 320 pins, spread along the
north edge, but nothing is connected behind them. They have no flops, no
port buffers and no arcs in the Liberty views, while the SDC views still
give them the 500 ps input budget. The fetch engine may drive them to any
value or tie them, and the block ignores them (Interface specification,
*Sample port*).

Fetch engine
------------

The fetch engine must send each CTU's 1,152 beats in the evaluation order of
the Interface specification. It may offer a frame's first beat before the
block has accepted the frame start; ``smp_ready`` stays low until the frame's
first CTU may start.

Views
-----

``make views`` writes the views into ``build/backend/views`` from the final
database of the frozen flow's closure rounds (release 1.2), and ``make
eco-views`` writes release 1.3's into ``build/eco/views`` from the row-end
ECO's database. The table gives what each view leaves out, read from the
views of make_signoff_7.

==========  =====================  ===========================================
view        file                   what it leaves out
==========  =====================  ===========================================
GDS         ``lps.gds``            the SRAM layout, because the
                                   fakeram_256x128 cells are empty and must be
                                   replaced with the SRAM's own GDS, and metal
                                   density fill, which the flow does not add
LEF         ``lps.lef``            every inner shape: M1 to M9 and the Vt
abstract                           layers are one obstruction over the block
                                   (all but a 2.14 um strip along the south
                                   edge, which holds no wires), and only the
                                   pin shapes are given. It has no antenna
                                   data, since the kit has no antenna rules.
Liberty,    ``lps_ss.lib``,        the scan shift mode (written with
SS and FF   ``lps_ff.lib``         ``scan_en`` held low, so ``scan_en`` has no
                                   arc), any power or leakage data, arcs on
                                   ``smp_data[639:320]``, supply pin groups
                                   (``VDD`` and ``VSS`` are plain inputs) and
                                   the footprint (its area of 20,349 um2 is
                                   not the 38,048 um2 outline). There is no TT
                                   view.
netlist     ``lps.v``              taps, endcaps, fill and decap cells, and
                                   the supply connections
SPEF        ``lps_ss.spef``,       any difference between corners: ASAP7 has
            ``lps_ff.spef``        one set of extraction rules, so both files
                                   hold the same parasitics. There is no TT
                                   file.
SDC         ``lps_func.sdc``,      a form that suits the Liberty model. Every
            ``lps_shift.sdc``      port delay names an inner register clock
                                   pin as its reference (``-reference_pin``),
                                   so the files apply only to the netlist
                                   with its SPEF.
==========  =====================  ===========================================

Reading the views
-----------------

``make views`` reads every view back once it is built, with
``scripts/read_views.py``, in the way the chip integrator will read it. Each
reading prints one line with its figure and PASS or FAIL, and the target fails
on any FAIL, on a tool that does not run and on a report that cannot be
parsed. ``make test-views`` (also a CI step) shows that the LEF, Liberty and
SDC readings fail on a bad input (a pin moved to the south edge, a setup over
its budget, an SDC name that matches nothing, a Liberty cut short).

The figures below come from the views that ``make views`` built from the
database of make_signoff_7 after its second ECO round. The target took
150 s on twelve cores, 31 s of it for the reading, and all 62 readings
passed.

GDS
~~~

The GDS has the one top cell ``lps``, 213.192 x 178.470 um, which is the die
of the database. ``fakeram_256x128`` is its only empty cell, because the kit
has no layout for its SRAM model, so the integrator must merge the memory's
own layout.

LEF
~~~

The abstract is ``CLASS BLOCK`` with ``SIZE 213.192 BY 178.470``, the die of
the database, and its 947 pins match the database's ports by name and
direction.

=================  ======  =====  ====  ==========================
interface          edge    layer  pins  pin centres (um)
=================  ======  =====  ====  ==========================
sample port        north   M5     647   x 2.652 to 210.540
decision stream    west    M4     132   y 118.140 to 174.300
``rst_n``          west    M4     1     y 116.124
seed output        west    M4     131   y 88.140 to 113.100
``clk_core``       east    M4     1     y 3.180
scan               east    M4     33    y 88.140 to 106.572
=================  ======  =====  ====  ==========================

Every pin of a group stands on its edge and layer. The readings also require
the west edge to run seed output, ``rst_n``, decision stream from the south,
and ``clk_core`` to sit within 5 um of the south edge. ``VDD`` and ``VSS`` have 10 straps each, all on M9. The obstructions on M1 to
M7 cover the layout's whole extent, from (0, 2.137) to (213.192, 178.470) um.
The strip of 2.137 um along the south edge holds no shape and is left open.

Note that ``write_abstract_lef -bloat_occupied_layers`` also obstructs M8 and
M9 over the whole block, the M9 supply straps included. M9 holds nothing but
those straps, so a chip grid that must cross the block on M9 needs that
obstruction cut back.

Liberty
~~~~~~~

``lps_ss.lib`` is at 0.63 V and 100 C and ``lps_ff.lib`` at 0.77 V and 0 C,
the conditions of the kit's SS and FF cells. Each has the 947 ports as pins,
and every connected port carries its arcs (475 inputs with setup and hold,
149 outputs with clock to output). ``scan_en`` has no arc, since the
functional SDC holds it at 0, and neither have ``smp_data[639:320]``, which
have no logic with two lanes.

``write_timing_model`` leaves out the derates and the clock uncertainty, so
the arcs are nominal. We add the uncertainty back and count each budget from
the mean clock arrival at the registers, as ``constraints/func.sdc`` does.
The mean comes from ``scripts/clock_tree.tcl`` on the layout at the same
corner, under the SDC that the Liberty was written with, which has no driver
on the clock port. A port passes when

* the input setup plus the mean latency, the input budget and 30 ps is at
  most 1000 ps,
* the input hold plus 8 ps is at most the mean latency,
* the clock to output into 10 fF is at most 1000 ps plus the mean latency,
  less the output budget and 30 ps.

The latest setup, hold and clock to output of each interface are below in
ps, with the limit of each reading in parentheses. The mean latency is
281.4 ps at SS and 204.4 ps at FF.

=================  ======  =============  =============  =============
interface          corner  setup          hold           clock to
                                                         output
=================  ======  =============  =============  =============
decision stream    SS      4.4 (288.6)    197.4 (273.4)  530.1 (801.4)
``rst_n``          SS      -14.7 (288.6)  198.4 (273.4)
seed output        SS      84.3 (288.6)   177.9 (273.4)  553.2 (801.4)
sample port        SS      76.0 (188.6)   210.0 (273.4)  531.5 (801.4)
scan               SS      -98.3 (288.6)  206.1 (273.4)  606.6 (801.4)
decision stream    FF      -41.6 (365.6)  164.8 (196.4)  329.5 (724.4)
``rst_n``          FF      -74.1 (365.6)  159.3 (196.4)
seed output        FF      -22.8 (365.6)  152.8 (196.4)  335.0 (724.4)
sample port        FF      28.8 (265.6)   166.2 (196.4)  332.5 (724.4)
scan               FF      -80.7 (365.6)  160.5 (196.4)  387.0 (724.4)
=================  ======  =============  =============  =============

The decision stream's outputs are ``dec_ready`` and ``dec_error``, the seed
output's input is ``seed_ready`` and the sample port's output is
``smp_ready``. Output hold is not read, because the model carries one clock
to output arc for each output.

The clock latency that the Liberty carries (``max_clock_tree_path``, 308.0 ps
at SS and 230.4 ps at FF) is within 5% of the insertion that
``scripts/clock_tree.tcl`` measures on the layout under the same SDC (301.4 ps
and 224.1 ps). The own checks quote 309.5 ps at SS and 228.1 ps at FF because
``constraints/func.sdc`` puts a BUFx4 driver on the clock port. At SS the
``min_clock_tree_path`` (163.1 ps) is set by an SRAM clock pin, and the SRAMs
are clocked 73 to 108 ps ahead of their registers on purpose, so it is no
measure of the skew among the registers.

SPEF and netlist
~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, a single model that serves every
corner, so ``lps_ss.spef`` and ``lps_ff.spef`` carry the same RC and differ
only in their date line. The corners differ only in their cell libraries.
``flow/view_timing.tcl`` stops if the rules ever hold more than one model.
Each SPEF names ``lps`` and annotates every driver that has a load. The 1,243
drivers without parasitics are the 923 dummy loads of the clock tree and the
320 unused sample inputs, none of which has a load. ``lps.v`` links as ``lps``
with 54,534 instances.

SDC
~~~

Each mode's SDC was read in OpenSTA (``sta``) with ``lps.v`` and the SPEF of
each corner, then checked with ``check_setup``.

=====  ======  ========  ======================
mode   corner  warnings  unconstrained endpoints
=====  ======  ========  ======================
func   SS      0         0
func   FF      0         0
shift  SS      0         0
shift  FF      0         0
=====  ======  ========  ======================

Both SDCs load with every name matched, and no endpoint is left without a
constraint in either mode.

The shift-mode SDC and ``lps_shift.sdc`` set no case analysis. ``scan_en``
is timed at the 10 ns shift period, with its 4,000 ps input budget, to the SE
pin of every scan flop and the test enable of every clock gate, and each scan
flop's D and SI are both timed (``runs/scan_enable_tree.rst``). The
functional-mode SDC holds ``scan_en`` low.
