Design review
=============

The plan was reviewed by working concrete cases through it. Each row is a
fault that a case showed, the fix that the plan or the specification
took, and the bench case or run that covers it. Bench cases are named by
the testbench run that holds them (``test=NAME``) and described in the
verification plan.

Review of the plan
------------------

=== ====================================== ======== =================================================== ======================================
#   failing case                           severity fix                                                 covered by
=== ====================================== ======== =================================================== ======================================
1   A slice granted three microthread      serious  One microthread load grant a slice a cycle. A       ``test=ordering`` (all four slices
    loads in one cycle onto one response            return buffer per lane takes one response from      answer one lane in one cycle),
    register, and a lane got several                each slice a cycle, and a load is sent only with    ``test=throughput``
    responses in one cycle with no                  a reserved slot in it.
    back-pressure.
2   A stream row took its store match      serious  The match covers every queue entry, and the age     ``test=ordering`` (store and vector
    from the queues only and missed a               of a microthread request and a stream request at    load of one word at every cycle
    store in the slice input register.              the slice is fixed by their arrival at its pins.    offset); protocol model
3   A microthread store still in the       serious  Crossbar entries carry an epoch bit. A command's    ``test=ordering`` (store held behind
    crossbar was invisible to a vector              rows are issued only once no older entry remains    three lanes, then a vector load);
    load accepted after it.                         in the crossbar or boundary registers.              protocol model
4   Responses with one tag from two        serious  The response carries the slice                      ``test=throughput`` and
    slices could not be told apart.                 (``laneN_rsp_slice``), and order is kept per lane,  ``test=random``, scored per lane,
                                                    tag and slice.                                      tag and slice
5   A registered queue-ready overflowed    serious  Credits per slice and tag in the crossbar, and      ``test=ordering`` (one tag queue
    a tag queue when four lanes sent to             one dequeue pulse a tag from the slice              filled from four lanes)
    it at once.                                     (``mt_q_deq``).
6   ``lite_clk`` had no phase relation     serious  A register of ``lite_phase`` on ``clk`` drives the  Register port edge check in every
    to the chip's 500 MHz clock after a             divider gate's enable, and no reset touches         run, ``test=lite_reset`` (register
    reset, so register-port budgets                 ``lite_clk``.                                       port phase after a reset of each
    could not be met.                                                                                   domain); timing of ``lite_phase``
7   Parking dropped requests already       serious  Park closes the ports, drains every accepted        ``test=power`` (park in every cycle
    accepted, and a command's remaining             transfer in the top, then needs every slice idle    of a microthread load and of a
    rows.                                           for 8 cycles before the clamps close.               vector command)
8   Scan shift drove ``vx_pwr_req``.       serious  ``test_mode`` holds ``vx_pwr_req`` high and its     scan shift simulation, which checks
                                                    register is in no chain.                            ``vx_pwr_req`` stays high
9   ``rst_n`` reset the regulator          serious  Only ``por_n`` resets the rail request. After any   ``test=reset`` (``rst_n`` in every
    handshake in mid-transition.                    other reset the sequencer comes up clamped and      step of park, power off and wake)
                                                    waits until the acknowledge equals the request.
10  Four SRAMs turned toward the logic     serious  Two facing pairs (R0 and MY) stand upright along    slice floorplan script and the
    did not fit the slice edge.                     the far edge with a bank column between each        floorplan check
                                                    pair.
