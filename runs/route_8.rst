Closing sign-off (route-8)
==========================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
6564f47 in 87 minutes and wrote runs/signoff.csv. Against route-7 the APB
tree's shift clock comes from its own scan_clk chain with eleven delay
buffers in front of the APB mux, not from a tap on the core tree, and
signoff/pending is empty (runs/insertion.rst gives the cause of the
insertion gain).

::

  SIGNOFF PASS cfm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           drop/VDD 2.3893 % (at most 3), drop/VSS 2.1691 %
  PASS  coverage     lines 692 of 692, branches 322 of 322
  PASS  mutants      all 28 of 30, control 18 of 20
  equivalence-routed: pass   scan-chains: pass   scan-shift: pass
  clock-check: pass          cell-check: pass    four-state: pass
  PASS insertion: core_clk at SS, 20235 sinks, 0 over 350 ps, worst 344.8 ps
  PASS schedule: slot SRAM clock pins at SS, every pin within 15 ps of -40 ps, worst -35.2 ps
  PASS schedule: shift balance at SS, mean +1.2 ps within 15 ps of +0 ps

============================================ ============== ==============
Figure                                       route-7        route-8
============================================ ============== ==============
setup slack, worst (func, SS)                +115.6 ps      +77.8 ps
hold slack, worst of both modes (FF)         +10.4 ps       +9.9 ps
insertion delay, latest core_clk sink (SS)   352.5 ps       344.8 ps
balanced core_clk arrival (SS)               328.6 ps       324.1 ps
slot SRAM pins from -40 ps (SS)              -3.5 to +3.0   -3.9 to +4.8
shift balance, APB mean (SS)                 +4.0 ps        +1.2 ps
hold buffers, SLVT share                     6.31%, 10.58%  6.50%, 10.54%
standard-cell area                           17,234 um2     17,271 um2
static drop, VDD                             2.39%          2.39%
============================================ ============== ==============

The worst setup path runs from the m_axis_tready port into the splice
output register (u_splice.out_data[118]), at +77.8 ps; its cause was not
traced in this run. After it, ``make
skew-schedule``, ``make handoff``, ``make integration-figures`` and ``make
picture-routed`` ran on the same clone and wrote doc/skew_schedule.rst,
doc/integration_figures.rst and the layout picture.

``signoff run signoff/cfm_top.toml --release`` was started beside the
recorded run, on the same layout, and was killed by the machine after 8
minutes with no verdict; with two sign-off runs and their tools in memory
together, it was the one that ended. It was not run again.
