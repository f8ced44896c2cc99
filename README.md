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

Placement of the final layout of make_signoff_12, the routed trial of
release 1.2: the eight SRAMs in four pairs along the south edge with routing
channels between the pair members, the sample pins along the north edge,
the decision and seed pins on the west edge and the clock at the south-east
corner. `runs/lps_routing.png` shows M2
to M4.

## Release 1.2, in progress

Release 1.2 is to bring standard-cell power at full load within release
1.0's 16.55 mW, with every target that release 1.1 met still met, and to
rest on one untouched `make signoff SIGNOFF_ARGS=--record` from a clean
checkout (specification, Release 1.2). It is not released yet. The current
release is release 1.1 (below).

Where the RTL stands: frozen at `a61bafa` for release 1.1, then reopened for
release 1.2 for the control clock gates' enables and the next state of the
registers behind them, nothing else. The enables are now load conditions in
place of next-state compares. The RTL has not changed since `9eeafd5`, and it
will be frozen again at the commit that release 1.2 rests on. The ports of
every bench case are still equal to release 1.0's, cycle by cycle.

Three attempts at the full-load figure so far, each measured with the own
power check on a routed layout at TT:

| attempt | run | change | standard cells, full load | idle share |
| --- | --- | --- | --- | --- |
| 1 | make_signoff_10 (release 1.1) | control gates with next-state compares | 17.057 mW | 10.7% |
| 2 | make_signoff_11, routed before its ECO | load-condition enables in every unit | 16.905 mW | 11.1% |
| 3 | make_signoff_12 | load-condition enables, and BUFx12f in place of the tree builder's BUFx24 below the clock gates | 14.957 mW | 11.8% |

make_signoff_11 stopped in its first ECO round on a fault of the ECO, which
was fixed (`runs/make_signoff.rst`). make_signoff_12 is the routed trial of
the combined change, a clean-checkout `make signoff SIGNOFF_ARGS=--record`
of commit `f8d3497`. The release run is still to come: one more clean-checkout
run of the RTL and flow of that commit, untouched from start to end, after
the trial. In the trial every target of release 1.2 was met and every own
check passed, and sign-off failed only `rebuilt`, against the views of
release 1.1 that were committed then.

Targets against make_signoff_12, with releases 1.1 (make_signoff_10) and
1.0 (make_signoff_7) beside them:

| target | limit | make_signoff_12 (trial) | release 1.1 | release 1.0 | source |
| --- | --- | --- | --- | --- | --- |
| standard-cell power at full load | at most 16.55 mW | **14.957 mW** (clock tree 4.715, registers 4.931, logic 5.311) | 17.057 mW | 16.550 mW | own check |
| standard-cell power at idle | at most 12% of full load | 11.8% (1.759 mW) | 10.7% (1.831 mW) | 14.3% (2.374 mW) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 35.0% (5.229 mW) | 34.3% (5.855 mW) | 36.0% (5.957 mW) | own check |
| SRAM estimate, idle / full load | at most 1.1 / 1.5 mW | 1.031 / 1.060 mW | 1.031 / 1.060 mW | 22.55 / 22.55 mW | own check |
| sign-off | SIGNOFF PASS | 29 checks passed; `rebuilt` failed against the views of release 1.1 (below) | PASS, 29 checks | PASS, 28 checks | signoff |
| setup at SS, hold at FF, 1.0 GHz | met in both modes | +7.7 ps, +8.9 ps | +12.7 ps, +8.9 ps | +16.6 ps, +6.1 ps | signoff |
| insertion delay, SS / FF | at most 350 ps | 317.1 / 227.7 ps | 321.7 / 240.2 ps | 309.5 / 228.1 ps | own check |
| skew, SS / FF | at most 80 ps | 63.3 / 50.1 ps | 50.3 / 50.3 ps | 52.5 / 43.6 ps | own check |
| SRAM clock advance | inside each band at SS and FF | all eight, least margin 14.6 ps | least 30.0 ps | least 12.1 ps | own check |
| port registers against the mean clock | within 50 ps | 31.6 ps (SS) | 27.2 ps | | signoff |
| clock-pin slew at TT | at most 60 ps | 36.8 ps | 42.1 ps | 49.4 ps | signoff |
| placed cells | about 50,000 | 55,797 | 56,763 | 54,526 | own check |
| SLVT share | at most 32% | 13.4% | 12.8% | 10.9% | own check |
| flops behind clock gates | at least 90% | 100.0% (4 free) | 100.0% | 97.3% | own check |
| static IR drop, worst rail | at most 3% | 0.84% | 0.97% | 0.95% | signoff |
| outline | die-area goal 38,050 um2 | 38,048.4 um2 | 38,048.4 um2 | 38,048.4 um2 | signoff |
| `ctu_cycles` | 1,171 | 1,171 | 1,171 | 1,171 | bench |
| ports of every bench case | equal to release 1.0 | 12 of 12 equal | 12 of 12 | | `make port-trace` |
| mutants, all / control | at least 85% / 70% | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 | | signoff |

