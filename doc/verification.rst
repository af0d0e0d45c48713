Yarrow-VMU verification plan
============================

The top-level testbench ``yarrow_vmu_tb`` checks the block at its ports
against the Yarrow-VMU interface specification. It was written from that
document alone, without the RTL's internals, and it uses no inside signal
of ``dut``. A reference model (``vmu_model``, a package of classes) keeps
the scratchpad image and applies every access in each order that the
specification's section Ordering allows.

How the bench works
-------------------

``clk`` runs at ``+period_ns`` (1.0 ns by default). The bench keeps its
own 500 MHz phase, which marks every other rising edge of ``clk`` as a
500 MHz rising edge, and drives ``lite_phase`` high in the cycle that ends
on such an edge, so ``lite_clk`` must rise on it. The register port master
and the checks of register port timing work from the bench's 500 MHz
edges and never from ``lite_phase`` itself. All inputs change on the
falling edge of ``clk``, and outputs are sampled on the rising edge, so the
bench behaves the same on RTL and on a netlist without delays. A regulator
model raises or drops ``vx_pwr_ack`` 20 to 60 cycles after ``vx_pwr_req``
changes, at a random point inside the cycle.

Every random choice of the bench, the regulator's delays included, is
drawn from the bench's own xorshift32 generator, which ``+seed`` seeds
(1 when it is not given). The bench does not use ``$urandom``, because
the simulator ignores a seed passed to it and both random runs would
then repeat one sequence. Every run prints two lines that identify its
stimulus, the fold of the first 1,000 draws after seeding and, at the
end, the number of draws taken and their fold::

  [0] stimulus seed 1: first 1000 draws fold to 76c197dc
  [11405] stimulus: 132573 draws, fold 96158174

The first line depends on the seed alone and is the same in both
simulators. The second also depends on the order in which the
simulator runs processes that draw in the same time step, so the
simulator and Verilator reach different totals from one seed, but each
repeats its own exactly.

For every word the model holds the set of values that a load may legally
return. Where the specification leaves the order free, the set holds
every outcome. Lane stores of different lanes or tags to one word may
land in any order, so the model keeps every lane store open until a
vector store writes its word, and builds each order of the open stores
in which every lane and tag keeps its own acceptance order and a store
accepted after a vector load of the word lands after every store
accepted before that load. A vector load sees every open store landed. A
lane load sees the older stores of its own lane and tag, none of its
younger ones, and any set of the other open stores that may have landed,
including stores of other lanes and tags accepted after it and before
its response. Stores accepted on one edge by different lanes are the
simplest case. A word with more than 4,096 such sets accepts any value.
A word whose value is unknown (after power off, after ``por_n``, or
written while a reset cut its write short) accepts any value until it is
written again. A partial store to an unknown word leaves it unknown.

Mostly the stimulus avoids free races instead. In the random runs, and
for the workload run's lane stores, a word with ``A[6:2] = {lane, tag}`` is
touched by that lane and tag alone, so any two lane accesses to one word
are ordered. DMA traffic stays in the top 64 rows of bank 3 (doublewords
0xF00 to 0xFFF), which no lane or vector command touches in those runs.
Vector commands are ordered against everything else and need no such
care.

The checkers run in every cycle after the power-on reset has acted:

* every lane response is matched by lane, tag and slice to the oldest
  outstanding load with that lane, tag and slice, and its data must be
  one of the legal values; a response with no such load fails, and so
  does a load that is never answered when the traffic drains
* every vector load element is matched, in order, to the next expected
  element of that lane
* every AXI4 beat is checked for ID, response, ``RLAST`` and data, and a
  write's data enters the model when its OKAY response arrives
* register reads are checked against known values, and counters against
  the bench's own counts
* while the bench knows the block is parked or off, and from the second
  edge after a ``clk`` domain reset pin falls to the second edge after its
  release, every lane ready and ``cmd_ready`` must be low, and from the
  third edge on ``laneN_rsp_valid`` and ``laneN_vld_valid`` too; while
  parking, ``laneN_req_ready`` and ``cmd_ready`` must be low
* AXI4 and register port readies must be low from the second edge of
  their clock after their reset pin falls, their response valids from the
  third, and no write response or read data may come for a transaction
  that is not open
* no ready or response valid output may change except at a rising
  ``clk`` edge, and no transfer may be taken at an edge at which the
  synchronized reset of its domain (``top_rst`` on ``clk``, ``lite_rst``
  on ``lite_clk``) is high
* register port outputs may change only just after a 500 MHz rising edge.
  A ``lite_clk`` that rises one ``clk`` cycle late (``lite_phase``
  registered before the divider gate) or one cycle early moves them after
  the other edges and fails every run at its first register access
* no lane, command, AXI4, register port or regulator output may be
  unknown
* a watchdog ends a run that passes 150,000 cycles, and traffic that
  does not drain within 5,000 cycles fails

A run prints ``BENCH PASS`` as its last line only when no check failed.
Each failed check prints ``BENCH FAIL`` with the cycle, the time and the
access involved. ``+trace`` also lists commands, bursts and resets.

Runs
----

The runs are, in order, the plusargs entries of the sign-off
configuration. ``make bench`` runs them in the simulator and
``make bench-verilator`` in Verilator, built from a random initial state.

================================ ===================================================================
run                              what it does and checks
================================ ===================================================================
``+test=latency``                Fills the scratchpad, then measures a vector load with each lane
                                 alone and with all lanes, and a microthread load from every lane
                                 to every slice with every tag, with no other traffic. Prints
                                 ``FIGURE vector_load_latency_cycles`` and
                                 ``FIGURE mt_load_latency_cycles`` (the largest seen). A vector
                                 load over 8 cycles, or a microthread load that is not seen at
                                 edge *e* + 8, fails.
