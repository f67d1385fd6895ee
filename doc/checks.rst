rxcorr own checks
=================

The sign-off command judges the bench, gate simulation, equivalence,
crossings, timing, layout and decks. Six short checks of our own cover the
targets that it does not measure: scan shift, a four-state reset, the clock
trees and crossing skew, the cell and floorplan figures of the final layout,
the latency at two reset-to-``div_sync`` offsets, and the static drop of each
rail, where sign-off bounds only the worse one. Release 2.1 adds two more,
on the spare cells and on unclocked registers and unconstrained endpoints,
and release 2.2 a comparison of two GDS files mask by mask. Release 2.2.2
adds a simulation of the handshake units with crossing delays, which reads
the RTL alone. Each ends with a non-zero exit and a line that names the
fault, and each has a bad input in ``tests/cases`` that it must refuse.

The checks read the final layout in ``build/rxcorr``: the netlist
``6_final.v``, the DEF ``6_final.def`` and the parasitics ``6_final.spef``
written after routing. Make variables ``CHECK_NETLIST``, ``CHECK_DEF`` and
``CHECK_SPEF`` point them at another stage, for example the placed netlist.
The drop check reads the report of sign-off instead (section Drop per rail).
Scratch output goes to ``build/checks``. Tool versions and the tool behind
each step are listed in the README of the tools folder.

Running
-------

+-------------------+-------------------------------------------+--------------+
| Target            | Check                                     | Time         |
+===================+===========================================+==============+
| ``check-scan``    | shift through the eight scan chains       | 5 s          |
+-------------------+-------------------------------------------+--------------+
| ``check-reset``   | no unknown control output after reset     | 5 s          |
+-------------------+-------------------------------------------+--------------+
| ``check-clocks``  | insertion delay, skew and crossing skew   | 15 s         |
+-------------------+-------------------------------------------+--------------+
| ``check-layout``  | SLVT share, utilization, pin sides, M7    | 35 s         |
+-------------------+-------------------------------------------+--------------+
| ``check-latency`` | equal latency at two reset offsets        | 3 min        |
+-------------------+-------------------------------------------+--------------+
| ``check-drop``    | static drop of each rail against the      | 1 s          |
|                   | slice's share                             |              |
+-------------------+-------------------------------------------+--------------+
| ``checks``        | all six                                   |              |
+-------------------+-------------------------------------------+--------------+
| ``check-cases``   | every check on its bad input              | 15 s         |
+-------------------+-------------------------------------------+--------------+
| ``check-spares``  | spare groups, their reach and tie-offs    | 10 s         |
+-------------------+-------------------------------------------+--------------+
| ``check-spares-   | the spare check on its six bad inputs     | 2.5 min      |
| case``            |                                           |              |
+-------------------+-------------------------------------------+--------------+
| ``check-          | no unclocked register or unconstrained    | 15 s         |
| endpoints``       | endpoint but the spare flops              |              |
+-------------------+-------------------------------------------+--------------+
| ``check-masks``   | the masks that differ between two GDS     | 1 min        |
|                   | files, within an allowed set              |              |
+-------------------+-------------------------------------------+--------------+
| ``check-masks-    | the mask comparison on a moved cell and   | 2 min        |
| case``            | on a copy                                 |              |
+-------------------+-------------------------------------------+--------------+
| ``check-          | the handshake units alone, with crossing  | 3 min        |
| handshake``       | delays and late synchronizers             |              |
+-------------------+-------------------------------------------+--------------+
| ``check-          | the judge on five bad inputs and the      | 2 min        |
| handshake-case``  | check on two planted faults               |              |
+-------------------+-------------------------------------------+--------------+

The targets are defined in ``scripts/checks/checks.mk``, which the Makefile
includes. The netlist simulations use the kit's Verilog cell models, with
the LVT and SLVT cells renamed from the RVT text at run time, and the macro
models of the bench.

Scan shift
----------

The chains are traced in the netlist from each ``scan_out`` back to its
``scan_in``, through buffers, inverters and the scan input of each SDFH
flop. Every flop on a chain must have its scan enable on ``scan_en``, and
every scan flop must be on a chain. The trace gives each chain's length and
whether it inverts: an SDFH flop has only QN, so each flop inverts once,
and every inverter on the way adds one.

The netlist then runs in the four-state simulator in shift mode
(``test_mode`` and ``scan_en`` high, 100 MHz on ``clk_f``). Each chain gets
its own pseudo-random stream, and the bit sent before clock edge k must
appear on ``scan_out``, inverted where the chain inverts, after edge
k + length - 1. The 96 bits after the first full pass are compared on
every chain. With ``CHECK_CHAINS`` set, the traced lengths must also equal
the table ``scripts/checks/scan_chains.tsv``, which ``make signoff`` passes.
It holds the lengths of release 2.0 (1,464 on chains 0 and 4, 1,465 on the
others). Release 1.0 had 1,460 and 1,461, and the ECO of release 1.1 added its
33 new registers to them.

Bad input ``scan_gated_chain``: chain 6 is clocked through a clock gate
whose test enable is tied low, so it never shifts.
Bad input ``scan_chain_table``: the netlist of ``scan_gated_chain`` against a
table that gives chain 5 one flop more, which the trace must refuse for
chain 5 alone.
Bad input ``scan_clk_h_bypass``: the final netlist with the clk_h bypass
mux's test branch tied to 1, so that clk_h stops in test mode. The four
chains that hold clk_h registers (4 to 7) shift unknown bits and the check
names them. A port simulation cannot see this fault, since the envelope is
not defined in test mode.

Four-state reset
----------------

