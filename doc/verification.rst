Verification
============

The top-level testbench ``cfm_tb`` drives ``cfm_top`` (instance ``dut``) only
through its ports and judges it only at its ports, against the Interface
document. It was written from that document and the design review, not from
the RTL. A reference model in ``cfm_ref_pkg`` holds the record and fence
layouts, the merge rule with its serial sequence comparison, the fold of a run,
the offset saturation and the legality of settings writes. The bench imports no
constant from the RTL.

Testbench
---------

Every run starts with both resets asserted from time zero and ends by draining
the block with the fill level at 0 and the egress ready, reading every counter
and STATUS at rest, and printing a summary line for each check group. The last
line of a passing run is ``BENCH PASS``. Any failed check prints an ``ERROR``
line with the core_clk cycle, and the run ends with ``BENCH FAIL`` and the first
reason. A watchdog ends a run that does not finish in its time with
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - workload
     - LIVE at full rate with uniform keys, CONFLATE at full rate, DRAIN with half-rate updates whose bank differs from the previous one, CLOSE, and LIVE again, all by the fill level
     - FIGURE accept_per_cycle (2,048-cycle window in CONFLATE) at least 1.0, drain_cycles_per_record (opening to closing fence) at most 4, live_latency_cycles at most 6, record gaps at most 4, the whole episode
     - throughput targets, DR-3, DR-4, DR-7, DR-12
   * - alternate
     - strict two-bank alternation in CONFLATE: X Y, two and three instruments a bank, distinct instruments, then the same with stalls. Sixteen recurring instruments, two a bank on different slot indices, with banks b and b + 4 sharing both slot indices, in the orders W X X, X Z X Z and W A X (A on X's slot in another bank), then picked at random with one update in four repeating the one before, through four reopened episodes with stalls. Bursts of 18 updates to six dirty instruments of one bank, then 48 random updates over four of them, for every bank. Three dirty instruments of each bank back to back, then a fold into the third with one of bid, ask or last left out of its mask, so that the field is kept from the third busy entry
     - s_axis_tready never low in CONFLATE, record gaps at most 4 in the drain, folds of long runs, every record of the recurring instruments and the bursts against the fold of its run
     - DR-6
   * - hot
     - one instrument dirtied first and on every second update, a burst to it alone, then updates to it every second cycle in DRAIN, then mixed traffic with stalls. Six episodes of 256 update pairs over every bank, the second update one or two cycles behind the first, on dirty and on clean instruments in turn, with random masks and with high and low drawn near one center so that their compares depend on the low bits
     - hot instrument at the head of the drain order, record gaps at most 4, runs split at each drain, each pair's record against the fold of its run
     - DR-15
   * - single_bank
     - all 256 instruments of bank 0 dirty, then half-rate updates to its 96 last-dirtied instruments during DRAIN
     - records at most four cycles apart, at least 16 updates accepted in every 64 cycles while the dirty count stays above the close threshold
     - DR-3
   * - seq_jump
     - the merge cases of tests/cases, offsets at 2^28 - 2, 2^28 - 1 and beyond, a step of 2^47 - 1, a wrap through 2^48, random jumps under stalls
     - written records and offsets, the 2^47 - 1 step still newer, folds across the wrap, saturation
     - DR-9, merge rule
   * - malformed
     - one record in six of kind 1 to 3 in LIVE and through an episode, malformed records shaped as fences and aimed at dirty instruments
     - nothing dropped reaches the egress or a slot, DROPPED and UPDATES exact
     - DR-10
   * - registers
     - every address, reset values, refused and accepted writes at their edges, reserved bits, address bits [1:0], random writes, writes in LIVE, CONFLATE, DRAIN and CLOSE, three HIGH writes in a row while a settings transfer is in flight, counters during traffic
     - read values against the model, apb_pslverr, HIGH and LOW in use, the last of the writes in a row in use, STATUS in every state, CLOSE_THRESHOLD and BUF_THRESHOLD by their effect, no state change by a write
     - DR-11, Registers
   * - stalls
     - random stalls in LIVE, CONFLATE, DRAIN and CLOSE, 1,000 cycles of stall at fill level 0 with bank-spread traffic, one-cycle stalls
     - AXI4-Stream hold rule, whole episodes, s_axis_tready never low during the long stall
     - DR-13
   * - long_episode
     - 512 instruments dirtied, then updates to the other instruments offered in every cycle of DRAIN, from the first low s_axis_tready on (the elastic buffer full). Then 128 instruments re-dirtied at full rate through DRAIN, close threshold 0
     - in a 640-cycle window of the first episode, records exactly 4 cycles apart and 480 updates accepted, give or take 4 for the beats in flight to the buffer. The second episode ends by the pop limit (2,048 to 2,184 records) within 2,048 x 4 + 2,000 cycles
     - drain arbitration, DR-14
   * - resets
     - core reset of 64 cycles in LIVE, CONFLATE, DRAIN and CLOSE, a 1,000-cycle core reset with APB accesses, APB reset of 4 cycles during an access and in an episode, a long APB reset, both resets from random states released in either order, scan shift entry and exit
     - ports idle in reset, a beat and an APB access in the first cycle after, counters cleared, settings resent, previous settings kept during an APB reset, apb_pslverr for reads that need the core in core reset, nothing lost by an APB reset, a clean start after scan shift
     - Resets, DR-17
   * - reset_sweep
     - core reset started at every core_clk cycle of the first 64 and then every 11 across a settings write, and across a counter read, APB reset started at every apb_clk cycle across a settings write and a counter read
     - HIGH reads back and is in use after each placement, reads complete with a held value, 0 or apb_pslverr
     - Resets, DR-17
   * - model_cases
     - the directed tests of the protocol models, each case from a core reset: DT-1 with the fill-level pulse in cycles 0 to 8, DT-2 at close threshold 0, DT-3 for a and b from 1 to 4 with X, an idle cycle or instrument 1 between the runs of Y, DT-4 for g from 0 to 3 and n from 3 to 8
     - every egress beat of a case against the expected output of its test (fences with first, last and count, records with volume, sequence, offset and the fold of their run, live updates), live latency of at most 7 cycles and EPISODES, CONFLATED_OUT and STATUS after DT-1, the closing fence of DT-2 within 64 cycles of its opening fence, with sequences 1 to 301 each sent once and in order
     - Protocol models, F1 to F4

The counterexamples of the protocol models are played by ``model_cases``. A
case numbers its sequences from 1 above a base of its own, because the
scoreboard keeps every sequence of a run. Cycle 0 of a table is the first
core_clk edge that samples the inputs of the case.

Running
-------

The bench is built from ``rtl/cfm_pkg.sv``, ``model/cfm_ref_pkg.sv``, the rest
of ``rtl/``, the macro models in ``tb/models/`` and ``tb/cfm_tb.sv``, with
``cfm_tb`` as top, and runs from the repository root, which the merge cases
are read from. In Verilator it is built with ``--binary --timing``. The four-state
simulator runs the same files. A run takes its name from ``+test`` and accepts
``+seed`` and ``+period_ns``.

Coverage
--------

Line and branch coverage is measured on the RTL over all twelve runs together
by the sign-off coverage check, which CI runs with the other function groups.
The instances of a module count as one, and a branch is each arm of an if or
a ``?:`` and each case item.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - Measure
     - Covered
     - Bar
   * - Lines
     - 692 of 692 (100%)
     - 90%
   * - Branches
     - 322 of 322 (100%)
     - 90%

The figures were produced by
the coverage group of the sign-off run route-8 at commit 6564f47,
with the runs listed above. No line or branch is excluded, and the sign-off
configuration holds no coverage exclusion.

Taken alone, every run except ``reset_sweep`` reaches more than 90% of the
simulator's coverage points. Three points are reached by one run only: the
accepted writes of LOW and BUF_THRESHOLD by ``registers``, and the saturation
of the first-sequence offset by ``seq_jump``. A shortened version of either
run must keep those cases.

RTL rules and equivalence
-------------------------

Seven modules, the top among them, hold immediate assertions of their own
invariants, which fail a run in either simulator. Every rule, such as that
of ``cfm_top`` (dirty_agrees: the dirty FIFO count equals the dispatch's
dirty count), is judged from the first clock edge after its module's first
reset has ended. A flag of the assertion code, 0 from its declaration,
records that reset, so a random start of the registers before it cannot fire
a rule. Synthesis drops the rules and the flags, and the synthesized netlist
is the same byte for byte as before the flags were added.

Equivalence checking proves the placed and the routed netlists against the
RTL with every unknown of the RTL held free, so the netlist must agree for
each value that an unknown can take. The RTL creates no unknown. The
reference reader reports one in ``cfm_top``, which is a default of its own
making for an if/else-if chain with exclusive arms, and that default never
reaches a register.

Release 1.1
-----------

The testbench of release 1.1 is release 1.0's with the patch of the ECO
applied to a copy. Its reference model gives ID 0x43464D02 and a
CLOSE_THRESHOLD reset value of 8, and the ``registers`` run measures the
length of an ordinary CLOSE right after the reset, before any write, and
again with CLOSE_THRESHOLD at 32. The run fails unless each length equals the
model's CLOSE_THRESHOLD plus 8 cycles and the length at the reset value is
the shorter. It gives 16 and 40 cycles, and the first is the sign-off figure
``bench_close_cycles``. On a copy that kept the reset value 32, the run failed
with both measurement errors, as it must.

The ``alternate`` run of release 1.1 ends with one more step. For each of
bid, ask and last, four dirty instruments in every bank get an update with
the field in the mask, and one of them a second update without it while the
first is still in flight. Nothing else reaches that instrument before the
drain, so its record must keep the field of the earlier update. The step was
added because the release 1.1 draw of the mutation check left an inverted
ask bit of a fold's base unseen (run record of the release 1.1 ECO, section
Mutant 22). The other eleven runs are those of release 1.0 on the copy. With
the step, the function groups of the release 1.1 configuration catch 28 of
30 and 18 of 20 mutants and cover every line and branch.

The ECO netlist is compared register by register with release 1.0's, and
the layout's netlist is proved equal to the patched RTL. The project's own
checks run on both layouts.

Limits
------

- The bench cannot see the state except through STATUS, so the cut-over cycle,
  the cycle of DRAIN entry and the number of drains in flight are judged only
  within the bounds given above.
- The read-to-write bound that DT-4 aims at lies inside the slot bank. The
  run judges it only by the records at the ports.
- A record sequence that is not newer than the slot's (a step of exactly 2^47)
  is not driven, because the run boundaries are found from sequence numbers.
- scan shift is entered and left, but no chain is shifted through, because the
  chains are not stitched in the RTL.