``+test=throughput``             A 1024-row load with all lanes, measured between its 128th and
                                 896th rows (``FIGURE stream_bits_per_cycle``). Then back-to-back
                                 256-row loads of bank 0 while every lane sends loads with random
                                 slice and tag to banks 1 to 3, counted over 2,400 cycles
                                 (``FIGURE mt_loads_per_100_cycles``). Every element and
                                 response is checked. Then the stream and the tag queues after a
                                 hold (section Timing cases), and a read-back.
``+test=workload``               The peak workload for power: bank 0 vector loads on all slices,
                                 full stores from all lanes to banks 1 to 3 and two 256-beat DMA
                                 write bursts into bank 3 rows 0 to 127, for 3,000 cycles. Prints
                                 ``FIGURE workload_cycles`` and the window's start and end in ns,
                                 then reads back the whole scratchpad and the counters.
``+test=ordering``               Every rule of the section Ordering, listed below.
``+test=dma``                    Write and read bursts of 1, 2, 7 and 256 beats, a burst that
                                 wraps at 32 KB, random strobes and a beat with no strobe, a
                                 write and a read waiting together, DMA beside a vector load and
                                 a vector store, a one-beat write beside a stream (at most 80
                                 cycles), a 32-beat read whose first word in every slice waits
                                 for an older lane store (which writes the bytes already held)
                                 so that every slice answers late and then all at once, DMA
                                 racing a vector access to the same words,
                                 unsupported burst types and sizes (SLVERR, zero data, nothing
                                 written), the DMA error interrupt through IRQ_ENABLE,
                                 IRQ_STATUS and ``csr_irq``, the write path cases listed below,
                                 the write response, a write beside a long vector load, partial
                                 beats beside vector rows and the R channel (section Timing
                                 cases), a park requested during a burst and bursts while
                                 parked, and PERF_BEATS.
``+test=power``                  Park with a 64-row vector store 20 rows in, which must finish
                                 first. Lanes, command port and AXI4 while parked, and the
                                 register port in every state. A park requested in each of 24
                                 cycles around a lane load, a vector load and a vector store.
                                 Power off and wake with traffic waiting, parked to off to
                                 parked, and a change of target during a step. PWR_STATUS is
                                 polled throughout, its codes must follow the expected path and
                                 its bits must fit the state, and the target-reached interrupt is
                                 checked after each step.
``+test=reset``                  ``rst_n`` alone in mid-traffic, ``csr_rst_n`` alone (parked
                                 block starts again, PWR_CTRL and IRQ_ENABLE return to reset
                                 values, lanes go on), ``por_n`` alone (``vx_pwr_req`` must fall
                                 within a tenth of a cycle) and all together, each at its minimum
                                 length, with a lane load, a vector load and an AXI4 read given
                                 in the first cycle after the release. ``rst_n`` at ten points in
                                 each of park, power off and wake, with ``vx_pwr_req`` required
                                 to hold through the reset, then the block must reach its target.
                                 Data not written near the reset must be kept. Then ``rst_n`` at
                                 each cycle of an 8-beat write and at three points of a 64-beat
                                 read (section Timing cases).
                                 Then the lone-reset cases: one-beat writes with every strobe,
                                 each followed by ``rst_n`` 0 to 8 cycles after its B handshake
                                 at several points of the cycle and held for 4 cycles, then a
                                 lane load of both doublewords, which must return the written
                                 data, on an idle block (27 points) and behind seven partial
                                 stores of one tag to the same bank and slice and a load of the
                                 written word with that tag, the burst offered 2, 3 or 4 cycles
                                 after the first store (54 points). ``rst_n`` alone 100 to 900
                                 ps after a rising edge (9 points), where the lane, vector store
                                 and command readies must fall just after the second edge. AW
                                 with W, and AR, held offered through ``rst_n`` (16 points), and
                                 register writes and reads held offered through ``csr_rst_n``
                                 (8 points). A plain wake from off with the acknowledge 140
                                 cycles after the request, then nine wakes with ``rst_n`` 2 to
                                 10 cycles after ``vx_pwr_req`` rises and the acknowledge 120 to
                                 160 cycles after it, where the lane readies may rise no sooner
                                 after the acknowledge than in the plain wake (31 edges). Last,
                                 a vector store whose command has ended: for each lane, seven
                                 partial stores of one tag to its bank and slice and a load of
                                 the word with that tag, then a one-row store command, while
                                 the other lanes send 16 partial stores each to that bank;
                                 ``rst_n`` comes 0 to 8 cycles after ``cmd_ready`` rises again,
                                 100, 500 or 900 ps into the cycle (108 points), and the row
                                 must hold the stored data after the restart.
``+test=lite_reset``             ``csr_rst_n`` at every half-cycle offset over ten cycles from a
                                 ``lite_clk`` edge while a register write or read is open, then a
                                 read in the first cycle after the release. ``rst_n`` at every
                                 half-cycle offset of a read of PERF_LOADS, PERF_CYCLES and
                                 STATUS, which must still complete, and ``por_n`` during a read.
                                 Then the register port phase case below.
``+test=registers``              The register port cases below: writes to every read-only
                                 register under every strobe pattern, to addresses outside the
                                 map, with every strobe clear and to every writable register,
                                 refused writes with IRQ_STATUS clear, a write and a read waiting
                                 together, a second write offered while B is held, a second read
                                 offered while R is held, ``csr_rst_n`` in a refused write, and
                                 accesses in the first cycle after ``csr_rst_n``.
