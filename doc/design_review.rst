Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the failing
case found in the plan, its severity, the fix now in the specification, and the
test or run that covers it. A row whose test has not run yet is marked open.
No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The first floorplan summed to 292.5 um across a 290 um core, and its 16 um bank channels left 12 um rows, too narrow for taps.
     - Register-file column against the west edge, ingress above and below it, 18 um bank channels (284.5 um in all).
     - Floorplan script at the 54% outline, floorplan check in CI, trial placement with no illegal macro.
   * - DR-2
     - serious
     - A -100 ps slot SRAM offset against 280 ps put the far bank's SRAM clocks at 180 ps, below the 230 ps that the wire needs.
     - Balanced arrival set from the far bank (about 300 ps), early groups as ungated branches, slot SRAMs at -40 ps, no late group.
     - Insertion and skew-schedule scripts on the routed design. Route-8: every memory group within 5 ps of its intent at SS, and the latest sink at 344.8 ps (runs/insertion.rst).
   * - DR-3
     - serious
     - Half-rate updates to distinct dirty instruments of one bank fill its port, so a drain every four cycles from that bank cannot fit.
     - The drain rate is guaranteed with updates spread over two or more banks; the single-bank case is given separately in Interface, Throughput and latency.
     - Workload run (drain cycles per record), single-bank run (test=single_bank).
   * - DR-4
     - serious
     - Under sustained traffic the FIFO never empties in DRAIN, so no closing fence is sent.
     - CLOSE state at a close threshold, with dispatch held.
     - Protocol model (every episode closes), workload run.
   * - DR-5
     - serious
     - The last drain reaches the egress after the FIFO empties, so a closing fence sent at "FIFO empty" overtakes it.
     - Fence tokens travel the drain path, and live traffic resumes only after the closing fence has reached the egress.
     - Protocol model (fences bracket every record), bench fence checks.
   * - DR-6
     - serious
     - X Y X Y over two banks ran at 2 updates in 3 cycles.
     - An entry takes folds until its last write is visible; a late fold costs one more write.
     - Pipeline model, bench run of two-bank alternation (test=alternate).
   * - DR-7
     - serious
     - Uniform keys over eight banks stalled on three updates in four cycles to one bank.
     - Each bank has four in-flight entries that act as its queue.
     - Workload run, long-run throughput harness.
   * - DR-8
     - minor
     - The plan both cut hold and kept no false path on the crossing.
     - Crossings carry set_max_delay -ignore_clock_latency and set_false_path -hold only.
     - Sign-off constrained, exceptions and crossings checks in both modes.
   * - DR-9
     - minor
     - A 28-bit first sequence aliases past 2^28 sequence numbers.
     - The offset from the episode's first skipped sequence is stored and saturates at 2^28 - 1.
     - Bench run with sequence jumps (test=seq_jump).
   * - DR-10
     - minor
     - The planned range check on an 11-bit instrument was dead logic.
     - Removed; records of a kind other than update are dropped and counted.
     - Bench run with malformed kinds (test=malformed).
   * - DR-11
     - minor
     - A high watermark of 0 keeps DRAIN paused for good.
     - Such writes are refused with apb_pslverr.
     - Bench APB run (test=registers).
   * - DR-12
     - minor
     - The live path counted five cycles.
     - Six cycles, at the bound, and no stage may be added.
     - Workload run (live latency).

Second review
-------------

These cases were found by a second reading of the plan. Each held for the plan
as written and is fixed in the specification.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - serious
     - An egress stall with the fill level at 0 forces conflation by buffer occupancy, then passes through DRAIN into CLOSE, which holds the ingress for the whole stall.
     - DRAIN moves to CLOSE only while the egress is ready, and CLOSE returns to DRAIN when the queue backs up or the buffer passes its threshold with the egress stalled.
     - Bench run of egress stalls in every state (test=stalls).
   * - DR-14
     - serious
     - Updates rotating over all 2,048 instruments at half rate keep the dirty count near 500, above the close threshold, for ever.
     - A pop limit of 2,048 per episode moves DRAIN to CLOSE; the ingress stall that this causes is given in Interface, Operating states.
     - Protocol model, bench run of a long episode (test=long_episode).
   * - DR-15
     - serious
     - A hot instrument at the FIFO head keeps its entry alive, so its drain, and every drain behind it, never becomes eligible.
     - Updates to the instrument of a waiting drain are held behind the drain.
     - Pipeline model, bench run of a hot instrument (test=hot).
   * - DR-16
     - serious
     - One lost dispatch cycle in about 585 updates is never recovered at full rate, so the buffer fills after about 75,000 cycles.
     - Four in-flight entries per bank queue waiting updates under the in-flight compare; a simulation of the dispatch policy lost 3 cycles in a million at uniform keys.
     - Long-run throughput harness (one million cycles).
   * - DR-17
     - minor
     - After a reset of one domain alone the core and the registers hold different watermarks.
     - The register file sends every setting again after either reset ends; the values in force until then are specified.
     - Bench runs of each reset alone and in each cycle of a transfer (test=resets, test=reset_sweep).
   * - DR-18
     - minor
     - The opening fence carried only the first skipped sequence and a count, not the skipped range.
     - The opening fence carries the first and the last sequence skipped so far.
     - Bench fence checks.

Review of the compact derivative
--------------------------------

