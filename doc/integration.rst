Integration notes
=================

``cfm_top`` is a hard block with one supply pair (VDD and VSS), and the NIC
carries four instances of it, one for each consumer port. Every instance is the
same layout, so the figures below hold for each of them. The views and
constraints come from ``make handoff``, which the Hand-off views document
describes. The tables in this document are generated from the final layout and
its sign-off run by ``make integration-figures`` (``scripts/handoff_figures.py``
writes ``doc/integration_figures.rst``), and are written again whenever the
layout changes. The figures below are those of release 1.0: the layout of
run route-8, made from commit 6564f47, and its sign-off run. The section
Release 1.1 gives what changed for release 1.1, with its own figures, and
the section Release 2.0 what changes with the compact derivative.

.. include:: integration_figures.rst
   :start-after: .. part status
   :end-before: .. end of part status

Placement and pins
------------------

The outline is the abstract's, with every layer from M1 to M9 blocked over the
die. The top level therefore places no cell and routes no wire over the block,
and reaches every signal pin from outside the die. Data flows west to east, so
the normalizer sits west of each instance and the DMA engine east of it. The
clock enters at the southwest corner.

.. include:: integration_figures.rst
   :start-after: .. part pins
   :end-before: .. end of part pins

Inside the block, signals route on M2 to M7, and M8 and M9 carry only the
power grid. ``flow/pins.tcl`` places the pins by interface edge.

Clocks
------

core_clk comes from the NIC clock spine to the pin at the southwest corner.
The insertion delay below is the late arrival at each clock pin, with the late
derate of the constraints, counted from the block's clock pin. Register pins
and the memories' clock pins are listed apart, because the memories' clocks
are scheduled early on purpose (see the skew schedule). The top level balances
the four instances by giving their core_clk pins the same arrival, since the
insertion delay inside is the same for each.

.. include:: integration_figures.rst
   :start-after: .. part insertion
   :end-before: .. end of part insertion

apb_clk is asynchronous to core_clk and needs no balance with it. scan_clk
runs only in shift mode, at 10 ns, and reaches every flip-flop through the
clock mux of its domain.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's
port registers, so a top-level path into a port sees the budget plus that
arrival. The delivered constraints give each budget resolved to a plain number
for each corner, and their comments give the reference pin and its arrival. The
table gives the budget (maximum and minimum delay, in ps) and the worst slack
of each bus with the committed constraints on the final layout.

.. include:: integration_figures.rst
   :start-after: .. part ports
   :end-before: .. end of part ports

Each input is specified with a BUFx2_ASAP7_75t_L driver and each output with a
5 fF load. The timing models leave out the bounds of the two reset pins, and
the top level must add them:

- a bound on the path from the reset source to ``core_rst_n`` and to
  ``apb_rst_n`` of its share of one core_clk period (941 ps), with the clock
  latency ignored, because the block uses the rest of that period up to the
  first synchronizer stage
- ``set_false_path -hold`` to both reset pins, because the block has no hold
  check there and the models do

Resets and modes
----------------

Both reset pins are active low, asynchronous at the pin and synchronized inside
the block. The clocks must run while a reset is asserted. ``core_rst_n`` must be
held low for at least 64 core_clk cycles and ``apb_rst_n`` for at least 4 apb_clk
cycles. They may be asserted and released in any order. The Interface
specification (section Resets) gives what each reset clears and the cycles
after its release.

The mode pins are set by the top level, and by the tester in shift mode:

======= ============= =========== ========= =====================================
Mode    ``scan_mode`` ``scan_en`` scan_clk  core_clk and apb_clk
======= ============= =========== ========= =====================================
func    0             0           held low  running
shift   1             1           10 ns     held low
======= ============= =========== ========= =====================================

While ``scan_mode`` is 0, every ``scan_out`` pin is 0. While it is 1, both reset
forces are held off, so a reset pin has no effect on the shift.

Scan chains
-----------

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted by scan_clk
with ``scan_mode`` and ``scan_en`` at 1. The chains are stitched by placement,
and a chain inverts once for each flop and each inverter on it, so its parity is
given below. Where a chain passes from one clock domain to the other, a lockup
latch on the launching domain's clock holds the bit until the falling edge.
Every chain starts and ends in the core_clk domain, so no scan pin is timed
against apb_clk. The Scan document gives the tracing and the shift simulation.

.. include:: integration_figures.rst
   :start-after: .. part scan
   :end-before: .. end of part scan

Supplies
--------

VDD and VSS are block pins on the M9 straps of the grid (``flow/pdn.tcl``). The
straps run north to south, 1.6 um wide, with a strap of each net every 10.8 um.
M8 carries the same mesh east to west under them. The drop analysis of the
block feeds each net at ideal sources on its M9 straps, at the points that
``scripts/power_sources.py`` writes into ``signoff/cfm_top.power.toml``, and adds
the macro powers of the Specification (section Power) to the workload power.