``+test=random +seed=1`` and 2   Six phases of random lane, vector and DMA traffic with random
                                 gaps, each followed by one of: park and start, ``csr_rst_n``,
                                 ``rst_n`` in mid-traffic, power off and wake (once), or nothing.
                                 Counters are checked after each phase and the whole scratchpad
                                 at the end. The two seeds give different events and lengths in
                                 both simulators (9,809 and 11,655 cycles in the simulator,
                                 10,293 and 12,511 in Verilator).
================================ ===================================================================

Every run but latency reads the whole scratchpad back through a vector
load at its end. A passing run takes from about 2,800 cycles (the latency
run) to about 34,000 (the ordering run), and the DMA run about 20,000.

Register port phase
-------------------

The edge check runs in every run, but a ``lite_clk`` that keeps its phase
after power-on and loses it after a later reset would only be met by
chance. The lite_reset run therefore ends with a case that resets each
domain in turn (``csr_rst_n``, ``rst_n``, ``por_n`` and all three
together). Each reset is asserted at each of the four half cycles of the
500 MHz period and held for an even and an odd number of ``clk`` cycles,
so it is released at both 500 MHz phases. Six register reads (ID and
PWR_STATUS in turn) are asked for at the release and run back to back.
Every read must complete with OKAY, ID must read 0x594D5502, and the
register port outputs must be seen to change at least twice a read
(``csr_rvalid`` rising and falling), so that the edge check had changes
to judge.

Register port cases
-------------------

The register run first gives known traffic (the scratchpad filled by a
vector store, a store and a load from every lane, a 4-beat DMA write
and read, and a refused DMA write), so that every counter is above zero
and IRQ_STATUS holds both bits, and it sets IRQ_ENABLE to 1, so that
``csr_irq`` is high. A write that lands where it should not then shows
in some register. With both status bits set, a refused write that sets a
status bit would not show, so one case clears IRQ_STATUS first. After
each case every register is read back and held to what the run has
written: ID, PWR_CTRL, PWR_STATUS (the running value read at the start),
IRQ_STATUS, IRQ_ENABLE, STATUS (0), PERF_CTRL (0), and PERF_ROWS to
PERF_BEATS against the bench's own counts, with ``csr_irq`` against
IRQ_STATUS AND IRQ_ENABLE. PERF_CYCLES must lie within the cycles since
the last clear and must have grown by the cycles between two reads,
within 8, so that a clear is seen.

The last column names a bad input that each case was seen to fail on,
a copy of the RTL changed by hand in a build folder outside the
repository and run in the simulator. The copies with the previous
answer, with the write given the read's answer and with the lost early
write pass the power, reset, lite_reset and DMA runs.

======================== ============================================== ========================================== ==================================
case                     stimulus                                       what must hold                             fails on
======================== ============================================== ========================================== ==================================
read-only registers      each of the eight read-only registers written  SLVERR, and every register as before       the previous RTL (OKAY); a copy
                         with all ones, then with the complement of its                                            that answers SLVERR but clears the
                         value under full strobes, under byte 0's                                                  counters on a write to PERF_ROWS; a
                         strobe alone and under each pattern from 0x2                                              copy that answers OKAY when byte
                         to 0xE                                                                                    0's strobe is clear and another set
outside the map          20 addresses, each written with all ones and   SLVERR on both writes, SLVERR with data 0  copies that decode only bits 4 to
                         with 1 in byte 0, and read: 0x01, 0x02, 0x03,  on the read, and every register as before  0, or only bits 7 to 2, of the
                         0x05, 0x0E, 0x13 and 0x1A (unaligned), 0x1C                                               write address
                         and 0x34 to 0x44 (unused), and 0x84, 0x8C,
                         0x90, 0x98, 0xC4, 0xFC and 0xFF, which differ
                         from a writable register's offset only in bits
                         7 and 6
every strobe clear       each read-only register with all ones,         SLVERR from the read-only registers, OKAY  a copy that ignores the strobes of
                         PWR_CTRL with 3, IRQ_STATUS with 3, IRQ_ENABLE from the writable ones, and every register the writable registers
                         with 2 and PERF_CTRL with 1, then the writable as before
                         ones again with only byte 0's strobe clear
writable registers       PWR_CTRL 3 and then 2, IRQ_ENABLE 2, 0 and 1,  OKAY, each register as written (IRQ_STATUS a copy whose IRQ_ENABLE keeps bit
                         IRQ_STATUS 0, 1 and 2, PERF_CTRL 0 and then 1  one bit cleared at a time, the counters    1 at 0
                                                                        cleared by the 1 alone), the block running
                                                                        throughout and ``csr_irq`` following
refused writes with      IRQ_STATUS cleared by a write of 3 and         SLVERR, IRQ_STATUS reads 0 and ``csr_irq`` a copy that sets IRQ_STATUS bit 1
IRQ_STATUS clear         IRQ_ENABLE set to 0, then again with           is low after every write, and every        on a SLVERR of the register port
                         IRQ_ENABLE 3; each time every read-only        register as before
                         register and every address outside the map
                         written with all ones, under strobes 0xF and
                         0xE in turn, and IRQ_STATUS read after each
                         write
write and read together  a write and a read presented on one falling    both answered, the write as in the cases   a copy that gives the write the
                         edge: PERF_CYCLES with a read of ID,           above, the read with OKAY and the          read's answer when both are taken
                         IRQ_ENABLE with its own read, 0x1C with a read register's value (old or new for           on one edge
                         of 0x34, PERF_ROWS with its own read, PWR_CTRL IRQ_ENABLE), or SLVERR and 0
                         with a read of PWR_STATUS
