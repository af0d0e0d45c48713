g1200_route_16: a later DMA branch and a hold margin on the AXI4 inputs
=======================================================================

This run put one buffer ahead of the DMA engine's clock gate and also
gave the flow a minimum input delay of -20 ps on every AXI4 input, so
that it would repair hold against the earlier port reference that the
flat check takes in func (hold -14.7 ps in ``g1200_route_14``).

The clock tree stage then missed hold by 72.4 ps at SS and 46.5 ps at
FF, with 818 ends: the hold repair put in 1,604 buffers and took them
back because setup did not win the slack back. The worst setup end,
``axi_rready`` to ``u_dma.head_be[7]`` at -15.1 ps, carried a 43 ps hold
buffer on the input, while the later branch had moved its capture 34 ps
later (the engine's registers at 528.7 ps early, against 495 ps). The
margin costs more on the ``axi_rready`` paths than the branch gains, so
the run was stopped during routing and the margin taken out. The later
branch stays for the next run. No final figures or Vt mix exist for this
run.
