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

![Top level after detailed route and its ECO stage, run full-3: eight tiles, the spine of SRAMs, the north and south bands and the west zone; M4 in cyan, M6 in red, M7 in green](doc/images/ramona_mac_routed.png)

The design is **not signed off**. The tile `mac_tile` passes the full
sign-off run on its routed layout (SIGNOFF PASS in tile-signoff-1, and in
full-1 and full-3 from a clean checkout). The top level has had one sign-off
run on a routed layout (top-signoff-1, on top-route-5 before its ECO stage):
16 checks passed, and structure, crossings, slack, clock slew, IR drop and
routing failed. The configuration, clock tree, power grid and floorplan have
been changed for those misses, and the top's rebuild in full-3 had not
reached its sign-off run when this was written (see Status).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +26.8 ps (sign-off run); top -20.7 ps in its sign-off run on top-route-5's layout before the ECO stage (11 endpoints), -539.2 ps in flat timing across both levels on that layout (`tv_act` into the tiles) | tile: full-3 at 02be8f8; top: top-signoff-1, top-route-5 |
| hold at FF | >= 0 | tile +6.9 ps; top -8.1 ps in its sign-off run before the ECO stage (flat: -8.1 ps functional, -2.3 ps in shift) | full-3; top-signoff-1, top-route-5 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words | bench `workload`, 55330bc |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 540.7 ps at SS over all sinks of both levels on top-route-5's layout (`scripts/clock_insertion.tcl`); full-3's new tree reads top flops up to 593.7 ps on its global route | top-route-5; full-3 |
| clock skew over all sinks | <= 100 ps | 76.4 ps at SS and 64.5 ps at FF over all sinks of both levels (top-route-5); 91.3 ps over the top's flops on full-3's global route | top-route-5; full-3 |
| port registers from their level's mean arrival | <= 30 ps | tile 10.4 ps; top 15.4 ps at SS and 14.3 ps at FF on full-3's global route | full-1; full-3 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top 5.17% (VDD) and 5.28% (VSS) in top-signoff-1, 3.49% on VDD for the grid now in the flow (OpenROAD's analysis of the same layout, an estimate) | tile-signoff-1; top-signoff-1 |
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
once it is built, with the project's own checks (`scripts/signoff.sh`) beside
that run:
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
and again in full-1 and full-3 from a clean checkout), its scan shift simulation
included.

Open, in the order they will be taken up:

- The top through its whole flow and sign-off with the changes that
  top-signoff-1 and full-3 called for: wide clock leaves split, M8 and M9
  straps 2 um wide at half the pitch, the design slew limit applied after
  global placement, and the south band widened to 21.6 um. full-3's third
  start of the top (commit c7959b6) routed globally in 5 extra iterations
  (1 min 55 s, 626,876 um) and in detail with no violation (53 min). Its
  extracted timing read -29.8 ps of setup at SS and -15.3 ps of hold at FF
  before the ECO stage, whose hold repair was routing when this was
  written. Setup at SS has no repair after the route yet.
- Static IR drop at the top. top-signoff-1 read 5.2% against 2.5%. The grid
  now in the flow read 3.5% on the same layout in OpenROAD's analysis, and
  grids with M7 at 5.4 um and M5 and M6 at 2.7 um pitch over the whole die
  read 2.8% and 1.8%. The last one routed globally without overflow on
  top-route-5's placement (614,788 um against 606,946), but its detailed
  route and timing have not been tried.
- Clock insertion at the top. On full-3's global route the latest top flop
  is clocked at 593.7 ps at SS against the 595 ps limit. The slowest leaf is
  one of the copies that the wide-leaf split puts at the far group of flops,
  and the balancing delays the rest of the tree to it.
- Setup into the tiles in flat timing (-539.2 ps on `tv_act` in top-route-5).
  The repair now has a slew limit that reaches the tile pins, which should
  buffer that net. Not yet measured on a routed top.
- Hold at FF: -8.1 ps on the routed top before its ECO stage, and -2.3 ps in
  shift in flat timing (top-route-5).
- DRC at the top has not been run to the end. A trial at two cores covered
  40 of 194 windows in 52 minutes (top-signoff-1).
- One complete `make signoff` from a clean checkout. full-1 and full-2
  signed off the tile and were stopped in the top's detailed route. full-3
  signed off the tile again, and its top was restarted twice (see
  `runs/full-3.rst`).
