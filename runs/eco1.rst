Release 1.1 ECO
===============

Release 1.1 changes two reset values (CLOSE_THRESHOLD 0x00000008 in place of
0x00000020, ID 0x43464D02 in place of 0x43464D01) as a functional ECO on the
routed release 1.0 layout. The RTL, constraints and flow scripts of release
1.0 stay as they are. The patches in eco/eco1 are applied to a copy of the
sources, which is synthesized with the release 1.0 synthesis script, and an
ECO stage builds the changed logic into the routed database.

The runs below started from the route-8 database as the release clone built
it (commit 6564f47, the database whose DEF has SHA-256 e44c9bd5fcfd67cd), with
the ECO scripts of the working tree at a78adeb and the commits before it.

Changed registers
-----------------

The patched netlist (107,156 cells, 20,529 of them registers, as many as
release 1.0) was compared with the release 1.0 netlist register by register,
with registers paired by name and every compare point swept. Six points
differ and every other point is proved equal::

   point sweep: 6 points differ, the rest are equal
   register u_apb_regs.read_data[0]$_DFFE_PP_
   register u_apb_regs.read_data[1]$_DFFE_PP_
   register u_apb_regs.close_threshold[3]$_DFFE_PP_
   register u_apb_regs.close_threshold[5]$_DFFE_PP_
   register u_cdc.core_settings[3]$_DFFE_PP_
   register u_cdc.core_settings[5]$_DFFE_PP_

No output port differs, because the APB read data leaves the block from the
read_data registers. No flop is added, so the scan chains and the clock tree
keep their sinks.

The diagnosis list of the tool named only four of the six points in some
runs, although its count was six. The list of points is therefore taken from
the sweep's own reason, which names every point and its count, and the
comparison fails where the two disagree.

Cones
-----

The fan-in cone of each changed register was traced in the patched netlist
back to registers, clock gates, macros and input ports (94 leaves).

==================================== ===========
Register                             Cone cells
==================================== ===========
u_apb_regs.read_data[0]              49
u_apb_regs.read_data[1]              54
u_apb_regs.close_threshold[3]        80
u_apb_regs.close_threshold[5]        81
u_cdc.core_settings[3]               12
u_cdc.core_settings[5]               8
all six, shared cells once           143
==================================== ===========

The cones share the APB address decode and the write checks of the
watermarks. The two core_settings cones copy the reset buffer chain of the
core reset (OR2, INVx5, HB1, BUFx8 in the patched netlist), which then drives
only these cones.

In the database the 143 cells are new, and take over the six D pins. The old
logic that then drives nothing was removed: 28 cells, 20 gates of the old
cones and 8 hold buffers that served their D pins. The rest of the old cones
still drives other registers and stays.

Goals
-----

The goals of the ECO configuration were set from these sizes before its
sign-off run:

- cells_added at most 163: the 143 cone cells and up to 20 hold or repair
  buffers for the six D pins and the new input nets.
- cells_removed at most 28: the sweep of the old cones.
- cells_moved 0: every start cell is LOCKED while the new cells are placed.
- nets_rerouted at most 550: twice the 272 nets whose pins the ECO changes,
  since the router also takes up neighbours in congested places.
- die_area_um2 between 75,873 and 75,874.5: the outline of release 1.0.
- bench_close_cycles 16: CLOSE_THRESHOLD plus 8 cycles at the new reset value.

eco1-1: one pass
----------------

The first ECO stage placed the cones near their fixed pins, cleared the fill
and decap cells in a window of 4 um and one row around each, legalized the
new cells with every other cell LOCKED, and routed the 272 touched nets
incrementally. Setup and hold of the cones were then repaired on extracted
parasitics in the flow's constraints, with every other cell and net held.
The repair found nothing to do at a hold margin of 10 ps. An earlier trial
at 20 ps margin inserted 36 buffers, for endpoints outside the cones whose
release 1.0 slack lies between 10 and 20 ps, and was not kept.

The sign-off run of this layout (all groups but the function groups) passed
every group but one::

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.010962 ns (at least 0), u_cdc.settings[5]$_DFFE_PP_/QN
         to u_cdc.core_settings[5]$_DFFE_PP_/D; 3 of 43622 endpoints miss, by 0.02464 ns in all

In shift mode scan_clk clocks the APB and the core registers together, and
the path from the APB settings register into the core copy becomes a short
hold path. Release 1.0 repairs shift-mode hold in a stage of its own, which
the ECO stage had not repeated, and the sweep had removed the hold buffers
that served the old D pins.

eco1-2: cones, then shift-mode hold
-----------------------------------

A second pass loads the ECO database with the shift constraints and repairs
hold on the ECO's own nets and cells alone, again on extracted parasitics.
It inserted 16 hold buffers (BUFx2 and BUFx4), routed the changed nets and
placed the fill again.

============================= ============= ========== ==========
Figure                        release 1.0   eco1-1     eco1-2
============================= ============= ========== ==========
setup, func SS (ps)           +77.8         +77.7      +77.8
setup, func FF (ps)           +218.2        +218.1     +217.9
setup, shift SS (ps)          +4,690.0      +4,689.8   +4,689.8
hold, func FF (ps)            +9.9          +9.9       +9.9
hold, func SS (ps)            +30.7         +30.7      +30.7
hold, shift FF (ps)           +9.9          -11.0      +9.9
hold, shift SS (ps)           +30.7         +12.5      +30.7
cells_added                   --            143        159
cells_removed                 --            28         28
cells_resized, cells_moved    --            0, 0       0, 0
nets_rerouted                 --            343        368
============================= ============= ========== ==========

The frozen table keeps ports, pins, pin_order, outline, clock_tree and
placement, with the 28 removed cells listed under except, and the layers V7,
M8, V8 and M9, which hold only the power grid and which the ECO leaves
untouched. The signal layers M1 to M7 changed where the touched nets run
(13 shapes on M7), so they are not kept. Fill and decap cells are not counted
as placement changes by the check.

The ECO layout of eco1-2 passed the project's own checks: routed equivalence
with the patched RTL, 16 scan chains shifted (4,127 bits), clock targets and
the skew schedule, cell shares (hold buffers 6.50%, SLVT 10.54%) and the
four-state runs of the patched RTL. The sign-off groups lock, design, bench,
gatesim, slack and frozen passed on it, and its goals from the bench and the
frozen check were met.

What was not checked on these runs: the mutants and coverage of the patched
copy ran on the sources alone (27 of 30 and 18 of 20, 100% of lines and
branches), and the complete sign-off of both releases from a clean checkout
is the release run below.
