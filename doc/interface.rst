Interface
=========

Qiqihar-CFM sits between the market-data normalizer and the DMA queue of one
consumer port. While the queue keeps up, every update is forwarded unchanged.
When the queue backs up, forwarding stops and each update is folded into a
last-value slot for its instrument. When the queue recovers, the block sends an
opening fence, one conflated record for every dirty instrument in the order in
which the instruments were first dirtied, and a closing fence, and then returns
to live traffic. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from it.

Ports
-----

All stream and register ports are synchronous to the clock named in the table
and are sampled on its rising edge.

=================== ===== ===== ======== ===========================================
Port                Dir   Width Clock    Description
=================== ===== ===== ======== ===========================================
core_clk            in    1     --       core clock, 1.0625 GHz (941 ps)
core_rst_n          in    1     --       core reset, active low, asynchronous at the pin
apb_clk             in    1     --       register clock, 100 MHz, asynchronous to core_clk
apb_rst_n           in    1     --       register reset, active low, asynchronous at the pin
s_axis_tdata        in    256   core_clk ingress record
s_axis_tvalid       in    1     core_clk ingress valid
s_axis_tready       out   1     core_clk ingress ready
m_axis_tdata        out   256   core_clk egress record
m_axis_tuser        out   32    core_clk egress side band (record kind and offset)
m_axis_tvalid       out   1     core_clk egress valid
m_axis_tready       in    1     core_clk egress ready
dma_fill_level      in    16    core_clk fill level of the consumer's DMA queue
apb_psel            in    1     apb_clk  APB3 select
apb_penable         in    1     apb_clk  APB3 enable
apb_pwrite          in    1     apb_clk  APB3 write
apb_paddr           in    12    apb_clk  APB3 byte address
apb_pwdata          in    32    apb_clk  APB3 write data
apb_prdata          out   32    apb_clk  APB3 read data
apb_pready          out   1     apb_clk  APB3 ready
apb_pslverr         out   1     apb_clk  APB3 error
scan_clk            in    1     --       scan shift clock, 100 MHz
scan_mode           in    1     --       scan mode; 0 in functional operation
scan_en             in    1     --       scan shift enable; 0 in functional operation
scan_in             in    16    scan_clk scan chain inputs
scan_out            out   16    scan_clk scan chain outputs
=================== ===== ===== ======== ===========================================

Both streams follow AXI4-Stream: a beat is transferred on a rising edge of
core_clk at which tvalid and tready are both 1. Once m_axis_tvalid is 1, it stays
1 and m_axis_tdata and m_axis_tuser stay unchanged until the beat is
transferred. s_axis_tready may fall while s_axis_tvalid is 1. dma_fill_level is
sampled every cycle and has no handshake. In functional operation scan_mode and
scan_en are 0, scan_clk may be stopped, and scan_out is 0, because the layout
gates every chain's output with scan_mode.

Records
-------

Every record on both streams is 256 bits. Fields are little-endian bit ranges
of tdata.

=========== ========= ===== ===================================================
Field       Bits      Width Meaning
=========== ========= ===== ===================================================
kind        [1:0]     2     0 update, 1 conflated record, 2 opening fence,
                            3 closing fence
instrument  [12:2]    11    instrument index, 0 to 2047
mask        [15:13]   3     bit 13 bid present, bit 14 ask present, bit 15 last
                            present
sequence    [63:16]   48    sequence number of the update
bid         [95:64]   32    bid price
ask         [127:96]  32    ask price
last        [159:128] 32    last trade price
high        [191:160] 32    session high (unsigned)
low         [223:192] 32    session low (unsigned)
volume      [255:224] 32    cumulative volume (unsigned)
=========== ========= ===== ===================================================

A fence uses tdata differently:

============= ========= ===== ==================================================
Field         Bits      Width Meaning
============= ========= ===== ==================================================
kind          [1:0]     2     2 opening fence, 3 closing fence
reserved      [15:2]    14    0
first         [63:16]   48    first skipped sequence of the episode
last          [111:64]  48    last skipped sequence (see Fences)
count         [143:112] 32    opening: dirty instruments pending; closing:
                              conflated records sent in the episode
reserved      [255:144] 112   0
============= ========= ===== ==================================================

m_axis_tuser carries the kind in bits [1:0] (equal to tdata[1:0]), zero in bits
[3:2], and in bits [31:4] the offset of a conflated record (below). For live
updates and fences bits [31:4] are 0.

Ingress
~~~~~~~

