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

Release run
-----------

Run release-1.1 is one ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit d6ac14d, with build/ empty. It rebuilt release 1.0, whose
final DEF has SHA-256 e44c9bd5fcfd67cd as route-8's, and gave SIGNOFF PASS
for cfm_top with every figure equal to those recorded for route-8. It then
built the ECO, whose final DEF has SHA-256 97dbbc621e9aac88 as in eco1-2, and
gave SIGNOFF PASS for cfm_top_eco1::

  SIGNOFF PASS cfm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfm_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts. signoff/pending was empty. The
sign-off runs ran one at a time at -j 8; the memory in use on the machine
stayed under 24 GB of 47 in the samples taken.

======================================= ============ ============
Part                                    Wall time    Result
======================================= ============ ============
synthesis and flow to GDS, release 1.0  about 13 min built
sign-off run, cfm_top                   77 min       SIGNOFF PASS
five other own checks, release 1.0      under 1 min  pass
clock targets and skew schedule, 1.0    23 min       pass
ECO layout, release 1.1                 3 min        built
sign-off run, cfm_top_eco1              84 min       SIGNOFF PASS
four other own checks, release 1.1      under 1 min  pass
clock targets and skew schedule, 1.1    27 min       pass
whole ``make signoff``                  227 min
======================================= ============ ============

The five other own checks of release 1.0 are routed equivalence, scan
chains, scan shift, cell shares and four-state; those of release 1.1 are
routed equivalence with the patched RTL, scan shift, cell shares and
four-state of the patched RTL. The flow's time is the rest of the whole after
the parts that own_checks.txt records in minutes. A mutation run of the
release 1.1 configuration at -j 4 ran beside the flow and the start of the
cfm_top sign-off, and function runs of another checkout at -j 4 beside much
of the cfm_top sign-off. The release run below and a CI run ran beside the
own checks of the ECO layout.

================================ ============== ==============
Figure                           cfm_top        cfm_top_eco1
================================ ============== ==============
setup, func SS (ps)              +77.8          +77.8
setup, func FF (ps)              +218.2         +217.9
setup, shift SS (ps)             +4,690.0       +4,689.8
hold, func and shift FF (ps)     +9.9           +9.9
hold, func and shift SS (ps)     +30.7          +30.7
synthesized cells                107,680        107,135
routed standard-cell area (um2)  17,271.0       17,281.1
wire length (um)                 1,366,211      1,368,070
workload power at TT (mW)        162.60         162.60
IR drop, VDD                     2.39%          2.39%
hold-buffer area, SLVT share     6.50%, 10.54%  6.50%, 10.54%
cells added, removed, moved      --             159, 28, 0
nets rerouted                    --             368
mutants caught, all and control  28/30, 18/20   27/30, 18/20
================================ ============== ==============

The recorded figures of both configurations are in runs/signoff.csv, committed
in 1fb2eac. ``signoff run signoff/cfm_top_eco1.toml --release -j 8`` then ran
on the same clone at 1fb2eac, which adds to d6ac14d only that record, a make
target for the integration tables of release 1.1 and the name of the make
target in the text of two generated documents, with the ECO layout, its
synthesized netlist and the release 1.0 database as start. It gave::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS cfm_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 82 minutes, with the goals and the record of the run above, and its
report marks the run as a release. It overlapped the own checks of the ECO
layout, a CI run and a first build of the two hand-offs, but no other
sign-off run.

Port slacks of release 1.1 against release 1.0
----------------------------------------------

The port tables of the two hand-offs built on the clone of run release-1.1
(Hand-off views, section Release 1.1) show two large moves at func SS. The
worst m_axis_tuser setup slack falls from 240.5 to 231.7 ps, and apb_pslverr
from 5,723.2 to 5,564.3 ps. Those tables come from the router's timing session
of the committed constraints on each final layout, with the sign-off run's SS
extraction. The sign-off runs of run release-1.1 time the same ports with their
own timer and give 258.0 and 257.9 ps for m_axis_tuser[1], and 5,720.5 and
5,569.9 ps for apb_pslverr. The sign-off reports print neither path, so both
were timed again in OpenSTA 3.1 with each run's netlist, SS parasitics,
libraries and effective constraints. That session gave the sign-off slacks to
0.001 ps, and its stage delays are quoted below.

Every port budget is set against the register clock pin nearest the mean clock
arrival. The output delays (470 ps and 4,000 ps) and the 30 ps uncertainty are
the same in both releases, but the reference register is not. The ECO leaves
the clock tree as it was: the same 983 clock buffers, no clock net routed
again, and no clock net whose capacitance changed by more than 0.54 fF. The
new wires still shift register arrivals by tenths of a ps (apb_clk at
u_clock_reset.apb_rst_pipe from 95.06 to 95.34 ps), and that is enough for both
timers to pick another reference. The pick was not traced register by
register.

The worst m_axis_tuser path starts at u_splice.out_data[1] in both releases:

============================================ =================== ====================
Stage (ps)                                   release 1.0         release 1.1
============================================ =================== ====================
core_clk at u_splice.out_data[1]/CLK         327.6               327.6
CLK to m_axis_tuser[1] (3 cells, same nets)  184.8               184.8
reference register (router)                  g_bank[3].u_bank    g_bank[4].u_bank
                                             .held_update[78]    .entry_value[3][114]
early clock at the reference (router)        283.4               282.5
reconvergence credit (router)                26.7                18.7
setup slack (router)                         240.5               231.7
setup slack (sign-off)                       258.0               257.9
============================================ =================== ====================

