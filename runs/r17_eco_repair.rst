Run 17: scan by clock tree and a repair stage
=============================================

Run 16 with the scan stitching that prefers the new register's own clock
tree and with the repair stage (``flow/eco_repair.tcl``) on extracted wires.
The hold floor is read from release 1.0's flow report: 10.5 ps at FF in
functional mode and 7.5 ps in shift mode.

Every new register found a flop of its own tree with room. The longest
chain (chain 7, 1,461) grew by 3, within the share of 5:

    scan chain lengths after:  1465 1465 1465 1465 1465 1465 1460 1464

The repair stage added 3 hold buffers. The flow's extraction gave hold at
FF of +10.9 ps functional and +8.2 ps shift.

Sign-off on this layout, all checks but the bench group
(``--only``, folder ``build/signoff/eco-try1``), passed size, structure,
grid, placement, equivalence with the patched synthesis, the RTL
comparison, crossings, parasitics, slack, corners, frozen, macros, LVS,
routing, exceptions, constraints, clocks, power, IR (2.34%) and DRC (0
markers beyond the stock rules). It failed electrical::

    fail slew/func/SS: 416 pins over; worst eco_46331_/A2 0.4737 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between:
         ring_in_data[1], ring_in_data[6], ring_in_data[7]

The copied cones carry the fanout that synthesis left, while the release's
own nets were buffered by the placement's repair. And in the release those
three ports drive a hold buffer (HB1xp67) where the others drive a BUF, so
the stage, which looked for a BUF, joined the new gates to the port net
itself.

Fixes for run 18: a slew and capacitance repair before and after the
timing repairs, and new gates join the first net behind a port's buffers of
either kind.

Sign-off's ECO figures on this layout: cells added 677, removed 483,
resized 0, moved 0, nets rerouted 2,013. Of the release's nets 853 have
other wires than in release 1.0, 12 of them clock nets, all leaves: 11
leaves that took a new register and one beside them. No trunk moved.