Only records whose kind is 0 (update) are accepted into the block. A record of
any other kind is taken from the port like any beat, then dropped and counted
in DROPPED; it has no other effect. Every field of an update is taken as it is;
the block never checks prices, masks or sequence order.

The merge rule
~~~~~~~~~~~~~~

A slot holds the fold of the updates accepted for its instrument since the
instrument was last drained. The first update of a run is stored as it is, every
field included. Each later update U is merged into the slot S as follows.

============ ==================================================================
Field        Result
============ ==================================================================
kind         0
instrument   unchanged
mask         S.mask | U.mask
sequence     U.sequence if U.sequence is newer than S.sequence, else S.sequence
bid          U.bid if U.mask bit 13 is set, else S.bid
ask          U.ask if U.mask bit 14 is set, else S.ask
last         U.last if U.mask bit 15 is set, else S.last
high         the larger of S.high and U.high, unsigned
low          the smaller of S.low and U.low, unsigned
volume       S.volume + U.volume, modulo 2^32
============ ==================================================================

Sequence numbers are compared as 48-bit serial numbers: A is newer than B when
(A - B) modulo 2^48 lies between 1 and 2^47 - 1. When the difference is exactly
2^47 neither is newer and S.sequence is kept. The merge is associative while
the sequences of one run lie within 2^46 of each other, so updates can be
folded together in any grouping before they reach the slot, and the result is
the fold in arrival order. Beyond that the serial comparison is not transitive
(0, then 2^47 - 1, then 2^47 + 1 gives 2^47 + 1 in order but 0 when the last
two are folded first), and the sequence kept in the slot is then undefined
between the candidates.

Conflated records
~~~~~~~~~~~~~~~~~

A conflated record is the slot of one instrument with kind set to 1. Its
m_axis_tuser[31:4] is the offset of the instrument's first sequence, the
sequence of the update that dirtied the instrument, from the first skipped
sequence of the episode: (first sequence - episode first sequence) modulo 2^48,
saturated at 2^28 - 1.

Operating states
----------------

=========== ============================================ ======================
State       Ingress                                      Egress
=========== ============================================ ======================
LIVE        updates go to the egress in order            live updates
CONFLATE    updates are dispatched to the slot banks     idle
DRAIN       updates are still dispatched to the banks    opening fence, then
                                                         conflated records
CLOSE       updates are held in the elastic buffer       remaining conflated
                                                         records, closing fence
=========== ============================================ ======================

The cut-over between live and conflated handling is made at the output of the
elastic buffer, between two updates, so the ingress order is kept. The updates
conflated in one episode are therefore a contiguous run of the accepted
updates: every update before the run left as a live update, every update after
it leaves as a live update after the closing fence.

Let F be dma_fill_level as registered, O the occupancy of the elastic buffer,
HIGH, LOW, BUF_THRESHOLD and CLOSE_THRESHOLD the settings below, P the count of
conflated records popped in the episode, and "egress ready" mean that
m_axis_tready is 1 in that cycle. The transitions are:

============= ============= ===================================================
From          To            Condition
============= ============= ===================================================
LIVE          CONFLATE      F >= HIGH, or O >= BUF_THRESHOLD
CONFLATE      DRAIN         F <= LOW, and at least one update was conflated
                            or O >= BUF_THRESHOLD
CONFLATE      LIVE          F <= LOW, O < BUF_THRESHOLD, and no update was
                            conflated in the episode
DRAIN         CLOSE         (dirty count <= CLOSE_THRESHOLD, or P >= 2048), and
                            F < HIGH, and egress ready
CLOSE         DRAIN         F >= HIGH, or (O >= BUF_THRESHOLD and egress not
                            ready)
CLOSE         LIVE          no dirty instrument, nothing in flight, and the
                            closing fence has been issued to the egress
============= ============= ===================================================

In DRAIN, conflated records are popped only while F < HIGH. DRAIN therefore
also serves as the conflating state once the opening fence has been sent: when
the queue backs up again during DRAIN or CLOSE, updates go on being conflated
and the ingress keeps accepting them. An episode that conflated no update ends
without fences, unless the elastic buffer is still at its threshold: the
update at the buffer output is then conflated and the episode goes on to
DRAIN, because LIVE would return to CONFLATE at once.

With the egress ready, an ordinary CLOSE holds the ingress for CLOSE_THRESHOLD
plus 8 cycles, and DRAIN, which keeps accepting updates, drains the rest of
the dirty set. The length is counted at the ports from the core_clk edge that
takes the first update held by CLOSE (the first live update after the closing
fence) to the edge that takes the closing fence, with updates offered in every
second cycle so that the elastic buffer is empty when CLOSE begins. Release
1.1 lowers the reset value of CLOSE_THRESHOLD from 32 to 8, which shortens an
ordinary CLOSE at the reset settings from 40 to 16 cycles. The testbench's
+test=registers run on the release 1.1 sources measures these lengths:

=============== ============
CLOSE_THRESHOLD CLOSE length
=============== ============
8 (reset)       16 cycles
32              40 cycles
=============== ============

Three cases at the edges of the table are settled as follows. In the cycle in
which CONFLATE moves to LIVE, the update at the buffer output is not dispatched
to a bank, so that the episode stays empty, and it leaves live one cycle later
than the live path's six cycles. When the closing fence can be issued in the
cycle in which CLOSE would return to DRAIN, the fence is issued and the state
moves to LIVE. A CLOSE_THRESHOLD of 0 is legal and closes only an empty dirty
set.

The pop limit of 2048 per episode bounds an episode under sustained traffic.
Without it, updates that keep re-dirtying instruments as fast as they are
drained hold the dirty count above CLOSE_THRESHOLD for ever. Once the limit is
reached, CLOSE drains every dirty instrument with the ingress held. With the
egress ready, CLOSE then lasts at most 2048 records plus about 20 cycles, and
the ingress stalls for that time less the 128 beats that the elastic buffer
absorbs.

Fences
~~~~~~

========= ============================== ======================================
Fence     last                           count
========= ============================== ======================================
opening   sequence of the most recent    instruments dirty at the moment DRAIN
          update conflated before DRAIN  is entered
          was entered
closing   sequence of the last update    conflated records sent between the
          conflated in the episode       two fences
========= ============================== ======================================

Both fences carry in first the sequence of the first update conflated in the
episode. Every conflated record of the episode leaves after the opening fence
and before the closing fence. No live update leaves between them. The first
count records after the opening fence are the instruments that were dirty when
DRAIN was entered, in first-dirtied order.

Order and outcome of competing requests
---------------------------------------

The observable rules below hold whatever the internal timing.

============================== ===============================================
Requests that meet             Outcome at the ports
============================== ===============================================
update against update, one     folded in arrival order
instrument
fold against drain, one        the drain reads every update of the
instrument                     instrument accepted before it; each conflated
                               record is the fold of a contiguous run of that
                               instrument's conflated updates, and the runs of
                               one instrument in one episode cover its updates
                               exactly once, in order
update against drain, one      an update after the drain starts a new run,
instrument                     dirties the instrument again and is pushed to
                               the back of the first-dirtied order
drain against drain            records leave in first-dirtied order of their
                               runs (the order of the first update of each run)
dirty FIFO push against pop    never in one cycle; one of the two takes the
                               FIFO port, and the order of the records does
                               not depend on which
drain of a hot instrument      while a drain waits for an instrument's pending
                               merge, further updates to that instrument wait
                               behind it, so a drain is never held off for
                               more than a few cycles
update against drain, other    in DRAIN the update goes first, but a record
instruments                    that is ready to leave waits behind no more
                               than three updates. A record is ready when
                               its instrument has no merge pending, its bank
                               gave no record in the cycle before, F < HIGH
                               and the egress has room.
live update against the        the cut-over falls between two updates
cut-over
register write in any state    takes effect in the core within 12 apb_clk
                               cycles; it never changes the state by itself,
                               and the next transition uses the new value
============================== ===============================================

Each conflated record therefore identifies the updates that it folds: its
sequence field is the newest sequence of its run, and its offset gives the
first. A testbench with increasing sequence numbers can find each run and
check the record against the fold.

Throughput and latency
----------------------

============================================ ==================================
Case                                         Figure
============================================ ==================================
live path, no backpressure                   a beat taken at the ingress on
                                             edge k is offered on the egress so
                                             that it is taken on edge k + 6
ingress in CONFLATE, keys spread over two or one update per cycle, sustained
more banks
drain in DRAIN, half-rate updates spread     at least one conflated record
over two or more banks, egress ready         every four cycles
drain in DRAIN, half-rate updates to         records still leave at least one
distinct dirty instruments of a single bank  every four cycles; that bank's
                                             updates are accepted at the rate
                                             its port leaves, at least one
                                             every four cycles, and the elastic
                                             buffer takes up the difference
drain in DRAIN, an update ready in every     records leave exactly four cycles
cycle, every record ready, egress ready      apart, and three updates leave
                                             the elastic buffer between two
                                             records, which with the buffer
                                             full is also the rate at which
                                             the ingress accepts them
