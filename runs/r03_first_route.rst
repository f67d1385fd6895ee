Run 03: first clock tree and routing
====================================

The placement of run 02 was taken through the clock tree, timing repair in
both modes at SS and FF, routing, fill and GDS.

Two causes were found and fixed in the tree step before the figures below:

- The inverter after each divider register also fed the divider's next-state
  logic across the die, which put about 400 ps between the register and its
  clock mux. Each mux now takes its own inverter beside the register.
- The tree builder followed the bypass delay chains and balanced the divided
  clocks through the test path. The divider, the delay chains and the macro
  clock pins are now held off the nets while the trees are built, and each
  macro pin then gets a copy of its nearest leaf buffer.

Results from the final report::

    slow       max worst     47.8  total        0.0 ps
    fast       min worst      8.1  total        0.0 ps
    clk_f     slow         3934    302.5    305.6    311.5      9.0
    clk_q     slow         4171    294.4    302.4    308.4     14.0
    clk_f clk_q slow   17.1  fast   10.6
    cells: 43444 logic and registers, 533 clock tree, 2705 hold buffers, 10 macros

======================== ========= =========
Figure                   Target    Run 03
======================== ========= =========
Insertion clk_f (SS)     350 ps    312 ps
Insertion clk_h, clk_q   420 ps    308 ps
Skew within a clock      80 ps     14 ps
Skew at crossings        80 ps     17 ps
Setup, SS                0         +47.8 ps
Hold, FF                 0         +8.1 ps
Router violations        0         0
======================== ========= =========

A partial sign-off run on this layout passed slack, clocks, electrical,
placement and routing (setup 56.8 ps, hold 6.2 ps, clock slew 30.8 ps, port
skew 10.3 ps). DRC, LVS, power and IR drop were not run on it. The RTL has
changed since (the envelope beam reset and the ring's cut frames), so this
layout is not the one handed off.

Weak points noted and left: hold at FF is thin (6 to 8 ps), and clk_ring's
tree is 130 ps shorter than the core trees in the functional mode, where it is
asynchronous and not balanced.
