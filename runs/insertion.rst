core_clk insertion delay
========================

The specification's limit is 350 ps at SS to every core_clk sink. Route-6
missed it at 57 of 20,235 sinks (351.8 ps) and the layout of route-7 at 34
sinks (352.5 ps), both by the project's own clock check, which reads the
arrival with the constraints' late derate of 1.05. The layout of route-8
meets it, with the latest sink at 344.8 ps.

Breakdown of the latest sink
----------------------------

The latest sink of the route-7 layout, timed at SS on the flow's extracted
parasitics (g_bank[7].u_bank.drain_hold_data[82], 351.7 ps in this session):

============================================= ========= ======================
Stage                                         Arrival   Cell, place (um)
============================================= ========= ======================
core_clk pin, first trunk buffer input        7.7       BUFx12f, (2, 1)
second trunk buffer input, 119 um of wire     41.2      BUFx12f, (59, 68)
clock mux input, 144 um of wire               82.8      AO22x2, (150, 120)
tree root input                               113.9     BUFx16f, (150, 120)
level 2 input                                 155.7     BUFx12f, (230, 121)
level 3 input                                 184.3     BUFx12f, (232, 87)
bank 7 clock gate input                       214.9     ICGx3, (224, 77)
gated root input                              236.7     BUFx16f, (225, 77)
gated level 2 input                           273.6     BUFx12f, (195, 108)
leaf input, 88 um of wire                     322.4     BUFx6f, (119, 119)
flop clock pin                                351.7     (111, 117)
============================================= ========= ======================

The trunk from the corner pin to the mux takes 83 ps, 33 of them in wire.
Below the mux the path has seven cells of 25 to 40 ps each. The flops that
arrive after 342 ps are all behind the clock gates of banks 7 (222 flops)
and 4 (19 flops), whose gated branches reach up to 140 um from the gate. The
tree builder balances every other sink to those branches.

Attempts
--------

Each attempt was judged on the routed layout, or dropped at the tree when
the builder's own latency range was already worse than the base
(295.7 to 315.9 ps before routing, SLVT tree).

== ================================================ ===================== ===============================
#  Attempt                                          Result                Kept
== ================================================ ===================== ===============================
1  SLVT buffers only in the tree                    latest 351.3 to 348.4 yes (commit 018fc2d)
                                                    ps before the scan
                                                    gate's chain was
                                                    added, 351.7 after
2  sink clusters of 16 within 30 um                 310.9 to 326.4 ps at  no
                                                    the tree
3  sharper slew aim (load ratio 0.4)                328.4 to 348.4 ps at  no
                                                    the tree
4  inverters allowed in the tree                    302.8 to 316.4 ps at  no
                                                    the tree
5  clock gates copied near their flops (muxes       292.1 to 314.7 ps at  no, the latest sink 1.2 ps
   held single)                                     the tree              earlier and the APB tree 18 ps
                                                                          later
6  clock gates moved to the centre of their flops   latest 371.6 ps       no
7  skew limit of 12 ps in the tree builder          latest 362.3 ps       no
8  the router's post-route tree repair              round undone by the   no
                                                    tool (the memory
                                                    offsets count as
                                                    skew)
9  post-route sizing of the late leaves             latest 361.9 ps       no, larger leaves slow the
                                                                          gates that drive them
10 post-route sizing of the cells on the latest     latest 358.4 ps after no, the estimate of 0.3 ps
   path                                             rerouting             was lost to the new wires
11 hand-placed trunk from the pin to the mux        not built             no, see below
12 the APB tree's shift feed from its own scan_clk  latest 344.8 ps,      yes (route-8)
   chain with delay buffers, in place of a chain    balanced arrival
   whose head loaded the tree's root                324.1 ps
== ================================================ ===================== ===============================

The plan calls for a hand-placed M6 and M7 trunk from the corner pin to the
centre. Before the tree is built the placer keeps the mux beside the pin
(1.9 um away), and the tree builder itself moves the mux to the centre of the
sinks and buffers the wire with two BUFx12f. Of the 83 ps of that trunk,
50 ps are the two buffers and 33 ps the wire. Three BUFx24 at 90 um spacing
give about 18 ps of cell and 7 ps of wire each, which is no faster, so no
trunk was built.

In route-7 the APB tree took its shift clock from the core tree at the core
mux, through a small head buffer on the mux's output net. That head added
load to the net that drives the whole tree, and the tree builder's balance
put every sink about 4 ps later. Route-8 feeds the APB mux from the scan_clk
pin by a chain of its own with delay buffers, which leaves the core tree
alone, and the latest sink comes at 344.8 ps, 5 ps inside the limit. The
attempt also keeps core_clk off the APB tree in the netlist itself, not by
case analysis alone.
