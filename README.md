# Qiqihar-CFM

Qiqihar-CFM is the consumer-lag conflation merger of a market-data NIC. It
passes 256-bit normalized updates from an AXI4-Stream to the DMA queue of one
consumer, and while that queue is backed up it folds them into 2,048
last-value slots, one for each instrument. When the queue recovers it sends an
opening fence, one conflated record for each dirty instrument in first-dirtied
order and a closing fence, and returns to live traffic. The block is one flat
level, `cfm_top`, on ASAP7 at 1.0625 GHz (941 ps), with eight slot banks in 16
SRAM macros, an elastic buffer in four register files and a dirty FIFO in one
2048 x 39 SRAM. The SRAMs have typical views only, so every timing, power and
drop figure that involves them is an estimate.

<img src="doc/images/cfm_top_compact_routed.png" alt="cfm_top_compact after routing" width="560">

The routed compact layout of run signoff-2.0 (commit 512c6a5), 286.0 x
220.6 um, the newest signed-off layout: standard cells in grey, the 21 SRAM
macros in green, and the clock nets coloured by layer. `make
compact-picture-routed` drew it with flow/picture.tcl.

## Releases

| Release | Level | What it is | Status |
|---|---|---|---|
| 1.0 | `cfm_top` | the frozen RTL (last logic change ff25308) at the specification's outline, 75,874 um2 | released: one complete `make signoff` on a clean clone of 6564f47 (run route-8) gave SIGNOFF PASS with every own check passing, and `signoff run --release` gave SIGNOFF PASS (runs/route_8.rst) |
| 1.1 | `cfm_top_eco1` | a functional ECO on the routed release 1.0 layout: CLOSE_THRESHOLD resets to 8 and ID reads 0x43464D02 (eco/eco1, flow/eco1.mk) | released: one complete `make signoff` on a clean clone of d6ac14d (run release-1.1) gave SIGNOFF PASS at both levels with every own check passing, and `signoff run signoff/cfm_top_eco1.toml --release` at 1fb2eac gave SIGNOFF PASS (runs/eco1.rst) |
| 2.0 | `cfm_top_compact` | the release 1.1 function in an outline 16.9% smaller, 63,085 um2, laid out by the same flow scripts with flow/config_compact.mk and a tree whose leaves aim at 50 ps (Specification, section Compact derivative) | not released: in `make signoff` on a clean clone of 512c6a5 (run signoff-2.0) the compact sign-off run gave SIGNOFF PASS and every own check passed on the three layouts, but the release 1.1 sign-off run was killed out of memory beside a CI run, so that `make signoff` failed and must be made again, alone, before `make release-run` (runs/signoff_2_0.rst) |

Each release has its own hand-off, built by `make handoff` into
build/handoff, build/handoff_1_1 and build/handoff_2_0 (doc/handoff.rst).
Run signoff-2.0 rebuilt releases 1.0 and 1.1 exactly: their final DEFs kept
the SHA-256 e44c9bd5fcfd67cd and 97dbbc621e9aac88. The compact DEF is
9f746528e4f44297.

## Targets and measured results

Each column comes from its own run. The commit is the one whose files made
the run.

