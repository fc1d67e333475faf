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

![Routed top level, run full-12](doc/images/ramona_mac_routed.png)

*The top level of run full-12 after its ECO stage, drawn from its final DEF by
`scripts/layout_picture.py`. It shows tiles 0 to 7, the spine's SRAMs (A0 and
A1 activation banks, W0 and W1 weight banks, O0 and O1 output FIFO), the
pattern store P, the north and south bands and the west zone. Placed cells are
grey, M6 wires blue and M7 wires green.*

![Routed tile, run full-12](doc/images/mac_tile_routed.png)

*The tile `mac_tile` of run full-12, drawn the same way. Its eight lanes are
shaded blue and green in turn, the test wrapper is orange, signal pins are red
and M6 wires blue.*

**Release 1.0** is commit 7532202 with the build of run full-12, a clean
`make signoff` of 0e4c38e (7532202 adds only records and notes). Both levels
are signed off by the sign-off command, with SIGNOFF PASS in make's run and
again with `signoff run --release`: the tile with setup +25.7 ps at SS and
hold +7.0 ps at FF, the top with setup +16.4 ps and hold +4.7 ps. The design
does not meet every target yet: two of the project's own checks miss and
stand in `signoff/pending`: flat timing across both levels reads hold -4.6 ps at
SS on the input `desc_data[35]`, because the flat session counts the input
budgets from a register 19.6 ps earlier than the top's own sessions do, and
the `core_clk` insertion delay over all sinks reads 615.4 ps at SS against
595 ps. See Status and `runs/full-12.rst`.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.938 ns, WNS >= 0 | tile +25.7 ps; top +16.4 ps in its sign-off run, and +16.4 ps in flat timing across both levels | full-12 (0e4c38e) |
| hold at FF | >= 0 | tile +7.0 ps; top +4.7 ps in its sign-off run; flat timing -0.2 ps at FF, -4.6 ps at SS and -2.3 ps at TT (a miss, on the input `desc_data[35]`; +10.9 ps at SS counted from the top's own mean, in a probe on the same netlists) | full-12 |
| sustained throughput, test slots included | >= 56 MACs per cycle | 56.000 | bench `workload`, 55330bc |
| results with four test slots against none | same words, same cycles | equal over 2,275 words in the same cycles, columns 7, 0, 1 and 2 tested and passed, `safety_fault` low, on RTL and in sign-off's gate-level runs of full-12's synthesized and final netlists | test-slot-1, full-12 |
| back-to-back accumulation into one context | no stall | STEP_SPAN = STEP_COUNT | bench `same_context`, 55330bc |
| activation read to multiplier input, every column and map | <= 5 cycles | 4 cycles by construction; equal latency under all 8 maps | bench `map_latency`, 55330bc |
| clock insertion delay from the `core_clk` pin | <= 595 ps | 615.4 ps at SS (a miss) and 386.6 ps at FF over all sinks of both levels (`scripts/clock_insertion.tcl`); full-11 had 652.2 ps at SS | full-12 |
| clock skew over all sinks | <= 100 ps | 70.2 ps at SS and 59.7 ps at FF over all sinks of both levels | full-12 |
| port registers from their level's mean arrival | <= 30 ps | tile 9.6 ps at SS, 12.0 ps at FF (final stage's report); top 10.7 ps at SS and 21.3 ps at FF (`scripts/port_registers.tcl`), within sign-off's clocks check | full-12 |
| static IR drop per rail | <= 3% (2.5% top, 0.5% tile) | tile 0.31%; top 1.87% at most (VSS), 1.80% on VDD | full-12 |
| SLVT share of cells | <= 35% | 0.57% of 243,847 cells (final top, eight final tiles), `scripts/slvt_share.py` | full-12 |
| outline | top at most 96,620 um², tile 5,900 um² | top 431.12 x 224.1 um = 96,614 um²; tile 35.10 x 168 um = 5,897 um² (sign-off goals pass at both levels) | full-12 |
| tile starting utilization | 57% | 56.9% after the scan swap, 64.2% routed | tile-route-1 |
| tile cells (estimate 26,000) | size limit 52,000 x 1.5 | 22,353 after synthesis | tile-signoff-1 |
| top logic cells (estimate 17,000) | size limit 34,000 x 1.5 | 28,972 after synthesis (sign-off size check passes) | full-12 |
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
both levels (frozen at 55330bc, with one later change to the output
packer at 0aedf06 that the top's global route called for, see the
specification), a testbench of twelve runs that all pass, coverage and
mutants (three survivors, each with its reason), the design's own faults
for sign-off, the test-slot comparison on RTL and on the final netlist,
constraints for both modes at both levels, the floorplan check, the
four-state reset simulation, the hand-off views built by make, and the tile
from synthesis to GDS and hand-off views with SIGNOFF PASS (tile-signoff-1,
and again in full-1, full-3, full-5, full-6, full-9, full-11 and full-12 from a clean checkout). In
full-7 the top's clock gates are fed from where their flops are, the route
stage's hold repair keeps setup in hand, and the ECO stage judges its
repairs on its own route's extraction. Its setup and hold now pass at every
corner in sign-off and in flat timing, as do DRC, LVS, routing, IR (1.86% at
most), clocks, goals, faults, gate-level simulation and the scan shift
simulation of all 20 chains.

In full-11 (clean, f5672b3) the ECO repairs in rounds on its own routed
wires. In full-12 (clean, 0e4c38e) the top's tree feeds each far load of
its root, spine and south buffers from a buffer of its own, and the top's
SDCs derate the tiles' timing views 0.83 early, since those views carry
the late path's arcs. Both levels pass the sign-off command there, and the
tile outputs that missed flat hold in full-11 now pass. So do the own
checks for the port registers (10.7 ps at SS, 21.3 ps at FF), skew over all
sinks (70.2 ps at SS), the SLVT share, the floorplan, the scan shift of
all chains at both levels, flat timing in the shift mode and the
four-state reset.

Open, in the order they will be taken up:

- Flat hold in the functional mode: -4.6 ps at SS, -2.3 ps at TT and
  -0.2 ps at FF, on `desc_data[35]` into `desc_beat_data[35]` (full-12).
  The flat session reads no tile view, so the port budgets' reference
  register is picked from the mean of all its registers, the tiles'
  included (535.0 ps at SS), not from the mean of the top's registers
  (554.7 ps) as in the top's sessions and sign-off. Counted from the
  top's mean, a probe on the same netlists reads hold +10.9 ps at SS.
- Clock insertion delay over all sinks: 615.4 ps at SS against 595 ps
  (full-12; full-11: 652.2 ps). The tree stage balances on a short global
  route and had put 8 to 14 delay buffers on the way to the preload gates'
  leaves, which the route's extraction then showed to be the slowest; the
  ECO's balance can only add delay, so it brought every other leaf up to
  them. A probe of an ECO balance that also gives back delay buffers,
  from the leaves up, put the top's sinks on full-12's route extraction at
  480.6 to 507.9 ps, against 541.7 to 568.4 ps, and run as the ECO and
  final stages on a copy of full-12's build (eco-5) it gave 547.1 ps at SS
  over all sinks, with flat timing passing in both modes under 66985d0's
  SDCs. Both wait for a clean build.

Release 1.0 (7532202, full-12's build): `signoff run --release` gave
SIGNOFF PASS at both levels (tile 29 passed, top 31 passed). The two misses
above are open in it. Commits after it change the build for the next run:
the SDCs' reference register for flat sessions (66985d0), the south band's
buffers (67f924d) and the ECO's clock balance (eco-5).
