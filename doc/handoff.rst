Hand-off views
==============

``cfm_top`` goes to the NIC top level as a hard block. ``make handoff`` builds
the views, constraints and reports that the top-level owner receives from the
final layout of a flow run and from the sign-off run that checked it. It reads
the layout and the sign-off reports where those runs left them and starts no
layout or sign-off run of its own, so the closing ``make signoff`` comes
first.

========================= ===================== ===============================================
Variable                  Default               Names
========================= ===================== ===============================================
``FLOW_DIR``              ``build/flow``        the flow run whose ``6_final`` layout goes out
``SIGNOFF_DIR``           ``build/signoff``     the sign-off run of that layout
``HANDOFF_DIR``           ``build/handoff``     the folder that is handed over
``HANDOFF_ARRIVALS``      ``build/clock_checks  the clock arrival tables of the same layout
                          /arrivals``
========================= ===================== ===============================================

For example, ``make handoff FLOW_DIR=build/flow_d SIGNOFF_DIR=build/signoff_d
HANDOFF_DIR=build/handoff_dev`` builds the hand-off of an earlier run beside
the main one. Every session of the router and every script writes under a
temporary name and moves its file into place only when it has ended without an
error. The sessions' logs and intermediate files stay in ``work/`` below the
hand-off folder, which is not handed over.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - File
     - Content
     - Made by
   * - ``cfm_top.gds``
     - layout, merged with the layouts of the cells and macros
     - the flow's merged GDS, copied
   * - ``cfm_top.lef``
     - abstract: outline, signal pins, the VDD and VSS straps as pins, and every layer from M1 to M9 blocked over
       the die
     - ``write_abstract_lef -bloat_occupied_layers`` in the router, from the final DEF
   * - ``cfm_top.v``
     - routed netlist without fill, decap and tap cells, the netlist that equivalence checking proves against
       the RTL
     - the flow's final netlist, copied
   * - ``cfm_top.physical.v``
     - routed netlist with every cell and the VDD and VSS connections, for LVS at the top level
     - ``write_verilog -include_pwr_gnd`` in the router, from the final DEF
   * - ``cfm_top.spef``
     - parasitics of the routed design, for SS, TT and FF alike (see Parasitics)
     - the sign-off run's extraction, copied
   * - ``cfm_top_func_SS.lib``, ``_TT``, ``_FF``
     - timing model of the func mode, one for each corner
     - ``write_timing_model`` in the router, one session for each corner
   * - ``cfm_top_shift_SS.lib``, ``_TT``, ``_FF``
     - timing model of the shift mode, one for each corner
     - as above, from the shift constraints
   * - ``cfm_top_func_SS.sdc`` and the other five
     - constraints of one mode at one corner that stand alone (see Constraints)
     - ``scripts/handoff_sdc.py resolve``, from the committed constraints timed on the final layout
   * - ``skew_schedule.rst``
     - the skew schedule
     - ``doc/skew_schedule.rst``, copied when it names the final DEF by its SHA-256
   * - ``reports/timing/``
     - ``setup.rpt``, ``hold.rpt``, ``max_slew.rpt``, ``max_capacitance.rpt``, ``min_period.rpt`` and
       ``min_pulse_width.rpt`` for each mode and corner, and ``summary.txt``
     - copied from the sign-off run, summary by ``scripts/handoff_reports.py timing``
   * - ``reports/port_budgets.txt``, ``reports/ports_*.tsv``
     - budget, resolved delay, reconvergence credit and slack of every port, and the worst port of every bus
     - ``scripts/handoff_sdc.py resolve`` and ``scripts/handoff_reports.py ports``
   * - ``reports/clocks.txt``
     - insertion delay of every clock and the largest slew on each clock tree, for each mode and corner
     - ``scripts/handoff_reports.py clocks``, from the clock arrival tables
   * - ``reports/ir_VDD.rpt``, ``reports/ir_VSS.rpt``, ``reports/ir_summary.txt``
     - static drop of each rail, and the count and spacing of the feed points that the analysis assumed
     - the sign-off run's drop analysis, summary by ``scripts/handoff_reports.py ir``
   * - ``reports/ir_feed_points.toml``
     - every feed point of the drop analysis, by net, layer and position in um
     - ``signoff/cfm_top.power.toml``, copied
   * - ``reports/hold_buffers.txt``
     - hold-buffer area against the budget, and the SLVT share
     - ``scripts/handoff_reports.py cells``, from the cell check of the sign-off run
   * - ``reports/sdc_check_*.txt``
     - timing with the delivered constraints against timing with the committed ones
     - ``scripts/handoff_sdc.py compare``
   * - ``reports/model_exceptions_func.txt``, ``_shift.txt``
     - the exceptions that each mode's timing model leaves out, and what the top level adds
     - ``scripts/handoff_exceptions.py``
   * - ``reports/netlists.txt``
     - the two netlists compared instance by instance
     - ``scripts/handoff_netlists.py``
   * - ``MANIFEST.txt``
     - every file above with its size, SHA-256 and origin, the commit, the sign-off run and the layout
     - ``scripts/handoff_manifest.py``

