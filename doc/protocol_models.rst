Protocol models
===============

The conflation protocol and the slot bank pipeline are checked with two
Murphi models before the RTL of dispatch, the merge buffer and the banks is
written. The state protocol model (``model/protocol.m``) covers the operating
states, the fences, the dirty FIFO order, the pop limit and the egress order,
with the queue fill level and the egress handshake as free inputs. The bank
pipeline model (``model/pipeline.m``) covers the dispatcher's tag table, the
dirty map, the bank entries, the retire handshake, the port priority and the
dirty FIFO, cycle by cycle. Both are synchronous. One rule fires per core_clk
cycle, and its parameters are the environment's choices for that cycle, so
every sequence of inputs is explored.

``make model`` translates each model with rumur (2025.02.02), compiles the
verifier with ``cc -O2 -mcx16``, and runs it on two threads with a limit of
300 s. The target fails when a verifier reports an error or reaches the limit.
Generated C, binaries and logs are placed in ``build/model``. The target is
not part of CI.

========== ============ ============ ============= =========== ========
Model      State bits   States       Rules fired   Run time    Result
========== ============ ============ ============= =========== ========
protocol   165          1,430,716    25,752,888    67 s        pass
pipeline   230          756,666      6,053,328     90 s        pass
========== ============ ============ ============= =========== ========

Run times are for two threads on the project's build machine and vary by about
10% between runs.

State protocol model
--------------------

Contents
~~~~~~~~

The dispatcher takes at most one operation per cycle: a live forward, an
update dispatch, a drain, the opening fence or the closing fence. Its inputs
are registers: the head of the elastic buffer, the dirty map, the dirty FIFO,
the in-flight entries, the episode registers, the egress credit and the
registered egress ready. The state transitions are those of the Interface
specification, section Operating states. The drain arbitration grants a drain
in every cycle without a dispatchable update, and after three contested
update wins in a row.

Each instrument has one in-flight entry. An update to an instrument with a
busy entry folds into it, an update to a clean instrument sets the dirty flag
and pushes the FIFO, and an update to a dirty instrument reads and merges the
slot. The entry writes the slot in the cycle after the last update into it. A
drain waits while its instrument's entry is busy and reads the slot in its
dispatch cycle. Drains and fences travel a delay line that is one stage longer
than the live path, and both paths end in an egress queue guarded by the
credit count (beats issued and not yet transferred). The closing fence token
holds further live forwards until it has entered the egress queue.

Each update carries a per-instrument number modulo 4. A slot and a conflated
record hold the first number of their run and the number of updates folded.
Numbers are counted from the next update that the egress expects for the
instrument and are renumbered whenever the egress takes a beat, so that states
that differ only in numbering are stored once. An observer at the egress port
checks every beat against the state it is in, and a beat that its state does
not expect is an error (a live update between fences, a record outside fences,
a fence out of turn). A ghost list of runs in first-dirtied order, marked with
whether each run was open when DRAIN was entered, checks the record order and
the opening count.

=================== ===== ==========================================================
Constant            Value Meaning
=================== ===== ==========================================================
INSTRUMENTS         2
BUFFER_DEPTH        2     elastic buffer entries
BUF_THRESHOLD       2     occupancy that forces conflation
CLOSE_THRESHOLD     0     dirty count at which DRAIN moves to CLOSE
POP_LIMIT           2     pops per episode, equal to the instrument count as in the
                          block
EGRESS_DEPTH        2     egress credit
WIN_LIMIT           3     update wins before a drain is forced
CLOSE_BOUND         15    progress bound, below
=================== ===== ==========================================================

A close threshold of 0 with two instruments is the smallest size at which the
pop limit decides whether an episode ends, because an instrument re-dirtied
after its drain keeps the dirty count above the threshold.

Left out
~~~~~~~~

- The bank pipeline. Writes land one cycle after the last update, with no port
  contention.
