Integration notes
=================

``cfm_top`` is a hard block with one supply pair (VDD, VSS) and four copies in
the NIC, one for each consumer port. This document lists what the NIC top
level needs to place, connect and time it.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - s_axis_*, apb_*, apb_clk,
     - west
   * - apb_rst_n, core_rst_n
     - 
   * - m_axis_*, dma_fill_level
     - east
   * - core_clk
     - south edge, at the southwest corner
   * - scan_*
     - south

Data flows west to east, so the normalizer should sit west of the block and
the DMA engine east of it.

Clocks and resets
-----------------

core_clk must arrive at the southwest corner pin from the NIC clock spine. The
block's insertion delay to every core_clk sink is held at or below 350 ps at
SS, and the four instances are built alike so that their arrivals balance.
apb_clk is asynchronous to core_clk. The clocks must run while a reset is
asserted. core_rst_n must stay low for at least 64 core_clk cycles and
apb_rst_n for at least 4 apb_clk cycles. Both are asynchronous at the pins and
synchronized inside the block.

Port budgets
------------

The budgets below count from the mean clock arrival at the block's port
registers, and every port has a register directly behind it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (func)
     - Clock
   * - s_axis_*
     - 375 ps input and output delay
     - core_clk
   * - m_axis_*
     - 470 ps input and output delay
     - core_clk
   * - dma_fill_level
     - 515 ps input delay
     - core_clk
   * - apb_p*
     - 4 ns input and output delay
     - apb_clk
   * - scan_in, scan_out
     - 40% of the period (func), 4 ns (shift)
     - scan_clk in shift

Each port is specified with a BUFx2_ASAP7_75t_L driver and a 5 fF load.

Modes
-----

Two constraint sets are delivered, one for each mode: ``func`` (scan_mode and
scan_en at 0) and ``shift`` (both at 1, scan_clk on every flip-flop). Capture
at speed is not a mode of this block.

Hand-off views
--------------

The hand-off consists of the GDS, the LEF abstract, Liberty timing views for
SS, TT and FF, the netlist, SPEF, the constraints of both modes, the skew
schedule and the timing and IR reports. ``make handoff`` builds the views from
the routed design into ``build/handoff``, as the hand-off views document
describes. The Liberty views are written in one session for each corner from
constraints without set_driving_cell, because the model writer counts the
port's driving cell into every arc otherwise. Both constraint files source the
sign-off helper that places port budgets at the mean clock arrival, so the top
level needs that helper to read them.

Supplies
--------

VDD and VSS are block pins on the M9 straps, 1.6 um wide and 21.6 um apart in
each net. The drop analysis feeds each net at points 50 um apart along every
one of its M9 straps, as bumps or a top-level grid on M9 would. The macro
powers of the requirements (3 mW for each 256x128 SRAM, 2 mW for the FIFO and
1 mW for each register file) are added to the workload power.

Scan
----

Sixteen chains of 1,283 or 1,284 flops run from scan_in[i] to scan_out[i].
Each scan output is gated by scan_mode, so it is 0 in functional operation.
The scan document gives the chains, their inversion and the shift timing.