The sessions of the router read the technology LEF, the LVT and SLVT cell LEFs,
the LEFs of the three macros and the final DEF. Each timing session loads the
cell libraries of its own corner only.

Manifest
--------

``MANIFEST.txt`` names the commit of the checkout, the files of the checkout
that differ from it, the sign-off run with its verdict, and the layout. The
manifest fails when the final DEF or GDS is not the file whose SHA-256 the
sign-off run recorded, because the reports would then belong to another layout.
It also fails when a committed constraint file differs from the one that the
sign-off run read. ``HANDOFF_OTHER_CONSTRAINTS=1`` turns that second failure into
a note in the manifest, for a development hand-off from an older run. A final
hand-off is built without it and from a checkout with no changed file.

Release 1.0
-----------

Release 1.0 is the hand-off that ``make handoff`` built on a clean clone of
commit 6564f47, after ``make signoff SIGNOFF_RECORD=--record`` on the same
clone (run route-8, SIGNOFF PASS with every own check passing) and ``make
skew-schedule``. ``signoff run --release`` on the same layout gave SIGNOFF
PASS (runs/route_8.rst). Its manifest begins::

  commit           6564f47b8553b13e0fd5b829eaba3f04700a91d5
  sign-off run     <clone>/build/signoff (verdict PASS, release False)
  layout           <clone>/build/flow/.../6_final.def and .gds, the files that run read

  files of the checkout that are new or differ from the commit:
    changed  doc/skew_schedule.rst
    changed  runs/signoff.csv

The sign-off run that the manifest names is the recorded one, not the
release run, so it reads ``release False``. The two changed files are
outputs of the runs before the hand-off: the recorded run wrote
runs/signoff.csv, and ``make skew-schedule`` wrote the schedule from the
route-8 layout, which the hand-off must copy since it refuses a schedule of
another DEF. Both were committed unchanged in 892d7e2. So the release was
not built from a checkout with no changed file, as the section above asks of
a final hand-off; the constraints, scripts and RTL were those of 6564f47.

========================= ================== ==================================
File                      SHA-256 (first 16) Note
========================= ================== ==================================
``cfm_top.gds``           7f78267fc60ce6c1   208,116,922 bytes
``cfm_top.lef``           81202dba582013b9
``cfm_top.v``             dc658864e9d19a63
``cfm_top.physical.v``    e11640511b1dd689
``cfm_top.spef``          2bd0fbe334a81574   one file for SS, TT and FF
``cfm_top_func_SS.lib``   6577b4009b64c720
``cfm_top_func_TT.lib``   e2f8a51cb31ca471
``cfm_top_func_FF.lib``   9554f170042672fe
``cfm_top_shift_SS.lib``  5e6f0c694a9b92a6
``cfm_top_shift_TT.lib``  ab2cb01d96d865af
``cfm_top_shift_FF.lib``  632a87a0c77201c8
``cfm_top_func_SS.sdc``   d9bf740edc603384
``cfm_top_func_TT.sdc``   5c5ae422c784d3d0
``cfm_top_func_FF.sdc``   ba5f417b4202a1c6
``cfm_top_shift_SS.sdc``  726d277b5ffe5d7a
``cfm_top_shift_TT.sdc``  6eb26f2ad8695029
``cfm_top_shift_FF.sdc``  7f75d4665cf70c87
========================= ================== ==================================