| Target | Limit or goal | Release 1.0 | Release 1.1 | Release 2.0 |
|---|---|---|---|---|
| Run, commit | -- | route-8, 6564f47 (rebuilt with the same figures in runs release-1.1 and signoff-2.0) | release-1.1, d6ac14d | signoff-2.0, 512c6a5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups pass | SIGNOFF PASS, 29 groups pass (frozen and goals too) | SIGNOFF PASS, 28 groups pass (the compact part of a `make signoff` that failed at release 1.1) |
| Release bars (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 29 groups pass | SIGNOFF PASS, 30 groups pass (at 1fb2eac) | not run |
| Own checks | all pass | all pass | all pass | all pass (routed equivalence with the patched RTL, scan chains and shift, clock targets and skew schedule, cell shares, floorplan with release 1.0's pin order, four-state) |
| Setup slack, worst of both modes and all corners | 0 or better | +77.8 ps (func, SS) | +77.8 ps (func, SS) | +49.5 ps (func, SS) |
| Hold slack, both modes | 0 or better | +9.9 ps (FF) | +9.9 ps (FF) | +9.3 ps (FF) |
| Insertion delay, every core_clk sink at SS | at most 350 ps (2.0 aims at 340) | 344.8 ps | 344.9 ps | 332.8 ps, the aim met |
| core_clk port-register skew, SS and FF | at most 80 ps | 20.8 ps, 19.8 ps | 20.8 ps, 19.8 ps | 23.2 ps, 23.6 ps |
| Slot SRAM clock pins at SS | -40 ps within 15 ps | -43.9 to -35.2 ps | -43.9 to -35.2 ps | -44.0 to -28.6 ps |
| Hold-buffer area, SLVT share | under 10%, at most 35% | 6.50%, 10.54% | 6.50%, 10.54% | 6.98%, 7.99% |
| Static IR drop, each rail | at most 3% | VDD 2.39%, VSS 2.17% (145 points a rail) | VDD 2.39% | VDD 2.44%, VSS 2.15% (130 points a rail, rows centred) |
| Routing, DRC, LVS | no violation | 0, 0, passes | 0, 0, passes | 0, 0, passes |
| Die area | at most 75,874 um2 (2.0: 63,100 um2) | 75,874 um2 | 75,874 um2 | 63,085 um2 (285.984 x 220.590 um) |
| Utilization at the floorplan | 54% (2.0: 65%) | 53.95% | 53.95% (release 1.0's outline) | 64.96% |
| Standard-cell area, routed | -- | 17,271 um2 | 17,281 um2 | 17,309 um2 |
| Workload power at TT | none stated | 162.6 mW | 162.6 mW | 161.2 mW |
| Line and branch coverage | at least 90% each | 100%, 100% | 100%, 100% | 100% (710 lines), 100% (334 branches) |
| Mutants caught | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Updates per cycle, drain cycles per record, live latency | 1.0, at most 4, at most 6 | 1.0, 1.826, 6 | 1.0, 1.826, 6 | 1.0, 1.826, 6 |

runs/signoff.csv holds the recorded figures of each configuration. The
wall time of CI is in runs/ci.rst, and that of each part of `make signoff`
in runs/signoff_2_0.rst.

## Open items

- Release 2.0 is not released. Run signoff-2.0 failed as a whole: its
  release 1.1 sign-off run was killed out of memory 22.8 minutes in, beside
  a CI run on the same machine (peaks: 30.1 GB release 1.0 sign-off, 26.9 GB
  compact, 33.2 GB when killed; the machine has 47 GB). Next: `make signoff
  SIGNOFF_RECORD=--record` again on a clean checkout with nothing beside it
  (about 4.2 hours; this run reached 194 minutes), then `make release-run`
  alone, `make handoff` and the README's statement of release 2.0. A trial
  release 2.0 hand-off was built from run signoff-2.0 (doc/handoff.rst,
  section Release 2.0).
- The compact tree's leaves aim at 50 ps, which met the 340 ps aim
  (332.8 ps) and lowered port skew, but setup fell from +73.2 to +49.5 ps; the
  worst path is now the input m_axis_tready into the splice registers, and
  the share of the earlier tree in that loss was not measured
  (runs/compact_tree.rst).
- The compact layout keeps release 1.0's grid below M9, which the plan asked
  to be redesigned. M5 at half the pitch left router violations and M8 at
  2.0 um gained little in the estimate (runs/compact_floorplan.rst). The
  drop is 2.44% on VDD at sign-off.
- The pre-route drop estimate reads about 5 times under sign-off's drop, for
  a cause not found, so it only compares grids.
- Global-route overflow of the compact layout stays near 900 to 1,300 tracks
  against the router's derated capacity; detailed routing was started
  above the no-overflow rule and ends with no violation.
- Survivors 8, 23, 90 and 106 remain in every release (runs/mutants.rst).
- One SPEF serves SS, TT and FF, since the kit's extraction rules hold a
  single RC corner. The SRAM views are typical only.
- scan-shift-bad and clock-check-bad need a routed layout and run outside CI.
- The release 1.1 ECO drives apb_rst_pipe's output over 175 um to a gate of
  its new cones, which costs the apb_pslverr path 153.5 ps and brings that
  gate's input slew to 301 of 320 ps at SS; every budget is met (doc/handoff.rst,
  section Release 1.1).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in tools/README.rst (synthesis, the router, the simulator and
equivalence checking, with OpenROAD-flow-scripts, OpenROAD, KLayout,
Verilator, Yosys and rumur).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the function sign-off groups of release 1.0 and of the release 1.1 copy, the compact level's lock group, and for release 1.0 and the compact derivative the flow through placement, equivalence of the placed netlist, the early sign-off run and the floorplan and scan check, with the bad cases of the own checks; independent steps run side by side |
| `make synth`, `make place`, `make final` | release 1.0: synthesis, the flow through placement, and the flow to the final database, netlist, parasitics and GDS |
| `make eco1-final` | release 1.1: the ECO on the release 1.0 database |
| `make compact-place`, `make compact-final` | release 2.0: the same stages with CFM_VARIANT=compact, into build/compact |
| `make release-run` | the release run of one level (RELEASE_LEVEL, compact by default) with `--release`, alone, after a recorded `make signoff` |
| `make signoff` | every level from the flow to GDS with its sign-off run and every own check (routed equivalence, scan chains and shift, clock targets and skew schedule, cell shares, floorplan, four-state); layouts and own checks run beside the sign-off runs, which follow one another, and build/signoff/parts.tsv gives each part's result, wall time and peak memory; fails if any part fails |
| `make handoff` | the hand-offs of releases 1.0, 1.1 and 2.0 (doc/handoff.rst); `make handoff-bad` and `make handoff-bad-compact` show its checks fail on bad inputs |
| `make skew-schedule`, `make eco1-skew-schedule`, `make compact-skew-schedule` | the skew schedule of each layout, generated into doc/ |
| `make integration-figures`, `make eco1-integration-figures`, `make compact-integration-figures` | the integration tables of each release, generated into doc/ |
| `make clock-check`, `make cell-check`, `make floorplan-check`, `make equivalence-routed`, `make scan-shift`, `make four-state` | the own checks of release 1.0; `eco1-` and `compact-` targets run them on the other layouts |
| `make early`, `make compact-early` | `signoff run --early` on a placed DEF |
| `make function`, `make eco1-function` | the function sign-off groups |
| `make drop-estimate` | the drop of a placed layout from its grid, feed points and a power table, for comparing grids before routing |
| `make power-sources`, `make compact-power-sources` | the feed points of the drop analysis, written to signoff/ |
| `make model` | the protocol models, outside CI |

Each own check has a bad case that it must reject: `make floorplan-check-bad`,
`cell-check-bad`, `four-state-bad`, `scan-shift-bad` and `clock-check-bad`
(the last two need the routed design). build/ is where every result goes, and
everything in it is rebuilt by make from the committed files.

## Documents

- doc/specification.rst: the plan, with units, clocking, budgets, floorplan and the compact derivative
- doc/interface.rst: ports, records, states, registers and resets
- doc/microarchitecture.rst, doc/edge_units.rst, doc/registers_and_crossings.rst: the units as built
- doc/scan.rst: scan chains and the shift simulation
- doc/skew_schedule.rst, doc/skew_schedule_1_1.rst, doc/skew_schedule_2_0.rst: the skew schedules of the three layouts, generated from them
- doc/handoff.rst: the hand-off views of each release
- doc/integration.rst: notes for the NIC top level, with generated tables for each release
- doc/protocol_models.rst, doc/verification.rst: the protocol models and the testbench
- doc/design_review.rst: the reviews of the plan and of the compact derivative
- runs/: the run table and the records of runs that decided something
