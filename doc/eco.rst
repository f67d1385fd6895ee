rxcorr ECO notes
================

Release 2.2 adds the frame status register at 0xC3 (interface
specification, Frame status) to the frozen release 2.1 as a metal-only fix.
It is built from release 2.1's spare cells in the metal and via layers
alone, so that release 2.1's base masks serve again. While release 2.2 is
built, ``rtl/``, ``model/``, ``tb/``, the constraints and the flow stages
stay as in release 2.1, and ``make`` still rebuilds release 2.1's routed
database bit for bit. The fix is a stage on that database.

Releases 2.2.1 and 2.2.2 are laid out anew from ``rtl/``, which holds the frame status
register, so this fix is no longer built and its make targets are gone. The
patches and tables in ``eco/``, ``flow/eco_spares.tcl``, ``scripts/eco/``,
the fix's cases and ``signoff/rxcorr_eco.toml`` stay in the tree as the
record of release 2.2, and they run at commit f64f8ad (``make eco`` and
``make eco-signoff``, with the targets named below). The checks' used-spare
list and the mask comparison (``make check-masks``) serve a later fix.

Sources
-------

The RTL, reference model and testbench changes are patches in ``eco/``.
``make eco-src`` copies ``rtl/``, ``model/``, ``tb/`` and ``design.json`` to
``build/eco/src`` and applies them there. Release 2.2's sign-off
configuration, ``signoff/rxcorr_eco.toml``, reads that copy and shares the
macros, modes, crossings and scan settings with release 2.1's through
``signoff/rxcorr_shared.toml``.

+--------------------------+-----------------------------------------------------+
| File                     | Content                                             |
+==========================+=====================================================+
| ``eco/rtl.patch``        | ``frame_cut`` and the 0xC3 read value in the ring   |
|                          | stage                                               |
+--------------------------+-----------------------------------------------------+
| ``eco/model.patch``      | the frame status register in the reference model    |
+--------------------------+-----------------------------------------------------+
| ``eco/bench.patch``      | the frame status cases in the ``apply`` run and in  |
|                          | the ring of sixteen                                 |
+--------------------------+-----------------------------------------------------+
| ``eco/spares_map.tsv``   | the spare cells of the fix, gate by gate            |
+--------------------------+-----------------------------------------------------+
| ``eco/spares_used.txt``  | the used-spare list that the checks read            |
+--------------------------+-----------------------------------------------------+
| ``eco/scan_chains.tsv``  | chain lengths with the frame_cut flop on chain 4    |
+--------------------------+-----------------------------------------------------+

The patched RTL is synthesized with release 1.0's script and settings
(``build/eco/1_synth.v``). The layout does not use that netlist. Sign-off
proves the fix's final netlist equal to it and to the patched RTL.

Logic from spares
-----------------

The function is mapped by hand onto release 2.1's nets. The frame parser's
registers give their inverted outputs (the scan flop has only QN), and the
release netlist already holds a few useful terms, which a truth-table search
over the parser's registers and the ring inputs found:

- ``read_now`` (the AND4 that selects the read byte) and its complement,
- ``ring_in_valid & !ring_reset``, the D input of ``in_frame``,
- the address terms ``address[4:1] == 1`` and ``address[7] & !address[5] &
  !address[4]``, as complements.

Fifteen gates and one flop from four groups next to the parser (066, 073,
074 and 078) build the rest. Spare gate inputs are tied high in release
2.1, so an OAI21 with B left high is a NOR2, an AOI21 with A2 left high is a
NOR2, and an AO22 with B2 moved to the group's low tie is an AND2. The five
tie cells that hold such inputs are used spares too, since they now drive
used gates, so the fix uses 21 spares.

+----------------+-------------------------------------------------------------+
| Term           | Gates                                                       |
+================+=============================================================+
| frame cut now  | ``in_frame & frame_addressed``, ``position != 3``,          |
|                | ``!(frame_op[0] & frame_broadcast)``, ``!frame_op[1]`` and  |
|                | the idle cycle, in five NOR2, an AND2 and a NAND2           |
+----------------+-------------------------------------------------------------+
| frame_cut next | an AOI21 of ``frame_cut``, the cut and the ring reset       |
+----------------+-------------------------------------------------------------+
| frame_cut      | ``spare_074_flop_b``                                        |
+----------------+-------------------------------------------------------------+
| read of 0xC3   | two NOR2 and an AND2 for the address, a NAND2 with          |
|                | ``read_now``                                                |
+----------------+-------------------------------------------------------------+
| read data      | a NOR2 for bit 0, an XOR2 into ``ring_out_data[0]`` and an  |
|                | XNOR2 into ``ring_out_data[4]``                             |
+----------------+-------------------------------------------------------------+

A read of 0xC3 returned 0 before, so the old next value of
``ring_out_data[0]`` and ``[4]`` is 0 whenever the new term is 1, and an
XOR2 serves as the OR that a spare group lacks. Sign-off's equivalence
checks prove the map against the patched synthesis and the patched RTL.

