Run 16: first ECO of release 1.1
================================

The first pass of the ECO stages (ECO notes, Stages) on release
1.0's routed database: synthesis of the patched RTL with release 1.0's
settings, the netlist comparison, placement on the locked release, routing
of the changed nets and release 1.0's finishing stage. The scripts were
those of commit a37677b before the scan stitching looked at clock trees and
before the repair stage existed.

Before it, ``make`` rebuilt release 1.0 from the committed files on this
machine (4 threads, 4 min 53 s). Its final DEF has the SHA-256
``2efc23cb065c7313867fcd7029297baf00e2ac5b7c9a6ce3a5ef08602f2fa9f4``, the
hash of run 15's release build, so the release stays as it was.

The comparison found 24 changed endpoints (the eight ring read data
registers and the 16 beamformer field selects) and 33 new registers, and
copied 626 gates of their cones. Random words alone found only the 16 field
selects: the ring read data differ only when 0x82 is read, which 4,096
random words never hit. An endpoint whose cone reads a new register is now
taken as changed as well.

Placement report::

    cells of the changed cones 626, new registers 33, changed endpoints 24
    release cells removed 483, resized 0, moved 0; repair cells added 16
    nets rerouted 1431
    scan chain lengths after:  1463 1465 1465 1465 1465 1465 1465 1461

The flow's extraction then gave hold at FF of +6.7 ps in functional mode
and +6.0 ps in shift mode, below the release's +10.5 and +7.5 ps:

    u_ring.g_entry[6].g_stored.value[7]$_DFFE_PP_/SI   6.00 (MET)   shift, FF
    u_ring.ring_out_data[0]$_DFFE_PP_/D                6.68 (MET)   func, FF

The first is the scan input of a ring register behind a new beamformer
register (``mute_copy[4]``): the stitching put a clk_f flop in front of a
clk_ring flop, whose tree arrives about 25 ps later. The second is a
changed cone. The placement stage had repaired hold on global-route
estimates only.

Fixes for run 17: a new register goes in front of a flop on its own clock
tree where one has room, and a repair stage after detailed routing repairs
setup and hold on extracted wires to the release's own floor in each mode.

+--------------------------------+---------------------+---------------------+
| Figure (flow extraction)       | Release (run 13)    | Run 16              |
+================================+=====================+=====================+
| Setup SS, func / shift         | +45.7 / +5435.3 ps  | +45.7 / +5427.9 ps  |
+--------------------------------+---------------------+---------------------+
| Hold SS, func / shift          | +32.4 / +28.7 ps    | +30.0 / +28.3 ps    |
+--------------------------------+---------------------+---------------------+
| Hold FF, func / shift          | +10.5 / +7.5 ps     | +6.7 / +6.0 ps      |
+--------------------------------+---------------------+---------------------+
| Router violations              | 0                   | 0                   |
+--------------------------------+---------------------+---------------------+

Run time: placement stage 47 s, detailed route 18 s, finishing stage 42 s,
against 4 min 53 s for the full build of release 1.0.
