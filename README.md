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

The figures below come from commit `c758632` and the run named in each
row (run records in `runs/`; `eco_round2` is the second ECO round on the
routed layout, judged by `signoff` into `runs/signoff.csv`). **The block is not signed off.** The last
`signoff` run on it (every check but coverage, mutants, rtl and crossings,
which depend on the RTL alone and passed or stood as listed on the first ECO
round's run) ended SIGNOFF FAIL: it read the open items of the earlier
layout, three of which it then found fixed, and it found 19 register clock
pins over the clock slew limit. `signoff/pending` now lists exactly the
items that miss, each with its figure.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +10.2 ps at SS; met in both modes at SS, TT and FF | eco_round2 |
| hold at SS, TT and FF | 8 ps uncertainty | +3.0 ps at FF; met everywhere | eco_round2 |
| scan shift mode | 100 MHz | met (setup), hold met | eco_round2 |
| insertion delay from the corner pin | at most 350 ps | 404.0 ps SS, 292.1 ps FF (open) | own check, eco_round2 |
| clock skew over register clock pins | at most 80 ps | 80.0 ps SS (on the limit), 68.4 ps FF | own check, eco_round2 |
| port budgets (400, 500, 450 ps) | held at the mean clock arrival | met in every mode and corner; port registers within 50 ps of the mean | eco_round2 |
| starting utilization | 54% | 54.2% (58.8% after routing) | own check, eco_round2 |
| placed cells | about 50,000 | 64,175 (open) | own check |
| SLVT share of cells | at most 32% | 10.3% | own check |
| flops behind clock gates | at least 90% | 97.1% | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.97% VDD, 1.00% VSS (SRAMs at 3 mW, estimate) | eco_round2 |
| standard-cell power at idle | at most 15% of full load | 40.4% (open) | own check, eco_round2 |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 76.9% (open) | own check, eco_round2 |
| throughput `ctu_cycles * lanes / 2304` | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | bench workload |
| `ctu_cycles` | at most 2,141 | 1,171 | bench workload |
| DRC, LVS, routing, antennas | clean | DRC clean (deck on 80 of 396 windows, stock-block rules aside), LVS and routing clean; ASAP7 has no antenna rules | eco_round2 |
| bench, gatesim, coverage, mutants, equiv | pass | pass; 100% lines, 99.6% branches; 29/30 and 19/20 mutants | eco_round2 |

What is closed: the function (bench, gate-level simulation from random
starts, coverage, mutants), equivalence of the final and synthesized
netlists, LVS, routing, the power grid and IR drop, setup in both modes at
every corner, the Vt mix, the gated share, the starting utilization and the
throughput goals. What is open, with causes in `runs/` and rows in
`signoff/pending`: the clock insertion delay (four trees tried), the power
ratios (the clock tree above the register-level gates runs at idle), the
placed-cell count (scan-shift hold buffers), the slew at 26 scan-enable pins (53 at FF), the clock-pin slew of 19 read-data flops that placement put in the column east of the SRAM row, and the `rtl` check,
which is a fault of the check (it pairs registers by name, and synthesis
re-encodes merged array words and one-hot state machines under colliding
names); `scripts/rtl_equiv.sh` stands in for it and proves 36,747 of 36,767
points. `make signoff` has not yet run from a clean checkout in one piece;
its stages were run one by one for these figures. The block is flat, so there
is no flat timing across a hierarchy to check.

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
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off check on the placed database, and the floorplan check with its failure test | about 15 min |
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement (`build/flow`) | about 10 min |
| `make backend` | clock tree, global and detailed route, fill, GDS (`build/backend`) | about 1 h |
| `make eco views` | the ECO round on the routed database and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode) | |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/lps.toml` and the project's own checks | hours |

`.ci/run` installs what is missing and calls `make ci`. `build/` may be a link
to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the block specification, the interface specification, the design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model, its tests, the ladder sweep and the bench case generator |
| `tb/`, `tests/cases/` | the system testbench, unit benches, the four-state reset check and the generated cases |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | ORFS settings and the floorplan, power grid, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the layout picture |
