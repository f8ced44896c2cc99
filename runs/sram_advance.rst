SRAM clock advance at each corner
=================================

Up to ``make_signoff_5`` the SRAM clock advance was held to one band of
60 +- 15 ps at SS and FF, and the taps were chosen after the tree for 60 ps
on placement parasitics. Two banks missed that band at SS and all eight at
FF, although SRAM hold was met in sign-off.

Derivation. The band at each corner now follows from the three checks the
advance serves (Block specification, SRAM clock advance): the SRAM's input
hold with no logic on the path, its input setup as built, and the read
data's hold at the mouth registers with no logic. The own clock check
computes, for each SRAM and corner on the routed layout, the advance at which
each of those margins is zero, and the band lies between them. It is never
wider than those margins, since it is made of them. FF sets the lower end,
because the registers' clock-to-Q shrinks there (26 ps early-derated, 49 ps
at SS) while the SRAM's typical-only 50 ps hold does not. SS sets the upper
end through the input setup.

Taps. The tree and the ECO both choose, for each SRAM, the ungated clock net
whose least margin of the six (three checks at two corners) is largest. At
the tree this is judged on placement parasitics. In the first ECO round an
SRAM whose least routed margin is under 10 ps chooses again, from its
routed margins moved by the difference each tap makes on placement
parasitics. The second ECO round keeps the taps.

Check on a bad input. Run on the routed layout of ``make_signoff_5`` (ORFS
extraction), the new check failed, as it should, on 2 banks at SS and 8 at
FF::

  clock_tree: fast: u_tree_store.g_bank\[1\].u_sram.u_ram clocked 32.5 ps ahead of its 126 input registers, band 60.3 to 156.3 (input hold -27.8, input setup 483.1, read hold 123.8)
  clock_tree: fast: u_tree_store.g_bank\[1\].u_sram.u_ram advance outside its band

Advance and band per bank, in ps, from the own check on each run's final
layout (tree banks t0 and t1, vector banks v0 to v5):

====  ====  ======================  ======================
bank  run   SS: advance, band       FF: advance, band
====  ====  ======================  ======================
t0    5     59.6, 43.4 to 110.9     41.1, 59.9 to 170.1
t1    5     42.7, 43.9 to 149.2     32.5, 60.3 to 156.3
v0    5     51.8, 35.3 to 134.0     38.0, 51.2 to 166.7
v1    5     43.6, 29.5 to 152.0     35.2, 47.4 to 158.4
v2    5     52.3, 31.9 to 161.1     36.8, 48.4 to 166.7
v3    5     51.7, 54.9 to 151.0     43.3, 64.7 to 152.9
v4    5     55.2, 37.5 to 98.7      40.6, 52.8 to 159.1
v5    5     54.3, 37.8 to 155.0     39.7, 53.1 to 160.9
t0    6     107.3, 33.1 to 165.1    77.4, 49.9 to 160.6
t1    6     108.1, 33.1 to 160.7    78.2, 49.8 to 155.1
v0    6     113.1, 23.9 to 156.6    84.2, 44.7 to 178.8
v1    6     108.6, 40.7 to 166.2    84.2, 57.6 to 170.0
v2    6     122.2, 26.6 to 152.1    96.2, 52.6 to 158.9
v3    6     98.9, 34.4 to 145.0     81.8, 58.6 to 150.3
v4    6     81.0, 21.9 to 158.1     61.3, 49.8 to 162.2
v5    6     61.8, 22.2 to 164.7     49.0, 49.3 to 170.7
t0    7     105.8, 33.4 to 161.1    76.2, 50.1 to 156.7
t1    7     106.7, 33.3 to 158.8    77.0, 50.0 to 153.6
v0    7     73.4, 33.0 to 124.7     59.6, 47.5 to 167.3
v1    7     101.8, 33.6 to 158.8    78.5, 51.7 to 163.6
v2    7     107.6, 28.9 to 158.9    83.6, 47.7 to 165.1
v3    7     84.5, 40.8 to 138.2     70.4, 57.5 to 143.7
v4    7     98.7, 29.0 to 144.3     70.7, 46.5 to 162.7
v5    7     104.1, 39.1 to 138.0    73.7, 54.9 to 157.8
====  ====  ======================  ======================