11  North and south pins over the slices   minor    North and south pins stay within the vertical       floorplan check (pin sides and
    could not reach the vertical arm.               arm's span.                                         spans)
12  A cell ceiling of twice the estimate   minor    None to the ceiling. The slice outline follows      trial synthesis record in runs/
    left the size check loose.                      the trial synthesis count.
=== ====================================== ======== =================================================== ======================================

Second review
-------------

A second reading of the plan gave five more cases. All five held for the
plan as it was, and the specification was settled before the RTL was
written.

=== ====================================== ======== =================================================== ======================================
#   failing case                           severity fix                                                 covered by
=== ====================================== ======== =================================================== ======================================
13  A park during a 64-row vector store    serious  ``laneN_vst_ready`` stays in operation until every  ``test=power`` (park with 20 rows of
    closed the store-data ports first, so           accepted vector store has taken its last element.   a 64-row store written)
    the store never finished and the
    block never parked.
14  A microthread store accepted one       serious  Range hold: a request accepted after a command is   ``test=ordering`` (store and load
    cycle after a long vector store to a            held in the crossbar while its word lies in that    accepted one cycle after a vector
    word in its last row crossed at once            command's rows that are not yet issued.             store to its last row)
    and was overwritten by the older row.
15  With one epoch bit, a second command   serious  ``cmd_ready`` stays low while a command has rows    ``test=ordering`` (two commands back
    accepted before the first drained               to issue, so one command is in flight and its       to back with a store waiting for a
    restored the old epoch, and the first           epoch check is made once.                           credit); protocol model
    command read a word before an older
    store.
16  ``por_n`` alone dropped the rail       serious  ``por_n`` resets the whole top. The clamp           ``test=reset`` (``por_n`` alone in
    request while the clamps were open.             register is set asynchronously with the rail        mid-traffic)
                                                    request's reset, so the clamps close as the rail
                                                    request falls.
17  An asynchronous assertion of           serious  Every reset is synchronized on both edges and used  ``test=lite_reset`` (resets in each
    ``csr_rst_n`` or ``rst_n`` could                as a synchronous reset. Only the rail request and   cycle of a register transaction);
    upset clk-domain registers that stay            the clamp register take ``por_n`` asynchronously,   ``test=reset`` and the checks
    out of reset.                                   through a synchronizer of their own                 in every run that outputs move only
                                                    (``u_por_rail_sync``).                              at edges and no transfer is taken
                                                                                                        under reset; the crossing check at
                                                                                                        sign-off
=== ====================================== ======== =================================================== ======================================

Review of the changes after RTL freeze
--------------------------------------

Two changes were tried in the top after the freeze (plan, section RTL
freeze): a register of ``lite_phase`` on ``clk`` ahead of the divider
gate, and a register that holds each AXI4 W beat for one cycle before the
DMA engine writes it into the staging buffer. Both were reviewed by
working concrete cases through the RTL and the changed sections cycle by
cycle, with short simulations of the clock root and of the DMA engine
beside its frozen version, which are not kept in the repository. Rows 18
to 24 are faults and rows 25 to 37 cases that held.

The register of ``lite_phase`` was withdrawn. Its reason, a suspected
stall of the timer's audit on that input, was refuted (run
``top_audit_1``), and row 18 shows that its change of contract would go
unnoticed at chip level. Rows 18, 19 and 25 to 30 are kept as the record
of that review. Row 20's fix stands: the interface specification now
says that ``lite_phase`` comes from a register on ``clk``. The W beat
register stays, and rows 21 to 24 and 31 to 37 apply to the design.

=== ====================================== ======== =================================================== ======================================
#   case                                   severity finding and fix                                     covered by
=== ====================================== ======== =================================================== ======================================
18  A chip drives ``lite_phase`` as        serious  ``lite_clk`` then rises one ``clk`` cycle after the Edge check in every run, against the
    specified at the freeze, high in the            chip's 500 MHz edge. Each register port path gets   bench's own 500 MHz edges (a
    cycle that ends on a 500 MHz rising             1,000 ps instead of 2,000 ps, so after the chip's   ``lite_clk`` one cycle late fails at
    edge.                                           900 ps and the 60 ps uncertainty 40 ps are left in  the first register access). Not
                                                    the block instead of 1,040 ps. Block timing, the    covered at chip level.
                                                    views and a chip simulation without delays would
                                                    all pass. Fix: enable the gate from the inverse of
                                                    ``lite_phase_q``, which keeps the frozen contract
                                                    while ``lite_phase`` toggles (held low, it then
                                                    runs ``lite_clk`` at 1 GHz), or mark the change of
                                                    contract in the interface specification and the
                                                    integration notes.
19  A chip uses the netlist and views of   minor    That netlist predates the register, so ``lite_clk`` No longer applies. The register was
    ``top_views_1`` with ``lite_phase`` as          rises one cycle late, as in row 18. Fix: the note   withdrawn, so that netlist and the
    the integration notes give it.                  in the integration notes' section Clocks must give  current design take ``lite_phase``
                                                    the phase that this netlist takes until the layout  alike.
                                                    is rebuilt.
20  A chip wires its 500 MHz clock net to  minor    ``lite_phase`` then falls on the ``clk`` edge that  Edge check in every run, with
    ``lite_phase``, whose waveform it now           samples it. Fix: the interface specification must   ``lite_phase`` changing once a cycle
    matches.                                        say that ``lite_phase`` comes from a register on    between ``clk`` edges, as from a
                                                    ``clk`` within its 350 ps budget.                   register, and sign-off timing of its
                                                                                                        350 ps budget. Not covered at chip
                                                                                                        level.
21  The last W beat of a write burst to    minor    The response comes 5 cycles after the beat, one     ``test=dma`` (write response 5 cycles
    ``axi_bvalid``, with the stream port            more than at the freeze. The interface              after the last W beat with the stream
    free.                                           specification gives no figure and the DMA engine's  port free).
                                                    table agrees, but the verification plan says that
                                                    the change leaves the ports as they were. Fix: name
                                                    the later response and row 22 there.
22  A burst of 256 partial-strobe beats    minor    Each partial beat holds its strobe entry one cycle  ``test=dma`` (partial beats beside
    back to back while the stream port              longer, so one refused stream cycle already lowers  vector rows, 285 and 297 cycles beside
    refuses now and then.                           ``axi_wready``. With the stream port ready in 95%   14 and 27 rows, bounded at two cycles
                                                    and 90% of cycles the last beat is taken 6 and 8    a row).
                                                    cycles later than at the freeze. Full-strobe bursts
                                                    are unchanged. Fix: say so in the DMA engine's
                                                    section Write strobes, or add a fifth strobe entry.
23  Port paths into the staging SRAMs      minor    ``axi_rready`` still reaches the read enable of     Section Review of the registered read
    after the change.                               both SRAMs through the output buffer's pop and the  enable, rows 38 to 49. Timing by the
                                                    fetch, although the DMA engine's section Size and   sign-off of the next layout (row 48).
                                                    timing says that no port path ends at an SRAM. A
                                                    synthesis of the engine alone gives it 149 ps of
                                                    slack at a 500 ps input delay (an estimate without
                                                    wires). Fix: limit the text to the W ports, or
                                                    register the read enable.
24  Status and size figures in the         minor    The README still calls the RTL frozen at c776290,   Next layout and sign-off run.
    documents.                                      and the integration notes' open items miss the W
                                                    beat register. The DMA engine's section Size and
                                                    timing keeps about 6,200 cells after adding 153
                                                    flops, where a synthesis of the engine alone grows
                                                    by about 135 cells. Fix: name both changes in the
                                                    README's status and in the open items, and take the
                                                    size from a new synthesis.
25  ``lite_phase`` high from 0 to 1 ns and none     The register holds 1 from 1 to 2 ns, and            Edge check in every run.
    from 2 to 3 ns, with 500 MHz rising             ``lite_clk`` rises at 2 and 4 ns with the 500 MHz
    edges at 0, 2 and 4 ns.                         clock, as in the interface specification's example.
                                                    A simulation of the clock root with the kit's gate
                                                    model agrees.
26  Power-up, with the phase register      none     The gate passes an unknown pulse in the first       Four-state check after reset, which
    unknown before the first ``clk`` edge.          cycle, or in the first two while ``lite_phase`` is  passes on the RTL. Not yet run on a
                                                    unknown. ``por_n`` holds the synchronizers on       netlist.
                                                    ``lite_clk`` asynchronously for at least 4 ``clk``
                                                    cycles, so nothing leaves reset on these pulses.
27  ``por_n``, ``rst_n`` and               none     No reset reaches the register or the gate, so       ``test=lite_reset`` (register port
    ``csr_rst_n``, alone and together, in           ``lite_clk`` keeps its phase through every reset.   phase after a reset of each domain),
    each half cycle of the 500 MHz period.                                                              ``test=reset``
28  Scan, with ``test_mode`` high.         none     The gate's test enable opens it, so ``lite_clk`` is Scan shift simulation of the next
                                                    ``clk``. The register is a scan flop in a top       layout.
                                                    chain. With the W beat register the top chains grow
                                                    from about 1,022 to about 1,035 flops, within the
                                                    limit of 1,050.
29  VDD_VX off.                            none     The register and the gate are on VDD_AO, so         ``test=power`` (register port in every
                                                    ``lite_clk`` runs as before.                        state)
30  The new timing of ``lite_phase``, a    none     The port has 1,000 - 350 - 30 = 620 ps to the       Sign-off timing of the next layout.
    350 ps input budget to one register.            register and keeps its hold check, and the gate's
                                                    enable now comes from a register beside it.
31  A W beat taken at edge *e*, followed   none     The beat is written and counted in the fill at *e*  ``test=dma`` (read after write), which
    to its stream request.                          + 1, its row can be read at *e* + 2, and its stream fails when the fill counts a beat as
                                                    request is first sampled at *e* + 4, as in the DMA  it is taken
                                                    engine's section Write buffer.
32  A write burst whose last beat is       none     The read address is taken only after the write      ``test=dma`` (read after write)
    followed at once by a read burst of             response, which waits for every stream request.
    the same addresses.
33  Partial-strobe beats back to back,     none     The entry is pushed with the SRAM write and matched ``test=dma`` (partial strobes back to
    with the strobe FIFO and its row                when its row is fetched. The limit counts the entry back), which stalls when the limit
    match.                                          in the register, so four are never exceeded. A      misses the register's entry
                                                    wrong row match would need 129 beats in the buffer.
34  A 256-beat burst with the stream port  none     The buffer holds 128 beats and 130 are taken before ``test=dma`` (longest write burst),
    held off, so that the 128-row buffer            W waits, as at the freeze, and no beat lands in the which fails when the limit misses the
    fills.                                          row being read.                                     register's beat or allows one row more
35  A burst refused with SLVERR.           none     No beat enters the register, and the response still ``test=dma`` (refused bursts beside
                                                    comes one cycle after the last beat.                accepted ones)
36  A park or power-off requested while    none     The open burst keeps ``busy`` and the DMA clock     ``test=dma`` (park and power-off at
    the last beat waits in the register.            request high until its response, which needs that   every offset, seven parks starting
                                                    beat, so the sequencer waits and the clock runs.    with a beat in the register)
37  ``rst_n`` while a beat waits in the    none     The beat is written into the SRAM at the reset's    ``test=reset`` (``rst_n`` at 12 points
    register.                                       first edge, but the fill and the strobe FIFO are    of an 8-beat write, 8 of them with a
                                                    cleared and a new burst writes each row before      beat in the register).
                                                    reading it. The interface specification lets a
                                                    write cut by a reset take effect in part.
=== ====================================== ======== =================================================== ======================================

Review of the registered read enable
------------------------------------

The staging SRAMs' read enable and read address now come from registers
alone, as row 23 asked (plan, section RTL freeze). The output buffer has a
second skid entry, and a read is started while the head, the two skid
entries and the read in flight hold at most two beats, without looking at
this cycle's pop. The change was reviewed by working the cases below
through the RTL cycle by cycle, against the interface specification, the
DMA engine document and the previous RTL, with a short simulation of the
engine alone beside its previous version, which is not kept in the
repository. In each of its 339 read bursts R gave the same beats in the
same cycles as before, with the same data, RID, RRESP and RLAST. Only the
W side and the stream requests differ, and never to the engine's loss. The
runs dma and reset of the testbench pass on the changed RTL. No row is a
fault of the design. Rows 46, 48 and 49 name figures and texts elsewhere
that the change leaves out of date.

=== ====================================== ======== =================================================== ======================================
#   case                                   severity finding and fix                                     covered by
=== ====================================== ======== =================================================== ======================================
38  Read bursts of 1, 4, 16 and 256 beats, none     The head and the read in flight hold two beats, so  ``test=dma`` (R channel, bursts alone
    alone and back to back.                         a read is started in every cycle and R moves one    and four back to back, each beat one
                                                    beat a cycle from the first beat on. The first beat cycle after the one before)
                                                    comes in the same cycle as before.
39  ``axi_rready`` low for one cycle in a  none     Before, no read was started in the low cycle. Now   ``test=dma`` (R channel,
    long read.                                      one is, since the head and the read in flight count ``axi_rready`` low for one cycle
                                                    two beats, and in the next cycle the head, the      before five beats, rate checked)
                                                    first skid entry and the read in flight count
                                                    three, so no read is started there. R sends a beat
                                                    in every cycle after the stall, and each stall adds
                                                    exactly its own length, as before.
40  ``axi_rready`` low for many cycles,    none     Reads stop once the head and both skid entries hold ``test=dma`` (R channel,
    from before the first beat and in               three beats, one more than before. In the cycle in  ``axi_rready`` low for 30 cycles
    mid-burst (30, 40, 200 and 9 cycles in          which ``axi_rready`` rises no read is started, but  before the first beat and for 9 to 200
    a 256-beat read).                               the skid entries cover the next two beats, so R     cycles before others)
                                                    again runs one beat a cycle. Held low from the
                                                    first beat, that beat waits at the head in the same
                                                    way. During a long stall one more buffer row is
                                                    free, so one more read request goes to the stream
                                                    port during the stall (141 cycles earlier in a
                                                    200-cycle stall), which the AXI4 port does not see.
41  ``axi_rready`` toggling: every other   none     R gave the same beats in the same cycles as before  ``test=random`` (``axi_rready`` low in
    cycle, two cycles in three, and at              in every pattern, and the queue never held more     about 20% of cycles at random), which
    random.                                         than three beats.                                   checks data, order and RLAST but not
                                                                                                        the rate
42  A park or power-off requested while a  none     The accepted burst completes and keeps ``busy``     ``test=dma`` (R channel, park during a
    read burst is open.                             high, so the sequencer waits, and ``read_active``   64-beat read)
                                                    keeps the clock request high. At the last beat's
                                                    edge the head and both skid entries are empty and
                                                    no read is in flight, so the clock never stops with
                                                    a beat held, which the simulation checked in every
                                                    cycle behind a model of the clock gate.
43  ``rst_n`` in mid-burst.                none     The first reset edge clears the head, both skid     ``test=reset`` (``rst_n`` after 10, 30
                                                    valid bits and the read in flight. The skid data,   and 50 beats of a 64-beat read, then
                                                    like the head data, has no reset and is taken only  reads one beat a cycle)
                                                    with its valid bit. A read may still start in the
                                                    first reset cycle, and its data is dropped. A reset
                                                    at each of 30 cycles of a 16-beat read, followed by
                                                    a 3-beat read, gave the same beats as before.
44  First cycle after reset, with a read   none     Every count and valid bit is zero, so the first     ``test=reset`` (a 2-beat read offered
    address already offered.                        read starts once the first beat is complete, in the in the first cycle after each reset)
                                                    same cycle as before.
45  A refused read burst (SLVERR), with    none     Its beats of zero data pass through the same queue  ``test=dma`` (unsupported bursts,
    ``axi_rready`` low in places.                   without an SRAM read, so ``arlen + 1`` beats come   refused bursts beside accepted ones)
                                                    with SLVERR, and RLAST on the last, in the same
                                                    cycles as before.
46  A write burst's drain with             minor    The drain uses the same rule and moves one beat a   ``test=dma`` (longest write burst,
    ``dma_req_ready`` low for one cycle             cycle again after each stall. With the stream port  partial beats beside vector rows)
    and for many.                                   held off the engine holds one beat more, so a
                                                    256-beat write takes 131 beats before W waits,
                                                    where row 34 gives 130. Each read of the buffer
                                                    frees its row and strobe entry, so partial-strobe
                                                    beats are taken up to 3 cycles earlier, never
                                                    later. With the stream port ready in 90% of cycles
                                                    the last of 256 partial beats came 2 cycles earlier
                                                    than with the previous RTL, and in ``test=dma`` in
                                                    the simulator (seed 1, beside 27 vector rows) 297
                                                    cycles after the address instead of 301. Fix: take
                                                    the figures of rows 22 and 34 again from the
                                                    changed RTL.
