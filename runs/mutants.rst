Mutation runs
=============

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and each must make some bench run fail.

============ ======= ================ =================== ====================
Run          Commit  All (bar 26/30)  Control (bar 14/20) Bench change
============ ======= ================ =================== ====================
mut1         ff25308 25 of 30         16 of 20            eleven runs
mut2         531bbfa 27 of 30         17 of 20            recurring instruments
                                                          on distinct slots,
                                                          folds in every bank
mut3         d9b541d 28 of 30         17 of 20            folds into the third
                                                          busy entry with a
                                                          field kept
============ ======= ================ =================== ====================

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

Survivors of mut3:

============ ========== ===================================================
Mutant       Draw       Cause
============ ========== ===================================================
8            all        the CLOSE-state term inside the reopen condition is
                        redundant, because both uses already require CLOSE;
                        no output changes
23           all        a held request's reset value in bank 3; the phantom
                        read and write after reset touch an unmarked slot
                        and end before any update reaches the bank
90           control    holds one bank's clock gate open; power only
100          control    drains win after one update instead of three; the
                        specification sets no update rate in DRAIN
106          control    the held settings bus loads one transfer later,
                        still within the 12 apb_clk cycles specified
============ ========== ===================================================