A short bench drives the reset sequence of the interface specification
(section Resets) with every data input at 0: ``rst_n`` low for 8 cycles,
``div_sync`` 5 cycles after its rise, then 31 cycles, and the ring reset
released after it. From there every ``clk_f`` cycle for 400 cycles must show
known ``env_valid``, ``env_first`` and ``env_beam``, and every ring cycle a
known ``ring_out_valid`` and, while it is high, a known ``ring_out_data``.
Three ring reads (0xC0 to 0xC2) make the ring drive valid bytes. The bench
then switches to shift mode, flushes the longest chain with zeros and
requires a known ``scan_out`` for 16 cycles.

All registers and memories start unknown, and the divider too, as at
power-up. Note that ``env_beam`` is judged in every cycle, not only with
``env_valid``.

Bad input ``reset_unknown_valid``: ``env_valid`` comes from a register that
no reset reaches.

Clock trees and crossings
-------------------------

A Tcl script reads the routed DEF, the SPEF and the Liberty of one corner
(SS or FF, with the macros' typical view at both), then the SDC of one mode,
and propagates the clocks. It runs four times: two modes at two corners.
For every register and macro clock pin it writes the clock and the rising
arrival from the clock's port, so the divided clocks count from the
``clk_f`` port through the divider and the bypass mux. Clock gates are part
of the tree and are not sinks. The two divider registers sit at the root of
``clk_f``, ahead of its tree, and start the divided clocks, so they are
reported as their own group and not held to the ``clk_f`` skew.

The arrivals are nominal. The OCV derates of the SDC are removed, because
the sign-off timing applies them itself.

Crossing register pairs come from the functional mode at SS. For each
ordered pair of ``clk_f``, ``clk_h`` and ``clk_q`` the timer lists up to
1,000 paths to every capture pin, at setup and at hold, and each launching
register is paired with the capturing one. The shift mode judges the same
pairs with its own arrivals, and groups the sinks by their functional clock.

+----------------------------------------+--------+
| Limit                                  | ps     |
+========================================+========+
| insertion delay, ``clk_f``             | 350    |
+----------------------------------------+--------+
| insertion delay, ``clk_h``, ``clk_q``  | 420    |
+----------------------------------------+--------+
| skew within each clock                 | 80     |
+----------------------------------------+--------+
| launch minus capture arrival, crossing | 80     |
+----------------------------------------+--------+

Insertion is the latest sink arrival, and skew the latest less the earliest.
``clk_ring`` is held to the skew limit, and its insertion is reported.
The clock-pin slew is judged only where an SDC sets a max transition on
clock paths. None does at present, so it is reported. Each crossing pair
with its arrivals is listed in ``build/checks/clocks/crossings_MODE_CORNER.tsv``.

The pairs are those that the timer enumerates, so a launching register
behind more than 1,000 paths to one capture pin can be missed.

After a pass the check writes the DEF and SPEF that it read into
``build/checks/clocks/layout.txt``. The hand-off takes the clock report only
when that file names the final layout and is newer than it.

Bad input ``clock_crossing_skew``: a small set of arrivals in which one
``clk_f`` to ``clk_h`` pair differs by 90 ps at FF.

Layout figures
--------------

The standard cells of the final DEF are counted by threshold flavour, with
taps, fillers, decaps and macros left out, and SLVT may be at most 35% of
them. The floorplan check of the placement then runs on the final DEF for
the frozen outline, utilization (the slice plan, section Floorplan), pin
sides and the M7 reservation. It fails when the die or core differs from the
frozen outline, or when the utilization at the floorplan, with the scan
registers, leaves 52 +/- 1 %, and it also reports utilization after routing.

Bad input ``layout_slvt_share``: a DEF with four SLVT cells among ten.
Bad input ``floorplan_outline``: the built floorplan with its die and one row
10.8 um wider, which the check refuses for the outline and for a planned
utilization of 48.4 %.

The reservation test reads each wiring statement of a supply net on its own.
Since release 2.0 the straps over the stage 1 and stage 2 correlator macros
open a second statement in each supply net. The check first read it as part
of the first statement and took it for an M7 wire across reserved tracks
(run 26).

Bad input ``reserved_track``: two wiring statements of one supply net, with
their pads on free tracks, which the check must pass, and the same DEF with
one pad moved onto the reserved track at 77.328 um, which it must refuse.
This case runs in ``make check-floorplan-case`` with the other cases of the
floorplan check.

Latency at two offsets
----------------------

The top-level bench runs on the netlist in two-state simulation, with
registers and memories drawn from a random seed. The workload run syncs
once, five ``clk_f`` cycles after the reset. The divider run restarts the
core with ``div_sync`` 4 and 37 cycles after the reset and in each divider
phase, and the bench fails that run itself if its lines differ. The check
requires ``BENCH PASS`` in both runs, one ``excess_latency_f`` figure each,
every timed line equal to it, the two figures equal and at most 400 cycles.

The bench sets its offsets itself, so the check compares two of its tests
rather than one test at two offsets. The four-state simulator cannot run this
bench: the data path starts unknown and stays so.

Bad input ``latency_offsets``: two bench logs with figures of 184 and 188.

Drop per rail
-------------

The chip allows a static drop of 3% on each rail, which the slice shares with
the top. At 1.28 GHz the slice's share is 2.25% on VDD and 1.60% on VSS, as
derived in the integration notes (Power). Sign-off's own goal bounds only the
worse rail, at 2.25%, so a ground rail over its share would pass there.

``scripts/checks/drop_split.py`` reads the per-rail drop items from the report
of sign-off's drop analysis (``build/signoff/rxcorr-final/report.json``, or
``CHECK_SIGNOFF_REPORT``) and holds VDD to 2.25% and VSS to 1.60%. A report
without a figure for either rail fails, as from a sign-off run that left out
the drop analysis. The check must therefore run after sign-off, which is the
order of ``make signoff``.

Bad input ``drop_split``: three reports that must each be refused. The first
holds the drop items of run 25 (2.652% on VDD and 2.003% on VSS). In the
second only the ground rail is over its share (VDD 2.1%, VSS 1.7%), and the
check must pass VDD and fail VSS. The third has no ground figure.

