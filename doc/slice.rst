Scratchpad slice
================

A slice (``vmu_slice``) holds one quarter of the scratchpad, 1024
doublewords in four 256x64 bank SRAMs. It takes microthread requests from
the crossbar and stream requests from the vector burst unit and the DMA
engine, and returns load data for both. Inside a slice a word is named by
its 10-bit word address ``W`` (``A[11:2]`` of the doubleword address), with
the bank in ``W[9:8]`` and the row in ``W[7:0]``.

Structure
---------

================================ ========================= =====================================================
unit                             module                    contents
================================ ========================= =====================================================
microthread input register       ``vmu_slice``             one request, loaded every cycle from the pins
microthread queues               ``vmu_slice_queue``       one per tag, ``QUEUE_DEPTH`` slots each: word, byte
                                                           enables, write flag, lane, 64-bit store data and the
                                                           wait bits of the store match
stream input register and skid   ``vmu_slice_stream``      one request in the input register and
                                                           ``ST_SKID_DEPTH`` slots: word, byte enables, write
                                                           flag, source, data and the conflict mask
store match                      ``vmu_slice_match``       comparators of both input registers
bank arbiter                     ``vmu_slice_arbiter``     grants, least-recently-granted order, read-modify-write
                                                           lock, starvation counters
banks                            ``vmu_slice_bank``        address and data select, merge, ``vmu_bank_sram``
response registers               ``vmu_slice_response``    the read in flight and the output registers
================================ ========================= =====================================================

A queue keeps each entry in a fixed slot from enqueue to completion, and
its head moves round the slots. The store-data buffer is part of the
queue slots, so the data of a queued store sits beside its address. Slots
are loaded through one clock gate each (``vmu_clock_gate``), which saves
a hold multiplexer on each of the roughly 6,000 slot bits.

The fields that the arbiter needs of a head (valid, bank, write, merge,
skip, blocked) are registers in the queue and in the skid. They are
reloaded every cycle from whichever entry will be the head in the next
cycle, that is the same entry, or the one behind it when the head
completes. The row, byte enables and data of a head are read from its slot
by the head pointer, which is a register, so they are ready early in the
cycle.

Ports
-----

================== ===== ====== ====================================================
port               dir   width  meaning
================== ===== ====== ====================================================
clk, srst          in    1      slice clock and synchronous reset
flush              in    1      drop queued requests and finish the stream (section Flush)
mt_req_valid       in    1      microthread request, taken every cycle it is high
mt_req_addr        in    10     word address ``W``
mt_req_wdata       in    64     store data
mt_req_be          in    8      byte enables of a store
mt_req_we          in    1      1 for a store
mt_req_tag         in    3      tag, which selects the queue
mt_req_lane        in    2      lane, returned with the load data
mt_q_deq           out   8      one pulse for every entry that leaves queue ``t``
mt_rsp_valid       out   1      load response, at most one a cycle
mt_rsp_data        out   64     load data
mt_rsp_tag         out   3      tag of the load
mt_rsp_lane        out   2      lane of the load
st_req_valid       in    1      stream request, taken every cycle it is high
st_req_ready       out   1      flow control for the top (section Skid and ready)
st_req_we          in    1      1 for a store
st_req_addr        in    10     word address ``W``
st_req_wdata       in    64     store data
st_req_be          in    8      byte enables (all ones for vector stores)
st_req_src         in    1      0 for the burst unit, 1 for the DMA engine
st_rsp_valid       out   1      stream load response, in request order
st_rsp_data        out   64     load data
st_rsp_src         out   1      source of the load
idle               out   1      the slice holds no request
test_mode          in    1      opens the slot clock gates
scan_en, scan_in   in    1, 8   scan shift, used once chains are stitched
scan_out           out   8      tied low until chains are stitched
================== ===== ====== ====================================================

Every output but ``scan_out`` leaves a register.

Pipeline
--------

A request on the slice pins in cycle *c* is granted in cycle *c* + 2 when
nothing holds it, and its data is on the outputs in cycle *c* + 4.

======== ============================================ ============================================
cycle    microthread load                             stream load
======== ============================================ ============================================
c        on the pins, from the top's boundary         on the pins, from the top's issue register
c + 1    microthread input register, match            stream input register, match
         against the skid                             against the queues
c + 2    queue head, grant, SRAM address              skid head, grant, SRAM address
c + 3    SRAM read, data into the output register     SRAM read, data into the output register
c + 4    ``mt_rsp_*`` valid                           ``st_rsp_*`` valid
======== ============================================ ============================================

There is no bypass around the queue or the skid. A request leaves its
input register for its queue or the skid at the end of *c* + 1 in every
case, and the head registers are loaded in the same edge from the
request itself when the queue or the skid was empty, or became empty in
*c* + 1. The microthread input register always moves on, since the top
sends a request only with a credit for a free slot of its tag.

