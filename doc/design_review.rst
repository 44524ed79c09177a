Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the failing
case found in the plan, its severity, the fix now in the specification, and the
test or run that covers it. A row whose test has not run yet is marked open.
No requirement was eased.

First review
------------

===== ======== ================================== ================================= =====================================
Id    Severity Failing case                       Fix                               Covered by
===== ======== ================================== ================================= =====================================
DR-1  serious  The first floorplan summed to      Register-file column against the  Floorplan script at the 54% outline,
               292.5 um across a 290 um core, and west edge, ingress above and      floorplan check in CI, trial
               its 16 um bank channels left 12 um below it, 18 um bank channels     placement with no illegal macro.
               rows, too narrow for taps.         (284.5 um in all).
DR-2  serious  A -100 ps slot SRAM offset against Balanced arrival set from the far  Insertion and skew-schedule scripts
               280 ps put the far bank's SRAM     bank (about 300 ps), early groups on the routed design. Open: no tree
               clocks at 180 ps, below the 230 ps as ungated branches, slot SRAMs   is built yet.
               that the wire needs.               at -40 ps, no late group.
DR-3  serious  Half-rate updates to distinct      The drain rate is guaranteed with Workload run (drain cycles per
               dirty instruments of one bank fill updates spread over two or more   record), single-bank run
               its port, so a drain every four    banks; the single-bank case is    (test=single_bank).
               cycles from that bank cannot fit.  given separately in Interface,
                                                  Throughput and latency.
DR-4  serious  Under sustained traffic the FIFO   CLOSE state at a close threshold, Protocol model (every episode
               never empties in DRAIN, so no      with dispatch held.               closes), workload run.
               closing fence is sent.
DR-5  serious  The last drain reaches the egress  Fence tokens travel the drain     Protocol model (fences bracket every
               after the FIFO empties, so a       path, and live traffic resumes    record), bench fence checks.
               closing fence sent at "FIFO empty" only after the closing fence has
               overtakes it.                      reached the egress.
DR-6  serious  X Y X Y over two banks ran at 2    An entry takes folds until its    Pipeline model, bench run of
               updates in 3 cycles.               last write is visible; a late     two-bank alternation
               fold costs one more write.         (test=alternate).
DR-7  serious  Uniform keys over eight banks      Each bank has four in-flight      Workload run, long-run throughput
               stalled on three updates in four   entries that act as its queue.    harness.
               cycles to one bank.
DR-8  minor    The plan both cut hold and kept no Crossings carry set_max_delay     Sign-off constrained, exceptions and
               false path on the crossing.        -ignore_clock_latency and         crossings checks in both modes.
                                                  set_false_path -hold only.
DR-9  minor    A 28-bit first sequence aliases    The offset from the episode's     Bench run with sequence jumps
               past 2^28 sequence numbers.        first skipped sequence is stored  (test=seq_jump).
                                                  and saturates at 2^28 - 1.
DR-10 minor    The planned range check on an      Removed; records of a kind other  Bench run with malformed kinds
               11-bit instrument was dead logic.  than update are dropped and       (test=malformed).
                                                  counted.
DR-11 minor    A high watermark of 0 keeps DRAIN  Such writes are refused with      Bench APB run (test=registers).
               paused for good.                   apb_pslverr.
DR-12 minor    The live path counted five cycles. Six cycles, at the bound, and no  Workload run (live latency).
                                                  stage may be added.
===== ======== ================================== ================================= =====================================

Second review
-------------

These cases were found by a second reading of the plan. Each held for the plan
as written and is fixed in the specification.

===== ======== ================================== ================================= =====================================
Id    Severity Failing case                       Fix                               Covered by
===== ======== ================================== ================================= =====================================
DR-13 serious  An egress stall with the fill      DRAIN moves to CLOSE only while   Bench run of egress stalls in every
               level at 0 forces conflation by    the egress is ready, and CLOSE    state (test=stalls).
               buffer occupancy, then passes      returns to DRAIN when the queue
               through DRAIN into CLOSE, which    backs up or the buffer passes its
               holds the ingress for the whole    threshold with the egress
               stall.                             stalled.
DR-14 serious  Updates rotating over all 2,048    A pop limit of 2,048 per episode  Protocol model, bench run of a
               instruments at half rate keep the  moves DRAIN to CLOSE; the ingress long episode (test=long_episode).
               dirty count near 500, above the    stall that this causes is given
               close threshold, for ever.         in Interface, Operating states.
DR-15 serious  A hot instrument at the FIFO head  Updates to the instrument of a    Pipeline model, bench run of a hot
               keeps its entry alive, so its      waiting drain are held behind     instrument (test=hot).
               drain, and every drain behind it,  the drain.
               never becomes eligible.
DR-16 serious  One lost dispatch cycle in about   Four in-flight entries per bank   Long-run throughput harness (one
               585 updates is never recovered at  queue waiting updates under the   million cycles).
               full rate, so the buffer fills     in-flight compare; a simulation
               after about 75,000 cycles.         of the dispatch policy lost 3
                                                  cycles in a million at uniform
                                                  keys.
DR-17 minor    After a reset of one domain alone  The register file sends every     Bench run of each reset alone and in
               the core and the registers hold    setting again after either reset  each cycle of a transfer
               different watermarks.              ends; the values in force until   (test=resets).
                                                  then are specified.
DR-18 minor    The opening fence carried only the The opening fence carries the     Bench fence checks.
               first skipped sequence and a       first and the last sequence
               count, not the skipped range.      skipped so far.
===== ======== ================================== ================================= =====================================
