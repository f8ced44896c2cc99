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

## Release 1.0

Release 1.0 is commit `a1092db` (tag `release-1.0`). It rests on
`make_signoff_7`: one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `a1092db` with an empty `build/`, from synthesis through
GDS, the two ECO rounds, the hand-off views and their reading, `signoff run
signoff/lps.toml` and the own checks (`runs/make_signoff.rst`,
`runs/signoff.csv`). **`signoff` ended SIGNOFF PASS** (28 checks passed, none
open, `signoff/pending` empty), and the own checks passed 7 of 7. `signoff run
signoff/lps.toml --release` on the same layout, with the recorded figures,
ended SIGNOFF PASS with 29 checks passed, `record` among them. The commits
after `a1092db` hold the records of that run and documents, and remove a
stand-in script that the flow never ran.

| target | limit | measured in make_signoff_7 | source |
| --- | --- | --- | --- |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +16.6 ps at SS; met in both modes at SS, TT and FF | signoff |
| hold at SS, TT and FF | 8 ps uncertainty | +6.1 ps at FF; met everywhere | signoff |
| scan shift mode | 100 MHz | setup +4.23 ns, hold +6.1 ps; every flop timed | signoff |
| insertion delay from the corner pin | at most 350 ps | 309.5 ps SS, 228.1 ps FF | own check |
| clock skew over register clock pins | at most 80 ps | 52.5 ps SS, 43.6 ps FF | own check |
| SRAM clock advance (design band, derived per corner) | inside the band of its three margins | all eight inside at SS and FF; 73.4 to 107.6 ps SS, 59.6 to 83.6 ps FF, least margin 12.1 ps | own check |
| clock-pin slew | 60 ps at TT | 49.4 ps | signoff |
| port budgets (400, 500, 450 ps) | held at the mean clock arrival | met in every mode and corner; port registers within 30.6 ps of the mean | signoff |
| slew and capacitance on data pins | 320 ps | no pin over, worst 227 ps (FF) | signoff |
| starting utilization | 54% | 54.0% (56.8% after routing) | own check |
| placed cells | about 50,000 | 54,526 (49,786 at synthesis, see the specification's Size section) | own check |
| SLVT share of cells | at most 32% | 10.9% | own check |
| flops behind clock gates | at least 90% | 97.3% | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.86% VDD, 0.95% VSS | signoff |
| standard-cell power at full load | (reference) | 16.55 mW: clock tree 6.46, registers 5.20, logic 4.89; TT, workload window | own check |
| standard-cell power at idle | at most 15% of full load | 14.3% (2.37 mW: clock tree 1.83, registers 0.47, logic 0.08) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 36.0% (5.96 mW: clock tree 2.96, registers 1.69, logic 1.31) | own check |
| throughput `ctu_cycles * lanes / 2304` | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | bench workload |
| `ctu_cycles` | at most 2,141 | 1,171 | bench workload |
| DRC, LVS, routing, antennas | clean | DRC clean (stock-block markers aside), LVS and routing clean; ASAP7 has no antenna rules | signoff |
| RTL against the final netlist (`rtl`), `equiv` | pass | pass; 9 of 36,898 points rest on 20,000 random cycles | signoff |
| bench, gatesim, coverage, mutants | pass | pass; 100% lines, 99.6% branches; 30/30 and 19/20 mutants | signoff |
| hand-off views read back | every reading | 62 of 62 | `make views` |
| four-state reset check, scan shift through 16 chains | pass | pass | own checks |

Power figures. The three standard-cell figures and both ratios are our own
power check's (`doc/power.rst`). They are at the kit's TT corner (0.7 V,
25 C) and count the standard cells of the routed netlist with their
extracted parasitics, split into clock tree, registers and logic. The
activity is that of the bench's `workload`, `quarter` and `idle` cases in
their windows (two whole CTU periods inside a frame for full load and 25%
occupancy, 2,000 cycles for idle). The eight SRAMs draw 22.55 mW beside them
in every window, from their typical-only Liberty, as an estimate. Sign-off's
own figure, `power_mw` 62.05 in `runs/signoff.csv`, answers another question.
It is at the same corner with the same parasitics, but it counts every cell
with the SRAMs, averages the whole workload run with its configuration,
frame gap and drain (about 92% sample occupancy), and adds the 3.0 mW a SRAM
that the limits set for the IR-drop budget: 15.49 + 22.56 + 24.00 mW.

What is closed: every sign-off check, with nothing pending, and every own
check. Since make_signoff_5 the following were closed at their causes:

- `rtl`, which had stood under a 'tool:' row. Synthesis merged array words
  and recoded state machines under names of other meaning. Arrays are now
  mapped to flops before the memory passes, and state machines keep their
  encoding, so every register keeps its RTL name (`runs/rtl_check.rst`).
- the SRAM clock advance. Its band is now derived at each corner from the
  checks it serves (Block specification, SRAM clock advance), the taps are
  chosen by margin at the tree and again in the ECO on the routed layout,
  and a second ECO round repairs on a fresh extraction (`runs/sram_advance.rst`).
- shift-mode timing. Held at 1 on the port, `scan_en` left every flop behind
  a clock gate untimed in shift. The constant now sits on the scan flops' SE
  pins (`runs/shift_timing.rst`).

What is open: nothing in sign-off or the own checks. One control mutant
(lps_order.sv:328, the reset of `row_valid`) survives, and
`doc/verification.rst` explains why no legal stimulus reaches it. The idle
ratio has 0.7 points left to its limit.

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
| `make extract eco eco-again views` | sign-off's extraction of the routed layout, two ECO rounds on it (the second on a fresh extraction of the first) and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode), each read back (`make read-views`, integration notes, "Reading the views") | about 65 min at 12 threads |
| `make signoff SIGNOFF_ARGS=--record FLOW_CPUS=0-11 BACKEND_CPUS=0-11 BACKEND_THREADS=12 RUN_NAME=<name>` | everything above from a clean checkout, then `signoff run signoff/lps.toml`, which records `runs/signoff.csv`, and the project's own checks, which name the run `<name>` in `doc/power_table.rst` | about 2 h 15 min |
| `make worst-paths` | after `make signoff`: the worst setup path at SS and hold path at FF of each mode, on the final database with sign-off's extraction (`build/backend/worst_paths`) | about 3 min |
| `make commit-views RUN_NAME=<name>` | copies the LEF and the SS and FF Liberty of the last `make views` into `views/`, with a README naming the run | seconds |

The release's figures come from the `make signoff` command of the table, and
a repeat must use the same threads and cores. Synthesis to placement runs at
8 threads on the cores in `FLOW_CPUS`, since the Makefile passes
`NUM_CORES=8` to ORFS whatever the other settings are. The clock tree,
routing, both ECO rounds, the views and their reading run on the cores in
`BACKEND_CPUS`, with `BACKEND_THREADS` threads for each OpenROAD step.
Sign-off, which also makes the extraction for the ECO rounds, and the own
checks are not pinned to cores and set their own thread counts. Without the
three variables the flow runs at 8 threads on cores 0 to 7. make_signoff_7
took 2 h 12 min with the command above.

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
