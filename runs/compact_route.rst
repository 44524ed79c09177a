Routed layouts of the compact derivative
========================================

Four layouts were routed from the placement density of 0.68 with the
stitching fix of commit 8fad64a. They differ in the power grid below M9,
which changes the routing resources that the placer sees, and in the places
of the east and south pins. Either change moves the placement, the tree and
the routes.

========================================= ============== ============== ============== ==============
Figure                                    compact-       compact-       compact-       compact-
                                          route-1        route-2        route-3        route-4
========================================= ============== ============== ============== ==============
grid below M9                             M5 at 2.7 um,  M8 2.0 um      release 1.0's  release 1.0's
                                          M8 2.0 um
east and south pins                       pin placer     pin placer     pin placer     release 1.0's
                                                                                       order
worst setup slack after the tree (SS)     +85.3 ps       +74.0 ps       +57.3 ps       +71.3 ps
latency range of the built tree           282.1-300.3    294.2-310.2    278.7-297.3    290.6-308.6
global route overflow, tracks             2,752          1,262          1,279          1,060
router violations left                    3              0              0              0
latest core_clk sink at SS, routed        --             348.4 ps       327.7 ps       346.3 ps
core_clk port-register skew at SS         --             33.5 ps        28.6 ps        37.3 ps
========================================= ============== ============== ============== ==============

Compact-route-1 left three violations on M2 beside the register-file column
(run record Floorplan and drop estimate of the compact derivative), and was
not signed off. Compact-route-2 routed clean and passed the project's clock
check, but its latest sink, on a branch behind bank 2's clock gate, missed
the aim of 340 ps:

::

  g_bank[2].u_bank.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)    224.7
  clkbuf_0__022879_/Y (BUFx16f_ASAP7_75t_SL)                         251.4
  clkbuf_2_0__f__022879_/Y (BUFx16f_ASAP7_75t_SL)                    293.8
  clkbuf_leaf_0__022879_/Y (BUFx12f_ASAP7_75t_SL)     34 sinks      343.8
  g_bank[2].u_bank.drain_hold_data[97]$_DFFE_PP_/CLK                348.4

Its sign-off run passed lock, size, design, placement, structure, equiv,
grid, bench, coverage, crossings and lvs, and was stopped there.

Compact-route-3 passed the clock check with its latest sink at 327.7 ps
(balanced arrival 308.3 ps, port-register skew 28.6 ps at SS and 18.2 ps at
FF), and the other own checks passed. Its sign-off run passed lock, size,
placement, design, structure, grid, equiv, crossings, lvs and bench, and was
stopped after 24 minutes, because the pins of its east and south edges had
left release 1.0's order:

::

  FAIL pin order on the east edge differs from flow/pins_release_1_0.txt at
       place 0: m_axis_tdata[190] where the reference has m_axis_tdata[18]
  FAIL pin order on the south edge differs from flow/pins_release_1_0.txt at
       place 20: scan_out[10] where the reference has scan_out[15]

The pin script gives each group of ports a span of its edge, and the pin
placer orders the pins inside a span by their wires, so a new layout gets a
new order. The west edge kept its order in both layouts. The compact layout
now places the east and south pins itself from release 1.0's pin list
(``flow/pins_release_1_0.txt``, written by ``make pin-reference``): on the
south edge at release 1.0's x, whose span is the same, and on the east edge
at the same place along the core's height, scaled to the compact core and
put on the first free track of the layer above the previous pin. The
floorplan check now holds every edge to the order of that list
(``--pin-reference``), and its bad case shows it failing.

Compact-route-4 (DEF c7b628cc5ccd6bf2, built from the files of commit
eceb7c8) is the layout signed off below. Its pins keep release 1.0's order on
every edge, and the floorplan check with the pin list passes on the placed
and on the routed layout. Its tree met the limit but not the aim: the latest
sink, on an ungated branch of bank 0, arrives at 346.3 ps, and 353 of the
20,235 sinks arrive after 340 ps.

::

  clkbuf_leaf_0__022873_/Y (BUFx16f_ASAP7_75t_SL)   fanout 10       176.5
  clkbuf_3_0_0__022873_/Y  (BUFx10_ASAP7_75t_SL)    fanout 8, 28 fF 243.4
  clkbuf_5_0__f__022873_/Y (BUFx12f_ASAP7_75t_SL)   fanout 17       295.7
  clkbuf_leaf_5__022873_/Y (BUFx5_ASAP7_75t_SL)     22 sinks        344.3
  g_bank[0].u_bank.held_update[11]$_DFFE_PP_/CLK                    346.3

Over three placements that differ only in the grid or the pins,
compact-route-2 to -4, the latest sink came at 348.4, 327.7 and 346.3 ps: a change of the pins or
the grid moves it by about 20 ps, so placement alone does not hold the aim.
The tree has release 1.0's structure, and the step that the plan names for
this case, fewer cell levels below the clock gates and the upper levels, was
not tried yet.

``doc/images/cfm_top_compact_routed.png`` is the layout of compact-route-4,
drawn by ``make compact-picture-routed``: the abutting banks along the north
and south edges, the register-file column on the west edge, the dirty FIFO
upright east of the banks, and the clock nets by layer.

Compact-route-4 is no longer the compact layout: the tree of trial
compact-tree-1, on the same placement, replaced it (run record Clock tree of
the compact derivative), and run signoff-2.0 signed off that layout (run
record Sign-off of the three levels).
