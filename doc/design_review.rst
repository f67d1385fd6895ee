Design review
=============

The slice plan was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. Each finding
below came with a failing case worked by hand. A second round of cases (S1 to
S4) was raised later against the plan and the requirements. The plan was
corrected for every finding, and each row names the test or run that covers
it. Bench runs are named by their ``+test=`` argument.

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Failing case                                | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| R1  | A two-bit up counter as divider makes clk_q | serious  | clk_q toggles only while clk_h is low, so    | RTL assertion in the clock unit on  |
|     | rise on a clk_h falling edge, so STA times  |          | both rise on one clk_f edge; generated       | every run; netlist simulation of    |
|     | decimator to accumulator paths at 1,778 ps  |          | clocks declared with edges {1 3 5} and       | the reset offsets                   |
|     | where silicon gives 889 ps.                 |          | {1 5 9}.                                     |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R2  | div_sync after reset release cuts a clk_q   | serious  | The core stays in reset until a div_sync     | ``divider`` (div_sync in each       |
|     | cycle; the divider is unknown until         |          | after rst_n rises and leaves it 30 clk_f     | divider state at offsets of 4 and   |
|     | div_sync and a clk_q reset synchronizer     |          | cycles later on a clk_q edge; a div_sync     | 37, equal latency, sync_slip);      |
|     | never clocks.                               |          | while running never touches the divider.     | netlist latency check               |
|     |                                             |          | The divider runs through the reset, and      |                                     |
|     |                                             |          | every domain sees eight known clk_q edges of |                                     |
|     |                                             |          | reset before the release.                    |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R3  | Firings P samples apart with P mod 4 = 2    | serious  | fire_start must come with adc_valid; the     | ``intervals`` (P mod 4 = 0 to 3 and |
|     | see the carrier 180 degrees apart and the   |          | mixer index, the decimator's keep phase and  | odd P)                              |
|     | two correlations cancel; odd P slips the    |          | the depth counter restart on the firing tag. |                                     |
|     | decimation phase.                           |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R4  | One keep phase for all beams gives eight    | serious  | Beams 4 to 7 are held one frame, so one      | ``workload`` (envelope rate 100 at  |
|     | outputs in one frame and none in the next;  |          | sample reaches the accumulator each clk_q    | eight beams, every word checked)    |
|     | half the beams are lost.                    |          | cycle in beam order.                         |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R5  | A register loaded between clk_h edges gets  | serious  | Crossing registers load only on the edge     | RTL assertions on both crossing     |
|     | a multicycle of 2 although it has 889 ps.   |          | that coincides with the capture clock's edge | registers (load phase and holding)  |
|     |                                             |          | and hold for its period; only those paths    | in every run                        |
|     |                                             |          | carry a multicycle exception.                |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R6  | A reset on one side of the apply handshake  | serious  | On its own reset each side takes the other   | ``handshake`` (each reset alone in  |
|     | creates or half-applies a settings set.     |          | side's synchronized toggle.                  | each handshake phase after odd and  |
|     |                                             |          |                                              | even applies)                       |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R7  | A broadcast apply reaches slice 15 150 ns   | serious  | Least apply-to-fire time of 220 ns in the    | ``apply`` (fire inside the window,  |
|     | after slice 0; a fire_start in between      |          | interface specification; apply_pending per   | apply_on_second read back); ring of |
|     | splits the line between two sets.           |          | slice; apply_on_second flags a set loaded by | sixteen (every slice loads at       |
|     |                                             |          | a B firing.                                  | 220 ns, slice 15 misses at 140 ns)  |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R8  | In shift mode the bypass skips the divider  | serious  | Matched delay on the bypass inputs of the    | Skew report in both modes from the  |
|     | register, so clk_h and clk_q sinks arrive   |          | clk_h, clk_q and clk_ring muxes; clk_ring    | routed database (own clock check)   |
|     | about 85 ps early.                          |          | tree built to the clk_f latency.             |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R9  | Both correlator outputs carried on would    | minor    | The matched output is chosen at the          | ``workload`` and ``intervals`` (A   |
|     | double the decimator.                       |          | correlator by the firing tag.                | and B firings checked word for      |
|     |                                             |          |                                              | word)                               |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R10 | An apply completed during the first firing  | minor    | Settings apply at the next firing of either  | ``apply``                           |
|     | waited for the next line.                   |          | sequence.                                    |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| R11 | Size and utilization left out hold and      | minor    | Cell count taken at synthesis; layout        | Placement run record and README     |
|     | clock-tree buffers.                         |          | buffers reported beside it; utilization      | targets table                       |
|     |                                             |          | defined at global placement with scan in.    |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S1  | An apply loaded at a fire_start 1,024       | serious  | Each unit copies its part of the active set  | ``apply`` (back-to-back lines with  |
|     | samples after the last one changes the      |          | when the firing's tag reaches it, so the old | new delays, weights and shift; the  |
|     | settings under the previous line's last     |          | line's last depths keep the old set.         | last depths checked against the     |
|     | depths still in the pipeline.               |          |                                              | model)                              |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S2  | Both resets together: each toggle copies    | serious  | The ring reset sets the ring side's toggle   | ``resets`` (both resets from a      |
|     | the other's synchronized value, a pulse     |          | to 0, and the core takes the ring side's     | random start, apply_pending read    |
|     | circulates, and the release can leave an    |          | toggle, loading nothing, during its own      | back, the next firing loads         |
|     | apply that nobody sent.                     |          | reset and while the ring side clears its     | nothing; the release sweeps: both   |
|     |                                             |          | toggle, so neither side copies the other     | resets at least lengths, together   |
|     |                                             |          | and nothing depends on the order of the      | and with rst_n early to late in a   |
|     |                                             |          | resets (release 2.2.2; rows T1 to T3).       | running ring reset, a firing in the |
|     |                                             |          |                                              | first clk_q cycle after release and |
|     |                                             |          |                                              | a ring access in the first clk_ring |
|     |                                             |          |                                              | cycle)                              |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S3  | A ring reset clears staging while the core  | serious  | Staging is left out of the ring reset; no    | ``cancel`` (ring reset with an      |
|     | can still load it for a few clk_q cycles.   |          | write is accepted during the reset, which    | apply pending, fire_start on each   |
|     |                                             |          | outlasts the core's synchronizer.            | clk_q edge up to three past the     |
|     |                                             |          |                                              | cancel edge)                        |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S4  | M6 to M8 power via stacks land on the       | serious  | Via stacks only on unreserved M7 tracks,     | Floorplan check script (supply      |
|     | reserved M7 tracks, which the top then      |          | with pads that keep spacing to the reserved  | shapes against the reservation)     |
|     | cannot use in any slice.                    |          | ones.                                        |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Release 1.1
-----------