Spare cells
-----------

``scripts/checks/spares.py`` reads a layout's DEF and the kit's LEFs. It
reports the spare groups, the spare cells by master, and for each master the
largest straight-line distance from the centre of a standard cell to the
centre of the nearest spare of that master. Fillers, taps and macros are
left out of the standard cells. The check fails when:

- any such distance is over 16 um,
- an unused spare has an input that no spare tie cell drives, or an output
  that drives anything (a tie cell may drive only unused spares' inputs),
- an unused spare flop has SI or SE on a net other than a tie net, or its
  QN drives anything, which would place it on a chain,
- a spare is not FIXED,
- a group lacks a role that the others have, or a spare's name does not
  follow ``spare_NNN_ROLE``.

The used-spare list names the spares that an ECO has taken, one name a
line, with ``#`` comments. Make variable ``SPARE_USED`` points at it and
defaults to ``flow/spares_used.txt``, which is empty in release 2.1. A used
spare must have every input driven and its output loaded, and a used flop
must also be clocked from something other than a tie cell and have SI and SE
off the tie nets. The spare check does not follow a used flop's SE to
``scan_en`` or find its place in a chain, which the chain and floorplan
checks do (section Used spare flops). Not checked: the routing itself (only
the DEF's connections are read), and the positions against those that the
spare stage chose. A used gate whose spare input stays on its group's tie
net fails the tie cell's rule, so the ECO must list that tie cell as used
too.

CI runs the check and its cases on the placed DEF, and ``make signoff`` on
the final one. Bad inputs, each derived from the layout under test after
that layout has passed: ``spare_untied_input`` (a NAND2 input moved to a
floating net), ``spare_loaded_output`` (an inverter's output joined to a
loaded net), ``spare_on_chain`` (a spare flop stitched into a chain),
``spare_not_fixed`` (an XOR2 left PLACED), ``spare_group_removed`` (the group
whose removal leaves a cell farthest from a spare, which must exceed 16 um)
and ``spare_used_still_tied`` (a flop named as used but still tied and open).

Endpoints
---------

``scripts/checks/endpoints.tcl`` reads the layout with each mode's SDC and
prints the timer's ``check_setup`` report, and ``endpoint_judge.py`` reads
it. No register may lack a clock and no endpoint may be unconstrained, but
for the spare flops' clock pins, which their tie cells hold low and the timer
lists as unclocked. Those are left out by name, and they must number exactly
twice the spare groups of the DEF. Other categories of the report (such as
the clock muxes' data pins without a gating check) are printed as notes and
left to sign-off. The mode constraints carry no exception for the spares.
Bad input ``endpoint_spare_count``: a report with three tied clock pins for
two groups, and one with an unconstrained endpoint, which must both be
refused. The scan chain check likewise leaves the spare flops off the chains
by name and fails unless they number twice the groups (bad input
``scan_spare_count``).

Used spare flops
----------------

A used flop keeps its scan pins, so the ECO clocks it and stitches it into
a chain. The checks that leave the spare flops out by name read the same
used-spare list as the spare check, from ``SPARE_USED``, so that one
override reaches all four:

+----------------------+-----------------------------------------------------+
| Check                | Rule for the listed flops                           |
+======================+=====================================================+
| endpoints            | no listed flop's clock pin among the unclocked      |
|                      | pins, and the tied clock pins twice the groups less |
|                      | the listed flops                                    |
+----------------------+-----------------------------------------------------+
| chains               | every listed flop traced on a chain with SE on      |
| (``check-scan``,     | ``scan_en``, and the other spare flops off the      |
| ``check-reset``)     | chains, twice the groups less the listed flops      |
+----------------------+-----------------------------------------------------+
| floorplan scan item  | the same on the placed DEF                          |
| (``check-floorplan``)|                                                     |
+----------------------+-----------------------------------------------------+

Each of them also fails on a listed name that is no spare of its netlist or
DEF, and on a list that it cannot read. The chain lengths of a release with
stitched flops come from that release's own table (``CHECK_CHAINS``), and
``make eco-checks`` passes ``eco/spares_used.txt`` with ``eco/scan_chains.tsv``.
Note that ``make check-floorplan`` reads the placed DEF of ``BUILD``, which
an ECO does not rebuild.

We tried the rules in the other direction too. Release 2.1's placed DEF with
``spare_000_flop_a`` stitched into chain 3, clocked and on ``scan_en``,
passes the scan item with the flop listed and fails without it. The final
netlist with the same flop stitched into chain 7 passes ``check-scan`` with
the flop listed, 1,466 flops on that chain and none wrong, and fails the
trace without it.

Bad inputs:

- ``spare_flop_off_chain``: the netlist of ``scan_gated_chain`` with two
  spare groups and ``spare_001_flop_a`` listed but tied off. The trace must
  refuse it alone, pass it once it is stitched into chain 3, and refuse the
  stitched flop when the list leaves it out.
- ``endpoint_used_flop``: the reports of ``endpoint_spare_count`` with
  ``spare_001_flop_b`` listed. The report that still holds its clock pin
  must be refused, the one without it must pass, and a listed name that is
  no spare must be refused.
- ``floorplan_used_flop``: the placed layout with one more spare flop in its
  list, which the scan item must refuse as on no chain
  (``make check-floorplan-case``).

Masks
-----

A metal-only fix must leave the base layers alone, and the hand-off names
the masks that it changes. ``scripts/checks/gds_layers.py`` compares the new
GDS with the old one layer by layer. Both files are read into one layout,
each GDS layer and datatype under the top cell becomes a deep (hierarchical)
region, and the XOR of the two is measured. Layer names come from the kit's
KLayout layer properties, and from the LEF/DEF layer map of its technology
file for the die area. A mask is the layer name without its purpose, so
``M1`` covers M1 drawing and M1 pin.

The report has one row per layer present in either file: name, layer and
datatype, mask, what each file holds, whether the layer differs, and the
area and bounding box of the difference. A line then says whether M1
differs. The masks that differ are written to the list file, and the check
fails when one of them lies outside the allowed set.

+------------------+---------------------------------------------------------+
| Variable         | Meaning                                                 |
+==================+=========================================================+
| ``MASK_NEW``     | GDS of the new release                                  |
+------------------+---------------------------------------------------------+
| ``MASK_OLD``     | GDS of the release it replaces                          |
+------------------+---------------------------------------------------------+
| ``MASK_ALLOWED`` | masks that may differ, separated by commas, such as     |
|                  | ``M1,M2,M3,M4,M5,V1,V2,V3,V4``                          |
+------------------+---------------------------------------------------------+
| ``MASK_LIST``    | file for the masks that differ, one a line              |
+------------------+---------------------------------------------------------+

``make check-masks`` fails at once when one of them is empty. The script
exits with 1 for a mask outside the set, and with 2 for a GDS, layer
properties file or allowed name that cannot be read, or for two files
without a shape. Texts are not compared, since labels make no mask. Layers
that hold texts alone, such as the cells' pin labels on datatype 251, are
shown as such.

Release 2.1's GDS (87 MB) against a copy of itself takes 56 s with
``THREADS=4`` worker processes, 12 s of it reading, and against the copy with
one cell moved 70 to 90 s. A flat XOR took 9 minutes for all layers on one
process.

Bad input ``gds_cell_moved`` (``make check-masks-case`` on ``CHECK_GDS``):
the GDS with its first inverter in the top cell moved 0.1 um east, off the
gate grid. With the metal-only set the comparison must fail and name Gate,
Active, LISD and V0, and list M1 among the masks that differ. A byte copy of
the GDS must pass with an empty list, and a missing file must give status 2.

Bench run on a netlist
----------------------

``make check-netlist-run`` builds the bench against the final netlist with
the kit's cell models and runs one bench run (``NETLIST_RUN``, ``apply`` by
default) from a random state, and fails unless the run ends with ``BENCH
PASS``. Release 2.2 runs the patched bench's ``apply`` run, which holds the
frame status cases, on the fix's routed netlist (``make eco-netlist-run``),
since the equivalence check gives no answer there (pending list). Its case
``netlist_run_old_fix`` runs the same on release 2.1's netlist, which has no
frame status register, and must see it fail on a read of 0xC3. Each build
takes about 5 minutes.

Handshake units
---------------

The top-level bench runs without delays, so the synchronizers of the apply
handshake always resolve in step, and a fault that needs one of them to
resolve ahead of another cannot show there. ``make check-handshake`` runs
the RTL of the ring side, the settings, the reset control and the divider
alone in the simulator, under ``tb/tb_handshake.sv``. The bench drives ring
frames at the ring input and models the demodulator's firing at
``fire_accept``. Within the bounds of the functional SDC:

- the crossings of ``apply_req`` and ``ring_clearing`` to the core and of
  ``apply_ack`` back to the ring side take up to 0.78125 ns each (0.5 ns in
  test mode),
- ``ring_rst_n`` reaches each side up to 4.78125 ns after the port, so that
  either side can see it first,
- in about half the cases one of the six synchronizers of the handshake and
  of the two resets takes the first to fourth change of its input one
  destination edge late. Its first stage is forced to the old value over
  the edge that would have captured the change.

Each case writes a staging set, loads it with an apply where the case asks
for the toggles at 1, writes a second set and then resets the ring, often
with an apply pending, a core reset or a firing near the fall. The bench
follows every value of the request toggle through the crossing and both
stages of the core's synchronizer, marked with the apply that set it or with
the ring reset's clear, and judges each load and each follow of the core by
the apply that it takes. Once both resets are over, a firing must load any
apply still pending, and a closing apply must load at the next firing and
clear ``apply_pending``. The case then prints one line, with up to five
failures between the brackets, each a tag and its detail::

  RESULT case=12000 checks=11 failures=0 applies=2 loads=2 cancelled_core=0 cancelled_ring=0 margin_fall=9.375 margin_rise=- late=1 []

A case fails on any of these:

+------------------------+----------------------------------------------------+
| Tag                    | Fault                                              |
+========================+====================================================+
| ``SPURIOUS_LOAD``      | a load of the toggle value of power-up or of the   |
|                        | ring reset's clear                                 |
+------------------------+----------------------------------------------------+
| ``CANCELLED_LOAD``     | a load of an apply that a reset has cancelled or   |
|                        | that is already loaded                             |
+------------------------+----------------------------------------------------+
| ``WRONG_SET``          | an active set after a load that is not the set     |
|                        | staged when the apply was taken                    |
+------------------------+----------------------------------------------------+
| ``APPLY_LOST``         | the follow takes back an apply taken after the     |
|                        | ring's release, with ``ring_rst_n`` high and no    |
|                        | ring reset since                                   |
+------------------------+----------------------------------------------------+
| ``FOLLOW_LATE``        | the cleared request reaches the core outside its   |
|                        | own reset before the core follows                  |
+------------------------+----------------------------------------------------+
| ``PENDING_AT_RELEASE`` | ``apply_pending`` other than 0 at the ring's       |
|                        | release                                            |
+------------------------+----------------------------------------------------+
| ``NOT_LOADED``         | an apply still pending after the resets that the   |
|                        | next firing does not load                          |
+------------------------+----------------------------------------------------+
| ``END_STATE``          | toggles apart or ``apply_pending`` high after that |
|                        | firing                                             |
+------------------------+----------------------------------------------------+
| ``WRITE_REFUSED``,     | a write refused, or 0xC0 read other than 0, in the |
| ``READ_C0``            | first clk_ring cycle after a release               |
+------------------------+----------------------------------------------------+
| ``WINDOW_MISS``        | no load by a firing sampled before the third       |
|                        | clk_ring edge after the fall, with the header at   |
|                        | least four clk_q edges old                         |
+------------------------+----------------------------------------------------+
| ``WINDOW_LATE``        | a load by a firing sampled on the third clk_q edge |
|                        | after that clk_ring edge or later, the fourth when |
|                        | a synchronizer other than the ring side's reset    |
|                        | synchronizer is late                               |
+------------------------+----------------------------------------------------+
| ``CLOSING_APPLY``      | the closing apply not loaded, or ``apply_pending`` |
|                        | still high after it                                |
+------------------------+----------------------------------------------------+
| ``X_POWERUP``, ``X``   | an unknown handshake signal once the power-up      |
|                        | resets are over                                    |
+------------------------+----------------------------------------------------+
| ``TIMEOUT``            | no end within 400 us (40 us in test mode)          |
+------------------------+----------------------------------------------------+

The two margins show how close the follow comes to its bounds (interface
specification, Resets). The fall margin runs from the clk_q edge where the
core starts to follow to the first edge with the cleared request, and the
rise margin from the edge where it stops to the first edge with the request
of an apply taken in the first clk_ring cycle after a release. The rise
margin counts only an apply taken with ``ring_rst_n`` high and seen outside
a core reset, since the next reset cancels any other.

``scripts/checks/handshake_cases.py`` writes the case list from a fixed seed,
so every build runs the same 19,486 cases. About half come from five random
families and the rest from a fixed grid:

+-------------------+------------+-----------+----------------------------------------------+
| Family            | Functional | Test mode | Cases                                        |
+===================+============+===========+==============================================+
| ``ring``          | 2,400      | 600       | a ring reset of 8 to 20 cycles at any phase, |
|                   |            |           | apply headers from six clk_ring edges before |
|                   |            |           | the fall to two after it, firings, and in    |
|                   |            |           | three of four an access after the release    |
+-------------------+------------+-----------+----------------------------------------------+
| ``window``        | 1,600      | 400       | one firing from 15 ns before to 60 ns after  |
|                   |            |           | the fall, with an apply header near it       |
+-------------------+------------+-----------+----------------------------------------------+
| ``core``          | 2,400      | 600       | ``rst_n`` from 320 ns before the fall to     |
|                   |            |           | 120 ns after the rise, core resets of 3.2 to |
|                   |            |           | 320 ns (40 ns in test mode), ``div_sync`` 4  |
|                   |            |           | to 16 cycles after them                      |
+-------------------+------------+-----------+----------------------------------------------+
| ``back_to_back``  | 1,200      | 300       | two to four ring resets 1 to 60 ns apart,    |
|                   |            |           | with up to three core resets                 |
+-------------------+------------+-----------+----------------------------------------------+
| ``powerup``       | 300        | 100       | both resets from power-up, either ending     |
|                   |            |           | first, ``ring_rst_n`` low for at least 85 ns |
|                   |            |           | after clk_ring starts                        |
+-------------------+------------+-----------+----------------------------------------------+
| ``late_rst_n``    | 2,520      |           | ``rst_n`` falling in 1 ns steps from 40 ns   |
|                   |            |           | before the rise of ``ring_rst_n`` to 29 ns   |
|                   |            |           | after it, ring resets of 8 and 20 cycles,    |
|                   |            |           | toggles at 1                                 |
+-------------------+------------+-----------+----------------------------------------------+
| ``ring_phase``    | 1,600      |           | the clk_ring phase in 50 ps steps, an apply  |
|                   |            |           | in the first clk_ring cycle after the        |
|                   |            |           | release                                      |
+-------------------+------------+-----------+----------------------------------------------+
| ``cancel_window`` | 1,932      |           | one firing in 0.25 ns steps from 5 to 45 ns  |
|                   |            |           | after the fall, the header three clk_ring    |
|                   |            |           | edges old                                    |
+-------------------+------------+-----------+----------------------------------------------+
| ``ring_in_core``  | 1,674      |           | ``ring_rst_n`` falling in 2 ns steps from    |
|                   |            |           | 5 ns before the fall of ``rst_n`` to 40 ns   |
|                   |            |           | after its rise, core resets of 20, 100 and   |
|                   |            |           | 300 ns                                       |
+-------------------+------------+-----------+----------------------------------------------+
| ``test_rst_n``    |            | 1,500     | ``rst_n`` at 100 places around the ring      |
|                   |            |           | reset                                        |
+-------------------+------------+-----------+----------------------------------------------+
| ``test_window``   |            | 360       | one firing at 120 places after the fall      |
+-------------------+------------+-----------+----------------------------------------------+
| all               | 15,626     | 3,860     |                                              |
+-------------------+------------+-----------+----------------------------------------------+

Each grid family runs every place with a few fixed sets of crossing delays,
pin delays and late synchronizers. In test mode the times of the ring's
sequence shrink with the ring period, from 10 ns to 0.78125 ns. In the
power-up family the divider starts unknown only where ``div_sync`` comes at
least 14 ns before the rise of ``ring_rst_n``. A four-state simulation keeps
the divided clocks unknown up to the first ``div_sync``, while in silicon
they run from power-up, so a ring that leaves reset before it reads
``apply_pending`` as X (design review, Release 2.2.2, row U2). The other
power-up cases start the divider at 0.

The cases run ``HANDSHAKE_JOBS`` (8) at a time, one simulator thread each,
and each case's ``RESULT`` line is kept. ``scripts/checks/handshake_judge.py``
prints the cases by family, the checks judged, the applies, loads and
cancels, how many of the late synchronizers that the cases ask for were
taken, the least margins of each mode, and up to three examples of each tag.
It fails on any tag, on a case without a ``RESULT`` line or with more than
one, on a count of lines that differs from the case list, and on an empty
list or empty results.

Bad input ``handshake_judge``: nineteen cases of the list with their results
on the design, which must pass, and the same results with one line removed,
with one line taken from the early clear fault below and with one line twice,
empty results and an empty case list, which must each be refused with their
own message.

``make check-handshake-case`` also runs two faults planted in copies of the
RTL, each a patch in ``tests/cases``. Both pass every run of the top-level
bench. The check must pass on the design and fail on the patched copy. To
save time the two cases run every eighth case of the list (2,435 cases).

+---------------------------+-------------------------------+---------------------------+---------------------------+
| Case                      | Fault                         | Every eighth case         | Whole list                |
+===========================+===============================+===========================+===========================+
| ``handshake_late_follow`` | the core follows until        | 83 fail, ``APPLY_LOST``   | 377 fail, ``APPLY_LOST``  |
|                           | ring_clearing's synchronizer  |                           |                           |
|                           | shows the release, ignoring   |                           |                           |
|                           | the pin                       |                           |                           |
+---------------------------+-------------------------------+---------------------------+---------------------------+
| ``handshake_early_clear`` | the ring side clears its      | 284 fail,                 | 1,929 fail,               |
|                           | request toggle on the third   | ``CANCELLED_LOAD`` 138,   | ``CANCELLED_LOAD`` 698,   |
|                           | clk_ring edge of its reset    | ``NOT_LOADED`` 147        | ``NOT_LOADED`` 1,237      |
|                           | instead of the fourth         |                           |                           |
+---------------------------+-------------------------------+---------------------------+---------------------------+

The late follow takes back an apply in the first clk_ring cycle after the
release whenever the request crosses ahead of ring_clearing, by a shorter
crossing delay or a late synchronizer of ring_clearing. Every case that it
fails has an apply in that cycle, and 377 of the 7,040 such cases fail.

The bench expects the clear on the fourth clk_ring edge, as the interface
specification has it, so the early clear passes for a change made by the
apply that set the toggle. A firing that loads it is refused as a load of an
apply already loaded or cancelled, and an apply whose request it takes back
is refused as not loaded.

On the release 2.2.2 RTL the check passes in 2 minutes 47 seconds and
2 minutes 57 seconds in two runs, with 8 cases at a time on a machine of 15
cores:

+--------------------------+--------------------------------------------------+
| Figure                   | Result                                           |
+==========================+==================================================+
| cases                    | 19,486, none failed                              |
+--------------------------+--------------------------------------------------+
| checks judged            | 214,541, with 50,520 applies, 43,158 loads,      |
|                          | 2,554 applies cancelled by the core reset and    |
|                          | 4,805 by the ring reset                          |
+--------------------------+--------------------------------------------------+
| late synchronizers       | 7,746 taken of the 10,335 that the cases ask     |
|                          | for, the others asking for a change that does    |
|                          | not come                                         |
+--------------------------+--------------------------------------------------+
| least fall margin        | 6.250 ns (two clk_q periods), 0.781 ns in test   |
|                          | mode (one clk_f period)                          |
+--------------------------+--------------------------------------------------+
| least rise margin        | 15.625 ns (five clk_q periods), 1.562 ns in test |
|                          | mode (two clk_f periods)                         |
+--------------------------+--------------------------------------------------+

The functional margins are those of the design review (Release 2.2.2, row
U1). The check reads the RTL alone, so it does not cover the netlist or the
clock tree's skew between the synchronizers. Nor does it cover two late
synchronizers in one case, or one that resolves more than one edge late.
``make check-handshake-case`` took 1 minute 36 seconds and 1 minute 52
seconds in the same two runs.

Results
-------

On the final layout of run 13 (netlist, DEF and SPEF after routing):

+------------+--------+------------------------------------------------------+
| Check      | Result | Detail                                               |
+============+========+======================================================+
| scan       | pass   | 7 chains of 1,460 flops and one of 1,461, with one   |
|            |        | inverting flop on the last; 96 to 97 bits checked a  |
|            |        | chain, none wrong                                    |
+------------+--------+------------------------------------------------------+
| reset      | pass   | no control output unknown after the reset            |
+------------+--------+------------------------------------------------------+
| clocks     | pass   | SS: latest arrival 300, 314, 309 and 323 ps          |
|            |        | (``clk_f``, ``clk_h``, ``clk_q``, ``clk_ring``),     |
|            |        | skew at most 13.0 ps, crossing skew at most 18.9 ps; |
|            |        | FF: crossing skew at most 16.1 ps; shift: at most    |
|            |        | 15.1 ps                                              |
+------------+--------+------------------------------------------------------+
| layout     | pass   | SLVT 2.3%, the frozen outline, utilization 52.02% at |
|            |        | the floorplan and 53.51% after routing, 161 pins on  |
|            |        | their sides, 7,551 M7 shapes clear of the reserved   |
|            |        | tracks                                               |
+------------+--------+------------------------------------------------------+
| latency    | pass   | 184 cycles in both runs and in each of their lines   |
+------------+--------+------------------------------------------------------+
| cases      | pass   | each bad input refused: scan_gated_chain,            |
|            |        | scan_clk_h_bypass, reset_unknown_valid,              |
|            |        | clock_crossing_skew, layout_slvt_share,              |
|            |        | latency_offsets, abstract_m7, pin_order_swap,        |
|            |        | floorplan_pins, floorplan_outline, grid_vias         |
+------------+--------+------------------------------------------------------+

Run 08 counted 6,273 M7 shapes because the DEF reader of that time kept
only the first wire of each net and missed most signal wires on M7. The
reader now takes every wire and every generated via cut.

The ``env_beam`` register once had no reset, and this check found it unknown
in every cycle of its window on an earlier layout. It now resets with the
rest of the output stage (commit 74db2e4).

Release 1.1
-----------

``make eco-checks`` ran the checks on the ECO layout in ``build/eco``,
with the chain table of release 1.1, release 1.0's floorplan DEF for the
planned utilization, and the patched bench for the latency runs. Scratch
output goes to ``build/eco/checks``. ``make eco-check-views`` runs the view
check on the ECO's views, and ``make eco-bench-case`` plants two faults in a
copy of the patched RTL that the bench's ``mute`` run must refuse (verification
notes, Release 1.1). ``make eco-signoff`` runs all of them after the ECO's
sign-off.

Release 2.0
-----------

``make signoff`` runs the checks on the release 2.0 layout with the chain
table of release 2.0 (``scripts/checks/scan_chains.tsv``) and release 1.1's
floorplan for the frozen outline. On run 30:

+------------+--------+------------------------------------------------------+
| Check      | Result | Detail                                               |
+============+========+======================================================+
| scan       | pass   | chains 0 and 4 of 1,464 flops and six of 1,465, 96   |
|            |        | bits checked a chain, none wrong                     |
+------------+--------+------------------------------------------------------+
| reset      | pass   | no control output unknown after the reset            |
+------------+--------+------------------------------------------------------+
| clocks     | pass   | SS: latest arrival 302.1, 290.9, 317.9 and 297.0 ps  |
|            |        | (``clk_f``, ``clk_h``, ``clk_q``, ``clk_ring``),     |
|            |        | skew at most 30.2 ps, crossing skew at most 10.3 ps; |
|            |        | FF: at most 6.6 ps; shift: at most 11.2 ps           |
+------------+--------+------------------------------------------------------+
| layout     | pass   | SLVT 3.9%, the frozen outline, utilization 52.03% at |
|            |        | the floorplan and 53.22% after placement and repair, |
|            |        | 161 pins on their sides, 7,027 M7 shapes clear of    |
|            |        | the reserved tracks                                  |
+------------+--------+------------------------------------------------------+
| latency    | pass   | 184 cycles in both runs and in each of their lines   |
+------------+--------+------------------------------------------------------+
| drop       | pass   | 1.25% against 2.25% on VDD, 1.21% against 1.60% on   |
|            |        | VSS                                                  |
+------------+--------+------------------------------------------------------+
| cases      | pass   | each bad input refused, with ``drop_split`` and      |
|            |        | ``reserved_track`` besides those of release 1.0      |
+------------+--------+------------------------------------------------------+

The view check (clock tree notes, Check) compares the timing models port by
port as well as by group from release 2.0 on. The model writer gives a few
ring input arcs less slack than flat timing, beyond the check's 5 ps, so
the check fails and stands in the pending list. ``make check-view-side``
stands in for it. ``scripts/views/safe_side.py`` reads the same port
tables and requires every arc that is over the tolerance to have less slack
in the model than in flat timing, so that no top passes a path on the model
that fails flat. On run 30's layout it passes with six such arcs, all
pessimistic. Bad input ``view_side_optimistic``: the slow model's table with
the hold slack of ``div_sync`` raised 6 ps over the flat one, which must be
refused.

``make view-unit-derate`` writes the models and reads flat timing with every
derate at 1.0 and prints each port that differs by over 2 ps (run 31). It
is a diagnostic run, not a check.

Release 2.1
-----------

On run 36 (the layout of run 35) and again in the release run 37:

+------------+--------+------------------------------------------------------+
| Check      | Result | Detail                                               |
+============+========+======================================================+
| scan       | pass   | chains 0 and 4 of 1,464 flops and six of 1,465, none |
|            |        | wrong; 166 spare flops off the chains, 83 groups     |
+------------+--------+------------------------------------------------------+
| reset      | pass   | no control output unknown after the reset            |
+------------+--------+------------------------------------------------------+
| clocks     | pass   | SS: latest arrival 312.5, 301.9, 303.9 and 298.2 ps, |
|            |        | skew at most 14.1 ps, crossing skew at most 16.1 ps; |
|            |        | FF: at most 10.0 ps; shift: at most 9.8 ps           |
+------------+--------+------------------------------------------------------+
| layout     | pass   | SLVT 3.4%, the frozen outline, utilization 54.09%    |
|            |        | after placement and repair, pins and M7 reservation  |
+------------+--------+------------------------------------------------------+
| latency    | pass   | 184 cycles in both runs                              |
+------------+--------+------------------------------------------------------+
| drop       | pass   | 1.37% against 2.25% on VDD, 1.23% against 1.60% on   |
|            |        | VSS                                                  |
+------------+--------+------------------------------------------------------+
| spares     | pass   | 83 groups, 1,245 cells; no standard cell farther     |
|            |        | than 13.539 um from the nearest spare of any master  |
|            |        | (TIEHIx1 the farthest)                               |
+------------+--------+------------------------------------------------------+
| endpoints  | pass   | both modes, 166 tied spare clock pins left out       |
+------------+--------+------------------------------------------------------+
| cases      | pass   | every bad input refused, the seven spare and         |
|            |        | endpoint cases and ``floorplan_spare_flop`` included |
+------------+--------+------------------------------------------------------+

The view check fails on five ring input hold arcs, all pessimistic, and
stays in the pending list. The safe-side check passes (clock tree notes,
Check).

Release 2.2
-----------

On run 39 (the fix of run 38), with ``eco/spares_used.txt`` and
``eco/scan_chains.tsv``:

+------------+--------+------------------------------------------------------+
| Check      | Result | Detail                                               |
+============+========+======================================================+
| rerouted   | pass   | 42 nets with new wires, exactly the fix's list (26   |
|            |        | release nets, 16 new); special nets unchanged        |
+------------+--------+------------------------------------------------------+
| masks      | pass   | M2, V1, V2, M3, V3, M4, V4 and M5 differ; M1 and     |
|            |        | every base layer and V5 to M9 do not                 |
+------------+--------+------------------------------------------------------+
| scan       | pass   | chain 0 of 1,464 flops as shifted in, chains 1 to 7  |
|            |        | of 1,465 inverted, none wrong; 165 spare flops off   |
|            |        | the chains, the used one on chain 4                  |
+------------+--------+------------------------------------------------------+
| reset      | pass   | no control output unknown after the reset            |
+------------+--------+------------------------------------------------------+
| clocks     | pass   | as release 2.1; clk_ring 636 sinks, 298.2 ps at SS,  |
|            |        | skew 3.4 ps (SS) and 3.6 ps (FF)                     |
+------------+--------+------------------------------------------------------+
| layout     | pass   | SLVT 3.4%, outline, pins and M7 reservation as       |
|            |        | release 2.1                                          |
+------------+--------+------------------------------------------------------+
| latency    | pass   | 184 cycles in both runs                              |
+------------+--------+------------------------------------------------------+
| drop       | pass   | 1.37% on VDD, 1.23% on VSS                           |
+------------+--------+------------------------------------------------------+
| spares     | pass   | 21 used spares driven and loaded, the flop clocked   |
|            |        | and on a chain; 1,224 tied off                       |
+------------+--------+------------------------------------------------------+
| endpoints  | pass   | both modes, 165 tied spare clock pins left out       |
+------------+--------+------------------------------------------------------+
| ring16     | pass   | the patched copy, a cut broadcast write set in all   |
|            |        | sixteen slices                                       |
+------------+--------+------------------------------------------------------+