second write with B held a write taken with ``csr_bready`` low and the  both readies stay low and B holds the      a copy whose write ready ignores a
                         next write presented from the falling edge     first answer until it is taken, with no    waiting B
                         after, B held for 6, 3 or 8 edges: all ones to B valid again before the next write is
                         PERF_LOADS then 2 to IRQ_ENABLE, 3 to PWR_CTRL taken; that write is then taken and
                         then all ones to 0x38, and 3 then 1 to         answered (SLVERR or OKAY), and every
                         IRQ_ENABLE                                     register as written
second read with R held  a read taken with ``csr_rready`` low and the   ``csr_arready`` stays low and R holds the  a copy whose read ready ignores a
                         next read presented from the falling edge      first answer (data and response) until it  waiting R
                         after, R held for 5, 3 or 8 edges: ID then     is taken, with no R valid again before the
                         0x8C, 0x1C then PERF_CYCLES, PWR_CTRL then     next read is taken; that read is then
                         IRQ_ENABLE                                     answered (SLVERR with 0, PERF_CYCLES
                                                                        counted at or after the edge that took
                                                                        it, or IRQ_ENABLE's value), and every
                                                                        register as before
``csr_rst_n`` in a       all ones written to PERF_CYCLES or 0xFC, with  B holds SLVERR while ``csr_bready`` is low a copy whose ``csr_rst_n`` leaves
refused write            ``csr_rst_n`` asserted 0 to 6 half cycles      and gives no answer after the reset; then  a waiting B valid
                         after valid rises and before the edge that     PWR_CTRL and IRQ_ENABLE at their reset
                         would take the write; to STATUS or 0x1C, with  values, every other register as before,
                         the SLVERR answer held on B by a low           the same write answered SLVERR and a write
                         ``csr_bready`` for three edges and             of IRQ_ENABLE taking effect
                         ``csr_rst_n`` asserted 0 to 3 half cycles
                         later
first cycle after        ``csr_rst_n`` held for 8 and for 9 clk cycles, both accepted once ready rises and         a copy that drops the effect of a
``csr_rst_n``            so that it ends at both 500 MHz phases; at the answered, SLVERR and ID, or OKAY and 0;    write taken in the first five
                         release itself, or after the first 500 MHz     PWR_CTRL reads 3 and every other register  lite_clk edges after a reset
                         rising edge, a write of all ones to            as before
                         PERF_STORES with a read of ID, or a write of 3
                         to PWR_CTRL with a read of IRQ_ENABLE,
                         presented together
======================== ============================================== ========================================== ==================================

DMA write path cases
--------------------

The DMA engine holds each W beat for one cycle in a register before it
writes the staging buffer. At the ports this moves the write response
one cycle later and changes when partial beats are taken beside a
refusing stream port (DMA engine document, section Write strobes), which
the timing cases check. These cases look for its other faults through
the data: a beat that lands late, into the wrong row, with the wrong
strobes, or after the block parks. Every write is read back through
AXI4 and checked against the model, and W beats are back to back unless
stated. "Read at once" means that the read of the same words waits on AR
from the edge that accepts the write's address, so the engine takes it
as soon as the write is answered (two cycles after the write response on
the current RTL).

================================= ================================================= ==============================================
case                              stimulus                                          what it catches
================================= ================================================= ==============================================
read after write                  bursts of 1, 2, 3, 5, 16 and 129 beats at random  a row read from the buffer before its beat
                                  addresses, full and mixed strobes, read at once   has landed, a response before the last beat
                                                                                    reached its slice
partial strobes back to back      32 partial beats, then their complements over     strobe entries taken at the wrong edge or
                                  the same words, then full, partial and empty      paired with the wrong row, the strobe limit
                                  beats in turn, each read at once; alone and       off by the beat in the register
                                  beside a 768-row vector load of banks 0 to 2
longest write burst               256 beats into bank 3, beside a 768-row vector    the fill limit off by the beat in the
                                  load (the buffer fills to 128 rows and W waits),  register, which overwrites a row not yet
                                  then alone, each read at once                     sent
wvalid gaps across the end        150 beats from 0x7C00 with random gaps of 1 to    a beat lost or repeated when W pauses, at
                                  4 cycles (wraps at 32 KB and passes buffer row    the address wrap and at the buffer's end
                                  127), a gap before every beat, and a gap of 1
                                  to 4 cycles before the last beat alone
refused bursts beside accepted    refused write then write then read, write then    data of a refused burst written into the
ones                              refused write then read, write then refused       buffer or counted in its fill; the DMA error
                                  read then read, on the same words                 bit must be set
park at every offset              4-beat write, the park request placed so that     the block parked, or the burst answered,
                                  the park starts anywhere from 6 cycles before     before the last beat reached its slice
                                  the address to 16 after it (the response comes
                                  10 cycles after the address); read back after
                                  the start
power off at every offset         2-beat write with power off requested, the        the same, and PERF_BEATS not counting the
                                  park starting from 2 cycles before the address    beats of a burst answered OKAY
                                  to 14 after it; PERF_BEATS after the wake
================================= ================================================= ==============================================

A burst whose address is accepted after the park has started is refused,
and its words must read back unchanged. One answered OKAY must be answered
before PWR_STATUS first reads parked. The sweeps place the park from the
bench's own timing of the register write (the park starts about six
cycles after PWR_CTRL is written), so a change of that latency moves the
window. Each sweep prints how many of its bursts were accepted (16 of 23
for the park, 14 of 17 for the power off).

Timing cases
------------

Most checks judge data, but some faults only cost cycles. These cases
hold the block to the cycle counts of the DMA engine document (section
Timing at the ports) and of the slice document, with no other traffic
unless stated. The last column names the bad input that each was seen to
fail on, a mutant of the sign-off draw or a copy of the RTL changed by
hand in a build folder outside the repository.

