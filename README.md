# Qiqihar-CFM

Qiqihar-CFM is the consumer-lag conflation merger of a market-data NIC. It
passes 256-bit normalized updates from an AXI4-Stream to the DMA queue of one
consumer, and while that queue is backed up it folds them into 2,048
last-value slots, one for each instrument. When the queue recovers it sends an
opening fence, one conflated record for each dirty instrument in first-dirtied
order and a closing fence, and returns to live traffic. The block is one flat
level, `cfm_top`, on ASAP7 at 1.0625 GHz (941 ps), with eight slot banks in 16
SRAM macros, an elastic buffer in four register files and a dirty FIFO in one
2048 x 39 SRAM.

<img src="doc/images/cfm_top_routed.png" alt="cfm_top after routing" width="640">

The routed layout of run route-8 (commit 6564f47), 313.6 x 241.9 um: standard
cells in grey, the 21 SRAM macros in green (16 slot banks above and below the
core logic, four elastic-buffer register files on the west edge, the dirty
FIFO on the east side), and the wires of the clock nets, coloured by layer
from M2 to M7; other nets and the power grid are hidden. `make
picture-routed` drew it from that layout with flow/picture.tcl as of
commit 4f11c20, which added the clock wires.

The block is signed off: one complete `make signoff` from a clean clone of
commit 6564f47 (run route-8) gave SIGNOFF PASS, and every one of the
project's own checks passed. `signoff run --release` on the same layout
then gave SIGNOFF PASS as well (29 groups pass, with the goals and the
record of route-8; runs/route_8.rst). Release 1.0 of the hand-off is that
layout, built by `make handoff` from the same run on a clone of commit
6564f47 (doc/handoff.rst, section Release 1.0). The SRAMs have typical views only,
so every timing, power and drop figure that involves them is an estimate.
The block is one flat level, so sign-off's timing is the flat timing of the
block.

## RTL freeze

