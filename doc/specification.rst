Specification
=============

Qiqihar-CFM is the consumer-lag conflation merger of a market-data
distribution NIC, one instance for each consumer port. It forwards normalized
updates from a 256-bit AXI4-Stream to a 256-bit AXI4-Stream towards the
consumer's DMA queue, and while that queue is backed up it folds the updates
into one 256-bit last-value slot for each of 2,048 instruments. The block is
implemented flat, as one sign-off level named ``cfm_top``, on ASAP7, with
core_clk at 1.0625 GHz (941 ps). What is seen at the ports and in the
registers is given in the Interface document, and how each unit is built in the
Microarchitecture, Edge units and Registers and crossings documents.

Units
-----

=================== =========================== ===============================================
Unit                Module                      Content
=================== =========================== ===============================================
ingress             ``cfm_ingress``             west port registers, kind check, buffer write
elastic buffer      ``cfm_elastic_buffer``      128 x 256 bits in four 128 x 64 register files,
                                                read side, head register, occupancy
dispatch            ``cfm_dispatch``            state machine, cut-over, drain arbitration,
                                                episode registers, fence tokens
merge buffer        ``cfm_merge_buffer``        in-flight tags (four for each bank), instrument
                                                compare, dirty map of 2,048 flags
slot bank (x 8)     ``cfm_slot_bank``           request register, four in-flight entries with
                                                their merged values, port scheduler, merge,
                                                two 256 x 128 SRAMs, clock gate
dirty FIFO          ``cfm_dirty_fifo``          one 2048 x 39 SRAM, prefetch registers
splice              ``cfm_splice``              fill level register, drain bus, egress queue,
                                                east port registers and skid register
registers           ``cfm_apb_regs``,           APB3 slave, settings, counters, handshake
                    ``cfm_counters``,           crossings between apb_clk and core_clk
                    ``cfm_cdc``
clocking            ``cfm_clock_reset``         scan clock muxes, reset synchronizers
=================== =========================== ===============================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only inside
their wrappers (``cfm_sram_256x128``, ``cfm_regfile_128x64``,
``cfm_sram_2048x39``, ``cfm_clock_gate``, ``cfm_clock_mux``, ``cfm_sync``).

Bank count
----------

The instrument's low bits select the bank. With eight banks each bank holds
256 instruments in two 256 x 128 macros side by side, and with four banks 512
instruments in four macros, two deep. Eight banks are planned. The bank count
is chosen at the first synthesis as the one whose cell count lies nearest
50,000, and the choice is recorded in the run records.

Memories
--------

========================= ===== ============= ====================================
Macro                     Count Size (um)     Role
========================= ===== ============= ====================================
``fakeregfile_128x64``    4     8.36 x 33.6   elastic buffer, one write and one
                                              read port
``fakeram_256x128``       16    16.72 x 84.0  slots, one read-or-write port
``fakeram7_2048x39``      1     20.33 x 166.6 dirty FIFO, one read-or-write port
========================= ===== ============= ====================================

All three have only a typical Liberty view (218 ps clock to output, 50 ps setup
and hold). Timing derates them by 10%, and every figure that rests on them is
an estimate. The macro area is 26,983 um2.

Clocks and modes
----------------

=========== ========= ============ =============================================
Clock       Period    Source       Use
=========== ========= ============ =============================================
core_clk    941 ps    port         everything but the APB slave
apb_clk     10 ns     port         APB slave, asynchronous to core_clk
scan_clk    10 ns     port         every flip-flop in scan shift mode only
=========== ========= ============ =============================================

======= ========= ======= ===================================================
Mode    scan_mode scan_en Clocks
======= ========= ======= ===================================================
func    0         0       core_clk and apb_clk, asynchronous groups
shift   1         1       scan_clk through both clock muxes, clock gates
                          enabled by their test input, SRAM enables held off
======= ========= ======= ===================================================

Each crossing between apb_clk and core_clk is a synchronizer or a bus held
stable by a four-phase handshake. The asynchronous clock groups are declared
with -allow_paths, and every crossing keeps a bound of one core_clk period by
set_max_delay -ignore_clock_latency with set_false_path -hold on the same
paths. No other exception is used on a crossing.

Timing budget
-------------

Targets hold at SS (0.63 V, 100 C) with 5% on-chip variation on cells and
nets, 10% on the macros, 30 ps setup uncertainty and 10 ps hold uncertainty.
Hold is also closed at FF.

