rxcorr verification
===================

The slice is verified at its ports by one testbench, ``tb_rxcorr``, against a
bit-accurate reference model. A second bench, ``tb_ring16``, chains sixteen
slices by their ring ports (see Ring of sixteen). The bench was written from the interface
specification and the slice plan alone, and it reads nothing inside the
design. It runs in Verilator as the sign-off command builds it, and in the
simulator through ``make sim``.

Structure
---------

The bench is three files:

- ``model/rxcorr_model.sv`` holds the reference model, a class that is
  stepped once per clk_q cycle with the port values and returns the expected
  envelope words in stream order.
- ``tb/rxcorr_stimulus_pkg.sv`` makes the ADC data. Each beam gets a
  Golay-coded echo at the carrier, matched to the weights in force and
  arriving at each channel early by that channel's integer delay, on top of
  noise of +/-3 LSB.
- ``tb/tb_rxcorr.sv`` drives the clocks, resets, ring and ADC, keeps a model
  of the staging registers and flags, and checks every output.

clk_f runs at the period given by ``+period_ns`` and clk_ring at 10 ns, with
a start offset of 3.217 ns that no multiple of the clk_f period meets. The
bench knows the clk_q phase from the ``div_sync`` that it issued. ADC words,
``fire_start`` and ``fire_second`` are driven on the falling clk_f edge after
a clk_q rising edge and held for the clk_q cycle. Envelope outputs are sampled
on the falling edge before the next clk_q rising edge. Ring bytes are driven
1 ns after a clk_ring rising edge and read back 4 ns later.

Every clk_q cycle the model gets the same port values as the slice. It keeps
the accepted-sample count, the fire and strobe rules, the firing state, the
line buffers and the whole data path as integers, following the plan's
equations. Each ``env_valid`` pops one expected word, and beam,
``env_first`` and data must all match. An expected word that has not come out
2,048 clk_f cycles after the sample that produced it is reported missing. An
``env_valid`` with nothing expected is an error.

Runs
----

Every run but ``testmode`` starts the same way. Both resets are asserted, the
ring is released, ``BEAMS`` is read from register 0xC2 and ``core_in_reset``
from 0xC1. The ring reset is then asserted again for 40 ring cycles, and
within it the core is released by a ``div_sync`` ``+sync_offset`` clk_f cycles
after ``rst_n`` rises (5 by default). The apply toggles are unknown until
clk_q runs, and this overlap lets the core side settle them, which a
four-state simulation needs. The standard settings are then written and
applied, and 256 samples of warm-up follow. Each run ends with ``BENCH PASS``
or ``BENCH FAIL`` and stops after 20 errors or a 4 ms watchdog.

+----------------+------------------------------------------------------------+
| Run            | Covers                                                     |
+================+============================================================+
| ``workload``   | three full lines (1,024-sample intervals), latency and     |
|                | envelope rate                                              |
+----------------+------------------------------------------------------------+
| ``divider``    | ``div_sync`` in each divider state at offsets of 4 and 37  |
|                | cycles, a repeated ``div_sync`` in reset, ``div_sync``     |
|                | while running in and out of phase (``sync_slip``), equal   |
|                | latency after every restart                                |
+----------------+------------------------------------------------------------+
| ``intervals``  | intervals of 1,024 to 1,027 samples, shortened windows     |
|                | with odd and even intervals (701, 777, 1,023), gaps in     |
|                | ``adc_valid`` of 1 to 3 slots, and a gap just before a     |
|                | firing after an odd and an even window                     |
+----------------+------------------------------------------------------------+
| ``conflicts``  | orphan B firing, ``fire_start`` without ``adc_valid``,     |
|                | ``fire_start`` 63 and 64 samples after the last, an A      |
|                | firing replacing an A firing, an early ``adc_valid``, and  |
|                | the flags cleared by a core reset                          |
+----------------+------------------------------------------------------------+
| ``resets``     | core reset in mid-line at least lengths, a sample and B    |
|                | firing in the first clk_q cycle after release, ring reset  |
|                | in a line and in a write frame, a write in the first ring  |
|                | cycle after release, a frame cut by the ring reset, both   |
|                | resets with an apply waiting, the release sweep (both      |
|                | resets at least lengths over a clk_ring period, an A       |
|                | firing in the first clk_q cycle after release, 120 cases)  |
+----------------+------------------------------------------------------------+
| ``handshake``  | core, ring and both resets as an apply is taken, while it  |
|                | waits and as a firing loads it, after an even and an odd   |
|                | number of applies                                          |
+----------------+------------------------------------------------------------+
| ``cancel``     | ring reset with an apply pending and an A firing on each   |
|                | of the first 14 clk_q edges after the fall of              |
|                | ``ring_rst_n``, at four clk_ring phases                    |
+----------------+------------------------------------------------------------+
| ``apply``      | register widths, reserved addresses, bit 8 kept by a       |
|                | low-byte write, frames for other slices, broadcast, short  |
|                | and long frames, apply before and after a firing,          |
|                | ``apply_pending``, ``write_refused``, ``apply_on_second``, |
|                | ``apply_pending`` read on the first, second and fourth     |
|                | clk_ring edge after the acknowledge edge                   |
+----------------+------------------------------------------------------------+
| ``delays``     | delay extremes: 0, 507, 508 to 511 (127 taken as 126),     |
|                | mixed fractions and a spread of integer delays             |
+----------------+------------------------------------------------------------+
| ``saturation`` | accumulator shift 0 with strong echoes (saturated words    |
|                | and 65535 required) and shift 7                            |
+----------------+------------------------------------------------------------+
| ``testmode``   | ``test_mode`` high with clk_f at 10 ns, ring writes, reads |
|                | and applies on clk_f, ``apply_pending`` on the first,      |
|                | second and fourth clk_f edge after the acknowledge edge of |
|                | a firing off the divider's edges, ``strobe_error`` and     |
|                | ``fire_error``, ``core_in_reset`` around ``div_sync``, the |
|                | release edge, one firing in 220 samples from the first     |
|                | accepted edge with the design's assertions on              |
+----------------+------------------------------------------------------------+

The ``testmode`` run has a start of its own. It holds ``test_mode`` high
from power-up and runs clk_f at the shift clock's 10 ns, whatever
``+period_ns`` says. The bench then sends ring frames on clk_f and holds the
clk_ring port low, so a ring still clocked from the port would stop. Each
firing that loads an apply falls on an edge where the divider gives neither a
clk_h nor a clk_q edge, and a read of 0xC0 is timed so that its third byte is
taken on the first, second or fourth clk_f edge after the acknowledge edge.
At each release two ``adc_valid`` strobes two edges apart are sent, the first
on the release edge or on the one after. Only a first strobe that the core
accepts makes the second one early, so ``strobe_error`` shows on which side of
the release edge it fell. The envelope is not defined in this mode, so clk_h
is not observed. A core reset comes between the firings of the timed reads.

