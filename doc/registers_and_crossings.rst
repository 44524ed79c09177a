Registers and crossings
=======================

The register file (``cfm_apb_regs``) is an APB3 slave clocked by apb_clk. It
holds the four settings and answers reads of STATUS and the counters from a
snapshot that the core domain takes on request. The counters themselves
(``cfm_counters``) run in core_clk. ``cfm_cdc`` carries the settings from the
APB domain to the core and the snapshot back, with two four-phase handshakes
and one synchronized status bit. ``cfm_clock_reset`` contains the scan clock
muxes and the reset synchronizers of both domains. The register map and the
reset lengths are given in the Interface specification (sections Registers
and Resets) and are not repeated here.

APB slave
---------

An access starts in the first cycle in which ``apb_psel`` is 1 while the slave
is idle, which is the setup cycle in normal operation. The slave decodes the
address and, for a write, checks and applies the new value in that cycle. The
response is registered, so ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` come from flip-flops and are held until the master completes
the access phase. Because the slave does not wait for a setup cycle, an
access phase that is already running when the APB reset ends is still
answered.

=============================== =========== ======== ================================
Access                          Wait states pslverr  Effect
=============================== =========== ======== ================================
read of ID or a setting         0           0        read data as in the register map
accepted write of a setting     0           0        register updated, settings sent
refused write of a setting      0           1        nothing
write of ID, STATUS, a counter  0           1        nothing
unknown address                 0           1        nothing, read data 0
read of STATUS or a counter     6           0        snapshot value
same, core not up               0           1        read data 0
=============================== =========== ======== ================================

The six wait states of a snapshot read are fixed by the clock ratio, because
the core side answers within four core_clk cycles, well inside one apb_clk
period. They cover the request pulse, the start of the transfer, two
synchronizer stages for the acknowledge, the capture and the registered
response. If the core is seen to go down while the read waits, the read
completes at the next edge with ``apb_pslverr`` and read data 0.

Every accepted settings write gives a one-cycle pulse on ``settings_send`` in
the cycle after the register update. The legality rules are those of the
register map. Each rule compares the new value with the other register as it
stands before the write, and reserved bits are dropped before the comparison
(a BUF_THRESHOLD write of 0x80 is therefore refused as 0).

While the APB domain is in reset, ``apb_pready`` and ``apb_pslverr`` are
gated by the synchronized reset itself, so that they fall in the first cycle
of that reset and not one cycle later. The synchronized reset follows
``apb_rst_n`` by three apb_clk edges, so an access can still complete at one
of the first three rising edges after the pin falls. After the third edge
``apb_pready`` stays 0 until the third edge after the pin rises.

Crossings
---------

Five single-bit levels cross between the domains, each through a two-stage
``cfm_sync``, and two buses cross as held data. Nothing else crosses.

=========================== ====== ====== ============================================ ==================================
Source register             From   To     First stage                                  Use
=========================== ====== ====== ============================================ ==================================
u_cdc.settings_request      apb    core   u_cdc.u_settings_request_sync.stage[0]       settings request
u_cdc.settings_acknowledge  core   apb    u_cdc.u_settings_acknowledge_sync.stage[0]   settings acknowledge
u_cdc.snapshot_request      apb    core   u_cdc.u_snapshot_request_sync.stage[0]       snapshot request
u_cdc.snapshot_acknowledge  core   apb    u_cdc.u_snapshot_acknowledge_sync.stage[0]   snapshot acknowledge
u_cdc.core_up               core   apb    u_cdc.u_core_up_sync.stage[0]                core out of reset
=========================== ====== ====== ============================================ ==================================

=================== ===== ====== ========================= ===================================================
Held register       Width From   Capture register          Capture enable
=================== ===== ====== ========================= ===================================================
u_cdc.settings      51    apb    u_cdc.core_settings       rise of the synchronized settings request
u_cdc.snapshot      174   core   u_cdc.apb_snapshot        synchronized snapshot acknowledge while requesting
=================== ===== ====== ========================= ===================================================

Each first stage takes exactly one foreign register and its own domain's
synchronous reset, and feeds only the second stage. The synchronizer of
``core_up`` has no reset, so that it keeps tracking the core through an APB
reset. Every path into a first stage or a capture register is bounded to one
core_clk period (941 ps) of data delay, without clock latency, and carries no
hold check. These are the only exceptions on the crossing.

Settings transfer
~~~~~~~~~~~~~~~~~

The APB side keeps a pending flag, which is set by ``settings_send`` and by
every rise of the synchronized ``core_up``. When the flag is set, the request
is low and the synchronized acknowledge is low, the APB side loads the
current settings into ``settings`` and raises ``settings_request`` at the
same edge. The core side captures ``settings`` into ``core_settings`` on the
first cycle in which its synchronized request is 1 and its acknowledge is
still 0, and raises ``settings_acknowledge`` in that same edge. The APB side
drops the request when it sees the acknowledge, and the core drops the
acknowledge when it sees the request fall. A write that arrives while a
transfer is under way sets the flag again and is carried by the next
transfer.

The capture is safe because ``settings`` changes only at the edge at which
the request rises, and the core captures at least two core_clk edges after
its first stage has sampled that request. With both paths bounded to one
core_clk period, the bus has settled at least one core_clk period before the
capture. ``settings`` is held until the acknowledge has been seen high and
then low again, so it cannot change while the core may still capture it.

An idle transfer reaches ``core_settings`` about 1.3 apb_clk cycles after the
write completes. A write that just misses a running transfer waits for it,
and reaches the core at most six apb_clk cycles after it completes.

Snapshot transfer
~~~~~~~~~~~~~~~~~

A read of STATUS or a counter pulses ``snapshot_request`` from the register
file. ``cfm_cdc`` remembers the pulse and raises its own
``snapshot_request`` once the previous transfer has ended. The core side
loads ``snapshot`` from the counters on the rise of its synchronized request
and raises ``snapshot_acknowledge`` in the same edge. The APB side captures
``snapshot`` into ``apb_snapshot`` when it sees the acknowledge while its
request is up, drops the request and pulses ``apb_snapshot_done``. STATUS
comes from copies of the state and dirty count registered once in core_clk,
so every field read is the value of one core_clk cycle inside the access.

The APB side captures at least two apb_clk edges after the acknowledge rose
together with the held bus, which leaves about 20 ns of margin over the
bound of 941 ps.

A transfer can outlive the read that started it when the read fails because
the core went down. Its data must then not answer a later read, so
``apb_snapshot_done`` is suppressed when a newer request has arrived during
the transfer or arrives in its capture cycle, and the register file ignores a
done in the cycle of its own request pulse. The newer request is served by a
fresh transfer.

Core up
~~~~~~~

``core_up`` is 0 in core reset and 1 from the first cycle after it. Its
synchronized value tells the register file whether a snapshot read can be
answered, and each of its rises starts a settings transfer. Because the
synchronizer and the edge detector behind it both start from 0 after an APB
reset, a rise is also seen in the first cycle after every APB reset while the
core is up. One rule therefore resends the settings after either reset.
``core_up`` reaches the APB side within four core_clk cycles and three
apb_clk edges of a change of ``core_rst_n``.

Resets
------

Each reset pin is the data input of the first stage of its own two-stage
synchronizer, clocked by the muxed clock of its domain, and drives nothing
else. The synchronizer output is inverted into one more flip-flop, whose
output, gated with ``scan_mode``, is the active-high synchronous reset of the
domain. The gate follows the flip-flop, so that the reset stays inactive
during scan shift whatever the flip-flops hold.

====== ============= ======================= =============================================
Domain Pin           Synchronized reset      Latency of either edge
====== ============= ======================= =============================================
core   core_rst_n    u_clock_reset.core_rst  3 rising edges of core_clk (4 if the pin
                                             changes inside the setup window)
apb    apb_rst_n     u_clock_reset.apb_rst   3 rising edges of apb_clk (4 likewise)
====== ============= ======================= =============================================

The core reset clears the counters, ``core_up``, both acknowledges, the core
sides of both synchronizers and ``core_settings`` (to the reset values). The
APB reset clears the settings registers, the response, the pending flags,
both requests and the APB sides of the acknowledge synchronizers. The held
buses ``settings`` and ``snapshot`` and the captured ``apb_snapshot`` have no
reset, because a reset on one side must not change data that the other side
may be capturing.

Reset in each phase
~~~~~~~~~~~~~~~~~~~

A reset of either side alone can arrive in any phase of either handshake.
The phases are named by the request R on the APB side and the acknowledge A
on the core side.

.. list-table::
   :header-rows: 1
   :widths: 12 6 41 41

   * - Phase
     - R, A
     - Core reset alone
     - APB reset alone
   * - idle
     - 0, 0
     - ``core_settings`` returns to the reset values, and the rise of
       ``core_up`` after the reset sends the settings again.
     - The registers return to their reset values, and the rise of the
       synchronized ``core_up`` after the reset sends them to the core.
   * - requested
     - 1, 0
     - A and the core synchronizer are held at 0. R stays up, so the core
       captures the held value as soon as it leaves reset and the transfer
       completes. The rise of ``core_up`` adds one more transfer.
     - R falls. If the core has caught the request, it captures the held
       value, which the reset leaves unchanged, and A falls within four
       core_clk cycles.
   * - acknowledged
     - 1, 1
     - A falls. If the APB side has seen A, it drops R and the transfer ends.
       Otherwise R stays up and the core captures again after its reset. The
       ``snapshot`` register keeps its value while the APB side may be
       capturing it.
     - R falls and the core drops A within four core_clk cycles, long before
       the reset ends. The acknowledge synchronizer restarts at 0 and agrees
       with A afterwards.
   * - releasing
     - 0, 1
     - A falls at once and the APB side sees the end of the transfer.
     - As in the acknowledged phase.

The same table holds for the snapshot handshake, with ``snapshot`` in place
of ``settings``. A read that waits when the core goes down completes with
``apb_pslverr``. A read that is in progress when the APB reset comes is
answered again after that reset, from a new transfer.

The minimum reset lengths are what make these cases safe. A core reset of 64
core_clk cycles (about 60 ns) holds ``core_up`` low for at least six apb_clk
periods, so the APB side always sees it fall, which ends a waiting read, and
rise, which resends the settings. The same length means that the core cannot
reload ``snapshot`` until about 60 ns after a reset cut an acknowledge, while
an APB capture of the old value that has already started ends within three
apb_clk edges. An APB reset of four apb_clk cycles (40 ns) outlasts the four
core_clk cycles in which the core drops its acknowledge after the request
falls, so no stale acknowledge is left when the APB side starts again. When
both resets are applied, the later release governs, and the settings reach
the core at most eight apb_clk cycles after it.

Clock muxes and gates
---------------------

The kit has no two-input mux, so ``cfm_clock_mux`` is an INVx2_ASAP7_75t_L
(``u_select_inverter``) on the select and an AO22x2_ASAP7_75t_L (``u_mux``)
that forms clk_func AND NOT select OR clk_scan AND select. Both are
instantiated by name and must be kept by synthesis. ``u_core_clock_mux`` and
``u_apb_clock_mux`` in ``cfm_clock_reset`` select scan_clk while ``scan_mode``
is 1. The select has no glitch guard, because it is static in each mode.
A change of ``scan_mode`` while the clocks run can produce a short clock
pulse, so the block is reset after leaving scan mode.

``cfm_clock_gate`` contains one ICGx1_ASAP7_75t_L (``u_icg``). The cell
latches ENA OR SE while CLK is low and passes CLK while the latched value is
1, so an enable that changes while the clock is high takes effect at the
next rising edge and never shortens a pulse. In scan shift the test enable
(``scan_en``) opens every gate.

Memory wrappers
---------------

Each memory wrapper contains one macro, ``u_macro``, and holds its enables
off while ``test_hold`` is 1 (in scan shift). The write mask of the register
file is tied to all ones.

================== ====================== ==================================== ==============================
Wrapper            Macro                  Enables                              Read data
================== ====================== ==================================== ==============================
cfm_sram_256x128   fakeram_256x128        ce_in = ce AND NOT test_hold         updated by a read, held
                                                                               otherwise
cfm_regfile_128x64 fakeregfile_128x64     wen_in, ren_in gated the same way    a read one edge after a write
                                                                               to the same address returns
                                                                               the new word
cfm_sram_2048x39   fakeram7_2048x39       ce_in = ce AND NOT test_hold         as cfm_sram_256x128
================== ====================== ==================================== ==============================

The simulation models in tb/models follow the LEF pins of each macro. A write
leaves the read data unchanged, unlike the models shipped with the kit.
