Crossbar and vector burst unit
==============================

The crossbar (``vmu_xbar``) carries microthread requests from the four
lanes to the four slices and their load responses back. The vector burst
unit (``vmu_burst``) turns the cluster's unit-stride commands into stream
rows that reach all four slices in the same cycle, and it shares the
stream port with the DMA engine. Both sit at the centre of the spine on
the lane-side clock and are joined by the age signals ``epoch``,
``old_pending`` and ``range_*``, which keep the ordering rules of the
Yarrow-VMU interface specification (section Ordering).

Microthread path
----------------

An accepted request is written straight into one of sixteen lane queues,
one per lane and destination slice (the slice is ``A[1:0]``). Each queue
holds three entries (``VOQ_DEPTH`` in ``vmu_xbar``) and keeps its head in
entry 0, so the arbiters read heads without a pointer mux
(``vmu_xbar_queue``). A lane whose head waits for one slice can still send
to the others, because every slice has its own queue.

``laneN_req_ready`` comes from a register. Its next value is computed from
the queue fill after this cycle's push and pop, and a lane is ready only if
every one of its four queues will have room, since the next request may go
to any slice. The register is ANDed with ``ports_open`` and the inverted
reset on its way out, so ready is low from the first cycle of a park or
of the synchronized reset.

Each slice has a round-robin arbiter over the four lane heads and takes at
most one request a cycle into its boundary register, which drives the
``mt_req_*`` pins. A head takes part when it is valid, is not held for the
vector command (section Age), has a credit for its slice and tag, and, if
it is a load, has a return slot in its lane. The lane with first place
wins whenever it takes part, and the others follow in lane order after
it. First place moves to the next lane when its lane is granted or has
no head that could go, and stays while that head waits only for a credit
or a return slot, which the slice and the lane give back within a bounded
time. A lane with a head to send therefore gets first place within three
turns of the others, however its tag's credits come and go. A pointer
that jumped past each winner would let two lanes of one tag lose every
turn when the credits of two tags come back in alternate cycles, as they
do beside a bank that the slice shares fairly between two tags.

Pipeline and latency
--------------------

The table counts rising edges from the edge *e0* that accepts the request
or the command. With empty queues every stage is passed in one cycle, so
both loads take exactly 8 cycles, port to port.

====== ===================================== =====================================
cycle  microthread load                      vector load
====== ===================================== =====================================
1      lane queue entry (lane register)      command register
2      boundary register, on the slice pins  issue register, on the slice pins
3 to 5 slice                                 slice
6      slice output, through its clamp       slice output, through its clamp
7      top response register                 top stream register
8      lane output register (laneN_rsp_*)    lane output register (laneN_vld_*)
====== ===================================== =====================================

The lane samples the response at *e0* + 8. In the empty case the return
buffer passes the response from the top response register straight into
the lane output register.

Credits
-------

The crossbar keeps one free-slot counter per slice and tag, 32 in all,
which start at ``QUEUE_DEPTH``. Sending a request takes one from its
counter, and each ``mt_q_deq`` pulse gives one back after it has been
registered. A head with a zero counter waits. The counter's non-zero flag
is itself a register, computed with this cycle's send and return, so the
arbiter reads one flop per tag.

The credit loop is about six cycles (send, slice input register, queue,
grant, dequeue pulse, register). With eight slots per tag the counter of
a busy tag reaches zero only when that slice's tag queue is really full.

Return buffer
-------------

Each lane has a return buffer of ``RETURN_DEPTH`` entries
(``vmu_xbar_return``). The top response registers deliver up to one
response from every slice in a cycle. Those for lane n are written at the
buffer's tail in slice order, and one response a cycle leaves from the
head into the lane output register. Because every slice answers its own
requests in order, arrival order keeps the order of one lane, tag and
slice. Entry i belongs to write bank i mod 4, and the up to four arrivals
of a cycle land in four consecutive entries, so each bank has one write
port mux and each entry only an enable.

A load is sent only with a slot reserved in its lane's buffer. Slots are
taken when the load enters a boundary register and given back when its
response moves into the lane output register, so the buffer can never
overflow, whatever the slices do. Four slices may take loads of one lane
in the same cycle. To keep that exact without adding the four grants
together, slice s may take a load of lane n only while the free count
exceeds the slice's rank, ``(s + r) mod 4``, where r counts cycles. With
four or more free slots every slice may send, and with fewer only the
lowest-ranked ones. The free count is held as a thermometer, so each
rank test reads one flop.

The depth follows from Little's law. A slot is held from the boundary
register to the lane output register, which is 6 cycles without waiting.
At 75% load a slice's tag queues add about 1.5 cycles (one grant a cycle,
ρ/(2(1 − ρ)) for fixed service), and the return buffer, with four inputs
and one output at the same load, adds about as much. That gives about 9
cycles, so 0.75 loads a cycle per lane keep about 7 slots busy on
average. ``RETURN_DEPTH`` is 12, about 1.8 times the mean, because the
four slices can answer one lane in the same cycle and because a slot that
is free but ranked away from a slice is lost for that cycle.

The unit test measured the sizes below, with every lane offering one load
a cycle to random slices, tags and words outside the stream's bank, and a
stream of 256-row loads running. The slices grant one microthread load a
cycle. The target is 3.0 loads a cycle.

============== ============= ===================================== ======================
queue entries  return slots  microthread loads per 100 cycles      crossbar cells
============== ============= ===================================== ======================
2              8             269
2              12            283
3              8             303                                   30,100
3              10            329
3              12            337                                   34,400
4              10            351
4              12            356
============== ============= ===================================== ======================

