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
4   Responses with one tag from two        serious  The response carries the slice (``laneN_rsp_       ``test=throughput`` and
    slices could not be told apart.                 slice``); order is kept per lane, tag and slice.    ``test=random``, scored per lane,
                                                                                                        tag and slice
5   A registered queue-ready overflowed    serious  Credits per slice and tag in the crossbar, and      ``test=ordering`` (one tag queue
    a tag queue when four lanes sent to             one dequeue pulse a tag from the slice              filled from four lanes)
    it at once.                                     (``mt_q_deq``).
6   ``lite_clk`` had no phase relation     serious  ``lite_phase`` drives the divider gate's enable,    ``test=reset`` (``lite_clk`` edges
    to the chip's 500 MHz clock after a             and no reset touches ``lite_clk``.                  against ``lite_phase`` after every
    reset, so register-port budgets                                                                     reset); timing of ``lite_phase``
    could not be met.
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
    upset clk-domain registers that stay            the clamp register take ``por_n`` asynchronously.   the crossing check at sign-off
    out of reset.
=== ====================================== ======== =================================================== ======================================