The run ends with one firing in a long run of samples. After a core reset
and ``div_sync``, ``adc_valid`` comes on every fourth clk_f edge from the
31st after the edge that registers ``div_sync``, 220 times, and the 21st
strobe carries an A firing that loads a pending apply. That is about 8 us of
samples after the firing. No assertion of the design may fire, 0xC0 must read
0 after the load, and 0xC1 must read 0 after the firing and after the last
strobe. The envelope is not judged, but ``env_valid`` must stay low as after
every A firing in this mode.

The ``cancel`` run resets the ring while an apply is pending and the core
already sees it. ``ring_rst_n`` falls 1 ns after a clk_ring edge, and the run
picks the edge so that the third clk_ring edge after the fall, where the ring
side shows the clear of its request toggle to the core, lies 0.35, 1.1, 1.85 or 2.6 ns (within 0.25 ns)
before a clk_q edge. The ADC strobe before the A firing is moved so that its
``fire_start`` is sampled on the wanted clk_q edge after the fall, from the
first to the fourteenth. The cancel edge is the third clk_q edge after that
clk_ring edge. At the 0.888889 ns period it is always the eleventh after the
fall, three edges short of the last firing, and at 0.78125 ns it is the
twelfth or thirteenth. The B firing follows 128 samples later and another A
firing 128 after that, so each case is a line of 64 depths.

The staged and active sets differ in every delay entry, in the weights and
in the shift. With ADC noise of +/-300 LSB no word of the line has the same
value under both outcomes, and the run fails if one does. From the firing on,
the model runs twice, once with the staged set loaded and once with the
previous set kept. The first envelope word decides which outcome the slice
took, and every later word must fit that outcome, so a partial load fails. A
word that fits neither fails.

The outcome must then be the one that the edge sampling ``fire_start``
allows (see Specification decisions). The bench finds the third clk_ring edge
after the fall and the cancel edge from its own clock timing. Each firing
comes more than 220 ns after the apply frame, so the header is always old
enough for a load to be required, and the run fails if no apply is pending
at the fall. A load is therefore required on edges 1 to 8 at the
0.888889 ns period, and at 0.78125 ns on edges 1 to 9, or 1 to 10 at the
2.6 ns phase. After each case ``apply_pending`` must read 0 and the core
flags must match the model. The run prints the phase, edge, rule and
outcome of every case, with the edge's distance from the third clk_ring edge
and the header's age, and the count per edge.

The ``resets`` run ends with the release sweep. Each case asserts both resets
at their least lengths, with ``rst_n`` low for 4 clk_f cycles, ``div_sync``
registered on the fourth clk_f edge after its rise and ``ring_rst_n`` low for
8 clk_ring cycles. The release firing is an A firing whose ``adc_valid`` and
``fire_start`` are sampled in the first clk_q cycle after the core's release.
``rst_n`` falls a set time before a clk_ring rising edge, and the times cover
one whole clk_ring period:

- both resets fall together, 0.25 to 9.75 ns before the edge in steps of
  0.5 ns (20 phases);
- ``rst_n`` falls 4, 25, 46 or 55 ns after ``ring_rst_n``, 0.5 to 9.5 ns
  before the edge in steps of 1 ns (10 phases each). At 46 ns the core leaves
  reset about 5 ns before ``ring_rst_n`` rises, and at 55 ns about 4 ns after.

Every phase runs with two states of the apply handshake. In one an apply is
pending at the fall. In the other the toggles have settled after one load,
with 0xC0 read as 0, and 0x80 has been written since without an apply. This
gives 120 cases. The run moves on to a later clk_ring edge until no reset
edge lies within 20 ps of a clk_f rising edge.

The B firing comes 128 samples after the release firing and another A firing
128 samples later. A second model runs the same line with the staging set
loaded by the release firing. Words from depth 40 on must match the model
with the reset set, and the earlier depths are judged on beam and
``env_first`` only (see Specification decisions). At most a tenth of the
judged words may be alike under both sets, or the run fails, and with noise
of +/-300 LSB almost none are. Once both resets have settled 0xC0 must read
0, and after the B firing 0xC0, 0xC1 and 0xC3 must match the model, which
sets no flag. A new weight is then written and applied, and the closing A
firing must load it, so 0xC0 reads 0 from the fourth clk_ring edge after the
acknowledge edge. Each case prints its phase and the words that differ from
either set, and the run prints the number of cases in a line that starts
with ``SUMMARY release sweep``.

When every run passes, the twelve runs take about 13 s together in
Verilator, about 2.5 s of it in ``resets`` and 2 s in ``cancel``.

Latency and rate
----------------

