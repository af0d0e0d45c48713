Power sequencer
===============

The power sequencer (``vmu_sequencer``) sits in the always-on top on
``clk`` and moves the block between its three stable states, off, parked
and running, toward the target that software writes to PWR_CTRL. It owns
the slice clamps, the slices' synchronous reset ``srst``, the slice clock
enable, the clock enable of the crossbar and burst unit, the three port
enables and the rail request ``vx_pwr_req`` to the package regulator.
What is seen at the ports and registers is given in the interface
specification (section Power states). This document adds how the
sequencer does it, cycle by cycle.

Every control leaves the sequencer from a register, so the clamps and
clock enables never glitch. One 5-bit counter times every step. The state
register holds the code that PWR_STATUS shows.

States
------

===== ============= ========================================================
code  state         what the sequencer does in it
===== ============= ========================================================
0     off           waits for a target other than off
1     waking        request high, waits for the acknowledge, then settles
2     parked        waits for a target other than parked
3     starting      slice clocks on, ``srst`` held, then clamps opened
4     running       waits for a target below running
5     parking       ports closed, drains the top and the slices, then
                    clamps, ``srst`` and clock stop
6     powering off  request low, waits for the acknowledge to fall
7     reset wait    after ``rst``, goes to waking if the request is high,
                    otherwise waits for the acknowledge to fall
===== ============= ========================================================

The target is read only in the three stable states. A step that has begun
always runs to its end, and a target written during it takes effect at
the next stable state. Target 2 and target 3 both mean running.

Steps and timing
----------------

The table below is the sequencer's timing, which is handed over with the
block. Edge 0 of a step is the ``clk`` edge at which the sequencer leaves
the stable state, in other words the first edge at which it samples the
new target there. When the sequencer is in a stable state as the
PWR_CTRL write is accepted, edge 0 is the ``clk`` edge after the
``lite_clk`` edge that accepts it. After a reset, edge 0 is the first
edge that samples ``rst`` low. Every count is in ``clk`` cycles of 1 ns.

========== ================================================== ==========================================
step       event                                              edge
========== ================================================== ==========================================
park       state 5; ``lanes_open`` and ``scratch_open`` fall  0
           ``vst_open`` falls                                 first edge that samples ``vector_busy`` low
           clamps close, ``srst`` rises                       8th edge in a row that samples ``top_busy``
                                                              low and all four ``slice_idle`` high
           ``slice_clk_en`` falls, state 2                    4 edges after the clamps close
power off  state 6; ``vx_pwr_req`` falls                      0
           state 0                                            first edge that samples the synchronized
                                                              acknowledge low
wake       state 1; ``vx_pwr_req`` rises                      0
           state 2                                            16th edge that samples the synchronized
                                                              acknowledge high
start      state 3; ``slice_clk_en`` rises                    0
           ``srst`` falls                                     8
           clamps open                                        10
           state 4; ``lanes_open``, ``vst_open`` and          11
           ``scratch_open`` rise
reset      request high: state 1, count cleared               0
           request high: state 2                              16th edge after 0 that samples the
                                                              synchronized acknowledge high
           request low: state 0                               first edge from 0 on that samples the
                                                              synchronized acknowledge low
           slices running: ``slice_flush`` rises              first edge that samples ``rst`` high
           ``slice_flush`` falls, ``srst`` rises and          20 edges after that, and no later than 16
           ``slice_clk_en`` falls                             after a reset of four edges
========== ================================================== ==========================================

The synchronized acknowledge is ``vx_pwr_ack`` after the two flops of
``vmu_sync2``, so it follows the pin by two to three edges. With no
traffic and idle slices a park takes 12 cycles and a start 11. A wake
takes the regulator's own time plus 2 to 3 cycles of synchronizer and 16
of settling. Going from running straight to off runs park and then power
off, and going from off to running runs wake and then start, each with
one cycle spent in parked between them. A reset while running with the
rail on returns through waking, parked and starting, and the ports open
again 28 cycles after edge 0 of the reset: 16 cycles of settling, one in
parked and 11 of the start.

The slice clock gate samples its enable while ``clk`` is low, so a slice
sees a clock edge at the end of every cycle in which ``slice_clk_en`` is
high. During a start the slices therefore get 8 edges with ``srst`` high
(edges 1 to 8) before it falls, and during a park they get 4 edges with
``srst`` high after the clamps close. The 8-cycle idle window is longer
than the round trip across the slice boundary, because ``idle`` leaves
each slice from a register and reaches the sequencer through the clamps
in the same cycle.

Ports in each state
-------------------

A value of 1 for ``clamp_pass`` means that the clamps pass the slice
signals. Where a port changes during a step, the table gives its value at
the start of the step and the timing table says when it changes.

============ === ====== ====== ======== ======= ======== ============ ==========
port         off waking parked starting running parking  powering     reset
                                                         off          wait
============ === ====== ====== ======== ======= ======== ============ ==========
vx_pwr_req   0   1      1      1        1       1        0            held
clamp_pass   0   0      0      0 then 1 1       1 then 0 0            0
slice_srst   1   1      1      1 then 0 0       0 then 1 1            1 (0 in a flush)
slice_flush  0   0      0      0        0       0        0            0 (1 in a flush)
slice_clk_en 0   0      0      1        1       1 then 0 0            0 (1 in a flush)
lane_clk_en  0   0      0      1        1       1        0            0
lanes_open   0   0      0      0        1       0        0            0
vst_open     0   0      0      0        1       1 then 0 0            0
scratch_open 0   0      0      0        1       0        0            0
============ === ====== ====== ======== ======= ======== ============ ==========

