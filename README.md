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

Placement of the final layout of make_signoff_13, the run that release 1.2
rests on: the eight SRAMs in four pairs along the south edge with routing
channels between the pair members, the sample pins along the north edge,
the decision and seed pins on the west edge, the scan pins on the east edge
and the clock at the south-east corner. `runs/lps_routing.png` shows M2 to
M4.

## Release 1.2

Release 1.2 brings standard-cell power at full load back within release
1.0's 16.55 mW, with every target that release 1.1 met still met, and rests
on one untouched, recorded run from a clean checkout (specification,
Release 1.2). It is the current release.

Release 1.2 is the commit tagged `release-1.2`. It rests on
`make_signoff_13`, one `make signoff SIGNOFF_ARGS=--record` with the command
given under Building and testing, from a clean checkout of commit `1b323e2`
with an empty `build/`, untouched from start to end (2026-12-26, 19:12 to
21:47). The commits after `1b323e2` add only the run's records, layout
picture and power table, the note in `views/` that names the run (its LEF
and Liberty came out byte-equal to the committed ones) and documents. **`signoff` ended SIGNOFF PASS** with 30 checks passed, and
the project's own checks passed 7 of 7, with `signoff/pending` empty.
`signoff run signoff/lps.toml --release` on the same layout, with the
recorded figures and the committed views, ended SIGNOFF PASS with 31
checks passed (`runs/make_signoff.rst`, thirteenth run).

Where the RTL stands: frozen at `a61bafa` for release 1.1, reopened for
release 1.2 for the control clock gates' enables and the next state of the
registers behind them, nothing else, and frozen again at `1b323e2`. The RTL
has not changed since `9eeafd5`. The enables are now load conditions in
place of next-state compares, and the ports of every bench case are still
equal to release 1.0's, cycle by cycle.

Targets against make_signoff_13, with releases 1.1 (make_signoff_10) and
1.0 (make_signoff_7) beside them:

| target | limit | release 1.2 (make_signoff_13) | release 1.1 | release 1.0 | source |
| --- | --- | --- | --- | --- | --- |
| standard-cell power at full load | at most release 1.0's 16.55 mW | **14.957 mW** (clock tree 4.715, registers 4.931, logic 5.311) | 17.057 mW | 16.550 mW | own check |
| standard-cell power at idle | at most 12% of full load | 11.8% (1.759 mW) | 10.7% (1.831 mW) | 14.3% (2.374 mW) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 35.0% (5.229 mW) | 34.3% (5.855 mW) | 36.0% (5.957 mW) | own check |
| SRAM estimate, idle / full load | at most 1.1 / 1.5 mW | 1.031 / 1.060 mW | 1.031 / 1.060 mW | 22.55 / 22.55 mW | own check |
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 29 checks | PASS, 28 checks | signoff |
| release bars (`--release`) | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | PASS, 29 checks | signoff |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +7.7 ps; met in both modes at SS, TT and FF | +12.7 ps | +16.6 ps | signoff |
| hold at SS, TT and FF | 8 ps uncertainty | +8.9 ps at FF; met everywhere | +8.9 ps | +6.1 ps | signoff |
| scan shift mode | 100 MHz | setup +3.47 ns, hold +8.9 ps; every flop timed | +4.40 ns, +8.9 ps | | signoff |
| insertion delay from the corner pin, SS / FF | at most 350 ps | 317.1 / 227.7 ps | 321.7 / 240.2 ps | 309.5 / 228.1 ps | own check |
| clock skew over register clock pins, SS / FF | at most 80 ps | 63.3 / 50.1 ps | 50.3 / 50.3 ps | 52.5 / 43.6 ps | own check |
| SRAM clock advance (design band, per corner, gate enable included) | inside the band of its three margins | all eight inside at SS and FF, least margin 14.6 ps | least 30.0 ps | least 12.1 ps | own check |
| clock-pin slew | at most 60 ps at TT | 36.8 ps | 42.1 ps | 49.4 ps | signoff |
| port budgets (400, 500, 450 ps) | held at the mean clock arrival, port registers within 50 ps of it | met in every mode and corner; port registers within 31.6 ps | 27.2 ps | | signoff |
| outline | die-area goal 38,050 um2 | 38,048.4 um2, unchanged | 38,048.4 um2 | 38,048.4 um2 | signoff |
| starting utilization | 54% | 54.2% (56.6% after routing) | 54.4% (57.5%) | 54.0% | own check |
| placed cells | about 50,000 | 55,797 | 56,763 | 54,526 | own check |
| SLVT share of cells | at most 32% | 13.4% | 12.8% | 10.9% | own check |
| flops behind clock gates | at least 90% | 100.0% (11,793 of 11,797; 4 free) | 100.0% | 97.3% | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.84% worst rail | 0.97% | 0.95% | signoff |
| throughput `ctu_cycles * lanes / 2304` | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | 1.016 | 1.016 | bench workload |
| ports of every bench case | equal to release 1.0, cycle by cycle | 12 of 12 equal | 12 of 12 | | `make port-trace` |
| DRC, LVS, routing, antennas | clean | DRC clean (stock-block markers aside), LVS and routing clean; ASAP7 has no antenna rules | clean | clean | signoff |
| RTL against the final netlist (`rtl`), `equiv` | pass | pass; in `rtl`, 9 of 36,909 compare points rest on 20,000 random cycles, not on a proof | pass | pass | signoff |
| bench, gatesim, coverage, mutants, faults | pass | pass; 100% lines, 99.5% branches; 30 of 30 and 19 of 20 mutants; both planted faults caught | pass; 30 of 30 and 18 of 20 | pass | signoff |
| hand-off views read back | every reading | 62 of 62 | 62 of 62 | 62 of 62 | `make views` |
| four-state reset check, scan shift through 16 chains | pass | pass | pass | pass | own checks |

