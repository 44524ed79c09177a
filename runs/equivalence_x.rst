Unknowns in equivalence and the dirty_agrees rule
=================================================

Unknown in the reference
------------------------

The equivalence job of the placed and routed netlists let every unknown of
the RTL take any value, because the reference reader listed one unknown
constant in ``cfm_top``. The RTL assigns no x, reads no array past its end
and leaves no net undriven. The reader writes the x itself, as the default of
a one-hot multiplexer that it builds from an if/else-if chain whose two arms
exclude each other and whose register holds otherwise. The reference has five
such defaults:

================================ ===================================================
Register                         Arms
================================ ===================================================
u_cdc.settings_request           settings_start, settings_acknowledge_synced
u_cdc.snapshot_request           snapshot_start, snapshot_capture
u_apb_regs.waiting               start, waiting
u_dispatch.open_pending          CONFLATE to DRAIN, open_go
u_dirty_fifo.stored              memory_write, refill
================================ ===================================================

In every case the register loads the multiplexer only when one of the arms is
asserted, so the default never reaches a register. A module of five lines
with ``start = set_in & ~clear_in`` followed by ``if (start) ... else if
(clear_in) ...`` gives the same unknown, and the same chain with arms that can
be asserted together gives none. The reader, not the RTL, is at fault, so the
RTL was left unchanged for it.

The job now keeps every unknown of the reference free, so the netlist must
agree with the RTL for every value that an unknown can take. The reader's
findings are still printed. Both netlists pass under that rule:

========================================= ================== ==============
Netlist                                   At an unknown      Result
========================================= ================== ==============
placed, build/flow, before                not compared       equivalent
placed, build/flow                        agrees for every   equivalent
                                          value
routed, route-6, before                   not compared       equivalent
routed, route-6, RTL with the new rule    agrees for every   equivalent
                                          value
========================================= ================== ==============

Each proof took about 23 s at four threads.

To see the check fail, the default of the APB read multiplexer in a copy of
the RTL was changed from 0 to x. The routed netlist returns 0 there, and the
proof ended without an answer, which fails the check.

The reader cannot tell its own default from an x of the RTL, since it reports
both in the same way. An unknown that the RTL creates is now caught by the
proof itself, not by the findings.

Rule dirty_agrees
-----------------

The rule that the dirty FIFO count equals the dispatch's dirty count was
judged in every core_clk cycle in which the core reset was 0. From a random
start of the registers, the reset synchronizer and its pipeline flop can
start at 0, so the rule was judged on random counts in the first cycles
before the reset reached the logic. The four-state simulator, with the
registers of ``cfm_top`` started at random values, failed the rule at the
first edge (470 ps) with seeds 1 and 2 of the registers run and at one to
three edges with 7 of 10 seeds of the resets run. To see the rule still
fire, dirty_count was forced one above the FIFO count for one cycle, 20
cycles after the first reset of a registers run.

The rule is now judged only after a core reset has been seen and released. A
flag of the assertion code, 0 from its declaration, is set at the first edge
with the reset at 1. Synthesis drops the rule, and the flag, which nothing
else reads, goes with it: the netlist synthesized from the new RTL is
identical, byte for byte, to the one synthesized before the change, which is
also the netlist that route-6 started from. The reference for equivalence
holds neither the rule nor the flag.

================================================ ============ ============
Run                                              Before       After
================================================ ============ ============
registers, random start, seeds 1 to 3            2 of 3 fire  0 of 3 fire
resets, random start, seeds 4 to 13              7 of 10 fire 0 of 10 fire
registers, dirty_count off by one after reset    --           fires
four-state runs registers and resets             pass         pass
================================================ ============ ============

Not covered
-----------

The rules of ``cfm_dispatch``, ``cfm_splice``, ``cfm_slot_bank`` and
``cfm_dirty_fifo`` keep their old guard and still fire from a random start
before the first reset, so the random-start runs above still end with failed
assertions. The placed netlist of route-6 was not kept, so only its routed
netlist was proved against the new RTL.

The sign-off bench group passed 16 of its 17 items with the new RTL. The
long_episode run failed its drain-share check (583 updates accepted in 640
cycles, 480 expected), and it fails in the same way with the RTL from before
the change, so that failure does not come from the rule.
