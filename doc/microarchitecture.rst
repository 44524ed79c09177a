Microarchitecture
=================

The core between the elastic buffer and the splice is built from four units.
``cfm_dispatch`` takes at most one operation in each cycle: a live forward, an
update for a slot bank, a drain or a fence token. Its merge buffer
(``cfm_merge_buffer``) holds the in-flight tags and the dirty map. Each slot bank
(``cfm_slot_bank``) holds four in-flight entries with their merged values in
front of one single-port slot memory. The dirty FIFO (``cfm_dirty_fifo``)
keeps the dirty instruments in first-dirtied order. Every input of the
dispatch decision is a register, and every output of it ends at a register in
the unit that receives it, so no path crosses the die twice in one cycle.

Edges are counted from the decision. Dispatch decides in the cycle before edge
1, and the receiving registers load at edge 1.

Dispatch
--------

Operations
~~~~~~~~~~

The decision uses the head register of the elastic buffer, the head register
of the dirty FIFO, the tag table and dirty map, the retire flags of the banks,
the state and episode registers, the egress room and four compare flags. The
flags (fill level at or above HIGH, at or below LOW, occupancy at or above
BUF_THRESHOLD, dirty count at or below CLOSE_THRESHOLD) are registered one
cycle after the fill level, the occupancy and the settings they compare, so
every transition and the pause of drains act on a view one cycle late.

================ =============================================================
Operation        Taken when
================ =============================================================
opening fence    first cycle of DRAIN with egress room, ahead of any drain
closing fence    CLOSE, dirty count 0, no tag valid, egress room, and CLOSE
                 is not returning to DRAIN in this cycle
live forward     LIVE, head valid, egress room, three cycles past the last
                 closing fence
FOLD             CONFLATE or DRAIN, head valid, the head instrument matches a
                 tag of its bank
FIRST            as FOLD, no match, a free entry in the bank, instrument clean
RMW              as FIRST, instrument dirty
drain            DRAIN after the opening fence or CLOSE, fill level below
                 HIGH, FIFO head valid, no tag of its instrument, no drain to
                 its bank in the cycle before, egress room
================ =============================================================

A fence token takes the cycle whenever it is ready. Otherwise an update wins
over an eligible drain, except that the drain is taken once updates have won
against an eligible drain three times since the last drain (``update_wins``
counts these wins and only a drain clears it). An eligible drain therefore
waits at most three cycles, and with an update ready in every cycle the
dispatch repeats three updates and one drain. A drain is also taken in every
cycle in which no update can go.

While the drain of the FIFO head is ready in every respect but its tag (the
state allows drains, the fill level is below HIGH, the egress has room and no
drain went to its bank in the cycle before), an update to the instrument at
the FIFO head is held. The entry of that instrument then retires within a few
cycles, the drain reads the last accepted update, and the held update starts
a new run as FIRST. Without the hold a hot instrument would keep its entry
busy and stop the drains. The hold never applies while the egress has no
room, so it cannot stop the ingress behind a stalled egress.

When CONFLATE would return to LIVE because nothing was conflated, no update is
dispatched in that cycle, so the episode stays empty and the head leaves live
one cycle later. The exception is a buffer at or above BUF_THRESHOLD. The head
is then dispatched and the state moves to DRAIN, which the update just
conflated allows. Otherwise LIVE and CONFLATE would alternate with the fill
level low, and a buffer that the egress cannot empty would never drain.

The head of the elastic buffer is popped by every live forward and update,
and the FIFO is popped by every drain. ``egress_issue`` is raised for every
live forward, drain and fence token.

State and episode registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state follows the transitions of the Interface document, section
Operating states, with the compare flags above. DRAIN moves to CLOSE only
after the opening fence has been issued. The episode registers are cleared in
LIVE.

=================== ===== =====================================================
Register            Width Content
=================== ===== =====================================================
anything_conflated  1     an update was dispatched to the banks in the episode
first_sequence      48    sequence of the first such update
last_sequence       48    sequence of the latest such update
pop_count           32    drains issued in the episode
pop_limit           1     pop_count has reached 2,048
open_pending        1     DRAIN was entered and the opening fence waits
open_last           48    last_sequence at DRAIN entry, this cycle's update
                          included
open_count          12    dirty count at DRAIN entry, this cycle's FIRST
                          included
close_first         48    first_sequence when the closing fence is issued
close_last          48    last_sequence when the closing fence is issued
close_count         32    pop_count when the closing fence is issued
dirty_count         12    FIRST operations less drains, 0 to 2,048
=================== ===== =====================================================

Every drain issued in the episode leaves before the closing fence, so
pop_count is the number of conflated records sent between the fences. The
first-sequence offset pushed with a FIRST is the head sequence less
first_sequence, modulo 2^48, saturated at 2^28 - 1, and 0 for the first
update of an episode.

Fences and the live path
~~~~~~~~~~~~~~~~~~~~~~~~

