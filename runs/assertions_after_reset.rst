Assertions after the first reset
================================

Cause
-----

The immediate assertions of ``cfm_dispatch``, ``cfm_splice``,
``cfm_slot_bank``, ``cfm_dirty_fifo``, ``cfm_elastic_buffer`` and
``cfm_merge_buffer`` were judged at every core_clk edge at which the module's
reset was 0. From a random start of the registers, the two reset synchronizer
stages and the reset pipeline flop can start at 0, so for the first three
edges (470, 1,411 and 2,352 ps) the rules were judged on random state before
the testbench's reset reached the logic. This is the fault that the record
Unknowns in equivalence and the dirty_agrees rule (section Rule dirty_agrees)
fixed at the top.

The fault was shown with two simulators. The project's simulator started
every register of the design at a random value from a seed, as in that
record. Verilator built the testbench with random starts in the way that the
sign-off command uses for them::

   verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
     --top-module cfm_tb -o bench (RTL, SRAM models, reference model, testbench)
   bench +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100000 +test=registers +period_ns=0.941

Seed 7 of the registers run gave, among 59 failures in the first three edges
(Verilator prints the time cut to whole nanoseconds, in ps)::

   [0] %Error: cfm_splice.sv:251: Assertion failed in cfm_tb.dut.u_splice.one_source: 'assert' failed.
   [0] %Error: cfm_slot_bank.sv:392: Assertion failed in cfm_tb.dut.g_bank[0].u_bank.one_state: 'assert' failed.
   [0] %Error: cfm_slot_bank.sv:397: Assertion failed in cfm_tb.dut.g_bank[2].u_bank.drain_apart: 'assert' failed.
   [1000] %Error: cfm_dirty_fifo.sv:151: Assertion failed in cfm_tb.dut.u_dirty_fifo.prefetch_room: 'assert' failed.
   [2000] %Error: cfm_slot_bank.sv:405: Assertion failed in cfm_tb.dut.g_bank[4].u_bank.read_to_write: 'assert' failed.

Seed 2 adds ``u_dispatch.dirty_bound`` at the first edge. Over 20 seeds of
the registers run in the project's simulator, the rules that fired were
one_state, one_plan, load_into_free, enable_used, drain_apart, read_to_write
and fold_into_busy of the slot banks, one_source, count_bound, index_range
and live_after_bus of the splice, dirty_bound of the dispatch, and
no_overflow and prefetch_room of the dirty FIFO. No rule of the elastic or
the merge buffer was seen to fire, but they had the same guard.

Fix
---

Each of the six modules now has a flag of its assertion code,
``reset_seen``, which is 0 from its declaration and not from a reset. It is
set at the first core_clk edge with the reset at 1, and every rule of the
module is judged only at edges with the flag set and the reset at 0, that is
from the first edge after the first reset has ended. In ``cfm_slot_bank`` the
read_to_write rule uses the same flag. No other line of the RTL changed.

Results
-------

================================================== =============== ===============
Run                                                Before          After
================================================== =============== ===============
simulator, random registers, registers, seeds 1-20 15 of 20 fire   0 of 20 fire
simulator, random registers, resets, seeds 1-13    9 of 13 fire    0 of 13 fire
Verilator, random start, registers and resets,     4 of 10 seeds   0 of 10 seeds
seeds 1-10                                         fire            fire
Verilator, random start, all 12 runs, seeds 1-3    12 of 36 fire   0 of 36 fire
                                                   (seed 2)
one rule of each module broken for one cycle,      --              each of the
20 cycles after the first reset                                    six fires
four-state runs registers and resets               --              pass
sign-off lock, design and bench                    --              2, 14 and 17
                                                                   items pass
================================================== =============== ===============

Every random-start run ended in BENCH PASS, before and after, so the failures
came from the rules alone. The broken rules were one_op (dispatch),
one_source (splice), one_plan (bank 0), push_or_pop (dirty FIFO),
pop_needs_head (elastic buffer) and set_or_clear (merge buffer), each forced
in a separate run from a random start.

Synthesis of the edited RTL gave a netlist identical, byte for byte, to the
one synthesized from the RTL before the change (107,701 cells, 20,529 of
them registers). The inputs of the two synthesis records differ only in the
digests of the six edited files.

========================== ================================================================
Netlist                    SHA-256
========================== ================================================================
RTL before the change      11c68dd3eba14c510e9b5da211c32aedf178139468362882704011937bea5575
RTL with the new guards    11c68dd3eba14c510e9b5da211c32aedf178139468362882704011937bea5575
========================== ================================================================

Not checked
-----------

Coverage, mutants, the gate-level runs and equivalence were not run. The
netlist did not change, so placement and routing were not repeated. The
mutant draw reads the RTL without its assertions but may still see the new
flags, which nothing reads. No random start was seen to fire a rule of the
elastic or the merge buffer, so their fix is shown only by the forced runs.