47  The last beat, RLAST, the return to    none     The read counter stops at ``arlen + 1``, so the     ``test=dma`` (R channel, bursts back
    idle and the next burst's first read.           queue is empty when the last beat leaves the head,  to back, RLAST, RID and RRESP checked
                                                    and ``read_active`` falls at that edge as before.   on every beat)
                                                    The next address is accepted and its first read
                                                    started in the same cycles as before, also with
                                                    ``axi_arvalid`` held high during the burst before.
48  Port paths into the staging SRAMs (row minor    The read enable and read address depend only on     Sign-off timing of the next layout
    23).                                            registers, so neither ready input reaches an SRAM
                                                    pin, and a trial synthesis of the engine alone
                                                    finds no path from either one to a read enable.
                                                    ``axi_rready`` now drives the enables of the head
                                                    and both skid entries, one net of 148 loads in that
                                                    synthesis. The release's flat timing no longer
                                                    describes the RTL, and the README's open items and
                                                    the integration notes still give its paths. Fix:
                                                    time the next layout flat, hold into the output
                                                    buffer in vx_off at FF included, and update both
                                                    documents from it.
49  Size and scan of the top.              minor    The second skid entry adds 146 flops, and the trial Chain lengths traced from the netlist
                                                    synthesis of the engine alone grows by 146          of the next layout
                                                    registers and about 600 cells. The top's chains 32
                                                    to 43 hold 1,034 flops each (``top_views_2``), so
                                                    spread over the twelve chains the new flops give
                                                    about 1,047, 3 below the limit of 1,050, and the
                                                    top has room for about 46 more flops in its chains.
                                                    Fix: check the chain lengths in the next layout.
