rxcorr release 1.1 ECO
======================

Release 1.1 adds the channel mute register (interface specification, Channel
mute) to the frozen release 1.0. We built it as a functional ECO on the
routed database of release 1.0, the usual way for a late change to a released
block, with every release cell kept where it is. While release 1.1 was built,
``rtl/``, the constraints, the flow stages, the floorplan and the grid stayed
as in release 1.0, and ``make`` still rebuilt the routed database of release
1.0 bit for bit. This note is kept as the record of that ECO.

For release 2.0 the RTL, model and bench patches of release 1.1 were applied
to ``rtl/``, ``model/``, ``tb/`` and ``design.json``. The patches, the ECO
sign-off configuration and its chain table are retired from ``eco/`` and
``signoff/``, and releases 1.0 and 1.1 are rebuilt from their release
commits, which the README names. The ECO stages below stay in the flow for a
later ECO on release 2.0. With no patch in ``eco/``, ``make eco`` reports
this and stops.

Sources
-------

For release 1.1 the RTL, reference model and testbench changes were patches
in ``eco/``. ``make eco-src`` copies ``rtl/``, ``model/``, ``tb/`` and
``design.json`` to ``build/eco/src`` and applies the patches there. The ECO
sign-off configuration (``signoff/rxcorr_eco.toml`` at release 1.1) read that
copy. It shared the macros, modes, crossings and scan settings with the
configuration of release 1.0 through ``signoff/rxcorr_shared.toml``. The
patches of release 1.1 are listed below, and the sources of release 2.0 now
hold their changes.

+----------------------+-----------------------------------------------------+
| Patch                | Change                                              |
+======================+=====================================================+
| ``eco/rtl.patch``    | mute staging register in the ring, active mask in   |
|                      | the settings, mask copy and per-slot mute in the    |
|                      | beamformer, folded into the registered field select |
+----------------------+-----------------------------------------------------+
| ``eco/model.patch``  | mask in the model's active set, muted channels read |
|                      | as zero in the beam sums                            |
+----------------------+-----------------------------------------------------+
| ``eco/bench.patch``  | the ``apply`` run's reserved-address probe moved    |
|                      | off 0x82, and the new ``mute`` run                  |
+----------------------+-----------------------------------------------------+

Stages
------

+-------------------------+------------------------------+--------------------------------+
| Target                  | Script                       | Result in ``build/eco``        |
+=========================+==============================+================================+
| synthesis               | release 1.0's synthesis      | ``1_synth.v``                  |
|                         | script and settings          |                                |
+-------------------------+------------------------------+--------------------------------+
| netlist comparison      | ``netlist_diff.py`` in       | ``eco_patch.tcl``,             |
|                         | ``scripts/eco``              | ``eco_diff.rpt``               |
+-------------------------+------------------------------+--------------------------------+
| ``eco-place``           | ``flow/eco_place.tcl``       | ``7_1_eco_place.odb``          |
+-------------------------+------------------------------+--------------------------------+
| routing                 | ``flow/eco_route.tcl``       | ``7_2_eco_route.odb`` and SPEF |
+-------------------------+------------------------------+--------------------------------+
| repair                  | ``flow/eco_repair.tcl``      | ``7_3_eco_repair.odb``         |
+-------------------------+------------------------------+--------------------------------+
| ``eco``                 | release 1.0's finishing      | ``6_final.odb``, DEF, GDS,     |
|                         | stage and GDS merge          | netlist, SPEF                  |
+-------------------------+------------------------------+--------------------------------+

Each stage has a content stamp like the release's stages and reruns only
when its inputs change. The ECO stages are left out of the release's
stamps.

Netlist comparison
~~~~~~~~~~~~~~~~~~

Synthesis restructures logic far from a change, so the two netlists are
compared by function, not by gates. Both are simulated with the same 4,096
random words on every register output, macro output and input port, and an
endpoint (a register or macro input pin, or an output port) changed when its
words differ. Random words rarely reach a register that is read at one
address, so an endpoint whose fan-in cone holds a new register counts as
changed too. Equivalence of the final netlist with the patched synthesis,
checked at sign-off, catches any endpoint that this misses.

