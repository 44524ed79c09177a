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
     - Insertion and skew-schedule scripts on the routed design. Open: no tree is built yet.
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