=============================================== ==================================
Path                                            Budget at SS
=============================================== ==================================
slot SRAM to merged entry register              941 + 40 (early SRAM clock) - 30
                                                - 240 (access with derate) - 15
                                                leaves about 696 ps for wire and
                                                merge
dispatch decision to bank request registers     one cycle from registers only,
                                                with the fan-out to all banks
ingress port to first register                  941 - 375 - 30 leaves about 536 ps
east output register to port                    941 - 470 - 30 leaves about 441 ps
queue fill level port to register               941 - 515 - 30 leaves about 396 ps
APB ports                                       10 ns - 4 ns - 30 ps
=============================================== ==================================

The merge in a slot bank takes the SRAM read data and the entry's folded
update (the fold of an update arriving in the same cycle is computed in
parallel with the SRAM access), so one merge operator lies between the SRAM
output and the entry register. Every path between dispatch and the banks
starts and ends at a register, so the dispatch loop does not cross the die
twice in one cycle.

Clock plan and skew schedule
----------------------------

core_clk enters at the southwest corner and runs on an M6 and M7 trunk to a
central tap in the band between the bank rows, from which balanced branches
feed the banks and both edges. The farthest sinks, the macros of the
north-east bank, lie about 350 um from the pin. At about 0.43 ps/um of
repeated M6 and M7 wire plus the scan clock mux, a clock gate and a leaf
buffer, they cannot be reached in less than about 230 ps at SS. The balanced
arrival is therefore set from the far bank at about 300 ps, and no sink may
arrive later than 345 ps, inside the 350 ps insertion limit. Buffers on leaf
nets can only add delay, so an early group is built as its own ungated branch
tapped off the trunk ahead of the clock gates.

================================ ================ ===========================================
Group                            Intended offset  Reason
================================ ================ ===========================================
slot SRAM clock pins             -40 ps           218 ps read plus the merge into the entry
                                                  register
elastic buffer read clock pins   -40 ps if needed read data into the head register
dirty FIFO clock pin             -40 ps if needed prefetch read
port registers                   0, within 25 ps  port budgets and the 80 ps port skew
all other sinks                  0                balanced
================================ ================ ===========================================

No late group is planned. One is added only for a measured path and only
where the insertion limit still holds. Hold is repaired after the offsets are
built. The skew schedule, generated from the routed design, lists each group's
intent and its post-route arrival at SS and FF. The SS arrival must lie within
15 ps of intent and every offset within 120 ps of the balanced arrival.

As built, the tree builder buffers the wire from the clock pin at the
southwest corner to the clock mux, which it places near the centre of the
sinks, and builds the tree below the mux of SLVT buffers. The nets of the
tree above the leaves route on M6 and M7. Each memory clock pin is driven by
a buffer of its own from an ungated branch that arrives about 12 ps earlier
than the pin's intent, and after routing a clock ECO on extracted parasitics
sizes that buffer, or puts a second one ahead of it, until the pin lies
within 4 ps of its intent. The ECO moves no pin to another branch, because
the wire that a move adds to a branch delays every sink below it.

In shift mode scan_clk reaches the core tree through a chain of its own, five
buffers on the line from its pin to the core clock mux, and the APB tree
through a second chain of three strong buffers to the APB clock mux. The APB
tree must arrive with the core tree in shift mode, so delay buffers in front
of the APB mux's scan input make up the core tree's delay. Their number is
found by timing shift mode on the placed tree, aiming 12 ps early, and the
post-route ECO trims the last of them as it does a memory pin. Functional
mode does not see them, and no net of the core tree reaches the APB tree.
The constraints of functional mode time the ports against their own clocks
and give the crossings no hold check, so a step after the tree repairs hold
with the shift constraints alone, and the post-route ECO repeats it on
extracted parasitics, both at the margin of functional mode (10 ps).

Floorplan
---------

The core is sized at 54% utilization, counting standard cells and macros, on a
1.3:1 rectangle, wider than tall. The first estimate of about 8,000 um2 of
cells and 27,000 um2 of macros gave a core of about 290 x 223 um. The outline
was fixed from the synthesized area at RTL freeze: 13,308.4 um2 of standard
cells and 26,982.2 um2 of macros give a core of 311.472 x 239.760 um and, with
a margin of 1.08 um on every side, a die of 313.632 x 241.920 um
(75,874 um2).