Each of the six delivered constraint files was read in a fresh timing
session with only the delivered netlist, the delivered SPEF and its corner's
cell libraries, and timed within 1 ps of the committed constraints (func SS:
worst setup 80.3 ps, worst hold 30.7 ps, 1,284 port checks, largest
difference 0.0009 ps). That session's worst setup differs from the sign-off
run's 77.8 ps because the two extract and time the layout each in their own
way. The models were written one corner a session: the largest rising-edge
cell_rise of the func models is 549.7 ps at SS, 446.8 at TT and 391.4 at FF.
``make handoff-bad`` was then run on the release hand-off. With the make
rules of 6564f47, every case but one was rejected as it must be; the
skew-schedule case passed, because its bad input still named the DEF: the
rule replaced the digest only after ``SHA-256`` and a space, and the
generated schedule wraps the line between the two. The rule now replaces the
digest wherever it stands and stops if the bad copy still names it, and with
it every one of the 19 cases was rejected, the schedule case with ``the
schedule names no DEF with SHA-256 e44c9bd5fcfd67cd``. Running the check
rewrote the manifest, which was then written again from the checkout above,
with the same two changed files.

The views are not in the repository. They stay in the clone's build folder;
``make signoff`` and ``make handoff`` on a clone of 6564f47 build them
again.

Release 1.1
-----------

Release 1.1 is the hand-off of the ECO layout (Interface specification,
section Registers, for the two reset values that change). ``make handoff``
builds it into ``build/handoff_1_1`` after release 1.0's, from the ECO's
final layout, the ECO's sign-off run in ``build/signoff/eco1`` with the logs
of its own checks, the clock arrival tables of the ECO layout and
``doc/skew_schedule_1_1.rst``. Its files are those listed above, with the
same names.

The views below were built by ``make handoff`` on the clone of run
release-1.1 at commit 062f076, after that run and the release run of
the ECO configuration (run record of the release 1.1 ECO, section Release
run). Between d6ac14d, whose files made the run, and 062f076, no RTL,
constraint, layout script or sign-off configuration changed: the later
commits add the recorded figures, the release 1.1 bench step, the hand-off's
cell-check and schedule settings for release 1.1 and the make targets of the
documents. Its manifest begins::

  commit           062f07690dfa993135861e184fbc366c25238361
  sign-off run     <clone>/build/signoff/eco1 (verdict PASS, release False)
  layout           <clone>/build/flow/.../eco1/6_final.def and .gds, the files that run read

It lists no file of the checkout as new or changed. The sign-off run that it
names is the recorded run of the ECO configuration; the release run of the
same layout is recorded beside it.

========================= ================== ==================================
File                      SHA-256 (first 16) Note
========================= ================== ==================================
``cfm_top.gds``           0da092d4d901df1e   208,371,190 bytes
``cfm_top.lef``           81202dba582013b9   the same file as release 1.0's
``cfm_top.v``             a95080d269c65060
``cfm_top.physical.v``    02a47ea78e26a2b2
``cfm_top.spef``          12a3bbbb37ec068f   one file for SS, TT and FF
``cfm_top_func_SS.lib``   47e6245be1ecf956
``cfm_top_func_TT.lib``   bce9228a4a3b8e6f
``cfm_top_func_FF.lib``   9650e6ac45698259
``cfm_top_shift_SS.lib``  29e43f199ac8c789
``cfm_top_shift_TT.lib``  3e0842c2ec5e6257
``cfm_top_shift_FF.lib``  5dd625132fceb63d
``cfm_top_func_SS.sdc``   15660f9092c2b4b1
``cfm_top_func_TT.sdc``   6f38efc5456b7ff6
``cfm_top_func_FF.sdc``   ccfa9f2d1ed95cf1
``cfm_top_shift_SS.sdc``  0c8012d44cec87a4
``cfm_top_shift_TT.sdc``  9d1a6e98b7aca559
``cfm_top_shift_FF.sdc``  fdda1f4a4726eea2
========================= ================== ==================================

What changes at the boundary:

- Nothing physical. ``cfm_top.lef`` is the same file byte for byte as the
  one that the same ``make handoff`` wrote for release 1.0 (SHA-256
  81202dba582013b9fd66ee408272bf888d4be7a002ec6ac62ac7aa374fb7a99d for both,
  and ``cmp`` finds no difference), and that is also the digest of the
  release 1.0 hand-off in the section above. Pins, outline, blockages and
  supply pins are therefore unchanged.
- The netlists change inside the block only: 159 cells added and 28
  removed, no port changed. The logical netlist has 137,029 instances.