=================== ========== ============================================ =================================
case                run        what must hold                               fails on
=================== ========== ============================================ =================================
every tag           latency    a microthread load from every lane to every  slice mutant 108, 9 cycles with
                               slice with each of the 8 tags is seen at     tag 4
                               edge *e* + 8
stream after a      throughput a 512-row load whose row 8 waits about 60    slice mutant 95, 128 bits a
held row                       cycles in every slice for an older partial   cycle
                               store gives 256 bits a cycle between its
                               128th and 384th rows
tag queue after a   throughput each lane sends 48 stores of one tag to its  top mutant 23, 50 cycles for tag
held head                      own slice, the first partial, and all are    1 in slice 2
                               accepted on consecutive cycles (47 cycles
                               from the first to the last); eight rounds
                               cover every tag of every slice
write response      dma        with the stream port free, ``axi_bvalid``    the RTL of commit 5bee16d, 13
                               comes 5 cycles after the last W beat, for    cycles
                               1, 2, 5, 16 and 64 beats, full and mixed
                               strobes
write beside a      dma        a 16-beat write offered 200, 450 and 680     the RTL of commit 5bee16d, 319
long vector load               cycles into a 1,024-row vector load is       cycles
                               answered within 17 x 16 + 16 = 288 cycles
                               of the offer (279 seen), while the load
                               still runs
partial beats       dma        256 beats with W back to back beside         a copy with the strobe limit one
beside vector rows             single-row vector loads in about one cycle   entry lower, 427 cycles beside
                               in 20 and one in 10: full beats are all      20 rows
                               taken 257 cycles after the address, partial
                               ones within 257 + 2 *r* + 4 for *r* rows
                               accepted meanwhile
R channel           dma        reads of 1, 4, 16 and 256 beats alone, four  top mutant 10, 2 or 3 cycles
                               back to back, ``axi_rready`` low for one     between beats; a copy whose
                               cycle before five beats and for 9 to 200     output buffer fetches only into
                               cycles before others, and a park during a    an empty slot
                               64-beat read: each beat after the first
                               comes one cycle after the one before, plus
                               the stall
``rst_n`` with a W  reset      ``rst_n`` at each of 12 cycles from the      a copy whose ``rst_n`` leaves the
beat in the                    address of an 8-beat write, then a full and  buffer's fill count as it was
register                       a partial write of the same words, each
                               read back at once; at least one reset's
                               first edge must meet a beat in the register
``rst_n`` in a read reset      ``rst_n`` after 10, 30 and 50 beats of a     a copy whose ``rst_n`` leaves the
                               64-beat read, a read of other words given    output buffer's head valid
                               at the release and another once the block
                               runs again, both one beat a cycle
=================== ========== ============================================ =================================

Every R beat is also checked for data, order, RID, RRESP and RLAST, and
"one beat a cycle" applies only while the answers are quick, so it is not
asked for beside lane or vector traffic. In ``test=dma`` in the simulator
(seed 1) the partial beats took 283 cycles from the address to the last
beat beside 13 vector rows and 297 beside 28, and the full beats 257
beside 12 and 23. A partial beat keeps one of the four strobe entries
until its row is read into the output buffer, and a refused stream
request stops W for up to two cycles (DMA engine document, section Write
strobes). The bench counts vector rows rather than refused requests, so
its bound of two cycles a row, with 4 more for the rows in flight, is its
own. In ``test=reset`` 8 of the 12 resets met a beat in the register.

Ordering cases
--------------

The table maps each outcome of the specification's section Ordering to
its case in the ordering run. "Offsets" means that the lane request is
accepted 0 to 6 cycles before the command and the command 1 to 6 cycles
before the request, with the word in the command's first, second or third
row.

=============================================== ====================================================
outcome                                         case
=============================================== ====================================================
microthread store, then vector load             races with full and partial stores, offsets;
                                                store held in the crossbar behind three lanes;
                                                partial stores still queued when the load's rows
                                                arrive, every pairing of stream and queue slots;
                                                stores queued to every other word of a load, none
                                                to a neighbour word
vector load, then microthread store             races, offsets; full store of another tag waiting
                                                in its queue for a held row, every pairing of
                                                slots; a full store of every free tag to a held
                                                row, every tag in every slot
microthread store, then vector store            races with full and partial stores, offsets
vector store, then microthread store            younger store in a long vector store's later rows,
                                                full and partial
microthread load, then vector store             races of a load against a vector store, offsets
vector store, then microthread load             younger load in a long vector store's later rows;
                                                one lane's loads waiting in three slices for held
                                                rows and then answered together
same lane, tag and slice in order               every run: responses scored per lane, tag and slice;
                                                same tag from two slices
other microthread pairs free                    lane requests on one edge (three stores, one load);
                                                two full stores of different tags from one lane
                                                to a word held by a vector load
partial store atomic                            races with partial stores against vector loads and
                                                stores; partial stores in every slot of every tag
                                                queue, every byte; random runs
store with no byte enabled changes nothing      every lane, tag and slice, loaded back with the
                                                same tag and by a vector load
DMA against other accesses free                 DMA racing a vector load and a vector store; a
                                                read burst behind older lane stores that write
                                                the bytes already held
two DMA accesses in acceptance order            write then read of the same bursts in the DMA run
=============================================== ====================================================

The ordering run also covers a full tag queue (QUEUE_DEPTH stores from
each of four lanes to one tag of slice 1 behind a bank 0 stream) with two
vector commands accepted back to back while stores still wait for
credits, then the same with a tag of the upper half in every slice (tag
4 + ((*s* + 1) mod 4) in slice *s*) while the tags of the lower half have
every credit free, loads shaped so that all four slices answer one lane in the same
cycle, and a lane load to the stream's bank behind a 256-row stream, which
must be answered within 64 cycles and before the stream ends: once in
slice 3, then once for each tag in slice 0, behind three stores of that
tag to the same bank.