A fence token passes three registers, so ``fence_valid`` rises in the cycle
after edge 3, together with the drain output of a drain decided in the same
cycle. The splice registers both at edge 4. The payloads stay in their own
registers while the token travels, because the next episode can rewrite the
episode registers before a closing token arrives.

A live forward loads the live register at edge 1, and the splice takes it into
the east output register at edge 2. Since a live beat takes three edges fewer
than a fence, no live forward is issued in the three cycles after a closing
fence. A live beat issued in the fourth cycle reaches the egress one edge
after the fence.

============ =========================== =============================
Edge         Drain or fence              Live forward
============ =========================== =============================
1            bank request register,      live register
             first fence register
2            SRAM read                   east output register
3            bank drain output register
4            splice stage register
5            east output register
============ =========================== =============================

Merge buffer
------------

The tag table has four entries for each bank, each a valid bit and the slot
index (instrument bits above the bank bits). The head instrument is compared
against the four tags of its bank, and the FIFO head instrument likewise for
the drain check. A FIRST or RMW allocates the lowest free entry, and a FOLD
names the matching entry. The entry is sent to the bank one-hot.

A bank raises its retire flag for an entry in the cycle after the write that
left the entry with nothing more to write. In that cycle the tag stops
matching and counts as free, and it is cleared at the next edge, unless a FOLD
was sent to that entry in the cycle before. That FOLD is then in the bank's
request register, where it turns the written entry into one more write, so the
tag stays. The retire flags come from registers in the banks and end at the
tag registers, which keeps this loop register to register.

The dirty map holds one flag for each of the 2,048 instruments. A FIRST sets
the flag and a drain clears it. The set or clear is registered with its
instrument and written into the map one edge after the decision, which keeps
the late decision off the enables of 2,048 flags. The lookup compares the head
instrument with the registered set and clear, so it always returns the
current value. A set and a clear never meet in one cycle.

Slot bank
---------

Memories
~~~~~~~~

With eight banks a bank holds 256 slots in ``u_sram_lo`` (record bits 127 to
0) and ``u_sram_hi`` (bits 255 to 128), addressed by instrument bits 10 to 3.
With four banks a bank holds 512 slots. Bits 10 to 2 form the slot index,
its top bit selects the row, and the second row stands in
``g_row[1].u_sram_lo`` and ``g_row[1].u_sram_hi``. Both macros of a row share
enable, write enable and address. The SRAMs take the free core clock, and
their enables are held off by ``scan_mode``.

Request register and entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request register runs on the free clock. It holds one flag for each
operation, the one-hot entry, the update (loaded whenever the head of the
elastic buffer belongs to this bank), and the slot and offset of a drain. All
other bank registers run on the gated clock described below.

================ ============================================================
Entry state      Meaning
================ ============================================================
free             no operation
need read        an RMW waits for the port
reading          the slot read returns in this cycle
pending          the entry value waits for its write; urgent after a read
written          the write was issued, the retire flag is up
================ ============================================================

Each entry also holds its slot index and a 256-bit value. A four-by-four
matrix records which entries were allocated before which.

Clock gate
~~~~~~~~~~

``u_clock_gate`` passes a rising edge of the core clock to the bank's gated
registers exactly when its enable, ``rst | held_valid | busy``, is 1 in the
cycle before that edge. The enable is 1 exactly in the cycles in which at
least one of the following holds:

- the synchronized core reset is applied (``rst``);
- the request register holds a FIRST, RMW, FOLD or drain (``held_valid``);
- an entry is waiting for a read, reading, pending or written;
- a slot read returns (``read_valid``);
- the drain output register holds a record (``drain_hold_valid``).

In any other cycle every gated register would load its own value, so the
gate changes no output and saves only clock power. ``scan_en`` opens every
gate through the test input of the cell.

A bank's gate is therefore open in reset and closed after it until the first
request reaches the bank. Each request opens it from the next edge until the
edge that frees the last entry or empties the drain output register. Once
every update accepted for a bank has left the egress, as a live update or
inside a conflated record, the bank has nothing in flight, and its gate passes
no edge after the one at which the last of them is taken.

Port
~~~~

The bank has one access in each cycle, granted in this order:

1. a drain in the request register, read in that same cycle, so that every
   drain has a fixed latency;
2. the oldest urgent write;
3. the oldest entry among those waiting for a read and the non-urgent writes;
4. an RMW in the request register, read in its own cycle.

Entries are ordered by the cycle in which they last joined the queue: at a
new operation, at a read return, and when a fold makes a written entry pending
again (a fold into the write of the same cycle counts as such). A read return
and the request register can add an entry in the same cycle, and the read
return goes first. Age from allocation alone would let an entry that is
folded in every cycle stay the oldest and hold the port from the others.

The choice among entries (2 and 3) is made a cycle ahead from the next states
and held in a one-hot plan register, so the SRAM address, write data and write
enable leave registers through one select. The SRAM enable is raised whenever
a drain, an RMW or any pending or waiting entry is present, which is the same
condition without the plan.

A read is only granted while no urgent write waits, so at most two urgent
writes exist at once, one read a cycle apart and served in that order. Drains
reach a bank at most in every other cycle. An urgent write therefore yields at
most twice, and every slot read is followed by its write within four cycles.

