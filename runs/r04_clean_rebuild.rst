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

The project's own checks (``make checks``) ran on this layout at the end of
the session: the scan shift through all eight chains, the four-state reset
check, the SLVT share (2.3% of the final cells), utilization, pin sides and
the M7 reservation passed. The clock check's table, per mode and corner, with
register counts, minimum and maximum insertion, spread and clock-pin slew,
and for each ratio pair the worst difference between launch and capture
clock arrival at the crossing registers::

    func   ss  clk_f       3942      289.1      297.6      8.5      38.8  ok
    func   ss  clk_h       2950      308.4      313.1      4.7      38.5  ok
    func   ss  clk_q       4173      294.6      308.5     13.9      37.9  ok
    func   ss  clk_ring     626      177.2      180.4      3.2      36.7  ok
    func   ss  divider        2       24.8       24.9      0.0      10.0  ok
    func   ss  f/h         3112 pairs, worst launch minus capture    21.2 ps  ok
    func   ss  f/q         1755 pairs, worst launch minus capture    16.0 ps  ok
    func   ss  h/q          742 pairs, worst launch minus capture    13.7 ps  ok
    func   ff  clk_f       3942      179.7      188.6      9.0      26.0  ok
    func   ff  clk_h       2950      194.9      199.5      4.7      23.6  ok
    func   ff  clk_q       4173      184.2      193.7      9.5      25.1  ok
    func   ff  clk_ring     626      117.1      120.9      3.8      24.2  ok
    func   ff  divider        2       14.9       14.9      0.0       6.5  ok
    func   ff  f/h         3112 pairs, worst launch minus capture   -17.6 ps  ok
    func   ff  f/q         1755 pairs, worst launch minus capture    12.0 ps  ok
    func   ff  h/q          742 pairs, worst launch minus capture    11.9 ps  ok
    shift  ss  clk_f       3942      289.1      297.6      8.5      38.8  ok
    shift  ss  clk_h       2950      303.3      308.0      4.7      38.5  ok
    shift  ss  clk_q       4173      289.1      303.0     13.9      37.9  ok
    shift  ss  clk_ring     626      302.0      305.2      3.2      36.7  ok
    shift  ss  divider        2       24.8       24.9      0.0      10.0  ok
    shift  ss  f/h         3112 pairs, worst launch minus capture    16.1 ps  ok
    shift  ss  f/q         1755 pairs, worst launch minus capture    10.4 ps  ok
    shift  ss  h/q          742 pairs, worst launch minus capture    14.0 ps  ok
    shift  ff  clk_f       3942      179.7      188.6      9.0      26.0  ok
    shift  ff  clk_h       2950      193.9      198.6      4.7      23.6  ok
    shift  ff  clk_q       4173      183.2      192.7      9.5      25.1  ok
    shift  ff  clk_ring     626      182.3      186.1      3.8      24.2  ok
    shift  ff  divider        2       14.9       14.9      0.0       6.5  ok
    shift  ff  f/h         3112 pairs, worst launch minus capture   -16.6 ps  ok
    shift  ff  f/q         1755 pairs, worst launch minus capture    10.9 ps  ok
    shift  ff  h/q          742 pairs, worst launch minus capture    12.0 ps  ok
