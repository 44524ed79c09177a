Mutation runs
=============

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and each must make some bench run fail.

============ ======================= ================ =================== ====================
Run          Commit                  All (bar 26/30)  Control (bar 14/20) Bench change
============ ======================= ================ =================== ====================
mut1         ff25308                 25 of 30         16 of 20            eleven runs
mut2         531bbfa                 27 of 30         17 of 20            recurring instruments
                                                                          on distinct slots,
                                                                          folds in every bank
mut3         d9b541d                 28 of 30         17 of 20            folds into the third
                                                                          busy entry with a
                                                                          field kept
mut4         working tree on 86d2ca5 28 of 30         18 of 20            drain share in DRAIN
                                                                          with an update ready
                                                                          in every cycle
============ ======================= ================ =================== ====================

In mut1 a stuck-on write enable of the in-flight tags survived because the
bench's recurring instruments shared their slot index, so a wrong tag still
matched. The alternate run now drives recurring instruments on distinct slots
until all four in-flight entries of each bank are busy, which catches it, and
the hot run drives update pairs one and two cycles apart in every bank, which
catches an inverted bit of the high compare in the merge that meets the slot
read.

In mut3 a fold into the third busy entry of each bank, with one of bid, ask
and last left out of its mask, catches the inverted ask bit of the fold base
in entry 2 of bank 7.

Drain share (mut4)
------------------

Mutant 100 inverts bit 1 of the next value of ``update_wins``, so a drain
takes its turn after one update instead of three. Every earlier run only
bounded the drain from below (a record at least every four cycles), which the
mutant still meets. The rule by which updates and records share the cycle in
DRAIN is now given in the Interface document, section Order and outcome of
competing requests, with its rate under Throughput and latency. The
long_episode run opens with a directed case for it: 512 instruments are
dirtied, updates to the other instruments are then offered in every cycle of
DRAIN, and once the elastic buffer is full a 640-cycle window is measured.

Each mutation was first applied to a copy of the RTL outside ``rtl/`` and the
bench run on it with the simulator's all-ones start, as in the sign-off check.

================================= ============== =============== ==========
RTL copy                          Records        Record gaps     Accepted
================================= ============== =============== ==========
unmodified RTL                    160            4 to 4          481
mutant 100 applied                320            2 to 2          320
================================= ============== =============== ==========

The failing run printed::

  ERROR long_episode, drain share: ... drain share: records 2 to 2 cycles apart, expected exactly 4
  ERROR long_episode, drain share: ... drain share: 320 records in 640 cycles, expected 160
  ERROR long_episode, drain share: ... drain share: 320 updates accepted in 640 cycles, expected 480 +/- 4

In the sign-off run mutant 100 is caught by ``test=long_episode``. Mutants 90
and 23 on their copies passed every run of the final bench, as the sign-off
run also found.

Survivors of mut4:

============ ========== ===================================================
Mutant       Draw       Cause
============ ========== ===================================================
8            all        the CLOSE-state term inside the reopen condition is
                        redundant, because both uses already require CLOSE;
                        no output changes
23           all        the reset value of a held request in bank 3, whose
                        phantom read and write end before any request can
                        reach the bank and touch no slot that is read
                        before it is written again
90           control    holds one bank's clock gate open, which no port
                        shows
106          control    the held settings bus loads one transfer later,
                        still within the 12 apb_clk cycles specified
============ ========== ===================================================

Clock gate of a bank (mutant 90)
--------------------------------

The rule by which each bank's clock gate opens is now given exactly in the
Microarchitecture document, section Clock gate. Mutant 90 makes the enable of
bank 6 constant, so its gated registers also take the edges at which they
would load their own value. No port can tell the difference, and the sign-off
rules let the bench judge the block only at its ports. A checker
bound to the clock-gate cell, which counted each bank's gated edges against
the rule, passed on the unmodified RTL (every run, 8,000 to 335,000 bank-cycles
checked closed) and failed every run with mutant 90 and with mutant 23. The
sign-off design check refused it::

  FAIL  design       13 of 14 items passed, 28 s
        fail bench/inside: 1 places where the bench reaches inside the design: tb/cfm_tb.sv:268 bind ICGx1_ASAP7_75t_L

It is therefore not part of the bench, and the gate rule stays unchecked by
simulation. Mutant 90 remains a survivor and is counted against the control
bar, which is still met.

Phantom access after reset (mutant 23)
--------------------------------------

With the mutant, ``held_rmw`` of bank 3 is 1 through the reset and in the
first cycle after it. Let R be the first edge at which the bank sees the
synchronized reset low. The bank then makes one RMW access to the slot named
by its held update:

===== ==================================================================
Edge  Phantom access in bank 3
===== ==================================================================
R     SRAM read, and the entry named by the request register turns
      reading
R+1   entry value from the read data, pending
R+2   SRAM write, entry written, retire flag up for one cycle
R+3   entry free
===== ==================================================================

The earliest request that can reach any bank after reset is at R+6: the
buffer ready rises at R, s_axis_tready at R+1, a beat is taken at R+2, written
into the elastic buffer at R+3, read at R+4 and in the head register at R+5,
and the decision loads the request register at R+6. The retire flag therefore
meets a free tag, and no allocation or fold can see it. The written slot is
never read before it is overwritten, because the reset clears the dirty map.
The first update to every instrument after reset is a FIRST, which writes the
whole slot without reading it, and only RMW and drains, which follow that
FIRST, read a slot. During the reset the mutant also adds slot reads and
loads the held update into a free entry, which is loaded again when it is
allocated. No output changes, so no
directed test can catch it at the ports. The existing runs that start an
access in the first cycle after each reset (resets, reset_sweep) pass with it.

Runs
----

All three groups ran once on the final bench, with ``-j 4``:

=========================== ================================================
Group                       Result
=========================== ================================================
mutants                     PASS, 28 of 30 and 18 of 20 caught, 437 s
design, bench               PASS, 14 of 14 and 17 of 17 items, 98 s
coverage                    PASS, 692 of 692 lines and 322 of 322 branches
=========================== ================================================

The long_episode run printed ``drain share, 160 records and 481 updates
accepted in 640 cycles, record gaps 4 to 4`` in the bench group.