- The data fields, the sequence fields of the fences and the first-sequence
  offset. Records and fences carry update numbers and counts only.
- Register writes, resets and the APB crossing. Settings are constants.
- Sizes. The buffer, FIFO, pop limit and egress queue are at the sizes above,
  and the fill level is reduced to three bands (F <= LOW, between, F >= HIGH).
- Latencies. The drain and fence path is one stage longer than the live path,
  against three in the block. The closing fence hold does not depend on the
  difference.

Bank pipeline model
-------------------

Contents
~~~~~~~~

Instruments 0 and 1 map to bank 0 and instrument 2 to bank 1. Each bank has a
request register, four entries with states FREE, NEED_READ, READING,
WRITE_PENDING and WRITTEN, one port and the slots of its instruments. The
dispatcher holds a tag table of four entries per bank, the dirty map and the
win count, and takes one of FIRST, RMW, FOLD or DRAIN per cycle.

The port serves a drain in the request register first, then the write queue,
then the oldest NEED_READ entry, where an RMW in the request register can be
read in its own cycle. Read data is merged on the next cycle. A fold into an
entry that is WRITTEN, or whose write is issued in the same cycle, makes it
WRITE_PENDING again. The retire flag is up while an entry is WRITTEN, and the
dispatcher then clears the tag unless it sent a fold into that entry in the
previous cycle. A drain is eligible when drains are allowed, the FIFO head is
valid, its instrument is not in the tag table, and no drain went to the same
bank in the previous cycle.

The dirty FIFO has a push staging register, a macro part, a refill read of one
cycle and a prefetch queue of two entries whose first entry is the FIFO head.
A staged push goes straight to the prefetch queue while the macro part holds
no entry, and otherwise is written to the macro. In a cycle without a staged
push the macro port refills the prefetch queue.

The environment chooses, in every cycle, the next update at the buffer output
register (one of the three instruments, or none) and whether drains are
allowed. The second input stands for the state machine (DRAIN or CLOSE, F
below HIGH, egress credit).

Slots and entries hold the number of updates folded modulo 2, which is enough
to catch one lost or one double-counted update. A ghost count of the updates
dispatched since the last drain of each instrument goes with the drain
request and is compared with the slot when the drain reads it.

=================== ===== ==========================================================
Constant            Value Meaning
=================== ===== ==========================================================
INSTRUMENTS         3     two on bank 0, one on bank 1
ENTRIES             4     tag table and bank entries, per bank
PREFETCH_DEPTH      2     dirty FIFO prefetch queue
WIN_LIMIT           3     update wins before a drain is forced
READ_TO_WRITE       4     cycles from read to write
HEAD_BOUND          5     progress bound for the update at the head
DRAIN_BOUND         8     progress bound for the FIFO head drain
=================== ===== ==========================================================

Left out
~~~~~~~~

- The state machine, the fences, the live path, the egress and the elastic
  buffer behind its output register.
- The drain output register and the splice. Drains are checked at their read.
- A third instrument on one bank. Two pending writes of different
  instruments queued behind drains of a third, and a read held off by a hot
  instrument while a third instrument fills the gaps in the write queue, are
  not reachable at this size.
- The refill order of the dirty FIFO. A push that bypasses to the prefetch
  queue while a refill read is outstanding needs three entries in flight,
  which three instruments do not reach, so the same-edge order below is
  assumed and not checked.

Properties
----------

============================================ ======== ==========================================
Property                                     Model    Check
============================================ ======== ==========================================
every record is the fold of exactly the      both     drain read against the ghost count or
updates since the instrument's last drain             number, observer run continuity
dirty FIFO order is first-dirtied order      both     ghost run list at each drain and record
fences bracket every record and nothing else protocol egress observer
opening count is the dirty count at DRAIN    protocol observer with the ghost marks
entry, and those records come first
closing fence follows every issued drain     protocol observer, no record after the fence
no live update overtakes a fence or record   protocol observer, per-instrument order,
                                                      one egress source per cycle