Pipelines
~~~~~~~~~

============ ===================================================================
Edge         RMW
============ ===================================================================
1            request register, tag allocated
2            SRAM read, when the port is free (else the entry waits)
3            entry value from read data, entry value and a fold held in the
             request register; entry pending, urgent
4            SRAM write; retire flag set
5            entry free, or pending again when a fold arrived
============ ===================================================================

============ ===================================================================
Edge         FIRST
============ ===================================================================
1            request register; FIFO staging register; dirty set registered
2            entry value from the update, pending
3            SRAM write; retire flag set
4            entry free, or pending again when a fold arrived
============ ===================================================================

A FOLD is in the request register at edge 1 and is merged into the entry value
at edge 2. It never reads the slot. A fold that reaches an entry whose write
is issued in the same cycle, or that is written, makes the entry pending
again, so the entry writes once more with the merged value. A fold to an entry
whose read returns in the same cycle is merged together with the read data.
Back-to-back updates to one instrument therefore cost one port access each
after the first.

============ ===================================================================
Edge         Drain
============ ===================================================================
1            request register; dirty clear registered; FIFO popped
2            SRAM read
3            drain output register, with kind 1 and the offset
============ ===================================================================

Merge
~~~~~

A fold is ``merge(entry value, update)``. On a read return the value is
``merge_pair(read data, entry value, update, fold)``, which equals two merges
in a row but runs the compares of the three sequences, highs and lows side
by side. The read data, which arrives 218 ps after the SRAM clock, then
passes one 48-bit compare, one select and the three-input volume sum. The
sequence compare takes its "not equal" from an equality compare beside the
48-bit subtraction. Both functions stand in ``cfm_pkg``.

Dirty FIFO
----------

An entry is 39 bits, the first-sequence offset over the instrument. A push is
registered in a staging register. In the next cycle the staged entry goes
straight into the prefetch queue when nothing older is left in the macro or
in flight and the queue has room, and otherwise it is written into the macro.
In cycles without a staged write the port reads the macro to refill the
prefetch queue, while the queue and the read in flight leave a place. The
queue holds three entries and its first place is the head register, which
keeps one pop in every cycle going. A push decided in a cycle is at the head
two edges later. Push and pop never come in one cycle, because each is a
dispatch operation. ``count`` holds the entries pushed and not popped and
always equals the dirty count.

Unit ports
----------

The ports between the core units are listed below. Those of the edge units,
the registers and the clocking are given in their own documents.

======================== ======= ============================================
Signal                   Width   From dispatch to
======================== ======= ============================================
request_valid            banks   one bank, an operation at the next edge
request_op               2       all banks (FIRST, RMW, FOLD, DRAIN)
request_entry            4       all banks, one-hot entry
update_load              banks   the bank of the head update, data enable
update_data              256     all banks, the head of the elastic buffer
drain_slot, drain_offset 8 + 28  all banks, from the FIFO head (9 bits of
                                 slot with four banks)
push_valid, push_data    1 + 39  FIFO
pop                      1       FIFO
retire                   4/bank  back from every bank, registered
======================== ======= ============================================

The banks drive ``drain_valid``, ``drain_data`` and ``drain_offset`` into the
splice. The splice masks each bank's data with its valid.

Rules
-----

The protocol models found four faults in the first architecture (F1 to F4 in
the Protocol models document). The RTL handles them as follows.

==== ======================================================================
Rule Implementation
==== ======================================================================
F1   no update is dispatched in a cycle in which CONFLATE returns to LIVE;
     with the buffer at or above BUF_THRESHOLD the head is dispatched and
     the state moves to DRAIN instead
F2   the hot-instrument hold applies whenever the head drain is ready apart
     from its tag, and only then
F3   an entry whose retire flag is up still matches, and is not free, when a
     fold was sent to it in the cycle before
F4   the urgent writes after a read come first, and all entries are served in
     the order in which they last joined the queue
==== ======================================================================

Assertions in the RTL check the following. Each is an immediate assertion in
a clocked block, off while the reset is not a known 0.

- dispatch takes at most one operation in a cycle, never pushes and pops the
  FIFO together, and issues an egress beat only with room;
- a FIFO pop finds a head, and a push finds room;
- an allocation finds a free entry, a fold finds its entry, and a matching
  instrument is dirty;
- an entry is in one state at a time, and a slot read is written back within
  four cycles;
- a bank sees no drain in two cycles in a row, and dispatch sends none;
- the egress queue indices stay within the queue;
- the FIFO count equals the dirty count.

Longest paths
-------------

The longest logic paths by design are:

- the fold in a slot bank, from the one-hot request entry through the 256-bit
  entry select and a merge into the entry value;
- the read return, from the SRAM output through ``merge_pair`` into the entry
  value;
- the dispatch decision, from the head register through the tag compare and
  the arbitration to the pop of the elastic buffer and of the FIFO, to the
  request registers of all banks and, in CONFLATE, to the state register.
