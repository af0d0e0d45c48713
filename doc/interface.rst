Yarrow-VMU interface specification
==================================

Yarrow-VMU is the memory unit of one vector cluster. It holds a 32 KB
scratchpad in four slices and serves four vector lanes, the cluster's
vector command stream, the chip's DMA over AXI4 and software over
AXI4-Lite. This document gives what is seen at the ports and registers,
fully enough to build a testbench and a reference model from it. The plan
(Yarrow-VMU plan) gives the internal structure.

All ports but the register port are sampled and driven on the rising edge
of ``clk`` (1.0 GHz). The register port runs on ``lite_clk``, ``clk``
divided by two inside the block (section Clocks and resets).

Address map
-----------

The scratchpad holds 4096 doublewords (64 bits). A doubleword address
``A[11:0]`` maps as follows.

============ ========== ===========================================
field        bits       meaning
============ ========== ===========================================
slice        A[1:0]     slice 0 to 3; lane n's own slice is slice n
bank         A[11:10]   bank within the slice
row          A[9:2]     row within the bank
word         A[11:2]    word address within the slice (10 bits)
============ ========== ===========================================

A *stream row* is the four doublewords with the same ``A[11:2]``, one in
each slice. It is named by its 10-bit row number ``A[11:2]``. An AXI4 byte
address ``b[14:0]`` reaches doubleword ``A = b[14:3]``.

Ports
-----

Lane n (n = 0 to 3) has a microthread port and a stream data port.

