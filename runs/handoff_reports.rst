Hand-off of the run 13 layout
=============================

The abstract and the pin order were first built from the run 08 layout
(flow commit 35f83c0), where the old and new abstracts below were compared.
The hand-off folder was then built again from the final layout of run 13
(flow commit f8a30bf, RTL 86b406d) with ``make handoff``, which read the
results of the project's clock and latency checks on that layout. The
excerpts below are from run 13.

The stamps of the layout stages no longer hash the view scripts, so a change
to ``flow/views.tcl`` or ``flow/abstract.tcl`` rebuilds no layout stage.

Abstract
--------

The earlier abstract obstructed every layer that holds a shape over the whole
die, M7 included, so the top could not route on the reserved tracks. The new
one leaves them open.

====== ============================= =========================================
Layer  Before                        Now
====== ============================= =========================================
M1-M6  whole die                     whole die
M7     whole die                     771 strips of 0.096 um, 16,347 um2 of
                                     32,690 um2
M8     whole die                     whole die
M9     whole die, with the straps    the straps as pins only (27 VDD, 27 VSS)
       as pins
====== ============================= =========================================

The signal pins are the same 161 as before, shape for shape. The LEF reads
back as a block of 148.014 x 220.86 um with 163 pins. The check on the final
DEF gave, for the old and the new abstract::

    FAIL abstract: 1 faults: M7 obstruction at x 0.0 to 148.014 um covers 771 reserved tracks, the first at x 0.144 um
    PASS abstract: size as the die, 161 signal pins as placed, 27 VDD and 27 VSS M9 straps, obstructions over the die on M1 M2 M3 M4 M5 M6 M8, 9567 layout shapes on M7 M9 inside the abstract, no M7 obstruction on a reserved track

The check's LEF reader had taken the last WIDTH line of a layer, which for
M7 is a row of the spacing table (0.033 um), so the M7 signal wires
came out 1 nm too wide and stuck out of the strips. It now takes the layer's
own WIDTH statement (0.032 um). On run 13 the reservation check passes with
7,551 M7 shapes, now that the DEF reader takes every wire of a net.

Crossing skew
-------------

Launch minus capture arrival of the worst crossing pair, from the judge's
table (``clock_report.txt``). The limit is 80 ps.

::

    mode       clock      sinks     min_ps     max_ps  skew_ps   slew_ps  verdict
    func   ss  f/h         3112 pairs, worst launch minus capture   -18.9 ps  ok
    func   ss  f/q         1755 pairs, worst launch minus capture    15.1 ps  ok
    func   ss  h/q          742 pairs, worst launch minus capture    13.5 ps  ok
    func   ff  f/h         3112 pairs, worst launch minus capture   -16.1 ps  ok
    func   ff  f/q         1755 pairs, worst launch minus capture    11.7 ps  ok
    func   ff  h/q          742 pairs, worst launch minus capture    12.5 ps  ok
    shift  ss  f/h         3112 pairs, worst launch minus capture   -13.6 ps  ok
    shift  ss  f/q         1755 pairs, worst launch minus capture     9.4 ps  ok
    shift  ss  h/q          742 pairs, worst launch minus capture    13.9 ps  ok
    shift  ff  f/h         3112 pairs, worst launch minus capture   -15.1 ps  ok
    shift  ff  f/q         1755 pairs, worst launch minus capture    10.6 ps  ok
    shift  ff  h/q          742 pairs, worst launch minus capture    12.6 ps  ok
    CLOCK CHECK PASS

Latency
-------

The divider run restarts the core at two reset-to-``div_sync`` offsets and
in each divider phase, and the workload run syncs once. From the divider
log and the judge (``latency_report.txt``)::

    0.0 ns test divider, clk_f period 0.889000 ns
    17870.7 ns line 1 latency 184 clk_f cycles over the code and beam delay (peak 29980, next 22125)
    33061.9 ns line 2 latency 184 clk_f cycles over the code and beam delay (peak 14581, next 10536)
    48282.5 ns line 3 latency 184 clk_f cycles over the code and beam delay (peak 14583, next 10533)
    63487.0 ns line 4 latency 184 clk_f cycles over the code and beam delay (peak 14580, next 10535)
    78709.4 ns line 5 latency 184 clk_f cycles over the code and beam delay (peak 14582, next 10534)
    90998.9 ns line 6 latency 184 clk_f cycles over the code and beam delay (peak 14580, next 10533)
    FIGURE excess_latency_f 184
    BENCH PASS
    build/rxcorr/handoff/latency/workload.log: excess latency 184 clk_f cycles (line:latency 1:184 2:184 3:184)
    build/rxcorr/handoff/latency/divider.log: excess latency 184 clk_f cycles (line:latency 1:184 2:184 3:184 4:184 5:184 6:184)
    LATENCY CHECK PASS: 184 clk_f cycles in every run, at most 400