=== ====================================== ======== =================================================== ======================================

Rows 22 and 34 give the figures of the design before the registered read
enable. With the second skid entry, a 256-beat write with the stream port
held off takes 131 beats before W waits, three of them in the output
buffer, and still no beat lands in the row being read. Partial-strobe
beats are taken no later than with a single skid entry, so the delays
that row 22 gives against the freeze are now upper bounds. In
``test=dma`` in the simulator (seed 1), 256 partial beats were taken 285
cycles after the address beside 14 vector rows and 297 beside 27, and
full beats 257 cycles after it. The 3 cycles of row 46 are what its cases
gave and are no bound, since the gain grows with the share of refused
stream cycles. The DMA engine document gives the current figures in its
sections Write buffer, Write strobes and Size and timing.

Review of the SLVERR answer to read-only writes
-----------------------------------------------

From Release 1.2 the register port answers SLVERR to a write of a
read-only register and changes nothing, as it already did for an address
outside the map. Writes to PWR_CTRL, IRQ_STATUS, IRQ_ENABLE and PERF_CTRL
and every read answer as before, and ID reads 0x594D5502, with the
revision 2 in its low byte. The change was reviewed by working the cases
below through the interface specification (section Register port and its
register table) and the register port's RTL edge by edge, beside the
previous RTL. A short simulation of the register port alone, which is not
kept in the repository, wrote each of the 256 offsets under each of the
16 strobe patterns and read each offset. The changed RTL answered SLVERR
to the 4,032 writes outside the four writable offsets and changed no
register and no clear pulse on any of them, while the previous RTL
answered OKAY to the 128 writes of read-only registers.

The testbench's ``test=registers`` passes on the changed RTL (8,655
cycles in the simulator) and fails on the previous RTL with 101 errors,
and ``test=power``, ``test=reset`` and ``test=lite_reset`` pass as well.
Copies of the RTL changed by hand show the faults that the run misses
(rows 61, 63 and 66). No row is a fault of the RTL. Rows 58, 66 and 71
ask for text in the specification and the release documents, and rows 72
and 73 concern the metal-only change list of Release 1.2, whose new
functions were evaluated on the release netlist.

=== ====================================== ======== =================================================== ======================================
#   case                                   severity finding and fix                                     covered by
=== ====================================== ======== =================================================== ======================================
50  A write of all ones to ID (0x00) with  none     At the first ``lite_clk`` edge after both valids    ``test=registers`` (read-only
    every strobe set and ``csr_bready``             rise ``write_ready`` is set, and at the next the    registers)
    high.                                           write is taken. 0x00 falls to the default of the
                                                    new decode, so ``bresp`` takes SLVERR as ``bvalid``
                                                    rises, in the cycle where OKAY came before. The
                                                    case of the writable registers also takes its
                                                    default, so no register and no clear pulse moves.
51  PWR_STATUS (0x08) written with the     none     SLVERR, and ``target`` keeps its value, so the      ``test=registers`` (read-only
    complement of its running value (bits           sequencer sees no new target. PWR_STATUS has no     registers), PWR_CTRL and PWR_STATUS
    1:0 = 3), under all strobes and under           register in the port and reads the sequencer as     read back
    byte 0's alone.                                 before.
52  STATUS (0x14) written with all ones.   none     SLVERR. STATUS is read straight from ``dma_busy``   ``test=registers`` (read-only
                                                    and ``stream_busy``, and nothing is written.        registers)
53  PERF_CYCLES (0x20) written with 1 in   none     SLVERR. ``perf_clear_pulse`` is set only for 0x18,  ``test=registers`` (read-only
    byte 0, the value that clears the               so the counters run on.                             registers, with PERF_CYCLES held to
    counters at 0x18.                                                                                   the cycles between two reads within 8)