The equivalence check of the fix's routed netlist gave no answer, and the
view check failed on the ring input hold arcs, all pessimistic; both stand
in the pending list. The apply run on the fix's netlist was added after run
39 to stand in for the first, and passed on the fix's netlist (5.5 minutes)
and failed on release 2.1's as its case requires.

Release 2.2.1
-------------

On run 42 (the layout of run 41), with the chain table of release 2.2.1
and an empty used-spare list:

+------------+--------+------------------------------------------------------+
| Check      | Result | Detail                                               |
+============+========+======================================================+
| scan       | pass   | chains 0, 1, 2, 4, 5 and 6 of 1,465 flops inverted,  |
|            |        | chains 3 and 7 of 1,466 as shifted in, none wrong    |
+------------+--------+------------------------------------------------------+
| reset      | pass   | no control output unknown after the reset            |
+------------+--------+------------------------------------------------------+
| clocks     | pass   | latest register 300.5 ps (clk_f), 292.2 ps (clk_h),  |
|            |        | 314.8 ps (clk_q) at SS; skew at most 14.4 ps;        |
|            |        | crossing skew 18.4 ps (SS), 7.9 ps (FF), 18.1 ps     |
|            |        | (shift)                                              |
+------------+--------+------------------------------------------------------+
| layout     | pass   | SLVT 4.0%, outline, pins and M7 reservation;         |
|            |        | utilization 52.03% at the floorplan                  |
+------------+--------+------------------------------------------------------+
| latency    | pass   | 184 cycles in both runs                              |
+------------+--------+------------------------------------------------------+
| drop       | pass   | 1.49% on VDD, 1.35% on VSS                           |
+------------+--------+------------------------------------------------------+
| spares     | pass   | 83 groups, 1,245 cells tied off, farthest 13.505 um  |
+------------+--------+------------------------------------------------------+
| endpoints  | pass   | both modes, 166 tied spare clock pins left out       |
+------------+--------+------------------------------------------------------+
| equivalence| pass   | the routed netlist proved equal to the RTL in 20 s   |
+------------+--------+------------------------------------------------------+

