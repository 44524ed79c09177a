Placement after the model and bench fixes
=========================================

The core RTL was changed for the protocol models' findings and the first bench
failures (commit 9fd5668): the CONFLATE exit at the buffer threshold, the
hot-instrument hold, the bank's write-queue order and the splice's decoded
queue indices. The flow was rerun from synthesis through placement with the
same settings as the first placement.

===================================== ============ ============
Figure                                place-1      place-2
===================================== ============ ============
RTL commit                            2acec4e      9fd5668
synthesized cells                     106,542      107,701
cells after placement                 120,403      121,622
standard-cell area (um2)              15,918       15,954
SLVT cells                            3.8%         3.4%
worst setup slack (ps)                +67.7        +56.6
worst hold slack (ps)                 +14.3        +14.0
equivalence, placed netlist and RTL   equivalent   equivalent
===================================== ============ ============

The worst endpoints are now the 32-bit event counters (+56.6 ps at
u_counters.live_out[31]) ahead of the bank entry folds (+65.8 ps). The
fixes added one mux select on the dispatch decision path, at the state
register, which is not among the worst endpoints. The slot SRAM read into the
merge keeps its margin. Clocks are still ideal.