54  PERF_ROWS, PERF_LOADS, PERF_STORES and none     SLVERR for each, and each counter keeps its count.  ``test=registers`` (read-only
    PERF_BEATS (0x24, 0x28, 0x2C, 0x30),                                                                registers, counters held to the
    each with all ones and with the                                                                     bench's counts)
    complement of its count.
55  PWR_CTRL (0x04) written 3 under all    none     OKAY each time, as before. The first two set        ``test=registers`` (writable
    strobes, 2 under byte 0's strobe, and           ``target`` at the edge that takes them. The third   registers, writes without byte 0)
    all ones under bytes 1 to 3.                    changes nothing, because the field lies in byte 0.
56  IRQ_STATUS (0x0C) written 0, 1 and 2   none     OKAY. A write with byte 0's strobe raises           ``test=registers`` (writable
    with both bits set.                             ``irq_clear_pulse`` for one ``lite_clk`` cycle and  registers, ``csr_irq`` checked)
                                                    ``clk`` clears the written bits once, so 0 clears
                                                    nothing and a set in the same cycle still wins.
57  IRQ_ENABLE (0x10) written 2, 0 and 1,  none     OKAY. IRQ_ENABLE takes bits 1:0 and ``csr_irq``     ``test=registers`` (writable
    and PERF_CTRL (0x18) written 0 and              follows one edge later. PERF_CTRL with 0 clears     registers)
    then 1.                                         nothing, and with 1 it raises ``perf_clear_pulse``
                                                    once.
58  Unaligned offsets: 0x01, 0x02 and 0x03 minor    Both decodes compare all eight bits, so each        ``test=registers`` (outside the map:
    inside ID, 0x05 inside PWR_CTRL, 0x0D           answers SLVERR, a read SLVERR with data 0, and a    0x01, 0x02, 0x03, 0x05, 0x0E, 0x13,
    and 0x0E inside IRQ_STATUS.                     write changes nothing, as before. The specification 0x1A), except 0x0D
                                                    does not say whether 0x05 is in the map, and
                                                    nothing stops a master from sending it. Fix: say in
                                                    section Register port that only the listed offsets
                                                    are in the map, so an offset that is not a multiple
                                                    of 4 answers SLVERR.
59  Offsets outside the map: 0x1C, 0x34,   none     SLVERR and read data 0, as before. 0x84, 0x8C,      ``test=registers`` (outside the map,
    0x40, 0x80, 0xFC and 0xFF.                      0x90, 0x98 and 0xC4 differ from a writable offset   20 offsets), except 0x80 itself (0x84
                                                    only in bits 7 and 6, 0x44 only in bit 6, and the   to 0x98 set bit 7)
                                                    decode keeps them all out.
60  Every strobe clear: each read-only     none     The read-only registers answer SLVERR, since the    ``test=registers`` (every strobe
    register with all ones, each writable           decode does not look at ``csr_wstrb``. The writable clear)
    register with a value that would                ones answer OKAY and keep their values, because
    change it.                                      every write effect needs ``csr_wstrb[0]``.
61  Only the upper strobes (``csr_wstrb``  none     A writable register answers OKAY and keeps its      ``test=registers`` (writes without
    = 0xE).                                         value. A read-only register answers SLVERR, which   byte 0) for the writable registers.
                                                    the review's simulation showed for all 16 strobe    Not covered for a read-only register,
                                                    patterns.                                           which the run writes under 0xF, 0x1
                                                                                                        and 0x0 only, and a copy that answers
                                                                                                        OKAY to one under 0xE passes
                                                                                                        ``test=registers``.
62  A write and a read waiting together:   none     Each channel has its own ready register and its own ``test=registers`` (a write and a read
    PERF_ROWS written with 0 and read on            decode, so both are taken on one edge. B answers    together, five pairs)
    the same edge.                                  SLVERR and R answers OKAY with the count.
63  Back-to-back writes with               none     ``write_ready`` is set only while ``bvalid`` is     Not covered. The bench's master raises
    ``csr_bready`` low: STATUS, then at             low, so the second write waits with its valids high ``csr_bready`` after each handshake
    once PWR_CTRL with 1.                           and B holds SLVERR. The edge that sees              and offers no write while B is held,
                                                    ``csr_bready`` high clears ``bvalid``, the next     and a copy whose ``write_ready``
                                                    raises ready, and the one after takes the second    ignores ``bvalid`` passes
                                                    write with OKAY and sets ``target``. The review's   ``test=registers`` and
                                                    simulation held B for ten edges.                    ``test=lite_reset``.
64  ``csr_rst_n`` in a refused write:      none     The synchronizer's output falls at once, and the    ``test=registers`` (``csr_rst_n`` in a
    while it waits for ready, on the edge           port acts on it at the next ``lite_clk`` edge. On   refused write, 0 to 6 half cycles
    that would take it, and while B holds           the taking edge the reset branch wins, so no B      waiting and 0 to 3 with B held),
    its SLVERR.                                     comes and nothing is written. With B held,          ``test=lite_reset``
                                                    ``bvalid`` falls and ``bresp`` returns to OKAY, so
                                                    the answer is dropped, as section Clocks and resets
                                                    says of an open transaction.
65  First cycle after ``csr_rst_n``: a     none     The synchronizer's stages rise on the first two     ``test=registers`` (first cycle after
    write of all ones to PERF_STORES and a          ``lite_clk`` edges, ready rises on the third and    ``csr_rst_n``, eight variants)
    read of ID offered at the release.              the write is taken on the fourth with SLVERR.
                                                    ``bvalid`` leaves reset at 0, so no stale answer
                                                    shows.
66  Interrupts: refused writes with a bit  minor    IRQ_STATUS is set only by a reached target and      ``test=registers`` for bit 0 and for a
    of IRQ_STATUS clear.                            ``dma_error``, and cleared only by a write to 0x0C  clear of either bit. Not covered for
                                                    with byte 0's strobe, so a refused write neither    bit 1, which is set during every
                                                    sets nor clears a bit. But section DMA and AXI4     refused write of the run, so a copy
                                                    says that an interrupt status bit is set for every  whose register-port SLVERR sets bit 1
                                                    SLVERR response, which can be read to include the   passes ``test=registers`` and
                                                    register port. Fix: say there that it means the     ``test=lite_reset``. The same copy for
                                                    AXI4 port, and say in section Register port that    bit 0 fails ``test=registers``.
                                                    its SLVERR sets no interrupt.
67  ID read, byte by byte.                 none     0x594D5502 gives 0x59, 0x4D, 0x55 and the revision  ``test=registers`` (every register
                                                    0x02 from byte 3 down, as the table's [31:8]        read back after each case),
                                                    0x594D55 says. Releases 1.0 (4e96b57) and 1.1       ``test=lite_reset`` (register port
                                                    (32f84cf) hold 0x594D5501, as the note under the    phase), ``test=power`` and
                                                    table says.                                         ``test=reset``
68  The two decodes of ``csr_awaddr``.     none     ``write_allowed`` and the case of the writable      ``test=registers`` (read-only and
                                                    registers list the same four offsets. A register    writable registers)
                                                    added to one list and not the other would answer
                                                    SLVERR and change, or answer OKAY and not change.
69  The rest of the RTL and of the bench.  none     No other module reads ``csr_bresp``, ``VMU_ID`` or  ``test=power``, ``test=reset`` and
                                                    the decode, and the top only wires the port. The    ``test=lite_reset`` pass on the
                                                    other runs write only the four writable registers   changed RTL
                                                    through ``reg_write``, which fails on any answer
                                                    but OKAY.
70  The verification plan on the register  none     Its section Register port phase now asks for        ``test=lite_reset`` (register port
    port.                                           0x594D5502, a section describes the register run    phase), ``test=registers``
                                                    case by case, and Limits of the bench no longer
                                                    says that no case reaches SLVERR. It names the
                                                    run's own limits instead (PERF_CYCLES within 8
                                                    cycles, 20 of the 244 offsets outside the map).
71  What a chip team and its software see. minor    A write of a read-only register answered OKAY in    Not covered.
                                                    Release 1.1 and answers SLVERR now. An interconnect
                                                    that turns SLVERR into a bus fault raises a new
                                                    exception there, and software that checks the whole
                                                    ID word against 0x594D5501 rejects the block. The
                                                    README and the integration notes do not mention it.
                                                    Fix: name the change in both.
72  Metal-only change of the write answer, none     The change list takes a NOR2 (bit 5 clear, bit 2    equiv check of the Release 1.2
    on the top of Release 1.1.                      set) and an AOI21 from spare group csr1, about 10   sign-off run
                                                    um from the AO33 that feeds ``bresp[1]``, and joins
                                                    them to two terms of the old decode (bits 7, 6, 4,
                                                    1 and 0 clear, and 0x10 or 0x18). Evaluated at all
                                                    256 write addresses, the AO33's new input in the
                                                    release netlist asks for SLVERR everywhere but
                                                    0x04, 0x0C, 0x10 and 0x18. Setup at SS goes from
                                                    582.7 to 584.5 ps and hold at FF from 18.6 to 23.8
                                                    ps on that path.