For each changed endpoint and each input of a new register, the patch holds
the endpoint's fan-in cone from the patched netlist, down to registers,
macros and input ports. Leaves that exist in the release are joined to the
release's nets: a register's output pin, a macro pin, or the net behind an
input port's buffers. Copied gates and nets get an ``eco`` prefix, since
synthesis numbers them afresh. New registers keep their synthesized names,
which equivalence matches.

Placement
~~~~~~~~~

``flow/eco_place.tcl`` loads the release database with its extracted
parasitics, removes the fill and applies the patch: the copied gates and new
registers are created, the changed endpoints are moved to their new cones,
and gates of the old cones that no longer drive anything are removed back to
the first gate that still has a load. Each new cell starts at the mean
position of the cells it connects to, and the detailed placer takes it to
free sites while every release cell is locked. A release cell that moved
stops the stage.

- New registers are scan flops like the release's. Each takes the clock from
  the nearest leaf buffer of the tree that clocks its peers, the release
  registers on the same clock net in the patched netlist.
- Each new register goes into a chain in front of the nearest chained flop,
  preferring a flop on its own clock tree, since a scan hop between trees of
  different latency is a hold path the release did not have. A chain takes
  at most its share of the new registers, rounded up. For release 1.1 the
  expected lengths were in ``eco/scan_chains.tsv``, which the scan check
  compared.
- Every net whose pins changed loses its wires and is routed again
  globally. The other nets keep theirs.

Repair
~~~~~~

The copied cones come without the release's fanout buffering, and a
rerouted clock leaf moves the arrival at registers that did not change. The
placement stage therefore repairs slew and capacitance, then setup and hold
over the whole design on global-route estimates, and the repair stage does
the same again on extracted wires after detailed routing. Release cells are
kept untouched and locked through both, so the repairs add buffers and size
only new cells.

Hold is repaired to a floor taken from release 1.0's own flow report: the
worst hold at the fast corner in each mode (10.5 ps functional, 7.5 ps
shift, run 13). An endpoint may move, but not below what the release already
had in its mode. Both stages report the endpoints whose setup or hold slack
fell or rose by more than 1 ps against the release, on extracted wires.

.. image:: eco_cells.png
   :width: 300

The picture (``make eco-picture``, drawn by ``scripts/eco/picture.py`` from
the two final DEFs of run 19) shows the cells that the ECO added in red and
the release cells that it removed in blue, with the macros in grey. Most of
them are the ring's read data cones near the ring pins on the north edge.

Routing
~~~~~~~

The router routes the changed nets on the release's wiring. It also moves
neighbouring nets where it needs room, so the sign-off's count of rerouted
nets (2,022 in run 19) is larger than the stage's count of nets with changed
pins (1,442). In run 17, 853 release nets had other wires than in release
1.0, 12 of them clock leaves, 11 of which took a new register. No clock
trunk moved, and the clock tree keeps its cells and places, which the frozen
check confirms.

We do not hold the unchanged wiring. Holding it would mean routing the
changed nets in a scratch session with every other net fixed as special
wiring and splicing the result back into the database. Instead both repair
passes work on every endpoint, and the repair stage reports the endpoints
that moved: in run 18, 4,470 lost more than 1 ps of setup slack and 738 more
than 1 ps of hold slack, the worst of them at +69.8 ps and +8.5 ps.

Frozen table
------------

The sign-off configuration of release 1.1 compared the final layout with the
final DEF of release 1.0 and kept the ports, pin shapes, pin order, outline,
placement and clock tree. The exceptions were the added flops, which are new
sinks of the clock trees, and the removed gates of the old cones, which
``scripts/eco/frozen_except.py`` writes from the placement stage's report.
``make eco-signoff`` checked that the list was the one the ECO removed before
it signed off.