.. include:: integration_figures.rst
   :start-after: .. part supply
   :end-before: .. end of part supply

The top level must contact every M9 strap of both nets at least this densely
(bumps, or vias from a top-level grid), or the block's drop grows beyond the
figure above. The drops of the two levels add, so the 3% of each rail is
shared between the block and the top level. The top level's own drop up to
the M9 contacts must stay within the difference between 3% and the block's
figure.

Release 1.1
-----------

Release 1.1 changes two reset values inside the block (CLOSE_THRESHOLD and
ID, Interface specification, sections Registers and States) by an ECO on the
release 1.0 layout. Its pins, outline, abstract, clock tree, scan chains and
supply grid are those of release 1.0, and its LEF is the same file byte for
byte (Hand-off views, section Release 1.1). A top level built on release 1.0
takes release 1.1 with no change to its floorplan, pin access, clock balance
or grid. Its timing models and constraints are written again from the ECO
layout. The figures of release 1.1 below come from the layout that ``make
signoff`` built on a clean clone of commit d6ac14d (run release-1.1) and its
sign-off run, written by ``make eco1-integration-figures``. The insertion
delays are within 0.1 ps of release 1.0's. The port slacks at func SS move by
up to 8.8 ps on core_clk and up to 159 ps on the APB buses (Hand-off views,
section Release 1.1), and every budget is still met.

.. include:: integration_figures_1_1.rst
   :start-after: .. part status
   :end-before: .. end of part status

.. include:: integration_figures_1_1.rst
   :start-after: .. part insertion
   :end-before: .. end of part insertion

.. include:: integration_figures_1_1.rst
   :start-after: .. part ports
   :end-before: .. end of part ports

Release 2.0
-----------

Release 2.0 is the release 1.1 function in the compact outline
(Specification, section Compact derivative). It is a new layout, so a top
level built on release 1.1 must take its new abstract, pins, clock
arrivals and feed points. What changes at the boundary:

- The outline is 285.984 x 220.590 um (63,085 um2) in place of
  313.632 x 241.920 um, 16.9% smaller.
- Every pin stays on its edge and in release 1.0's order along it. The
  west pins take the spans of the compact core, the south pins keep their x,
  and the east pins keep their place along the core's height scaled by
  218.430/239.760. core_clk stays at the southwest corner.
- The balanced core_clk arrival is 312.0 ps at SS and 206.0 ps at FF, 14.1
  and 13.4 ps earlier than release 1.1's, and the latest register arrives at
  332.8 ps at SS, 12.1 ps earlier, which leaves 17.2 ps under the 350 ps
  limit for the balance of the NIC's four instances. The compact tree's
  leaves aim at a slew of 50 ps at the registers (the sign-off run's clock
  slew figure is 42.0 ps), so its registers see slower clock edges than
  release 1.1's. The top level balances the four instances on these figures.
- About the same workload power (161.2 mW against 162.6 mW) falls on the
  smaller die, 2.55 W/mm2 against 2.14 W/mm2. The feed points keep release 1.0's density, a point
  every 50 um on each M9 strap, but the five rows are centred on the die,
  10.295 um from the south and north edges, 130 points a rail in place of
  145 (``signoff/cfm_top_compact.power.toml``). The bumps of the NIC must
  stand on these points.

The figures below come from the compact layout of run signoff-2.0, a
``make signoff`` on a clean clone of commit 512c6a5, and its compact
sign-off run, which passed, written by ``make compact-integration-figures``.
That run failed at its release 1.1 part, and it is not the release run of
the compact level.

.. include:: integration_figures_2_0.rst
   :start-after: .. part status
   :end-before: .. end of part status

.. include:: integration_figures_2_0.rst
   :start-after: .. part insertion
   :end-before: .. end of part insertion

.. include:: integration_figures_2_0.rst
   :start-after: .. part ports
   :end-before: .. end of part ports

What the figures rest on
------------------------

- The memories have a typical timing view only, derated by 10% and used at
  every corner. Every path and arrival through a memory is an estimate.
- The memories' power is the Specification's estimate (3, 2 and 1 mW), and the
  cell activity comes from a testbench run without cell delays, so glitch power
  is left out. The drop figures are estimates.
- The kit gives one RC corner, so SS and FF are timed with the same
  parasitics and wire variation rests on the derates alone.
- The insertion delays come from the clock arrival tables, which are timed
  with the flow's own extraction of the final layout. The sign-off run extracts
  the same layout with its own via resistances, so its arrivals can differ by a
  few ps.
- The drop analysis takes the feed points as ideal sources at the supply
  voltage.
- The port slacks are those of the committed constraints in the hand-off's own
  timing session, whose reference pins can differ from those that the sign-off
  run chose, so they can differ from the sign-off figures by a few ps.
