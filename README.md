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

RESULTS_TABLE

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