Data flows west to east. Every macro has all its signal pins on one long edge.
The four register-file macros stand in a column against the west edge,
mirrored so that their pins face east, and the ingress registers and the west
pins use the spans above and below the column. The sixteen slot macros form
two rows, banks 0 to 3 along the north edge and banks 4 to 7 along the south
edge. Each bank is a facing pair, one macro mirrored, with an 18 um channel
between them for the bank's merge logic, and the macros are oriented so that
their clock pins face the central band. The band between the rows holds
dispatch, the merge buffer, the dirty map and the live register. The dirty FIFO
macro stands upright east of the bank rows with its pins facing east, and the
splice and the egress registers lie between it and the east edge. Macros keep
a 2 um halo, sit on the manufacturing grid, and leave no row under 14 um beside
them. Narrower gaps get placement blockages.

======================================== ==========
Across the core, west to east            Width (um)
======================================== ==========
register-file column with halo           10.4
rows at the register-file pins           14
four banks of 16.72 + 18 + 16.72, halos  221.8
dirty FIFO with halo                     24.3
splice and egress rows                   14
total, against a core of about 290       284.5
======================================== ==========

North to south, the two bank rows of 84 um each and their halos leave a band
of about 51 um. The power grid has M1 and M2 rails, M5 and M6 straps with
macro grids over the SRAM pins, and an M8 and M9 mesh fed from block pins.
Signals route on M2 to M7.

Power
-----

Static IR drop must stay within 3% of the supply on each rail. For the IR
analysis the macros count 3 mW for each 256 x 128, 2 mW for the 2048 x 39 and
1 mW for each 128 x 64, on top of the cell power from the workload run.

Size and flavors
----------------

Hold buffers stay under 10% of the standard-cell area and SLVT cells under 35%
of the cells. LVT is the main flavor.

Compact derivative
------------------

Release 2.0 is the release 1.1 function in a smaller outline, a sign-off
level of its own named ``cfm_top_compact``. It is built from the netlist of
the patched copy of release 1.1 by the same flow scripts as release 1.0,
with the settings of ``flow/config_compact.mk``. Its ports, modes, clocks,
budgets and skew schedule are those of release 1.0, and its die area is at
most 63,100 um2.

The outline is derived as release 1.0's, at 65% utilization on a 1.3:1
rectangle with a 1.08 um margin, the width rounded up to whole sites and the
height up to whole rows. The synthesized release 1.1 netlist holds
13,287.3 um2 of standard cells, and the macros 26,982.2 um2, so the core is
283.824 x 218.430 um (5,256 sites by 809 rows) at 64.96%, and the die
285.984 x 220.590 um (63,085 um2). The outline is fixed in the settings.

The arrangement is release 1.0's, with the pins on the same edges in the
same order. Adjacent banks of a row stand back to back, since the backs of
the slot macros carry no signal pins, which returns the two halos between
them. The bank rows stand flush with the north and south edges, and the band
between them is 46.4 um high and 210 um long (9,757 um2, against 15,052 um2
in release 1.0).

======================================== ==========
Across the compact core, west to east    Width (um)
======================================== ==========
register-file column with halo           10.4
rows at the register-file pins           14.1
four abutting banks with outer halos     210.1
dirty FIFO with halo                     24.3
splice and egress rows                   24.9
total                                    283.8
======================================== ==========

The clock tree has release 1.0's structure: the wire from the pin to the
clock mux is buffered, the memory clock pins hang on early branches, and the
shift balance is built the same way. The latest core_clk sink must arrive
within 350 ps at SS, and the compact tree aims at 340 ps, so that 10 ps
remain for the balance of the NIC's four instances. With release 1.0's
settings the latest sink came at 346.3 ps, behind eight to ten cells, whose
levels below the mux cost 40 to 65 ps each. The compact tree's leaves
therefore aim at a slew of 50 ps at the registers, in place of the builder's
32.3 ps. They take larger clusters, so the tree has 550 leaves in place of
733, one cell level fewer on its longest paths, and a latest sink at
332.8 ps (run record Clock tree of the compact derivative). The skew schedule
of the compact layout is the document Skew schedule of release 2.0.

The power grid is release 1.0's. The feed points keep its density, a point
every 50 um on each M9 strap with the straps of a rail 10.8 um apart, and the
five rows of points are centred on the die, 10.295 um from the south and
north edges, 130 points a rail. Release 1.0's rule of a first row 20 um from
the edge would fit only four rows on the 220.6 um die. The placement density
of 0.68 is judged against the rows outside the macros and halos, which the
placed cells fill to about 54%.