Findings E1 to E5 were raised against the change request for the channel
mute. F1 to F7 came from a reading of the interface specification's mute
section alone, before the RTL. The specification was corrected for every
finding. Runs 16 to 19 are the ECO's runs in the run records.

+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| #     | Failing case                                  | Severity   | Fix                                            | Covered by                            |
+=======+===============================================+============+================================================+=======================================+
| E1    | The release 1.0 bench writes 0x82 as a        | minor      | Compatibility rule in the interface            | ``apply`` of the release 1.1 bench;   |
|       | reserved address and expects 0 back, which    |            | specification: a host that never writes 0x82   | ``mute`` (read-back of every bit)     |
|       | release 1.1 breaks.                           |            | sees release 1.0. The bench moves its          |                                       |
|       |                                               |            | reserved-address probe to 0x83, checks 0x82's  |                                       |
|       |                                               |            | read-back and writes it back to 0 before       |                                       |
|       |                                               |            | restoring its set.                             |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| E2    | "Zero over the whole line" cannot be met by   | serious    | The mask acts at the beamformer's read from    | ``mute`` (mask changed at a line      |
|       | any gate, because the interpolation,          |            | the tag's frame on; the specification bounds   | boundary: every word against the      |
|       | correlator and decimator hold results from    |            | the depths that still carry the old mask (0 to | model, depths 34 on equal to a line   |
|       | before the tag.                               |            | 33).                                           | run with the new set, some earlier    |
|       |                                               |            |                                                | depth different)                      |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| E3    | Clearing the mute staging register at reset   | serious    | The mute staging register clears on the first  | ``mute`` (ring reset with a mask      |
|       | assertion lets a firing in the cancel window  |            | clk_ring edge after the ring leaves reset.     | staged and an apply pending, an A     |
|       | load the staged set without its mask.         |            |                                                | firing on each clk_q edge 1 to 14     |
|       |                                               |            |                                                | after the fall, both outcomes         |
|       |                                               |            |                                                | required); planted fault              |
|       |                                               |            |                                                | ``clear_on_assert`` refused           |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| E4    | A bench run cannot set BEAMS, so the mute at  | minor      | None; as for release 1.0, BEAMS below 8 stays  | Not covered (verification notes)      |
|       | BEAMS = 6 is not simulated.                   |            | outside the bench.                             |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| E5    | The incremental router also moves             | serious    | The ECO stage repairs setup and hold at every  | ECO runs 16 to 18 (endpoints that     |
|       | neighbouring nets and clock trunks, and a     |            | endpoint of the design after its routing, not  | moved, repair to the release's hold   |
|       | moved trunk shifts clock arrival at unchanged |            | only on the changed nets, and reports the      | floor); sign-off timing of run 19     |
|       | registers where FF hold is +7.8 ps.           |            | endpoints whose slack moved.                   |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F1    | After a ring reset 0x82 reads 0 while the     | serious    | The specification says 0x82 reads the staged   | ``mute`` (ring reset with no write to |
|       | active mask stays in force; a host that       |            | mask, a ring reset alone leaves the active     | 0x82 afterwards: 0x82 reads 0 and the |
|       | applies without rewriting 0x82 unmutes the    |            | mask in force, and the host rewrites 0x82      | next apply mutes nothing)             |
|       | channel with no flag.                         |            | after every ring reset before it applies.      |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F2    | A firing in the cancel window may or may not  | minor      | The specification asks the host to apply again | Specification only                    |
|       | load the staged mask, and no register shows   |            | before the next line whose image it keeps. No  |                                       |
|       | which mask is active.                         |            | register added.                                |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F3    | The fraction-0 bound (depth 32) must use the  | minor      | Wording corrected in the interface             | Specification only; the model follows |
|       | fractions in force before sample zero, since  |            | specification.                                 | the equations                         |
|       | the previous partial sums are grouped by      |            |                                                |                                       |
|       | them.                                         |            |                                                |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F4    | With apply_on_second, the B firing's depths 0 | minor      | Wording corrected: the B firing carries the    | ``mute`` (two firings loaded with     |
|       | to 33 also carry the old mask.                |            | new mask from depth 34 on.                     | different masks)                      |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F5    | With firings under 1,024 samples apart the B  | minor      | The bound is stated for firings at least 1,024 | Specification only                    |
|       | firing reads older line-buffer words, so the  |            | samples apart.                                 |                                       |
|       | depth bound does not hold.                    |            |                                                |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F6    | A clear at assertion (E3) passes any bench if | minor      | The specification now gives the certain part:  | ``mute`` (the ring reset case fails   |
|       | no firing is certain to load in the cancel    |            | a fire_start sampled before the third clk_ring | unless some firings load the whole    |
|       | window.                                       |            | edge after the fall loads the whole staged     | set)                                  |
|       |                                               |            | set, mask included.                            |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+
| F7    | A host that probes 0x82 to tell the releases  | minor      | The specification asks such a host to write 0  | Specification only                    |
|       | apart leaves its probe value staged, and the  |            | to 0x82 before its next apply.                 |                                       |
|       | next apply mutes those channels.              |            |                                                |                                       |
+-------+-----------------------------------------------+------------+------------------------------------------------+---------------------------------------+

