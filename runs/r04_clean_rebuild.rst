Run 04: clean rebuild of the full flow
======================================

After the RTL fixes that the bench and the reset check called for (the
envelope beam reset, the ring's cut frames), the flow was run from an empty
build folder with ``make`` at eight threads. It took 3.5 minutes from RTL to
GDS and hand-off views.

The first attempt showed that placement's timing repairs had removed three of
the four buffers of the clk_ring bypass delay chain (``u_clocks.u_delay_r``);
the clk_h and clk_q chains survived. Synthesis had kept all four, so the loss
was in the layout. The chains are now kept through placement and released to
the clock tree step, which sizes them with the root. Two more attempts were
needed because the clock tree step rewires and resizes those cells, which a
kept cell refuses (ODB-0370, ODB-0368).

======================== ========= ================ ================
Figure                   Target    Chain cut (4a)   Chain kept (4)
======================== ========= ================ ================
Setup, SS                0         +48.9 ps         +55.7 ps
Hold, FF                 0         +6.8 ps          +7.9 ps
Hold, FF, shift          0         +6.8 ps          +6.9 ps
Insertion clk_f, SS      350 ps    280 ps           290 ps
Insertion clk_h, SS      420 ps    278 ps           304 ps
Crossing skew, SS        80 ps     21.3 ps          21.4 ps
Shift-mode skew, SS      80 ps     19.6 ps          18.1 ps
Hold buffers             none      2,531            2,719
======================== ========= ================ ================

From the final report::

    router check: 0 violations
    slow       max worst     55.7  total        0.0 ps
    fast       min worst      7.9  total        0.0 ps
    clk_f clk_h slow   21.4  fast   18.3
    cells: 43162 logic and registers, 388 clock tree, 2719 hold buffers, 10 macros

The hold margin at FF stays under 10 ps in both modes, and the sign-off's own
extraction read about 2 ps less on run 03; it is the figure to watch. The
whole sign-off run on this layout is recorded in run 05.
