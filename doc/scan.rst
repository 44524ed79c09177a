Scan
====

Every flip-flop of ``cfm_top`` is a scan flip-flop of the kit (SDFHx1 to
SDFHx4), and 16 chains connect them from scan_in[i] to scan_out[i]. The flops
are swapped for their scan twins after the floorplan, and the chains are
stitched by location after the first global placement, so the chain order
follows the placement and not the RTL hierarchy. The routed design has 20,529
scan flops, 20,201 of them clocked through the core_clk mux and 328 through the
apb_clk mux.

Ports
-----

================ ===== ===== =========================================================
Port             Dir   Width Function
================ ===== ===== =========================================================
scan_clk         in    1     shift clock, 100 MHz, for both clock domains in scan mode
scan_mode        in    1     selects scan_clk in both clock muxes, opens every clock
                             gate and holds both reset forces off
scan_en          in    1     selects the SI input of every scan flop
scan_in[15:0]    in    16    chain inputs, one a chain
scan_out[15:0]   out   16    chain outputs, one a chain
================ ===== ===== =========================================================

All scan ports are placed on the south edge. Each scan_in[i] enters through a
BUFx2 placed beside its pin. Each scan_out[i] leaves through an AND2x2 beside
its pin whose other input is scan_mode, so the scan outputs stay 0 in
functional operation, as the RTL ties them.

Shift mode
----------

The tester holds scan_mode and scan_en at 1 and core_clk and apb_clk at 0, and
toggles scan_clk. Both clock muxes then pass scan_clk into their own clock
trees. The reset forces sit behind the reset pipeline flops and are gated by
scan_mode, so a reset pin has no effect on the shift, whatever its level.

The shift constraints time the mode at a period of 10 ns, with 4 ns of input
and output delay at the tester and 0 ns for hold. A bit applied at scan_in[i]
before rising edge c is seen at scan_out[i] after rising edge c + L - 1, where L
is the number of flops on chain i. It arrives inverted when the chain has an
odd number of inversions.

Chain order
-----------

The flops of each clock domain are ordered along a serpentine through 32
horizontal bands of the core (``CFM_SCAN_BANDS``), west to east in even bands
and east to west in odd ones. The order of the core domain is cut so that the
flops of the APB domain sit inside the last chain, with core-domain flops on
both sides. Every chain therefore starts and ends in the core domain, and no
scan port is timed against a second clock. The order is then cut into 16
consecutive chains of equal length, to within one flop.

No chain ends on the first stage of a synchronizer (an instance whose name
contains ``_sync.stage[0]``), because sign-off's crossing check fails a chain
that does. Where a cut falls on one, its last flop is exchanged with the nearest
earlier flop that is not a first stage.

Lockup latches
--------------

In shift mode both domains run on scan_clk, but through separate muxes and
clock trees whose insertion delays differ. Where a chain passes from one domain
to the other, a DLLx1 lockup latch is inserted. It is clocked by the launching
flop's clock and is transparent while that clock is low, so the launched bit is
held until the falling edge and the capturing flop may be clocked up to half a
scan period (5 ns) later than the launching one. The latch adds no shift cycle.

The routed netlist has two lockup latches, both on chain 15. Timing repair
resizes them (both are DLLx3 in the routed netlist) and places inverter pairs on
some chain nets, so the chain figures below come from the netlist and not from
the stitching.

Inversion
---------

The scan flops have only the inverted output QN, and SI of each element is
driven from the QN of the one before. A chain inverts once for each flop and
once for each inverter on its nets. Lockup latches, the port buffers and the
output gates do not invert. With 1,283 flops and an even number of inverters, chains 0 to 14 invert,
and chain 15 with 1,284 flops does not.

Chains of the routed netlist
----------------------------

Traced with ``make scan-chains`` from the routed netlist ``6_final.v`` whose
SHA-256 begins with 98256566.

