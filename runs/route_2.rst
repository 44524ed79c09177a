Memory clock pins behind their own buffers
==========================================

Four layouts were made between the first routed layout and the whole
sign-off run of commit 66b4563, each judged by the project's own clock check
(``make clock-check``) rather than by a whole sign-off run.

The first of them hung the memory clock pins by arrival window alone. On a
new placement only branches far from most memories arrived in the window, and
the dirty FIFO was hung 256 um from its branch. Setup after the tree then
missed by 693 ps from the slot SRAMs, and hold repair added 33,478 buffers
(16% of the standard-cell area). The branch was then chosen by distance and
arrival error together, which did not help: the walk for branches started at
the clock mux, and the tree builder had copied the mux and split the tree among
the copies, so the walk saw 115 of 577 ungated branches. It now starts at the
clock port.

With every branch in view, each memory clock pin got a buffer beside the
chosen branch's driver, so that the wire to the macro no longer loads the
branch. The buffer and its wire took about 55 ps more than the 25 ps that the
choice allowed, so the buffers are moved to a branch that makes up for the
delay measured behind them.

=========================================== ============ ============
Figure (SS, extracted, mode func)           route-1      route-2
=========================================== ============ ============
insertion delay, worst core_clk sink        417.0 ps     327.0 ps
core_clk sinks over 350 ps                  765          0
core_clk port-register skew, SS             106.7 ps     21.2 ps
core_clk port-register skew, FF             48.5 ps      16.7 ps
flop arrivals around the balanced arrival   -23.7/+83.5  -11.8/+12.7
slot SRAM clock pins, intent -40 ps         -33 to -11   -86 to -19
register files and FIFO, intent 0           +40 to +99   -1 to +7
=========================================== ============ ============

The slot SRAM pins still spread over 67 ps, so the schedule's 15 ps window
around their intent is missed. The flow estimates the arrivals from placement,
and the routed arrivals of those pins differ from the estimate by up to 50 ps.

The route-2 layout was made by the flow of commit 66b4563 with one round of
the move and a micron counted as 1 ps. The commit has three rounds and counts
a micron as 0.5 ps, and its own layout is the one of the whole sign-off run
(route-3).
