Run 35: a port buffer at the div_sync pin
=========================================

Run 34 showed ``div_sync`` running 101 um from its pin to its first cell,
a hold buffer that route-stage repair had put at the loads, and the timing
model reading its hold at SS 5.06 ps optimistic. The clock tree stage
already gives every switching input a buffer, but accepted any buffer as the
first load wherever it stood. It now also inserts one at the pin when a load
of the input's net stands more than 10 um from it (``port_buffer_reach`` in
the settings). Hold repair then works behind that buffer, and the port's own
net stays a few microns long. Of all the inputs only ``div_sync`` took a new
buffer.

The layout was built from synthesis to GDS with 4 threads in a folder of its
own (flow of commit 2eddfb3), and then again in ``build/rxcorr`` from the
committed scripts. Both DEFs are identical (sha256 04067d12...).

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 33            | Run 35            |
+=====================================+===================+===================+
| Cells at global placement with scan | 7,637.5 um2       | 7,637.5 um2       |
| (utilization)                       | (52.98%)          | (52.98%)          |
+-------------------------------------+-------------------+-------------------+
| Worst placed slack, ideal clocks    | -45.0 ps          | -45.0 ps          |
+-------------------------------------+-------------------+-------------------+
| Router violations                   | 0                 | 0                 |
+-------------------------------------+-------------------+-------------------+
| Clock-tree and hold buffers         | 366 and 3,054     | 366 and 3,145     |
+-------------------------------------+-------------------+-------------------+
| Flow's final setup / hold, SS       | +33.7 / +37.0 ps  | +42.7 / +35.9 ps  |
+-------------------------------------+-------------------+-------------------+
| Flow's final hold, FF, func / shift | +9.7 / +7.5 ps    | +10.1 / +8.2 ps   |
+-------------------------------------+-------------------+-------------------+
| ``div_sync`` port net               | 101 um, to a hold | at the pin, to    |
|                                     | buffer            | its port buffer   |
+-------------------------------------+-------------------+-------------------+

The view check on this layout (``make check-views``) no longer lists
``div_sync``. It still fails on the hold arcs of ``ring_in_data[0]`` and
``ring_in_data[1]``, which the model gives up to 37.5 ps less slack than flat
timing (SS, bit 1), and the safe-side check passes, since every arc over the
tolerance is pessimistic. Flat timing of bit 1 runs through an INVx1 that
repair left driving 6.9 fF at a 108 ps slew. Why the model writer's arc
comes out so much shorter was not found. Sign-off of this layout is run 36.
