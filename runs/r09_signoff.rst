Run 09: whole sign-off
======================

The sign-off command ran whole with ``--record`` (``signoff run
signoff/rxcorr.toml --record -j 12``) on the layout of run 08, with nothing
on the pending list. It took 31 minutes and ended::

    PASS  gatesim      20 of 20 items passed, 1445 s
    PASS  macros       27 of 27 items passed, 1570 s
    PASS  drc          3 of 3 items passed, 1582 s
    PASS  mutants      2 of 2 items passed, 1635 s
    PASS  power        4 of 4 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1867 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxcorr-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== =============================================
Figure                          Value
=============================== =============================================
Setup, worst                    +58.7 ps, func SS, beamformer partial sum
Hold, worst                     +6.3 ps, func and shift FF, a beamformer
                                store's write data pin
Hold, SS                        +36.6 ps func, +27.5 ps shift
Clock latency (SS)              clk_f 290, clk_h 302, clk_q 294, clk_ring
                                315 ps (mean arrival)
Clock slew (TT)                 28.6 ps, at most 60
Port skew                       8.8 ps at most
Static drop                     2.31% VDD, 2.32% VSS (16.2 mV)
Power (TT, workload)            84.6 mW, 65.2 mW of it the macros' stated
                                power
DRC                             0 markers beyond the stock rules, 30,046
                                in stock rules, 69 of 345 windows
LVS                             0 opens in 51,971 nets, 0 shorts
Die                             148.014 x 220.860 um (32,690 um2)
Core                            145.854 x 218.700 um (31,898 um2)
Synthesized cells               39,958 without the macros
Mutants                         30 of 30, control 19 of 20
Coverage                        99.7% of lines, 99.1% of branches
=============================== =============================================

Notes the run printed and that stand as they are:

- Paths into the macros are timed on their typical views alone, so their
  slack is an estimate. The worst hold is one of them.
- The RTL comparison rests 779 of 36,155 points (the beamformer's partial
  sums) on 20,000 random cycles rather than a proof; the flow's own
  equivalence check proves the final netlist against the RTL in full.
- The crossing search takes scan_en and scan_in as 0, so paths along the
  chains are left to the project's scan check.
- One set of RC rules serves the slow and the fast corner.
- The DRC deck ran on a draw of 69 windows; ``--seed`` draws others.

DRC draws
---------

After the run, the DRC check ran four more times on the same GDS with other
window draws (``--only drc --seed N``, N = 2 to 5), 69 windows each. All
four passed with no marker beyond the stock rules (29,645 to 30,415 markers
in stock rules).