Two cases hold one bank busy with partial stores. In the first, lane 0
sends 1,500 partial stores of tag 0 over 64 rows of bank 2 of slice 2,
and from 60 cycles on lane 2 sends four partial stores of tag 1 to that
bank, each followed by a load of its word, and lane 3 four more. Each
load must be answered within 200 cycles of its acceptance (36 seen) and
lanes 2 and 3 may not find ready low for longer. In the second, lanes 0
and 1 store under tag 0 and lanes 2 and 3 under tag 1, 600 partial
stores a lane to one bank, and no lane may find ready low for more than
200 cycles (7 seen). The bound comes from the slice's arbiter, which
grants an eligible head within eight cycles, and from the at most 13
older entries of a tag ahead of a load, at four cycles each. The RTL of
commit 5bee16d failed both: loads waited up to 2,955 cycles, and lane 3
found ready low for 3,180 cycles. With the slice's arbiter mended alone,
the crossbar's pointer still held lanes 1 and 3 for about 2,400 cycles
in the second case.

Two cases reach every slot of the slices' queues and skid. In the first,
each lane sends QUEUE_DEPTH partial stores of every tag, each tag to
another slice, so that every slot of every tag queue in every slice holds
a partial store in turn, twice with complementary byte enables, and a
vector load reads them back. In the
second, in every slice eight partial stores of one tag wait behind
partial stores of three other tags to the same bank, a 25-row vector load
whose first eight rows are their words arrives while they are queued, and
a full store of a fifth tag to the eighth word follows the load. The load
must return the partial stores' bytes and not the full store's. Each of
64 rounds moves the stream one skid slot on, and a load of each tag every
eighth round moves the queues, so every pairing of skid slot and queue
slot is met for both tags.

A third case releases a queue head or a skid row while another wait is
still pending. A vector store's second row is held in the skid by an older
partial store, the last of eight of its tag behind partial stores of
three other tags. Then each lane queues, for one tag, a partial store and
a load of the held row, and for another tag a load of the third row, a
load of the held row and a full store that a following vector load must
wait for. Over 128 rounds every tag meets every pairing of queue slot and
skid slot. A wait bit that is not cleared hangs the run, and one that is
cleared early returns data from before a store.

A third case is built like the second, but the queued partial stores
(full stores in every other round) go to every other word of the load,
the even words for eight rounds and then the odd ones, and no store is
queued to a neighbour word, so each held row must wait for the store to
its own word. Each lane queues them from the last word to the first, so
the first row waits longest and holds the rows behind it. After the load,
each lane sends two full stores of every tag that has no store queued,
the first to the load's row *t* for tag *t*, the second to a row of the
first eight that no other of these stores takes. The queued tags
change every eight rounds, so in 24 rounds every tag meets every skid
slot. The load must return the queued stores' bytes and not the full
stores'. The case then runs again with the second store of tag *t* sent to
row *t* + 4, where the first store of tag *t* + 4 already waits, so two
full stores of different tags from one lane meet on a held word about 20
cycles apart. Either may land last, and in the seed 1 run the older one
did on 20 words (counted, like the figures in Limits of the bench, with
the earlier ``$urandom`` draws).

A last case holds one lane's loads in three slices: a vector store's
first row waits for an older partial store behind the same kind of queue,
and the lane sends 24 loads to the words of the store's next rows, twice
the slots of its return buffer, between 16 loads to the fourth slice,
which are answered at once. When the partial store completes the three
slices answer together. Every load must be answered once, the held ones
with the vector data. Each lane takes each slice as the free one.

Stores with no byte enabled, which must change nothing, get a case at
the end of the run. Each lane sends one with each tag to each slice,
every one to its own word of rows 700 to 731, which a vector store has
just written, and loads the word back with the same tag. A vector load
then reads the rows again.

Surviving mutants
-----------------

The mutant draws of run ``release_1_0`` left mutant 11 (section Limits of
the bench) and seven more survivors, five at the top and three at the
slice. Each mutation was applied by hand to a copy of the RTL, and the
bench was run on it in Verilator with the arguments of the sign-off
command's mutant check and in the simulator. Where the sign-off netlist
changes one term of an unrolled loop, the copy changes that term alone:
slot 6 for mutants 23 and 101 and slice 1's credit for mutant 10. The
slice's mutants were applied to all four slices.

========= ============================================== =============================== ==========
mutant    change                                         killed by                       run
========= ============================================== =============================== ==========
top 10    ``read_active && req_fire`` inverted in the    R channel: beats 2 or 3 cycles  dma
          DMA engine's ``credit_take`` of slice 1        apart
top 23    ``next_slot[s] && slot_valid[s]`` stuck at 0   tag queue after a held head: 50 throughput
          in ``advance_valid`` of slice 2's tag 1 queue  cycles for 48 stores
top 107   bit 2 of lane 3's head tag stuck at 0 in the   full tag queue of every slice:  ordering
          crossbar's credit check for slice 0            the tag 5 queue of slice 0
                                                         overflows and stores are lost
slice 95  the skid's ``advance_valid`` stuck at 0        stream after a held row: 128    throughput
                                                         bits a cycle
slice 108 ``push_blocked`` of the tag 4 queue stuck at 1 every tag: 9 cycles             latency
top 97    ``push_we && push_be == '0`` stuck at 0 in     stores with no byte enabled:    ordering
          ``push_skip`` of slice 2's tag 6 queue         the store's data is written