73  Metal-only change of the ID revision.  none     An AO22 used as an AND2 clears read data bit 0, and equiv check of the Release 1.2
                                                    a NAND2 sets bit 1, when ``csr_araddr`` is 0, from  sign-off run
                                                    the decode's existing "address not 0" term.
                                                    Evaluated at all 256 read addresses with either
                                                    value of the old bit, the new inputs give bit 0
                                                    only away from 0x00 and bit 1 always at 0x00. The
                                                    polarity of the two old bits was taken from their
                                                    drivers, so the whole proof rests on the
                                                    equivalence check. Hold at FF into ``rdata[1]``
                                                    falls from 42.3 to 29.8 ps.
=== ====================================== ======== =================================================== ======================================

The findings were then closed as follows. The specification (section
Register port) now says that only the listed offsets are in the map and
that a SLVERR of the register port sets no interrupt status bit, and
section DMA and AXI4 limits its interrupt to the AXI4 port (rows 58 and
66). ``test=registers`` gained three cases, each of which fails on the
faulty copy of its row: every strobe pattern from 0x2 to 0xE on each
read-only register (row 61, 84 errors on the copy), a second write
offered while B is held, in three pairs (row 63, 15 errors), and the
refused writes repeated with IRQ_STATUS clear and IRQ_ENABLE at 0 and 3
(row 66, 60 errors). The README and the integration notes name the new
answer and the ID revision (row 71). Rows 72 and 73 rest on the equiv
and frozen checks of the sign-off run ``release_1_2``.

One gap of the same kind was found while the cases were written: the
bench took every R answer at once, so a copy of the RTL whose
``read_ready`` ignores a waiting R passed every run. ``test=registers``
now offers the next read while R is held, in three pairs, like the case
of row 63, and fails on that copy with 20 errors. This case came after
the sign-off run of Release 1.2 and is part of the testbench from commit
7ce4857 on, which CI runs.

Review of the 1.2 GHz grade
---------------------------

The 1.2 GHz grade builds the RTL of Release 1.2 again for a ``clk`` of
833 ps, with the outline, pins, bumps, power intent and register map of
Release 1.2 and the same cycle behaviour. Rows 74 to 77 are the findings
of its review, each with the fix that the grade takes and what has
covered it so far. The release run that signs off both grades from one
commit has not run yet.

=== ====================================== ======== =================================================== ======================================
#   case                                   severity finding and fix                                     covered by
=== ====================================== ======== =================================================== ======================================
74  Port budgets of the 1.2 GHz grade      serious  Scaled, the lane, command and ``lite_phase``        The grade's SDC files and the sdc
    scaled with the period, to 833 of               budgets would fall from 350 to 292 ps, AXI4 from    check of its sign-off runs (slice 20
    1,000.                                          500 to 417 ps and the register port from 900 to     of 20 in ``g1200_route_5``, top in
                                                    750 ps, below the times that the requirements give  ``g1200_route_10``), and the grade's
                                                    the chip. Fix: the grade keeps 350, 500 and 900 ps, flat timing (own check)
                                                    and the block's share of each period shrinks
                                                    instead, to 453, 303 and 706 ps after the setup
                                                    uncertainty.
75  A 500 MHz register bus beside a        serious  No divider of ``clk`` gives 500 MHz, and a 500 MHz  The bench's check of ``lite_clk``
    1.2 GHz ``clk``.                                bus from another source would line up with ``clk``  against ``lite_phase`` in every run
                                                    only every 10 ns, so the register port would need a (unchanged), the top's sign-off in
                                                    synchronizer and a new contract. Fix: the port      func and vx_off (``g1200_route_10``),
                                                    stays synchronous on ``clk`` divided by 2 at        and the integration notes, section
                                                    ``lite_phase``, so the grade's register bus runs at 1.2 GHz grade
                                                    600 MHz and the chip drives ``lite_phase`` as
                                                    before, from its 600 MHz edges.
76  The grade's limits written over those  serious  That would have dropped the locked limits of the    The lock check in CI (both grades'
    of the 1.0 GHz grade.                           1.0 GHz grade, and with them the sign-off of        limits), the 1.0 GHz grade's
                                                    Release 1.2. Fix: the grade has a configuration and release build, byte for byte after the
                                                    a limits file of its own at each level, both grades grade's changes to shared files, and
                                                    are locked, and ``make signoff`` signs off the      the grade's own sign-off runs. The
                                                    1.0 GHz grade and then the 1.2 GHz grade.           release run of both grades is open
77  A regulator sized for the 16 ns        minor    The sequencer still counts ``SETTLE_CYCLES`` = 16   ``test=power`` (power off and wake,
    settling wait of the 1.0 GHz grade.             cycles after the synchronized acknowledge, which is unchanged), the integration notes,
                                                    13.3 ns at 833 ps, so the slices may start 2.7 ns   section 1.2 GHz grade
                                                    sooner after the acknowledge. A rail that needs the
                                                    full 16 ns would not be settled when they start.
                                                    Fix: keep the count and state the 13.3 ns as a
                                                    change for the regulator, which must delay its
                                                    acknowledge where its rail needs longer.
=== ====================================== ======== =================================================== ======================================

Review of the AXI4 address capture
----------------------------------

The DMA engine's AXI4 address capture was changed for the 1.2 GHz grade
(DMA engine, section Bursts): the output buffer's load enables are formed
for both values of the ready input, the two ready registers run on the
free clock and the valid inputs left the clock gate's enable, and the
address payload is registered on the free clock and taken from there at
the handshake. The change was reviewed by working the cases below
through it, each in a review testbench (``tests/review/dma_capture_tb.sv``,
``make review-dma``) that drives the changed top and the top before the
change (commit 5dbd41a) with the same AXI4-legal stimulus and compares
every output port in every cycle, in the simulator and in Verilator. All
18 runs pass on the RTL as committed, and ``make review-dma-case`` shows
a copy whose ``aw_ready`` stays high one more cycle caught in all 18.
The review found the change as first written, with a payload register
for each channel, one flop over the scan chain limit (row 83). It was
fixed before the layout by one register for both channels, which rows
78 to 88 describe.

=== ====================================== ======== =================================================== ======================================
#   failing case                           severity fix                                                 covered by
=== ====================================== ======== =================================================== ======================================
78  An address offered in the first cycle  none     Release in cycle R: the synchronizer's stages rise  Review bench, case a, in both
    after ``rst_n`` or ``por_n`` is                 at edges R and R + 1, ``top_rst`` is low in R + 2,  simulators; the capture proof
    released (case a).                              and at edge R + 2 the free-clock ``aw_ready`` and
                                                    the payload register load under the same
                                                    ``engine_free`` and valid, so the handshake is at
                                                    edge R + 3, as before. With the valid raised 0 to 3
                                                    cycles after release, AW, AR and both, after
                                                    ``rst_n``, ``por_n`` and both (36 resets), every
                                                    output port equals the old top's in every cycle.
                                                    The bursts are refused, since the sequencer starts
                                                    again.