The cells and data nets of this path are unchanged, with their wiring and
parasitics, and its launch clock moved by 0.05 ps. The whole move is in the
reference. The release 1.0 reference shares the clock tree with the launching
register down to clkbuf_3_3_0__022873_. The release 1.1 reference sits behind
the clock gate of bank 4 and shares it only down to clkbuf_0__022873_. The
router's timer credits the common part of the two clock paths, so the credit
falls by 8.0 ps, and the early clock at the new reference is 0.9 ps earlier.
The sign-off timer takes the late arrival at the reference pin with no credit,
and there the slack moves by 0.1 ps.

The apb_pslverr path starts at u_clock_reset.apb_rst_pipe in both releases:

============================================ =================== ====================
Stage (ps)                                   release 1.0         release 1.1
============================================ =================== ====================
apb_clk at u_clock_reset.apb_rst_pipe/CLK    95.1                95.3
CLK to QN, load on net _020503_              62.5 (1.1 fF)       176.3 (22.8 fF)
wire and _138091_ (NOR2xp33)                 19.5                53.7
rebuffer5270, _158119_, output614, wires     167.6               170.1
data arrival at apb_pslverr                  344.6               495.4
reference register (router)                  u_clock_reset       u_cdc
                                             .apb_rst_pipe       .apb_snapshot[33]
early clock at the reference (router)        79.6                79.8
reconvergence credit (router)                14.9                9.2
setup slack (router)                         5,723.2             5,564.3
setup slack (sign-off)                       5,720.5             5,569.9
============================================ =================== ====================

The ECO connects its new NOR2 eco1_cell_111, which combines the QN of
apb_rst_pipe with scan_mode for the new cones, to that QN (net _020503_). The
cell is placed at (19.8, 57.5) um, 157 um south of the register at (1.8, 214.9)
um, and the net was routed again from 1.8 um on M2 and M3 to 175.4 um, mostly
on M7. Its extracted capacitance rose from 0.18 to 20.96 fF and its resistance
from 144 to 2,668 ohm. The register's clock-to-QN delay grows by 113.8 ps, and
the 293 ps slew at QN slows the wire and _138091_ by 34.1 ps. The cells after
it change by 2.6 ps in all, partly because the worst edge turns from a falling
to a rising QN. With the launch clock 0.3 ps later, the data arrive 150.8 ps
later in the OpenSTA session and 153.5 ps later in the router's (taken from its
slack, clock delay and credit). The router's reference moves from the launching
register itself, with the full credit of 14.9 ps, to u_cdc.apb_snapshot[33] on
another leaf of the APB tree, for 5.6 ps less credit and 0.2 ps later early
clock. apb_pready starts at the same register and moves with it (5,723.7 to
5,566.2 ps).

Every budget is still met. Note that the slew at eco1_cell_111/A is the worst
of release 1.1 at func SS, 301.0 ps against the 320 ps limit. The router's
figures were read from its port tables and not timed again, and the moves at
TT and FF were not analysed.

Mutant 22 of the patched copy
-----------------------------

The mutation check of the patched copy drew the same 50 mutants as release
1.0's in run release-1.1 (the change named for each number is the same), and
caught 27 of 30 over all modules and 18 of 20 in control logic. Mutants 8, 23, 90 and 106 change no port behaviour, as
runs/mutants.rst shows for release 1.0 (in this draw 90 holds the valid of
bank 6's held request at 1, which only keeps that bank's clock gate open).
Mutant 22 was new::

  note: survivor 22 (all): build/eco1/rtl/cfm_slot_bank.sv:269: bit 110 of
  'entry_value[entry]' inverted, in the logic of g_bank[7].u_bank.fold_base

It inverts bit 14 of the ask field of entry 2 of bank 7 as that entry feeds
the base of a fold. The only fold in the bench that left ask out of its mask
(the bank bursts step of the alternate run) was always followed, before the
drain, by a fold to the same instrument that wrote ask again. Whether the
mutant reached a record therefore rested on a random update at the end of
the episode, which release 1.0's bench happened to make and the release 1.1
bench, with CLOSE_THRESHOLD at 8, did not.

The design check allows twelve bench runs and the bench has twelve, so the
alternate run of the release 1.1 bench now ends with a further step. For each
of bid, ask and last, four dirty instruments in every bank get an update with
the field in the mask, and one of them a second update without it, one to
five beats after its first, while the first is still in flight. Nothing else
reaches that instrument before its record is drained and compared at the
ports. The steps before it, with their stimulus and random draws, are
unchanged, and the run grows from 7,868 to 16,359 cycles. With bit 110
inverted for entry 2 of bank 7 in a scratch copy of the RTL, the alternate
run failed in the new step and every other run passed::

  BENCH FAIL record for instrument 479, run of 3 from 0000000116f4, differs:
  ask f569e064/f569a064 (expected/seen) (updates without bid onto in-flight
  updates, four instruments at once, every bank, cycle 9815) (8 errors)

One inverted bit of bid, ask or last (bits 78, 110 and 142) in each of the 32
entries of the eight banks failed the alternate run in all 96 scratch copies.
The groups lock, design, bench, mutants and coverage of the release 1.1
configuration then passed on the patched copy: 28 of 30 mutants caught over
all modules, 18 of 20 in control logic, 710 of 710 lines and 334 of 334
branches covered, and the bench figures (9,228 cycles, CLOSE 16 cycles)
unchanged. The later groups were not run with this bench, and the release
run above used the bench before it. The new step never folds onto an entry
whose write waits for the port behind a drain.
