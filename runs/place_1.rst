First placement at eight banks
==============================

The full RTL at eight banks was synthesized at SS and placed on the designed
floorplan at 941 ps, with scan flops swapped in after the floorplan, 5% OCV on
cells and nets, 10% on the macros and 30 ps of setup uncertainty. Clocks are
ideal, so the SRAM offsets of the skew schedule are not in these figures.

====================================== ==========================
Figure                                 Value
====================================== ==========================
cells after placement                  120,403
standard-cell area                     15,918 um2
scan flops                             20,529
SLVT cells                             3.8%
core                                   311.1 x 239.5 um (1.299)
utilization at the floorplan           53.96%
worst setup slack                      +67.7 ps
worst hold slack                       +14.3 ps
global-route overflow (one trial)      143 tracks, at most 3 an edge
====================================== ==========================

The worst endpoints are of two kinds. The 32-bit counters (the pop count in
dispatch and the event counters) are 28 to 31 cells deep, an incrementer and
an enable mux. The in-flight entry fold in each bank runs from the one-hot
entry select through the fold merge and the volume adder into the entry value
register (about 25 cells, +72.7 ps). The SRAM read into the merge has +105 ps
with the clock-to-output of 239.8 ps after derate, and the register-file read
+344 ps.

===================================================== =========
Endpoint                                              Slack (ps)
===================================================== =========
u_dispatch.pop_count[31]                              +68.9
g_bank[5].u_bank.entry_value[1][254]                  +72.7
g_bank[5].u_bank.entry_value[0][254]                  +73.8
g_bank[6].u_bank.entry_value[3][50]                   +73.8
g_bank[7].u_bank.entry_value[1][254]                  +75.1
===================================================== =========

No RTL change was needed for placement timing. The core came out wider than
the plan's 284.5 um because the standard-cell area is about twice the plan's
estimate, so about 42 um of splice rows stand east of the dirty FIFO.
The clock tree, routing and the corners FF and TT were not run.