============================================ ==================================

The bank is selected by the instrument's low three bits. An update costs two
accesses of its bank's single port when its instrument is dirty and not in
flight, one access when it is clean, and at most one when it folds into an
update in flight.

Registers
---------

APB3 with 32-bit data. Addresses are byte addresses and registers are 32 bits
wide; bits [1:0] of apb_paddr are ignored. apb_pready may be held low for wait
states. Reserved bits read 0 and writes to them are ignored.

======= =============== ==== ========== ======================================
Address Name            Type Reset      Description
======= =============== ==== ========== ======================================
0x000   ID              RO   0x43464D02 block identifier (0x43464D01 in
                                        release 1.0)
0x004   HIGH            RW   0x00000400 high watermark of the fill level, [15:0]
0x008   LOW             RW   0x00000100 low watermark of the fill level, [15:0]
0x00C   BUF_THRESHOLD   RW   0x00000060 elastic buffer occupancy that forces
                                        conflation, [6:0]
0x010   CLOSE_THRESHOLD RW   0x00000008 dirty count at which DRAIN moves to
                                        CLOSE, [11:0] (reset value
                                        0x00000020 in release 1.0)
0x014   STATUS          RO   --         [1:0] state (0 LIVE, 1 CONFLATE,
                                        2 DRAIN, 3 CLOSE), [27:16] dirty count
0x018   UPDATES         RO   0          updates accepted at the ingress
0x01C   DROPPED         RO   0          ingress records dropped for their kind
0x020   LIVE_OUT        RO   0          live updates sent
0x024   CONFLATED_OUT   RO   0          conflated records sent
0x028   EPISODES        RO   0          closing fences sent
======= =============== ==== ========== ======================================

Counters count transfers at the ports, wrap at 2^32, and are cleared only by
the core reset. A read of STATUS or a counter returns its value at one cycle
between the start and the end of the access.

Writes are refused with apb_pslverr, and change nothing, when:

- HIGH would become 0, or not greater than LOW;
- LOW would become HIGH or greater;
- BUF_THRESHOLD would become 0 or greater than 120.

To move both watermarks up, write HIGH first; to move them down, write LOW
first. An access to an address not in the table, and a write to a read-only
register, completes with apb_pslverr and changes nothing; such a read returns
0.

Resets
------

The clocks must run while either reset is asserted. Each reset is synchronized
inside the block and applied synchronously.

=========== ============================= =====================================
Reset       Minimum length                What it clears
=========== ============================= =====================================
core_rst_n  64 core_clk cycles, which is  the elastic buffer, slot banks,
            also more than 4 apb_clk      dirty map and FIFO, state (to LIVE),
            cycles                        egress, counters, the core's copy of
                                          the settings (to their reset values)
apb_rst_n   4 apb_clk cycles              the register file (to the reset
                                          values), the APB response
=========== ============================= =====================================

Both resets may be asserted and released in any order, at any time, including
in the middle of a stream transfer or an APB access, and in any cycle of a
transfer between the two clocks. The lengths above cover the synchronizers,
every pipeline stage and the handshakes between the clocks.

The synchronized core reset reaches the logic at most 4 core_clk cycles after
core_rst_n falls. From that cycle until at most 8 core_clk cycles after
core_rst_n rises, s_axis_tready and m_axis_tvalid are 0, so no beat is taken or
offered, and every update in the block is lost, including any taken in the
cycles before the reset reached the logic. Afterwards the block is in LIVE with
nothing dirty. An APB access that needs the core (STATUS and the counters)
completes with apb_pslverr while the core is in reset. Writes to the settings
complete normally.

The synchronized APB reset reaches the register file at most 4 apb_clk cycles
after apb_rst_n falls. From that cycle until apb_rst_n has risen and the
register file has left reset, apb_pready is 0 and no access completes. An
access in progress when the reset reaches the register file is abandoned. The core
goes on with the settings it has.

After either reset ends, the register file sends all settings to the core
again. A transfer that was in flight when the reset began may complete first,
and it also carries the registers' values. Until the first transfer completes (within 12 apb_clk cycles of the later
of the two resets' ends), the core uses its reset values after a core reset
and its previous values after an APB reset. After both transfers the core's
settings always equal what the registers read back.

Scan
----

In scan shift mode (scan_mode = 1, scan_en = 1) scan_clk clocks every flip-flop
through a clock mux in each domain, every clock gate is enabled by its test
input, and the SRAM enables are held off. Sixteen chains run from scan_in[i] to
scan_out[i]. The synchronized resets are held inactive while scan_mode is 1.