every episode closes under sustained         protocol closing fence within CLOSE_BOUND
traffic                                               cycles of F < HIGH and egress ready
no deadlock                                  both     progress bounds (episode, update, drain)
a read never misses an earlier write         pipeline one pending entry per instrument,
                                                      drain read against the ghost count
read to write within four cycles             pipeline age of every read entry
no fold into a retired entry                 pipeline bank rejects the request
no new op into an entry in use               pipeline bank rejects the request
closing condition means an idle bank         pipeline FIFO empty and no tag valid imply no
                                                      pending entry
an update waits at most HEAD_BOUND cycles    pipeline counter at the buffer output
a drain waits at most DRAIN_BOUND cycles     pipeline counter while drains are allowed and
                                                      the FIFO holds an entry
============================================ ======== ==========================================

All properties pass with the fixes below in place. The bounds are the
smallest that pass. An episode issues its closing fence within 15 cycles of
F below HIGH and the egress ready, an update waits at most 5 cycles at the
buffer output, and a drain is issued within 8 cycles once drains are allowed.
These figures hold at the model sizes only. The longest drain wait is an RMW
of the FIFO head instrument that must read, merge and write before the drain
is eligible, followed by three update wins.

At two instruments on a bank, no more than two tags of the bank are valid at
once, so the model gives no reason to change the table size.

Each rule of the architecture was also removed from the model in turn, to
confirm that the properties detect its absence.

===================================================== ================================================
Rule removed                                          Result
===================================================== ================================================
closing fence token holds live forwards               live beat meets the closing fence at the egress
drain waits for its instrument's entry                drain misses an accepted update
pop limit                                             episode does not close
fold in the cycle of the write is written again       drain misses an accepted update
tag kept when a fold went in the previous cycle       closing condition with a pending entry
forced drain after three update wins                  drain held off
RMW read in its own cycle                             drain wait exceeds 8 cycles
closing fence waits for no tag valid                  no failure, implied by an empty FIFO here
no drain to one bank in consecutive cycles            no failure, the rule shares the port only
===================================================== ================================================

Findings
--------

The models found four faults in the architecture. Each has a fix that keeps
the external behaviour, and each fix is in the models.

F1. An empty episode ends while an update is dispatched
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONFLATE moves to LIVE when F <= LOW and no update was conflated in the
episode. That flag is a register, so in the cycle where the transition is
taken the dispatcher can still send the head update to a bank. The update
then sits in its slot with the instrument dirty while the block is LIVE, and
the next update of that instrument leaves live ahead of it.

===== ====== ========= ======== ====================================================
Cycle F      State     Head     Result at the edge
===== ====== ========= ======== ====================================================
1     high   LIVE      none     A0 enters the buffer, state CONFLATE
2     low    CONFLATE  A0       A0 is dispatched (first write, A dirty), state LIVE
3     low    LIVE      A1       A1 is forwarded live while A0 is still in its slot
===== ====== ========= ======== ====================================================

Fix: in a cycle where CONFLATE leaves for LIVE, no update is dispatched to
the banks. The head waits one cycle and leaves live. Its latency is then one
cycle above the live-path figure, which applies only while the fill level
stays below HIGH. The other possible fix, moving to DRAIN when an update is
dispatched in that cycle, also passes, but it starts an episode for a single
update.

F2. A hot instrument at the FIFO head starves its own drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture stalls an update to the FIFO head instrument only while the
head's drain waits for an entry of that instrument. When the entry retires,
the drain and the next update of the same instrument contend, the update wins
and occupies a new entry, and in the following cycle the drain is again not
eligible. If the win count is reset in a cycle without an eligible drain (the
reading of "three cycles in a row"), the forced drain is never reached.