- The timing models and stand-alone constraints are written again from the
  ECO layout. The worst port slack of each bus at func TT and FF moves by
  under 0.5 ps on core_clk. At func SS it moves by up to 8.8 ps on core_clk
  (m_axis_tuser setup, 240.5 ps in release 1.0 and 231.7 ps in 1.1), and on
  the APB buses by up to 158.9 ps (apb_pslverr setup, 5,723.2 and 5,564.3 ps
  of the 10 ns period). The m_axis_tuser path is unchanged, and its budget
  is now measured from a reference register behind the clock gate of bank 4,
  which shares less of the clock tree with the launching register and so
  gets 8.0 ps less reconvergence credit. apb_pslverr and apb_pready start
  at u_clock_reset.apb_rst_pipe, whose output net the ECO extends from 1.8
  to 175.4 um to a new gate of its cones, and that adds 153.5 ps to the
  apb_pslverr path (run record of the release 1.1 ECO, section Port slacks
  of release 1.1 against release 1.0). Every budget is still met, with the
  slacks of ``reports/port_budgets.txt``.
- The largest cell_rise of a rising-edge arc in the func models is 1,043.4
  ps at SS, 926.1 at TT and 862.3 at FF in both releases.
- The clock insertion delay is unchanged within 0.1 ps (latest core_clk
  register at SS 344.9 ps, 344.8 in release 1.0), so the top level keeps its
  clock balance.

Each of the six delivered constraint files was timed against the committed
constraints in a session of its own and agreed within 0.001 ps (func SS:
worst setup 79.4 ps, worst hold 30.7 ps, 1,284 port checks). The release 1.0
hand-off that the same ``make handoff`` rebuilt from the rebuilt route-8
layout matches the files of the release 1.0 table above, digest for digest,
except ``cfm_top.gds`` (d74477839453c942) and ``cfm_top.spef``
(a8d8703a1dcf6180), which carry the time of writing and were not compared
beyond their digests.

``make handoff-bad`` was then run on the release 1.1 hand-off, with the
variables of ``make handoff-eco1`` on its command line (``ECO1_HANDOFF=0``,
``HANDOFF_DIR``, ``HANDOFF_FROM``, ``SIGNOFF_DIR``, ``HANDOFF_ARRIVALS``,
``HANDOFF_CELL_CHECK`` and ``HANDOFF_SCHEDULE``), and every one of the 19
cases was rejected with the line named below, the schedule case with ``the
schedule names no DEF with SHA-256 97dbbc621e9aac88``. It rewrote the
manifest from the same checkout, with the same head. The integration tables
of release 1.1 were then written by ``make eco1-integration-figures`` on the
same clone at be2302f, which takes the scan-chain trace from the scan-shift
log of the ECO layout.

Release 2.0
-----------

Release 2.0 is the hand-off of the compact derivative. ``make handoff``
builds it into ``build/handoff_2_0`` after the other two (``make
handoff-compact`` alone), from the compact layout, its sign-off run in
``build/signoff/compact`` with the logs of its own checks, the clock arrival
tables of the compact layout, ``doc/skew_schedule_2_0.rst`` and
``signoff/cfm_top_compact.power.toml``. Its files are those listed above,
with the same names.

The views below were built by ``make handoff-compact`` from the compact
layout of run signoff-2.0 (DEF 9f746528e4f44297), a ``make signoff`` on a
clean clone of commit 512c6a5 that failed at its release 1.1 part, and from
its compact sign-off run, which gave SIGNOFF PASS. That run is not the
release run of the compact level, which ``make release-run`` makes after it, so these views are a
trial of the release 2.0 hand-off. Its manifest begins::

  commit           512c6a5e6d1a59ad7432881d9a65609e370c433c
  sign-off run     <build>/signoff/compact (verdict PASS, release False)
  layout           <build>/compact/.../compact/6_final.def and .gds, the files that run read

and lists as changed only the files that the run itself writes again into
the checkout: ``runs/signoff.csv`` (``--record``),
``doc/skew_schedule_2_0.rst`` and ``doc/integration_figures_2_0.rst``.

========================= ================== ==================================
File                      SHA-256 (first 16) Note
========================= ================== ==================================
``cfm_top.gds``           07e2ad0179e1affe   205,802,396 bytes
``cfm_top.lef``           74a0a160a76e1a7d   285.984 x 220.59 um, as compact-route-4's
``cfm_top.v``             22c17c35f9c46699
``cfm_top.physical.v``    21b2849e2a8d2b8d
``cfm_top.spef``          1525d9b97b34cc4f   one file for SS, TT and FF
``cfm_top_func_SS.lib``   f1bb8256feaec8bd
``cfm_top_func_TT.lib``   3a865d072477f914
``cfm_top_func_FF.lib``   0d4a7d007db1bacd
``cfm_top_shift_SS.lib``  83a741dd7cd7006c
``cfm_top_shift_TT.lib``  d4afd04fa8e3bbe1
``cfm_top_shift_FF.lib``  3080550753e455f3
========================= ================== ==================================

