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

![Top level after detailed route, run top-route-5: eight tiles, the spine of SRAMs, the bands and the west zone; M4 in grey, M6 in red, M7 in green](doc/images/ramona_mac_routed.png)

The design is **not signed off**. The tile `mac_tile` passes the full
sign-off run on its routed layout (SIGNOFF PASS, runs tile-signoff-1 and
full-1). The top level has been routed once (top-route-5), with four M4
spacing violations left where the spine's SRAMs stood edge to edge. Its
ECO stage, final database, GDS and sign-off run, and a complete `make
signoff` from a clean checkout, have not finished yet (see Status).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +25.3 ps (routed, extracted); top -20.7 ps routed and extracted on the tile's views, -539.2 ps in flat timing across both levels (`tv_act` into the tiles) | tile: full-1 at 78a6a00; top: top-route-5 at fe9137e |
| hold at FF | >= 0 | tile +6.9 ps; top -8.1 ps routed, before its ECO stage (flat: -8.1 ps functional, -2.3 ps in shift) | full-1; top-route-5 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words | bench `workload`, 55330bc |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 540.7 ps at SS over all sinks of both levels (routed top before its ECO stage, extracted, `scripts/clock_insertion.tcl`) | top-route-5 |
| clock skew over all sinks | <= 100 ps | 76.4 ps at SS and 64.5 ps at FF over all sinks of both levels (same run) | top-route-5 |
| port registers from their level's mean arrival | <= 30 ps | tile 10.4 ps; top 18.2 ps at SS and 18.7 ps at FF on the full global route | full-1; top-route-5 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top not measured yet | tile-signoff-1 |
| SLVT share of cells | <= 35% | 0.49% of 239,900 cells (routed top, eight routed tiles), `scripts/slvt_share.py` | top-route-5, full-1 |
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

- The top's route with one row between the stacked SRAMs (commit 5d1d19d),
  which should clear the four M4 spacing violations of top-route-5, then its
  ECO stage, final database, GDS and first full `signoff run`. The ECO stage
  of top-route-5 was still routing when this was written.
- Setup into the tiles in flat timing. One driver in `u_test` sends each
  `tv_act` bit to all eight tiles on one wire, and flat timing across both
  levels reads -539.2 ps at SS there (into `u_tile7`), where the top's own
  timing on the tile's views reads -20.7 ps for the whole design. The edge
  reaches the tile pins with 1,642 ps of slew, which the view's setup time
  does not follow and no slew limit catches, so the top's repair did not
  buffer that net (top-route-5). A slew limit on the tile pins in the top's
  flow constraints is the next change.
- Hold at FF: -8.1 ps on the routed top before its ECO stage, and -2.3 ps in
  shift in flat timing.
- The project's own checks on the top's final netlist. On the routed top
  (before its ECO stage) clock insertion (540.7 ps) and skew (76.4 ps) over
  all sinks of both levels and the SLVT share pass, and flat timing fails as
  above. The top's scan shift simulation has run only after the clock tree
  (20 chains, 36,674 flops, top-cts-3).
- One complete `make signoff` from a clean checkout. full-1 (78a6a00) took
  the tile through sign-off (PASS) and was stopped in the top's detailed
  route; full-2 (c081fc4, its top restarted at fe9137e with the wider band)
  was stopped in the top's detailed route so that top-route-5 had the
  machine. With the wider band the top's global route takes minutes instead
  of 1.5 hours and its detailed route 74 minutes, so from the stage times
  seen so far a whole run should take about 6 hours.