What make_signoff_12 showed:

- Both RTL and tree changes were needed. The load-condition enables alone
  took 0.12 mW off full load (make_signoff_11 before its ECO); the BUFx12f
  below the gates took about 2 mW more (`runs/full_load_clock.rst`,
  `runs/make_signoff.rst`).
- Hold buffers fell from 2,946 in release 1.1's rebuild to 2,351 at global
  route, against 2,005 in release 1.0 (`runs/hold_buffers.rst`).
- The ECO's SRAM margins now equal the own check's, bank by bank. The
  20 ps difference of release 1.1 came from net names that made the SPEF
  reader drop the SRAM branch wires in its first ECO round; the ECO now
  stops if a driver lacks parasitics (`runs/sram_margin_trace.rst`).
- `rebuilt` failed because `views/` then held release 1.1's views. The
  views of make_signoff_12 are now committed, and `signoff run --only
  rebuilt` against make_signoff_12's build passes 3 of 3.

What is open for release 1.2:

- The release run itself (above), then `signoff run --release` on its
  layout, the committed views and the power table from it.
- The 830 extra hold buffers on the sample and decision ports
  (`runs/hold_buffers.rst`): the port delays refer to the mean register
  clock, which came 14 to 15 ps earlier at FF in release 1.1. Not changed.
- Each ECO round still routes the whole block again (below).

## Release 1.1

Release 1.1 recovers power from release 1.0 with the same ports, cycle
behaviour, outline, pins and clock (specification, Release 1.1). Each SRAM
now has its own clock gate, and the units' control registers, which had no
gate in release 1.0, load through clock gates of their own. The ports of
every bench case are equal cycle by cycle to those of release 1.0
(`make port-trace`).

Release 1.1 is the commit tagged `release-1.1`. Its RTL and flow are those
of commit `a61bafa`, and the commits after it add the run's records, the
committed views and documents. It rests on
`make_signoff_10`, one `make signoff SIGNOFF_ARGS=--record` with the command
given under Building and testing, from a clean checkout of commit `2b2490d` with an empty
`build/`. The checkout was moved to commit `a61bafa` before the second ECO
round began, because the run's netlist was found to be illegal Verilog (a
net and an instance of the same name in each new SRAM branch). The second
round renamed those 13 nets, and everything after it ran with `a61bafa`,
which changes nothing else (`runs/make_signoff.rst`). **`signoff` ended
SIGNOFF PASS** with 29 checks passed and none open. The
own checks passed 6 of 7: full-load power is over its release 1.1 limit and
stood in `signoff/pending` at the tag (below). `signoff run signoff/lps.toml
--release` on the same layout, with the recorded figures and the committed
views, ended SIGNOFF PASS with 31 checks passed, `rebuilt` and `record`
among them (`runs/make_signoff.rst`).

Targets against make_signoff_10, with release 1.0's figure (make_signoff_7)
where release 1.1 was to change it:

| target | limit | release 1.1 (make_signoff_10) | release 1.0 | source |
| --- | --- | --- | --- | --- |
| SRAM estimate at idle | at most 1.1 mW | 1.031 mW (leakage 1.03 mW) | 22.55 mW | own check |
| SRAM estimate at full load | at most 1.5 mW | 1.060 mW | 22.55 mW | own check |
| standard-cell power at idle | at most 12% of full load (requirements: 15%) | 10.7% (1.831 mW) | 14.3% (2.374 mW) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 34.3% (5.855 mW) | 36.0% (5.957 mW) | own check |
| standard-cell power at full load | at most release 1.0's 16.55 mW | **17.057 mW, missed** (clock tree 6.716, registers 4.975, logic 5.366) | 16.550 mW | own check |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +12.7 ps at SS; met in both modes at SS, TT and FF | +16.6 ps | signoff |
| hold at SS, TT and FF | 8 ps uncertainty | +8.9 ps at FF; met everywhere | +6.1 ps | signoff |
| scan shift mode | 100 MHz | setup +4.40 ns, hold +8.9 ps; every flop timed | | signoff |
| insertion delay from the corner pin | at most 350 ps | 321.7 ps SS, 240.2 ps FF | 309.5, 228.1 ps | own check |
| clock skew over register clock pins | at most 80 ps | 50.3 ps SS, 50.3 ps FF | 52.5, 43.6 ps | own check |
| SRAM clock advance (design band, derived per corner, gate enable included) | inside the band of its three margins | all eight inside at SS and FF, least margin 30.0 ps | least 12.1 ps | own check |
| clock-pin slew | 60 ps at TT | 42.1 ps | 49.4 ps | signoff |
| port budgets (400, 500, 450 ps) | held at the mean clock arrival | met in every mode and corner; port registers within 27.2 ps of the mean | | signoff |
| outline | die-area goal 38,050 um2 | 38,048.4 um2, unchanged | | signoff |
| starting utilization | 54% | 54.4% (57.5% after routing) | 54.0% | own check |
| placed cells | about 50,000 | 56,763 | 54,526 | own check |
| SLVT share of cells | at most 32% | 12.8% | 10.9% | own check |
| flops behind clock gates | at least 90% | 100.0% (11,793 of 11,797; 4 free) | 97.3% | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.97% worst rail | 0.95% | signoff |
| throughput `ctu_cycles * lanes / 2304` | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | 1.016 | bench workload |
| `ctu_cycles` | at most 2,141 | 1,171 | 1,171 | bench workload |
| ports of every bench case | equal to release 1.0, cycle by cycle | 12 of 12 equal | | `make port-trace` |
| DRC, LVS, routing, antennas | clean | DRC clean (stock-block markers aside), LVS and routing clean; ASAP7 has no antenna rules | | signoff |
| RTL against the final netlist (`rtl`), `equiv` | pass | pass | | signoff |
| bench, gatesim, coverage, mutants, faults | pass | pass; 100% lines, 99.5% branches; 30/30 and 18/20 mutants; the SRAM gate fault caught | | signoff |
| hand-off views read back | every reading | 62 of 62 | 62 of 62 | `make views` |
| four-state reset check, scan shift through 16 chains | pass | pass | pass | own checks |

Power figures. All power figures are our own power check's (`doc/power.rst`)
at the kit's TT corner (0.7 V, 25 C), on the routed netlist with its
extracted parasitics and the activity of the bench's `workload`, `quarter`
and `idle` cases in their windows. The SRAM figures are estimates from the
SRAM's typical-only Liberty, which charges 1.345 pJ at every clock edge that
reaches the SRAM. Sign-off's own `power_mw` in `runs/signoff.csv` answers
another question (`doc/power.rst`, Sign-off's power figure).

What is closed: every sign-off check, and every own check but full-load
power. Both SRAM targets, the idle and 25% ratios, the insertion delay,
skew and SRAM bands, and everything else that release 1.0 met. The idle
clock split (`runs/idle_clock.rst`) showed the free flops and their subtree
at 0.74 mW of release 1.0's 2.37 mW at idle, and the control gates took
them out (`runs/control_gates.rst`).

What is open:

- Standard-cell power at full load, 17.057 mW against release 1.0's
  16.55 mW, in `signoff/pending` at the tag. Against make_signoff_7 the next-state
  compares of the control gates, which toggle at full load, add about
  0.32 mW, the subtrees below 30 more gates 0.24 mW and about 1,700 more
  hold buffers 0.18 mW, less 0.22 mW in the flops and 0.12 mW in the SRAM
  clock buffers (make_signoff_9, `runs/make_signoff.rst`). One routed run
  tried it. Release 1.2 takes it up (above).
- Two control mutants survive; `doc/verification.rst` explains why no
  stimulus reaches them.
- make_signoff_10's checkout moved from `2b2490d` to `a61bafa` before its
  second ECO round, which renamed 13 nets (above).

## Release 1.0

Release 1.0 is commit `a1092db` (tag `release-1.0`) and still builds from
it. It rests on `make_signoff_7`, which ended SIGNOFF PASS with 28 checks
and every own check passing, and `signoff run --release` on its layout
passed with 29 checks. Its figures are in the table above and in
`runs/make_signoff.rst`.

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
which its first hour ran beside another run, and make_signoff_12 about 3 h,
beside other work on cores 12 to 14.

Each ECO round clears the detailed wires of every net and routes the whole
block again, because the router stopped on the pins of untouched nets next
to the changes (DRT-1231) when their old wires were kept. A round is
therefore a new detailed routing: in make_signoff_10 the first round changed
the wires of 30,797 of 56,067 nets and the second those of 28,866 of 57,225.
This is not fixed in release 1.1, nor in the trial of release 1.2.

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
| `views/` | the LEF and Liberty at SS and FF of the last committed run (make_signoff_12), generated by `make views` and `make commit-views`; those of each release are at its tag |