======================= ===== ====== ==========================================
port                    dir   width  meaning
======================= ===== ====== ==========================================
laneN_req_valid         in    1      microthread request valid
laneN_req_ready         out   1      request accepted when valid and ready
laneN_req_addr          in    12     doubleword address A
laneN_req_wdata         in    64     store data
laneN_req_be            in    8      byte enables of a store (bit i for byte i)
laneN_req_we            in    1      1 for a store, 0 for a load
laneN_req_tag           in    3      microthread tag
laneN_rsp_valid         out   1      load response valid, one cycle, no back-pressure
laneN_rsp_data          out   64     load data
laneN_rsp_tag           out   3      tag of the load
laneN_rsp_slice         out   2      slice that answered (the load's A[1:0])
laneN_vst_valid         in    1      vector store element valid
laneN_vst_ready         out   1      element accepted when valid and ready
laneN_vst_data          in    64     vector store element
laneN_vld_valid         out   1      vector load element valid, no back-pressure
laneN_vld_data          out   64     vector load element
======================= ===== ====== ==========================================

The command port carries decoded unit-stride vector loads and stores.

============ ===== ====== =================================================
port         dir   width  meaning
============ ===== ====== =================================================
cmd_valid    in    1      command valid
cmd_ready    out   1      command accepted when valid and ready
cmd_store    in    1      1 for a vector store, 0 for a vector load
cmd_row      in    10     first stream row
cmd_count    in    10     number of rows minus one (1 to 1024 rows)
cmd_mask     in    4      lane mask, bit n for lane n and slice n
============ ===== ====== =================================================

The AXI4 slave has 128-bit data and 4-bit IDs: ``axi_aw*`` (valid, ready,
id, addr[14:0], len[7:0], size[2:0], burst[1:0]), ``axi_w*`` (valid,
ready, data[127:0], strb[15:0], last), ``axi_b*`` (valid, ready, id,
resp[1:0]), ``axi_ar*`` (as AW) and ``axi_r*`` (valid, ready, id,
data[127:0], resp[1:0], last). Signals that the protocol defines and that
are not listed (lock, cache, prot, qos, region, user) are not ports.

The AXI4-Lite register port has 8-bit byte addresses and 32-bit data:
``csr_aw*`` (valid, ready, addr), ``csr_w*`` (valid, ready, data,
strb[3:0]), ``csr_b*`` (valid, ready, resp), ``csr_ar*`` (valid, ready,
addr), ``csr_r*`` (valid, ready, data, resp), and the level interrupt
``csr_irq``.

============ ===== ====== =========================================================
port         dir   width  meaning
============ ===== ====== =========================================================
clk          in    1      core clock, 1.0 GHz
lite_phase   in    1      high in the clk cycle that ends on a 500 MHz rising edge
por_n        in    1      power-on reset, active low
rst_n        in    1      reset of the clk domain, active low
csr_rst_n    in    1      reset of the register port, active low
vx_pwr_req   out   1      request for VDD_VX to the package regulator
vx_pwr_ack   in    1      VDD_VX is up (asynchronous)
test_mode    in    1      test mode, 0 in operation
scan_en      in    1      scan shift enable, 0 in operation
scan_in      in    44     scan chain inputs
scan_out     out   44     scan chain outputs
============ ===== ====== =========================================================

Microthread accesses
--------------------

A lane sends one request a cycle at most. The request is accepted in the
cycle in which ``laneN_req_valid`` and ``laneN_req_ready`` are both high,
and the lane may change the request in the next cycle. A request that has
not been accepted may be changed or withdrawn. A store writes the
bytes whose enable bit is set and leaves the others unchanged. A store
with no byte enable set is accepted and changes nothing. A store gets no
response.

Every load gets exactly one response, on the response port of the lane
that sent it, with its tag and the slice that held the word. Responses of
one lane with the same tag and slice come back in the order of their
requests. The order of all other responses is free, and the lane tells
them apart by tag and slice. The response port takes no back-pressure.

``laneN_req_ready`` may be low in any cycle. It is low whenever the block
is not running (section Power states) and while the ``clk`` domain is in
reset (section Clocks and resets). With no conflict, a load accepted at
rising edge *e* is seen as ``laneN_rsp_valid`` at edge *e* + 8 (section
Performance).

Vector stream
-------------

A command names rows ``cmd_row`` to ``cmd_row + cmd_count``, counted
modulo 1024, and a lane mask. For each row in order, slice n takes part
when mask bit n is set. A command with an all-zero mask is accepted and
moves no data.

A vector load returns, for every row in order and every lane n in the
mask, one element on ``laneN_vld_valid`` and ``laneN_vld_data``: the
doubleword at ``A = {row, n}``. Elements of one lane come in row order.
Elements of one row may reach different lanes in different cycles.

A vector store takes, for every row in order and every lane n in the mask,
one element from ``laneN_vst_*`` and writes all 64 bits of doubleword
``A = {row, n}``. Each lane's elements are taken in the order given and
belong to the oldest accepted store command that still needs an element
from that lane. A lane should give elements only after the command that
uses them is accepted. ``laneN_vst_ready`` is high while the lane's
two-entry element buffer has room and the port is open.

``cmd_ready`` is low while an accepted command still has rows to issue, so
one command is in flight at a time. A unit-stride load moves one row, 256
bits, a cycle when no microthread store or DMA access holds it.

Ordering
--------

Age is set by acceptance at the ports. A vector command accepted at edge
*t* is younger than every lane request accepted at edge *t* or earlier,
and older than every lane request accepted after *t*. Lane requests
accepted at the same edge by different lanes are unordered against each
other. A row of a vector command is one access to each of its words.

The outcome at one doubleword is as follows.

============================================== ===================================================
accesses to the same doubleword                outcome
============================================== ===================================================
microthread store, then vector load            the load returns the stored bytes
vector load, then microthread store            the load returns the data from before the store
microthread store, then vector store           the vector store's data remains
vector store, then microthread store           the microthread store's bytes are merged over it
microthread load, then vector store            the microthread load returns the older data
vector store, then microthread load            the microthread load returns the vector data
microthread access and microthread access      in acceptance order when both have the same lane,
                                               tag and slice; otherwise free
partial store (some byte enables clear)        atomic: no other access sees or overwrites the
                                               word between its read and its merged write
DMA access and any other access                free, except that DMA and vector accesses take
                                               effect in the order they reach the stream port
two DMA accesses                               in AXI4 acceptance order (one burst at a time)
============================================== ===================================================

"Free" means that either order may be seen, and each access sees the
word either before or after the other one, never a mixture of their
bytes. Microthread requests of different lanes, or of different tags,
may complete in any order.

Accesses to one doubleword take effect one at a time, in one order that
every access sees, so a value once read never goes back for a later
access.

Free order ends within a bounded time. While no vector command has rows
left to issue and no DMA burst is open, once no lane request has been
presented for 200 cycles and every load has been answered, every
accepted microthread store has taken effect, and every later access of
any lane, tag, vector command or DMA burst sees it. The figure comes from
the worst case, all four lanes sending partial stores to one bank of one
slice, with every queue on the way full when the last store is accepted.

=================================================== ======
partial stores still to be written                  count
=================================================== ======
crossbar queues for the slice, 4 lanes of 3 entries 12
credited to the slice, 8 tags of 8 slots            64
total                                               76
=================================================== ======

A tag's credits count its requests from the crossbar's boundary register
until the slice dequeues them (Crossbar and vector burst unit, section
Credits), so no more can be in the slice. A partial store holds its bank
for two cycles, the read and the merged write, and here the bank starts
the next one in the following cycle, so the 76 stores are written within
152 cycles of the last acceptance. The rest of the 200 cycles covers the
trip of the last store into its slice and up to 9 stream accesses still
in a slice's input register and skid. Stores spread over several banks or
slices, full stores and loads finish sooner.

The block keeps these rules as follows, so the testbench needs no inside
knowledge. A request accepted after a command whose word lies in that
command's rows that are not yet issued is held in the crossbar until that
row has been issued. A command's first row is issued only once every
request accepted before it has reached its slice. Inside a slice a stream
access waits for every older queued microthread store to the same word,
a stream store also waits for older queued microthread loads of that
word, and a queue head waits for an older stream access to its word.

DMA and AXI4
------------

The DMA engine serves one AXI4 burst at a time. When a write and a read
burst are both waiting, it takes them in turn. A burst must be INCR
(``axburst`` = 1) with 16-byte beats (``axsize`` = 4). The low four
address bits are ignored, and beat *k* of a burst at byte address *b*
moves the 16 bytes at ``(b + 16k)`` modulo 32 KB. Data bits 63:0 of a beat
are the doubleword with ``A[0]`` = 0 and bits 127:64 the one with
``A[0]`` = 1. Write strobes are applied per byte, and a beat with no
strobe set changes nothing.

=================================== ==================================================
case                                response
=================================== ==================================================
supported write burst, running      every beat written, then BRESP OKAY (0)
supported read burst, running       RDATA from the scratchpad, RRESP OKAY (0)
unsupported burst type or size      write data taken and dropped, BRESP SLVERR (2);
                                    read beats of zero data with RRESP SLVERR (2)
burst accepted while not running    as for an unsupported burst
=================================== ==================================================

A burst is accepted while the block is running when its address phase is
accepted in the RUN state (section Power states). Once accepted, a
burst is completed normally even if a park is requested during it. The
write response is sent once every beat has been written to its slice,
after which every later access sees the data. ``RLAST`` and ``WLAST`` follow
AXI4. The engine does not check ``WLAST``: it counts ``awlen + 1`` beats.
An interrupt status bit is set for every SLVERR response of the AXI4
port.

DMA accesses use the stream port in cycles that vector rows leave free,
and after 16 cycles of waiting a DMA access takes the next cycle.

Register port
-------------

The register port accepts one write when ``csr_awvalid`` and
``csr_wvalid`` are both high (``csr_awready`` and ``csr_wready`` rise
together) and one read when ``csr_arvalid`` is high. One transaction of
each kind is open at a time: a write is answered on B and a read on R
before the next of its kind is accepted. When a read and a write are
both waiting their order is free. Writes take effect on the bytes whose
strobe is set. Only the offsets in the table below are in the map. Any other
offset, an unaligned one such as 0x05 included, answers SLVERR (2), with
read data 0, and a write to it changes nothing. A write to a read-only
register (RO in the table below) also answers SLVERR (2) and changes
nothing, whatever its strobes, so that software which writes a status
register by mistake sees an error. All other accesses answer OKAY (0),
among them writes to PWR_CTRL, IRQ_STATUS, IRQ_ENABLE and PERF_CTRL with
any strobes and every read of a register in the map. A SLVERR answer of
the register port sets no interrupt status bit. Bits outside the fields
in the table below read 0, and writes to them are ignored.

A write takes effect at the ``lite_clk`` edge that accepts it, and every
read accepted at a later edge sees it. ``csr_bvalid`` and ``csr_rvalid``
rise at the ``lite_clk`` edge that accepts the transfer. The edges of
events are ``clk`` edges, and every ``lite_clk`` edge is also one. A read
accepted at edge *a* shows the IRQ_STATUS events of edges up to
*a* − 2, and a counter read counts the events of edges up to *a* − 3.

======= ============= ====== ========================================================
offset  name          access contents
======= ============= ====== ========================================================
0x00    ID            RO     0x594D5502: [31:8] 0x594D55, [7:0] revision
0x04    PWR_CTRL      RW     [1:0] target: 0 off, 1 parked, 2 or 3 running;
                             reset value 2
0x08    PWR_STATUS    RO     [2:0] state (table in Power states), [8] vx_pwr_req,
                             [9] vx_pwr_ack after its synchronizer, [10] clamps closed
0x0C    IRQ_STATUS    RW1C   [0] target reached, [1] DMA error response
0x10    IRQ_ENABLE    RW     [1:0] enables for IRQ_STATUS; reset value 0
0x14    STATUS        RO     [0] high from the acceptance of a vector command until
                             its last row is issued and, for a load, its last
                             element delivered; [1] high from the acceptance of a
                             supported burst while running until its write
                             response or its last R beat is taken (a refused
                             burst does not set it)
0x18    PERF_CTRL     WO     [0] write 1 to clear every counter; reads 0
0x20    PERF_CYCLES   RO     clk cycles since the last clear
0x24    PERF_ROWS     RO     vector rows issued
0x28    PERF_LOADS    RO     microthread loads accepted, all lanes
0x2C    PERF_STORES   RO     microthread stores accepted, all lanes
0x30    PERF_BEATS    RO     AXI4 data beats with an OKAY response
======= ============= ====== ========================================================

The revision in ID is 0x01 in Releases 1.0 and 1.1 and 0x02 from
Release 1.2, which added the SLVERR answer to writes of read-only
registers.

``csr_irq`` is a register on ``lite_clk`` and follows IRQ_STATUS AND
IRQ_ENABLE at the next ``lite_clk`` edge. "Target reached" (bit 0) is set
at the edge at which the sequencer enters the stable state that PWR_CTRL
asks for (off, parked or running), and bit 1 by the handshake of each
SLVERR response of the AXI4 port (the B handshake, or each R beat). A
write of 1 to an IRQ_STATUS bit clears the events of edges before the
``lite_clk`` edge that accepts the write, and an event at that edge or
later sets the bit again. Counters are 32 bits, wrap, count on ``clk``
and are cleared by ``rst_n`` and ``por_n``. A PERF_CTRL clear acts on
them in the same way: events before the accepting edge are cleared, and
those at it or later are counted.

Power states
------------

The sequencer moves the block between three stable states, toward the
target in PWR_CTRL.

===== ============= ===================================================================
code  state         meaning
===== ============= ===================================================================
0     off           VDD_VX off (vx_pwr_req low and acknowledged), clamps closed
1     waking        vx_pwr_req high, waiting for the acknowledge and settling
2     parked        VDD_VX on, slices clamped, in reset and with their clocks stopped
3     starting      slice clocks on with srst held, then clamps opened
4     running       ports open
5     parking       ports closed, traffic draining, then clamps and srst
6     powering off  vx_pwr_req low, waiting for the acknowledge to fall
7     reset wait    after a reset, followed by waking if vx_pwr_req is high, or by
                    off once the acknowledge is low
===== ============= ===================================================================

The steps and their cycle counts (the sequencer's timing) are:

* Park (running to parked). In the first cycle ``cmd_ready`` and every
  ``laneN_req_ready`` fall, and a new AXI4 burst is answered as in the
  DMA section. ``laneN_vst_ready`` stays in operation until every accepted
  vector store has taken its last element, and then falls. The sequencer
  waits until every accepted transfer has finished in the top (every
  accepted load answered, every command's rows issued and answered, the
  DMA burst completed), then until all four slices have been idle for 8
  cycles in a row. It then closes the clamps and asserts the slices'
  synchronous reset ``srst``, and 4 cycles later stops the slice clocks.
* Power off (parked to off): ``vx_pwr_req`` falls, then the sequencer
  waits for ``vx_pwr_ack`` to fall. Data in the scratchpad is lost.
* Wake (off to parked): ``vx_pwr_req`` rises, the sequencer waits for
  ``vx_pwr_ack`` through a two-flop synchronizer, then 16 cycles for the
  rail to settle.
* Start (parked to running): the slice clocks start with ``srst`` held for
  8 cycles, ``srst`` falls, 2 cycles later the clamps open, and in the
  next cycle the ports open.

A scratchpad parked with VDD_VX on keeps its data. A change of target
during a step takes effect at the next stable state. While the block is
not running the lane and command ports accept nothing, ``laneN_rsp_valid``
and ``laneN_vld_valid`` are low, and AXI4 bursts are answered as in the
DMA section. The register port works in every state.

``vx_pwr_ack`` is the only asynchronous input. The regulator must raise
or drop the rail before it changes ``vx_pwr_ack``.

Clocks and resets
-----------------

``lite_clk`` rises on the ``clk`` edge that ends a cycle in which
``lite_phase`` is high. The chip drives ``lite_phase`` high in every
other cycle, in the cycle that ends on a 500 MHz rising edge, so
``lite_clk`` rises together with the chip's 500 MHz clock whatever the
reset history. ``lite_phase`` is a data input, timed against ``clk`` with
the lane ports' 350 ps budget, so the chip drives it from a register on
``clk``. No reset touches ``lite_clk``. The register port's
signals are sampled and driven on ``lite_clk``.

Every reset is active low. Each passes a two-flop synchronizer that
takes the pin as data, so the logic behind it sees the reset asserted and
released only at edges of its clock: ``clk`` for ``rst_n`` and ``por_n``,
``lite_clk`` for ``csr_rst_n`` and ``por_n``. With the pin falling between
edges *e* and *e* + 1 of that clock, the synchronized reset rises at edge
*e* + 2, or at *e* + 3 if the fall comes within the first stage's setup
window of edge *e* + 1. The ready outputs of the domain are gated by the
synchronized reset and fall at that edge, and the logic is first reset at
the next edge. No port therefore accepts a transfer from edge *e* + 3
(*e* + 4) until the reset is released, and every output but
``vx_pwr_req`` changes only at a clock edge. The synchronized reset falls
at the second edge after the pin rises. ``por_n`` also clears
``vx_pwr_req`` and the clamp register at once, through a synchronizer of
its own that asserts asynchronously.

================ ========== ===================================================
pins             clock      ready outputs that fall at edge *e* + 2 (*e* + 3)
================ ========== ===================================================
rst_n, por_n     clk        laneN_req_ready, laneN_vst_ready, cmd_ready,
                            axi_awready, axi_wready, axi_arready
csr_rst_n, por_n lite_clk   csr_awready, csr_wready, csr_arready
================ ========== ===================================================

The response valids of the domain (``laneN_rsp_valid``,
``laneN_vld_valid``, ``axi_bvalid`` and ``axi_rvalid`` on ``clk``,
``csr_bvalid`` and ``csr_rvalid`` on ``lite_clk``) fall at the edge at
which the logic is first reset.

=========== ===================================== =============================================
reset       clears                                minimum length
=========== ===================================== =============================================
por_n       everything, including vx_pwr_req      4 clk cycles with clk running
            and the clamps, which close at once
rst_n       the clk domain: ports, crossbar,      4 clk cycles
            burst unit, DMA engine, sequencer,
            counters, IRQ_STATUS; not
            vx_pwr_req
csr_rst_n   the register port: PWR_CTRL,          4 lite_clk cycles (8 clk cycles)
            IRQ_ENABLE, the AXI4-Lite handshake
=========== ===================================== =============================================

A reset of one domain alone does as follows.

* ``rst_n`` alone: every transfer in flight on the lane, command and AXI4
  ports is dropped without a response. After it the sequencer is in reset
  wait with the clamps closed. With ``vx_pwr_req`` high it then passes
  waking, with the full 16 settling cycles once the synchronized
  acknowledge is high, and enters parked. With ``vx_pwr_req`` low it
  enters off once the acknowledge is low. It then moves to the target in
  PWR_CTRL, which the reset does not change. The slices are reset by
  ``srst`` when they start. Scratchpad data is kept when the rail stays
  on, but a write in flight may or may not have taken effect. A vector
  store command for which ``cmd_ready`` has risen again and a write burst
  whose write response has been sent are no longer in flight, and their
  data is kept.
* ``csr_rst_n`` alone: an open register transaction is dropped, PWR_CTRL
  returns to 2 (running) and IRQ_ENABLE to 0. The clk domain goes on, so
  a parked block starts again.
* ``por_n``: as ``rst_n`` and ``csr_rst_n`` together, and ``vx_pwr_req``
  falls at once, together with the clamps closing. The lane and command
  readies stay high until edge *e* + 2 as under ``rst_n``, but with the
  clamps closed a request taken at the pins in those edges never reaches
  the block, and PWR_STATUS may show running with the clamps closed for
  those two cycles. After it the block powers VDD_VX up and starts, since
  PWR_CTRL is 2.

An access presented in the first cycle after a reset ends is accepted
once ready rises.

Test mode
---------

With ``test_mode`` high every clock gate is open, the reset synchronizers
and ``srst`` are bypassed, every clamp is open and ``vx_pwr_req`` is held
high. ``scan_en`` selects shift. The 44 scan chains run from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 31 pass through the slices
(eight a slice, chain ``8s + k`` in slice s), chains 32 to 43 cover the
top. A chain inverts when it holds an odd number of flops, and its length
is given in the implementation records. Every ``scan_out`` bit is 0 while ``test_mode`` is
low.

``test_mode`` may change only while ``por_n``, ``rst_n`` and
``csr_rst_n`` are asserted. The bypass selects between the raw reset and
the synchronizer, and a change with a reset released can pulse the reset
behind it, which would also pulse ``vx_pwr_req``.

Performance
-----------

Latency is counted from the rising edge at which a port accepts a
request to the rising edge at which the result is first sampled, with
no conflict, no other traffic and the block running.

============================== ======= =========
path                           target  design
============================== ======= =========
vector load, command to vld    8       8
microthread load, req to rsp   10      8
============================== ======= =========

The testbench prints these in its ``test=latency`` run as
``FIGURE vector_load_latency_cycles N`` and
``FIGURE mt_load_latency_cycles N``. Its ``test=throughput`` run prints
``FIGURE stream_bits_per_cycle N`` (64 bits for every vector load element
delivered, over the steady part of a load of at least 512 rows with all
lanes in the mask, as an integer) and ``FIGURE mt_loads_per_100_cycles N``
(microthread load responses per 100 cycles over at least 2,000 cycles,
beside the running stream, with every lane sending loads with uniformly
random slice and tag, to the three banks that the stream does not use).
The targets are 256 bits and 300 loads.