In ``make_signoff_6`` every bank was inside its band at SS and seven of
eight at FF. Bank v5 was moved in the ECO from ``clknet_0_clk_core`` to
``delaynet_13_clk_core`` for an expected least margin of 21.6 ps and came
out 0.3 ps under its lower end. The placement estimate of a new tap missed
the routed margins by up to 33 ps there, in either direction, while the
taps that were kept moved by at most 8 ps through the ECO's routing. Those
moves also changed clock nets after their parasitics were read, which left
hold misses (``runs/make_signoff.rst``). Hence the 10 ps threshold and the
second round.

In ``make_signoff_7`` the ECO moved only bank v0, whose least routed margin
was 6.2 ps, and a second round repaired on a fresh extraction with the taps
kept. Every bank was inside its band at both corners, the least margin being
12.1 ps (v0, input hold at FF)::

  clock_tree: fast: u_vector_store.g_bank\[0\].u_sram.u_ram clocked 59.6 ps ahead of its 326 input registers, band 47.5 to 167.3 (input hold 12.1, input setup 463.0, read hold 107.6)
  clock_tree: slow: PASS
  clock_tree: fast: PASS

Release 1.1
-----------

Release 1.1 puts a clock gate and a buffer in each SRAM's branch, 50 to
60 ps in all, and the band's setup check also covers the gate's enable. In
make_signoff_9 the branches still started at a tap on the register tree.
Every tap had to move up to the trunk, and the tree's levels there lie about
50 ps apart, so the banks sat near one end of their bands. All eight passed,
but with as little as 2.3 ps (t1 at FF, v3 at SS). From make_signoff_10 the
branch starts at a tap buffer beside the tap net's driver and runs through
zero to three delay buffers before the gate (Block specification, SRAM clock
advance), and the least margin came to 30.0 ps.

Advance and band per bank, in ps, and the least of the six margins:

====  ====  ======================  ======================  =====
bank  run   SS: advance, band       FF: advance, band       least
====  ====  ======================  ======================  =====
t0    9     140.0, 37.5 to 148.6    101.0, 53.8 to 147.9    8.6
t1    9     80.0, 32.8 to 132.5     54.2, 51.9 to 150.3     2.3
v0    9     144.9, 42.4 to 152.6    106.0, 55.4 to 163.3    7.7
v1    9     77.1, 33.1 to 170.7     55.4, 50.4 to 172.9     5.0
v2    9     147.4, 32.7 to 165.3    111.0, 50.7 to 170.3    17.9
v3    9     155.4, 41.1 to 157.8    120.8, 59.0 to 159.7    2.3
v4    9     156.2, 33.1 to 163.9    120.0, 49.8 to 169.1    7.7
v5    9     152.0, 38.0 to 167.0    117.8, 53.5 to 168.2    15.0
t0    10    111.7, 35.8 to 147.3    83.5, 51.9 to 147.3     31.6
t1    10    117.5, 35.5 to 147.6    89.2, 53.2 to 147.6     30.0
v0    10    109.4, 41.4 to 154.5    88.0, 52.1 to 166.4     35.9
v1    10    122.4, 37.4 to 171.0    96.6, 53.5 to 174.0     43.2
v2    10    112.5, 33.0 to 163.3    91.4, 50.1 to 170.2     41.3
v3    10    113.4, 41.3 to 159.8    93.6, 58.0 to 164.0     35.6
v4    10    113.9, 35.6 to 161.4    93.0, 50.1 to 168.5     42.9
v5    10    106.3, 39.5 to 162.7    88.5, 53.6 to 165.6     34.9
====  ====  ======================  ======================  =====

In make_signoff_10 every branch left the clock tree with a tap on
``net5421`` and zero or one delay buffer, and the least routed margin before
the ECO was 10.5 ps, so the first round kept all eight branches::

  lps: u_tree_store.g_bank\[1\].u_sram.u_ram clocked from net5421 through 0 delay buffers, margins 83.1 27.4 32.8 36.3 390.4 63.9 ps
  ECO: u_tree_store.g_bank\[1\].u_sram.u_ram clocked from net5421 through 0 delay buffers, margins 103.7 75.9 10.5 53.5 409.7 42.6 ps routed
  clock_tree: slow: PASS
  clock_tree: fast: PASS

The margins are the input hold, input setup and read hold at SS, then at FF.
The ECO reads sign-off's extraction with both corners in one session, where
t0 and t1 show 10 to 12 ps of read hold at SS. The own check reads the final
report's extraction one corner at a time and gives them 35.6 and 30.0 ps.
The difference was traced later to the names of the 13 branch nets in the
first round, which made the SPEF reader drop their wires
(``runs/sram_margin_trace.rst``).
