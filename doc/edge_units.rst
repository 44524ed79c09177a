Edge units
==========

The ingress and the elastic buffer stand behind the west stream port, and the
splice behind the east one. Together they carry a live update from port to
port in six cycles, and they give the rest of the core registered views of
both ports: the head of the elastic buffer and its occupancy, the fill level
of the DMA queue and the egress ready.

Live path
---------

A beat taken at the west port at edge k is taken by the downstream at edge
k + 6 when nothing is queued ahead of it and m_axis_tready is 1.

====== ================================ ===================
Edge   Register or access               Unit
====== ================================ ===================
k      west port registers              ``cfm_ingress``
k + 1  register-file write              ``cfm_elastic_buffer``
k + 2  register-file read               ``cfm_elastic_buffer``
k + 3  head register                    ``cfm_elastic_buffer``
k + 4  live register                    ``cfm_dispatch``
k + 5  east output register (bypass)    ``cfm_splice``
k + 6  transfer at the east port        downstream
====== ================================ ===================

Ingress
-------

``cfm_ingress`` holds the west port registers. The port data register loads
``s_axis_tdata`` in every cycle, and the port valid register records whether a
transfer took place at that edge, so the 256 data inputs see no enable logic.
In the following cycle the kind field is checked. An update (kind 0) drives
``wr_valid`` and is written into the elastic buffer at the next edge. A record
of any other kind is dropped. Each accepted beat raises one of the two counter
pulses for one cycle.

=============== === ===== ====================================================
Port            Dir Width Use
=============== === ===== ====================================================
s_axis_tdata    in  256   ingress record
s_axis_tvalid   in  1     ingress valid
s_axis_tready   out 1     ingress ready, a register, 0 in reset
wr_valid        out 1     write an update into the elastic buffer at this edge
wr_data         out 256   the update, straight from the port data register
buffer_ready    in  1     room in the elastic buffer for the beats in flight
count_update    out 1     an update was taken at the last edge
count_drop      out 1     a record of another kind was taken at the last edge
=============== === ===== ====================================================

``s_axis_tready`` is loaded from ``buffer_ready`` at every edge. Both are 0 in
reset, so the port stays closed in reset and for two cycles after it.

Elastic buffer
--------------

``cfm_elastic_buffer`` stores 128 entries of 256 bits in four register-file
lanes (``g_lane[0..3].u_regfile``) of 64 bits each. Both pointers carry seven
address bits and a lap bit. An entry is in one of three places: unread in the
register file, at the register-file output, or in the head register. The
register file holds its read data until the next read, so its output serves
as the prefetch stage and no further register is needed.

================ ===== ===========================================================
Register         Reset Content
================ ===== ===========================================================
write_pointer    0     next entry to write, with lap bit
read_pointer     0     next entry to read, with lap bit
read_valid       0     the register-file output holds an entry not yet in the head
head_valid       0     the head register holds an entry
head_data        none  the head entry, seen by dispatch
occupancy        0     entries written and not popped, 0 to 128
buffer_ready     0     room for the beats in flight
================ ===== ===========================================================

The register file is read when an unread entry exists and the prefetch stage
is empty or moves to the head at the same edge. The head register loads from
the register-file output when it is empty or popped. With the buffer empty a
new entry is therefore written at edge k + 1, read at edge k + 2 and in the
head at edge k + 3. While older entries remain, a pop at one edge leaves the
next entry in the head at the same edge, so dispatch can pop in every cycle.

``head_pop`` comes from the dispatch decision late in the cycle. It passes two
gates to the read enable of the four macros and one gate to the load enable of
the head register. The deepest ``head_pop`` path is the fan-out to the 256
head bits.

The occupancy counts the head and the prefetch stage. Its next value is chosen
by ``wr_valid`` and ``head_pop`` among the occupancy plus one, minus one and
unchanged, so ``head_pop`` only drives a multiplexer select.

Room for the beats in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``buffer_ready`` is computed at edge t from the occupancy O of the cycle
before it and the write W at edge t. The ingress presents it as
``s_axis_tready`` after edge t + 1, and a beat taken at edge t + 2 is written
at edge t + 3. Three writes can therefore land after edge t that O + W does
not show: the two beats already taken at edges t and t + 1, and the one that
this value of ready admits. Ready is set while O + W <= 125, which keeps the
occupancy at or below 128. Pops are left out of the compare to keep
``head_pop`` off this register. At full rate the port therefore closes for a
few cycles once the occupancy passes 125, even while the head is popped in
every cycle.

Splice
------

``cfm_splice`` holds the east port registers and the egress queue. Live beats
enter directly. Bank drain records and fences first pass one register stage,
the drain bus, and then enter at the same point. From there a beat goes to the
output register if nothing is queued ahead of it, and otherwise into the
queue. Records leave in the order in which they reach the splice inputs.