Release 2.0
-----------

The 1.28 GHz speed grade of release 2.0 was reviewed by one reviewer, who
recomputed its budgets at the new periods and raised findings G1 to G3. The
reviewer also found the following sound at the new periods:

- the port slack, with ``div_sync`` estimated to fall from about 248 to
  about 144 ps
- the apply window (220 ns against 150 ns of ring and 9.4 ns of
  synchronizer)
- the cancel window of the mute
- the latency margin

The plan was corrected for each finding, and each row names the run or check
that covers it.

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Failing case                                | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| G1  | The integration notes leave the top 0.66%   | serious  | The slice holds its drop at the power of the | Sign-off of runs 27 and 30: 1.25%   |
|     | on VDD and 1.23% on VSS, from the drop of   |          | grade to 2.25% on VDD and 1.60% on VSS. The  | on VDD (goal 2.25%) and 1.39% and   |
|     | the slice at 84.6 mW. At 1.28 GHz the slice |          | locked limits bound the worse rail at 2.25%, | 1.21% on VSS, read by the drop      |
|     | draws 1.138 times the current. With both    |          | and the specification gives VSS 1.60%, which | split check against 1.60%; run 25   |
|     | grids unchanged the slice would drop about  |          | is read from the per-rail item of sign-off.  | showed the miss before the straps   |
|     | 2.66% on VDD and 2.01% on VSS and the top   |          | The M5 and M6 straps may change, but the M8  | (2.65% and 2.00%)                   |
|     | 0.75% and 1.40%, which is 3.41% on each     |          | and M9 grid may not.                         |                                     |
|     | rail, while the slice alone still passes    |          |                                              |                                     |
|     | its 3%.                                     |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G2  | The frozen core holds 31,898 um2 with 9,263 | serious  | Placed utilization with scan stays within 52 | Placed utilization of each trial:   |
|     | um2 of macros, and at 53% it leaves 312 um2 |          | +/- 1%, tracked as an area budget at each    | 52.62%, 52.56% and 52.59% in runs   |
|     | of cells over release 1.0. Registering      |          | trial synthesis. A macro output is           | 22 to 24, 182 um2 over release 1.0; |
|     | every clk_f macro output (494 flops, 180    |          | registered only where a report shows its     | 52.52% in run 29, 159 um2 over; the |
|     | um2) and splitting the four partial sums    |          | path failing, and only the bits used. If the | floorplan check's band (52 +/- 1%)  |
|     | (152 flops, 55 um2) would take 75% of that. |          | grade cannot fit, the outline will be        | on runs 27 and 30                   |
|     | The slice plan only reported utilization.   |          | derived again and the drop-in given up.      |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| G3  | The first placement of release 1.0, scaled  | minor    | Each clock is judged in picoseconds against  | Runs 22 to 24: the CORDIC and the   |
|     | to the new periods, would have a CORDIC     |          | clk_f. A path is cut only where placed       | decimator passed at placement (+292 |
|     | stage at -132 ps on clk_q and the decimator |          | timing shows it failing, and the trial       | and +13 ps) and were not cut; the   |
|     | filter sum at -115 ps on clk_h, beside -111 |          | closes when the worst placed slack of each   | trial closed at -30.1, -23.1 and    |
|     | ps on clk_f. Judged within 10% of each      |          | clock at SS is at least -39 ps (5% of 781.25 | +79.8 ps                            |
|     | period, every clk_q path under 312 ps of    |          | ps). The slice plan (Release 2.0) names the  |                                     |
|     | slack would be cut, and judged within 5%,   |          | CORDIC and decimator paths.                  |                                     |
|     | the trial would close with the CORDIC stage |          |                                              |                                     |
|     | at -132 ps.                                 |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Release 2.0 as first laid out
-----------------------------