What changes at the boundary against release 1.1:

- The outline is 285.984 x 220.590 um in place of 313.632 x 241.920 um, and
  the LEF is new. Its 684 signal pins stay on their edges and in release
  1.0's order along each edge, which the floorplan check holds against
  ``flow/pins_release_1_0.txt``. The south pins keep their x, the east pins
  their place along the core's height scaled to the compact core, and the
  west pins fill the spans that the pin script takes from the compact
  macros. core_clk stays at the southwest corner.
- The balanced core_clk arrival is 312.0 ps at SS and 206.0 ps at FF
  (release 1.1: 326.1 and 219.4 ps), and the latest register pin arrives at
  332.8 ps at SS (344.9 ps). The memory clock pins keep their schedule, the
  slot SRAMs from -44.0 to -28.6 ps against -40 ps.
- The workload power of 161.2 mW (162.6 mW) falls on 63,085 um2, 2.55 W/mm2
  against 2.14 W/mm2. The drop is 2.44% on VDD and 2.15% on VSS (2.39% and
  2.17%), fed at 130 points a rail in five rows centred on the die, 10.295 um
  from the south and north edges, in place of 145 points in rows from 20 um.
- Setup is +49.5 ps at func SS (+77.8 ps) and hold +9.3 ps at FF (+9.9 ps).

``make handoff-bad-compact`` ran ``make handoff-bad`` with the release 2.0
variables on these views, and every one of the 19 cases was rejected with
the line named below, the schedule case with ``the schedule names no DEF
with SHA-256 9f746528e4f44297``. The integration tables of release 2.0 were
written by ``make compact-integration-figures`` from the same layout and
run.

Parasitics
----------

The platform's extraction rules (``rcx_patterns.rules``) hold a single RC
model, so there is one RC corner and no max or min RC. The sign-off run
extracts the layout once with these rules and times SS, TT and FF with the same
parasitics. ``cfm_top.spef`` is that one file and serves all three corners. The
make rule compares the sign-off run's files of the three corners and stops if
they ever differ, so that a kit with several RC corners gets one file a corner
and not a copy under another name. Wire variation is therefore not covered by
the SS and FF timing. Only the derates of the constraints stand for it.

Constraints
-----------

The committed constraints (``constraints/cfm_top.func.sdc`` and
``constraints/cfm_top.shift.sdc``) set each port budget against the register
clock pin nearest the clock's mean arrival, through the SDC procedures that
the sign-off command installs (``/opt/signoff/sdc.tcl``), and find their
registers with Tcl procs. Neither can be read without those procedures and a
layout. The delivered constraints are written for each mode
and corner in a timing session on the final layout and stand alone:

1. The session reads the committed file, times the design and writes the
   constraints as the timer holds them (``write_sdc``). Register lists are then
   written out by name.
2. It records the early and late arrival of the clock at every reference pin,
   and for every port the worst setup and hold path with its clock delay and
   reconvergence credit.
3. ``scripts/handoff_sdc.py resolve`` replaces each port delay that has a
   reference pin by a plain number, and writes a comment above each group
   with the reference pin, the corner and both arrivals.

An input delay becomes the budget plus the late arrival (``-max``) or the early
arrival (``-min``) at the reference pin. An output delay becomes the budget
less the early arrival (``-max``) or the late arrival (``-min``), and less the
reconvergence credit that the timer gave the worst path of that port, because
the launching register and the reference pin share part of the clock tree. The
credit of each output is written in the comment above its lines. The arrivals
differ by corner, so each corner has its own file.

Each delivered file is then read in a fresh session with only the delivered
netlist, the delivered SPEF and the cell libraries of its corner.
``scripts/handoff_sdc.py compare`` fails on any warning or error while the file
is read, on a ``source``, ``proc``, variable, reference pin or query other than
``get_ports``, ``get_pins``, ``get_cells``, ``get_clocks``, ``get_lib_cells`` and
``get_nets``, and on a difference of more than 1 ps from the committed
constraints in the worst setup slack, the worst hold slack or the worst slack of
any port. It also requires ``scan_mode`` and ``scan_en`` to be held by exactly one
``set_case_analysis`` each (0 in func, 1 in shift) and to be named by no other
command than ``set_driving_cell`` and ``set_load``. The layout flow's setting
that frees ``scan_en`` (``flow/scan_en_free.sdc``) is therefore never part of a
delivered file.

