Run 31: the timing model's ring input arcs at unit derates
==========================================================

The view check of run 27 found the model's hold on the ring inputs 6.23 ps
pessimistic at SS (3.36 ps at TT, 1.03 ps at FF), against 0.5 ps or less on
every other port group (review row H3). A gap that grows with the corner's
delay would fit the 5% derate counted twice, once as the model is written
and again where the top reads it. To tell that from a fault of the model
writer, ``make view-unit-derate`` writes each corner's model and reads flat
timing from a copy of the functional SDC with every derate at 1.0, and the
top that holds the model reads a boundary SDC from the same copy. The run
was first made by hand on run 27's layout and then by the make target on run
29's, with one thread a timer.

The gap stays at unit derates, so it is not a derate counted twice:

+------------------------+---------------------+---------------------+
| ring_in hold, model    | Derates as signed   | Every derate at 1.0 |
| less flat (group)      | off                 |                     |
+========================+=====================+=====================+
| Run 27, SS / TT / FF   | -6.23 / -3.36 /     | -6.44 / -3.40 /     |
|                        | -1.03 ps            | -0.97 ps            |
+------------------------+---------------------+---------------------+
| Run 29, SS / TT / FF   | -4.32 / -1.45 /     | -4.68 / -1.58 /     |
|                        | -0.05 ps            | -0.05 ps            |
+------------------------+---------------------+---------------------+

The derates themselves are handled as the boundary SDC assumes. In run 29's
SS model every setup and hold arc is larger with the derates than without
(``ring_in_valid``'s rising hold by 20.3 ps), and all 152 clock-to-output
arcs are the same in both. So the check arcs already hold the block's 5%,
and the top must derate only the model's delay arcs, with its own
``-cell_delay`` and ``-net_delay`` derates and no ``-cell_check`` derate.

On run 27's layout the fault sat on one arc. With the data slew at the port
set from 0 to 80 ps and the clock slew at 19.56 ps, flat timing gives the
rising hold of ``ring_in_valid`` (worst at ``u_ring.position[1]``) 173.0 to
144.5 ps, and the written table gives 11.5 ps more at every slew. The
falling arc agrees within 0.6 ps. OpenROAD's model writer, on the same
database, SDC and corner, gave 168.94 ps for that rising arc, where flat
timing at the top's slews gives 168.84 ps. Its model holds one value per arc
and no arc for the ports on the divided clocks (adc, firing, envelope), so it
cannot give the views.

On run 29's layout ``ring_in_valid`` agrees within 0.1 ps, and the fault has
moved to other ring inputs. Port by port at unit derates, SS::

    port             check  flat_ps  model_ps  model_less_flat_ps
    div_sync         hold    99.49   101.85    +2.36
    div_sync         setup  190.05   187.46    -2.59
    ring_in_data[0]  hold   116.10   109.12    -6.98
    ring_in_data[0]  setup 5097.86  5092.75    -5.11
    ring_in_data[1]  hold   105.59    95.16   -10.43
    ring_in_data[1]  setup 5156.88  5151.68    -5.20
    ring_in_data[2]  setup 5184.65  5179.58    -5.07

Every other port is within 2 ps (the reset bounds aside, which the check does
not judge). The group comparison hid these, because ``ring_in_data[1]`` is
not the group's worst port in flat timing. The view check therefore also
compares the model port by port, at the same 5 ps. With the derates as
signed off it fails on run 29's layout::

    VIEWS CHECK FAIL: slow port ring_in_data[0] hold: model 73.26 ps against 79.89 ps flat, -6.63 ps, over 5 ps
    VIEWS CHECK FAIL: slow port ring_in_data[0] setup: model 5036.30 ps against 5041.68 ps flat, -5.38 ps, over 5 ps
    VIEWS CHECK FAIL: slow port ring_in_data[1] hold: model 60.05 ps against 69.85 ps flat, -9.80 ps, over 5 ps
    VIEWS CHECK FAIL: slow port ring_in_data[1] setup: model 5098.17 ps against 5103.65 ps flat, -5.48 ps, over 5 ps
    VIEWS CHECK FAIL: slow port ring_in_data[2] setup: model 5127.47 ps against 5132.82 ps flat, -5.35 ps, over 5 ps
    VIEWS CHECK FAIL: typical port ring_in_data[1] hold: model 34.20 ps against 41.45 ps flat, -7.25 ps, over 5 ps

The cause lies in the model writer, which this project cannot mend. The
view check keeps its 5 ps and stands in the pending list with a row that
names the tool fault. ``make check-view-side`` stands in for it: every
model arc over the tolerance must have less slack than flat timing, so that
a top that reads the model never passes a path that fails in flat timing.
It passes (6 arcs, all pessimistic), and its case refuses a ``div_sync``
hold arc made 6 ps optimistic. The integration notes give the top these
figures.

Not found: which part of the writer's search produces the extra margin. The
``div_sync`` arcs, 2.2 to 2.7 ps off in both directions, are within the
tolerance and were not studied further.
