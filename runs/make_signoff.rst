make signoff from a clean checkout
==================================

First run (commit 8d39912)
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``8d39912`` with an empty ``build/``, at 8 threads on cores 0 to 7. It took
the block through synthesis, placement, the clock tree, global and detailed
route and the final report in 85 minutes, and stopped in the ECO.

==========================  ==========  ===================================
stage                       minutes     result
==========================  ==========  ===================================
synthesis and floorplan     3.5
placement                   8.5         floorplan check passed, 16 chains
clock tree                  7.9         arrivals 315.7 to 394.4 ps (SS)
global route                10.0        no overflow, setup +10.0, hold +9.9
detailed route              36.9        0 violations
final report and GDS        5.2         setup met, one SE pin at 408 ps
extraction for the ECO      2.1         parasitics check passed
ECO                         stopped     DRT-1231 in the detailed route
==========================  ==========  ===================================

The ECO repaired 33 and 52 slew violations and 90 hold endpoints on the
sign-off extraction, rerouted 380 nets, and its detailed route then stopped
in the second optimization iteration::

  [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_buffer\[0\].g_row\[7\].row_data\[28\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_buffer\[1\].g_row\[6\].row_data\[7\]$_DFF_P_/SI does not have access point
  Error: eco.tcl, 148 DRT-1231

Both pins sit in the lanes' row buffers, where scan flops stand packed and
the ECO had placed new buffers. The router tears up the nets in each
worker's window in its later iterations, and these nets had kept their old
wires, so their pins had no access points computed.

A second attempt on the same routed layout (``make eco`` at 6 threads) also
tore up the nets of every cell within 2 um of a new, resized or moved cell
(5,445 nets). It stopped in the same iteration on another scan-in pin of the
same kind::

  [ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_buffer\[1\].g_row\[5\].row_data\[97\]$_DFF_P_/SI does not have access point

The ECO now keeps every global route and routes every net again in detail,
so no net enters the router with old wires. That costs about one detailed
route of the whole block.

Second run (commit 1601162)
---------------------------

With the ECO routing every net again in detail, ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``1601162`` at 14
threads on cores 0 to 13 (``BACKEND_THREADS=14``). It reached a verdict in
108 minutes. Up to the routed layout the figures equal the first run's.

==========================  ==========  ===================================
stage                       ends at     result
==========================  ==========  ===================================
place                       13:38       floorplan check passed
clock tree to GDS           14:12       setup +32.3 ps, hold +2.0 ps (flow)
extraction for the ECO      14:16       parasitics check passed
ECO                         14:40       0 router violations
final report, GDS, views    14:47       GDS, LEF, Liberty SS and FF, SPEF, SDC
``signoff run``             15:00       SIGNOFF FAIL (see below)
own checks                  15:13       4 passed, 2 failed
==========================  ==========  ===================================

The ECO's own lines::

  [INFO RSZ-0034] Found 33 slew violations.
  [INFO RSZ-0038] Inserted 64 buffers in 28 nets.
  [INFO RSZ-0034] Found 52 slew violations.
  [INFO RSZ-0038] Inserted 51 buffers in 52 nets.
  [INFO RSZ-0046] Found 90 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 88 hold buffers.
  ECO: 380 nets with new global routes, 55773 nets routed again in detail
  [INFO DRT-0199]   Number of violations = 21296.
  ...
  [INFO DRT-0199]   Number of violations = 0.

Its detailed route took 22 minutes at 14 threads.

``signoff run`` passed 25 checks. It failed ``clocks`` only on the pending
row for the clock-pin slew at TT, which it found met (54.3 ps against 60),
so the soft blockage over the east column cured it. ``electrical`` and
``rtl`` stood open under their rows::

  FAIL  clocks       10 of 11 items passed, 826 s
          fail pending/slew/*/TT: nothing fails under the pending row lps:clocks:slew/*/TT: remove the row
  OPEN  electrical   7 of 13 items passed, 123 s
          fail slew/func/SS: 40 pins over; worst u_scaler.select_rung[2]$_DFF_P_/SE 0.339 ns (at most 0.32)
          fail slew/func/FF: 151 pins over; worst u_scaler.select_rung[2]$_DFF_P_/SE 0.3607 ns (at most 0.32)
  SIGNOFF FAIL lps (not signed off): 25 passed; failed: clocks; open: rtl, electrical

The own checks passed the scan shift through all 16 chains, the Vt mix
(12.0% SLVT), the gated share (97.1%) and the utilization (55,567 placed
cells, 54.2% at the start). The clock script met insertion and skew but not
the SRAM clock advance, which was listed. ``utilization`` failed because its
pending row had to go, and ``power`` because its row was listed under
another key (``power_ratios``)::

  clock_tree: slow: 11813 register clock pins, insertion 320.1 ps at g_lane[0].u_lane.g_buffer[1].g_row[5].row_data[30]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: skew 71.3 ps, earliest 248.8 ps at u_tree_store.g_bank[1].mouth_data[15]$_DFF_P_/CLK (limit 80)
  clock_tree: slow: u_vector_store.g_bank\[1\].u_sram.u_ram clocked 35.4 ps ahead of its 326 input registers (60 +- 15)
  utilization: 50507 placed cells at the floorplan, 55567 in the final layout (50000 +- 15%)
  power: idle is 36.8% of full load (limit 15%)
  power: 25% occupancy is 75.8% of full load (limit 40%)

The four-state reset check was not among the own checks of this run. It was
added to them afterwards, and ``scripts/xcheck.sh`` passed on its own on the
same RTL, with its negative case caught.

=============================  ==================  ==================
item                           eco_round2          make_signoff_2
=============================  ==================  ==================
setup, worst (SS)              +10.2 ps            +19.1 ps
hold, worst (FF)               +3.0 ps             +8.1 ps
insertion delay, SS            404.0 ps            320.1 ps
skew, SS                       80.0 ps             71.3 ps
clock-pin slew at TT           19 pins at 120 ps   54.3 ps, met
data-pin slew over 320 ps, SS  26 pins             40 pins
placed cells                   64,175              55,567
idle and 25% power ratios      40.4%, 76.9%        36.8%, 75.8%
=============================  ==================  ==================

The pending rows were brought up to date after the run, with the power row
under the check's own key. On the same layout, ``signoff run --only
clocks,electrical,rtl`` then passed ``clocks`` and left ``electrical`` and
``rtl`` open under their rows, and the own checks, the four-state check
among them, ended with 7 passed and 0 failed, ``clock_tree`` and ``power``
standing as listed::

  PASS  clocks       10 of 10 items passed, 831 s
  SIGNOFF PARTIAL lps (not signed off): 1 passed; open: rtl, electrical
  power: FAIL, pending: power
  own checks: 7 passed, 0 failed

A whole ``make signoff`` with the corrected rows and the four-state check
inside it has not run yet.

The scan enable's slew is left at the ends of its tree, where one buffer
drives up to 83 SE pins.

ECO with a larger margin
------------------------

The ECO stage was run again on the routed layout of the second run, with the
second repair pass at a slew margin of 30% in place of 10% (``eco_se_margin``,
10 threads). Repair found 130 slew violations on sign-off's extraction in
place of 52, and the layout routed clean::

  [INFO RSZ-0034] Found 130 slew violations.
  [INFO RSZ-0038] Inserted 126 buffers in 130 nets.
  [INFO RSZ-0032] Inserted 88 hold buffers.
  ECO: 524 nets with new global routes, 55704 nets routed again in detail
  [INFO DRT-0199]   Number of violations = 0.

``signoff run --only electrical,slack`` on it::

  FAIL  electrical   13 of 14 items passed, 125 s
          fail pending/slew/*: nothing fails under the pending row lps:electrical:slew/*: remove the row
  PASS  slack        36 of 36 items passed, 126 s

=========================  ===============  ===============
item                       make_signoff_2   eco_se_margin
=========================  ===============  ===============
slew pins over 320 ps, SS  40               0 (worst 268 ps)
slew pins over 320 ps, FF  151              0 (worst 278 ps)
setup, worst (SS)          +19.1 ps         +33.9 ps
hold, worst (FF)           +8.1 ps          +5.4 ps
=========================  ===============  ===============

The ECO script now uses the 30% margin. A whole ``signoff run`` on this
layout then passed 27 checks, left ``rtl`` open under its row and failed
``electrical`` only on the slew row, which it found met. The own checks
gave 7 passed and 0 failed, with ``clock_tree`` (SRAM advance) and
``power`` as listed::

  SIGNOFF FAIL lps (not signed off): 27 passed; failed: electrical; open: rtl
          fail pending/slew/*: nothing fails under the pending row lps:electrical:slew/*: remove the row
  clock_tree: slow: 11813 register clock pins, insertion 319.2 ps at g_lane[0].u_lane.g_buffer[1].g_row[5].row_data[30]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: skew 70.0 ps, earliest 249.2 ps at u_tree_store.g_bank[1].mouth_data[10]$_DFF_P_/CLK (limit 80)
  own checks: 7 passed, 0 failed

The slew row was then removed, and no run has been made with the rows as
they now stand. This layout was made by the ECO stage alone on the second
run's routed layout, at 10 threads, not by a whole ``make signoff``.

Third run (commit d7bb30e)
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``d7bb30e`` with an empty ``build/``, at 14 threads on cores 0 to 13, with
the four-state check and the ECO's 30% margin inside it. It reached a verdict
in 113 minutes (``make_signoff_3``). The routed layout before the ECO equals
the second run's, and the ECO repeated ``eco_se_margin`` line for line.

==========================  ==========  ===================================
stage                       ends at     result
==========================  ==========  ===================================
place                       16:43       floorplan check passed
clock tree                  16:51
global route                16:58       arrivals 326.3 to 413.3 ps (SS)
detailed route to GDS       17:27
extraction for the ECO      17:27       parasitics check passed
ECO                         17:56       0 router violations
views                       17:58       GDS, LEF, Liberty SS and FF, SPEF, SDC
``signoff run``             18:11       SIGNOFF OPEN, rtl alone
own checks                  18:22       7 passed, 0 failed
==========================  ==========  ===================================

::

  OPEN  rtl          4 of 6 items passed, 772 s
          fail registers: 7036 of 11577 registers' next states differ from the RTL: ... [open: tool: ...]
  SIGNOFF OPEN lps (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
  clock_tree: slow: 11813 register clock pins, insertion 319.2 ps at g_lane[0].u_lane.g_buffer[1].g_row[5].row_data[30]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: skew 70.0 ps, earliest 249.2 ps at u_tree_store.g_bank[1].mouth_data[10]$_DFF_P_/CLK (limit 80)
  utilization: 50507 placed cells at the floorplan, 55642 in the final layout (50000 +- 15%)
  vt_mix: 55642 cells, LVT 15118, RVT 33877, SLVT 6647 (11.9%, limit 32%)
  gated_flops: 11813 flops, 11473 behind clock gates (97.1%, at least 90%), 340 free, 0 other
  power: idle is 36.8% of full load (limit 15%)
  power: 25% occupancy is 75.8% of full load (limit 40%)
  own checks: 7 passed, 0 failed

Setup was +33.9 ps and hold +5.4 ps, and no pin was over the slew limit.
The ``rtl`` check, tried again, gave the same result as before, so its
'tool:' row stands. ``clock_tree`` (SRAM advance, one bank at SS at 35.1 ps and
four at FF at 28.1 to 38.1 ps) and ``power`` stood under their rows. The power figures of this run
come from the old window, which fell on the workload's frame gap
(``runs/power_window.rst``). On make_signoff_2's routed netlist the
corrected script gave 19.4% and 39.8%.

Fifth run (commit ec804e2)
--------------------------

The fourth run (commit ``7124582``, every delay buffer of the tree at
BUFx4f) was stopped at global route (``runs/cts_power.rst``). The fifth,
``make_signoff_5``, ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit ``ec804e2`` with an empty ``build/``, at 14 threads on cores
0 to 13, with the x6f/x8/x12f leaf list and only the delay buffers in front
of clock gates swapped. It reached a verdict in 100 minutes.

==========================  ==========  ===================================
stage                       ends at     result
==========================  ==========  ===================================
place                       18:57       floorplan check passed
clock tree                  19:03       23 delay buffers swapped, 11 kept
global route                19:09       arrivals 324.6 to 401.1 ps (SS)
detailed route to GDS       19:32
extraction for the ECO      19:32       parasitics check passed
ECO                         19:58       0 router violations
views                       20:00       GDS, LEF, Liberty SS and FF, SPEF, SDC
``signoff run``             20:12       SIGNOFF OPEN, rtl alone
own checks                  20:29       6 passed, 1 failed (stale power row)
==========================  ==========  ===================================

::

  [INFO RSZ-0034] Found 136 slew violations.
  [INFO RSZ-0032] Inserted 92 hold buffers.
  ECO: 537 nets with new global routes, 55609 nets routed again in detail
  SIGNOFF OPEN lps (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
  clock_tree: slow: 11813 register clock pins, insertion 307.6 ps at u_scaler.state[7]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: skew 61.9 ps, earliest 245.7 ps at u_evaluator.depth_map[1]$_DFF_P_/CLK (limit 80)
  power: idle is 13.9% of full load (limit 15%)
  power: 25% occupancy is 35.7% of full load (limit 40%)
  power: passes, so its row in signoff/pending must go
  own checks: 6 passed, 1 failed

The power ratios are met, so the own checks failed only on the power row,
which the run found stale. The row was removed and ``make own-checks`` was
run again on the same layout (below).

=============================  ==================  ==================
item                           make_signoff_3      make_signoff_5
=============================  ==================  ==================
setup, worst (SS)              +33.9 ps            +22.0 ps
hold, worst                    +5.4 ps             +8.2 ps
insertion delay, SS / FF       319.2 / 229.9 ps    307.6 / 219.5 ps
skew, SS / FF                  70.0 / 52.2 ps      61.9 / 46.8 ps
clock-pin slew at TT           54.3 ps             54.7 ps
placed cells                   55,642              55,560
SLVT share                     11.9%               11.9%
ungated top of the tree, idle  2.44 mW (104)       1.41 mW (108)
power at full load             18.06 mW            16.94 mW
idle, 25% occupancy            19.4%, 39.8%        13.9%, 35.7%
SRAM advance off band, SS      1 bank              2 banks
SRAM advance off band, FF      4 banks             8 banks
=============================  ==================  ==================

The power of make_signoff_3's column is that of make_signoff_2's netlist
with the corrected window (``runs/power_window.rst``). The top of the tree
is the cells reached from ``clk_core`` through buffers only, at TT with the
idle run's activity (SRAM clock buffers counted in the fifth run only). The
SRAM advance moved further below its band at FF. The taps were again
chosen for 58 to 67 ps on placement parasitics, and the routed advance came
out 3 to 16 ps lower at SS and 17 to 29 ps lower at FF. Why the new tree
loses more of it after routing was not analysed.

With the power row removed (commit ``981b839``), ``make own-checks`` on the
same layout::

  power: idle is 13.9% of full load (limit 15%)
  power: 25% occupancy is 35.7% of full load (limit 40%)
  clock_tree: FAIL, pending: clock_tree_slow (...), clock_tree_fast (...)
  own checks: 7 passed, 0 failed

Sixth run (commit 0c0cbfb)
--------------------------

``make_signoff_6`` ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit ``0c0cbfb`` with an empty ``build/``, at 12 threads on cores
0 to 11. It was the first run with synthesis that keeps register names
(``runs/rtl_check.rst``) and with the SRAM clock taps chosen by their margins
at the tree and again in one ECO round (``runs/sram_advance.rst``). It ended
SIGNOFF FAIL with 25 checks passed::

  PASS  rtl          7 of 7 items passed, 645 s
  FAIL  slack        32 of 36 items passed, 111 s
        fail hold/func/FF: -0.012811 ns (at least 0), u_scaler.rounded_tail[5]$_DFF_P_/QN to u_scaler.word_low[37]$_DFF_P_/D; 24 of 24869 endpoints miss, by 0.1456 ns in all
  FAIL  clocks       8 of 10 items passed, 680 s
        fail slew/func/TT: 64.223 ps (at most 60), u_dec_in.next_x[3]$_SDFFE_PP0P_/CLK; 10 of 11796 pins over
  FAIL  electrical   7 of 13 items passed, 104 s
        fail slew/func/SS: 10 pins over; worst g_lane[1].u_lane.row_one[3][1]$_DFF_P_/SE 0.3267 ns (at most 0.32), ...

The own checks gave 6 passed and 1 failed (``clock_tree`` at FF, one SRAM
0.3 ps outside its band). Causes and fixes:

* Hold. The ECO moved the clock taps of three SRAMs, for balance, and the
  new branches joined clock nets (``clknet_2_2__leaf_clk_core``,
  ``delaynet_13_clk_core``) whose sign-off parasitics had been read before
  the change, so the ECO's hold repair did not see the extra load. The
  capture leaf ``clkbuf_leaf_35_clk_core`` behind one of them came out at
  49.9 ps. The ECO now moves a tap only where its least routed margin is
  under 10 ps, and a second round repairs on a fresh extraction of the first
  with the taps kept.
* Clock-pin slew. Four BUFx8 leaves of the ungated register tree, each with
  about 30 flops, reached 64.2, 58.6, 52.6 and 50.4 ps at TT (73.7, 69.9,
  63.4 and 62.1 ps at SS). The first ECO round now makes a BUFx8 leaf whose
  pins see more than 60 ps at SS a BUFx12f.
* SE slew. New buffers on the scan enable are estimated from placement,
  which runs about 100 ps under the extraction. At a 30% margin 10 pins ended
  up to 7 ps over the 320 ps limit. The margin is now 40%.

The shift-mode SDC, read back with the new view reader on make_signoff_5's
views, also turned out to leave every flop behind a clock gate untimed in
shift (``runs/shift_timing.rst``). It is fixed in the seventh run.

=============================  ==================  ==================
item                           make_signoff_5      make_signoff_6
=============================  ==================  ==================
registers in synthesis         11,813              11,796
cells in synthesis             50,498              49,794
setup, worst (SS)              +22.0 ps            +17.7 ps
hold, worst                    +8.2 ps             -12.8 ps (FF)
insertion delay, SS / FF       307.6 / 219.5 ps    313.4 / 228.4 ps
skew, SS / FF                  61.9 / 46.8 ps      56.9 / 44.5 ps
clock-pin slew at TT           54.7 ps             64.2 ps
placed cells                   55,560              54,240
SLVT share                     11.9%               10.8%
flops behind clock gates       97.1%               97.3%
power at full load             16.94 mW            16.54 mW
idle, 25% occupancy            13.9%, 35.7%        14.3%, 35.9%
SRAMs outside band, SS / FF     2 / 8               0 / 1
rtl check                      tool row            PASS
=============================  ==================  ==================

Seventh run (commit a1092db)
----------------------------

``make_signoff_7`` ran ``make signoff SIGNOFF_ARGS=--record
RUN_NAME=make_signoff_7`` in a fresh clone of commit ``a1092db`` with an
empty ``build/``, at 12 threads on cores 0 to 11, and ended SIGNOFF PASS.
Up to global route its cells, names and masters equal those of the sixth
run. The ECO then ran in two rounds.

==========================  ==========  =========================================
stage                       ends at     result
==========================  ==========  =========================================
place                       00:09       floorplan check passed
clock tree                  00:18       SRAM taps by margin, least 8.7 ps
global route                00:23       arrivals 327.4 to 400.3 ps (SS)
detailed route to GDS       00:45
extraction for round one    00:49       parasitics check passed
ECO round one               01:20       4 leaves upsized, 1 SRAM tap moved
ECO round two               01:44       taps kept, 0 router violations
views and their reading     01:50       62 readings passed, 0 failed
``signoff run``             02:01       SIGNOFF PASS, 28 checks
own checks                  02:12       7 passed, 0 failed
==========================  ==========  =========================================

::

  ECO: clkbuf_leaf_2_clk_core_regs to BUFx12f_ASAP7_75t_SL, 71.8 ps at its clock pins
  ECO: u_vector_store.g_bank\[0\].u_sram.u_ram clocked from delaynet_44_clk_core (was clknet_2_0__leaf_clk_core), margins 53.9 32.2 63.7 23.1 444.3 84.0 ps expected
  [INFO RSZ-0032] Inserted 224 hold buffers.
  ECO: before                      (round two, on the fresh extraction)
  worst slack min 4.46
  [INFO RSZ-0032] Inserted 22 hold buffers.
  PASS  slack        36 of 36 items passed, 97 s
  PASS  clocks       10 of 10 items passed, 647 s
  PASS  rtl          7 of 7 items passed, 567 s
  SIGNOFF PASS lps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Round two started with every SRAM inside its band (least margin 11.9 ps)
and a worst hold slack of +4.5 ps on the fresh extraction, and it repaired
22 hold and 38 slew endpoints. The retapped bank v0 came out at 12.1 ps of
margin at FF, where the estimate had given 23.1.

=============================  ==================  ==================
item                           make_signoff_5      make_signoff_7
=============================  ==================  ==================
sign-off verdict               OPEN (rtl row)      PASS, 28 checks
setup, worst (SS)              +22.0 ps            +16.6 ps
hold, worst                    +8.2 ps (FF)        +6.1 ps (FF)
insertion delay, SS / FF       307.6 / 219.5 ps    309.5 / 228.1 ps
skew, SS / FF                  61.9 / 46.8 ps      52.5 / 43.6 ps
clock-pin slew at TT           54.7 ps             49.4 ps
placed cells                   55,560              54,526
SLVT share                     11.9%               10.9%
flops behind clock gates       97.1%               97.3%
power at full load             16.94 mW            16.55 mW
idle, 25% occupancy            13.9%, 35.7%        14.3%, 36.0%
IR drop, VDD / VSS             0.89% / 1.05%       0.86% / 0.95%
SRAMs outside band, SS / FF    2 / 8               0 / 0
=============================  ==================  ==================

Idle rose from 13.9% to 14.3% of full load, against a limit of 15%. Full
load fell by 0.39 mW with the smaller netlist, while idle stayed at
2.37 mW, of which the always-running clock tree is 1.83 mW. The four
upsized leaves and the earlier SRAM taps are part of that tree.

The release bars. ``signoff run signoff/lps.toml --release`` on the same
layout, in a clone of ``a1092db`` holding the recorded ``runs/signoff.csv``,
ran on three cores from 02:04 to 02:47::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Eighth run (commit ``f96936e``), stopped
----------------------------------------

make_signoff_8 carried release 1.1's SRAM clock gates and the first round of
control clock gates. It was stopped at the clock tree, because the global
route trial of the same RTL (``runs/control_gates.rst``) put idle at 12.0% of
full load on placement parasitics, on the limit, and the second round of
gating was ready.

Ninth run (commit ``2f18bd2``)
------------------------------

make_signoff_9 carried both rounds of control clock gates, so that only four
flops stay on the free clock, and the SRAM gates tapped straight from the
register tree as in release 1.0. It ran from a clean checkout at 12 threads
on cores 0 to 11 from 07:27, beside the eighth run's checks for a few
minutes.

==========================  ==========  =========================================
stage                       ends at     result
==========================  ==========  =========================================
place                       07:42       floorplan check passed
clock tree                  07:51       arrivals 341.3 to 409.8 ps (SS)
global route                07:58       no overflow, arrivals 357.4 to 432.1 ps
detailed route to GDS       08:22
extraction for round one    08:26
ECO round one               09:05       1 SRAM tap moved
ECO round two               09:32       branches kept
views and their reading     09:38       62 readings passed, 0 failed
``signoff run``             09:53       SIGNOFF PASS, 29 checks
worst paths                 09:55       setup +8.9 ps at SS, hold +7.9 ps at FF
own checks                  10:08       5 passed, 2 failed
==========================  ==========  =========================================

::

  SIGNOFF PASS lps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  worst_paths: func slow max slack 8.9 ps at u_sequencer.u_control_gate.u_cell/ENA
  clock_tree: slow: 11797 register clock pins, insertion 343.0 ps at u_evaluator.rate[0]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: u_vector_store.g_bank\[3\].u_sram.u_ram clocked 155.4 ps ahead of its 326 input registers, band 41.1 to 157.8 (input hold 114.3, input setup 120.0, read hold 2.3)
  utilization: 51090 placed cells at the floorplan, 57542 in the final layout (50000 +- 15%)
  gated_flops: 11797 flops, 11793 behind clock gates (100.0%, at least 90%), 4 free, 0 other
  power: workload: 16.981 mW of standard cells (clock tree 6.631 in 2,602 cells, registers 4.979, logic 5.371)
  power: idle: 1.746 mW of standard cells (clock tree 1.590 in 2,602 cells, registers 0.058, logic 0.098)
  power: idle is 10.3% of full load (limit 12%)
  power: full load is 16.981 mW of standard cells (limit 16.55 mW)

Sign-off passed, and so did the SRAM gates' purpose: 1.031 mW of SRAM power
at idle and 1.060 mW at full load, against 22.55 mW in release 1.0. Two own
checks failed, and the run showed two faults of the SRAM branch:

* The insertion delay rose from 309.5 to 343.0 ps. With the gate and its
  buffer in the branch, every SRAM tapped the trunk net between the second
  long-wire buffer and the root (``net5421``), and the wires from there to
  the eight SRAM gates loaded it. The root's clock came 30 ps later than in
  make_signoff_7 (141.2 against 110.6 ps at SS on the flow's extraction).
* The tree's levels lie about 50 ps apart at the trunk, so the taps could
  not place the banks inside their bands with room. Before its ECO, five
  banks had less than 10 ps of routed margin, one at -2.2 ps, and the ECO
  could move only one of them. All eight passed the band check by 2.3 ps or
  more.
* Full load rose to 16.98 mW against release 1.0's 16.55 mW. A split of the
  workload window by cell kind against make_signoff_7 gives +0.32 mW in the
  synthesized logic (the next-state compares of the control gates, 1,159
  more cells), +0.24 mW in clock buffers (the subtrees of 30 more gates),
  +0.18 mW in hold buffers (3,982 against 2,251) and +0.04 mW in the gates,
  less 0.22 mW in the flops and 0.12 mW in the SRAM clock buffers.
* The placed cells came to 57,542, 42 over the 57,500 at which our
  utilization check takes "about 50,000" as missed, for the same compares
  and hold buffers.

The ECO rounds each route the whole block again (``flow/eco.tcl``,
workaround for DRT-1231). Round one changed the wires of 31,078 of 56,283
nets and round two those of 29,881 of 57,918.

The SRAM branch was changed before the tenth run: a tap buffer beside the
tap net's driver keeps the wire to the SRAM off the trunk, and a chain of up
to three delay buffers fills the steps between levels. On make_signoff_9's
clock-tree database with the platform's clock wire estimate, the latest
arrival fell by 62 ps and the least margin came to 18 to 54 ps.

Tenth run (commit ``2b2490d``, then ``a61bafa``)
------------------------------------------------

make_signoff_10 carried the SRAM branches with tap buffers and delay chains.
It ran from a clean checkout of ``2b2490d`` at 12 threads on cores 0 to 11
from 09:21, beside the last hour of make_signoff_9.

==========================  ==========  =========================================
stage                       ends at     result
==========================  ==========  =========================================
place                       09:39       floorplan check passed
clock tree                  09:50       arrivals 322.5 to 375.3 ps (SS)
global route                09:57       no overflow, arrivals 337.6 to 395.2 ps
detailed route to GDS       10:21       0 router violations
extraction for round one    10:26
ECO round one               10:57       every branch kept (least 10.5 ps)
ECO round two               11:27       13 nets renamed
views and their reading     11:34       62 readings passed, 0 failed
``signoff run``             11:48       SIGNOFF PASS, 29 checks
worst paths                 11:51       setup +12.7 ps at SS, hold +8.9 ps at FF
own checks                  12:05       6 passed, 1 failed (power)
==========================  ==========  =========================================

While the first ECO round ran, a power check on the routed layout of the
tree step stopped in Verilator: each new SRAM branch had named its nets
after the buffers that drive them, and Verilog keeps nets and instances in
one name space::

  %Error: .../6_final.v:255801:23: Unsupported in C: Instance has the same name as variable: 'u_tree_store_g_bank[0]_u_sram_u_ram_clock_tap'

Icarus and Yosys refuse such a netlist as well, so sign-off and the own
checks would have failed on it. Commit ``a61bafa`` gives the branch nets a
``_net`` suffix at the clock tree and lets the ECO rename any net named like
an instance. The checkout of the running make_signoff_10 was moved to
``a61bafa`` before its second ECO round began, and that round renamed the 13
nets. Nothing else differs between the two commits, so the layout is the one
that ``a61bafa`` builds from the start, up to the names of these 13 nets in
the first ECO round.

::

  ECO: 13 nets named like instances renamed
  SIGNOFF PASS lps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  clock_tree: slow: 11797 register clock pins, insertion 321.7 ps at u_evaluator.rate[0]$_DFF_P_/CLK (limit 350)
  clock_tree: slow: skew 50.3 ps, earliest 271.4 ps at g_lane[0].u_lane.column_two[3][7]$_DFF_P_/CLK (limit 80)
  utilization: 51090 placed cells at the floorplan, 56763 in the final layout (50000 +- 15%)
  power: workload: 17.057 mW of standard cells (clock tree 6.716 in 2,615 cells, registers 4.975, logic 5.366), 1.060 mW in 8 SRAMs (estimate)
  power: idle: 1.831 mW of standard cells (clock tree 1.675 in 2,615 cells, registers 0.058, logic 0.098), 1.031 mW in 8 SRAMs (estimate)
  power: idle clock split: SRAM branches: 29 cells, 0.115 mW
  power: idle is 10.7% of full load (limit 12%)
  power: full load is 17.057 mW of standard cells (limit 16.55 mW)

The SRAM branches closed both faults of make_signoff_9. The insertion delay
came back to 321.7 ps, and every bank lies 30 ps or more inside its band
(``runs/sram_advance.rst``). The tap buffers and their wires to the SRAMs
run in every cycle, ahead of the gates, and cost 0.11 mW at idle that
make_signoff_9 did not spend. Full load stayed over release 1.0's figure, at
17.06 mW, for the causes found in make_signoff_9. It stands in
``signoff/pending`` as the one open own check. The rounds changed the wires
of 30,797 of 56,067 and 28,866 of 57,225 nets.

======================================  ==================  ==================  ==================
item                                    make_signoff_7      make_signoff_9      make_signoff_10
======================================  ==================  ==================  ==================
sign-off verdict                        PASS, 28 checks     PASS, 29 checks     PASS, 29 checks
setup, worst (SS)                       +16.6 ps            +8.9 ps             +12.7 ps
hold, worst (FF)                        +6.1 ps             +7.9 ps             +8.9 ps
insertion delay, SS / FF                309.5 / 228.1 ps    343.0 / 256.8 ps    321.7 / 240.2 ps
skew, SS / FF                           52.5 / 43.6 ps      53.0 / 53.1 ps      50.3 / 50.3 ps
SRAM band, least margin                 12.1 ps             2.3 ps              30.0 ps
placed cells                            54,526              57,542              56,763
SLVT share                              10.9%               12.6%               12.8%
flops behind clock gates                97.3%               100.0% (4 free)     100.0% (4 free)
IR drop, worst rail                     0.95%               1.00%               0.97%
SRAM estimate, idle / full load         22.55 / 22.55 mW    1.031 / 1.060 mW    1.031 / 1.060 mW
standard cells, full load               16.55 mW            16.98 mW            17.06 mW
idle, 25% occupancy of full load        14.3%, 36.0%        10.3%, 34.0%        10.7%, 34.3%
idle standard cells                     2.374 mW            1.746 mW            1.831 mW
own checks                              7 of 7              5 of 7              6 of 7
======================================  ==================  ==================  ==================

The release bars. ``signoff run signoff/lps.toml --release`` on
make_signoff_10's layout, in its checkout moved to commit ``bef3818`` with
the recorded ``runs/signoff.csv`` and the committed views, ran on cores 0 to
11 from 12:07 to 12:22::

  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lps: 31 passed; not applicable: frozen, antenna, levels

Eleventh run (commit ``3bb9e5b``), stopped
------------------------------------------

make_signoff_11 carried the load-condition enables of release 1.2 with the
tree of release 1.1. It ran ``make signoff SIGNOFF_ARGS=--record`` with the
README's command from a clean checkout of ``3bb9e5b`` with an empty
``build/``, at 12 threads on cores 0 to 11, from 14:26. Up to the first ECO
round it went as make_signoff_10 did, with fewer cells. Figures in
parentheses are those of release 1.1's rebuild at the same stage.

==========================  ==========  =========================================
stage                       ends at     result
==========================  ==========  =========================================
synthesis                   14:28       50,451 cells (51,081 in release 1.1's rebuild)
placement                   14:40
clock tree                  14:50       2,210 hold buffers (2,717)
global route                14:58       setup +10.3 ps, hold +10.0 ps, 440 hold buffers (229)
detailed route to GDS       15:30       58,054 cells (58,943)
extraction for round one    15:32
ECO round one               15:38       stopped, DPL-0033
==========================  ==========  =========================================

The first ECO round moved two SRAM branches (vector banks 4 and 5) to new
taps and then failed its placement check::

  ECO: u_vector_store.g_bank\[4\].u_sram.u_ram clocked from net5232 through 3 delay buffers (was clknet_0_clk_core through 0), margins 77.8 20.9 47.9 52.5 372.9 63.9 ps expected
  [WARNING DPL-0006] Site aligned check failed (2).
  [ERROR DPL-0033] detailed placement checks failed.

A rebuilt branch keeps its tap buffer's name and master and stands it beside
the new tap's driver for legalization. The ECO locked every cell whose name
and master were unchanged, so the two new taps stayed off their sites. No
earlier run had moved a branch in the ECO. Commit ``e78e479`` locks a cell
only if its place is unchanged as well.

The own checks ran on this run's routed layout before the ECO (cores 12 to
14, scripts of ``f8d3497``), beside release 1.1's rebuild at the same stage
(``runs/full_load_clock.rst``):

======================================  ======================  ======================
item (routed, before the ECO)           release 1.1 rebuild     make_signoff_11
======================================  ======================  ======================
standard cells, full load               17.025 mW               16.905 mW
clock tree / registers / logic          6.726 / 4.988 / 5.311   6.727 / 4.939 / 5.239
idle, share of full load                1.830 mW, 10.8%         1.870 mW, 11.1%
25% occupancy, share of full load       not read                5.822 mW, 34.4%
hold buffers at full load               2,946, 0.459 mW         2,650, 0.408 mW
insertion delay, skew (SS)              not read                314.8 ps, 56.5 ps
SRAM bands                              not read                all eight inside at SS and FF
======================================  ======================  ======================

The enables took 0.12 mW off full load, where the compares' gross figure
was 0.32 mW, so the RTL alone could not reach 16.55 mW, as the design
review's row Q4 expected. The own check's SRAM margins on this layout equal
those that the first ECO round printed, bank by bank, at both corners
(``runs/sram_margin_trace.rst``).

Twelfth run (commit ``f8d3497``), the routed trial of release 1.2
-----------------------------------------------------------------

The measurement on release 1.1's rebuild (``runs/full_load_clock.rst``)
found 5.06 mW of the 17.03 mW at full load in 1,351 BUFx24 below the clock
gates, where the tree builder takes its root buffer for every level above
the leaf clusters. ``cts_post.tcl`` now swaps them for BUFx12f right after
the tree, before the SRAM branches are chosen and before timing repair.
make_signoff_12 carried that change, the load-condition enables, the ECO's
placement fix from make_signoff_11, the wider leaf-slew guard and the ECO's
annotation check (``runs/sram_margin_trace.rst``). It ran ``make signoff
SIGNOFF_ARGS=--record`` with the README's command from a clean checkout of
``f8d3497`` with an empty ``build/``, at 12 threads on cores 0 to 11, from
15:57, untouched until it ended. It is the routed trial of the combined
change, not the release run.

==========================  ==========  =========================================
stage                       ends at     result
==========================  ==========  =========================================
placement                   16:10
clock tree                  16:19       1,354 buffers swapped; arrivals 305.7 to 361.4 ps (SS); 2,029 hold buffers
global route                16:26       setup +12.4 ps, hold +10.0 ps, 322 hold buffers; arrivals 317.0 to 373.4 ps
detailed route to GDS       17:00       0 router violations
ECO round one               17:40       15 buffers upsized, three SRAM branches moved
ECO round two               18:14       0 upsized, every branch kept, 45 hold buffers
views and their reading     18:18       62 readings passed, 0 failed
``signoff run``             18:30       SIGNOFF FAIL, 29 passed, ``rebuilt`` failed
own checks                  18:44       6 passed, 1 failed (a stale pending row)
==========================  ==========  =========================================

At global route the own power check's estimate, against release 1.1's
rebuild at the same stage and settings, read 15.473 mW at full load
(17.670 mW) and 1.882 mW at idle (1.961 mW), 12.2% of full load. The
routed figures run lower at both, so the trial went on to detailed route.

The ECO's leaf guard, which now covers every size of the builder's list,
took 15 of the new BUFx12f back to BUFx24, all of them the first buffer
below a gate, with 60.3 to 144.7 ps at the pins they drive at SS::

  ECO: clkbuf_0_u_dec_in.head_clk from BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, 144.7 ps at its clock pins
  ECO: 15 clock leaves upsized

The first round also moved three SRAM branches to new taps (tree bank 1,
vector banks 4 and 5), and the placement fix of ``e78e479`` legalized their
new tap buffers.

Every sign-off check passed but ``rebuilt``, which compares the committed
views with those of the run, and ``views/`` still held release 1.1's::

  FAIL  rebuilt      0 of 3 items passed, 0 s
          fail views/lps_ss.lib: 2852 entries differ from build/backend/views/lps_ss.lib: lps/area (20607.240 against 20263.033), ...
  SIGNOFF FAIL lps (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
  worst_paths: func slow max slack 7.7 ps at u_sequencer.u_tree_sampler.row_high[4]$_DFFE_PP_/D
  worst_paths: func fast min slack 8.9 ps at u_cfg.g_entry[4].lambda[4]$_DFF_P_/SI
  clock_tree: slow: 11797 register clock pins, insertion 317.1 ps at u_dec_in.dec_ready$_SDFF_PN0_/CLK (limit 350)
  clock_tree: slow: skew 63.3 ps, earliest 253.8 ps at u_vector_store.g_bank[3].mouth_data[19]$_DFF_P_/CLK (limit 80)
  utilization: 50460 placed cells at the floorplan, 55797 in the final layout (50000 +- 15%)
  power: workload: 14.957 mW of standard cells (clock tree 4.715 in 2,606 cells, registers 4.931, logic 5.311), 1.060 mW in 8 SRAMs (estimate), 100% of pins annotated
  power: idle is 11.8% of full load (limit 12%)
  power: 25% occupancy is 35.0% of full load (limit 40%)
  power: full load is 14.957 mW of standard cells (limit 16.55 mW)
  power: passes, so its row in signoff/pending must go
  own checks: 6 passed, 1 failed

Every own check passed. The one counted as failed is the power row of
``signoff/pending``, which the run's checkout still carried from release 1.1
and which a passing check must not keep. The views of this run are now
committed and the row is gone, and ``signoff run --only rebuilt`` against
this run's build passed 3 of 3 with them.

The gated buffers drew 3.19 mW at full load on the routed layout before the
ECO, against 5.20 mW in make_signoff_11 at the same stage. Sign-off's port
registers lay 31.6 ps from the mean clock at SS (27.2 ps in make_signoff_10,
limit 50 ps), since the gated flops now arrive earlier and the four free
flops did not move. The least SRAM band margin fell from 30.0 to 14.6 ps (tree
bank 0, input hold at FF), and the ECO's margins equal the own check's bank
by bank. The two ECO rounds changed the wires of 30,031 of 54,637 and 28,354
of 56,206 nets.

======================================  ==================  ==================  ==================
item                                    make_signoff_7      make_signoff_10     make_signoff_12
======================================  ==================  ==================  ==================
sign-off verdict                        PASS, 28 checks     PASS, 29 checks     29 passed, rebuilt failed
setup, worst (SS)                       +16.6 ps            +12.7 ps            +7.7 ps
hold, worst (FF)                        +6.1 ps             +8.9 ps             +8.9 ps
insertion delay, SS / FF                309.5 / 228.1 ps    321.7 / 240.2 ps    317.1 / 227.7 ps
skew, SS / FF                           52.5 / 43.6 ps      50.3 / 50.3 ps      63.3 / 50.1 ps
SRAM band, least margin                 12.1 ps             30.0 ps             14.6 ps
placed cells                            54,526              56,763              55,797
SLVT share                              10.9%               12.8%               13.4%
flops behind clock gates                97.3%               100.0% (4 free)     100.0% (4 free)
IR drop, worst rail                     0.95%               0.97%               0.84%
SRAM estimate, idle / full load         22.55 / 22.55 mW    1.031 / 1.060 mW    1.031 / 1.060 mW
standard cells, full load               16.55 mW            17.06 mW            14.96 mW
idle, 25% occupancy of full load        14.3%, 36.0%        10.7%, 34.3%        11.8%, 35.0%
idle standard cells                     2.374 mW            1.831 mW            1.759 mW
own checks                              7 of 7              6 of 7              6 of 7 (stale row)
======================================  ==================  ==================  ==================

Release 1.2 is not declared on this run: it is the routed trial that the
release plan asks for ahead of the release run. The release run is one more
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a commit with
the same RTL and flow, untouched from start to end.