top 93    the skid's ``advance_skip`` stuck at 0 in      cannot change an output         none
          ``next_skip`` (slice 2)
top 101   ``head_slot[k] && slot_skip[k]`` stuck at 0 in cannot change an output         none
          ``stay_skip`` (slice 3)
slice 6   ``|skid_valid`` stuck at 0 in ``idle``         survives, see below             none
========= ============================================== =============================== ==========

Mutant 97 turns a store with no byte enabled, of tag 6 in slice 2,
into a full store. Random lane traffic met it only by chance. The
lite_reset run caught it while the bench drew from ``$urandom``, but no
run did once the bench drew from its own generator, so the ordering run
now ends with a case that sends such a store from every lane with every
tag to every slice.

Mutants 93 and 101 touch only the skip bit of the skid head. That bit is
set for a stream store whose byte enables are all clear, and no such
store reaches a slice: vector stores set all eight enables, and the burst
unit sends a DMA write half-row to a slice only when one of its eight
strobes is set. Every valid skid slot therefore holds a clear skip bit,
and the head's skip register is 0 whenever ``head_valid`` is set, with or
without either mutant. A stale bit of a free slot can differ, but the
arbiter reads the skip register only together with ``head_valid``. Scan
can load any state, but ``test_mode`` changes only under reset and
``srst`` clears every valid bit before operation.

Mutant 6 lets a slice report idle while its skid still holds stores and
nothing else. The skid holds at most 8 and writes one a cycle, and the
sequencer waits for 8 idle cycles before ``srst``, so every store is
written and the park only ends up to 7 cycles sooner. The specification
gives no cycle count from a store's acceptance to its slice, so the bench
has no lower bound for the park to check against, and the mutant
survives.

The top's draw on the RTL with the DMA engine's single address payload
register (commit 83eef4b) caught 28 of 30 mutants in all and 18 of 20 in
control. Its survivors are mutant 11 (section Limits of the bench), the
skip-bit mutants 93 and 102 (93 and 101 above, numbered anew by the
draw) and mutant 2, which is new to this draw. None lies in the DMA
engine's changed logic.

========= ============================================== =============================== ==========
mutant    change                                         killed by                       run
========= ============================================== =============================== ==========
top 2     ``u_burst.epoch_q`` inverted into entry 2 of   survives, see below             none
          lane 2's slice 3 queue (``entry_epoch``)
========= ============================================== =============================== ==========

Mutant 2 inverts the epoch bit written into the last entry (entry 2) of
lane 2's queue toward slice 3, so a request that enters behind two others
carries the wrong epoch until it leaves the boundary register. It is not
equivalent. A store accepted before a command looks younger, and the
command's first row can reach slice 3 ahead of it, so a vector load
returns the old word. A request accepted after the command while the
first row still waits looks older instead, and behind a held request in
the command's range it keeps ``old_pending[3]`` high, so the command
never issues. The bench's runs rarely fill that queue around a command,
and where an older request does look younger its word lies outside the
command's rows, so the mutant only delays some first rows by a few
cycles. The random run with seed 7 meets the second way in Verilator and
hangs a park. A directed case outside the bench killed it in Verilator
and in the simulator and passed on the unchanged RTL: during a 256-row
load of bank 0, lane 2 sends 40 full stores of one tag to rows 39 down to
0 of slice 3, and a load of rows 0 to 127 is taken while three of them
still wait for credits in the crossbar. The testbench stays unchanged
for Release 2.0, so that case joins the ordering run after it.

The top's draw on the RTL with the synchronized resets and the write
fence (commit 9c0eac3, in the landing checks of commit 06d10c1) caught 29
of 30 mutants in all and 18 of 20 in control. Mutant 2 of that draw is
caught, and the survivors are mutant 11 and the skip-bit mutants 93 and
102. The directed case for the epoch bit above has not joined the
ordering run.

The draws on the RTL with the slice flush and the fair arbiters (commit
c7bec80 and the flow after it, sign-off runs ``slice_route_9`` and
``top_route_22``) caught every mutant at the slice (30 of 30 and 20 of
20) and 28 of 30 and 18 of 20 at the top. The top's survivors are mutant
12 (mutant 11 above, numbered anew), the skip-bit mutant 102, and two new
ones that no port can tell from the design:

========= ============================================== =============================== ==========
mutant    change                                         killed by                       run
========= ============================================== =============================== ==========
top 10    ``flush_count_d != '0`` stuck at 1 in the      survives, see below             none
          sequencer's ``clk_en_q`` under ``rst``
top 100   the reset value of slice 0's round-robin       survives, see below             none
          ``first`` in the crossbar starts at lane 1
========= ============================================== =============================== ==========

Mutant 10 keeps the slice clocks running through every reset and the
steps after it until the next start. ``srst`` is still high in those
cycles and the clamps are closed, so the slices sit in reset and nothing
reaches a port; only power changes, which the bench does not measure.
Mutant 100 gives slice 0's first place after a reset to lane 1 instead of
lane 0. Requests of different lanes accepted at one edge are unordered
(interface specification, section Ordering), so no legal outcome
changes, and the bench checks no grant order among lanes.

Proof of the DMA address capture
--------------------------------

The DMA engine registers each AXI4 address payload on its free clock and
takes the burst's fields from that register at the handshake (DMA engine,
section Bursts). ``make proof`` proves on the engine alone that at every
AW and AR handshake outside reset the register's ID, address bits 14 to
4, length, size and burst equal those at the ports. The proof
(formal/dma_capture.sv) runs the engine behind a model of its clock
gate, with the enable taken while the free clock is low, and with every
input free but stable through a cycle. It assumes the AXI4 master's
rules: once valid is high with ready low, the next cycle keeps valid and
the payload, except where reset is high in either cycle. The first cycle
has reset, and reset may come and go at any cycle after it.

