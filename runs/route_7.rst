Scan clock, shift hold and the post-route clock ECO (route-7)
=============================================================

Route-6 failed shift-mode hold by 70.3 ps at FF on the APB settings flops
into their core capture flops, and the electrical check on a 516 ps slew of
scan_clk at the core clock mux. Both came from the unbuffered scan_clk wire
from its pin to the two muxes, and from delay buffers in front of the APB mux
that were sized on placement estimates of that wire. The own clock check
also missed the slot SRAM schedule (-87 to -22 ps against -40 +/- 15 ps),
because the memory clock pins were hung by placement estimates.

Changes
-------

- scan_clk has a chain of five BUFx6f on the line from its pin to the core
  clock mux, kept untouched by later repair.
- The APB mux's scan input took its clock from the core tree at the core
  mux, through a small head buffer, two BUFx16f on the line to the APB mux
  and an AND gate with scan_mode, so that the APB tree arrives with the
  core tree in shift mode. The branch was chosen by timing shift mode on
  the placed tree.
- A step after the tree (flow/shift_hold.tcl) repairs hold with the shift
  constraints alone, at the 10 ps margin of functional mode. The func
  constraints give the crossings no hold check and time the ports against
  their own clocks, so the flow's own repair never saw these paths.
- A post-route stage (flow/clock_eco.tcl) extracts the routed design, times
  shift mode, and trims every memory clock pin and the APB mux's scan input
  to within 4 ps of intent by sizing its buffer or adding one ahead of it,
  routes the changes and extracts again, in three rounds. It then repairs
  shift hold once more on extracted parasitics. The clock hook aims each pin
  12 ps early, since the trim can add delay cheaply but not take it away.
- The tree is built of SLVT buffers alone.

Development runs
----------------

Each flow run to GDS took two to four minutes. The figures are from a
timing session of the router on the final database and its parasitics, one
mode and corner at a time.

=============================================== ============ ============ ============ =============
Layout                                          Shift hold   Memory pins  APB tree in  Latest sink
                                                FF (ps)      from intent  shift mode   SS (ps)
=============================================== ============ ============ ============ =============
route-6                                         -72.3        -87 to +22   -67          349.0
scan chain, APB fed from a branch, no repair    -48.6        --           +17          351.7
  after the tree
with the shift hold step                        +8.2         --           +16          353.4
ECO moving pins between branches                --           -60 to +399  --           --
ECO trimming in place                           +11.0        -8 to +17    +5           386.0 (1)
APB from a level-2 branch, trim in place        +10.3        -4 to +11    +7           351.3
APB gate beside its branch, SLVT tree           +10.1        -3 to +4     +45          --
APB from the core mux through a buffer chain    +10.9        -4 to +4     +2           351.7
=============================================== ============ ============ ============ =============

(1) the APB gate hung 199 um from a level-1 branch, whose wire delayed most
of the tree by 30 ps.

Moving a pin to another branch after routing changes that branch's load and
every sink below it, so the ECO moves nothing and only trims.

Sign-off
--------

``make signoff`` on a clean clone of commit 2b4ab96, in 86 minutes:

::

  SIGNOFF FAIL cfm_top (not signed off): 26 passed; failed: slack, electrical, record
  FAIL  electrical   fail pending/slew/*: nothing fails under the pending row: remove the row
  FAIL  slack        fail pending/hold/shift/*: nothing fails under the pending row: remove the row
  FAIL  record       hold_slack_ns: 0.010397, recorded as -0.070332
  equivalence-routed: pass   scan-chains: pass   scan-shift: pass
  clock-check: FAIL (insertion 352.5 ps, 34 sinks over 350 ps)
  cell-check: pass           four-state: pass

The slack and electrical groups failed only on their pending rows, which
had nothing left to hold, and the record check on figures that moved.

============================================ ============== ==============
Figure                                       route-6        route-7
============================================ ============== ==============
setup slack, worst (func, SS)                +111.1 ps      +115.6 ps
hold slack, func, worst (FF)                 +6.0 ps        +10.4 ps
hold slack, shift, worst (FF)                -70.3 ps       +10.4 ps
scan_clk slew at the core clock mux (SS)     516 ps         within limits
insertion delay, latest core_clk sink (SS)   351.8 ps       352.5 ps
slot SRAM pins from -40 ps (SS)              -47 to +18 ps  -3.5 to +3.0 ps
shift balance, APB mean (SS)                 -66.6 ps       +4.0 ps
hold buffers, SLVT share                     4.79%, 9.99%   6.31%, 10.58%
standard-cell area                           16,984 um2     17,234 um2
workload power at TT                         162 mW         163 mW
============================================ ============== ==============

The sign-off run noted the false paths at lines 127 and 162 of the func
constraints as inside one clock, in need of the project's proof. The tap of
the core tree into the APB mux made core_clk reach the APB tree in the
netlist, which only case analysis on scan_mode shut off. Route-8 removes the
tap. The insertion miss is recorded in runs/insertion.rst.
