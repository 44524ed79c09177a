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
output register (u_splice.out_data[118]), at +77.8 ps. Read from the
sign-off run's func SS setup report of this run:

- The port's budget is 470 ps against the reference register
  u_dispatch.u_merge_buffer.dirty[359], whose clock arrives at 329.4 ps, so
  the data enters at 799.4 ps: the top level has half of the period.
- Inside the block the path takes 298.5 ps: the port's wire (2.2 ps), two
  buffers of hold repair (30.4 and 27.3 ps), an inverter and an AND2
  (25.5 ps), a fan-out tree of six inverters and one HB1xp67 (183.8 ps)
  that carries the enable to the splice output register's 256 data bits,
  and an AO32 (29.3 ps) into the flop.
- The capturing flop's clock arrives at 284.7 ps, 44.7 ps before the
  reference register's, which the budget does not allow for.

The path is met; nothing was changed for it. A later run that needs the
margin could give the tready fan-out a register stage or place the splice
output register nearer the reference arrival. After it, ``make
skew-schedule``, ``make handoff``, ``make integration-figures`` and ``make
picture-routed`` ran on the same clone and wrote doc/skew_schedule.rst,
doc/integration_figures.rst and the layout picture.

``signoff run signoff/cfm_top.toml --release`` was started beside the
recorded run, on the same layout, and was killed by the machine after 8
minutes with no verdict; with two sign-off runs and their tools in memory
together, it was the one that ended.

Release run
-----------

The release run was then started again, alone, on the same clone and
layout, with 8 jobs, and ended in 30 minutes:

::

  signoff run signoff/cfm_top.toml --release -j 8 -D routed=<the clone's flow results> \
    -D synthesized=<the clone's synthesis folder> --out build/signoff_release/cfm_top

  PASS  goals        4 of 4 items passed
  PASS  record       21 of 21 items passed
  PASS  mutants      2 of 2 items passed (all 28 of 30, control 18 of 20)
  SIGNOFF PASS cfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json carries ``"release": true``. Against the recorded run it
also judged the record group, which compares the figures with those that
route-8 wrote to runs/signoff.csv: all 19 figures lay within their
tolerances, and all but the core area (74,679 against 74,678 um2 recorded)
were equal, among them setup +77.8 ps, hold +9.9 ps, power 162.6 mW and
cell area 17,271 um2. The clone's
checkout then differed from 6564f47 only in the files that route-8 and the
generators after it had written (runs/signoff.csv, doc/skew_schedule.rst
and doc/integration_figures.rst), which 892d7e2 committed.