=================== ==========================================================
task                result
=================== ==========================================================
prove               k-induction with the SMT solver engine (yices), 12 steps
                    of half a cycle, so 6 cycles; passes in about 2 s
cover               both handshakes outside reset are reached
broken              a copy whose ``aw_ready`` stays high a second cycle after
                    a handshake, with a new address offered at once, fails an
                    AW capture assertion in bounded model checking (the
                    solver's trace breaks the burst field first)
=================== ==========================================================

The engine's staging SRAMs are black boxes with free read data, which the
property does not read. CI runs the three tasks (about 10 s).

Design review findings
----------------------

================================================ ==========================================================
finding                                          case
================================================ ==========================================================
1, colliding load responses                      ordering: four slices answering one lane; throughput
2, store match missed the slice input register   ordering: races at every offset
3, stores in the crossbar unseen by the stream   ordering: store held in the crossbar; full tag queue
4, same tag from different slices                throughput, scored per lane, tag and slice; ordering:
                                                 same tag from two slices
5, queue overflow                                ordering: full tag queue from four lanes
6, ``lite_clk`` phase                            register port output check in every run, after every
                                                 reset in reset and lite_reset; lite_reset: register
                                                 port phase after a reset of each domain
7, park dropping accepted requests               power: park in every cycle of a load and a command
9, ``rst_n`` in mid-transition                   reset: ``rst_n`` in every step of park, power off, wake
17, a reset asserted between edges               reset: the lone-reset cases; the check of edges and
                                                 of transfers under reset in every run
21, write response one cycle later               dma: write response 5 cycles after the last W beat
22, partial beats beside a refusing stream port  dma: partial beats beside vector rows
37, ``rst_n`` with a beat in the W register      reset: ``rst_n`` at each cycle of an 8-beat write
================================================ ==========================================================

Findings 8 and 10 to 12 concern scan, the floorplan and synthesis and
have no bench case. Finding 19 no longer applies, since the register of
``lite_phase`` was withdrawn, and finding 20 is a matter of the chip's
wiring, which the bench meets only in that it changes ``lite_phase`` once
a cycle between ``clk`` edges, as a register would.

Protocol model cases
--------------------

Each counterexample that the Murphi models of the slice protocol report
becomes a case in the ordering run and a row in the table above. None
has been listed so far.

Limits of the bench
-------------------

* The collision of four slice responses at one lane cannot be seen at
  the ports, so the case only makes it likely.
* The specification gives no bound on how long a lane access to the
  stream's bank may wait. The bench asks for 64 cycles.
* After a reset in mid-traffic the bench forgets every word written in
  the 400 cycles before it, so data kept across the reset is checked only
  for the other words.
* DMA and lane accesses never meet on one word in the random runs.
* The specification gives no time after which a lane store must be seen
  by the accesses of other lanes and tags. Where lane accesses of
  different lanes or tags meet on a word with no vector store between
  them, the bench accepts every order however far apart they were
  accepted. In the ordering run 1,166 of 28,310 checked values had more
  than one legal value for this reason or another, and 112 accepted any
  value, among them the 96 words that the stream-wait cases store to
  outside their loads' rows, which the closing read-back cannot check.
  These counts were taken while the bench still drew from ``$urandom``
  and have not been taken again with its own generator.
* The case that releases a queue head or skid row while another wait is
  pending provokes its faults only while the holding store keeps its row
  for about 30 cycles, which leaves about 20 cycles in hand. Faster
  queues would let it pass without reaching those waits.
* A slice that reports idle while its skid still holds stores only ends
  the park sooner (slice mutant 6, section Surviving mutants), which the
  bench cannot bound.
* The top's mutant draw leaves ``u_por_sync.test_mode_n`` stuck at 1
  alive. It cannot change an output: with ``test_mode`` low the term is 1
  anyway, and with it high the bypass gives ``rst_in_n`` or ``stage2_n``,
  and ``stage2_n`` is never high while ``rst_in_n`` is low, so the result
  is ``rst_in_n`` as without the mutant.
* Beyond the latency and throughput figures, the timing cases and the
  bounds named above, the bench checks no timing. The time to the first R
  beat of a burst (13 cycles in the DMA engine's table) is not checked, so
  read requests sent later pass, and so does a fill limit one row too low,
  which a copy of the RTL was seen to pass. The bound on partial beats
  beside vector rows is the bench's own and allows two cycles a row.
* One seed gives different stimulus in the simulator and in Verilator
  once processes draw in the same time step, so a failure seen in one
  is not replayed by the same seed in the other.
* The register run checks PERF_CYCLES only to within 8 cycles of the
  cycles that passed between two reads, and the other counters only with
  no traffic running, so a write to a read-only register that costs a
  counter fewer than 8 cycles, or an event that arrives together with
  the write, is not seen.
* Of the 256 addresses the register run writes the 12 registers and 20
  addresses outside the map (every one named in the table of register
  port cases), not all 244.
* A write or read taken on the same edge as the B or R answer before it
  is accepted, because the specification does not say whether that edge
  counts as before.
* The register port phase is judged only where its outputs change. A
  ``lite_clk`` that stops while the port is idle, or runs on both phases
  while no transaction is open, is not seen.
* The park and power-off sweeps place the park from the current latency
  of a PWR_CTRL write. If that latency changes by more than a few cycles,
  the window moves and the printed count of accepted bursts shows it.
* Verilator has two states, so the unknown-output check only bites in
  the simulator, which runs four states. Data outputs are held to known
  values only while their valid is high, and every output while the rail
  is off.