Three queue entries and 12 return slots are used. Most of the crossbar's
area is flops (9,000, in the lane queues and the return buffers), and each
flop brings an inverter, because the library's flops have only an inverted
output.

Vector burst unit
-----------------

A command is accepted when ``cmd_valid`` and ``cmd_ready`` are both high,
and it is in flight until its last row is issued. ``busy``, which STATUS[0]
shows, is high from the acceptance until then and, for a load, until its
last element has been delivered. ``cmd_ready`` is a
register, high while no command is in flight, and it is ANDed with
``ports_open`` and the inverted reset like the lane ready. It rises in the
cycle after the last row enters the issue register, so one cycle without a
row separates two commands.

Rows are issued in order, one a cycle, to all four slices at once. A row
goes only when all four registered ``st_req_ready`` bits are high, and for
a store only when every lane in the mask has an element in its buffer. A
slice whose mask bit is clear gets no request for the row, but the row
still counts. The issue register of each slice holds the write flag, the
row as word address, the element, all-ones byte enables and
``SRC_VECTOR``. Fields of a slice that takes no part in a cycle are zero.

Each lane has a two-entry store element buffer. ``laneN_vst_ready`` is a
register that counts this cycle's push and pop, so a lane that sends one
element a cycle is never stopped by a stream that takes one a cycle.
Elements are used in the order they arrive, by the oldest store command
that needs one from that lane.

Stream responses are registered once in the top. Those with
``SRC_VECTOR`` go through the lane output register to ``laneN_vld_*``, and
those with ``SRC_DMA`` go from the top register to ``dma_rsp_*``. A counter
per lane of vector load elements issued and not yet delivered keeps
``busy`` high until the last element has left.

Age
---

Age is set at the ports. The burst unit flips ``epoch`` when it accepts a
command, and every crossbar entry keeps the epoch in which it was
accepted. A request accepted at the same edge as the command keeps the old
value, so it counts as older, as the specification asks.

``old_pending[s]`` is high while any lane queue entry for slice s, or the
boundary register of slice s, carries an epoch other than the current
one. The command's first row is issued only in a cycle in which all four
bits are low. This is checked once per command, and later rows do not look
again, because no older request can appear after the flip.

Requests accepted after the command are younger. While ``range_active``
is high, ``range_next`` to ``range_last`` name the rows not yet issued,
counted modulo 1024. A younger request whose word lies in that range is
held in its queue until its row has been issued. ``range_next`` advances
at the edge where the row enters the issue register, so a released
request reaches the slice after the row. The slice takes a microthread
request that arrives in the same cycle as a stream row, or later, as the
younger one.

The hold is kept as a flag in every queue entry, because a full range
compare is too slow in front of the arbiter. An entry accepted while a
command is in flight starts held. In the next cycle it gets the full
modular compare, once, from a copy of its lane's last accepted word.
After that it is released when the crossbar sees ``range_next`` move off
its word, or when ``range_active`` falls. The flag is a cycle late, so a
held request reaches the slice two cycles after its row, and any request
accepted during a command waits at least one cycle longer than the
8-cycle latency.

Worked example. Lanes 0 to 3 each send a store to slice 2 at edge *e0*,
lane 0's to word W, and the slice 2 arbiter points at lane 1. At *e1* a
vector load of row W is accepted and the epoch flips. The four stores
carry the old epoch. Slice 2 takes lanes 1, 2 and 3 at *e1*, *e2* and
*e3*, and lane 0 at *e4*, so lane 0's store is on the slice pins in cycle
5. ``old_pending[2]`` stays high through cycle 5, while the store is in
its queue and then in the boundary register. In cycle 6 all four bits are
low, the row enters the issue register at *e6* and is on the pins in cycle
7, two cycles after the store, so the vector load returns the stored
data. The reverse case was run as well: with a vector store of rows 200 to
215 fed slowly, a load of word 210 accepted after the command stayed in
its queue until row 210 had been issued and reached slice 2 two cycles
after the row.

DMA share of the stream port
----------------------------

The DMA engine asks for a half row (``dma_req_half`` 0 for slices 0 and
1, 1 for slices 2 and 3). Bits 63:0 of the data and 7:0 of the byte
enables go to the even slice, bits 127:64 and 15:8 to the odd one. A
write sends nothing to a slice whose byte enables are all zero, and a read
goes to both. The access needs only its own two slices' ready, takes the
issue registers with ``SRC_DMA`` and its byte enables as given, and
``dma_req_ready`` follows from the same cycle's issue decision.

The DMA access takes any cycle in which no vector row is issued. A counter
counts the cycles that a valid DMA access has waited, and once it reaches
16 the DMA access goes first in the next cycle in which its slices are
ready, and the row waits a cycle. With ready slices a DMA access therefore
waits at most 16 cycles (16 were measured beside a stream at full speed),
and while both run the stream keeps at least 16 of every 17 cycles.

Unit test
---------

The units were run together with four behavioural slices that apply
accesses in the order they reach the pins, queue microthread requests per
tag, grant at most one microthread load a cycle and answer in four cycles.
The test checks the order per lane, tag and slice at the pins and at the
lanes, the data of every response, the credits (no tag queue overflow),
that every command's first row follows every older request at each slice,
and that every younger request in a command's range follows its row. It
runs directed cases and random traffic with slice stalls, dropped stream
ready, commands and DMA accesses.

=================================== ==========
figure                              measured
=================================== ==========
microthread load latency            8
vector load latency                 8
microthread loads per 100 cycles    337
stream rows per 100 cycles          96
longest DMA wait beside the stream  16
=================================== ==========

The stream figure includes the gap between back-to-back 256-row commands,
in which the new command waits for the older requests to leave the
crossbar.
