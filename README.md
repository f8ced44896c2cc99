# Quayside-LPS

Quayside-LPS is the multi-rendition partition sharer of an adaptive-streaming
HEVC transcoder. It takes the top-rung CTU decisions of one 2160p channel at a
time and seeds the five lower rungs of its ladder (1080p to 234p): every
lower-rung CTU gets quarter-pel seed vectors scaled from the top rung and a
partition tree refined from the rung above, by costing a seed, a split and a
merge candidate with 8x8 Hadamard SATD of the fetch engine's samples.

The block is one flat ASAP7 macro, `lps`, at 1.0 GHz, with eight
fakeram_256x128 SRAMs (six for seed vectors, two for trees) and two SATD
lanes.

![layout](runs/lps.png)

Placement of the final layout: the eight SRAMs in four pairs along the south
edge with routing channels between the pair members, the sample pins along
the north edge, the decision and seed pins on the west edge and the clock at
the south-east corner. `runs/lps_routing.png` shows M2 to M4.

The figures below come from `make_signoff_5`, one `make signoff` from a
clean checkout of commit `ec804e2`, from synthesis through GDS, the ECO round,
the hand-off views, `signoff run signoff/lps.toml` and the own checks
(`runs/make_signoff.rst`, `runs/cts_power.rst`, `runs/signoff.csv`). **The
block is not signed off.** The `signoff` run ended SIGNOFF OPEN: 27 checks
passed, and `rtl` stood open under its 'tool:' row. The own checks of that
run failed only on the power row, which they found stale, since both power
ratios are met. With the row removed, `make own-checks` on the same layout
gave the result in the last line of the table.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +22.0 ps at SS; met in both modes at SS, TT and FF | signoff |
| hold at SS, TT and FF | 8 ps uncertainty | +8.2 ps at FF; met everywhere | signoff |
| scan shift mode | 100 MHz | setup and hold met | signoff |
| insertion delay from the corner pin | at most 350 ps | 307.6 ps SS, 219.5 ps FF | own check |
| clock skew over register clock pins | at most 80 ps | 61.9 ps SS, 46.8 ps FF | own check |
| SRAM clock advance (design figure) | 60 +- 15 ps | 42.7 to 59.6 ps SS (two banks below), 32.5 to 43.3 ps FF (all eight below) (open) | own check |
| clock-pin slew | 60 ps at TT | 54.7 ps | signoff |
| port budgets (400, 500, 450 ps) | held at the mean clock arrival | met in every mode and corner; port registers within 35.3 ps of the mean | signoff |
| slew and capacitance on data pins | 320 ps | no pin over, worst 289 ps (FF) | signoff |
| starting utilization | 54% | 54.2% (57.1% after routing) | own check |
| placed cells | about 50,000 | 55,560 | own check |
| SLVT share of cells | at most 32% | 11.9% | own check |
| flops behind clock gates | at least 90% | 97.1% | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.89% VDD, 1.05% VSS (SRAMs at 3 mW, estimate) | signoff |
| standard-cell power at idle | at most 15% of full load | 13.9% (2.36 of 16.94 mW) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 35.7% (6.04 of 16.94 mW) | own check |
| throughput `ctu_cycles * lanes / 2304` | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | bench workload |
| `ctu_cycles` | at most 2,141 | 1,171 | bench workload |
| DRC, LVS, routing, antennas | clean | DRC clean (stock-block markers aside), LVS and routing clean; ASAP7 has no antenna rules | signoff |
| bench, gatesim, coverage, mutants, equiv | pass | pass; 100% lines, 99.6% branches; 29/30 and 19/20 mutants (30/30 with the case added after the run, see below) | signoff |
| four-state reset check, scan shift through 16 chains | pass | pass | own checks |
| own checks with the current rows | every miss listed | 7 passed, 0 failed; `clock_tree` stands under its row for the SRAM advance | own checks |

What is closed: the function (bench, gate-level simulation from random
starts, coverage, mutants), equivalence of the final and synthesized
netlists, LVS, DRC, routing, the power grid and IR drop, setup and hold in
both modes at every corner, port budgets, the slew on data and clock pins,
the clock insertion delay and skew, the placed-cell count, the Vt mix, the
gated share, both power ratios, the starting utilization and the throughput
goals. The power ratios were closed in the clock tree: the builder's leaf
buffers are now BUFx8 in place of BUFx24, and its delay buffers in front of
clock gates BUFx4f, which took the always-on top of the tree from 2.44 to
1.41 mW at idle, the second figure with the eight SRAM clock buffers counted
(`runs/cts_power.rst`). The power check also now measures
whole CTU periods inside a frame; its earlier window fell on the gap between
two frames, where full load read 9.5 mW in place of 18.1
(`runs/power_window.rst`).

What is open, with causes in `runs/` and rows in `signoff/pending`:

- the SRAM clock advance, a design figure of our own (60 +- 15 ps at both
  corners) for the SRAMs' 50 ps input hold. Hold at the SRAM inputs is met
  at every corner in `signoff`, but the routed advance sits below the band
  at two banks at SS and at all eight at FF.
- the `rtl` check, which is a fault of the check: it pairs registers by
  name, and synthesis re-encodes merged array words and one-hot state
  machines under colliding names. It was tried again on this run with the
  same result. `scripts/rtl_equiv.sh` stands in for it and proves 36,747 of
  36,767 points.

After the run, a fourth frame in the `reconfig` bench case caught the last
surviving mutant of the all-modules draw (the test pin of the scaler's
middle-stage clock gate stuck at 1). `signoff run signoff/lps.toml --only
lock,design,bench,coverage,mutants` on commit `0b4e579` passed with 30 of 30
and 19 of 20 mutants, 100% lines and 99.6% branches. The remaining survivor
is described in `doc/verification.rst`. The block is flat, so there is no
flat timing across a hierarchy to check.

The RTL is frozen at `cede295` with LANES = 2 (the trial placement of four
lanes held 64,044 cells). The outline at 54% and 1.2:1 is a core of
208.87 x 174.15 um in a die of 213.19 x 178.47 um (38,048 um2).

## Building and testing

The project needs the tools of this machine's image: the ORFS flow and its
ASAP7 platform (`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off
command `signoff`, which judges the design against `signoff/lps.toml` and the
specification's limits in `signoff/lps.limits.toml`.

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off check on the placed database, the floorplan check with its failure test, and the failure test of the view reading | about 15 min |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement (`build/flow`) | about 10 min |
| `make backend` | clock tree, global and detailed route, fill, GDS (`build/backend`) | about 1 h at 8 threads |
| `make extract eco views` | sign-off's extraction of the routed layout, the ECO round on it and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode), each read back (`make read-views`, integration notes, "Reading the views") | about 45 min |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/lps.toml` and the project's own checks | about 1 h 45 min at 14 threads |

`.ci/run` installs what is missing and calls `make ci`. `build/` may be a link
to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the block specification, the interface specification, the design review, verification and integration notes, and the power at idle, 25% and full load |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model, its tests, the ladder sweep and the bench case generator |
| `tb/`, `tests/cases/` | the system testbench, unit benches, the four-state reset check and the generated cases |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | ORFS settings and the floorplan, power grid, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the layout picture |
