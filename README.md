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

The figures below come from `make_signoff_2`, one `make signoff` from a clean
checkout of commit `1601162`, from synthesis through GDS, the ECO round, the
hand-off views, `signoff run signoff/lps.toml` and the own checks
(`runs/make_signoff.rst`, `runs/signoff.csv`). **The block is not signed
off.** That `signoff` run ended SIGNOFF FAIL only on a pending row that it
found fixed (the clock-pin slew at TT, now met); with that row gone the
remaining misses are the two listed ones, the scan enable's slew and the
`rtl` check. The ECO stage at the larger slew margin that the script now
uses was then run on the same routed layout (`eco_se_margin`), and a whole
`signoff` run on that layout passed 27 checks, with setup +33.9 ps, hold
+5.4 ps and no slew miss. It failed only on the slew row, which it found
met and which has since been removed, and left the `rtl` row open.

| target | limit | measured | source |
| --- | --- | --- | --- |
| clk_core at SS, 0.63 V, 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +19.1 ps at SS; met in both modes at SS, TT and FF | signoff |
| hold at SS, TT and FF | 8 ps uncertainty | +8.1 ps at FF; met everywhere | signoff |
| scan shift mode | 100 MHz | setup and hold met | signoff |
| insertion delay from the corner pin | at most 350 ps | 320.1 ps SS, 230.8 ps FF | own check |
| clock skew over register clock pins | at most 80 ps | 71.3 ps SS, 53.2 ps FF | own check |
| SRAM clock advance (design figure) | 60 +- 15 ps | 35.4 to 68.6 ps SS, 28.3 to 56.5 ps FF (open) | own check |
| clock-pin slew | 60 ps at TT | 54.3 ps | signoff |
| port budgets (400, 500, 450 ps) | held at the mean clock arrival | met in every mode and corner; port registers within 39 ps of the mean | signoff |
| slew on data pins | 320 ps | 40 scan-enable pins over at SS, 151 at FF, up to 361 ps (open); none, worst 278 ps, after the ECO at a 30% margin (`eco_se_margin`) | signoff |
| starting utilization | 54% | 54.2% (57.1% after routing) | own check |
| placed cells | about 50,000 | 55,567 | own check |
| SLVT share of cells | at most 32% | 12.0% | own check |
| flops behind clock gates | at least 90% | 97.1% | own check |
| static IR drop, SRAMs at 3 mW | at most 3% per rail | 0.90% VDD, 1.05% VSS (SRAMs at 3 mW, estimate) | signoff |
| standard-cell power at idle | at most 15% of full load | 36.8% (3.5 of 9.5 mW) (open) | own check |
| standard-cell power at 25% sample occupancy | at most 40% of full load | 75.8% (7.2 of 9.5 mW) (open) | own check |
| throughput `ctu_cycles * lanes / 2304` | at most 1.05 | 1.016 (1,171 cycles, 2 lanes) | bench workload |
| `ctu_cycles` | at most 2,141 | 1,171 | bench workload |
| DRC, LVS, routing, antennas | clean | DRC clean (stock-block markers aside), LVS and routing clean; ASAP7 has no antenna rules | signoff |
| bench, gatesim, coverage, mutants, equiv | pass | pass; 100% lines, 99.6% branches; 30/30 and 19/20 mutants | signoff |
| four-state reset check, scan shift through 16 chains | pass | pass | own checks |

What is closed: the function (bench, gate-level simulation from random
starts, coverage, mutants), equivalence of the final and synthesized
netlists, LVS, DRC, routing, the power grid and IR drop, setup and hold in
both modes at every corner, port budgets, the clock insertion delay, skew
and clock-pin slew, the slew on data pins (on `eco_se_margin`), the
placed-cell count, the Vt mix, the gated share, the
starting utilization and the throughput goals. What is open, with causes in
`runs/` and rows in `signoff/pending`: the power ratios (the ungated top of
the clock tree is three quarters of the idle power, and the register-level
enables stay on between beats at 25% occupancy; both need RTL changes after
the freeze), the SRAM clock advance (one bank at SS, five at FF), and the
`rtl` check, which is a fault of the check (it pairs registers by name, and synthesis re-encodes merged array words and one-hot
state machines under colliding names); `scripts/rtl_equiv.sh` stands in for
it and proves 36,747 of 36,767 points. The four-state reset check joined the
own checks of `make signoff` after that run; it was run on its own on the
same commit's RTL and passed. A whole `make signoff` with the ECO's larger
margin and the four-state check inside it has not run yet. The block is
flat, so there is no flat timing across a hierarchy to check.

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
| `make backend` | clock tree, global and detailed route, fill, GDS (`build/backend`) | about 1 h at 8 threads |
| `make extract eco views` | sign-off's extraction of the routed layout, the ECO round on it and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode) | about 45 min |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/lps.toml` and the project's own checks | about 2 h 20 min at 14 threads |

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
