Placements of the compact derivative
====================================

Three placements of the compact floorplan were judged against the row
density, the congestion of the band and the channels, and the timing after
the clock tree, with the grid of release 1.0. They differ only in the
placer's settings. The row density counts the standard cells, taps included,
against the rows outside the macros and their halos (29,739 um2 in the
compact core, 40,347 um2 in release 1.0's).

========================================= ============= ============= ============= =============
Figure                                    release 1.0   place-1       place-2       place-3
========================================= ============= ============= ============= =============
placement density setting                 0.56          0.68          0.60          0.68, aim 0.9
row density after placement               40.3%         54.1%         54.8%         54.5%
worst setup slack after placement (1)     +126.2 ps     +37.3 ps      +104.7 ps     +93.3 ps
worst setup slack after the tree (SS)     +71.1 ps      +57.3 ps      +36.6 ps      +55.3 ps
latency range of the built tree (2)       295.7-315.9   278.7-297.3   299.6-318.6   294.7-312.8
global route overflow, tracks             203           1,279         386           3,756
of which in the band, in the channels     --            1,199, 80     375, 11       3,286, 470
die area above 100% of routable           0.1%          1.7%          0.6%          1.4%
detailed routing, violations              0             0             0             not routed
latest core_clk sink at SS, routed (3)    344.8 ps      327.7 ps      368.8 ps      --
========================================= ============= ============= ============= =============

(1) ideal clocks, data endpoints only. Each placement also shows a scan path
from a lockup latch between the two clock domains at about -200 ps, timed in
the flow's constraints with scan_en free at the near-coincident edges of the
two periods. Sign-off's shift mode times those paths on scan_clk.

(2) the tree builder's own range, in ps, on estimated wires.

(3) the project's clock check on the routed layout's parasitics, mode func.

The overflow is counted against the router's capacity less its 25% layer
adjustment, and every edge still had free tracks. It lies in the band
between the bank rows, on the horizontal layers (place-1: M4 869, M6 228,
M2 179 tracks) and mostly between x = 80 and 200 um:

::

  overflow tracks of place-1 in 20 um squares, y from 80 to 120 um
  x     40    60    80   100   120   140   160   180   200
  120    0     1     7    60    22     5     7     4     0
  100    0    52   109   302   162   113    99    70     7
   80    0     3    17    82    75    43     5     4     0

Because the overflow was within the derated capacity, place-1 and place-2
were both routed in detail, and both routed with no violation. The routed
clock tree then decided between them. Place-2 spreads the cells over the
channels and the splice rows, so its tree is longer. The builder left a
BUFx6f at its third level (clkbuf_3_1_0) that drives 42 fF, with an 83 ps
edge after routing, and the 29 leaves below it arrive at 364 to 367 ps, so
1,676 sinks passed the 350 ps limit. Place-1, at 0.68, keeps the flops
nearer the tree and its latest sink arrives at 327.7 ps, under the aim of
340 ps. Place-3, which asked the placer to swell congested cells to 90% of
the routing capacity, tripled the overflow and was not routed.

Place-2's layout was also signed off in part: the run was stopped after 59
minutes, once a later layout was planned. Setup passed at +39.8 ps (func,
SS), hold at +10.5 ps (FF), the drop read 2.48% on VDD and 2.16% on VSS,
and lvs, grid, power and routing passed. The crossings group failed:

::

  fail reset/core_rst_n: apb_rst_n to u_clock_reset.u_apb_reset_sync.stage[0]:
       stage 1 of 2 (u_clock_reset.u_apb_reset_sync.stage[0]) must feed one
       flip-flop of its own clock and nothing else, and feeds scan_lockup_15_1,
       u_clock_reset.u_apb_reset_sync.stage[1]

The scan stitching kept a chain from ending on a synchronizer's first
stage, but not the APB stretch inside chain 15, which here ended on the APB
reset synchronizer's first stage ahead of its lockup latch. The stitching
now moves such a stage one place earlier within its domain (commit
8fad64a). Release 1.0's chains are unchanged by it, byte for byte.

The compact layout therefore uses the placement density of 0.68 and the
stitching fix, with the grid of the floorplan record.