The first release 2.0 layout (runs 27 and 28) was read against the slice
plan and the requirements, with its documents, run records, constraints,
RTL changes, layout picture, worst paths and pending list. No flow was run
for the review. Three findings followed, each with its failing case.

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Failing case                                | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| H1  | The bench's ``cancel`` run searches for the | serious  | The bench starts the search 1 ns after the   | Sign-off of run 30 and the release  |
|     | first clk_ring edge after the current       |          | sample. The pending rows of the bench,       | run 32: every bench run on the RTL  |
|     | sample and waits until 0.5 ns before it. At |          | coverage, mutant and gate-level items go,    | and both netlists, the cancel run   |
|     | 0.78125 ns the seventh of 56 ring reset     |          | and so do the stand-ins for them (a patched  | with 56 cases (37 loaded, 19 kept), |
|     | cases finds an edge 0.257 ns away, the wait |          | copy of the bench and the runs at the longer | mutants 30 of 30 and 19 of 20;      |
|     | is -0.243 ns and the simulator stops, so    |          | period). The planted fault of a ring reset   | ``make bench-cancel`` refuses the   |
|     | bench, coverage, mutants and gate-level     |          | that keeps the apply request stays, as a     | kept request                        |
|     | simulation cannot pass.                     |          | case on the bench itself.                    |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| H2  | The settings clamp an integer delay of 127  | moderate | The second limit is removed, and the         | Coverage of run 30 (only the        |
|     | to 126 when they load, so the beamformer's  |          | settings keep the only one, which the slice  | decimator's branch for fewer than   |
|     | limit at the delay copy never acts.         |          | plan and the interface specification name.   | eight beams is left), the bench's   |
|     | Coverage leaves its then-arm, and its cells |          | A new layout follows under the RTL freeze,   | delay extremes, equivalence and the |
|     | serve no function.                          |          | with 191 cells and 23.8 um2 fewer (run 29).  | latency of 184 cycles (run 30)      |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| H3  | The view check finds the timing model's     | minor    | A run with every derate at 1.0, in the model | The unit-derate run (run 31). The   |
|     | hold arc of ``ring_in_valid`` 6.2 ps        |          | and in the flat timing, tells the causes     | view check now also compares port   |
|     | pessimistic at SS (3.4 ps at TT and 1.0 ps  |          | apart. The gap stays at 1.0, so no derate is | by port and fails on the ring       |
|     | at FF) against flat timing, while every     |          | counted twice, and the check arcs hold the   | inputs (9.8 ps at SS on run 29's    |
|     | other port group agrees within 0.5 ps. The  |          | block's derate while the delay arcs do not,  | layout). The row stays in the       |
|     | gap grows with corner delay, which would    |          | as the boundary SDC assumes. The model       | pending list as a fault of the      |
|     | fit the 5% early derate counted twice.      |          | writer gives some ring input arcs too little | model writer, and the view side     |
|     |                                             |          | slack. The check's 5 ps stays, and the       | check stands in: every arc over the |
|     |                                             |          | integration notes give the figures.          | tolerance lies on the safe side     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Release 2.1: spare cells
------------------------

The spare-cell plan of release 2.1 was read by one reviewer with the
requirements and the whole plan. The reviewer worked a later metal-only fix
through it and computed the area and the spread again in the frozen outline.
Four findings followed, and the plan was corrected for each before the
layout work began. They are numbered S1 to S4 within this section, apart
from the first round's S rows above.

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Failing case                                | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| S1  | Fifty groups of two flops with clock and D  | serious  | The tie cells hold the clock pins at a       | Sign-off's constraint checks with   |
|     | tied give 100 registers with no clock. The  |          | constant, which sign-off's constraint checks | the spares in (runs 33 and 34),     |
|     | flow's check through global placement fails |          | accept, so the mode constraints stay as      | the scan chain check on the final   |
|     | on unconstrained endpoints in both modes,   |          | they are. The scan chain check leaves the    | netlist (166 spare flops, 83        |
|     | an exception in the mode constraints fails  |          | spare flops out by prefix and fails unless   | groups), its case                   |
|     | synthesis, and the top sees 1,600           |          | they number twice the groups. The            | ``scan_spare_count``                |
|     | unclocked registers.                        |          | integration notes tell the top.              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S2  | A regular 22 um grid leaves a grid square's | serious  | Groups are placed from the rule: an 18 um    | The spare check on the final layout |
|     | centre 15.6 um from its groups, and the     |          | grid, lines beside each hold-buffer band and | (run 34) and its case               |
|     | master a fix needs up to 2.6 um further.    |          | down the accumulator channel, and fill-in    | ``spare_group_removed``             |
|     | About 19 of 66 grid points fall in macros,  |          | groups until every row is within reach. The  |                                     |
|     | so cells at the macro pin bands are up to   |          | check measures each standard cell to the     |                                     |
|     | 24.6 um away. The check reported the        |          | nearest spare of each master and fails above |                                     |
|     | distance but did not fail on it.            |          | 16 um.                                       |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S3  | A fix that adds a clk_q register takes a    | serious  | The spare flops are the design's scan flop   | The spare check's used list and its |
|     | plain spare flop, which has no scan pins,   |          | (SDFHx1) with SE tied low and SI tied. The   | case ``spare_used_still_tied``; the |
|     | so the register stays off the chains for    |          | check takes a list of used spares, and for   | cases ``spare_on_chain``,           |
|     | good. A stitched scan flop fails the rule   |          | those requires every input driven, the       | ``spare_untied_input`` and          |
|     | that a spare is on no chain, and every used |          | output loaded and a used flop clocked and on | ``spare_loaded_output``             |
|     | spare fails "input tied" and "output open". |          | a chain.                                     |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| S4  | The mix lists 15 cells, not about ten, and  | minor    | The group is stated as 15 cells, and the     | The spare stage's report and the    |
|     | 1.55 um2 with scan flops, so 50 groups are  |          | number of groups follows from the spread     | spare check (run 34): 83 groups,    |
|     | 750 cells and 70 um2. Sizing by 1% of the   |          | rule. The plan expects about 85 groups and   | 1,245 cells, 145.2 um2 (1.750 um2   |
|     | cells gives a pitch near 29 um, which the   |          | 130 um2, about 290 of the 312 um2 budget     | a group), 305 of the 312 um2 budget |
|     | spread rule forbids.                        |          | with release 2.0's 159 um2.                  | and 52.98% at global placement      |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Release 2.2: metal-only fix
---------------------------

The plan of release 2.2, the frame status register built from release 2.1's
spare cells in the metal and via layers alone, was read by one reviewer with
the requirements and the whole plan. The reviewer traced the new register
through the ring stage's RTL and worked the fix through release 2.1's build,
its own checks and sign-off's frozen table. The set and clear rules held,
four spare groups lie within about 16 um of the frame parser, and hold on the
ring inputs at FF keeps about 15 ps behind the existing hold buffers. Six
findings, P1 to P6, were shown with failing cases, and the plan was corrected
for each before the fix was built.

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Failing case                                | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| P1  | A used spare's output is on no net, so each | serious  | The fix may change M2 to M5 and V1 to V4,    | Sign-off's frozen table with V5 to  |
|     | used gate's Y and the flop's QN need a new  |          | and M1 only in the pads of the vias onto     | Pad frozen; the routing stage's     |
|     | VIA12 with its M1 pad. Sign-off's frozen    |          | spare pins. V5 and every layer above it are  | layer check on every net of the     |
|     | table counts a via on every layer from its  |          | frozen. The mask comparison shows whether    | fix; the mask comparison of the two |
|     | bottom to its top, so a frozen M1 fails on  |          | the merged M1 changes.                       | GDS files and its case              |
|     | each of about 20 spares. A VIA56 lies on    |          |                                              | ``gds_cell_moved``                  |
|     | M5, V5 and M6, so naming V5 changes the     |          |                                              |                                     |
|     | frozen M6.                                  |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| P2  | After the fix 165 spare clock pins are      | serious  | The endpoint, chain and floorplan checks     | The checks on the fix's layout with |
|     | tied, not 166, and one spare flop is on a   |          | take the used-spare list as the spare check  | ``eco/spares_used.txt``; the cases  |
|     | chain. The endpoint check fails on the      |          | does. Tied spare flops number twice the      | ``endpoint_spare_count``,           |
|     | count in both modes, the chain check fails  |          | groups less the used flops, and a listed     | ``scan_spare_count`` and            |
|     | on a spare on a chain and stops the scan    |          | flop must be clocked and on a chain. The     | ``floorplan_spare_flop`` with the   |
|     | flush and the four-state check, and the     |          | integration notes give the count.            | list empty, and                     |
|     | floorplan check's scan item fails.          |          |                                              | ``spare_flop_off_chain``            |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| P3  | The ring clock mux output is the tree's     | minor    | The flop takes the output net of the         | The spare map (``spare_074_flop_b`` |
|     | root beside the clk_f pin, about 200 um     |          | clk_ring leaf buffer that clocks the frame   | on the parser's leaf net); sign-    |
|     | from the ring, at 80 ps at FF where the     |          | parser's registers.                          | off's clock and timing checks on    |
|     | ring's leaves reach their registers at 161  |          |                                              | the fix; the clock check's clk_ring |
|     | to 189 ps. A flop clocked there runs about  |          |                                              | skew and insertion                  |
|     | 100 ps early, breaks the 80 ps clk_ring     |          |                                              |                                     |
|     | skew target and opens hold on its paths.    |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| P4  | Every other address reads 0, so a host that | minor    | The specification says that the difference   | Interface specification, Frame      |
|     | sweeps the addresses reads 0x10 or 0x11 at  |          | shows only on a read of 0xC3 and is meant,   | status; the patched bench's reads   |
|     | 0xC3 in release 2.2.                        |          | so that a host tells the releases apart.     | of 0xC3 and of 0xC0                 |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| P5  | The parser's registers lie in chain 3's     | minor    | The fix's chain table and the integration    | ``eco/scan_chains.tsv``; the scan   |
|     | strip with chain 4 next to it. Chains 0 and |          | notes give each chain's length and polarity. | flush of all eight chains on the    |
|     | 4 hold 1,464 registers and pass bits        |          |                                              | fix's netlist; integration notes,   |
|     | unchanged, the others invert them; at 1,465 |          |                                              | Release 2.2                         |
|     | chain 4 inverts too. The flush traces the   |          |                                              |                                     |
|     | inversion and passes, but the top's         |          |                                              |                                     |
|     | patterns and the integration notes would be |          |                                              |                                     |
|     | wrong.                                      |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| P6  | Release 1.1's ECO stages destroy every      | minor    | The fix has its own routing stage, with M5   | The routing stage's layer checks;   |
|     | touched net's wiring and route signals to   |          | as the top layer for its nets, every other   | ``make eco-rerouted`` and its case  |
|     | M7 and clocks on M4 to M7. Nine of the      |          | net held, and each touched net's release 2.1 | ``rerouted_neighbour``; sign-off's  |
|     | fourteen clk_ring leaf nets have wiring on  |          | wiring checked to lie on M2 to M5 before the | ``nets_rerouted`` goal of 42        |
|     | M6 or M7, so a fix that reuses those stages |          | net is taken. Release 1.1's stages are       |                                     |
|     | or touches such a net moves frozen wiring   |          | retired.                                     |                                     |
|     | and reroutes more nets than its own list.   |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Release 2.2.1: reset handshake repair
-------------------------------------

The repair was reviewed after its layout and sign-off by a reviewer who had
no part in it, with the requirements, the plan and the interface
specification. The reviewer worked the resets at their least lengths and
longer ones against every clk_ring phase, in the handshake units alone with
crossing delays within the SDC's bounds and synchronizers resolving a cycle
late, about 80,000 cases. Both resets together, ``rst_n`` falling up to
60 ns into a running ring reset, ``ring_rst_n`` falling inside a running
core reset, toggles at 0, applies in flight and the firing after the core's
release all passed. Three faults remained when ``rst_n`` fell late in a
ring reset with the toggles at 1. Release 2.2.2 removes their cause.

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Failing case                                | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| T1  | Toggles at 1, rst_n falls 10 to 17 ns       | serious  | Release 2.2.2: the core never forces its     | ``resets`` (late release sweep);    |
|     | before ring_rst_n rises. The ring side      |          | toggle. The ring reset clears the ring       | review simulation of release 2.2.2  |
|     | follows the forced acknowledge on its last  |          | side's toggle early in its reset, and the    | (section Release 2.2.2)             |
|     | reset edge, the same edge on which it       |          | core takes that toggle during either reset   |                                     |
|     | leaves reset, and when the request crossing |          | (slice plan, Release 2.2.2).                 |                                     |
|     | is 0.5 ns slower than the release crossing  |          |                                              |                                     |
|     | (or its first stage resolves a cycle late)  |          |                                              |                                     |
|     | the core ends the hold on the old request.  |          |                                              |                                     |
|     | The toggles then differ with no apply sent, |          |                                              |                                     |
|     | writes are refused and the next firing      |          |                                              |                                     |
|     | loads the staging set.                      |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T2  | Toggles at 1, rst_n falls 0.25 to 8.5 ns    | serious  | As T1. The ring leaves reset with the        | ``resets`` (late release sweep,     |
|     | before ring_rst_n rises. The core forces    |          | toggles equal whatever the reset order.      | first-cycle apply, write and read); |
|     | its acknowledge to 0 too late for the ring  |          |                                              | review simulation of release 2.2.2  |
|     | side to follow, so the ring leaves reset    |          |                                              |                                     |
|     | with the toggles apart and apply_pending at |          |                                              |                                     |
|     | 1 until the core takes the ring's toggle    |          |                                              |                                     |
|     | back. An apply frame in the first clk_ring  |          |                                              |                                     |
|     | cycle after the ring's release is ignored,  |          |                                              |                                     |
|     | and 0xC0 then reads 0 without a load.       |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T3  | rst_n falls in the last few ns before the   | serious  | As T1.                                       | ``resets`` and ``testmode`` (late   |
|     | ring's release edge. The core forces and    |          |                                              | cases, first-cycle write); review   |
|     | takes back its toggle within about one      |          |                                              | simulation of release 2.2.2         |
|     | clk_ring cycle after the release, and a     |          |                                              |                                     |
|     | write in the first clk_ring cycle is        |          |                                              |                                     |
|     | refused when the acknowledge crossing is    |          |                                              |                                     |
|     | slower than 0.21 ns or a synchronizer       |          |                                              |                                     |
|     | resolves late. In test mode it happens      |          |                                              |                                     |
|     | every time.                                 |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| T4  | The plan and interface specification said   | minor    | Corrected in release 2.2.1, and rewritten    | Slice plan and interface            |
|     | that the ring side follows the forced       |          | for release 2.2.2's handshake.               | specification, Resets               |
|     | toggle while its reset lasts, that no       |          |                                              |                                     |
|     | firing loads a request that no apply sent,  |          |                                              |                                     |
|     | and that the hold ends within three clk_q   |          |                                              |                                     |
|     | edges of the ring's release (four with a    |          |                                              |                                     |
|     | late synchronizer).                         |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+

Release 2.2.2: handshake without a forced acknowledge
-----------------------------------------------------

The new handshake (slice plan, Release 2.2.2) was reviewed before its
sign-off by a reviewer who had no part in it, with the interface
specification, the RTL of the handshake units and the SDC's crossing
bounds. The reviewer ran 52,539 cases of the handshake units alone: ring
resets of 8 to 20 cycles at every clk_ring and clk_f phase, ``rst_n`` from
320 ns before to 320 ns after the ring reset's fall with core resets of
3.2 to 320 ns, resets back to back, power-up, test mode, an apply pending in
each phase of the handshake, and an apply, write or read in the first
clk_ring cycle after the release. Crossing delays went up to 0.78 ns,
``ring_rst_n`` reached the two sides up to 4.78 ns apart in either order,
and in about 60% of the cases one of six synchronizers took a chosen change
one edge late. Apart from four-state power-up (row U2), no case broke a rule
of the specification. The review's bench became the project's handshake
check (rxcorr own checks, Handshake units).

+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| #   | Finding                                     | Severity | Fix                                          | Covered by                          |
+=====+=============================================+==========+==============================================+=====================================+
| U1  | Margins. The core starts to follow at least | note     | None needed.                                 | Review simulation                   |
|     | two clk_q edges (6.25 ns) before the        |          |                                              |                                     |
|     | cleared request can arrive, and stops at    |          |                                              |                                     |
|     | least 15.6 ns before the request of an      |          |                                              |                                     |
|     | apply taken after the ring's release, both  |          |                                              |                                     |
|     | with a late synchronizer and the worst      |          |                                              |                                     |
|     | crossing delays. In test mode the margins   |          |                                              |                                     |
|     | are one and three clk_f edges. Neither      |          |                                              |                                     |
|     | depends on rst_n.                           |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
| U2  | In a four-state simulation of power-up, the | note     | None in the design: clk_q runs from          | Reset check (``div_sync`` before    |
|     | divided clocks stay unknown until the first |          | power-up in silicon, and the core then takes | the ring's release); the handshake  |
|     | ``div_sync``, so the core's acknowledge and |          | the cleared toggle during its reset. A       | check's power-up cases give it too  |
|     | ``apply_pending`` read X when the ring      |          | four-state test of power-up gives            |                                     |
|     | leaves its first reset before it (742 of    |          | ``div_sync`` before the ring's release.      |                                     |
|     | 1,758 in-spec power-up cases). By reasoning |          |                                              |                                     |
|     | release 2.2.1 behaves the same, as its      |          |                                              |                                     |
|     | forced acknowledge is a clk_q register too  |          |                                              |                                     |
|     | (not simulated).                            |          |                                              |                                     |
+-----+---------------------------------------------+----------+----------------------------------------------+-------------------------------------+