The RTL is frozen; its last change to the logic is commit ff25308, and commit
86d2ca5 changed one assertion, with a netlist identical byte for byte. The outline
that it gives is fixed in flow/config.mk: 13,308.4 um2 of synthesized standard
cells and 26,982.2 um2 of macros at 54% and 1.3:1 give a core of
311.472 x 239.760 um and a die of 313.632 x 241.920 um (75,874 um2). Any later
change to the RTL needs a reason from a report, a review or a failing test.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups pass, 6 not applicable | route-8, 6564f47 |
| Release bars (`signoff run --release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 29 groups pass (goals and record too), 5 not applicable | route-8 release run, 6564f47 |
| Own checks of `make signoff` | all pass | routed equivalence, scan chains, scan shift, clock targets, cell shares, four-state: all pass | route-8, 6564f47 |
| Setup slack, worst of both modes and all corners | 0 or better | +77.8 ps (func, SS) | route-8, 6564f47 |
| Hold slack, both modes | 0 or better | +9.9 ps (FF, func and shift) | route-8, 6564f47 |
| Slew, capacitance, fanout | Liberty limits | no pin over; worst slew 280 ps at the core clock mux (limit 320) | route-8, 6564f47 |
| Insertion delay, every core_clk sink at SS | at most 350 ps | 344.8 ps, no sink over | route-8, 6564f47 (own check) |
| Skew across the port registers | at most 80 ps | core_clk 20.8 ps at SS, 19.8 ps at FF; apb_clk 1.6 ps | route-8, 6564f47 (own check) |
| Skew schedule, SS arrival of each group | within 15 ps of intent, every offset within 120 ps | slot SRAMs -43.9 to -35.2 ps against -40; elastic buffer and dirty FIFO within 3 ps of 0; shift balance +1.2 ps | route-8, 6564f47 (own check, doc/skew_schedule.rst) |
| Hold-buffer area | under 10% of standard-cell area | 6.50% | route-8, 6564f47 (own check) |
| SLVT share | at most 35% of cells | 10.54% | route-8, 6564f47 (own check) |
| Die area | at most 75,874 um2 | 75,874 um2 (313.632 x 241.920 um) | route-8, 6564f47 |
| Utilization and aspect at the floorplan | 54%, 1.3:1 | 53.95%, 1.299 | route-8, 6564f47 |
| Static IR drop, each rail | at most 3% | VDD 2.39% (16.7 mV), VSS 2.17%, fed at 145 M9 points a rail | route-8, 6564f47 |
| Workload power at TT | none stated | 162.6 mW, most of it the macros' stated and Liberty power | route-8, 6564f47 |
| Routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations judged, LVS passes | route-8, 6564f47 |
| Routed netlist equal to the RTL | equivalent | equivalent, every unknown of the reference kept free, scan_en at 0 | route-8, 6564f47 |
| Scan | 16 balanced chains, shift through each | 16 chains of 1,283 or 1,284 flops, 4,127 bits shifted and compared | route-8, 6564f47 (own checks) |
| Four-state simulation | no control output unknown after reset | none unknown | route-8, 6564f47 (own check) |
| Synthesized cells | about 50,000 (estimate); sign-off bar 150,000 | 107,680 counted by sign-off, 106,864 of them logic cells (buffers and ties aside) | route-8, 6564f47 |
| Standard-cell area | estimate 8,000 um2 | 13,308 um2 synthesized, 17,271 um2 routed | route-8, 6564f47 |
| Line and branch coverage | at least 90% each | 100% (692 lines), 100% (322 branches) | route-8, 6564f47 |
| Mutants caught by the bench | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 | route-8, 6564f47 |
| Updates accepted per cycle (bench workload) | at least 1.0 | 1.0 | route-8, 6564f47 |
| Cycles per drained record, half-rate updates | at most 4 | 1.826 | route-8, 6564f47 |
| Live latency, port to port | at most 6 cycles | 6 | route-8, 6564f47 |
| Updates accepted per cycle, one million cycles, uniform keys | 1.0 | 1.000000 | throughput harness, 9fd5668 |

The figures come from the runs named in runs/, and the commit is the one whose
files made the run. runs/signoff.csv holds the recorded figures of route-8.

## Release 1.1

Release 1.1 is a functional ECO on the routed release 1.0 layout.
CLOSE_THRESHOLD resets to 0x00000008 in place of 0x00000020, both in the
register file and in the core's copy of the settings, and ID reads
0x43464D02 in place of 0x43464D01 (doc/interface.rst, sections Registers
and States). No port, pin, clock, flop, scan chain or macro changes. The RTL,
constraints and flow scripts of release 1.0 are kept exactly, so that `make`
still rebuilds the release 1.0 database. The change is a pair of patches in
eco/eco1, applied by make to a copy under build/eco1, and an ECO stage
(flow/eco_stage.tcl, flow/eco_shift.tcl) on the release 1.0 database, with
its own sign-off configuration, signoff/cfm_top_eco1.toml.

The patched netlist differs from release 1.0's in six registers, and every
other compare point is proved equal. Their fan-in cones, 143 cells, are
built into the database, 28 cells of the old cones that then drive nothing
are removed, and 16 hold buffers repair shift-mode hold. No start cell
moves, and the layers V7 to M9 keep every shape (runs/eco1.rst).

Release 1.1 is signed off: one complete `make signoff
SIGNOFF_RECORD=--record` on a clean clone of commit d6ac14d (run
release-1.1) rebuilt release 1.0 and gave SIGNOFF PASS for cfm_top, then
built the ECO and gave SIGNOFF PASS for cfm_top_eco1, and every own check
passed on both layouts. `signoff run signoff/cfm_top_eco1.toml --release`
on the same clone, at commit 1fb2eac, which adds the recorded figures and
changes no design file, gave SIGNOFF PASS, with 30 groups passing, the record among them (runs/eco1.rst, section
Release run). The hand-off of release 1.1 is built by `make handoff` into
build/handoff_1_1, and its LEF is the same file as release 1.0's
(doc/handoff.rst, section Release 1.1).

| Target | Limit or goal | Release 1.0, rebuilt in run release-1.1 | Release 1.1, run release-1.1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups pass, 6 not applicable | SIGNOFF PASS, 29 groups pass (frozen and goals among them), 5 not applicable |
| Release bars (`signoff run --release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS (route-8 release run, 6564f47) | SIGNOFF PASS, 30 groups pass (goals and record too), 4 not applicable (release run, 1fb2eac) |
| Own checks | all pass | routed equivalence, scan chains, scan shift, clock targets, cell shares, four-state: all pass | routed equivalence with the patched RTL, scan shift, clock targets and skew schedule, cell shares, four-state of the patched RTL: all pass |
| Frozen items | ports, pins, pin order, outline, clock tree, placement, V7 to M9 unchanged | -- | all unchanged, with the 28 removed cells listed |
| Cells added, removed, moved | at most 163, 28, 0 | -- | 159, 28, 0 (0 resized) |
| Nets rerouted | at most 550 | -- | 368 |
| Setup slack, worst of both modes and all corners | 0 or better | +77.8 ps (func, SS) | +77.8 ps (func, SS) |
| Hold slack, both modes | 0 or better | +9.9 ps (FF) | +9.9 ps (FF) |
| Insertion delay, every core_clk sink at SS | at most 350 ps | 344.8 ps | 344.9 ps |
| Skew across the core_clk port registers, SS and FF | at most 80 ps | 20.8 ps, 19.8 ps | 20.8 ps, 19.8 ps |
| Hold-buffer area, SLVT share | under 10%, at most 35% | 6.50%, 10.54% | 6.50%, 10.54% |
| Static IR drop, each rail | at most 3% | VDD 2.39% | VDD 2.39% |
| Routing, DRC, LVS | no violation | 0, 0, passes | 0, 0, passes |
| Synthesized cells | sign-off bar 150,000 | 107,680 | 107,135 |
| Standard-cell area, routed | -- | 17,271 um2 | 17,281 um2 |
| Die area | at most 75,874 um2 | 75,874 um2 | 75,874 um2 |
| Workload power at TT | none stated | 162.6 mW | 162.6 mW |
| CLOSE length at the reset settings | CLOSE_THRESHOLD plus 8 cycles | not measured by the release 1.0 bench | 16 cycles; 40 at CLOSE_THRESHOLD 32 |
| Line and branch coverage | at least 90% each | 100%, 100% | 100% (710 lines), 100% (334 branches) |
| Mutants caught by the bench | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 (28 of 30 with the bench of b93c6fb, function groups only) |

Both columns come from run release-1.1 on the clone of d6ac14d, whose
rebuilt release 1.0 layout is route-8's (DEF SHA-256 e44c9bd5fcfd67cd) and
whose figures equal those recorded for route-8. The wall time of each part
of that `make signoff` is in runs/eco1.rst, section Release run.

Commit b93c6fb, after run release-1.1, strengthened the release 1.1
testbench so that it catches mutant 22, which survived in run release-1.1
(runs/eco1.rst, section Mutant 22). Only the function groups of the
sign-off ran with that bench.

## Open items

- Mutant 90 (one bank's clock gate held open) survives: when each gate is
  open is specified, but the bench may only watch the ports, where the
  mutant changes nothing (runs/mutants.rst). Mutants 8, 23 and 106 change no
  output either.
- The worst setup path (+77.8 ps) is m_axis_tready into the splice output
  register: the port's budget leaves the block 470 ps, and the tready
  enable fans out to 256 flops through seven levels and two hold buffers
  (runs/route_8.rst). It is met, and nothing was changed for it.
- The insertion delay meets its limit by 5 ps; the plan aimed at 335 ps,
  and eleven attempts on the tree did not reach it (runs/insertion.rst).
- Own checks that need the routed design (scan-shift-bad, clock-check-bad,
  handoff-bad) run outside CI, since CI takes the flow only through
  placement. handoff-bad last ran on the release hand-off, where its
  schedule case first passed on a bad input that was not bad; with the
  rule fixed (2ced904) all 19 cases were rejected (doc/handoff.rst,
  section Release 1.0).
- One SPEF serves SS, TT and FF, since the kit's extraction rules hold a
  single RC corner; there is no max or min RC file (doc/handoff.rst,
  section Parasitics).
- The cell count (107,680 synthesized cells by the sign-off count of route-8) is about twice the plan's estimate,
  because every bank keeps four in-flight entries of 256 bits
  (runs/bank_count.rst).
- ASAP7 has no metal fill rules in the flow's platform, so the layout has
  filler cells but no metal fill; the DRC deck judged 160 of the die's 800
  windows, as the sign-off command draws them.
- The SRAM views are typical only, so every figure through a macro is an
  estimate.
- Release 1.1 keeps the survivors 8, 23, 90 and 106 of release 1.0's draw.
  Mutant 22 survived in run release-1.1 and is caught by the bench step of
  commit b93c6fb, which only the function groups have run (runs/eco1.rst,
  section Mutant 22).
- The port slacks of release 1.1 at func SS moved by up to 8.8 ps on core_clk
  and up to 159 ps on the APB buses against release 1.0, with every budget
  met; the causes were not analysed (doc/handoff.rst, section Release 1.1).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in tools/README.rst (synthesis, the router, the simulator and
equivalence checking, with OpenROAD-flow-scripts, OpenROAD, KLayout,
Verilator, Yosys and rumur).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off groups (lock, design, bench, mutants, coverage) of release 1.0 and of the release 1.1 copy, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, the floorplan and scan-chain check, the cell-share check's bad case and the four-state simulation, each with its bad case |
| `make synth`, `make floorplan`, `make place` | synthesis and the flow through placement into build/ |
| `make cts`, `make route`, `make final` | the clock tree, routing with fillers, and the final database, netlist, parasitics and merged GDS |
| `make signoff` | release 1.0: the flow to GDS, the whole sign-off run and the project's own checks (routed equivalence, scan chains, scan shift, clock targets, cell shares, four-state simulation); then release 1.1: the ECO on that layout, its sign-off run and the same own checks; fails if any of them fails, and build/signoff/own_checks.txt and build/signoff/eco1/own_checks.txt give the wall time of each part |
| `make eco1-final`, `make eco1-function`, `make eco1-skew-schedule`, `make eco1-integration-figures` | the release 1.1 layout from the release 1.0 database, the function sign-off groups of the patched copy, and the skew schedule and integration tables of the release 1.1 layout (doc/skew_schedule_1_1.rst, doc/integration_figures_1_1.rst) |
| `make handoff` | the hand-off of release 1.0 into build/handoff and of release 1.1 into build/handoff_1_1, each from its closing sign-off run: GDS, LEF, netlists with and without physical cells, SPEF, timing models and stand-alone SDCs for each mode and corner, reports and a manifest (doc/handoff.rst); `make handoff-bad` shows its checks fail on bad inputs, and `make integration-figures` writes doc/integration_figures.rst |
| `make equivalence`, `make equivalence-routed` | the placed or routed netlist against the RTL |
| `make clock-check`, `make skew-schedule` | insertion delay, port-register skew, skew schedule and clock-path slew on the routed design, and doc/skew_schedule.rst from the same tables |
| `make cell-check` | hold-buffer area, SLVT share and the floorplan's utilization and aspect |
| `make scan-chains`, `make scan-shift` | the chains traced from the routed netlist, and a pattern shifted through each of them |
| `make early` | `signoff run --early` on the placed DEF |
| `make function` | the function sign-off groups |
| `make four-state` | the register and reset runs in four-state simulation, failing on any unknown control output |
| `make power-sources` | the supply feed points of the drop analysis, written to signoff/cfm_top.power.toml |
| `make model` | the protocol models, outside CI |
| `tests/throughput/run.sh` | one million cycles of full-rate updates, outside CI |

Each own check has a bad case that it must reject: `make floorplan-check-bad`,
`cell-check-bad`, `four-state-bad`, `scan-shift-bad` and `clock-check-bad`
(the last two need the routed design). build/ is where every result goes, and
everything in it is rebuilt by make from the committed files.

## Documents

- doc/specification.rst: the plan, with units, clocking, budgets and floorplan
- doc/interface.rst: ports, records, states, registers and resets
- doc/microarchitecture.rst, doc/edge_units.rst, doc/registers_and_crossings.rst: the units as built
- doc/scan.rst: scan chains and the shift simulation
- doc/skew_schedule.rst, doc/skew_schedule_1_1.rst: the skew schedules of the release 1.0 and 1.1 layouts, generated from them
- doc/handoff.rst: the hand-off views
- doc/protocol_models.rst: the protocol models and what they found
- doc/verification.rst: the testbench's runs and coverage
- doc/design_review.rst: the review of the plan
- doc/integration.rst: notes for the NIC top level, with its tables in doc/integration_figures.rst and doc/integration_figures_1_1.rst, generated from the release 1.0 and 1.1 layouts
- runs/: the run table and the records of runs that decided something