These cases were found by reading the plan of the compact derivative against
the requirements and release 1.0's figures, and are fixed in the
specification's Compact derivative section.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - serious
     - With release 1.0's rule for feed points (first row 20 um from the strap's end), the 220.6 um die holds four rows on 26 straps, 104 points a rail, and the drop scales to about 3.3% on VDD and 3.0% on VSS.
     - Five rows centred on the die, 130 points a rail, at release 1.0's density of points; the grid below M9 stays release 1.0's, since M5 at half the pitch left router violations at the register-file pins and M8 at 2.0 um gained 11% of the estimated drop while its layout missed the clock aim.
     - The compact feed-point file and the drop estimate of the placed layout (run record Floorplan and drop estimate of the compact derivative); sign-off's ir group at 3% on the routed layout.
   * - DR-20
     - minor
     - The latest sink of release 1.0 (344.8 ps) has about 70 ps of wire, so a 9% shrink returns only 6 to 10 ps.
     - Aim at 340 ps, 10 ps under the 350 ps limit, and judge the tree on the routed layout.
     - make compact-clock-check (insertion at SS, every core_clk sink). With release 1.0's tree settings the aim was missed at 346.3 ps (run compact-route-4, run record Routed layouts of the compact derivative); with the leaves aimed at 50 ps, one cell level fewer, the latest sink came at 332.8 ps in trial compact-tree-1 (run record Clock tree of the compact derivative), and its sign-off run in run signoff-2.0 passed (run record Sign-off of the three levels); the compact skew schedule.
   * - DR-21
     - minor
     - The outline rounded another way gives 63,109 or 63,121 um2, over the goal, and 65% holds under the goal only for up to 13,322.7 um2 of synthesized cells.
     - Release 1.0's rounding (width up to sites, height up to rows) on the release 1.1 netlist's synthesized area: 283.824 x 218.430 um core, 63,085 um2 die, 64.96%.
     - The floorplan check on the compact layout, in CI; sign-off's goals group on die_area_um2.
   * - DR-22
     - minor
     - The routed density of about 71% counts the macros, while the cells fill about 58% of the rows outside macros and halos, above release 1.0's placement density of 0.56.
     - Placement density and congestion are judged against the row figure, and the band is read on the congestion map before routing.
     - Run record Placements of the compact derivative (row density, overflow by region, placed timing at SS).

Closure review
--------------

These cases were found by reading the first routed sign-off (route-6) and the
project's own checks against the specification.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - serious
     - Shift hold missed by 70 ps at FF from the APB settings flops into the core, and scan_clk reached the core clock mux at a 516 ps slew, because its wire to both muxes was unbuffered and the APB delay buffers were sized on placement estimates.
     - scan_clk has its own chain of buffers to each clock mux, and delay buffers in front of the APB mux's scan input, counted by timing shift mode on the placed tree and trimmed after routing, balance the two trees; shift hold is repaired after the tree and again after routing with the shift constraints, at the functional margin.
     - Route-7 and route-8 sign-off (slack, electrical); the shift balance group of the skew schedule.
   * - R-2
     - serious
     - The own clock check found no timed edge at the 11,064 flops behind the bank clock gates in shift mode and counted them nowhere.
     - The check times those gates with their test enable free and scan_en held at the flops' SE pins, and fails on any untimed sink. Sign-off's own shift timing clocks all of them (runs/shift_gated_flops.rst).
     - make clock-check, its bad case untimed_shift_SS.tsv.
   * - R-3
     - serious
     - The latest core_clk sink arrived at 351.8 ps at SS, over the 350 ps limit.
     - An SLVT tree, and no load of the shift chains on the tree's root; eleven other attempts were dropped (runs/insertion.rst). Route-8: 344.8 ps, no sink over 350 ps.
     - make clock-check (insertion).
   * - R-4
     - serious
     - The slot SRAM clock pins arrived -87 to -22 ps against -40 +/- 15 ps, because they were hung by placement estimates.
     - A post-route clock ECO measures each hung pin on extracted parasitics and sizes its buffer or adds one ahead of it, routes and extracts again, in three rounds.
     - make clock-check (schedule), route-7 and route-8.
   * - R-5
     - minor
     - Equivalence took every unknown of the reference as don't-care.
     - The unknowns are defaults that the reference reader builds for exclusive if/else-if arms and reach no register; equivalence now keeps them free (runs/equivalence_x.rst).
     - make equivalence, make equivalence-routed.
   * - R-6
     - minor
     - The dirty_agrees rule fired from a random register start before the first reset.
     - The rule is judged only after a core reset has been seen; the netlist is unchanged.
     - Four-state runs from a random start (runs/equivalence_x.rst).
   * - R-7
     - minor
     - Mutants 90, 100 and 23 survived.
     - The DRAIN share of updates and drains is specified and tested (catches 100); when each bank's gate is open is specified, but the bench may not look inside the design, so 90 survives; 23 is shown by argument to change no output (runs/mutants.rst).
     - Sign-off mutants, mut4: 28 of 30 and 18 of 20.
   * - R-9
     - minor
     - The rules of the dispatch, splice, slot banks and dirty FIFO fired from a random register start in the first three core_clk edges, before the first reset reached them.
     - The rules of those modules and of the elastic and merge buffers are judged only after a reset has been seen and released; the netlist is unchanged.
     - Random-start runs of the testbench in both simulators (run record Assertions after the first reset).