``lane_clk_en`` is decoded from the state register and opens the clock
gate of the crossbar and the burst unit. The top ORs its own reset into
that enable, so both units see their reset with the clock running. The
DMA engine keeps its own clock gate, and a burst that it accepted while
running finishes during the park with the lane-side clock still on,
because ``top_busy`` includes ``dma_busy``.

Resets
------

``rst`` is the top's synchronous reset (``rst_n`` or ``por_n`` after
their synchronizers). It puts the sequencer in reset wait with the clamps
closed and every port closed, whatever step was under way. It does not
touch ``vx_pwr_req``. When the slices are stopped or in ``srst``, or the
request is low, ``srst`` rises and the slice clocks stop at the same
edge.

A reset that finds the slices running, with the clock on, ``srst`` low
and the request high, flushes them first. For 20 edges from the first
that samples ``rst`` the slice clock stays on, ``srst`` stays low and
``slice_flush`` is high. The slices drop their queued microthread
requests and finish every stream request that they have taken, including
the one that the burst unit's issue register held at that edge (Scratchpad
slice, section Flush). At the 20th edge ``srst`` rises and the clock
stops. The clamps are closed throughout, so the top sees nothing of the
flush. A vector store whose command has ended and a DMA write burst that
has been answered are therefore in the scratchpad after any ``rst_n``
that leaves the rail on. The count runs on whether or not ``rst`` is
still high, and parked is left no earlier than the edge at which the
flush ends, at which a start keeps the clock on and raises ``srst``.
After the shortest reset (four edges) the flush ends at edge 16 after
edge 0, the edge at which the sequencer enters parked, so the restart
keeps its timing. At the
first edge that samples ``rst`` low, with the request high, the sequencer
enters waking with its count cleared. It then waits for the synchronized
acknowledge and the full 16 settling cycles before parked, whether the
reset came during a wake, while parked or while running, because a reset
may have cut a wake short. With the request low it stays in reset wait
until the synchronized acknowledge is low, and then enters off. From
there it moves toward the target as usual, and PWR_CTRL keeps its value
through ``rst_n``.

The rail request survives ``rst_n`` because a reset can come in the
middle of a regulator handshake. If ``rst_n`` cleared the request, a
reset while running would switch VDD_VX off under a scratchpad that
software expects to keep. If it set the request, a reset during power off
would raise the request before the acknowledge had fallen, and a wake
that followed could open the clamps on a rail that was still falling.
Keeping the request and waiting for the acknowledge to agree with it
avoids both cases.

Only ``por_rst_n`` clears the request. It comes from a synchronizer of
its own (``u_por_rail_sync``), whose two stages clear as soon as ``por_n``
falls and release at the second ``clk`` edge after it rises. The request
register clears asynchronously on it, and the same reset closes the clamp
register asynchronously, so the clamps close in the same instant as the
request falls, while ``rst`` reaches the rest of the sequencer two or
three edges later. These two registers and the two stages of
``u_por_rail_sync`` are the only flops of the top with an asynchronous
reset, and the two registers are kept out of the scan chains. After
``por_n`` the sequencer waits for the acknowledge to fall, enters off,
and then wakes and starts, since PWR_CTRL returns to 2.

Test mode
---------

With ``test_mode`` high, four outputs are forced after their registers:
``clamp_pass`` and ``vx_pwr_req`` to 1 and ``slice_srst`` and
``slice_flush`` to 0. The rail
is then on and the slices are free of the sequencer during scan, while
the state register and counter shift like any other flops.

Example
-------

The example below parks a running block, powers it off and wakes it to
running again, as seen in the unit testbench with a regulator that
answers 20 ns after each change of the request. Edges count from edge 0
of each step.

======= ========================================================================
edge    event
======= ========================================================================
park    target 1; a vector store still takes elements and the DMA engine
        finishes a burst
0       state 5: ``lanes_open`` and ``scratch_open`` fall
4       ``vector_busy`` was low at this edge, so ``vst_open`` falls
7 - 14  the top is drained and all slices idle for 8 edges
14      clamps close and ``srst`` rises
18      ``slice_clk_en`` falls, state 2 (parked)
off     target 0
0       state 6: ``vx_pwr_req`` falls
20      the regulator drops ``vx_pwr_ack``
22      the synchronized acknowledge falls
23      state 0 (off)
wake    target 2
0       state 1: ``vx_pwr_req`` rises
20      the regulator raises ``vx_pwr_ack``
22      the synchronized acknowledge rises
23 - 38 16 edges of settling
38      state 2 (parked)
39      state 3: ``slice_clk_en`` rises
47      ``srst`` falls
49      clamps open
50      state 4: the ports open
======= ========================================================================

Regulator requirements
----------------------

The regulator must raise the rail before it raises ``vx_pwr_ack`` and
drop it before it lowers ``vx_pwr_ack``, and it must keep ``vx_pwr_ack``
steady until the request changes again. The 16 settling cycles cover the
time between the acknowledge and a rail that is within its tolerance at
the slices. A rail that needs longer must delay its acknowledge.