===== ======== ================ ============ ========== =========================
Cycle State    A entry at start Drain        Win count  Dispatch
===== ======== ================ ============ ========== =========================
7     DRAIN    busy             not yet open 0          opening fence
8     DRAIN    free             eligible     1          A wins, entry busy again
9     DRAIN    busy             waits        0          A stalls
10    DRAIN    free             eligible     1          A wins, entry busy again
11    DRAIN    busy             waits        0          cycles 9 and 10 repeat
===== ======== ================ ============ ========== =========================

When the close threshold is 0, or more instruments than the threshold are
dirty behind A, the dirty count never falls to the threshold and the pop
count never grows, so the episode never closes while A arrives at full rate.

Fix: an update to the FIFO head instrument waits whenever the head's drain is
ready (DRAIN or CLOSE, F < HIGH, egress credit, no drain to that bank in the
previous cycle), whether or not its entry is busy. The drain is then granted
as soon as the entry retires, without contention. Counting update wins across
cycles without an eligible drain also passes, but leaves the drain behind up
to three more updates.

F3. The retire flag hides a fold sent in the previous cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While an entry's retire flag is up, its tag does not match and the entry
counts as free. When the dispatcher sent a fold into that entry in the
previous cycle, the entry does not retire, but the dispatcher still treats
it as free. The next update of the same instrument becomes an RMW, into that
same entry (an op into an entry in use) or into another one (two pending
writes of one instrument, and a lost update). Instruments X and Y share
bank 0, in CONFLATE.

===== ========== ============================= ================================
Cycle Dispatch   Y entry e0 in the bank        Note
===== ========== ============================= ================================
2     FIRST Y e0 free
3     FOLD Y e0  WRITE_PENDING
4     FIRST X e1 write issued, fold arrives     e0 pending again
5     FOLD Y e0  write issued, no fold         e0 WRITTEN, flag up in cycle 6
6     RMW Y e0   WRITTEN, fold arrives          e0 pending, yet free to dispatch
7                RMW into e0 while pending     error
===== ========== ============================= ================================

Fix: when a fold went into the entry in the previous cycle, the entry still
matches and is not free while its flag is up, exactly as its tag is kept.

F4. A hot entry's rewrites hold another write past four cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port serves the oldest WRITE_PENDING entry first. If age counts from
allocation, an entry that a fold makes pending again in every cycle stays the
oldest and takes the port in every cycle, and a younger entry that has read
the slot waits for its write.

===== ========== ======================================= ====================
Cycle Dispatch   Bank 0 port                             Cycles since Y read
===== ========== ======================================= ====================
2     FIRST X e0
3     FOLD X e0
4     FIRST Y e1 write X, fold arrives, X pending again
5     none       write X
6     RMW X e0   write Y
7     RMW Y e1   read X in its own cycle
8     FOLD X e0  read Y in its own cycle
9     FOLD X e0  write X, fold arrives, X pending again  1
10    FOLD X e0  write X, fold arrives, X pending again  2
11    FOLD X e0  write X, fold arrives, X pending again  3
12    FOLD X e0  write X, fold arrives, X pending again  4, Y not written
===== ========== ======================================= ====================

No dispatch takes place in cycle 5 because drains were allowed and X, at the
FIFO head, waited for its entry. An idle cycle at the buffer output has the
same effect.

Fix: the write queue is served in the order in which entries became pending,
and an entry that a late fold makes pending again joins the back of the
queue. The read-to-write bound then holds in the model.

Decisions
---------

The specification and the architecture are silent on the points below, and the
models use the choice given. Each choice passes every property.

- When the closing fence can be issued in the same cycle as CLOSE would return
  to DRAIN, the fence is issued and the state goes to LIVE on that edge.
- The opening fence is the first egress op of the drain phase, also if the
  state has moved on to CLOSE before it was issued. The model never reaches
  CLOSE before the opening fence, because the credit is free once the egress
  has been ready.
- The opening count and the first records after the opening fence include an
  instrument first dirtied in the last CONFLATE cycle.
