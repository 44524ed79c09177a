Whole sign-off of commit e90b3d9
================================

``make signoff FLOW_DIR=build/flow_d SIGNOFF_RECORD=--record`` ran the whole
sign-off on the layout that the flow of commit e90b3d9 made (the flow files
are those of commit 4879987, with M8 and M9 at a 10.8 um pitch and the scan
clock's buffers kept after the shift balance), and then the project's own
checks. It took 70 minutes for the sign-off command at four cores on a
shared machine and about 12 more for the own checks. The run wrote
runs/signoff.csv for the record check.

::

  SIGNOFF FAIL cfm_top (not signed off): 26 passed; failed: slack, electrical
  FAIL  slack        hold/shift/SS: -0.056843 ns, u_cdc.settings[46] to
                     u_cdc.core_settings[46]/D; 53 of 43622 endpoints miss
                     hold/shift/FF: -0.070332 ns; 54 endpoints miss
  FAIL  electrical   slew/func/SS: u_clock_reset.u_core_clock_mux.u_mux/B1 0.5164 ns
                     (at most 0.32), shift_delay_025414/A 0.4484 ns
  equivalence-routed: pass     scan-chains: pass     scan-shift: pass
  clock-check: FAIL            cell-check: pass      four-state: pass

============================================ ==========================
Figure                                       route-6
============================================ ==========================
setup slack, worst (func, SS)                +111.1 ps
functional hold slack, worst (FF)            +6.0 ps
shift hold slack, worst (FF)                 -70.3 ps, 54 endpoints
static drop, VDD                             2.39% (16.7 mV)
workload power at TT                         162 mW
router violations, DRC violations            0, 0
placed cells, standard-cell area             132,975, 16,984 um2
hold buffers, SLVT share                     4.79% of area, 9.99% of cells
insertion delay, worst core_clk sink (SS)    351.8 ps, 57 sinks over 350
core_clk port-register skew (SS, FF)         33.0 ps, 23.0 ps
mutants caught                               28 of 30, 17 of 20
============================================ ==========================

The remaining misses come from the scan clock. Keeping the scan_clk wire from
its pin to both clock muxes unbuffered held the shift balance against later
repair, but left a 516 ps slew at the core mux, and the delay buffers in front
of the APB mux were sized on placement estimates of that wire, so the APB tree
still arrives about 117 ps early in shift mode. The next fix is a buffered
scan_clk distribution built and kept before the balance is measured. The
insertion delay misses by 1.8 ps at 57 flops, and the slot SRAM clock pins
spread from -87 to -22 ps against their -40 ps intent. Each miss stands in
signoff/pending.
