Hand-off views
==============

``cfm_top`` is delivered to the NIC top level as a hard block. ``make
handoff`` builds its views from the routed design into ``build/handoff``. The
target depends on the flow's final step, which is redone only when its inputs
have changed, and every view is rebuilt when the design it comes from changes.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - View
     - Made by
   * - ``cfm_top.gds``
     - layout, merged with the layouts of the cells and macros
     - the flow's merged GDS, copied
   * - ``cfm_top.lef``
     - abstract with outline, pins, power straps and obstructions on every layer in use
     - ``write_abstract_lef -bloat_occupied_layers`` in the router, from the final DEF
   * - ``cfm_top_SS.lib``, ``cfm_top_TT.lib``, ``cfm_top_FF.lib``
     - timing model of the func mode, one for each corner
     - ``write_timing_model`` in the router, one session for each corner
   * - ``cfm_top.v``
     - routed netlist without physical-only cells (fill, decap, taps)
     - the flow's final netlist, copied
   * - ``cfm_top.spef``
     - parasitics of the routed design
     - the flow's extraction, copied
   * - ``cfm_top.func.sdc``, ``cfm_top.shift.sdc``
     - constraints of the func and shift modes
     - the committed constraints, copied

Every session of the router reads the technology LEF, the LVT and SLVT cell LEFs,
the LEFs of the three macros and the final DEF. Its log is kept in
``build/handoff/work``. A view is written under a temporary name and moved into
place only when the session has ended without an error and without a
constraint that matched nothing.

Timing models
-------------

Each timing model is written in a session of its own, with only the
libraries of its corner loaded, because with several corners in one session the
fast model takes the slow corner's clock-to-output, which hides hold misses at
the top level. The session reads the final DEF and SPEF, propagates the clocks of
the built tree and writes the model of cell ``cfm_top`` in library
``cfm_top_<corner>``.

=========== ================================= ================
Corner      Cell libraries (LVT and SLVT)     Conditions
=========== ================================= ================
SS          ``asap7sc7p5t_*_SS_*``            0.63 V, 100 C
TT          ``asap7sc7p5t_*_TT_*``            0.70 V, 25 C
FF          ``asap7sc7p5t_*_FF_*``            0.77 V, 0 C
=========== ================================= ================

The macros (``fakeram_256x128``, ``fakeram7_2048x39`` and
``fakeregfile_128x64``) have a typical view only, and that view is loaded at
every corner. Paths through the macros in the SS and FF models are therefore
estimates.

The models are made from the func constraints without their
``set_driving_cell`` lines, because ``write_timing_model`` counts the port's
driving cell into every arc and the top level, which drives the port with its
own cell, would then count a driver twice. On the first routed block at SS,
in models written by OpenROAD, the driver lowered the hold requirement of
``s_axis_tvalid`` from 154 ps to 134 ps and raised the clock-to-output of
``m_axis_tvalid`` from 543 ps to 554 ps, so a model made with it would let the
top level close hold on about 20 ps that the block does not have. The make
rule writes
``build/handoff/work/cfm_top.views.sdc`` from ``constraints/cfm_top.func.sdc``
by leaving out every line that begins with ``set_driving_cell``, so that the
committed file stays the only copy of the constraints. It stops if such a line
goes on to the next line or if ``set_driving_cell`` is left anywhere outside a
comment.

Notes on use
------------

- The SPEF comes from one extraction with the platform's rules, and every
  corner's model is timed with it.
- Read without the layout flow's environment, the func constraints hold
  ``scan_mode`` and ``scan_en`` at 0, so the timing models cover the func mode
  only.
- Both constraint files source the sign-off command's SDC helper, which places
  the port budgets at the mean clock arrival of the port registers. The top
  level needs that helper to read them.

Not included
------------

- The skew schedule and the timing and IR reports. They come from the sign-off
  run and are delivered with the views.
- A timing model of the shift mode, and power data in the timing models.
- Antenna values in the LEF abstract. The abstract writer leaves them
  out, so antenna rules on nets that cross the block edge must be checked on
  the merged layout of the top level.
- A CDL netlist for LVS.
- Path exceptions given with ``-through`` or ``-to`` pins (the crossing bounds
  and the false paths to scan inputs of the other domain), which the router's
  model writer leaves out, with a warning that the model may be too tight at
  those endpoints.