Store match
-----------

The age rule at the slice pins is simple: a microthread request that is
on the pins in an earlier cycle than a stream request is older, and one
in the same cycle or later is younger. The match therefore looks in two
directions, and both run one cycle ahead of the grant.

* The stream request in its input register is compared with every valid
  queue slot. All of them are older, because a request that arrived in
  the same cycle is still in the microthread input register. The result
  is a mask with one bit per queue slot (64 bits at depth 8): for a
  stream load the older queued stores to the same word, and for a stream
  store the older queued loads and stores to the same word. The mask
  enters the skid with the request.
* The microthread request in its input register is compared with every
  valid skid entry and with the stream input register, all of which are
  older. The result is a wait vector with one bit per skid slot, for the
  stream accesses to the same word of a conflicting kind (either one is a
  store). The stream input register counts as the skid slot that it will
  be written to. The wait vector enters the queue slot with the request.

Bits only clear. A mask bit clears when its queue entry completes, and a
wait bit clears when its skid entry completes. Completion means that a
load has been granted its read, a store its write (the merged write of a
read-modify-write), or that a store without byte enables has left the
head. A slot that is freed and used again cannot inherit a bit, because
the bit was cleared when the slot was freed, and every later entry is
younger.

The skid head is a grant candidate only when its mask is clear, and a
queue head only when its wait vector is clear. Both conditions are
registers (``head_clear`` and ``head_blocked``), computed for the next
head including the completions of the current cycle. A queue completes
at most its head in a cycle, so each mask is reduced per tag into the
head's bit and the rest, early in the cycle, and the late pop of the
queue passes only two gates before the register. A stream access can thus
be granted in the cycle after the conflicting store writes, and a queue
head in the cycle after the conflicting stream access completes.

Ordering dependencies always point from a younger access to an older one:
a stream access waits for older queue entries, a queue entry for older
stream accesses, a queue head for the older entries of its tag, and a
skid entry for the older skid entries. The oldest access in the slice
never waits on another, so there is no deadlock.

Arbitration and replay
----------------------

Each bank takes one access a cycle. The candidates are the skid head
and the eight queue heads.

#. A bank that is locked by a read-modify-write goes to the owner of the
   lock (section Read-modify-write).
#. The skid head takes its bank when its mask is clear and the bank is
   neither locked nor reserved for a starving head.
#. The queue heads that are valid, not blocked and whose bank is still
   free compete in a least-recently-granted order of tags. The first
   head in that order wins its bank. Every tag that is granted moves
   behind every tag that is not, and the granted tags keep their order
   among themselves.
#. At most one load is granted a cycle: the first load head in the same
   order. A bank whose winner in step 3 is a different load stays idle
   for the cycle.

Step 4 is evaluated beside step 3 rather than before it, so the grant
stays within one cycle. The cost is a bank left idle when a load that
loses the load slot wins its bank over a store. Microthread loads alone
beside the stream, as in the throughput run, never lose a cycle to it.

A head that is not granted stays where it is and competes again in the
next cycle. Stores are not limited, so all four banks can be busy in
one cycle.

The order bounds the wait of a head. In every cycle the first eligible
head in the order is granted, since no eligible head comes before it in
its bank or for the load slot, and it then moves behind every head that
waits. A tag that is behind a waiting head can pass it again only when
that head is granted. An eligible head that is not granted therefore
sees at most seven other tags granted before it, and it is granted
within eight of the cycles in which it is eligible. This holds for every
mix of loads, stores and banks. A bank that serves back-to-back partial
stores of one tag is free every second cycle (the merged write owns it
in the cycle after the read), and a waiting head of another tag takes
the next free cycle, so one tag's traffic holds another tag's head back
for at most one of its own accesses, however long it lasts.

A store whose byte enables are all zero completes as soon as it is the
head of its queue or of the skid, without a grant and without touching
the SRAM. Its conflict bits are cleared at that moment.

Read-modify-write
-----------------

The bank SRAM has no byte mask, so a store whose byte enables are neither
all ones nor all zero takes two grants. The first is a read, granted like
any other access. In the next cycle the bank is locked and its only
access is the merged write: the word read in the cycle before, with the
store's enabled bytes over it. The merge takes the SRAM's read data as it
arrives (about 218 ps after the edge) through one gate level to the write
data pins. The access completes with the write, so its conflict bits
clear only then, and no other access to the bank can fall between the
read and the write. Partial stores come from the lanes and from DMA
bursts with partial strobes. Vector stores have all byte enables set and
take one grant.

Starvation
----------

