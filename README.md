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
full-1 and full-3 from a clean checkout). The top level was built to GDS from
a clean checkout in full-3, routed without a violation, and its sign-off run
passes 26 checks, DRC, LVS, routing, clocks, crossings, equivalence and
gate-level simulation among them. It misses setup by 29.8 ps at SS, the slew limit on
three pins and the IR limit, and the project's own checks miss the clock
insertion limit at SS (621.3 ps) and hold in flat timing (see Status and
`signoff/pending`).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +26.8 ps; top -29.8 ps on 2 endpoints in its sign-off run, and the same in flat timing across both levels | full-3 (tile at 02be8f8, top at 10fbf4b) |
| hold at FF | >= 0 | tile +6.9 ps; top passes in its sign-off run; flat timing across both levels -3.4 ps (tile drain outputs into `u_drain`) | full-3 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words | bench `workload`, 55330bc |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 621.3 ps at SS and 369.1 ps at FF over all sinks of both levels (`scripts/clock_insertion.tcl`), a miss | full-3 |
| clock skew over all sinks | <= 100 ps | 119.1 ps at SS (a miss) and 81.7 ps at FF over all sinks of both levels | full-3 |
| port registers from their level's mean arrival | <= 30 ps | tile 10.4 ps; top within the sign-off clocks check (16 of 16), 15.4 ps at SS on its global route | full-1; full-3 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top 3.41% on VDD (spine SRAMs) and 14.5% on VSS (one row above the tiles), misses | tile-signoff-1; full-3 |
| SLVT share of cells | <= 35% | 0.52% of 241,096 cells (final top, eight final tiles), `scripts/slvt_share.py` | full-3 |
| tile starting utilization | 57% | 56.9% after the scan swap, 64.2% routed | tile-route-1 |
| tile cells (estimate 26,000) | size limit 52,000 x 1.5 | 22,353 after synthesis | tile-signoff-1 |
| top logic cells (estimate 17,000) | size limit 34,000 x 1.5 | 28,972 after synthesis (sign-off size check passes) | full-3 |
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
`global_place`, `place`, `stitch`, `cts`, `route`, `eco` (slew, setup and hold repair on the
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

- Clock insertion at the top: 621.3 ps at SS over all sinks against 595, and
  119.1 ps of skew (full-3). One preload gate had eleven delay stages that
  the balancing could not take back, and tiles 6 and 7 shared one buffer
  that left their pins 25 ps late. The tree stage now gives back stages from
  branches that are all late, gives each tile its own buffer and counts a
  tile at its latest latency less 15 ps; on full-3's placement the top's
  flops then spread 510.2 to 556.9 ps at SS on the global route (top-cts-6),
  and the full run with these changes is full-5.
- Static IR drop at the top: 3.41% on VDD at the spine's SRAMs and 14.5% on
  VSS along one row just above the tiles (full-3). The tiles' grid now has a
  halo that keeps that row's vias, and M5 and M6 straps at 2.7 um and M7 at
  5.4 um; OpenROAD's analysis of the rebuilt grid on full-3's placement read
  1.79% (VDD) and 1.87% (VSS), and the global route stayed without overflow
  (ir-grid-1). The sign-off figure awaits full-5.
- Setup at SS (-29.8 ps on 2 endpoints in `u_remap`) and slew (3 pins at
  431 ps against 320 ps, one net), both left by the repair at global route
  in full-3. The ECO stage now repairs slew and setup on the extracted
  layout ahead of hold; on full-3's routed top that repaired the net and
  left no setup violation (eco-1), and full-5 is the first run through it.
- Hold in flat timing: -3.4 ps at FF on tile drain outputs into `u_drain`,
  where the top's own timing on the tile's view passes (full-3). The top's
  ECO now repairs hold with 8 ps of margin against 3.
- The four-state simulation, the floorplan check and the rejects runs of
  the timing, insertion and SLVT checks were still queued in full-3's
  sign-off script when this was written. The top's scan shift simulation
  passed there (20 chains, 36,674 flops).
- One complete `make signoff` that ends with SIGNOFF PASS at both levels.
  full-3 built both levels to GDS from a clean checkout and ran the top's
  sign-off, with the top restarted three times on the way (see
  `runs/full-3.rst`).