===== ===== ========== ======= ============================================
Chain Flops Inversions Lockups Last flop
===== ===== ========== ======= ============================================
0     1283  1287       0       ``u_ingress.port_data[69]``
1     1283  1287       0       ``g_bank[7].u_bank.entry_slot[2][1]``
2     1283  1291       0       ``g_bank[5].u_bank.entry_value[1][93]``
3     1283  1297       0       ``u_splice.skid_data[141]``
4     1283  1285       0       ``u_elastic_buffer.head_data[109]``
5     1283  1291       0       ``u_splice.out_offset[26]``
6     1283  1293       0       ``g_bank[4].u_bank.drain_hold_data[66]``
7     1283  1289       0       ``g_bank[3].u_bank.drain_hold_data[143]``
8     1283  1295       0       ``g_bank[2].u_bank.drain_hold_data[77]``
9     1283  1289       0       ``g_bank[3].u_bank.entry_value[2][69]``
10    1283  1287       0       ``g_bank[1].u_bank.entry_value[3][107]``
11    1283  1291       0       ``u_dispatch.u_merge_buffer.dirty[523]``
12    1283  1297       0       ``g_bank[2].u_bank.entry_value[0][172]``
13    1283  1293       0       ``u_dispatch.u_merge_buffer.dirty[278]``
14    1283  1299       0       ``u_dispatch.u_merge_buffer.dirty[545]``
15    1284  1298       2       ``u_counters.live_out[4]``
===== ===== ========== ======= ============================================

Chain 15 holds 636 core-domain flops, a lockup latch on the core clock, the
328 APB-domain flops, a lockup latch on the APB clock and 320 more core-domain
flops.

Chain tracing
-------------

``scripts/scan_chains.py`` reads the gate-level netlist and the pin directions
of the kit's LEF views. It follows every SI pin, lockup D pin and scan_out port
back through buffers and inverters to the element that drives it (from a
scan_out port also through the AND gate with scan_mode), then walks
each chain forward from its scan_in port. The clock domain of a flop is the root
of its clock net, traced back through buffers, inverters and clock gates. Timing
repair clones the clock muxes, so a root cell is identified by the ports behind
its inputs (``core_clk/scan_clk/scan_mode`` or ``apb_clk/scan_clk/scan_mode``)
and not by its instance name.

For each chain it reports the flops, inversions, lockup latches, domain
crossings and last flop. It fails on any of these:

- a scan port count other than ``CFM_SCAN_CHAINS`` (16) for scan_in or scan_out
- a chain that stops before a scan port, ends at another chain's scan_out, or
  has an element that feeds two scan inputs
- chain lengths that differ by more than one flop
- a chain whose last flop is the first stage of a synchronizer
- a domain change without a lockup latch, or with one that is not clocked by
  the launching domain
- a scan flop on no chain

With ``--include`` it also writes the chain count, lengths and parities as
SystemVerilog parameters for the shift testbench. A netlist that cannot be read
or parsed fails the check.

The floorplan check in CI calls the same tracing on the placed netlist that
sits beside the placed DEF (``--scan-netlist`` names another), with the chain
count of the flow settings, and also requires the netlist and the DEF to hold
the same number of scan flops.

Shift simulation
----------------

The testbench ``scan_shift_tb`` instantiates the gate-level ``cfm_top`` with the
kit's behavioral cell models, read from the flow's platform folder, and the
macro models of ``tb/models``. The models are written for the kit's RVT cells,
so ``scripts/kit_cell_wrappers.py`` writes a wrapper for each LVT and SLVT cell
that the netlist uses. Timing checks and specify paths are off, and every
storage cell output carries 20 ps of delay in its wrapper, so that no capture
depends on the order in which cells are evaluated within one time step.

The netlist starts from unknown values. The testbench holds scan_mode and
scan_en at 1, both functional clocks at 0, both reset pins asserted and every
other input at 0. Each chain gets its own 31-bit pseudo-random sequence
(x^31 + x^28 + 1, a different seed each chain). Every scan_clk cycle of 10 ns
starts at the falling edge. The inputs change 2 ns later, the clock rises at
5 ns and scan_out is sampled at 9 ns.

