Floorplan and drop estimate of the compact derivative
=====================================================

The compact outline was derived by the floorplan script from the release 1.1
netlist (13,287.3 um2 of synthesized cells, 26,982.2 um2 of macros) at 65%
and 1.3:1, and then fixed in the settings: a core of 283.824 x 218.430 um
at 64.96% and a die of 285.984 x 220.590 um (63,085 um2, under the goal of
63,100). Run compact-fp-1 placed the 21 macros by the scripts of release 1.0,
with the banks of a row abutting:

::

  macro g_bank\[0\].u_bank.u_sram_lo.u_macro   R180 at  27.534  135.480
  macro g_bank\[0\].u_bank.u_sram_hi.u_macro   MX   at  62.348  135.480
  macro g_bank\[1\].u_bank.u_sram_lo.u_macro   R180 at  79.068  135.480
  macro u_dirty_fifo.u_sram.u_macro            MY   at 237.670   26.736
  macro placement: 21 macros placed and legal
  tapcell: 2 placement blockages in narrow gaps

Bank 0's upper macro ends at 79.068 um, where bank 1's lower one starts. The
splice and egress rows east of the FIFO are 24.9 um wide, and the band
between the bank rows 46.4 um high. The floorplan check passed on the placed
and on the routed layout (utilization 64.96%, aspect 1.299, no row in a
halo, pins on their edges, 16 chains of 1,283 or 1,284 flops).

Feed points
-----------

With the M9 straps of release 1.0 (1.6 um, each rail every 10.8 um, 26 straps
a rail) and a point every 50 um along each, rows from 20 um above the south
edge fit four times on the 220.6 um die. ``scripts/power_sources.py
--centred`` puts five rows 10.295 um from each edge instead, 130 points a
rail (``signoff/cfm_top_compact.power.toml``, written from the routed DEF by
``make compact-power-sources``).

Drop estimate
-------------

``make drop-estimate`` (``flow/drop_estimate.tcl``) solves the static drop
of a placed layout in OpenROAD's power-grid analysis. It takes the sheet
resistances from the platform's RC settings and the minimum widths, feeds
each rail only at the feed points of the level, and gives each instance the
workload power that sign-off's power group computed for the same netlist on
the routed release 1.1 layout, with the macros at the specification's
powers. Cells that the table lacks (repair and clock buffers of the new
layout) get their master's mean.

On release 1.0's placed layout the estimate read 0.44% on VDD, against 2.39%
from sign-off on the routed layout. The cause of the factor of about 5 was
not found, so the estimate serves only to compare grids and layouts with
each other. Each grid below was built on the same placement (the first one
of the compact layout, run compact-place-1) and judged with the compact feed
points.

=========================================== ============ ============
Grid below M9                               VDD worst    VSS worst
=========================================== ============ ============
release 1.0 on release 1.0's outline        3.06 mV      3.01 mV
release 1.0 on the compact outline          3.64 mV      3.25 mV
M7 straps 1.088 um wide                     3.41 mV      3.02 mV
M8 straps 2.0 um wide (the largest width)   3.24 mV      3.19 mV
M5 straps at 2.7 um pitch                   2.81 mV      2.98 mV
M5 at 2.7 um and M8 2.0 um                  2.73 mV      2.91 mV
=========================================== ============ ============

Scaled by the ratio of the first two rows, the compact layout would read
about 2.8% on VDD. Sign-off's ir group then read 2.48% on VDD and
2.16% on VSS on the first routed compact layout with release 1.0's grid (run
compact-place-2), worst at the west register files, where a macro of 8.4 um
width lies under one or two M5 straps of the 5.4 um pitch.

The first compact layout with both changes (run compact-route-1) routed
with three violations left on M2, two end-of-line keep-outs and one
end-of-line spacing at (16.62, 162.14) um, beside the register-file column:

::

  Violations left: 2 Lef58EolKeepOut on M2, 1 Lef58SpacingEndOfLine on M2.
    3 at ( 16.62 162.14 ) - ( 16.65 162.16 ): pins or wires hemmed in by
    obstructions or supply wires

Each M5 strap lands on the M2 rails through a stack of V2 to V4, and at half
the pitch the stacks leave too little room for the pins in the rows beside
the register files. Its global route after the tree overflowed by 2,752
tracks against 1,279 for the same settings with release 1.0's grid.

The second layout widened only M8, to its largest width of 2.0 um (run
compact-route-2). It routed with no violation, and its sign-off run was
stopped after lvs, once its tree was read: the placer, which judges routes
while it places, put the cells differently, the built tree's range rose
from 278.7-297.3 ps to 294.2-310.2 ps, and the routed latest sink came at
348.4 ps, under the limit but 8.4 ps over the aim of 340 ps. Why the wider
M8 moved the placement that far was not analysed. The drop estimate gives
M8 11% on VDD and 2% on VSS, against a measured margin of 0.52% on VDD with
release 1.0's grid, so the compact layout keeps release 1.0's grid below M9
as it is (run compact-route-3), and the drop is judged at sign-off.
