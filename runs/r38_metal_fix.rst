Run 38: the metal-only fix of release 2.2
=========================================

``make eco THREADS=4`` on release 2.1's routed database (run 35's layout),
with the spare map of commit bf49996 and the stage ``flow/eco_spares.tcl``.
The stage reconnects the map's spares, destroys the wires of the release
nets that gain or lose a pin, and routes only the fix's nets. Five tries
decided how the route is held to the fix's layers and nets. Each takes
about 90 s.

+-----+------------------------------------------+--------------------------------------------+
| Try | Route settings                           | Result                                     |
+=====+==========================================+============================================+
| 1   | global route M2 to M5, detailed route    | 7,668 violations after the first           |
|     | with M5 as the top layer                 | iteration (7,415 fixed spacing on M2 along |
|     |                                          | other nets' M6 wires), stopped             |
+-----+------------------------------------------+--------------------------------------------+
| 2   | detailed route with M7 as the top        | 0 violations, but ``read_now`` has a wire  |
|     |                                          | on M6                                      |
+-----+------------------------------------------+--------------------------------------------+
| 3   | global routes ending on M4               | 0 violations, six of the fix's nets on M6  |
|     |                                          | or M7                                      |
+-----+------------------------------------------+--------------------------------------------+
| 4   | ``set_net_routing -layers M2-M5`` on the | 0 violations, every fix net on M2 to M5;   |
|     | fix's nets, every other net dont_touch,  | one release net outside the list           |
|     | the fix's nets first                     | (``_000209_``) jogged                      |
+-----+------------------------------------------+--------------------------------------------+
| 5   | as 4, the AND2 of the cut term taken     | 0 violations, 42 nets rerouted, every      |
|     | from group 073                           | other net as in release 2.1                |
+-----+------------------------------------------+--------------------------------------------+

The detailed router routes anew every net that has wire above its top
layer, so with M5 as the top it took up every net with M6 or M7 wiring and
did not converge. With M7 as the top it left the fix's guides where that
was shorter (``read_now`` went up to M6 over the parser), and guides ending
on M4 made it worse, not better. The per-net layer range held the fix's
nets within M5.

In try 4 the router moved ``_000209_``, a release net in chain 3, by one
M3 track where it ran over the input pins of ``spare_074_ao22``. Its wiring
lay within the fix's layers, so it could have been taken into the list, but
then the list would no longer be the fix's own. The AND2 was taken from the
next group instead (``spare_073_ao22``, 18 um to the west), and no other
net moved.

The stage's report of try 5::

    spares used 16, pins reconnected 56, nets rerouted 42 (26 release nets, 16 new)

``make eco-rerouted`` then found exactly those 42 nets with other wires and
the special nets unchanged. The finishing stage gave 0 router violations
and the same worst slacks as release 2.1 in its flow report (func SS
+42.7 ps setup, FF +10.1 ps hold, shift FF +8.2 ps hold); clk_ring has 636
sinks instead of 635 and the same latency.

The spare check then failed on five tie cells: a used gate keeps its
unnamed inputs on its group's tie, so those ties drive a used cell, which
the check allows only for used spares. The five ties were added to the map
and the used-spare list (21 used spares), the stage gave the same layout,
and the spare check passed.