The view check fails on two setup arcs of the ring inputs at SS, 5.58 and
5.54 ps pessimistic, and stays in the pending list. The safe-side check
passes.

Release 2.2.2
-------------

On run 46 (the layout of run 45), with the chain table of release 2.2.2
and an empty used-spare list:

+------------+--------+------------------------------------------------------+
| Check      | Result | Detail                                               |
+============+========+======================================================+
| scan       | pass   | chains 0 to 6 of 1,465 flops inverted, chain 7 of    |
|            |        | 1,466 as shifted in, none wrong                      |
+------------+--------+------------------------------------------------------+
| reset      | pass   | no control output unknown after the reset            |
+------------+--------+------------------------------------------------------+
| clocks     | pass   | latest register 300.4 ps (clk_f), 299.3 ps (clk_h),  |
|            |        | 308.6 ps (clk_q) at SS; skew at most 26.4 ps;        |
|            |        | crossing skew 15.7 ps (SS), 13.7 ps (FF), 16.2 ps    |
|            |        | (shift)                                              |
+------------+--------+------------------------------------------------------+
| layout     | pass   | SLVT 4.3%, outline, pins and M7 reservation;         |
|            |        | utilization 52.03% at the floorplan                  |
+------------+--------+------------------------------------------------------+
| latency    | pass   | 184 cycles in both runs                              |
+------------+--------+------------------------------------------------------+
| drop       | pass   | 1.25% on VDD, 1.12% on VSS                           |
+------------+--------+------------------------------------------------------+
| spares     | pass   | 83 groups, 1,245 cells tied off, farthest 13.455 um  |
+------------+--------+------------------------------------------------------+
| endpoints  | pass   | both modes, 166 tied spare clock pins left out       |
+------------+--------+------------------------------------------------------+
| equivalence| pass   | the routed netlist proved equal to the RTL           |
+------------+--------+------------------------------------------------------+

The view check fails on six arcs of the ring inputs ``ring_in_data[0]`` to
``[2]``, 6.36 to 14.00 ps pessimistic, and stays in the pending list. The
safe-side check passes. The drop split check failed on run 44's layout
(1.70% on VSS) and passes on run 45's, after the tree buffers were moved
over the ground straps.

