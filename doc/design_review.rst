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
| S2  | Both resets together: each toggle copies    | serious  | The core synchronizes the ring reset into    | ``resets`` (both resets from a      |
|     | the other's synchronized value, a pulse     |          | clk_q and, while both are in reset, sets its | random start, apply_pending read    |
|     | circulates, and the release can leave an    |          | toggle to 0; the ring toggle follows.        | back, the next firing loads         |
|     | apply that nobody sent.                     |          | Included in the least ring reset length.     | nothing)                            |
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
