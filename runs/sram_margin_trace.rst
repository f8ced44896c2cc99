SRAM margins in the ECO against the own clock check
===================================================

In make_signoff_10 the first ECO round printed a read hold of 10.5 ps at SS
for tree bank t1 (``u_tree_store.g_bank[1]``), where the own clock check on
the final layout found 30.0 ps (``runs/sram_advance.rst``). The ECO reads
sign-off's extraction with both corners in one session, the own check reads
the final report's extraction one corner a session. We traced the
difference on bank t1, stage by stage.

make_signoff_10's files were not kept. The trace ran on the rebuild of
``release-1.1`` (5f01990) at the same settings, on its routed layout before
the first ECO round (database digest ``25516b79``), with sign-off's
extraction of it and the final report's. Its own ECO round one printed the
same figures for t1 as the own check does::

  ECO: u_tree_store.g_bank\[1\].u_sram.u_ram clocked from net5421 through 0 delay buffers, margins 81.6 95.4 30.0 35.3 425.4 58.4 ps routed

Each session below loads the layout as ``flow/eco.tcl`` does up to its SRAM
branch step, or as ``scripts/clock_tree.tcl`` does, and prints the bank's
clock arrivals, branch net loads and worst bare paths.

Stage by stage
--------------

* Clocks. ``clk_core`` at 1000 ps, propagated, no source latency, in both.
* Uncertainty and derates. Hold 8 ps and setup 30 ps, 0.95 and 1.05 on cells
  and nets, 0.90 and 1.10 on the SRAM, in both (``write_sdc`` of each
  session).
* Mode. The ECO runs with ``scan_en`` free and its multicycle paths, the own
  check with ``scan_en`` at 0. The bank's margins are the same either way.
* Parasitics. On ASAP7 sign-off's ``SS.spef`` and ``FF.spef`` are byte for
  byte the final report's ``6_final.spef``, apart from the date line.
* Two corners in one session. The ECO's session with ``6_final.spef`` read
  for both corners gives the one-corner figures to 0.1 ps at SS and FF. Its
  leaf-slew guard upsized no leaf on this layout.

So on one database the two sides agree exactly. The one thing that differs
in make_signoff_10 is the names. Its first ECO round ran at ``2b2490d``,
whose clock tree gave the 13 SRAM branch nets the names of the buffers that
drive them. We renamed the same 13 nets back on a copy of the layout,
extracted it as the final report does, and ran the ECO's session on it. It
prints make_signoff_10's line to the tenth of a picosecond, with STA-1652
warnings on all 13 nets (the log holds 1,000 of them)::

  [WARNING STA-1652] .../SS.spef line 389757, pin u_tree_store_g_bank\[1\]_u_sram_u_ram_clock_tap:59 not found.

Bank t1, in ps (early and late arrival, advance against the mean of its 128
input registers, and the three margins):

==============================  ====================  ====================
figure                          names apart (both     names as at 2b2490d
                                sides, any session)   (ECO session)
==============================  ====================  ====================
tap net wire load               14.381 fF             0.000 fF
SS: tap buffer input            75.2 / 87.6           75.2 / 87.6
SS: gate clock pin              105.0 / 122.1         90.9 / 105.9
SS: SRAM clock pin              165.6 / 189.8         146.1 / 167.6
SS: input registers, mean       294.7                 294.7
SS: advance                     117.0                 137.8
SS: input hold, setup, read     81.6, 95.4, 30.0      103.7, 75.9, 10.5
FF: gate clock pin              75.1 / 87.0           63.0 / 72.9
FF: SRAM clock pin              110.1 / 126.1         94.3 / 107.8
FF: advance                     88.6                  105.6
FF: input hold, setup, read     35.3, 425.4, 58.4     53.5, 409.7, 42.6
==============================  ====================  ====================

Cause
-----

The SPEF names a net's inner nodes ``net:N``. Where an instance has the
net's name, OpenSTA's reader takes ``net:N`` for a pin of that instance,
finds none and drops the node with a warning. The 13 branch nets were left
part annotated (``report_parasitic_annotation`` lists exactly those 13
drivers) and lost their wires. Bank t1's clock came 21 ps early at SS and
17 ps at FF in the ECO. The own check read a final layout whose nets the
second round had renamed, and its figures were right. Two corners in one
session played no part.

The second round of make_signoff_10 read the extraction of the first
round's layout, which still carried the old names. It renamed the nets only
after reading, so its repair must have seen the branches without wires as
well. In the session above the ECO's rename ran before the figures were
taken, and the loss stayed.

Fix
---

``flow/eco.tcl`` now asks OpenSTA, right after reading its parasitics, for
the drivers that they leave part or wholly unannotated
(``report_parasitic_annotation``), and stops if any of them has a load.
Drivers without a net (the unused sample bits, the tree's load cells) pass.
The clock tree has named the branch nets apart since ``a61bafa``, so the
check guards against the class, not this case alone.

After the fix, on the same two databases:

* Names as at 2b2490d: the ECO stops before any repair::

    ECO: 13 drivers with loads lack parasitics from .../x, among them {u_tree_store_g_bank\[0\]_u_sram_u_ram_clock_tap/Y} {u_tree_store_g_bank\[1\]_u_sram_u_ram_clock_tap/Y} {u_vector_store_g_bank\[0\]_u_sram_u_ram_clock_delay_0/Y} (.../6_0_eco_annotation.rpt)

* Names apart: the check passes (1,253 unannotated drivers, none with a
  load, and none part annotated), and bank t1 reads 81.6, 95.4 and 30.0 ps
  at SS and 35.3, 425.4 and 58.4 ps at FF, equal to the own check.

Not checked
-----------

* make_signoff_10 itself, whose files were not kept. The rename copy stands
  in for its first round, extracted by the final report's extraction, which
  gave the same file as sign-off's on the unrenamed layout.
* A full ECO round with the check. It ran up to the SRAM branch step only,
  on the layout before round one.
* The fast corner. OpenSTA's report covers the first corner only. With the
  branch nets misnamed in the fast file alone it found nothing, and with the
  same file read for the slow corner it found the 8 tap nets. On ASAP7
  sign-off writes one extraction for both corners, so we left it there.
* The fast corner of a two-corner session reads some RVT cells (XOR, XNOR,
  half adder) whose fast arcs OpenSTA does not match to the slow ones
  (STA-1111). The bank's clock paths hold none of them and the bare margins
  leave the logic out, so they were not followed further.