A queue head counts the cycles in a row in which it could have been
granted but the stream took its bank. At ``STARVE_LIMIT`` it is starving.
In the next cycle its bank is reserved: the stream is not granted, and
only starving heads may take that bank. The head keeps its count until
it is granted, which the order brings within eight cycles even when
several heads starve on one bank or the head is a load that loses the
load slot. The reservation is a register, set from the
counts of the cycle before, so it adds no logic to the stream's grant.

Skid and ready
--------------

The top may send stream requests for up to ``ST_READY_LAG`` cycles after
``st_req_ready`` falls, and the slice takes every request that is valid on
its pins. The ready register is therefore computed for the worst case:
``st_req_ready`` is high in cycle *r* only if the skid and the stream input
register hold at most ``ST_SKID_DEPTH - ST_READY_LAG - 1`` requests at the
start of *r*. Requests on the pins in cycles *r* to *r* + ``ST_READY_LAG``
then fit in the skid even if none leaves it. With the package values
(8 and 4) ready is high up to three held requests. A stream running one
request a cycle keeps one request in the skid and one in the input
register, so ready stays high unless the stream is held.

Stream requests leave the skid strictly in order, so stream load
responses come back in request order, at most one a cycle.

Idle and reset
--------------

``idle`` is a register. It is high in a cycle when, in the cycle before,
no request was on the pins and the slice held nothing: no input register,
queue slot or skid slot was valid, no read-modify-write lock was held, no
read or response was in flight, and no dequeue pulse was on
``mt_q_deq``.

``srst`` clears every valid bit, pointer, count, mask and wait vector, the
lock, the starvation state and ``flush``'s register, and puts the order
back to tag 0 first. The SRAMs are not
selected while ``srst`` is high, and their contents are kept. Slot
contents, head data and response data are not reset. After ``srst`` every
queue slot is free, as the top's credit counters assume. ``idle`` and
``st_req_ready`` are low while ``srst`` is high and rise in the second
cycle after it falls.

Flush
-----

``flush`` is registered at the pin. While the register is high, every
queue head leaves its queue without a grant, one a cycle for each tag,
as an all-zero store does, and the skid head no longer waits for its
mask to clear. A read-modify-write that has had its read finishes its
write. The skid's requests keep their order and take their banks as
usual, so every stream request that the slice has taken reaches its
bank. Since no queue head is granted once the register is high, no
dropped request can write after a later stream write to its word.

The sequencer raises ``flush`` for 20 cycles after a reset that finds
the slices running with the rail on, with the clock running and
``srst`` low, and gives ``srst`` after it (Power sequencer, section
Resets). The register is high for the last 19 of those edges. A lock or
a reservation for a starving head can hold the stream's bank at the
first of them only, and the skid and the input register hold at most
``ST_SKID_DEPTH`` requests, each of which needs at most two bank cycles,
so the last stream write reaches its bank by the 17th edge.

Example
-------

A lane stores bytes 0 to 3 of word ``W`` in bank 1 with tag 2 (a partial
store), and in the next cycle a vector load row reaches the slice with
the same word. The store is older. Without the store the load would be
answered in cycle 5.

====== ====================================================== =====================================================
cycle  microthread store, tag 2                               stream load
====== ====================================================== =====================================================
0      on the pins
1      input register, wait vector clear (the skid is empty)  on the pins
2      queue 2 head, granted the read of bank 1               input register, mask marks queue 2's slot
3      bank 1 locked, merged write, completes, pops           skid head, ``head_clear`` low, held
4                                                             ``head_clear`` high, granted the read of bank 1
5                                                             SRAM read, data into the output register
6                                                             ``st_rsp_valid`` with the merged word
====== ====================================================== =====================================================

The load is held one cycle, for the merged write. Had the store had all
byte enables set, it would have written in cycle 2, the mask bit would
have cleared in the same edge as it was written into the skid, and the
load would have been granted in cycle 3 as if there were no store. In
the opposite order, with the load on the pins first, the store gets a
wait bit for the load's skid slot and is not granted until the load has
read.

Trial synthesis
---------------

The slice alone was synthesized at the slow corner (SS, 0.63 V, 100 C)
with all three threshold voltages offered, registers kept, and 500 ps
allowed on each side of the slice boundary. The SRAM model is an
abstract view, so the slack figures are estimates.

============ ======== ========= ======================================
queue depth  cells    registers slack at 1.0 GHz (estimate)
============ ======== ========= ======================================
4            13,629   4,681     met
8            21,105   8,073     met, and met at 900 ps as well
12           27,733   11,465    met
============ ======== ========= ======================================

The cells include the 72 slot clock gates and the four SRAM macros. The
closest paths at depth 8 are the queue grant through the pop into the
stream head's ``head_clear``, and the store match of the stream input
register into the wait vectors and ``head_blocked``. Both end at
registers. The grant to the SRAM address and write data pins comes next.
