Whole sign-off of commit 66b4563, and the fixes that followed
============================================================

``make signoff`` at commit 66b4563 rebuilt the flow to GDS and ran the whole
sign-off (``signoff run signoff/cfm_top.toml -j 4``, 73 minutes on a shared
machine). It ended in SIGNOFF FAIL with 25 groups passed and four failed:

::

  FAIL  electrical   port_buffers: 16 ports meet logic with no buffer or pad
                     between: scan_out[0], scan_out[10] and 14 more
  FAIL  slack        hold/shift/SS: -0.14183 ns, g_bank[5].u_bank.drain_hold_data[210]
                     to u_splice.stage_data[61]/SI; 2079 of 43622 endpoints miss
  FAIL  ir           drop/VDD: 4.2969 % (at most 3), 30.1 mV at
                     u_elastic_buffer.g_lane[2].u_regfile.u_macro (5.26, 139.68)
                     drop/VSS: 3.5959 %, 25.2 mV at the same register file
  ERROR record       runs/signoff.csv has no row for cfm_top

Setup passed at every corner in both modes (worst +66.9 ps, func at SS), and
functional hold passed (worst +3.6 ps at FF). Clocks, constrained, exceptions
and sdc now passed, as did DRC (0 violations, 115,295 markers of the 14 rules
that stock blocks break too) and the mutants (28 of 30 and 17 of 20).

Causes and fixes
----------------

- Shift hold on 2,079 scan paths: the tree builder had copied the core clock
  mux and split the tree among the copies. In functional mode core_clk reached
  the copies balanced, but in shift mode scan_clk reached them through the
  buffers that repair had put on its wire, up to 150 ps apart. The tree is now
  built without copies of gates (commit 7c0bb3b).
- Scan output ports: each AND gate with scan_mode drove its port directly, and
  a port buffer now follows it (commit 0dae625).
- Drop: the supplies were fed 50 um apart along every M9 strap, and the west
  edge, with the four register files and the ingress registers, was the
  farthest from the feed through the 21.6 um mesh of M8 and M9. The layout of
  commit 0dae625 was then remade with M8 and M9 at a 10.8 um pitch (route-5):
  ``signoff run --only power,ir`` read 2.39% (16.7 mV) on it, at 162 mW of
  workload power, most of it the macros'.
- Record: the first run of a configuration writes runs/signoff.csv with
  ``--record``, and make signoff takes ``SIGNOFF_RECORD=--record`` for it.

The layout of commit 0dae625 (route-4) was judged in a sign-off run that was
stopped after 42 minutes, once its findings were known. Shift hold then
failed on 57 paths from APB flops into core flops (worst -136 ps at SS) and on
31 APB outputs (-33 ps): the repair after global routing buffered the scan_clk
wire to the core clock mux again after the trees had been balanced, which
moved the core tree in shift mode 170 ps later. The scan_clk nets and buffers
up to the muxes are now kept once the balance is made (commit 4879987).
Functional hold missed by 4 and 7 ps at TT and FF on one path from scan_in[5].