The testbench shifts for the longest chain plus 256 cycles (1,540 cycles for
the routed netlist). From cycle L - 1 on, when chain i is full of known data, it
compares scan_out[i] in every cycle with the bit applied L - 1 cycles before,
inverted for an inverting chain, with unknown values counted as mismatches.
Every chain must have at least 256 bits compared and none may mismatch. The
last line of a passing run is ``SCAN SHIFT PASS``, and a failing run ends with
``SCAN SHIFT FAIL`` and an error.

Running the checks
------------------

=================== ============================================================
Command             Action
=================== ============================================================
make scan-chains    traces the chains of ``SCAN_NETLIST`` into
                    build/scan/NAME/scan_chains.rpt
make scan-shift     traces, then runs the shift testbench on ``SCAN_NETLIST``
make scan-shift-bad requires the tracing and the simulation to reject broken
                    copies of ``SCAN_NETLIST``
=================== ============================================================

``SCAN_NETLIST`` is the routed netlist ``6_final.v`` of the flow unless set on
the command line, for example ``make scan-shift
SCAN_NETLIST=build/flow/placed.v``. NAME is the netlist's file name without its
suffix.

For ``scan-shift-bad``, ``scripts/break_scan_chain.py`` writes a copy of the
netlist with one fault and the lines that the tracing must print. The tracing
must fail with those lines on every copy, and the shift simulation, which still
expects the chains of the intact netlist, must fail on the cut and swap copies.

============ ================================================================ ==================================
Fault        Change                                                           Must be reported
============ ================================================================ ==================================
cut          SI of a flop in the middle of a chain left open                  chain broken, that flop on no
                                                                              chain, and mismatches in simulation
swap         SI nets of two flops on two chains exchanged, 7 positions apart  chains ending at each other's
                                                                              scan_out, lengths 14 flops apart,
                                                                              and mismatches in simulation
fork         SI of a flop on one chain tied to the scan input net of a flop   element feeding two scan inputs,
             on another                                                       chain broken
orphan       a flop bridged out of its chain, its SI on its own D net         that flop on no chain
sync-end     a first synchronizer stage moved to the end of its chain         chain ending on a first stage
no-lockup    a lockup latch bypassed                                          domain change without a lockup
lockup-clock a lockup latch clocked by the capturing flop's clock             lockup on the wrong domain
============ ================================================================ ==================================

Results
-------

The routed netlist ``build/flow/orfs/results/asap7/cfm_top/base/6_final.v``
(17.8 MB, SHA-256 beginning with 98256566) was checked with the commands below,
with four simulator threads.

===================== ======================================================= ========
Command               Result                                                  Time
===================== ======================================================= ========
make scan-chains      pass: 16 chains of 1,283 to 1,284 flops, 2 lockup       6 s
                      latches, every one of the 20,529 scan flops on a chain
make scan-shift       ``SCAN SHIFT PASS: 4127 bits compared on 16 chains in   8 s
                      1540 cycles``
make scan-shift-bad   the tracing rejected all seven faults with the required 92 s
                      lines, the simulation rejected the cut copy (258
                      mismatches, all unknown on chain 7) and the swap copy
                      (258 mismatches on chains 5 and 10)
===================== ======================================================= ========

The times include the tracing, which takes about 5 s of each run, and the
simulator's build. A DEF and a netlist written from the placed database of the
same run (after timing repair) passed the floorplan check with its chain
targets and ``make scan-shift``, with the same 16 chains and 2 lockup latches.
A netlist written from the database after the clock tree also passed ``make
scan-chains`` and ``make scan-shift``.

The shift simulation has no delays, so it shows the connections and the order
of the chains but not their timing. Shift setup and hold, and the hold margin
that the lockup latches give, are judged by sign-off's timing in shift mode.
Capture cycles and test patterns are not simulated.
