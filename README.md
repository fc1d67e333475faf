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

![Routed top level, run full-13](doc/images/ramona_mac_routed.png)

*The top level of run full-13 after its ECO stage, drawn from its final DEF by
`scripts/layout_picture.py`. It shows tiles 0 to 7, the spine's SRAMs (A0 and
A1 activation banks, W0 and W1 weight banks, O0 and O1 output FIFO), the
pattern store P, the north and south bands and the west zone. Placed cells are
grey, M6 wires blue and M7 wires green.*

![Routed tile, run full-13](doc/images/mac_tile_routed.png)

*The tile `mac_tile` of run full-13, drawn the same way. Its eight lanes are
shaded blue and green in turn, the test wrapper is orange, signal pins are red
and M6 wires blue.*

**Release 1.1** is commit d6d954c with the build of run full-13, a clean
build of 0ec48b7 (the commits after it change only records and the bench,
not the RTL or the flow). Both levels are signed off by the sign-off
command, with SIGNOFF PASS in the run and again with `signoff run
--release` at d6d954c (tile 28 passed, top 30 passed): the tile with setup +26.8 ps at SS and hold
+7.0 ps at FF, the top with setup +13.5 ps and hold +6.1 ps. Every target
of the project's own checks is met as well, with nothing pending: flat
timing across both levels passes in both modes at every corner, and the
`core_clk` insertion delay over all sinks is 502.6 ps at SS against 595 ps.
See Status and `runs/full-13.rst`.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +26.8 ps; top +13.5 ps in its sign-off run, and +13.5 ps in flat timing across both levels | full-13 (0ec48b7) |
| hold at FF | >= 0 | tile +7.0 ps; top +6.1 ps in its sign-off run; flat timing +6.1 ps at FF, +14.0 ps at SS and +10.7 ps at TT | full-13 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words in the same cycles, columns 7, 0, 1 and 2 tested and passed, `safety_fault` low, on RTL and in sign-off's gate-level runs of full-13's synthesized and final netlists | test-slot-1, full-13 |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 502.6 ps at SS and 324.5 ps at FF over all sinks of both levels (`scripts/clock_insertion.tcl`) | full-13 |
| clock skew over all sinks | <= 100 ps | 72.4 ps at SS and 64.5 ps at FF over all sinks of both levels | full-13 |
| port registers from their level's mean arrival | <= 30 ps | tile 9.9 ps at SS, 11.4 ps at FF (final stage's report); top 11.5 ps at SS and 15.8 ps at FF (`scripts/port_registers.tcl`), within sign-off's clocks check | full-13 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top 1.86% at most (VSS), 1.78% on VDD | full-13 |
| SLVT share of cells | <= 35% | 0.53% of 242,194 cells (final top, eight final tiles), `scripts/slvt_share.py` | full-13 |
| outline | top at most 96,620 um², tile 5,900 um² | top 431.12 x 224.1 um = 96,614 um²; tile 35.10 x 168 um = 5,897 um² (sign-off goals pass at both levels) | full-13 |
| tile starting utilization | 57% | 56.9% after the scan swap, 64.2% routed | tile-route-1 |
| tile cells (estimate 26,000) | size limit 52,000 x 1.5 | 22,353 after synthesis | tile-signoff-1 |
| top logic cells (estimate 17,000) | size limit 34,000 x 1.5 | 29,245 after synthesis (sign-off size check passes) | full-13 |
| RTL line and branch coverage | >= 90% | 100% lines, 99.7% branches (383 of 384) | signoff coverage, release run of d6d954c |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 control; 2 survivors, each with its reason in full-13 | signoff mutants, full-13 and the release run of d6d954c |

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
must fail there. A miss that is still open would stand in `signoff/pending`,
which is absent while nothing is open.
`make signoff` also builds the hand-off views (`make handoff`): the GDS,
abstract, netlist, SPEF, SDC per mode and Liberty at SS, TT and FF of both
levels in `build/handoff/`, each read back once, with a manifest.

Stages by level, each saving a database under `build/LEVEL/` and rerun only
when the content of its inputs changes: `synth`, `floorplan`, `pdn`, `scan`,
`global_place`, `place`, `stitch`, `cts`, `route`, `eco` (slew, setup and hold repair on the
routed layout with extracted parasitics and a route of every net from its
guide, in up to three rounds, each repairing on the last route's own
extraction, then threshold swaps) and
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
both levels (frozen at 55330bc; the later changes, to the output packer and
to three defects at the top's ports, are listed with their reasons in the
specification's RTL freeze table), a testbench of twelve runs that all
pass, coverage and mutants (two survivors, each with its reason in
`runs/full-13.rst`), the design's own faults for sign-off, the test-slot
comparison on RTL and on the final netlist, constraints for both modes at
both levels, the floorplan check, the four-state reset simulation, the
hand-off views built by make, and both levels from synthesis to GDS with
SIGNOFF PASS.

full-13 (a clean build of 0ec48b7) is the first run in which every own
check passes as well: flat timing across both levels in both modes at SS,
TT and FF (hold +6.1 ps at FF, +14.0 ps at SS), the `core_clk` insertion
delay (502.6 ps at SS) and skew (72.4 ps) over all sinks, the port
registers, the SLVT share, the scan shift of all chains at both levels,
the four-state reset and the floorplan. It carries the mended top RTL
(a pattern load counts as waiting from its descriptor, power-on needs a
real overlap of both resets, and the core answers each core-side write),
the flat sessions' reference register, the south band's tree buffers and
the ECO clock balance that gives back the tree stage's delay buffers.
Nothing is pending.

Known weaknesses, none of them a miss:

- The tiles' and the top's Liberty views are written by
  `write_timing_model` with late arcs only, so the top's SDCs derate the
  tile views 0.83 early, a factor calibrated on full-11's databases.
- The bench's pipelined write pairs enter and leave the slave's wait for
  the previous core-side write's answer to fall (`StateAckLow` in
  `rtl/ahb_regs.sv`), but in no run does that answer stay up for a second
  cycle, so the branch that waits on is the one branch not covered.
- The tile's figures differ by about 1 ps between machines with unchanged
  inputs (full-11 and full-13 against full-12); the cause was not looked
  for.
- The ECO's extraction copy leaves coupling references to removed nets,
  which OpenSTA reports as STA-1650 warnings, and the top's detailed route
  and ECO need about 24 GB.