- The win count counts contested cycles and is reset by a drain and by a
  cycle without an eligible drain.
- An RMW or FIRST takes the lowest-numbered free entry.
- Refill data of the dirty FIFO enters the prefetch queue ahead of a push
  that bypasses the macro on the same edge.
- A close threshold of 0 is a legal setting.

Directed tests
--------------

Each finding gives one directed test. Instruments X = 0 and Y = 8 share a bank
with four or with eight banks, and instrument 1 lies on another bank. Every
update has a volume of 1 and sequence numbers rising by 1, so a record's
volume is the length of its run. A cycle number counts core_clk cycles at the
ports. Because the exact alignment inside the block is not fixed by the
specification, a test with a parameter is repeated with the parameter swept
over the range given, from reset each time.
The testbench plays all four tests with every sweep in its run
``model_cases``.

DT-1, empty episode
~~~~~~~~~~~~~~~~~~~

Settings at reset values. m_axis_tready is 1 in every cycle.

========== =================================== ==========================
Cycle      s_axis                              dma_fill_level
========== =================================== ==========================
0          update, instrument 5, sequence 1
1          update, instrument 5, sequence 2
j          none                                0x0400 for this cycle only
others     none                                0x0000
========== =================================== ==========================

Sweep j from 0 to 8. Expected in every run: two live updates, sequence 1 then
sequence 2, no fence and no conflated record. EPISODES and CONFLATED_OUT read
0, and STATUS reads LIVE with a dirty count of 0 after the run.

DT-2, hot instrument at the FIFO head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CLOSE_THRESHOLD is written to 0 before traffic. m_axis_tready is 1 in every
cycle.

============ ============================================= ===============
Cycle        s_axis                                        dma_fill_level
============ ============================================= ===============
0 to 9       update of instrument 3 at cycle 2, sequence 1 0x0400
10 to 309    update of instrument 3 in every cycle,        0x0000
             sequences 2 to 301
============ ============================================= ===============

Expected: an opening fence with count 1, one or more conflated records of
instrument 3, a closing fence, and then live updates of instrument 3. The
closing fence leaves within 64 cycles of the opening fence. The runs of the
records and the live updates together cover sequences 1 to 301 exactly once
and in order, and the closing count equals the number of records.

DT-3, fold into a retiring entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Settings at reset values. m_axis_tready is 1 in every cycle.
dma_fill_level is 0x0400 from cycle 0 to cycle 19 and 0x0000 afterwards.
Updates are sent in consecutive cycles from cycle 2:

========== ===== ===== ===== ===== =====
Sequence   1     2     3     4     5
========== ===== ===== ===== ===== =====
Instrument Y     Y     X     Y     Y
========== ===== ===== ===== ===== =====

Expected: an opening fence (first 1, last 5, count 2), a record of Y (volume
4, sequence 5, offset 0), a record of X (volume 1, sequence 3, offset 2) and a
closing fence (first 1, last 5, count 2). Sweep: Y repeated a times, then X,
then Y repeated b times, for a and b from 1 to 4, and the same with X
replaced by an idle cycle or by instrument 1. The record of Y always has a
volume of a + b.

DT-4, write queue order
~~~~~~~~~~~~~~~~~~~~~~~

Settings at reset values. m_axis_tready is 1 in every cycle.
dma_fill_level is 0x0400 from cycle 0 to cycle 29 and 0x0000 afterwards.
Updates are sent from cycle 2, one per cycle, with g idle cycles at the gap:

========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Sequence   1     2     3     gap   4     5     6     7     8     9     10
========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Instrument X     X     Y           X     Y     X     X     X     X     X
========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Expected: the bank's read-to-write assertion never fires, and the output is
an opening fence (count 2), a record of X (volume 8, sequence 10, offset 0),
a record of Y (volume 2, sequence 5, offset 2) and a closing fence (count 2).
Sweep g from 0 to 3, and the number of trailing updates of X from 3 to 8.
