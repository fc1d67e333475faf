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

![Routed top level, run full-6](doc/images/ramona_mac_routed.png)

*The top level of run full-6 after its ECO stage, drawn from its final DEF by
`scripts/layout_picture.py`. It shows tiles 0 to 7, the spine's SRAMs (A0 and
A1 activation banks, W0 and W1 weight banks, O0 and O1 output FIFO), the
pattern store P, the north and south bands and the west zone. Placed cells are
grey, M6 wires blue and M7 wires green.*

![Routed tile, run full-6](doc/images/mac_tile_routed.png)

*The tile `mac_tile` of run full-6, drawn the same way. Its eight lanes are
shaded blue and green in turn, the test wrapper is orange, signal pins are red
and M6 wires blue.*

The design is **not signed off**. The tile `mac_tile` passes the full
sign-off run on its routed layout (SIGNOFF PASS in tile-signoff-1, and in
full-1, full-3, full-5 and full-6 from a clean checkout). In full-6 one
`make signoff` built both levels to GDS from a clean checkout and ran both
sign-off runs and the project's own checks without a restart. The top's
sign-off run passes 27 checks, DRC, LVS, routing, IR, clocks, crossings,
equivalence and gate-level simulation among them, and its detailed route
ends clean. It misses setup by 15.7 ps at SS and hold by 1.0 ps at FF, one
endpoint each; its electrical check failed only on a pending row that no
longer had a miss under it, and that row is gone. The project's own checks
miss flat timing on the same two endpoints (see Status and
`signoff/pending`).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +25.3 ps; top -15.7 ps on 1 endpoint (`out_ready` to `u_packer/slot_count[0]`) in its sign-off run; flat timing across both levels -6.5 ps | full-6 (6f5f71f) |
| hold at FF | >= 0 | tile +6.9 ps; top -1.0 ps on 1 endpoint (`u_drain` chain 7 into chain 6) in its sign-off run and in flat timing | full-6 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words in the same cycles, columns 7, 0, 1 and 2 tested and passed, `safety_fault` low, on RTL and on full-6's final netlist | test-slot-1 |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 567.7 ps at SS and 368.3 ps at FF over all sinks of both levels (`scripts/clock_insertion.tcl`; full-3 had 621.3 ps at SS) | full-6 |
| clock skew over all sinks | <= 100 ps | 82.9 ps at SS and 80.7 ps at FF over all sinks of both levels | full-6 |
| port registers from their level's mean arrival | <= 30 ps | tile 10.4 ps at SS, 11.8 ps at FF (final stage's report); top within the sign-off clocks check (16 of 16), and 24.9 ps at SS and 39.9 ps at FF (a miss) from the mean of all the top's flops in the final stage's own report | full-6 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top 1.79% on VDD and 1.86% on VSS | full-6 |
| SLVT share of cells | <= 35% | 0.49% of 241,256 cells (final top, eight final tiles), `scripts/slvt_share.py` | full-6 |
| tile starting utilization | 57% | 56.9% after the scan swap, 64.2% routed | tile-route-1 |
| tile cells (estimate 26,000) | size limit 52,000 x 1.5 | 22,353 after synthesis | tile-signoff-1 |
| top logic cells (estimate 17,000) | size limit 34,000 x 1.5 | 28,972 after synthesis (sign-off size check passes) | full-6 |
| RTL line and branch coverage | >= 90% | 99.1% lines, 98.7% branches | signoff coverage, function-1 |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20 control; 3 survivors, each with its reason in function-1 | signoff mutants, function-1 |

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
corner, clock insertion delay and skew over every sink of both levels, the
top's port registers against the mean of its registers at SS and FF, and
the SLVT share of cells. Each own check also runs once on a bad input and
must fail there. A miss that is still open stands in `signoff/pending`.
`make signoff` also builds the hand-off views (`make handoff`): the GDS,
abstract, netlist, SPEF, SDC per mode and Liberty at SS, TT and FF of both
levels in `build/handoff/`, each read back once, with a manifest.

Stages by level, each saving a database under `build/LEVEL/` and rerun only
when the content of its inputs changes: `synth`, `floorplan`, `pdn`, `scan`,
`global_place`, `place`, `stitch`, `cts`, `route`, `eco` (slew, setup and hold repair on the
routed layout with extracted parasitics, a route of every net from its
guide, then threshold swaps judged on that route's own extraction) and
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
| `scripts/` | CI and sign-off runners, own checks (floorplan, scan shift, flat timing, clock insertion, port registers, SLVT share, four-state reset), bump feed points, layout picture, cell table, hand-off manifest |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed: specification and interface, review table, reference model, RTL of
both levels (frozen at 55330bc, with one later change to the output
packer at 0aedf06 that the top's global route called for, see the
specification), a testbench of sixteen
runs that all pass, coverage and mutants, constraints for both modes at both
levels, the floorplan check, the four-state reset simulation, and the tile
from synthesis to GDS and hand-off views with SIGNOFF PASS (tile-signoff-1,
and again in full-1, full-3, full-5 and full-6 from a clean checkout), its
scan shift simulation included. In full-6 one `make signoff` ran from a
clean checkout to both sign-off runs and every own check without a
restart, and the sign-off script's own make calls now hold every stage
stamp, so they rebuild nothing. The top's static IR drop passes (1.79% on
VDD, 1.86% on VSS), as do its DRC, LVS, routing, electrical and clocks
checks, its scan shift simulation (20 chains, 36,674 flops), and the clock
insertion delay and skew over all sinks of both levels (567.7 ps and
82.9 ps at SS, against 621.3 ps and 119.1 ps in full-3). The ECO stage now
routes every net again from its guide and ended clean in seven passes,
where full-5's retry had stopped on DRT-1231 and left 807 violations
(eco-2, full-6).

Open, in the order they will be taken up:

- Setup at SS: -15.7 ps on one endpoint, `out_ready` to
  `u_packer/slot_count[0]` (full-6; full-5 missed it too). The input's
  budget launches from 530.6 ps of clock latency, the capture flop's clock
  reads 442.5 ps, and the path carries a 129.8 ps hold cell from the route
  stage. The ECO's repair had left no endpoint below +13.5 ps on the first
  route's wires; the reroute took at least 30 ps of that.
- Hold at FF: -1.0 ps between `u_drain` chains 7 and 6 (word 242), whose
  clocks arrive 69 ps apart (full-6; the ECO's repair had left +8.0 ps).
- The reroute after the ECO's repairs costs these endpoints their margin.
  Keeping the clock nets' wires did not change that (eco-3: -14.4 ps and
  -1.3 ps, clock arrivals within 1 ps of full-6's), so the loss lies on the
  data wires: the repair has to be judged after the ECO's route, or with
  margins that cover what the reroute costs.
- Flat timing across both levels: setup -6.5 ps at SS (the same
  `out_ready` endpoint; `scan_in[0]` into tile 0 -6.4 ps) and hold -1.0 ps
  at FF (the same `u_drain` endpoint) (full-6).
- Port registers at the top: 39.9 ps at FF from the mean of the top's flops
  on the final stage's own report, against the plan's 30 ps, though
  sign-off's clocks check passes (full-6).
- SIGNOFF PASS at the top, in one complete `make signoff`.
