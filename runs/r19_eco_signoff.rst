Run 19: sign-off of release 1.1
===============================

``make eco-signoff SIGNOFF_FLAGS="--record -j 10"`` on the run 18 layout
(commit 42b2511). The sign-off command ran the ECO's configuration whole and
ended::

    SIGNOFF PASS rxcorr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It compared the final netlist with the patched synthesis (equiv) and with
the patched RTL (rtl), simulated the twelve bench runs on both netlists from
three random starts and from all ones (gatesim), and judged the frozen table
against release 1.0's final DEF::

    pass placement, clock_tree, ports, pins, pin_order, outline
    figures: cells_added=692 cells_removed=483 cells_resized=0 cells_moved=0 nets_rerouted=2022

The goals (at most 725 cells added, 0 moved, 2,150 nets rerouted) hold.
They were written after run 16, from its netlist comparison (659 cells) and
its placement stage's 1,431 nets with changed pins, not before the first ECO
run; sign-off's counts of run 17 (677 cells, 2,013 nets) were known by then
too. The record check wrote the ECO's 17 figures to ``runs/signoff.csv``.

The project's own checks then passed on the ECO layout: equivalence of the
final netlist with the patched RTL (equivalent, exit 0), scan flush of the
eight chains against ``eco/scan_chains.tsv``, four-state reset, the clock
check, the layout and floorplan figures against release 1.0's floorplan,
latency at two reset-to-``div_sync`` offsets (184 cycles in every run), the
two planted mute faults refused, and the view check.

Before and after
----------------

Sign-off, extracted, 5% OCV, the specification's uncertainty. Release 1.0 is
run 13.

+----------------------+----------------------+----------------------+
| Mode and corner      | Release 1.0          | Release 1.1          |
|                      | setup / hold (ps)    | setup / hold (ps)    |
+======================+======================+======================+
| func SS              | +59.5 / +32.2        | +59.5 / +31.2        |
+----------------------+----------------------+----------------------+
| func TT              | +303.8 / +21.4       | +303.8 / +20.7       |
+----------------------+----------------------+----------------------+
| func FF              | +351.2 / +9.9        | +351.9 / +10.4       |
+----------------------+----------------------+----------------------+
| shift SS             | +5452.6 / +28.8      | +5444.4 / +28.9      |
+----------------------+----------------------+----------------------+
| shift TT             | +5839.9 / +15.8      | +5840.4 / +16.0      |
+----------------------+----------------------+----------------------+
| shift FF             | +6047.8 / +7.8       | +6048.3 / +7.9       |
+----------------------+----------------------+----------------------+

IR drop 2.34% VDD and 1.77% VSS at TT and 84.7 mW; the sign-off command
adds the specification's per-macro power to the macros' Liberty power (65.2
mW of it), so the figure is pessimistic. DRC: 0 markers beyond the stock
rules in 69 of 345 windows (30,707 stock markers). LVS: 0 opens of 52,289
nets, 0 shorts. Mutants 30 of 30 and 19 of 20 (mutant 95 survives, as in
release 1.0), coverage 610 of 612 lines and 239 of 241 branches.

Clock check (SS, latest register from the clk_f port): clk_f 300.4, clk_h
313.5, clk_q 309.1, clk_ring 325.0 ps (release 1.0: 300.3, 313.5, 309.1,
323.1 ps). The ring tree took 9 new registers on four leaves and its skew
rose from 2.8 to 4.1 ps.

The sign-off run took 36 minutes with 10 jobs while a CI trial ran beside
it.
