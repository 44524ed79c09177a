First routed layout and its sign-off run
========================================

The flow was taken past placement for the first time: scan chains stitched
after global placement, the clock tree with the memory clock pins hung on early
branches, global and detailed routing, fillers and the merged GDS. The run
started from the RTL of commit 9fd5668 and the flow of the working tree
between commits d84a74f and 688819d. It differs from 688819d only in the
functional constraints, where the false paths on scan inputs fed from the
other clock domain were still missing. The flow took about 15 minutes at
eight threads, and detailed routing ended with no violation after five
iterations.

The whole sign-off run (``signoff run signoff/cfm_top.toml -j 3``, about 90
minutes) was made on a copy of this layout. Its lines for the groups that
failed:

::

  FAIL  structure    constant_output: m_axis_tuser[2], m_axis_tuser[3]
  FAIL  slack        hold/func/SS: -0.14411 ns, scan_lockup_15_1/Q to
                     u_dispatch.u_merge_buffer.dirty[1780]$_DFFE_PP_/SI
                     hold/shift/SS: -0.21139 ns, u_cdc.settings[12]$_DFFE_PP_/QN to
                     u_cdc.core_settings[12]$_DFFE_PP_/D; 53 of 43622 endpoints miss
                     output_hold/shift/SS: -0.1106 ns, u_apb_regs.read_data[3]$_DFFE_PP_/QN
                     to apb_prdata[3]; 34 of 338 endpoints miss
  ERROR power, ir    the workload fails on the final netlist: scan_out ffff in
                     functional mode
  FAIL  gatesim      final/test=*: scan_out efb5 in functional mode
  FAIL  clocks       port_skew/func/SS/core_clk: 0.0837 ns (at most 0.04705),
                     u_ingress.s_axis_tready$_DFF_P_/CLK; slew/func/TT: 118.76 ps
                     (at most 60); 86 of 20531 pins over
  FAIL  exceptions   3 exceptions without a reason, 12 that match no path
  FAIL  constrained  no bound on the paths to u_cdc.apb_snapshot[165]$_DFFE_PP_/SI
                     and u_dispatch.u_merge_buffer.dirty[1780]$_DFFE_PP_/SI

Setup passed in both modes at SS, TT and FF, by +6.5 ps at worst. Design,
size, placement, grid, crossings, LVS, equivalence, parasitics, electrical,
corners, coverage, macros, bench, rtl, routing, sdc, DRC and mutants passed.
The record check failed too, because no run had yet written runs/signoff.csv.
The constraints were edited while this run was in progress, so the line
numbers of the exception findings refer to a version between commits, and
those two findings were judged again in the next whole run.

Causes and fixes
----------------

- scan_out: the testbench holds scan_out at 0 in functional operation, and the
  stitched chains drove it. Every scan output now leaves through an AND gate
  with scan_mode.
- Shift-mode hold: scan_clk reached the APB tree about 280 ps before the core
  tree (178 ps against 457 ps at one pair of flops at SS), so every path from
  an APB flop into a core flop, and every APB output, missed hold in shift
  mode. Delay buffers now go in front of the scan input of the APB clock mux
  until the two trees arrive within 12 ps in shift mode.
- Functional hold into a scan input across the domains, and the crossing
  check's missing bound: these paths are now bound like the other crossings.
- Clock slew and port skew: the memory clock pins were hung straight on tree
  branches, and the wire to each macro slowed every flop behind that branch.
  The project's own clock check on the same layout gave 417 ps of insertion
  delay (765 of 20,235 sinks over 350 ps) and 107 ps of skew across the
  core_clk port registers at SS. Each memory clock pin now has its own buffer.
- Constant outputs: m_axis_tuser[3:2] are 0 by the interface definition and
  are listed under the allowed constant outputs.

Hold buffers took 6.77% of the standard-cell area (13,810 cells), and SLVT
9.05% of the cells, by the project's cell check on this layout.