Power figures. All power figures are our own power check's (`doc/power.rst`)
at the kit's TT corner (0.7 V, 25 C), on the routed netlist with its
extracted parasitics and the activity of the bench's `workload`, `quarter`
and `idle` cases in their windows. The SRAM figures are estimates from the
SRAM's typical-only Liberty, which charges 1.345 pJ at every clock edge that
reaches the SRAM. Sign-off's own `power_mw` in `runs/signoff.csv` answers
another question (`doc/power.rst`, Sign-off's power figure).

Three attempts were made at the full-load figure, each measured with the own
power check on a routed layout at TT:

| attempt | run | change | standard cells, full load | idle share |
| --- | --- | --- | --- | --- |
| 1 | make_signoff_10 (release 1.1) | control gates with next-state compares | 17.057 mW | 10.7% |
| 2 | make_signoff_11, routed before its ECO | load-condition enables in every unit | 16.905 mW | 11.1% |
| 3 | make_signoff_12, the routed trial | load-condition enables, and BUFx12f in place of the tree builder's BUFx24 below the clock gates | 14.957 mW | 11.8% |

make_signoff_13 repeats the third attempt's RTL and flow and gave the same
figures. The load-condition enables alone took 0.12 mW off full load; the
BUFx12f below the gates took about 2 mW more (`runs/full_load_clock.rst`).
make_signoff_11 stopped in its first ECO round on a fault of the ECO, which
was fixed (`runs/make_signoff.rst`).

What is closed: every sign-off check and every own check, with nothing in
`signoff/pending`; both SRAM targets, the three power ratios and the
full-load figure; the insertion delay, skew and SRAM bands; and everything
else that releases 1.0 and 1.1 met. The ECO's SRAM margins now equal the
own check's, bank by bank: the 20 ps difference of release 1.1 came from
net names that made the SPEF reader drop the SRAM branch wires in its first
ECO round, and the ECO now stops if a driver lacks parasitics
(`runs/sram_margin_trace.rst`).

What is open:

- Each ECO round still routes the whole block again (Building and testing).
- The hold buffers: 2,821 in the final layout, against 2,251 in release
  1.0. Of the 987 that release 1.1's tree step added over release 1.0's,
  830 sit on the sample and decision ports, whose delays refer to the mean
  register clock, which came 14 to 15 ps earlier at FF
  (`runs/hold_buffers.rst`). The cause is traced and not changed.
- The idle share, 11.8%, stands close to its 12% limit, because idle is
  mostly the ungated tree in front of the gates (`doc/power.rst`).
- One control mutant survives (`rtl/lps_scaler.sv` line 207);
  `doc/verification.rst` explains why no stimulus of the locked testbench
  reaches it.
- The four-state reset check does not read the assertion errors in its
  simulator log (`doc/verification.rst`, Own checks).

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
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off check on the placed database, the floorplan check with its failure test, the failure test of the view reading, and the port traces of every bench case against release 1.0 with their failure test | about 15 min |
| `make port-trace` | the ports of `lps` in all twelve bench runs, cycle by cycle, against the references of release 1.0 in `tests/reference/` (`doc/verification.rst`, Port traces) | under 1 min |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement (`build/flow`) | about 10 min |
| `make backend` | clock tree, global and detailed route, fill, GDS (`build/backend`) | about 1 h at 8 threads |
| `make extract eco eco-again views` | sign-off's extraction of the routed layout, two ECO rounds on it (the second on a fresh extraction of the first) and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode), each read back (`make read-views`, integration notes, "Reading the views") | about 65 min at 12 threads |
| `make signoff SIGNOFF_ARGS=--record FLOW_CPUS=0-11 BACKEND_CPUS=0-11 BACKEND_THREADS=12 RUN_NAME=<name>` | everything above from a clean checkout, then `signoff run signoff/lps.toml`, which records `runs/signoff.csv`, the worst paths and the project's own checks, which name the run `<name>` in the power table under `build/` | about 2 h 40 min |
| `make worst-paths` | the worst setup path at SS and hold path at FF of each mode, on the final database with sign-off's extraction (`build/backend/worst_paths`); part of `make signoff` | about 3 min |
| `make commit-views RUN_NAME=<name>` | copies the LEF and the SS and FF Liberty of the last `make views` into `views/`, with a README naming the run | seconds |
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
beside other work on cores 12 to 14.

Each ECO round clears the detailed wires of every net and routes the whole
block again, because the router stopped on the pins of untouched nets next
to the changes (DRT-1231) when their old wires were kept. A round is
therefore a new detailed routing: in make_signoff_10 the first round changed
the wires of 30,797 of 56,067 nets and the second those of 28,866 of 57,225,
and in make_signoff_13 30,031 of 54,637 and 28,354 of 56,206. This is not fixed in release 1.2.

`.ci/run` installs what is missing and calls `make ci`. `build/` may be a link
to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the block specification, the interface specification, the design review, verification and integration notes, and the power at idle, 25% and full load |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model, its tests, the ladder sweep and the bench case generator |
| `tb/`, `tests/cases/` | the system testbench, unit benches, the four-state reset check and the generated cases |
| `tests/reference/`, `tests/faults/` | the port traces of release 1.0 with their generator's note, and the two faults that sign-off plants |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | ORFS settings and the floorplan, power grid, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the layout picture |
| `views/` | the LEF and Liberty at SS and FF of the last committed run (make_signoff_13), generated by `make views` and `make commit-views`; those of each release are at its tag |