79  An address held, valid high, through a none     No ready rises in a reset cycle, and in the first   Review bench, case b; the capture
    reset, before and after (case b).               cycle after it the payload register loads as ready  proof for resets at a rising edge only
                                                    rises, so it holds what the ports show, also where
                                                    the master changed the payload in the reset or
                                                    dropped valid and raised it with a new address in
                                                    the release cycle. A reset that falls in the ready
                                                    cycle, with ``clk`` low or high, leaves ready high
                                                    until the edge, so the ports show a handshake that
                                                    the engine drops (5 in the run). The old top does
                                                    the same, and the held address is taken at R + 3.
80  AW and AR offered in the same cycle    none     Both ready terms read ``last_was_write``, which     Review bench, case c
    (case c).                                       changes only at a handshake edge, and the gated
                                                    clock has that edge because the ready register
                                                    raised ``clk_request`` in the cycle.
                                                    ``engine_free`` includes both readies, so only one
                                                    rises. AW went first after reset and after a read,
                                                    AR after a write, both when waiting behind a write
                                                    or a read burst, in pairs one cycle apart each way
                                                    and in six pairs in a row.
81  An address waiting while a burst is in none     The payload register loads once, at the edge at     Review bench, cases d and random
    flight (case d).                                which ready rises, in the cycle after
                                                    ``engine_free``. Run with W gaps, B and R held
                                                    back, a refused burst in flight and vector loads
                                                    beside, so that both skid entries filled in 970
                                                    write and 18 read cycles and the head was held by
                                                    ``dma_req_ready`` in 1,146 cycles and by
                                                    ``axi_rready`` in 110.
82  Two addresses back to back, the next   none     After the handshake at edge H the engine is busy    Review bench, case e; the capture
    offered in the cycle after the                  and ready is low, so the new payload is loaded only proof; the broken copy fails case e at
    handshake with valid held high (case            when the engine is free and ready rises over the    edge 68, where its ready stays high
    e).                                             new address. Writes, reads, both channels together
                                                    and eight single beats in a row gave the old top's
                                                    ports and the IDs, responses and data of the
                                                    scoreboard.
83  Scan with ``test_mode`` high, and the  serious  Capture in test mode matched the old top (gates     Floorplan check of both grades' tops,
    length of the top's chains (case f).            open, synchronizers bypassed, ``scan_en``           longest chain 1,049 (own check
                                                    toggling). But a payload register for each channel  ``own-floorplan``, ``top_route_17``
                                                    added 56 flops, none of them with an asynchronous   and ``g1200_route_18``); the capture
                                                    reset, so the top's scan flops went from 12,554 to  proof on the single register; the scan
                                                    12,610 and the stitch made ten chains of 1,051 and  shift simulation of both layouts
                                                    two of 1,050, over the limit of 1,050 (row 49 left
                                                    room for about 46). The top's floorplan check
                                                    failed, though CI runs that check on the slice only
                                                    and the placement log gives only a warning. Fixed:
                                                    one payload register for both channels, loaded at
                                                    the edge at which either ready rises, from the
                                                    channel that the ready terms choose (28 flops, size
                                                    and burst kept). The top then has 12,582 scan flops
                                                    and chains of 1,048 and 1,049. The floorplan check
                                                    of both levels is now one of the project's own
                                                    checks.
84  A DMA access with VDD_VX off, parked,  none     ``scratch_open`` is a sequencer register read at    Review bench, case g
    and across a park (case g).                     the accepting edge as before, and the new registers
                                                    are on VDD_AO. With PWR_CTRL at 0 and at 1, with
                                                    FIXED and 8-byte bursts while running, and with 40
                                                    single reads while a park closes ``scratch_open``
                                                    and 40 writes while the block starts, the run gave
                                                    48 SLVERR and 44 OKAY answers, zero read data on
                                                    every refused beat, and the old top's ports
                                                    throughout.
85  Idle power with the new registers on   minor    With a register for each channel the flops on the   Review bench, case h (gated edges);
    the free clock (case h).                        ungated clock went from 196 to 254, and the         the idle power check of both layouts
                                                    engine's gated tree from 1,888 to 1,886. Those      (own check)
                                                    flops take every edge in every state, parked and
                                                    off included, while the gate stays shut when idle
                                                    (no gated edge in 500 idle cycles, before and
                                                    after) and gives the engine one edge fewer for each
                                                    address (a single-beat write 8 against 9, a read 14
                                                    against 15). No limit is at risk (idle at 1.2% of
                                                    full load against 15% in the last record). Fixed
                                                    with row 83: 30 flops on the free clock (two ready
                                                    and 28 payload), whose payload loads only as a
                                                    ready rises.
86  The output buffer's load enables       none     With the ready high the old ``advance`` is 1 and    Review bench, cases d and random (both
    formed for both values of the ready             with it low it is ``!head_valid``, and each of the  skid entries full, heads held by each
    input.                                          six new terms is the old enable with that value put ready); sign-off timing of
                                                    in, so the head and skid loads are unchanged for    g1200_route_19, where axi_rready into
                                                    every state. Whether synthesis keeps the selection  the skid entries has +2.4 ps at SS
                                                    last in the cone, which is the point of the change,
                                                    only the timing of a layout shows.
87  The capture proof against the top's    none     The proof lets inputs change only at rising edges   Review bench, cases b, f and random
    resets and the rest of the change.              of the free clock, and ``top_rst`` changes only at
                                                    ``clk`` edges (straight from the pins only in test
                                                    mode, row 90). It also says nothing of the
                                                    output
                                                    buffer or the clock request. The bench covers both,
                                                    with resets asserted with ``clk`` low and high in
                                                    the ready cycle.
88  Handshake edge across the gate's       none     ``aw_ready``, ``ar_ready`` and the payload register Sign-off timing and gate-level
    insertion delay.                                on ``clk`` now feed the burst registers on the      simulation of top_route_17 and
                                                    gated clock, and ``write_active``, ``read_active``  g1200_route_19: hold +9.7 and +10.8 ps
                                                    and ``last_was_write`` feed the ready registers     at FF, gatesim 22 of 22 at both
                                                    back. ``aw_ready`` falls at the very edge at which
                                                    the burst registers use it, so the hold from
                                                    ``clk`` into the later gated clock must be met. In
                                                    RTL both simulators agree with the old top; the
                                                    netlist and its timing were not run.
=== ====================================== ======== =================================================== ======================================

Review of the reset and write-response changes
----------------------------------------------