Timing models
-------------

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with several corners in one session the fast model
takes the slow corner's clock-to-output. The session reads the committed
constraints of the mode without their ``set_driving_cell`` lines, because the
model writer counts the port's driving cell into every arc and the top level,
which drives the port with its own cell, would count a driver twice. The make
rule writes ``work/cfm_top.func.views.sdc`` and ``work/cfm_top.shift.views.sdc``
by leaving out every line that begins with ``set_driving_cell``, and stops if
such a line goes on to the next line or if ``set_driving_cell`` is left outside
a comment.

The shift models are delivered because the top level connects the sixteen
scan chains of each instance to its own scan ports or to other instances, and
times those paths against scan_clk. They hold the scan_in setup and hold checks
and the scan_out clock-to-output arcs against scan_clk.

The model writer leaves out every path exception given with ``-through`` or
``-to``. ``reports/model_exceptions_func.txt`` lists every exception of the
delivered func constraints and, by reading the model, where each one meets a
port. The crossing bounds between core_clk and apb_clk, and the bounds on the
scan inputs behind the lockup latches, start at a clock and end at internal
registers. No port of the model is checked against the other clock, so these
exceptions concern internal paths only and the top level adds nothing for them.
The two exceptions on each reset pin do meet a port:

- ``core_rst_n`` and ``apb_rst_n`` are bound to one core_clk period (941 ps) up
  to the first stage of their synchronizer, with the clock latency ignored. The
  model checks each pin against its own clock instead (core_clk, or apb_clk at
  10 ns). The top level must bound its path from the reset source to each pin
  by its share of the 941 ps, because the model's setup check on ``apb_rst_n`` is
  far looser.
- Neither reset pin has a hold check in the block, but the model keeps one.
  The top level must add ``set_false_path -hold`` to each reset pin of each
  instance, so that no hold buffer is added for a check that the block does not
  have.

The shift constraints have no exception.

Checks of the hand-off
----------------------

``make handoff-bad`` builds the hand-off and then requires every check in it to
reject a bad input, derived from the built files, with the line named below.

================================ =============================================== ===============================
Check                            Bad input                                       Must report
================================ =============================================== ===============================
``handoff_sdc.py resolve``       timing table without its end record             ``no end record``
``handoff_sdc.py resolve``       port delay with an option it cannot resolve     ``cannot read the port delay``
``handoff_sdc.py resolve``       missing written constraints                     ``cannot read``
``handoff_sdc.py compare``       delivered file with the flow's ``scan_en``      ``scan_en is also named by``
                                 setting
``handoff_sdc.py compare``       delivered file that sources the sign-off        ``runs Tcl``
                                 command's SDC procedures
``handoff_sdc.py compare``       delivered file with a pin that does not exist,  ``reading the constraints gave``
                                 read in a real session
``handoff_sdc.py compare``       timing table whose worst slack has moved        ``FAIL worst setup``
abstract session                 missing DEF                                     an error of the session
``flow/handoff_sdc.tcl``         missing SPEF                                    ``cannot read``
``handoff_exceptions.py``        missing model                                   ``cannot read``
``handoff_reports.py clocks``    arrival table cut short                         ``no end record``
``handoff_reports.py clocks``    arrival table of another layout                 ``was timed on``
``handoff_reports.py cells``     cell check without its hold-buffer line         ``no result for hold buffers``
``handoff_reports.py timing``    sign-off run without timing reports             ``is missing``
``handoff_netlists.py``          a logic cell where a fill cell stood            ``no physical-only cell``
``handoff_manifest.py``          missing sign-off report                         ``cannot read``
``handoff_figures.py``           sign-off run without its own-check results      ``own_checks.txt``
SPEF rule                        SPEF files of the three corners that differ     ``differ from those of SS``
skew schedule rule               schedule that names another DEF                 ``from another layout``
================================ =============================================== ===============================

Not included
------------

- Antenna values in the LEF abstract, which the abstract writer leaves out.
  Antenna rules on nets that cross the block edge must be checked on the
  merged layout of the top level.
- A CDL netlist. ``cfm_top.physical.v`` carries every cell and supply
  connection for LVS instead.
- Power data in the timing models.
- Parasitics of a max or min RC corner, which the kit's rules do not give.

The macros (``fakeram_256x128``, ``fakeram7_2048x39`` and ``fakeregfile_128x64``)
have a typical view only, which stands in at every corner, so every path
through a macro in the models, the constraints' timing and the reports is an
estimate.
