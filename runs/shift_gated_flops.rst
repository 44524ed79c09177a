Gated flops in shift mode
=========================

The project's clock check (``make clock-check``) timed shift mode on the
route-6 layout (``build/flow_d``) without the 11,064 flops behind the eight
bank clock gates. The shift constraints hold scan_en at 1 by case analysis,
and scan_en also drives the test enable (SE) of every bank clock gate. With
SE held at 1 the timer passes no rising edge from CLK to GCLK, so the gated
flops and the tree below each gate had no arrival. The check only noted them
and measured the shift port skew on 671 of the 687 port registers:

::

  pin  scan_clk  gate  out  ICGx2_ASAP7_75t_SL  -  none  none  ...  g_bank[0].u_bank.u_clock_gate.u_icg/GCLK
  pin  scan_clk  flop  in   SDFHx1_ASAP7_75t_L  -  none  none  ...  g_bank[0].u_bank.drain_hold_data[0]$_DFFE_PP_/CLK
       arrivals: mode shift at SS, 11064 sinks of scan_clk have no timed rising edge, first g_bank[5].u_bank.drain_hold_data[18]$_DFFE_PP_/CLK
       port skew: scan_clk in mode shift at SS, 671 port registers, skew 90.7 ps (listed only)

The sign-off command clocks these flops in shift mode. In its timing table
for shift mode at SS, all 20,552 register rows are marked as clocked, and
20,531 sink rows carry a scan_clk arrival, among them all 11,064 gated flops
(412.1 to 438.1 ps). It times 43,622 hold endpoints in shift mode against
43,643 in functional mode, and every gated flop is timed for setup and hold
at D and at SI (22,128 checks of each kind). The worst hold among them
is +21.3 ps from scan_in[11]. The hold and setup reports list only the five
worst paths each, none of them to a gated flop, so the gated paths were found
in the table's slack rows:

::

  register  g_bank[0].u_bank.drain_hold_data[0]$_DFFE_PP_/CLK  0  0  1  0  0.031465  0.027181
  sink      scan_clk  g_bank[0].u_bank.drain_hold_data[0]$_DFFE_PP_/CLK  0.422993
  slack     min  hold  0  0.021316  g_bank[1].u_bank.entry_value[2][107]$_DFFE_PP_/SI  scan_in[11]

Fix
---

In shift mode ``scripts/clock_arrivals.tcl`` takes the case analysis off the
scan_en port, after the port registers are found, and sets 1 on the SE pin
of every scan flop instead (20,529 pins). The clock gates then see a free
test enable and pass the edge, while every scan flop still selects its scan
input as the constraints have it. The session stops if scan_en reaches
anything but those SE pins and the SE pins of clock gates, and a small
netlist in which scan_en also drives logic is seen to fail that guard.
``scripts/clock_paths.tcl`` times shift mode in the same way.

``scripts/check_clocks.py`` now fails any sink without a timed rising edge,
in every mode and corner, and fails the shift port skew if a port register
is untimed. The shift port skew is still listed against the 80 ps limit of
functional mode and not held to it. The bad case
``tests/cases/clock_arrivals/untimed_shift_SS.tsv`` (gated flops and a gated
port register without an edge) fails the new checks in
``make clock-check-bad``.

Result
------

``make clock-arrivals clock-paths clock-check skew-schedule clock-check-bad
FLOW_DIR=build/flow_d CLOCK_CHECKS_DIR=build/clock_checks_dev`` ran the
sessions at one thread each, four side by side, in about 8 minutes. The
figures below are for shift mode at SS, from the tables of the previous
script and of the fixed one on the same layout and parasitics:

=================================================== ================== ==================
Figure                                              Before             After
=================================================== ================== ==================
sinks with a timed rising edge                      9,500 of 20,564    20,564 of 20,564
gated flops timed                                   0 of 11,064        11,064 of 11,064
gated flops, late arrival (mean, range)             none               459.0 ps, 447.7 to 475.6
core_clk flops balanced in shift (count, mean)      9,137, 467.3 ps    20,201, 462.8 ps
APB tree against the core balanced arrival (mean)   -71.2 ps           -66.6 ps
shift port registers measured, skew                 671 of 687, 90.7   687 of 687, 90.7
=================================================== ================== ==================

The same holds at FF and TT, where every one of the 20,564 shift sinks is now
timed. The sign-off sink arrivals of the gated flops (mean 422.4 ps at SS)
lie between the early (399.4 ps) and late (459.0 ps) arrivals measured here,
so the two are not the same measure. The range of the gated flops, about
26 ps in the sign-off table and 28 ps here, agrees.

With every flop timed, the shift balance becomes a group of the skew
schedule. The APB tree arrives 66.6 ps before the core tree on the mean at
SS, where the mean must lie within 15 ps of 0, so ``make clock-check`` fails
on it. The worst shift hold path (u_cdc.settings[46] into
u_cdc.core_settings[46]) is -59.4 ps at SS and -72.4 ps at FF here. Delaying
the APB tree by that much would leave the hold from u_cdc.core_up into its
APB synchronizer, now +51.0 ps at FF, about 21 ps short. No slack of the
gated flops was compared path by path with the sign-off run, since the check
measures arrivals and not slack.
