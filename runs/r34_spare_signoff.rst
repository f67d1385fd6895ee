Run 34: sign-off of run 33 and the view check on it
===================================================

The sign-off command ran on run 33's layout with ``--record -j 10``
(``signoff run``, 38 minutes). It gave ``SIGNOFF PASS`` with 29 checks, and
its constraint checks passed with the spare flops' clock pins tied low: no
unclocked register and no unconstrained endpoint was reported, so no
exception and no clock for the spares was needed.

=================================== =================== ==================
Figure                              Run 30 (release     Run 34
                                    2.0 layout)
=================================== =================== ==================
Setup, func, SS / TT / FF           +40.8 / +221.3 /    +39.4 / +212.0 /
                                    +255.4 ps           +247.4 ps
Hold, func, SS / TT / FF            +34.7 / +19.0 /     +36.2 / +23.4 /
                                    +8.1 ps             +9.4 ps
Hold, shift, SS / TT / FF           +30.4 / +21.4 /     +35.5 / +19.9 /
                                    +9.9 ps             +8.1 ps
Power at TT                         96.0 mW             96.4 mW
Drop, VDD / VSS                     1.254% / 1.213%     1.347% / 1.229%
LVS                                 0 opens of 52,697   0 opens of 53,629
=================================== =================== ==================

The project's own checks passed on the same layout: scan flush of all eight
chains, the four-state reset, the clock check, the latency of 184 cycles at
both offsets, the spare check (farthest cell 13.821 um from a TIEHIx1) with
its six cases, and the endpoint check.

The view check failed, and so did the safe-side check that stands in for
it. With every corner's model written in a session of its own, as before,
the model read ``div_sync``'s hold at SS 5.06 ps optimistic against flat
timing (67.78 against 62.72 ps) and its setup 5.10 ps pessimistic. The
paths showed why. The layout ran ``div_sync`` on a 101 um wire from its pin
to a hold buffer that route-stage repair had placed at the loads. Flat
timing sees that wire's resistance: the input driver takes 27.3 ps and the
pin's slew is 50.7 ps. The model offers the top only a pin capacitance,
against which the same driver takes 20.3 ps at 44.1 ps, and its arc does not
make up the difference. Run 35 puts a port buffer at the pin.

The ``ring_in_data[0]`` and ``ring_in_data[1]`` hold arcs stayed pessimistic
(-35.68 ps at SS for bit 1), as in run 31. Those ports meet their buffer at
the pin, so the wire is not their cause.

Not kept: the layout of run 33, which run 35 replaces.
