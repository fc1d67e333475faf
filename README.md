# Ramona-MAC

Ramona-MAC is an INT8 multiply-accumulate array with online column self-test,
built as an ASAP7 hard macro for a vision accelerator at 1.066 GHz. Eight
hardened `mac_tile` columns of eight MAC lanes each carry seven logical
columns, so 56 signed 8 x 8 products are added into 32-bit accumulators every
cycle. The eighth column is isolated in turn, fed 256 stored test vectors
during scheduler-marked idle slots, and its 64-bit signature is compared
against an expected value; a mismatch retires the column for good and raises
`safety_fault`. The top level `ramona_mac` adds the operand and result
streams, the descriptor scoreboard, seven SRAM macros and an AHB-Lite register
slave on its own clock.

![Top level after its clock tree, run top-cts-3: eight tiles, the spine of SRAMs, the bands and the west zone; M6 straps in red](doc/images/ramona_mac_cts.png)

The design is **not signed off**. The tile `mac_tile` passes the full
sign-off run on its routed layout (SIGNOFF PASS, runs tile-signoff-1 and
full-1). The top level has been placed on the routed tile, given its scan
chains and clock tree, and routed globally with repair, but it has not yet
reached GDS or a sign-off run, and its clock tree must be rebuilt after the
full global route put one gated branch 354 ps late (see Status).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +25.3 ps (routed, extracted); top -1.8 ps after its clock tree (estimated wires), -749.4 ps at global route after repair | full-1 at 78a6a00 (tile-route-2, top-cts-5, top-route-3) |
| hold at FF | >= 0 | tile +6.9 ps; top +4.9 ps after its clock tree, -286.3 ps at global route after repair | full-1 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words | bench `workload`, 55330bc |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 490.8 ps over all sinks of both levels after the clock tree (estimated wires, tiles from their views); top registers up to 865.4 ps at global route | full-1 (top-cts-5, top-route-3) |
| clock skew over all sinks | <= 100 ps | 103.3 ps over all sinks of both levels after the clock tree (same basis); top registers 56.5 ps on the tree stage's last short route, 408.8 ps at global route | full-1 |
| port registers from their level's mean arrival | <= 30 ps | tile 10.4 ps; top 22.0 ps at SS and 23.8 ps at FF on the tree stage's last short route, 41.8 and 47.3 ps at global route | full-1 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top not measured yet | tile-signoff-1 |
| SLVT share of cells | <= 35% | 0.37% of 237,571 cells (top after its clock tree, eight routed tiles), `scripts/slvt_share.py` | top-cts-3, tile-route-1 |
| tile starting utilization | 57% | 56.9% after the scan swap, 64.2% routed | tile-route-1 |
| tile cells (estimate 26,000) | size limit 52,000 x 1.5 | 22,353 after synthesis | tile-signoff-1 |
| top logic cells (estimate 17,000) | size limit 34,000 x 1.5 | 28,642 after synthesis | top-place-5 |
| RTL line and branch coverage | >= 90% | 99.0% lines, 98.6% branches | signoff coverage, function-1 |
| mutants caught | 85% of 30, 70% of 20 control | pass, 4 survivors listed in runs/ | signoff mutants, function-1 |

Figures come from the runs named, which are recorded in `runs/` (table in
`runs/index.rst`, sign-off figures in `runs/signoff.csv`).

## Running it

The project needs the tools installed on the ASAP7 design machine:
OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the `signoff`
command, which is the project's sign-off and is not part of this repository.

The test command, which CI runs on every landing:

    make ci

It checks the model and the generated cases, runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on the
tile, takes the tile through global placement and the top through synthesis
with `make ci-flow`, holds the placed tile to the floorplan targets
(`scripts/check_floorplan.py`, which must also reject a pin on the wrong
edge), runs the four-state reset simulation, and runs `signoff run --early`
at both levels. A clean run takes about 18 minutes on 15 cores. Build
products go under `build/`.

The full build and sign-off, which takes hours:

    make -j3 signoff NUM_CORES=12

It builds both levels to GDS, runs `signoff run --record` on the tile as
soon as the tile is built (beside the top's flow, with `-j`) and on the top
once it is built, and then the project's own checks (`scripts/signoff.sh`):
the scan shift simulation of every chain at both levels, the four-state reset
simulation, flat timing across the hierarchy in `sta` for each mode and
corner, clock insertion delay and skew over every sink of both levels, and
the SLVT share of cells. Each own check also runs once on a bad input and
must fail there. A miss that is still open stands in `signoff/pending`.

Stages by level, each saving a database under `build/LEVEL/` and rerun only
when the content of its inputs changes: `synth`, `floorplan`, `pdn`, `scan`,
`global_place`, `place`, `stitch`, `cts`, `route`, `eco` (hold repair on the
routed layout with extracted parasitics, then an incremental route) and
`final` (for example
`make build/mac_tile/cts.odb`), then `make mac_tile-gds`,
`mac_tile-views-final` and `ramona_mac-gds`. The top is built on the routed
tile's abstract and views, and `make bumps` rewrites the top's IR feed points
(`signoff/ramona_mac.bumps.toml`) from its power grid.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the two SRAM macros (a write replaces the word) |
| `model/` | Python reference model, case generator, online-test coverage check |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's variant |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's |
| `scripts/` | CI and sign-off runners, own checks (floorplan, scan shift, flat timing, clock insertion, SLVT share, four-state reset), bump feed points, layout picture |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed: specification and interface, review table, reference model, RTL of
both levels (frozen at 55330bc, with one later change to the output
packer at 0aedf06 that the top's global route called for, see the
specification), a testbench of sixteen
runs that all pass, coverage and mutants, constraints for both modes at both
levels, the floorplan check, the four-state reset simulation, and the tile
from synthesis to GDS and hand-off views with SIGNOFF PASS (tile-signoff-1,
and again in full-1 from a clean checkout), its scan shift simulation
included.

Open, in the order they will be taken up:

- The top's clock tree. Balanced on short global routes it met skew (56.5
  ps) and the port-register limit (22.0 ps at SS, 23.8 ps at FF) among the
  top's registers, but the full global route kept the tree builder's double
  spacing on the operand gate's root net, which the short routes had
  dropped, and detoured it by about 600 um (354 ps at FF). Hold then missed
  by 382 ps and repair stopped at -284.6 ps. The rule now comes off every net
  of the top's tree (commit 8351dfd), and the tree and the route must be
  rebuilt with it (full-1).
- The top's route to GDS and its first full `signoff run`, then the ECO
  stage on the routed top, which has so far been tried only on a copy of the
  tile. The functional timing of the scan join into `u_tile0` (-268 ps at
  global route) must be read again on the rebuilt clock.
- The project's own checks on the routed top: flat timing, clock insertion
  and skew over both levels, SLVT share and the top's scan shift simulation
  have been seen to fail on their bad inputs, but have not yet run on a routed
  top. The top's shift simulation passes on its netlist after the clock tree
  (20 chains, 36,674 flops, top-cts-3).
- One complete `make signoff` from a clean checkout. The first, full-1 at
  78a6a00, took the tile through sign-off (PASS) in 1 h 40 min and was
  stopped in the second pass of the top's detailed route, about 5.5 h in.
