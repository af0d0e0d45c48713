DMA engine
==========

The DMA engine (``vmu_dma``) is the AXI4 128-bit slave through which the
chip's DMA fills and drains the scratchpad. It serves one burst at a
time and moves every beat through a staging buffer of 128 entries of 128
bits, built from two 128x64 SRAMs (``vmu_stage_sram``) side by side. The
low SRAM holds the doubleword with ``A[0]`` = 0 of each beat and the high
SRAM the one with ``A[0]`` = 1. Toward the scratchpad the engine uses its
share of the stream port in the vector burst unit, one half-row a
request. What is seen at the AXI4 port is given in the interface
specification (section DMA and AXI4).

A beat of 16 bytes is exactly one half-row: beat *k* of a burst at byte
address *b* goes to row ``(b + 16k)[14:5]`` and half ``(b + 16k)[4]``,
and a half-row covers the slices ``2 * half`` and ``2 * half + 1``. The
half therefore alternates from beat to beat, so a long burst keeps both
pairs of slices busy in turn.

Bursts
------

``axi_awready`` and ``axi_arready`` are one-cycle pulses from registers.
The engine raises one of them in the cycle after it sees the valid with
no burst open, so an address offered in one cycle is accepted at the end
of the next.
When both channels wait, the one that was not served last goes first.
The engine captures the ID, length, start address and whether the burst
is refused, which is the case when it is not INCR with 16-byte beats or
when ``scratch_open`` is low at the accepting edge.

The address payload does not go from the ports into the burst registers
directly. One payload register on the free clock (ID, address bits 14 to
4, length, size and burst) loads at the edge at which a ready rises, from
the channel whose ready that is, and the burst registers load from it at
the handshake. Ready is high for that one cycle, and AXI4 holds the
payload stable from valid to the handshake, so at the handshake the
register holds exactly what the ports offer. For example, an address
offered in cycle *n* to an idle engine raises ready at the end of *n*,
when the payload register takes the ports' payload, and the burst
registers take the register's copy at the end of *n* + 1, when the ports
still show the same payload. The address payload inputs therefore end at
the payload register, and the burst, issue and answer registers take it
from there. The valid inputs still reach the load enables of those
registers, through the handshake. One register serves both channels,
since only one ready rises at a time, and it keeps the top's scan chains
within their length (28 flops, where a register per channel took 56 and
made chains of 1,051 flops). A formal proof on the engine alone
(``make proof``) shows the register equal to the ports at every
handshake outside reset, for any reset sequence at a clock edge and any
master that keeps the AXI4 rules, and shows a copy whose ready stays
high for a second cycle failing. The ready outputs are gated by ``rst``,
so no address or W handshake falls in a cycle in which ``rst`` is high
(see Resets).

A write burst takes W beats while the buffer has room, writes each into
the next buffer row with the strobes as bit mask, and reads the rows back
in order into a three-entry output buffer (a head and two skid entries),
whose head drives the stream request. A beat is held for one cycle in a
register (write enable, row, data and strobes) and written into the
buffer from there, in the cycle after it is taken, so that no AXI4 input
reaches an SRAM write pin. The write response is raised in the cycle
after the stream port has accepted the request of the last beat. The
engine counts ``awlen + 1`` beats and does not look at ``WLAST``.

A read burst sends half-row read requests in beat order. Each slice
returns its answers in order on ``dma_rsp_valid[s]``, and the engine
keeps one small FIFO a slice for them. The answers of slice *s* belong to
beats ``(b[4] ^ s[1])``, then every second beat, so each FIFO carries
only data and a pointer per slice gives the buffer row. A beat is
complete once both slices of its half have written past it. Completed
beats are read from the buffer in order into the same output buffer,
whose head drives R.

Each buffer SRAM has one write port, but two slices write into it during
a read burst (slices 0 and 2 into the low SRAM, 1 and 3 into the high
one). When both have an answer waiting in the same cycle they take turns,
and the other answer waits in its FIFO. To keep the FIFOs from
overflowing, a slice may have at most 4 reads outstanding, counted from
the accepted request until its answer is written into the buffer, and
each FIFO holds 4 entries.