Timing models
-------------

``make check-views`` on the run 13 layout times every port group flat with
the mode SDC, flat with the stand-alone SDC, flat without the reconvergence
credit that the model cannot carry, and through the model in a top of its
own, at SS, FF and TT. The stand-alone SDC agrees with the mode SDC within
0.01 ps everywhere, and each model with flat timing without the credit
within 0.91 ps, against a tolerance of 5 ps. Functional mode at SS and FF
(ps)::

    Functional mode, slow (SS), worst slack in ps
    group     check    mode SDC   hand-off  no credit      model model-flat
    adc       setup     1614.30    1614.30    1593.97    1594.25    +0.28
    adc       hold        66.74      66.74      46.40      46.37    -0.03
    div_sync  setup      247.25     247.25     247.25     247.35    +0.10
    envelope  setup     1410.31    1410.31    1389.98    1390.37    +0.39
    ring_in   hold        52.63      52.63      52.63      51.99    -0.64
    scan_in   setup      239.85     239.85     239.85     240.16    +0.31

    Functional mode, fast (FF), worst slack in ps
    group     check    mode SDC   hand-off  no credit      model model-flat
    adc       hold        23.14      23.14      11.93      11.84    -0.09
    firing    hold        31.44      31.44      20.24      20.18    -0.06
    div_sync  hold        21.84      21.84      21.84      21.70    -0.14
    ring_in   hold        13.64      13.64      13.64      13.31    -0.33

    VIEWS CHECK PASS: slow, fast, typical; stand-alone SDC within 0.01 ps of the mode SDC, models within 0.91 ps of flat timing without credit (tolerance 5 ps)

The bounds on the reset inputs read 169 to 265 ps better through the model,
because its arcs hold the synchronizers' clock latency that the SDC's bound
leaves out. They are printed and not judged. The bad case, a slow model with
the ``div_sync`` setup arc scaled by 1.2, is refused by 18.8 ps.

Not checked
-----------

- The abstract was read back by OpenROAD's LEF reader and by our check. No
  top-level route has used it.
- The first ``make handoff`` stopped because the clock results had no record
  of the layout they were taken on. The clock check now writes one, and the
  hand-off reruns the clock and latency checks where their results are older
  than the layout.

Release 1.1
-----------

``make handoff`` built release 1.1's folder (``build/eco/handoff``) from the
ECO layout of run 19, reading the results of the project's checks on that
layout. The abstract and the pin order are byte for byte release 1.0's, since
the ECO changes no port, pin, outline, macro or supply shape.

The view check (``make eco-check-views``, run 19)::

    VIEWS CHECK PASS: slow, fast, typical; stand-alone SDC within 0.01 ps of the mode SDC,
    models within 0.41 ps of flat timing without credit (tolerance 5 ps)

The functional SS table of the model against flat timing, worst slack in
ps::

    group     check    mode SDC   hand-off  no credit      model model-flat
    adc       setup     1615.10    1615.10    1594.76    1595.04    +0.28
    adc       hold        67.73      67.73      47.40      47.36    -0.04
    firing    setup     1288.35    1288.35    1268.01    1268.29    +0.28
    div_sync  setup      248.35     248.35     248.35     248.45    +0.10
    envelope  setup     1409.52    1409.52    1389.18    1389.58    +0.40
    ring_in   hold        43.99      43.99      43.99      43.98    -0.01
    scan_in   hold        51.15      51.15      51.15      51.07    -0.08

The clock report (SS and FF, functional mode)::

    mode       clock      sinks     min_ps     max_ps  skew_ps   slew_ps  verdict
    func   ss  clk_f       3958      292.6      300.4      7.9      40.5  ok
    func   ss  clk_h       2950      309.2      313.5      4.3      38.4  ok
    func   ss  clk_q       4181      296.2      309.1     13.0      39.3  ok
    func   ss  clk_ring     635      320.9      325.0      4.1      41.3  ok
    func   ss  f/h         3112 pairs, worst launch minus capture   -18.7 ps  ok
    func   ff  f/h         3112 pairs, worst launch minus capture   -16.0 ps  ok

The latency report::

    LATENCY CHECK PASS: 184 clk_f cycles in every run, at most 400