========================== ===== ======================================================
Register                   Reset Content
========================== ===== ======================================================
fill_level                 none  dma_fill_level, loaded in every cycle
egress_ready               0     m_axis_tready of the cycle before
stage_valid                0     the drain bus holds a drain record or a fence
stage_data                 none  the record, the OR of the sources masked by their valid
stage_offset               none  the first-sequence offset of a drain record, else 0
queue_data, queue_offset   none  six entries of record and offset
write_index, read_index    0     queue pointers, each with a lap bit
skid_valid, out_valid      0     the skid and output registers hold a beat
skid_data, out_data        none  records of the skid and output registers, with offsets
beat_count                 0     beats issued by dispatch and not yet transferred, 0 to 8
egress_room                0     beat_count below 8 after this edge
count_*                    0     counter pulses, one cycle after the transfer
========================== ===== ======================================================

The bank drain registers are not cleared between records, so every drain
input is masked with its valid before the OR. The fence enters the same OR.

============================================ ============== =====================
Source                                       Presented in   Output register at
============================================ ============== =====================
live beat, nothing older in the splice       cycle c        edge c + 1
drain record or fence, nothing older         cycle c        edge c + 2
============================================ ============== =====================

Output and skid registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The output register drives ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tvalid`` directly. It loads when it is empty or its beat is taken,
from the skid register if that holds a beat and otherwise from the feed (the
queue head, or the arriving beat when the queue is empty). The feed moves
whenever the skid register is empty. If the output register is held at that
edge, the beat moves into the skid register instead, and the queue holds until
the skid register has emptied. ``m_axis_tready`` therefore only enables the
output register, sets the two valid bits and selects the next credit count.
A beat offered on the port holds until it is taken.

========== ================ ==================================================
Field      m_axis_tuser     Value
========== ================ ==================================================
kind       [1:0]            m_axis_tdata[1:0]
reserved   [3:2]            0
offset     [31:4]           drain offset for a conflated record, else 0
========== ================ ==================================================

Credit
~~~~~~

Dispatch pulses ``egress_issue`` for every operation that will make an egress
beat, and issues one only while ``egress_room`` is 1. ``beat_count`` counts
these beats until their transfer, and ``egress_room`` is registered from its
next value, so no more than eight beats are ever outstanding. The queue
grows only while the output and skid registers both hold a beat, so it never
holds more than six. A drain takes six cycles from its issue to the return of
its credit when the port is ready, and eight credits keep the egress at one
beat per cycle.

Rules at the inputs
~~~~~~~~~~~~~~~~~~~

The queue takes one beat a cycle. The inputs must therefore keep the rules
below, which the splice asserts.

==================== ============================================================
Assertion            Rule
==================== ============================================================
one_source           at most one of live_valid, fence_valid and the drain_valid
                     bits is 1 in a cycle
live_after_bus       no live beat in the cycle after a drain record or fence,
                     while the drain bus holds it
issue_with_room      egress_issue only while egress_room is 1
count_bound          at most eight beats outstanding, and none transferred
                     that was not issued
queue_bound          no write into a full queue
index_range          both queue indices stay within the six places
==================== ============================================================

The queue places are selected by comparing the index with each place, so no
index can address beyond the six places even in unreachable states. All
assertions of the edge units are immediate assertions in clocked blocks and
are off while the reset is not a known 0.

A drain record reaches the splice three cycles after its dispatch and a live
beat one cycle after it. Dispatch therefore leaves at least four cycles
between the closing fence token and the next live forward.

Throughput harness
------------------

tests/throughput/run.sh builds ``cfm_throughput`` with Verilator around
``cfm_top`` and runs it. The harness drives only the top-level ports. Both
resets are held for 100 core_clk cycles and then released, with the settings
at their reset values. ``dma_fill_level`` stays at 0xFFFF, above the high
watermark, so the block enters CONFLATE and stays there. A new update with an
instrument drawn uniformly from 0 to 2047 is offered in every cycle, and
m_axis_tready stays 1.

The measurement starts with the first cycle in which ``s_axis_tready`` is 1
and runs for one million cycles. The harness then prints the lines below and
ends with THROUGHPUT PASS, or with THROUGHPUT FAIL and exit code 1 when fewer
updates were accepted than cycles offered, when ``s_axis_tready`` never rises,
or when the harness does not build.

======================= =========================================================
Line                    Content
======================= =========================================================
accept_per_cycle        updates accepted per cycle of offered traffic, pass at 1.0
max_buffer_occupancy    largest occupancy of the elastic buffer, for information
======================= =========================================================

The occupancy is the one value read from inside the block. It is read from
``u_elastic_buffer.occupancy`` and does not enter the verdict. CYCLES, SEED
and BUILD_DIR in the environment set the length, the random seed and the
build folder (build/throughput by default).