Beam 0 of every timed line carries one echo 40 samples after sample zero of
the B firing. Its channels are delayed by the beam delays, so the first
sample of the echo at the ADC comes ``lead`` samples earlier, where lead is
the largest integer delay of the beam. The bench finds the largest envelope
of beam 0 within 8 depths of depth 55 and takes the clk_q cycle that launched
it. The figure is

    excess = (peak cycle - launch cycle of the echo's first sample)
             - 1024 - 16 * lead

in clk_f cycles. It must be at most 400 and equal on every timed line of a
run, and the run prints it as ``FIGURE excess_latency_f``. The RTL gives 184.
Running the bench with two values of ``+sync_offset`` must print the same
figures, which is how the netlist simulation compares reset offsets.

The rate is the number of words of a line over the clk_q cycles from its
first word to its last, in percent. Each full line must give exactly
512 x BEAMS words. The workload run prints the lowest rate as
``FIGURE envelope_rate_pct`` (100 at eight beams).

Ring of sixteen
---------------

``tb_ring16`` places sixteen RTL slices as the SoC does. Each slice's ring
outputs drive the next slice's ring inputs, and clk_f, clk_ring, both resets,
``div_sync`` and the ADC and firing inputs are shared. It starts as the
single-slice bench does, with the ring reset held across the core's release,
and then checks:

- every byte at every slice's output, one clk_ring cycle after the slice took
  it, with the header's hop one lower and a read's third byte replaced only in
  the slice that the read is for;
- a broadcast write of 16 registers, and a write with each hop from 0 to 15,
  each read back from all sixteen slices, so that only slice h holds the write
  with hop h; every header leaves slice 15 with the hop it was sent with;
- a broadcast read and a frame of op none, which change nothing;
- a broadcast apply whose header slice 0 takes 220 ns (at most 0.25 ns more)
  before the clk_q edge that samples an A firing. Every slice must read
  ``apply_pending`` 0 after that firing and ``apply_on_second`` 0 after the B
  firing, and give the envelope of the new set;
- the same apply 20 ns before the firing. A slice that takes the header one
  clk_q period or more after that edge must load at the B firing and set
  ``apply_on_second``, one that takes it three clk_q periods or more before
  must load at the A firing, and no slice may load ahead of a nearer one.

The B firing comes 128 samples after the A firing and another A firing 128
samples later, so each slice gives depths 0 to 63 of every beam. These 512
words are compared with two copies of the reference model, one that loads
the set at the A firing and one that loads it at the B firing, and each slice
must match the copy that its flags name. The ADC words are random, within
+/-256, so the two sets give different envelopes (509 of the 512 words differ).

``make ring16`` runs the bench in the four-state simulator in about 7 s, and
it passes in Verilator too (20 s). ``make ring16-case`` runs it with the
firing 140 ns after the apply, which slice 15 misses, and passes only when
the bench fails on exactly that slice. Both are part of ``make ci``.

Slice k takes the header 10 k ns after slice 0, and the RTL loaded slices
whose header edge came only 0.13 to 0.15 ns before the edge that samples
``fire_start``. The last slice so needs about 150 ns, against the 220 ns of
the specification. Runs with ``+apply_ns`` gave:

+----------------------------------+-------------------+------------------------------+
| Header at slice 0 before the     | Loaded at the A   | Loaded at the B firing       |
| edge sampling ``fire_start``     | firing            | (``apply_on_second``)        |
+==================================+===================+==============================+
| 220.1 ns (the run's check)       | 0 to 15           | none                         |
+----------------------------------+-------------------+------------------------------+
| 200.1 ns, 155.0 ns, 152.2 ns and | 0 to 15           | none                         |
| 150.1 ns                         |                   |                              |
+----------------------------------+-------------------+------------------------------+
| 148.2 ns, 145.0 ns and 140.1 ns  | 0 to 14           | 15                           |
+----------------------------------+-------------------+------------------------------+
| 20.2 ns (the run's check)        | 0 to 2            | 3 to 15                      |
+----------------------------------+-------------------+------------------------------+

The ring bench leaves out the ring and core resets in a ring, frames cut by
a reset, short frames, writes refused while an apply is pending and test
mode, which the single-slice bench covers for one slice, and ``BEAMS`` below
8. The clk_ring phase is fixed, so the synchronizers never decide either
way near an edge. It runs from zeros in Verilator and from unknowns in the
four-state simulator, not from random states (see Not covered). Sign-off's
bench check wants the design once, as ``dut``, so the ring bench is not
listed there.

Specification decisions
-----------------------

The bench relies on these readings of the interface specification:

- The core leaves reset 30 clk_f cycles after the edge that registers an
  accepted ``div_sync``, and clk_q rises two clk_f cycles after that edge.
  An ``adc_valid`` in the first clk_q cycle after the release is accepted.
  In test mode one sampled on the 30th clk_f edge after the registering edge
  is ignored, and one sampled on the 31st is accepted.
- Sample index n counts accepted samples only. The last kept depth of a
  window that ends at an odd interval loses beams 4 to 7 whether or not a
  gap in ``adc_valid`` comes before the later firing.
- An A word that a shortened A firing never wrote is unknown to the bench.
  The B firing's envelope for it is checked for beam and ``env_first`` only.
- The ring bench counts the apply-to-fire time from the clk_ring edge on
  which slice 0 takes the header to the clk_q edge that samples
  ``fire_start``.
- The apply loads at a firing when the ring took the header more than one
  clk_q period before the edge that samples ``fire_start``, and at the next
  firing when it took it more than one clk_q period after. The bench never
  plans a firing inside that window and reports a bench error if one falls
  there.
- ``apply_pending`` is not judged in the first three ring cycles after the
  header. After a load it must read 1 when the read's third byte is taken on
  the first or second clk_ring edge after the acknowledge edge, and 0 from
  the fourth, and it is not judged on the third. A clk_ring edge on the
  acknowledge edge itself counts as the first for the reads that must give 1
  and as none for those that must give 0. In test mode the edges are clk_f
  edges. A core reset before the acknowledge edge leaves ``apply_pending``
  unjudged for 300 ns.
- A core flag is read 60 ns after the event that sets it.
- The ring takes bytes normally on the first and second clk_ring edges after
  ``ring_rst_n`` falls and is in reset from the third. It leaves reset on
  the second edge after ``ring_rst_n`` rises, and the first byte it takes is
  the one sampled on the third. ``ring_out_valid`` is not judged on the first
  two edges after the fall, nor for a frame that starts exactly on the
  release edge.
- A run of valid bytes that meets the ring reset is dropped to its end, so
  ``ring_out_valid`` must stay low for it after the release.
- After a ring reset that cancels a pending apply, a firing must load the
  whole staged set when its ``fire_start`` is sampled more than 0.1 ns
  before the third clk_ring edge after the fall and the apply header was
  taken four clk_q periods or more before that sampling edge. A firing
  sampled from there up to the cancel edge may load the whole staged set or
  keep the previous set, and one sampled on the cancel edge or later must
  keep the previous set. The 0.1 ns margin keeps a zero-delay race between
  the two clocks from deciding a case.
- After a core reset, words of the dropped line that come out in the first
  24 clk_f cycles are still accepted.
- A firing in the first clk_q cycle after the core's release runs with the
  reset set whatever the apply handshake held, because a reset cancels an
  apply and never creates one (interface specification, Resets). The one
  exception is an apply whose request changed less than three clk_q edges
  before the release (section Release 2.2.2, Readings).
- The interface specification (Sampling) defines outputs once the ADC has
  run for 256 samples after the core reset. We read this as a rule on data,
  so a word whose samples all came after the release is judged before then.
  For the line fired at the release with the reset set that holds from depth
  39, and the release sweep judges data from depth 40.
- In test mode a firing followed by a long run of legal samples must not
  trip any assertion of the design, because the slice plan (section Clocking)
  has the apply handshake and the status flags work there as in the
  functional mode.

Results
-------

All eleven runs pass in Verilator and in the four-state simulator, and on the
synthesized and final netlists of run 13 from three random starts and from
all ones (sign-off's gatesim check). The figures below are from sign-off's
bench, mutant and coverage checks in run 13, on commit f8a30bf.

Mutants: 30 of 30 general mutants and 19 of 20 control mutants are caught.
The ``testmode`` run catches the clk_q bypass chain held at 1, which
survived before it was written. The one that survives is an equivalent
mutant:

+--------+------------------------------------------+-----------------------------------+
| Number | Mutant                                   | Status                            |
+========+==========================================+===================================+
| 95     | decimator's sequence bit loaded one      | equivalent, proved at the         |
|        | clk_f cycle late                         | decimator's outputs               |
+--------+------------------------------------------+-----------------------------------+

Mutant 95 changes the sequence bit only for beam 7 of a sample that a tag
frame with the other bit directly follows. When that sample is kept, the tag
frame's clear drops the beam from the decimator's queue.
``make prove-mutant`` proves that after a core reset the mutated decimator
gives the same ``dec_valid`` as the design in every cycle, and the same
``dec_second``, ``dec_tag``, ``dec_beam`` and ``dec_depth`` in every cycle
with ``dec_valid``, for every stream that the correlator can produce. ``dec_i`` and ``dec_q`` do not depend on the mutated register at all.
The proof is unbounded (ABC's pdr, and k-induction over 8 clk_f cycles in
Yices). It assumes ``test_mode`` and ``scan_en`` low, leaves the data path's
values free and takes 2 to 4 minutes. The next section gives its parts.

Coverage: 593 of 595 RTL lines (99.7%) and 230 of 232 branches (99.1%). Two
points are not reached: the integer-delay clamp in the beamformer, which
never sees 127 because the settings already clamp it when they load, and one
counter branch in the decimator.

The ``cancel`` run and the timed reads of ``apply_pending`` came after that
commit and have run on the RTL only, in Verilator and in the four-state
simulator. In ``cancel`` the slice gives the same outcome at all four phases:

+--------------------------------+---------------+--------+
| clk_q edge of the firing after | Allowed       | Seen   |
| ``ring_rst_n`` falls           |               |        |
+================================+===============+========+
| 1 to 8                         | either        | loaded |
+--------------------------------+---------------+--------+
| 9 and 10                       | either        | kept   |
+--------------------------------+---------------+--------+
| 11 (the cancel edge) to 14     | kept          | kept   |
+--------------------------------+---------------+--------+

Every timed read of ``apply_pending`` gives 1 on the first and second edge
after the acknowledge edge and 0 on the fourth, in both modes.

An earlier version of the ``intervals`` run failed on a window of 601 samples
with one idle slot before the B firing. The specification now settles that
case (a whole idle slot lets the held beams out), and the run checks it.

Mutant 95 proof
---------------

The mutant loads ``pair_second`` in every clk_f cycle without a pair load and
holds it in the cycle with one. clk_h therefore takes the sequence bit of the
cycle after a beam's Q slot instead of the Q slot's own. The two differ only
when the slot after beam 7's Q slot is slot 0 of a tag frame with the other
sequence bit, that is for the last sample before a sample zero with no idle
slot between them. That sample is kept only for an odd interval, and then its
beams 4 to 7 are dropped (interface specification, Sampling). We found no
input sequence that brings the bit to the ports, so there is no bench case to
add.

``make prove-mutant`` applies the mutant as a patch
(``tests/cases/mutant_pair_second/mutant_95.patch``) to a copy of
``rtl/rxc_decimator.sv`` in ``build/formal`` and runs the checks below on the
copy and the design side by side, with Yosys (``read_slang``), sby, ABC and
Yices. Both copies take the same inputs. The slice's own clock divider and
reset control drive them, in sby's multiclock mode: clk_f toggles on every
solver step, clk_h and clk_q are the divider registers through the functional
branch of the clock muxes, and every register samples its inputs as they were
before its edge. The checks start at the first clk_f edge that takes the
synchronized ``rst_n`` low. After it, ``rst_n`` and ``div_sync`` are free,
including resets shorter than the specification's least lengths.

+-------------+-----------------------------------------------+----------------+--------+
| Check       | Shows                                         | Engine         | Time   |
+=============+===============================================+================+========+
| cone        | 3,752 of the copy's 3,763 registers reach     | Yosys, at bit  | 12 s   |
|             | ``dec_valid``, ``dec_beam``, ``dec_depth``,   | level          |        |
|             | ``dec_i``, ``dec_q`` or ``dec_tag``, and      |                |        |
|             | ``pair_second`` is not one of them. The other |                |        |
|             | eleven are the sequence bit's own path.       |                |        |
+-------------+-----------------------------------------------+----------------+--------+
| feed        | The correlator's output keeps the stream      | ABC pdr,       | 146 s  |
|             | rules below for any input at the slice's      | unbounded      |        |
|             | ports.                                        |                |        |
+-------------+-----------------------------------------------+----------------+--------+
| queue       | The design's queue holds at most 5 entries,   | ABC pdr,       | 61 s   |
|             | its pointers agree with its count, and at     | unbounded      |        |
|             | least b/2 (rounded down) entries are queued   |                |        |
|             | when the sum register holds beam b of a kept  |                |        |
|             | frame.                                        |                |        |
+-------------+-----------------------------------------------+----------------+--------+
| compare     | Under the stream rules and the queue facts,   | sby smtbmc,    | 24 s   |
|             | the outputs are equal as stated above.        | Yices,         |        |
|             |                                               | k-induction,   |        |
|             |                                               | 16 steps       |        |
+-------------+-----------------------------------------------+----------------+--------+
| reach       | A witness that the copies' sum registers      | ABC pdr; ABC   | 29 s,  |
|             | hold different sequence bits for a kept beam  | bmc3 to 800    | 6 s    |
|             | 7 outside a reset (step 103), and one of the  | steps for the  |        |
|             | producers giving slot 15 directly followed by | producers      |        |
|             | a tag slot 0 with the other bit (step 183).   |                |        |
+-------------+-----------------------------------------------+----------------+--------+

The times are from one run of the target on a shared machine, with the feed
checks beside the others (4 minutes 16 seconds in all, and 2 minutes in an
earlier run). A step is half a clk_f cycle. The producers' witness (feed
reach) varied most on ABC's pdr: 21 s and 82 s in two runs of the target,
over 14 minutes in a CI trial, and on release 2.0's RTL it ran into sby's
900 s limit in run 27. It is a search for a counterexample, so it now runs
as bounded model checking (ABC's bmc3 to 800 steps), which finds the
witness at step 183 in 6 s. The proof still runs in ``make signoff`` and not
in CI.

The stream rules are asserted on the producers and assumed at the decimator.
They hold from the cycle after the first clk_f edge that takes ``rst_f`` once
the checks have started:

- A valid slot's parity equals ``phase_f[0]``, so every Q slot ends on a clk_h
  edge. In a cycle with ``rst_f`` a divider load can shift the phase under the
  last slot in flight, which the reset then drops.
- Slots stay within 0 to 2 x ``BEAMS`` - 1, and the cycle after ``rst_f``
  carries no valid slot.
- A frame runs through its slots in consecutive cycles with one tag and one
  sequence bit, unless a reset cuts it. A slot other than 0 follows its
  predecessor.
- After a valid slot the sequence bit changes only with slot 0 of a tag frame
  or in the cycle after ``rst_f``.

The producers in the feed check are the clock divider, the reset control, the
demodulator's checks and store output, the beamformer's write side and slot
pipeline and the correlator's side pipeline. The FIRs, the clock gates, the
sample store, the delay selection, the partial sums, the interpolation and
weights, the correlator's branch macros and the decimator's half-band filters
are cut, so their outputs take any value. The ring and the settings are left
out, and ``act_delay`` and ``act_weights`` are free. None of these reach a
control signal.

The comparison carries lemmas that make it inductive, and proves them with
it. They say that the clocks follow ``phase_f`` after any divider load, that
the copies' control registers and queue fields agree, and that a copy's
sequence bit differs only in the sum register of beam 7 directly before a tag
frame or a core reset, or in the queue entry last written while the clear or
reset that drops it is due, with at least two entries ahead of it. The queue
facts are proved on the design alone and assumed by the comparison.

``make prove-mutant-case`` shows the checks failing on two other patches in
the same folder. With ``pair_second`` taken from two cycles before the load,
the comparison does not close, and ABC's pdr on the output comparison alone
finds a difference at step 87, where the tag word of a firing with a new
sequence bit leaves with the old one. With ``pair_second`` added into the beam
number, the cone check finds it in the cone of the other outputs. The case
took 2 minutes 22 seconds.

Left unproved:

- Shift and test mode. ``test_mode`` and ``scan_en`` are held low.
- ``dec_i`` and ``dec_q`` rest on the cone check. They are the same function
  of the inputs from one start state, and the comparison does not cover them.
- Timing. The clock model has no delays, so the two-cycle paths of the
  crossings stay with the timing and clock checks.
- The state before the first core reset.
- Fewer beams. The rules and lemmas are written for the eight-beam frame of
  the build. With fewer beams idle slots follow the last beam's Q slot, so the
  mutant's difference cannot arise, but that is not proved.

Not covered
-----------

- ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is not checked.
  Shift mode is left to the scan check on the netlist. ``test_mode`` is high
  only in the ``testmode`` run, which cannot see clk_h at the ports.
- ``BEAMS`` is read back but never set below 8, because the bench may not
  override parameters. The idle slots of missing beams are untested.
- The single-slice bench checks hop counts and broadcasts on the byte that
  leaves the slice. The ring of sixteen covers them through a whole ring, but
  only after clean resets.
- From random register states in Verilator, the decimator's crossing
  assertion fires before the first ``div_sync`` on some seeds (2 and 5 of the
  single-slice ``conflicts`` run, and seed 1 of the ring). Random starts are
  left to the netlist runs, which carry no assertions.
- The clk_ring phase against clk_f is fixed by one offset, and only the
  ``cancel`` run and the release sweep pick phases. The sweep lets
  ``rst_n`` fall at most 55 ns into the 80 ns ring reset and makes no
  access in the first clk_ring cycle after the ring's release, so it does
  not reach the cases of review rows T1 to T3, which stay open. The release sweep sets
  the reset fall against clk_ring alone, and the clk_f phase at the fall
  follows from the case's place in the run. Its pending apply always follows
  an odd number of loads. Metastable outcomes of the synchronizers are
  never produced, so where the specification allows either outcome the bench
  sees only the one that the design gives in zero-delay simulation. An apply
  frame and ``fire_start`` close together are never driven in one slice.
- The byte sampled on the ring's release edge is never judged as a frame
  start.
- The envelope data of words from depths that a shortened A firing did not
  write is not compared.
- Only beam 0's echo is timed. The other beams carry echoes that are checked
  word for word but not timed.
- The largest FIR and beamformer magnitudes are not driven. The saturation
  run reaches the accumulator's saturation but not full-scale ADC words on all
  channels at once.
- ``adc_valid`` gaps are at most three slots, and the ADC is never stopped
  for longer than a line.
- The clocks run at one period. Only the period that sign-off adds is used.
- Only A firings meet a ring reset with an apply pending. A B firing there,
  which would also set ``apply_on_second`` if it loaded, is not driven.
- A read of ``apply_pending`` whose third byte is taken on the third clk_ring
  edge after the acknowledge edge is not judged.
- A clk_h bypass that does not follow clk_f in test mode is not visible at
  the ports, since the envelope is not defined there. The scan check on the
  netlist catches it (bad input ``scan_clk_h_bypass`` in the checks notes):
  with the bypass held at 1, chains 4 to 7 shift unknown bits.
- In test mode only A firings are sent, and only the last of them is
  followed by a long run of samples.
- The interval between ``adc_valid`` strobes of five to seven clk_q cycles
  just before an odd-interval firing, where the specification leaves open
  which held beams are kept, is never driven.

Release 1.1
-----------

The bench of release 1.1 is the release 1.0 bench with ``eco/bench.patch``
applied, and the model gets the mask from ``eco/model.patch``. Both were
written from the interface specification's mute section without the
patched RTL. The patched bench writes and checks 0x82 as a read-write
register, and its register model clears the mute staging register on the
third clk_ring edge after ``ring_rst_n`` rises and on no other reset. The
only change to an existing run is in ``apply``: its reserved-address probe
moves from 0x82 to 0x83, 0x82 must read back what was written, and it is
written back to 0 before the run restores its set. Every other run is
unchanged. The new run is ``mute``:

+----------------+------------------------------------------------------------+
| Run            | Cases                                                      |
+================+============================================================+
| ``mute``       | no mute after the ring's release; read-back of every bit   |
|                | and four patterns; each single channel, all channels and a |
|                | pattern muted over a line; a mask changed at a line        |
|                | boundary; a line whose B firing loads another mask; a      |
|                | write refused while an apply is pending; a ring reset with |
|                | no write to 0x82 afterwards; a write whose header is taken |
|                | in the first cycle after the release; a ring reset with a  |
|                | mask staged and an apply pending and an A firing on each   |
|                | clk_q edge 1 to 14 after the fall, at two clk_ring phases  |
+----------------+------------------------------------------------------------+

Every envelope word of every case is compared with the model. The
line-boundary case also runs a second model that has the new mask from 200
samples before the A firing. Every word from depth 34 on must equal that
model's word (from depth 33 on in a beam whose changed channels all have
fraction 0), and some earlier depth must differ. The staged sets of the ring
reset case differ from the active one in delays, weights, shift and mask, so
a set loaded without its mask fits neither allowed outcome. Each firing must
give the outcome that its edge allows, as in ``cancel``, so the early edges
must load the mask with the set. The case also fails unless both outcomes
occur.

The mute run must also fail on two faults planted in a copy of the patched
RTL (``make eco-bench-case``, bad inputs in ``tests/cases/mute_rtl_faults``):
the staging register cleared while the ring reset is asserted, which the ring
reset case refuses, and the beamformer taking the active mask as the core
loads it instead of at the tag's frame, which the first muted line refuses.

All twelve runs pass on the patched RTL in Verilator and in the four-state
simulator, and on the patched synthesis and the ECO's final netlist from
three random starts and from all ones (sign-off's gatesim check in run 19).
The release 1.0 bench still passes on release 1.0's RTL. In run 19 mutants
were 30 of 30 and 19 of 20, with mutant 95 of release 1.0 the survivor, and
the three mutants drawn in the mute logic (numbers 9, 13 and 101) were
caught, number 13 by the ``mute`` run alone. Coverage was 610 of 612 lines and 239 of 241 branches;
the two points left are release 1.0's (the decimator branch and the
beamformer's clamp). In the line-boundary case the last depths that still
differed from the new mask were 31 to 33, within the bound.

Not covered in release 1.1:

- ``BEAMS`` below 8 (review row E4), as in release 1.0.
- The ring reset case runs at two clk_ring phases, where ``cancel`` uses
  four.
- The clear edge of the mute staging register cannot be seen at the ports:
  the earliest write's data byte comes two clk_ring edges after it, so a
  clear anywhere up to that edge looks the same.
- The depth bound is checked as an upper limit; that depth 33 is reached is
  only noted.

Release 2.0
-----------

Release 2.0 uses the bench and reference model of release 1.1. Both are
locked for this release. The design file gives clk_f a period of
0.78125 ns, and every bench run of sign-off takes that period.

The locked bench of the first release 2.0 layout (runs 27 and 28) stopped
in its ``cancel`` run. For the seventh of 56 ring reset cases it searched
for a clk_ring edge from the current sample, found one 0.257 ns away, and
its wait before the ring reset (ring edge less current time less 0.5 ns)
came to -0.243 ns. Verilator stopped with ``Missed a time slot``. The bench
now starts that search 1 ns after the sample, and with that line every run
passes (review row H1). The outcome of each ring reset case is:

+------------------------------------+--------------------------------------+
| clk_q edge of the firing after     | Outcome at the four clk_ring phases  |
| ``ring_rst_n`` falls               |                                      |
+====================================+======================================+
| 1 to 9                             | loaded at all four                   |
+------------------------------------+--------------------------------------+
| 10                                 | loaded at one, kept at three         |
+------------------------------------+--------------------------------------+
| 11 to 14                           | kept at all four                     |
+------------------------------------+--------------------------------------+

In all, 37 cases load the staged set and 19 keep the previous one, as the
interface specification allows (section Resets).

The ``cancel`` run must also fail on a planted fault. ``make bench-cancel``,
which is part of CI and of ``make signoff``, runs it on the design and on a
copy of the RTL with ``tests/cases/cancel_kept_request/kept_request.patch``,
whose ring reset keeps the apply request instead of taking back the core's
acknowledge. The run fails there at 5,857.2 ns on a read of register 0xC0
that gives 00 where 01 is expected.

Sign-off's bench, mutant and coverage checks on release 2.0's RTL at
0.78125 ns (commit bd3cc57, the RTL of runs 29 and 30):

+-------------------+-------------------------------------------------------+
| Item              | Result                                                |
+===================+=======================================================+
| Runs              | 12 of 12 pass                                         |
+-------------------+-------------------------------------------------------+
| General mutants   | 30 of 30 caught                                       |
+-------------------+-------------------------------------------------------+
| Control mutants   | 19 of 20 caught, mutant 95 survives                   |
+-------------------+-------------------------------------------------------+
| Line coverage     | 608 of 610 (99.7%)                                    |
+-------------------+-------------------------------------------------------+
| Branch coverage   | 239 of 240 (99.6%)                                    |
+-------------------+-------------------------------------------------------+

Mutant 95 is the survivor of release 1.0, which ``make prove-mutant`` proves
equivalent (section Mutant 95 proof). Coverage leaves only the decimator's
branch for fewer than eight beams (``rtl/rxc_decimator.sv`` line 97 and the
line after it). The first release 2.0 layout also left the then-arm of a
second limit on the integer delay in the beamformer, which never saw 127,
because the settings limit the delay when they load. That limit was removed
(review row H2), so the settings hold the only one.

The excess latency is 184 clk_f cycles in every run, as in releases 1.0 and
1.1. No RTL change of release 2.0 adds a cycle.

Not covered in release 2.0:

- ``BEAMS`` below 8 (review row E4), as in releases 1.0 and 1.1.

Release 2.1
-----------

Release 2.1 has release 2.0's RTL, bench and model, so every bench run,
mutant and coverage figure of release 2.0 stands for the RTL. The spare
cells exist only in the layout. The netlist runs of sign-off (gate
simulation, equivalence) and of the project's checks (scan flush, reset,
latency) read the release 2.1 netlists with the spares in, and run 36 gives
their results. The spare cells have their own check, and the endpoint check
keeps their tied clocks from hiding a real unclocked register (rxcorr own
checks, Spare cells and Endpoints).

Not covered in release 2.1: the metal-only fix itself, which is the next
release. The spare check's used-spare rules were seen to pass on a spare
inverter and a spare flop wired in by hand in a scratch DEF, and the case
``spare_used_still_tied`` shows them failing, but no fix has used a spare.

Release 2.2
-----------

The bench of release 2.2 is release 2.1's with ``eco/bench.patch`` applied,
and the model gets the frame status register from ``eco/model.patch``. Both
were written from the interface specification's frame status section
without the patched RTL. The model steps one frame status per slice on each
clk_ring edge and gives the 0xC3 value. Every status check of every run now
also reads 0xC3 and compares it with the model.

The sign-off command allows twelve bench runs and the bench has twelve, so
the new cases are named cases in the ``apply`` run, in a process of their
own after the apply cases. Each starts with a ring reset, and each read of
0xC3 must be exactly the revision, three zero bits and the expected flag.

+------------------------------+-------------------------------------------------+
| Case                         | Asserts                                         |
+==============================+=================================================+
| register layout              | 0xC3 reads 0x10; reads of 0xC3 for another      |
|                              | slice and broadcast reads pass unchanged        |
+------------------------------+-------------------------------------------------+
| write cut after its header,  | flag set, read header right after the idle      |
| after its address            | cycle; the register not written                 |
+------------------------------+-------------------------------------------------+
| read cut after its header,   | flag set, read header right after the idle      |
| after its address            | cycle                                           |
+------------------------------+-------------------------------------------------+
| broadcast write cut          | flag set, after the header and after the        |
|                              | address                                         |
+------------------------------+-------------------------------------------------+
| broadcast read cut           | not set                                         |
+------------------------------+-------------------------------------------------+
| frames for other slices cut  | not set (writes and reads, hops 1 to 15)        |
+------------------------------+-------------------------------------------------+
| apply and none frames        | not set, broadcast too                          |
+------------------------------+-------------------------------------------------+
| complete frames, surplus     | not set; the write is staged                    |
| bytes                        |                                                 |
+------------------------------+-------------------------------------------------+
| cut write with an apply      | flag set, 0xC0 reads exactly 0x01, and 0x03     |
| pending                      | after a complete write                          |
+------------------------------+-------------------------------------------------+
| ring reset                   | flag cleared; headers during the reset and a    |
|                              | frame cut by it do not set it; a cut write in   |
|                              | the first cycle after the release does          |
+------------------------------+-------------------------------------------------+
| writes to 0xC3               | ignored with the flag clear and set             |
+------------------------------+-------------------------------------------------+
| 0xC0                         | reads exactly 0x00 with the flag set            |
+------------------------------+-------------------------------------------------+
| core reset                   | flag kept through the core reset                |
+------------------------------+-------------------------------------------------+

The ring of sixteen (``make eco-ring16``) ends with a write cut for slice 5
and a read cut for slice 9, which set the flag in those slices only, a cut
broadcast read and none frame, which change nothing, and a cut broadcast
write after its address and, after a ring reset, after its header, which
set it in all sixteen slices.

The old bench fails on the patched RTL (0xC3 read 0x10, expected 0x00), and
the new cases fail on release 2.1's RTL. The sign-off draw put no mutant in
the frame status logic. Of its 20 control mutants 19 were killed, and of
its 30 general ones all 30; the survivor is mutant 95, whose proof is in the
section Mutant 95 proof. Fifteen
mutants of the new logic made by hand in copies of the patched RTL (the
length compare, the op and broadcast terms, the slice term, the end of
frame, the reset, a stuck flag, the revision, the zero bits and the address
decode) were all killed by the bench, and the broadcast one also by the ring
of sixteen. That check was run once and is not part of the build.

The netlist runs read the fix's final netlist: sign-off's gate simulation
and equivalence, and the project's scan flush, reset and latency runs, with
the used-spare list in the chain and endpoint checks.

Release 2.2.1
-------------

Release 2.2's bench patches are folded into ``tb/``, and the bench gains
the release sweep at the end of the ``resets`` run and the long test-mode
stream at the end of the ``testmode`` run (section Runs). On release 2.2's
RTL the sweep failed 40 of its 120 cases, with both resets together and with
``rst_n`` inside a running ring reset, and in one arrangement the resets left
an apply pending that the B firing loaded. The stream stopped on the
decimator's queue check. On release 2.2.1's RTL both pass, with every other
run (run 41).

Sign-off's draw (run 42) put no mutant in the new hold logic of the
settings. Five mutants of it were made by hand in copies of the RTL and run
once through every bench run, outside the build. The one that holds loads
through a ring reset alone was a planted fault of the ``cancel`` run in
release 2.2.1. Release 2.2.2 replaces the hold logic and its planted faults
(section Release 2.2.2):

+----------------------------------------------+---------------------------+
| Mutant                                       | Result                    |
+==============================================+===========================+
| loads not held                               | killed by ``resets``      |
+----------------------------------------------+---------------------------+
| hold ended by the ``ring_rst_n`` pin alone   | killed by ``resets``      |
+----------------------------------------------+---------------------------+
| hold never ended                             | killed by all three       |
+----------------------------------------------+---------------------------+
| hold set by a ring reset alone               | killed by ``cancel`` and  |
|                                              | ``mute``                  |
+----------------------------------------------+---------------------------+
| no take of the ring toggle at the hold's end | survived every run        |
+----------------------------------------------+---------------------------+

The last one changes the outcome only when the ring side fails to follow
the forced toggle before its own reset ends while the core is already out of
reset. With the least lengths that needs a synchronizer to resolve a cycle
late at the ring reset's end, which a zero-delay simulation never produces,
so no bench case can reach it.

Release 2.2.2
-------------

In release 2.2.2 the ring reset clears the ring side's request toggle and
the core follows it (interface specification, Resets). The bench adds cases
for the first clk_ring cycle after the ring's release, with ``rst_n``
falling late in a running ring reset and after a ring reset alone. They sit
in the ``resets``, ``testmode`` and ``cancel`` runs, so the bench keeps its
twelve runs.

Late release sweep
~~~~~~~~~~~~~~~~~~

The ``resets`` run ends with the late release sweep, after the release
sweep. ``ring_rst_n`` falls 1 ns after a clk_ring edge and is low for 8
clk_ring cycles, so it rises 80 ns after the fall and the ring leaves reset
on the edge 99 ns after it. ``rst_n`` falls at one of 126 places after the
fall of ``ring_rst_n``:

- 60.5 to 69.5 ns in steps of 1 ns;
- 70.125 to 98.875 ns in steps of 0.25 ns, which covers the last 10 ns
  before the rise and the time up to the ring's release edge.

No place lies on a clk_ring edge or on the rise. Both resets keep their
least lengths as in the release sweep, and the run moves to a later clk_ring
edge until no reset edge lies within 20 ps of a clk_f rising edge. Each
place runs once with an apply pending at the fall and once with the toggles
at 1, after one loaded apply since the last resets. When the case before
left the toggles at 0, the run first sends an apply that a firing loads.

Each case makes one ring access whose header is taken on the first clk_ring
edge after the ring's release edge. The accesses take turns, and the two
states of a place get different ones:

+------------------+----------------------------------------------------------+
| Access           | Asserts                                                  |
+==================+==========================================================+
| write            | to a delay register of beam 1, which reads back the new  |
|                  | value; 0xC0 reads exactly 0x00 300 ns after the core's   |
|                  | release                                                  |
+------------------+----------------------------------------------------------+
| read of 0xC0     | reads exactly 0x00, and again after the core's release   |
+------------------+----------------------------------------------------------+
| apply            | a read of 0xC0 follows after one idle cycle; the outcome |
|                  | must be one that the table below allows                  |
+------------------+----------------------------------------------------------+

The release firing, the B firing and the closing apply are those of the
release sweep, and a release line with the reset set is judged from depth
40. For an apply the bench compares the clk_ring edge T that takes its
header with the clk_q edge R on which the core leaves reset, with q the
clk_q period. Each bound is widened by 0.1 ns, so that no zero-delay race
between the two clocks decides a case.

+------------------+----------------------------------------------------------+
| Header taken     | Allowed outcome                                          |
+==================+==========================================================+
| before R - 3q    | cancelled by the core reset with no load                 |
+------------------+----------------------------------------------------------+
| R - 3q to R      | cancelled, or loaded by the release firing               |
+------------------+----------------------------------------------------------+
| R to R + 2q      | loaded by the release firing, or by the B firing         |
+------------------+----------------------------------------------------------+
| after R + 2q     | loaded by the B firing; 0xC0 reads exactly 0x01 right    |
|                  | after the apply and after the core's release             |
+------------------+----------------------------------------------------------+

Where the release firing may load, two models run from it as in the
``cancel`` run, and the first word that fits one of them tells the outcome.
The read of 0xC0 after the core's release tells whether the apply still
waits for the B firing. A release firing with the staged set reads samples
from before the release as far back as its longest delay, so such a line is
256 samples long and is judged from depth 40 plus half the longest staged
integer delay. Each case prints its place, state, access and outcome, and
the run prints the counts in a line that starts with
``SUMMARY late release sweep``. On the RTL the 84 applies give 34 cancelled,
27 loaded by the release firing and 23 loaded by the B firing.

Test mode
~~~~~~~~~

The ``testmode`` run ends with 48 late release cases on clk_f. Each of 8
places runs in both states with every access. ``rst_n`` falls 31.5, 44.5,
58.75, 64.5, 79.75, 80.25, 89.5 or 98.75 ns after ``ring_rst_n``. It reaches
the handshake through the core's reset synchronizer, which takes about
30 ns at the 10 ns test clock, so the places start earlier than in the
functional mode. Two places lie 0.25 ns before and after the rise of
``ring_rst_n``, and the last 0.25 ns before the ring's release edge.

Each case starts from both resets together and one apply that a firing
loads. A ring reset alone would clear the toggles too, but both resets also
clear them in a design whose ring side follows the acknowledge, so the
toggles are at 1 before every case on such a design too. The core then
stays in reset for 38 clk_f cycles after the fall of ``rst_n``, and every
apply must be cancelled. With no envelope in this mode, the firing after the
release is judged by 0xC0 alone, which must read exactly 0x00 once the core
runs. An apply sent after that must load at the next firing. The run prints
the counts in a line that starts with ``SUMMARY test mode late release``.

First cycle after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cancel`` run ends with eight ring resets alone while the core runs,
each followed by an access whose header is taken on the first clk_ring edge
after the ring's release edge. Four are applies of a new small set, after
which 0xC0 must read 0x01, and the line fired 220 ns later must run with
the new set, word by word against the model. The other four are writes to
delay registers of beam 1, which must read back, with 0xC0 at 0x00. The run
prints ``SUMMARY first cycle after a ring reset``.

Planted faults
~~~~~~~~~~~~~~

``make bench-cancel`` runs three planted faults, each a patch of
``rtl/rxc_settings.sv`` in ``tests/cases``. The ``cancel`` run must pass on
the design and fail on the patched copy.

+-------------------------+--------------------------------+-----------------------------------+
| Case                    | Fault                          | First error on the patched copy   |
+=========================+================================+===================================+
| ``cancel_kept_request`` | the core takes the ring side's | 0xC1 reads 0x10 after the second  |
|                         | toggle only in its own reset,  | ring reset case: the B firing     |
|                         | so a ring reset alone leaves   | loaded a request that the reset   |
|                         | an apply standing              | left standing                     |
+-------------------------+--------------------------------+-----------------------------------+
| ``cancel_held_load``    | the core follows from its      | the firing on clk_q edge 1 after  |
|                         | synchronizer of the            | the fall keeps the previous set   |
|                         | ``ring_rst_n`` pin instead of  | where it must load                |
|                         | ring_clearing's, which holds   |                                   |
|                         | loads from the pin's fall      |                                   |
+-------------------------+--------------------------------+-----------------------------------+
| ``cancel_late_follow``  | the core follows until a       | 0xC0 reads 0x00 right after the   |
|                         | registered copy of             | first apply after a ring reset,   |
|                         | ring_clearing's synchronizer   | and the next line keeps the       |
|                         | shows the ring out of reset,   | previous set                      |
|                         | ignoring the pin               |                                   |
+-------------------------+--------------------------------+-----------------------------------+

The late follow needs the extra register to show in a simulation. The ring
side drops ring_clearing on the same clk_ring edge that takes an apply in
the first cycle after the release, and both pass equal two-register
synchronizers. Following ring_clearing's synchronizer alone therefore ends
on the clk_q edge where the core first sees the new request, and no
zero-delay run can tell it from the design. In silicon the request can cross
a cycle ahead of ring_clearing, and the register stands for that.

Readings
~~~~~~~~

The new cases rely on these readings of the interface specification:

- We read "less than three clk_q edges before the release" as the span in
  which the firing in the first clk_q cycle after the core's release may
  load an apply. A core reset cancels an apply only while it lasts. After
  the release the apply loads as the Apply section says, and within one
  clk_q period of the sampling edge either firing may load it.
- An apply taken while the core is in reset shows at the ports only as the
  0xC0 read right after it, and the core's reset may have cancelled it by
  then. That read is judged on bit 1 alone unless the core was out of
  reset more than two clk_q periods before the header.
- In test mode the firing after the core's release runs with the reset set
  exactly when 0xC0 reads 0 before it.

Results of the new cases
~~~~~~~~~~~~~~~~~~~~~~~~

Every run passes in the simulator and in Verilator, and so does
``make bench-cancel``. The twelve runs take about 15 s together in
Verilator, 7.5 s of it in ``resets``, whose simulated time grows to 1.6 ms.
The watchdog is 4 ms for that reason.

With release 2.2.1's ``rtl/rxc_settings.sv``, ``rtl/rxc_ring.sv`` and
``rtl/rxcorr.sv`` in place of the current ones, outside the build, the new
cases fail as rows T2 and T3 of the design review (Release 2.2.1) describe.
Every read of 0xC3 fails there too, since that RTL gives revision 2, and
``+error_limit=N`` raises the limit of 20 errors so that such a run still
reaches the new cases.

+-----------------------+-------------------+-----------------------------------------+
| Cases                 | Failed            | Errors                                  |
+=======================+===================+=========================================+
| late release sweep,   | 22 of 84, all     | the apply is lost with no load, and     |
| applies               | with ``rst_n``    | 0xC0 reads 0x00 right after it where    |
|                       | 0.1 to 8.4 ns     | the core was already running (row T2)   |
|                       | before the rise   |                                         |
+-----------------------+-------------------+-----------------------------------------+
| late release sweep,   | none              |                                         |
| writes and reads      |                   |                                         |
+-----------------------+-------------------+-----------------------------------------+
| test mode             | 12 of 48, the     | the write is refused (0xC0 reads 0x02,  |
|                       | writes and reads  | the register keeps its value), and 0xC0 |
|                       | at 31.5, 44.5 and | reads 0x01 in the first cycle (row T3)  |
|                       | 58.75 ns          |                                         |
+-----------------------+-------------------+-----------------------------------------+

In the functional mode rows T1 and T3 need a crossing delay or a late
synchronizer, which a zero-delay run never gives, so only T2 shows there.

Sign-off's draw (run 46) put no mutant on the follow logic. Seven mutants
of it were made by hand in copies of the RTL and run once through every
bench run, outside the build:

+----------------------------------------------+---------------------------+
| Mutant                                       | Result                    |
+==============================================+===========================+
| no clear of the request toggle in the ring   | killed by every run (the  |
| reset                                        | first apply reads as not  |
|                                              | pending)                  |
+----------------------------------------------+---------------------------+
| the core reset forces the acknowledge to 0   | killed by ``resets``,     |
|                                              | ``handshake``,            |
|                                              | ``testmode`` and two more |
+----------------------------------------------+---------------------------+
| loads allowed while the core follows         | killed by ``cancel``,     |
|                                              | ``mute`` and ``resets``   |
+----------------------------------------------+---------------------------+
| ring_clearing taken one clk_ring edge early  | killed by ``cancel`` and  |
| (the ring reset itself)                      | ``mute``                  |
+----------------------------------------------+---------------------------+
| follow from the pin alone                    | killed by ``cancel`` and  |
|                                              | ``mute``                  |
+----------------------------------------------+---------------------------+
| follow ended by ring_clearing alone          | survived every run        |
+----------------------------------------------+---------------------------+
| clear on the third clk_ring edge of the      | survived every run        |
| reset instead of the fourth                  |                           |
+----------------------------------------------+---------------------------+

The late follow without the extra register, a follow that ends on
ring_clearing's synchronizer and ignores the pin, survives every run and
stays a listed weakness of the bench, as does the clear on the third edge.
Each changes the outcome only when the request synchronizer resolves a cycle
ahead of ring_clearing's, which no zero-delay case can reach. The handshake
check models that and refuses both mutants (rxcorr own checks, Handshake
units): the late follow with applies lost, the early clear with loads of
cancelled applies and applies never loaded.