The engine reads the SRAM one cycle ahead of the output buffer. It starts
a read while the head, the two skid entries and the read in flight hold
at most two beats. That count comes from registers and does not include
this cycle's pop, so neither ``axi_rready`` nor ``dma_req_ready`` reaches
the SRAM read enable, and the data of a read always finds a free entry.
In a back-to-back burst the head and the read in flight hold two beats,
so a read is started in every cycle. When the master holds ``axi_rready``
low, the beat in flight goes into a skid entry and the reads stop for as
long as the buffer is full. For example, with ``axi_rready`` low in one
cycle of a long read, the head, the first skid entry and the read in
flight count three beats in the next cycle, so no read is started there,
and R still sends a beat in every following cycle. The write drain side uses the same rule with
``dma_req_ready``.

Timing at the ports
-------------------

The figures below hold with an always-ready stream port and master, and
with answers that return 6 cycles after the request is accepted, which is
the latency of the stream path through the burst unit and a slice without
conflicts.

====================================================== ========
interval                                               cycles
====================================================== ========
address offered to address accepted                    1
write address accepted to first W beat taken           2
W beat taken to its stream request offered             4
last beat's stream request accepted to ``axi_bvalid``  1
last W beat taken to ``axi_bvalid``, stream free       5
read address accepted to first read request offered    2
answer of both slices to R beat offered                4
read address offered to first R beat (4-beat burst)    13
====================================================== ========

A long burst moves one beat a cycle. A 256-beat write takes 256 cycles
from the first W beat to the last, and a 256-beat read 256 cycles from
the first R beat to the last. Full rate on reads needs the answers within
6 cycles. With 4 credits a slice and each slice serving every other
beat, the credit loop of request, answer, write into the buffer and the
next request allows 8 beats in flight, so a longer answer latency lowers
the rate.

=================== ============================
answer latency      256-beat read, R cycles
=================== ============================
6                   256
7                   287
9                   349
=================== ============================

Write buffer
------------

The buffer's fill count and the strobe FIFO take a beat at the edge at
which it is written into the SRAM, not when it is taken, so a row is read
back only once its data is there. The test that raises ``axi_wready``
adds the beat waiting in the register to the fill and to the strobe
count, so the buffer still holds up to 128 beats and the strobe FIFO up
to 4. A write never lands in the row being read, since that would take
129 beats in the buffer. A row is free again once it has been read into
the output buffer, so with the stream port held off a 256-beat write
takes 131 beats before W waits, 128 in the buffer and three in the
head and skid entries of the output buffer.

For example, a beat taken at edge *e* is written into row *r* at edge
*e* + 1, which is also when the fill counts it. The engine reads row *r*
at *e* + 2 at the earliest, and the beat's stream request is first seen
at *e* + 4.

Write strobes
-------------

A beat whose strobes are all set needs nothing but its data. A beat with
partial strobes, or none, also leaves an entry in a 4-entry strobe FIFO
with its buffer row and strobes, written together with the row. When the
row is read back, the head of that FIFO supplies the strobes if its row
matches, and otherwise the request gets all 16 byte enables. That read
also frees the entry, so beats in the output buffer hold none. A burst
of only partial beats runs at full rate while the stream port keeps up,
and ``axi_wready`` falls when four partial beats wait in the buffer,
counting the one in the W beat register. With the stream port held off,
a burst of partial beats takes 7 beats before W waits, four in the buffer
and three in the output buffer.

A refused stream request can hold up the reads of the buffer by a cycle,
and with them the release of strobe entries, so in a burst of partial
beats it stops W for up to two cycles. The verification plan (section
Timing cases) gives the testbench's figures beside vector rows. The entry
is pushed when the beat is written, one cycle later than at the freeze,
so partial beats beside a refusing stream port can be taken later than
at the freeze. The second skid entry lets the reads run one beat further
ahead of the stream port, so partial beats are taken no later than with
a single skid entry, and often earlier. A beat with no strobe set is
sent with all enables clear, and the burst unit drops the slice access.

Errors and events
-----------------

A refused write burst takes its ``awlen + 1`` beats, drops them and
answers SLVERR. A refused read burst sends ``arlen + 1`` beats of zero
data with SLVERR and reads neither the buffer nor the scratchpad. Once a
burst is accepted it completes normally, even if ``scratch_open`` falls
during it.

``error`` pulses once for every SLVERR response, which is the write
response of a refused write burst and every beat of a refused read
burst. ``perf_beat`` pulses for every beat of a burst that is answered
OKAY, when the W beat is taken or the R beat is accepted. Both are
registers, and the engine keeps its clock on until they have fallen.

