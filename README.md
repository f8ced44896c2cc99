# Quayside-LPS

Quayside-LPS is the multi-rendition partition sharer of an adaptive-streaming
HEVC transcoder. It takes the top-rung CTU decisions of one 2160p channel at a
time and seeds the five lower rungs of its ladder (1080p to 234p): every
lower-rung CTU gets quarter-pel seed vectors scaled from the top rung and a
partition tree refined from the rung above, by costing a seed, a split and a
merge candidate with 8x8 Hadamard SATD of the fetch engine's samples.

The block is one flat ASAP7 macro, `lps`, at 1.0 GHz, with eight
fakeram_256x128 SRAMs (six for seed vectors, two for trees) and two SATD
lanes. Every SRAM and nearly every flop is clocked through a clock gate.

![layout](runs/lps.png)

Placement of the final layout of release 1.4 (make_signoff_15, the row-end
ECO of release 1.3 on release 1.2's database, rebuilt): the eight SRAMs in four pairs along the
south edge with routing channels between the pair members, the sample pins
along the north edge, the decision and seed pins on the west edge, the scan
pins on the east edge and the clock at the south-east corner.
`runs/lps_routing.png` shows M2 to M4, and `runs/row_last_edit.png` the
edit's wires.

## Release 1.4

Release 1.4 keeps release 1.3's design, layout and LEF and Liberty views and
changes the shift-mode SDC only. That mode now sets no case analysis, so
`scan_en` is timed at the 10 ns shift period to the SE pin of every scan
flop as well as to every clock gate's test enable, and each scan flop's D
and SI are both timed; the `lps_shift.sdc` view is written from it
(specification, Release 1.4). Release 1.3's shift mode held every SE pin at
1, and its functional mode holds `scan_en` at 0, so the tree from `scan_en`
to the 11,797 SE pins was timed in no mode. It is the current release.

Release 1.4 is the commit tagged `release-1.4`. It rests on
`make_signoff_15`, one `make signoff SIGNOFF_ARGS=--record` with the command
given under Building and testing, from a clean checkout of commit `c5891d6`
with an empty `build/`, untouched from start to end (2026-12-27, 12:57 to
17:00). It rebuilt release 1.2 with the frozen flow, its final netlist and
DEF equal to make_signoff_13's by checksum, then took the row-end ECO on
that database; the ECO's LEF and Liberty came out byte-equal to those in
`views/`, and the checksums of its final netlist and DEF are in
`runs/release_1.4.sha256`. The commits after `c5891d6` add documents, run
records and `make scan-enable-tree`, which the run does not use, and move
the reading of a corner, design and parasitics out of
`scripts/worst_paths.tcl` into `scripts/load_design.tcl`; the moved script
gave make_signoff_15's worst-path reports line for line on its ECO layout.
**`signoff` ended SIGNOFF PASS for both configurations**: the rebuilt base
with 30 checks and the ECO with 31, its `[frozen]` goals met. The own
checks passed 7 of 7 on each layout and the ECO's port traces 12 of 12, with
`signoff/pending` empty. `signoff run signoff/lps_row_last.toml --release`
on the ECO layout, in the run's checkout with the recorded figures and the
committed views, ended SIGNOFF PASS with 32 checks, record 17 of 17, from
17:03 to 17:24.

`make scan-enable-tree` read the ECO layout with sign-off's extraction
(`runs/scan_enable_tree.rst`). Under release 1.3's shift-mode SDC no path
reaches an SE pin. Under release 1.4's all 11,797 SE pins and all 206 test
enables are timed at SS and FF, with no slew or capacitance violation on the
tree's 335 nets. Sign-off times 62,105 endpoints in each configuration,
11,797 more than in make_signoff_14.

Targets against make_signoff_15's ECO layout, with release 1.3
(make_signoff_14) beside them:

| target | limit | release 1.4 (make_signoff_15, ECO layout) | release 1.3 (make_signoff_14) | source |
| --- | --- | --- | --- | --- |
| sign-off verdict, ECO configuration | SIGNOFF PASS | PASS, 31 checks, frozen goals met | PASS, 31 checks, frozen goals met | signoff |
| sign-off verdict, rebuilt base | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | signoff |
| release bars (`--release`) on the ECO layout | SIGNOFF PASS | PASS, 32 checks, record 17 of 17 | PASS, 32 checks | signoff |
| rebuilt base against release 1.2 | equal final netlist and DEF | equal by checksum | equal by checksum | `make eco-base` |
| ECO goals: cells added, moved, resized, removed | at most 1, 0, 0, 0 (from the edit's count) | 1, 0, 0, 0 | 1, 0, 0, 0 | signoff `frozen` |
| ECO goal: nets rerouted | at most 5 (from the edit's count) | 5 | 5 | signoff `frozen` |
| kept by the ECO | ports, pins, pin order, outline, placement, clock tree, V4 to M9 | no change | no change | signoff `frozen` |
| standard-cell power at full load | at most 16.55 mW | 14.957 mW | 14.957 mW | own check |
| standard-cell power at idle | at most 12% of full load | 11.8% (1.759 mW) | 11.8% (1.759 mW) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 35.0% (5.229 mW) | 35.0% (5.229 mW) | own check |
| SRAM estimate, idle / full load | at most 1.1 / 1.5 mW | 1.031 / 1.060 mW | 1.031 / 1.060 mW | own check |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +7.9 ps; met in both modes at SS, TT and FF | +7.9 ps; met in both modes at SS, TT and FF | signoff |
| hold at SS, TT and FF | 8 ps uncertainty | +8.9 ps at FF; met everywhere | +8.9 ps at FF; met everywhere | signoff |
| paths into `seed_data[58]`, SS setup / FF hold | met | +121.9 / +75.6 ps | +121.9 / +75.6 ps | `make eco-reading-after` |
| scan shift mode | 100 MHz | setup +2.89 ns, hold +8.9 ps; every SE pin timed | +3.47 ns, +8.9 ps; SE pins not timed | signoff |
| `scan_en` to every SE pin and test enable, shift mode, SS setup / FF hold | met | +2,891.4 / +28.6 ps, 11,797 SE pins and 206 test enables | SE pins not timed | `make scan-enable-tree` |
| scan-enable tree slew and capacitance | library limits | no violation on 335 nets; worst slew 219.9 of 320 ps at FF | | `make scan-enable-tree` |
| insertion delay from the corner pin, SS / FF | at most 350 ps | 317.1 / 227.7 ps | 317.1 / 227.7 ps | own check |
| clock skew over register clock pins, SS / FF | at most 80 ps | 63.3 / 50.1 ps | 63.3 / 50.1 ps | own check |
| SRAM clock advance (design band, per corner) | inside the band of its three margins | all eight inside at SS and FF, least margin 14.6 ps (estimate: the SRAM's typical-only view, read at SS and FF) | least 14.6 ps (estimate) | own check |
| clock-pin slew | at most 60 ps at TT | 36.8 ps | 36.8 ps | signoff |
| port budgets (400, 500, 450 ps) | port registers within 50 ps of the mean clock arrival | met; within 31.6 ps | met; within 31.6 ps | signoff |
| outline | die-area goal 38,050 um2 | 38,048.4 um2, unchanged | 38,048.4 um2, unchanged | signoff |
| utilization, start / after routing | 54% | 54.2% / 56.6% | 54.2% / 56.6% | own check |
| placed cells | about 50,000 | 55,798 | 55,798 | own check |
| SLVT share of cells | at most 32% | 13.4% | 13.4% | own check |
| flops behind clock gates | at least 90% | 100.0% (11,793 of 11,797; 4 free) | 100.0% (11,793 of 11,797; 4 free) | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.84% worst rail | 0.84% worst rail | signoff |
| throughput `ctu_cycles * lanes / 2304`; `ctu_cycles` is the mean interval, rounded up, between the first sample beats of consecutive CTUs of a frame in the workload run (two standard-ladder frames) | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | 1.016 (1,171 cycles, 2 lanes) | bench workload |
| ports of every bench case | equal to release 1.0, `seed_data[58]` following the model while a header is held | 12 of 12 | 12 of 12 | `make eco-port-trace` |
| DRC, LVS, routing | clean | DRC clean (stock-block markers aside), LVS and routing clean | DRC clean (stock-block markers aside), LVS and routing clean | signoff |
| RTL against the final netlist (`rtl`), `equiv` against the resynthesized patched RTL | pass | pass; in `rtl`, 9 of 36,909 compare points rest on random cycles | pass; in `rtl`, 9 of 36,909 compare points rest on random cycles | signoff |
| bench, gatesim, coverage, mutants, faults | pass | pass; 100% lines, 99.5% branches; 30 of 30 and 19 of 20 mutants; the layout without the edit fails gatesim | pass; 100% lines, 99.5% branches; 30 of 30 and 19 of 20 mutants; the layout without the edit fails gatesim | signoff |
| four-state reset check, scan shift through 16 chains | pass | pass | pass | own checks |

What is closed: every sign-off check of both configurations and every own
check, with nothing in `signoff/pending`; the shift-mode timing of
`scan_en` to every SE pin and test enable; the ECO's frozen goals (one cell
added, none moved, resized or removed, five nets rerouted, V4 to M9
unchanged); the port traces of all twelve runs against release 1.0, with
`row_last` following the model; and every release 1.2 target.

What is open:

- The closure rounds of the frozen release 1.2 flow still route the whole
  block again in each round (Building and testing). The row-end ECO does not.
- The hold buffers: 2,821 in the final layout, against 2,251 in release
  1.0. Of the 987 that release 1.1's tree step added over release 1.0's,
  830 sit on the sample and decision ports, whose delays refer to the mean
  register clock, which came 14 to 15 ps earlier at FF
  (`runs/hold_buffers.rst`). The cause is traced and not changed.
- The idle share, 11.8%, stands close to its 12% limit, because idle is
  mostly the ungated tree in front of the gates (`doc/power.rst`).
- The scan-enable tree is a chain: up to 38 buffers between `scan_en` and
  an SE pin, 2.95 ns at SS. It meets the 100 MHz shift rate with 2.89 ns to
  spare; a faster shift would need the tree rebuilt
  (`runs/scan_enable_tree.rst`).
- One control mutant survives (`rtl/lps_scaler.sv` line 207);
  `doc/verification.rst` explains why no stimulus of the locked testbench
  reaches it. The mutant draw on the patched RTL did not pick the new line,
  whose three mutants were run by hand and caught.
- The four-state reset check does not read the assertion errors in its
  simulator log (`doc/verification.rst`, Own checks).
- Sign-off's DRC check runs its deck on a sample of 80 of the die's 396
  windows. The 12 windows that the row-end edit crosses were checked by
  three more draws (`--seed 2`, `3`, `4`) on release 1.3's trial layout,
  which is byte-equal to the ECO layout, and passed
  (`runs/row_last_eco.rst`); the rest of the die is sampled only.
- `make ci` took 26 min 19 s on three cores beside the release run, over
  its 20-minute aim, and 14 min 56 s on the same cores beside the
  `--release` run.

## Release 1.3

Release 1.3 sends the row end that the block already decodes as seed header
bit 58, `row_last`, set on the packet of the last CTU of its row in its rung
(Interface specification, Seed output; specification, Release 1.3). Nothing
else changes at the ports.

It is made as a functional ECO on release 1.2's routed database. The RTL,
flow and functional-mode constraints of release 1.2 are frozen, so `make` rebuilds that
database byte for byte (`runs/release_1.2.sha256`). The RTL and test change
is `eco/row_last.patch`, which `make eco-source` applies to a copy under
`build/eco/src`. `eco/find_nets.py` finds the source nets on release 1.2's
netlist by function, and `eco/row_last.py` adds one AO221 on fill next to the
flop of `seed_data[58]` and routes only the five nets that the edit creates
or reconnects, on M2 to M4, with every other net's wires held. The ECO has
its own sign-off configuration, `signoff/lps_row_last.toml`, with the same
limits and a `[frozen]` table on release 1.2's database
(`runs/row_last_eco.rst`).

Release 1.3 is the commit tagged `release-1.3`. It rests on
`make_signoff_14`, one `make signoff SIGNOFF_ARGS=--record` with the command
given under Building and testing, from a clean checkout of commit `872dd09`
with an empty `build/`, untouched from start to end (2026-12-27, 01:23 to
05:12). It rebuilt release 1.2 with the frozen flow, then took the ECO on
that database. The commits after `872dd09` add only the run's records,
pictures and power table, documents, and two make targets that the run does
not use (`eco-picture`, `eco-reading-after`). **`signoff` ended SIGNOFF PASS
for both configurations**: the rebuilt base with 30 checks, its final
netlist and DEF equal to make_signoff_13's by checksum, and the ECO with
31 checks, its `[frozen]` goals met. The own checks passed 7 of 7
on each layout, and the ECO's port traces 12 of 12, with `signoff/pending`
empty. `signoff run signoff/lps_row_last.toml --release` on the ECO layout, in the
run's checkout with the recorded figures and the committed views, ended
SIGNOFF PASS with 32 checks, record 17 of 17 (`runs/row_last_eco.rst`).
Its shift-mode SDC left the SE pins untimed, which release 1.4 mends.

## Release 1.2

Release 1.2 (tag `release-1.2`) brought standard-cell power at full load
back within release 1.0's 16.55 mW, with every target that release 1.1 met
still met (specification, Release 1.2). It rests on `make_signoff_13`, one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
`1b323e2`, untouched from start to end (2026-12-26, 19:12 to 21:47).
`signoff` ended SIGNOFF PASS with 30 checks, the own checks passed 7 of 7,
and `--release` on the same layout passed 31 checks
(`runs/make_signoff.rst`, thirteenth run). Its views are kept in
`views/release_1.2/`. make_signoff_14 rebuilt its database byte for byte,
and make_signoff_15 its final netlist and DEF, equal by checksum.

Three attempts were made at release 1.2's full-load figure, each measured
with the own power check on a routed layout at TT:

| attempt | run | change | standard cells, full load | idle share |
| --- | --- | --- | --- | --- |
| 1 | make_signoff_10 (release 1.1) | control gates with next-state compares | 17.057 mW | 10.7% |
| 2 | make_signoff_11, routed before its ECO | load-condition enables in every unit | 16.905 mW | 11.1% |
| 3 | make_signoff_12, the routed trial | load-condition enables, and BUFx12f in place of the tree builder's BUFx24 below the clock gates | 14.957 mW | 11.8% |

The load-condition enables alone took 0.12 mW off full load, and the BUFx12f
below the gates about 2 mW more (`runs/full_load_clock.rst`).

Power figures. All power figures are our own power check's (`doc/power.rst`)
at the kit's TT corner (0.7 V, 25 C), on the routed netlist with its
extracted parasitics and the activity of the bench's `workload`, `quarter`
and `idle` cases in their windows. The SRAM figures are estimates from the
SRAM's typical-only Liberty, which charges 1.345 pJ at every clock edge that
reaches the SRAM. Sign-off's own `power_mw` in `runs/signoff.csv` answers
another question (`doc/power.rst`, Sign-off's power figure).

## Release 1.1

Release 1.1 (tag `release-1.1`) recovered SRAM power from release 1.0 with
the same ports, cycle behaviour, outline, pins and clock (specification,
Release 1.1): each SRAM got its own clock gate, and the units' control
registers clock gates of their own. Its RTL and flow are those of commit
`a61bafa`. It rests on `make_signoff_10`, a `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit `2b2490d`, whose
checkout was moved to `a61bafa` before its second ECO round, because the
netlist had a net and an instance of the same name in each new SRAM branch
(`runs/make_signoff.rst`). `signoff` ended SIGNOFF PASS with 29 checks, and
`--release` on the same layout with 31. Its own checks passed 6 of 7:
full-load power, 17.057 mW, was over release 1.0's 16.55 mW and stood in
`signoff/pending` at the tag. Its figures are in the table above.

## Release 1.0

Release 1.0 is commit `a1092db` (tag `release-1.0`). It rests on
`make_signoff_7`, which ended SIGNOFF PASS with 28 checks and every own
check passing, and `signoff run --release` on its layout passed with 29
checks. Its figures are in the table above and in `runs/make_signoff.rst`.

Both earlier releases still build from their tags as far as a routed GDS.
Rebuilt from the tags at their runs' settings, release 1.0 (rebuild_r10)
repeated make_signoff_7 through global route and went on to a routed GDS
with 0 router violations, and release 1.1 (rebuild_r11) repeated
make_signoff_10 through global route and went on to a routed GDS before it
was stopped in its first ECO round (`runs/hold_buffers.rst`,
`runs/full_load_clock.rst`). Neither rebuild was taken through the ECO
rounds and sign-off.

## Building and testing

The project needs the tools of this machine's image: the ORFS flow and its
ASAP7 platform (`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off
command `signoff`, which judges the design against `signoff/lps.toml` and the
specification's limits in `signoff/lps.limits.toml`.

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off check on the placed database, the floorplan check with its failure test, the failure test of the view reading, the port traces of every bench case against release 1.0 with their failure test, and the row-end ECO's patched copy: its `signoff` lock, design and bench, and its port traces | 15 to 26 min |
| `make port-trace` | the ports of `lps` in all twelve bench runs, cycle by cycle, against the references of release 1.0 in `tests/reference/` (`doc/verification.rst`, Port traces) | under 1 min |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement (`build/flow`) | about 10 min |
| `make backend` | clock tree, global and detailed route, fill, GDS (`build/backend`) | about 1 h at 8 threads |
| `make extract eco eco-again views` | sign-off's extraction of the routed layout, two ECO rounds on it (the second on a fresh extraction of the first) and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode), each read back (`make read-views`, integration notes, "Reading the views") | about 65 min at 12 threads |
| `make signoff SIGNOFF_ARGS=--record FLOW_CPUS=0-11 BACKEND_CPUS=0-11 BACKEND_THREADS=12 RUN_NAME=<name>` | release 1.2 from a clean checkout with the frozen flow (everything above, then `signoff run signoff/lps.toml`, which records `runs/signoff.csv`, the worst paths and the own checks), then `make row-last` on its database | about 4 h |
| `make row-last` | the row-end ECO on release 1.2's final database: synthesis of the patched copy, the source nets and the timing reading (`make eco-nets eco-reading`), the edit and its routing with the stock final report and GDS (`make eco-edit`, `build/backend/results/asap7/lps/row_last`), the checksums of the base (`make eco-base`), the views (`make eco-views`, `build/eco/views`), `signoff run signoff/lps_row_last.toml`, the worst paths, and beside sign-off on cores 12 to 14 the own checks and port traces of the ECO (`make eco-own-checks eco-port-trace`) | about 45 min |
| `make eco-source` | applies `eco/row_last.patch` to a copy of the sources in `build/eco/src`, generates its cases from the patched model and writes `build/eco/design.json` | seconds |
| `make eco-port-trace` | the patched copy's twelve bench runs against release 1.0's traces, with `seed_data[58]` following the model while the output register holds a header | under 1 min |
| `make worst-paths` | the worst setup path at SS and hold path at FF of each mode, on the final database with sign-off's extraction (`build/backend/worst_paths`); part of `make signoff` | about 3 min |
| `make eco-commit-views RUN_NAME=<name>` | copies the LEF and the SS and FF Liberty of the last `make eco-views` into `views/`, with a README naming the run (`make commit-views` does the same for the frozen flow's views) | seconds |
| `make eco-picture`, `make eco-reading-after` | the layout pictures of `runs/` from the ECO's layout, and the timing reading again on the ECO's layout with its own extraction | minutes |
| `make scan-enable-tree` | after `make signoff`: the tree from `scan_en` in the shift mode on the ECO layout with sign-off's extraction, under this checkout's SDC and release 1.3's, at SS and FF (`build/eco/scan_enable`, `runs/scan_enable_tree.rst`) | about 3 min |
| `make power-table` | after a recorded `make signoff`: copies the power table of the own checks from `build/` over `doc/power_table.rst` | seconds |

The release's figures come from the `make signoff` command of the table, and
a repeat must use the same threads and cores. Synthesis to placement runs at
8 threads on the cores in `FLOW_CPUS`, since the Makefile passes
`NUM_CORES=8` to ORFS whatever the other settings are. The clock tree,
routing, both ECO rounds, the views and their reading run on the cores in
`BACKEND_CPUS`, with `BACKEND_THREADS` threads for each OpenROAD step.
Sign-off, which also makes the extraction for the ECO rounds, and the own
checks are not pinned to cores and set their own thread counts. Without the
three variables the flow runs at 8 threads on cores 0 to 7. make_signoff_7
took 2 h 12 min with the command above, make_signoff_10 2 h 44 min, of
which its first hour ran beside another run, and make_signoff_13 2 h 35 min,
beside other work on cores 12 to 14. make_signoff_15, the frozen flow and
then the ECO, took 4 h 3 min.

Each ECO round of the frozen release 1.2 flow clears the detailed wires of
every net and routes the whole block again, because the router stopped on the pins of untouched nets next
to the changes (DRT-1231) when their old wires were kept. A round is
therefore a new detailed routing: in make_signoff_10 the first round changed
the wires of 30,797 of 56,067 nets and the second those of 28,866 of 57,225,
and in make_signoff_13 30,031 of 54,637 and 28,354 of 56,206. This is not
fixed, since that flow is frozen. The row-end ECO of release 1.3 routes only
its own five nets.

`.ci/run` installs what is missing and calls `make ci`. `build/` may be a link
to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the block specification, the interface specification, the design review, verification and integration notes, and the power at idle, 25% and full load |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model, its tests, the ladder sweep and the bench case generator |
| `tb/`, `tests/cases/` | the system testbench, unit benches, the four-state reset check and the generated cases |
| `tests/reference/`, `tests/faults/` | the port traces of release 1.0 (in `row_last/`, the reset run under the patched bench) with their generator's note, and the two faults that sign-off plants |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | ORFS settings and the floorplan, power grid, scan, clock tree, routing and ECO scripts of release 1.2, frozen since |
| `eco/` | the row-end ECO of release 1.3: the RTL and test patch, the net search, the timing reading, the edit and its routing, and their make targets |
| `scripts/` | the project's own checks and timing readings |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the layout picture |
| `views/` | the LEF and Liberty at SS and FF of releases 1.3 and 1.4, from the ECO's layout, and in `views/release_1.2/` those of release 1.2, which sign-off of the rebuilt base compares with |