The flop takes its clock from ``clknet_leaf_5__012293_``, the output net of
the clk_ring leaf buffer that clocks the frame parser's registers. The ring
clock mux output would clock it about 100 ps early (design review, P3). The
flop is stitched into chain 4 in front of
``u_ring.g_entry[21].g_stored.value[1]``, on the same leaf, so the new scan
hop has no skew. Its SI takes that register's old SI net and its SE that
register's enable. Chain 4 grows from 1,464 to 1,465 registers and now
complements the bit shifted in, like chains 1 to 3 and 5 to 7 (design
review, P5).

.. image:: eco_spares.png
   :width: 300

The picture (``make eco-picture``, drawn by ``scripts/eco/picture.py`` from
the fix's final DEF of run 38) shows the 21 used spares in red among the
other spare cells in blue, with the macros in grey. They lie near the ring
pins on the north edge.

Stage
-----

+------------------+-------------------------------+------------------------------+
| Target           | Script                        | Result in ``build/eco``      |
+==================+===============================+==============================+
| ``eco``          | ``flow/eco_spares.tcl``       | ``7_1_eco_connect.odb``,     |
|                  |                               | ``7_2_eco_route.odb`` and    |
|                  |                               | the net list                 |
|                  |                               | ``7_1_eco_nets.txt``         |
+------------------+-------------------------------+------------------------------+
|                  | release 2.1's finishing stage | ``6_final.odb``, DEF, GDS,   |
|                  | and GDS merge                 | netlist, SPEF                |
+------------------+-------------------------------+------------------------------+
| ``eco-rerouted`` | ``scripts/eco/rerouted.py``   | the nets whose wires differ  |
|                  |                               | from release 2.1's           |
+------------------+-------------------------------+------------------------------+

``flow/eco_spares.tcl`` reads the map and resolves every ``INSTANCE/PIN``
to release 2.1's net before any pin moves. It stops when a row names a cell
that is not a spare or not in the used-spare list, when a new net has other
than one driver, or when a net that the fix touches has wiring outside M2
to M5 and V1 to V4 in release 2.1 (design review, P6). It then reconnects
the pins, destroys the wires of the 26 release nets that gain or lose a pin
and creates the 16 new nets. No instance is added, removed, moved, flipped
or resized, and fill and taps stay. The stage checks the instance count.

Only the fix's 42 nets are routed:

- The global router routes them incrementally on M2 to M5, and
  ``set_net_routing`` keeps them there.
- The detailed router keeps M7 as its top layer, since it routes anew every
  net with wire above its top layer. With M5 as its top it reported over
  7,000 false spacing violations along the release's M6 wires.
- The fix's nets go first, and every other net is dont_touch during the
  route so that its wires stay. One neighbour (``_000209_``) was still moved
  by a jog over the pins of ``spare_074_ao22``, so that AND2 was taken from
  group 073 instead, and no other net moved.
- The stage then checks that every net of the fix lies on M2 to M5 with vias
  up to VIA45, that the antenna check finds nothing, and that the router
  left no violation.

``make eco-rerouted`` compares the final DEFs net by net and fails when a
net outside the list has other wires or the special nets differ. Its case
``rerouted_neighbour`` is a moved neighbour.

Masks
-----

The GDS of release 2.2 is compared with release 2.1's layer by layer
(``make eco-masks``). The layers that differ are the hand-off's list of new
masks, and the comparison fails when a layer outside M1 to M5 and V1 to V4
differs. Its case ``gds_cell_moved`` moves one cell in release 2.1's GDS
and must fail on the base layers.

Frozen table
------------

Release 2.2's sign-off configuration compares the final layout with release
2.1's final DEF. It keeps the ports, pin shapes, pin order, outline, base
layers (cells, places and fill), placement and clock tree, and freezes every
layer from V5 up. V5 is frozen because a VIA56 also lies on M6, and M1 is
left open because each used output pin takes a new VIA12 with its M1 pad
(design review, P1). The clock tree's one exception is the new sink,
``spare_074_flop_b``. The fix's goals are no cell added, removed, moved or
resized and exactly 42 rerouted nets.

Sign-off
--------

``make eco-signoff`` runs the sign-off command on release 2.2's
configuration and then the project's own checks on the fix: the rerouted
nets, the masks, the release checks with ``eco/spares_used.txt`` and
``eco/scan_chains.tsv``, the ring of sixteen on the patched copy and the
view checks. Run 39 gave ``SIGNOFF PASS`` with the fix's goals and every
frozen item, and every figure of release 2.1 again within 0.7 ps.

The project's equivalence check of the fix's routed netlist against the
patched RTL gives no answer. It pairs no register with
``spare_074_flop_b``, which holds ``frame_cut`` under a spare's name, and
leaves the next values of ``ring_out_data[0]`` and ``[4]`` undecided, with
hints from release 2.1's synthesis and in every mode tried. Sign-off's
equivalence with the patched synthesis and its RTL comparison pass on the
same netlist. ``make eco-netlist-run`` stands in: the patched bench's
``apply`` run, with every frame status case, must pass on the fix's
netlist and fail on release 2.1's.

Release 1.1
-----------

Release 1.1, the channel mute, was a functional ECO on release 1.0's routed
database: the patched cones were copied from a second synthesis, placed on
the locked release cells, routed with their neighbours and repaired. Its
stages, which reroute whole nets up to M7, are retired, and release 1.1 is
built from its release commit, which the README names. Its record is in
runs 16 to 21.