``busy`` (STATUS[1]) is high from the acceptance of a supported burst
while ``scratch_open`` is high until its write response or its last R
beat is accepted. A refused burst does not raise it. The sequencer waits
for it before it closes the clamps.

Clock
-----

The engine's clock is gated near the clock root. ``clk_request`` drives
the gate's enable and is high while a burst is open, while an address
handshake or event pulse is under way. The two ready registers and the
payload register run on the free clock ahead of the gate, so an
address offered to an idle engine is seen without the engine's clock.
The ready register that rises then raises ``clk_request``, and the gate,
which samples its enable while ``clk`` is low, passes the edge at the end
of the handshake cycle, at which the burst registers load. The top ORs
its reset into the enable. A taken W beat waits in its register only
inside an open write burst, whose write response needs the beat read
back from the buffer, so the clock is never stopped with a write
pending. The testbench runs the engine behind a model of this gate
throughout.

While the engine is idle, the ready and payload registers on the free
clock (30 flops) see every clock edge. The payload register loads only
as a ready rises, so its data stays still, and the rest of the engine
stays behind the gate.
Earlier, ``axi_awvalid`` and ``axi_arvalid`` drove the gate's enable
directly, and those inputs then had only the early clock of the gate to
meet.

Ordering
--------

Bursts are served one at a time in the order of their acceptance, so two
DMA accesses take effect in that order. The write response is raised only
after the stream port has accepted the request of every beat, and the
burst unit passes DMA requests on in order behind any vector row already
issued, so every access accepted after the response sees the data. A
slice finishes every stream request that it has taken, also when
``rst_n`` comes, since the sequencer flushes the slices before it stops
them (Power sequencer, section Resets), so an answered burst is in the
scratchpad after an ``rst_n`` that leaves the rail on. DMA and vector
accesses to one doubleword take effect in the order in which they reach
the stream port. Against microthread accesses the order is free.

The burst unit gives the DMA request the stream port in any cycle that no
vector row takes, and after 16 cycles of waiting it gives the DMA request
the next cycle, provided that the two slices of its half are ready. A
DMA request is therefore accepted within 17 cycles of being offered
whenever its slices can take it, and a burst of *n* beats needs at most
17 *n* cycles of the stream port, however busy the vector stream is.

Resets
------

``rst`` drops the burst in flight without a response and empties the
buffers and FIFOs. The ready outputs are gated by ``rst`` and fall at the
edge at which it rises, and the valid outputs fall at the next edge, when
the engine is first reset. The address payload register has no reset. It
is read only at a handshake, and a ready rises only at an edge after
reset has ended, when the register loads too. Data in the staging SRAMs
is not cleared, since a new burst writes a row before it reads it. A write burst cut by a reset may have reached the scratchpad
in part, and one whose write response has been sent is there in full.

Size and timing
---------------

Trial synthesis of the engine alone at SS, 0.63 V, 100 C gave about
6,200 cells, 1,740 of them flops, before the second skid entry, and met
1.0 GHz. The four answer FIFOs hold 1,024 of those flops, the output
buffer with its first skid entry 290 and the W beat register 153. The
second skid entry adds 146 flops (data, byte enables, last and valid).
In the trial synthesis of the design review (section Review of the
registered read enable, row 49) the engine grew by those 146 registers
and about 600 cells. No total for the engine alone with the second skid
entry has been recorded.

Synthesis of the whole top gives 49,322 cells in the layout runs
``top_route_11`` to ``top_route_13``, against 47,777 in ``release_1_0``,
and the engine is the only unit whose RTL differs between them. The top
grew by 1,545 cells, more than the engine did in that trial synthesis,
and the difference has not been traced.

The address payload register adds 28 flops to the engine, with no reset
and on the free clock.

Every AXI4 ready and valid output comes from a register, and the data
outputs come straight from registers. No port path ends at an SRAM pin.
The read enable and read address come from the fetch counter, the burst
registers, the buffer fill, the answer pointers and the output buffer's
valid bits, all of them registers. The paths into the SRAM write pins
start at the W beat register or at an answer FIFO and pass the choice
between the two. ``axi_rready`` and ``dma_req_ready`` end at the output
buffer's registers. Each load enable of the head and the two skid
entries is formed for both values of the ready input from registers and
picked by it, so the ready input passes one selection ahead of the
load multiplexers. The path through ``dma_req_ready`` runs from the
engine's request register through the burst unit's choice of slice pair
and back into the engine's credit, request and output buffer registers,
so it must be timed across both units.
