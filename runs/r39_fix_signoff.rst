Run 39: sign-off of release 2.2
===============================

``make eco-signoff THREADS=4 SIGNOFF_FLAGS="--record -j 10"`` on run 38's
fix (commit 835d2d2, 77 minutes). The sign-off command ran release 2.2's
configuration whole on the patched bench and model and ended::

    SIGNOFF PASS rxcorr-2.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote its 17 figures to ``runs/signoff.csv``. The frozen table against
release 2.1's final DEF and the fix's goals::

    pass ports, pins, pin_order, outline, base_layers, placement, clock_tree (spare_074_flop_b excepted)
    pass layer/V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

Against run 36, release 2.1's sign-off:

+-------------------------------------+---------------------------+---------------------------+
| Figure                              | Run 36 (release 2.1)      | Run 39 (release 2.2)      |
+=====================================+===========================+===========================+
| Setup, func, SS / TT / FF           | +48.3 / +211.6 / +248.1   | +48.3 / +211.6 / +247.8   |
+-------------------------------------+---------------------------+---------------------------+
| Hold, func, SS / TT / FF            | +35.7 / +23.3 / +9.8      | +35.7 / +23.3 / +9.8      |
+-------------------------------------+---------------------------+---------------------------+
| Setup, shift, SS / TT / FF          | +5,044.0 / +5,586.9 /     | +5,044.0 / +5,586.9 /     |
|                                     | +5,889.4                  | +5,888.7                  |
+-------------------------------------+---------------------------+---------------------------+
| Hold, shift, SS / TT / FF           | +31.7 / +17.0 / +7.6      | +31.7 / +17.0 / +7.6      |
+-------------------------------------+---------------------------+---------------------------+
| Hold at FF on the ring inputs       | +16.49 (ring_in_data[4]), | +16.47, +18.59, +33.47    |
| (flat, worst, ring_in_valid,        | +18.60, +30.09            |                           |
| ring_in_data[0])                    |                           |                           |
+-------------------------------------+---------------------------+---------------------------+
| clk_ring sinks, insertion SS / FF,  | 635, 298.2 / 181.3, 3.4 / | 636, 298.2 / 181.3, 3.4 / |
| skew SS / FF                        | 3.6                       | 3.6                       |
+-------------------------------------+---------------------------+---------------------------+
| Crossing skew, SS / FF / shift      | 16.1 / 10.0 / 9.8         | 16.1 / 10.0 / 9.8         |
+-------------------------------------+---------------------------+---------------------------+
| Power at TT                         | 96.4 mW                   | 96.4 mW                   |
+-------------------------------------+---------------------------+---------------------------+
| Drop, VDD / VSS                     | 1.372% / 1.228%           | 1.372% / 1.228%           |
+-------------------------------------+---------------------------+---------------------------+
| LVS                                 | 0 opens of 53,711 nets    | 0 opens of 53,727 nets    |
+-------------------------------------+---------------------------+---------------------------+
| Coverage, lines / branches          | 608 of 610 / 239 of 240   | 614 of 616 / 243 of 244   |
+-------------------------------------+---------------------------+---------------------------+

Times are in ps. The worst paths are release 2.1's: the frame status logic
runs on clk_ring (10 ns), and its deepest path, from the parser's registers
through five gates to the flop, is far from any limit. The worst setup and
hold at each corner moved by at most 0.7 ps. ``ring_in_data[0]`` gained
3.4 ps of hold at FF, since its path to ``ring_out_data[0]`` now passes the
XOR2.

The project's own checks on the fix followed:

- passed: the rerouted nets (42, the fix's list), the masks (M2, V1, V2,
  M3, V3, M4, V4, M5 differ; M1 does not), scan flush of all eight chains
  with ``eco/scan_chains.tsv`` (chain 4 at 1,465, inverted), four-state
  reset, clocks, layout figures, latency at two offsets (184), drop split,
  spare check and endpoint check with the used-spare list, and the ring of
  sixteen on the patched copy;
- failed: the view check, on the ring input hold arcs as in release 2.1
  (SS: ``ring_in_data[1]`` -38.07 ps, ``ring_in_data[0]`` -14.04 ps; FF
  -19.96 and -7.71 ps; TT -27.35 and -10.07 ps), every one pessimistic, which
  the side check passed;
- failed: the view check's case, which read release 2.1's tables while the
  scaled model was timed on the fix's abstract. The two cases now take the
  build folder of the layout under check, and passed on both layouts;
- no answer: the equivalence check of the fix's routed netlist against the
  patched RTL (exit 2 after 14 minutes). It paired no register with
  ``spare_074_flop_b``, which holds ``frame_cut`` under a spare's name, and
  left ``ring_out_data[0]`` and ``[4]`` undecided. Hints from release 2.1's
  synthesis, mode settled, a search over moved registers, and both resets
  named in modes reset and replace gave the same.
  Sign-off's own equivalence checks against the patched synthesis and the
  patched RTL passed.