Rows 89 to 92 are the faults that the reset and write-response changes
after Release 2.0 mend, each with the case that fails before the change
and passes after it. Row 93 is a weakness found on the way, which stays
as it is.

=== ====================================== ======== =================================================== ======================================
#   case                                   severity finding and fix                                     covered by
=== ====================================== ======== =================================================== ======================================
89  A DMA write answered OKAY and then an  serious  The engine raised BVALID as the stream port took    ``test=reset`` (lone-reset cases, 81
    ``rst_n`` alone.                                the last beat's request, which could still wait in  resets 0 to 8 cycles after the
                                                    the burst unit's issue register and the slice's     response)
                                                    input register and skid, where the slice's ordering
                                                    rules can hold it. The reset then stopped the slice
                                                    clocks and ``srst`` cleared it at the next start,
                                                    so the answered write was lost (3 of 27 resets on
                                                    an idle block, 42 of 54 behind partial stores of
                                                    one tag). A fixed delay of the response mends the
                                                    idle case only. Fix: the slices finish every stream
                                                    request they hold before a reset stops them (row
                                                    94), and the response stays at the last beat's
                                                    request.
90  ``rst_n`` or ``csr_rst_n`` alone       serious  The synchronizers cleared both stages at once, so   ``test=reset`` (``rst_n`` 100 to 900
    falling between edges.                          the synchronized reset rose with the pin, and the   ps after an edge; outputs may move
                                                    lane, vector store and command readies, gated by    only at edges in every run); the
                                                    it, fell mid-cycle. The rail request, the clamp     crossing check at sign-off
                                                    register and the PWR_CTRL target, which stay out of
                                                    that reset, took it at their data inputs between
                                                    edges. Fix: each synchronizer takes its pin as
                                                    data; only ``por_n`` keeps an asynchronous path,
                                                    through ``u_por_rail_sync``, to the rail request
                                                    and the clamps.
91  An AXI4 or register transfer held      serious  The engine's and the register port's readies were   ``test=reset`` (register offers with
    offered through a reset of its domain.          registers that fell one edge after the reset        the response channels ready: 8 of 8
                                                    reached the logic, so a transfer was taken at that  unanswered before the fix, none
                                                    edge and never answered. Fix: each ready output is  after); ``make proof`` (no AXI4 ready
                                                    gated by the registered reset, which reaches the    with reset high; an unreset copy
                                                    logic one edge later.                               fails)
92  ``rst_n`` 2 to 10 cycles into a wake,  serious  Reset wait entered parked as soon as the            ``test=reset`` (nine wakes against a
    before the acknowledge.                         synchronized acknowledge equalled the request, so   plain wake)
                                                    the 16 settling cycles of waking never ran and the
                                                    readies rose 16 edges after the acknowledge instead
                                                    of 31. Fix: after a reset with the request high the
                                                    sequencer passes waking with its count cleared.
93  Lane and command requests in the two   minor    ``por_n`` closes the clamps at once, but the lane   Not covered by a case of its own;
    edges before ``por_n`` reaches the              and command readies stay high until the             ``test=reset`` (``por_n`` alone in
    logic.                                          synchronized reset rises, so a request taken at the mid-traffic) passes with such requests
                                                    pins in those edges never reaches the block.        counted as in flight
                                                    ``por_n`` is the chip's power-on reset, which also
                                                    resets the lanes. Left as it is and stated in the
                                                    interface specification.
=== ====================================== ======== =================================================== ======================================

Review of the flush, arbitration and write-fence changes
--------------------------------------------------------

Rows 94 to 97 are the faults that the next change mends. Each of rows 94
to 96 has a case that fails on the RTL of commit 5bee16d and passes after
the change. Row 97 is judged by the layout runs.

=== ====================================== ======== =================================================== ======================================
#   case                                   severity finding and fix                                     covered by
=== ====================================== ======== =================================================== ======================================
94  A vector store whose command has       serious  The burst unit raised ``cmd_ready`` once the last   ``test=reset`` (108 resets 0 to 8
    ended, then ``rst_n`` alone.                    row was in its issue register, but the row could    cycles after ``cmd_ready`` rose: 76
                                                    still wait in the slice's skid behind an older      lost before the fix, none after)
                                                    load to its word. The reset stopped the slice
                                                    clocks and ``srst`` dropped the row at the next
                                                    start. Fix: a reset that finds the slices running
                                                    with the rail on holds their clock on for 20
                                                    cycles with ``flush`` high, in which the queues
                                                    drop their requests and the skid finishes every
                                                    stream request. The restart keeps its timing.
95  One tag's or lane's back-to-back       serious  The slice arbiter rotated the tag order by one      ``test=ordering`` (one lane's and two
    partial stores to one bank.                     each cycle, and a bank that serves                  tags' partial stores on one bank:
                                                    read-modify-writes is free every second cycle, so   loads answered within 200 cycles and
                                                    the tags of one parity took every grant (loads      no lane held for longer; up to 2,955
                                                    waited up to 2,955 cycles). Behind it, the          and 3,180 cycles before the fix, 36
                                                    crossbar's pointer, which moved to the lane after   and 7 after)
                                                    the winner, let two lanes of one tag lose every
                                                    turn while two tags' credits came back in turn.
                                                    Fix: the slice arbiter orders the tags by their
                                                    last grant, which grants an eligible head
                                                    within eight cycles in which it can go, and the
                                                    crossbar's first place stays on a lane while its
                                                    head waits only for a credit or a return slot.
96  A DMA write beside a busy vector       moderate The write fence of row 89's first fix sent two      ``test=dma`` (16-beat write beside a
    stream.                                         more stream requests after the last beat, and       1,024-row load: 319 cycles from the
                                                    beside a busy stream each waited up to 17 cycles,   offer to BVALID before the fix, 279
                                                    so a burst of n beats took up to 17 (n + 2) cycles  after, 288 allowed)
                                                    of the stream port against the stated 17 n. Fix:
                                                    the fence goes, since row 94's flush keeps every
                                                    taken write across a reset.
97  The 1.2 GHz grade's timing after the   moderate Flat timing missed setup by 18.1 ps on the AXI4     ``g1200_route_42`` (README, section
    reset changes' layout.                          read outputs and hold by 3.7 ps on ``axi_rready``   After Release 2.0)
                                                    and by 1.9 ps on ``csr_irq`` in shift, and the
                                                    top's setup was +0.5 ps, against the stated -6.8,
                                                    met and +2.3 ps. Cause: the slices' registers came
                                                    out 16 ps earlier than the clock tree's estimate
                                                    and the top's 19 ps after them, which flat timing
                                                    charges to every port, and hold repair delayed the
                                                    AXI4 handshake inputs' whole select trees. Fix: the
                                                    top's registers aim 18 ps before the estimate, the
                                                    AXI4 outputs get 25 ps of flow margin, and the
                                                    routed ECO moves hold buffers from the inputs'
                                                    roots and from an end's own pin onto the short
                                                    branches.
=== ====================================== ======== =================================================== ======================================
