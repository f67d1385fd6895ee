rxcorr slice plan
=================

The rxcorr slice takes the eight ADC channels of one sub-aperture, mixes them
to complex baseband, forms up to eight receive beams, compresses each beam with
an efficient Golay correlator, halves the sample rate and adds the two firings
of an image line into a 16-bit envelope stream. Sixteen slices sit side by side
in the beamforming SoC. Each is built flat as one level, ``rxcorr``, in ASAP7
and signed off at SS (0.63 V, 100 C), with clk_f at 1.125 GHz in releases 1.0
and 1.1 and at 1.28 GHz in release 2.0 (section Release 2.0).

The port list, register map, ring frames and the outcome of every conflict are
in the interface specification. This note gives the function, the arithmetic
that the reference model follows bit for bit, the clocking, the floorplan and
the budgets.

Rates
-----

In release 2.0 we take the ADC rate fs as 80 MSPS, which is clk_q/4 and
clk_f/16. The carrier is taken as fs/4 (20 MHz), so the mixer multiplies by 1,
-j, -1 and j and needs no multiplier. One chip of the code is one carrier
cycle, that is four samples. Releases 1.0 and 1.1 ran clk_f at 1.125 GHz with
fs at 70.3125 MSPS, and took the 17.6 MHz carrier as fs/4 (17.578 MHz). The
ratios below hold for all three releases.

========= ====================================================
Quantity  Value (release 2.0)
========= ====================================================
clk_f     1280 MHz, 781.25 ps
clk_h     clk_f/2, 640 MHz, 1562.5 ps
clk_q     clk_f/4, 320 MHz, 3125 ps
fs        clk_q/4, 80 MSPS, one ``adc_valid`` every fourth
          clk_q cycle
frame     16 clk_f cycles, one ADC sample
chip      4 samples, 64 clk_f cycles
code      16 chips, 64 samples, 1024 clk_f cycles
depth     2 samples after the decimator, 512 depths a firing
========= ====================================================

Behind the beamformer the slice carries 16 real streams (beam b in-phase and
quadrature) interleaved in a frame of 16 clk_f slots. Slot s carries beam s/2,
in-phase for even s and quadrature for odd s. With fewer beams than eight
(parameter ``BEAMS``, 6 to 8) the slots of the missing beams stay idle, so
every delay keeps its length and the correlator's duty is BEAMS/8.

Pipeline
--------

+--------------+-------------------------+------------------------------------+-----------------------------------+
| Unit         | Clock                   | Takes                              | Gives                             |
+==============+=========================+====================================+===================================+
| Demodulator  | clk_q                   | ``adc_data`` with ``adc_valid``    | 16-bit I and Q of each channel    |
+--------------+-------------------------+------------------------------------+-----------------------------------+
| Beamformer   | writes clk_q, reads     | one 64-bit word per macro a sample | one real beam sample per clk_f    |
|              | clk_f                   |                                    | cycle, 19 bits                    |
+--------------+-------------------------+------------------------------------+-----------------------------------+
| Correlator   | clk_f                   | one real sample per cycle          | the matched Golay output, 23 bits |
+--------------+-------------------------+------------------------------------+-----------------------------------+
| Decimator    | clk_h                   | one complex beam sample per cycle  | every second output, 24 bits      |
+--------------+-------------------------+------------------------------------+-----------------------------------+
| Accumulator  | clk_q                   | one complex sample per cycle       | ``env_data`` with ``env_valid``   |
+--------------+-------------------------+------------------------------------+-----------------------------------+
| Register ring| clk_ring                | ring bytes                         | staging registers and status      |
+--------------+-------------------------+------------------------------------+-----------------------------------+

Firing
~~~~~~

A firing starts with ``fire_start`` in a clk_q cycle that also has an accepted
``adc_valid``. That sample is sample zero of the firing, and
``fire_second`` in the same cycle gives the firing's sequence, A (0) or B (1).
A tag travels with sample zero through every unit. Each unit that keeps
settings loads its own copy from the active set when the tag reaches it, so
every sample of a line is processed with one set, whatever the pipeline still
holds of the previous line.

Sample index n below counts accepted ADC samples. Every unit is defined as a
function of n, so a gap in ``adc_valid`` delays the output and changes none of
it. The one exception is the end of a firing shortened to an odd interval,
where a gap decides whether the last depth's held beams are kept (interface
specification, Sampling).

Demodulator
~~~~~~~~~~~

Channel c of ``adc_data`` is the signed 12-bit value x_c = adc_data[12c+11:12c].

The mixer index k runs 0, 1, 2, 3 over accepted samples. It is 0 at the first
accepted sample after the core reset and at sample zero of every accepted
firing. The mixed sample m_c is a 13-bit complex value:

+---+-------+-------+
| k | I     | Q     |
+===+=======+=======+
| 0 | x     | 0     |
+---+-------+-------+
| 1 | 0     | -x    |
+---+-------+-------+
| 2 | -x    | 0     |
+---+-------+-------+
| 3 | 0     | x     |
+---+-------+-------+

Each of I and Q passes a 13-tap symmetric FIR with fixed coefficients
h = (1, 1, -3, -7, 6, 38, 56, 38, 6, -7, -3, 1, 1). The sum is 128 and the
alternating sum is zero, so the filter has unity gain at DC over 128 and a zero
at fs/2, where the mixing image lies. Its group delay is six samples.

    y[n] = floor( (sum over i = 0..12 of h[i] * m[n-i]) / 16 )

The result is a 16-bit signed value. The largest magnitude is
2048 * 168 / 16 = 21504, so no saturation is needed. The FIR registers load
only on accepted samples, behind a clock gate enabled by ``adc_valid``. Their
contents are not reset, so outputs are defined once 12 samples have passed
after the core reset.

Beamformer
~~~~~~~~~~

Four two-port 128x64 macros (``fakeregfile_128x64``) hold the last 128 samples.
Macro m holds channels 2m and 2m+1 as one word a sample:

+---------+--------------------+
| Bits    | Content            |
+=========+====================+
| 15:0    | I of channel 2m    |
+---------+--------------------+
| 31:16   | Q of channel 2m    |
+---------+--------------------+
| 47:32   | I of channel 2m+1  |
+---------+--------------------+
| 63:48   | Q of channel 2m+1  |
+---------+--------------------+

Sample n is written at address n mod 128 on clk_q. The clk_f side starts a
frame on the clk_f edge that coincides with the write edge, and in slot s of
the frame macro m reads channel 2m + (s mod 2) for beam s/2. With BEAMS below 8
the slots of the missing beams read nothing.

Each of the 64 beam and channel delays is a 9-bit value v (quarter samples,
0 to 507). The integer delay is D = min(v/4, 126) and the fraction is
f = v mod 4. The limit to 126 is applied once, by the settings as they load
the active set. The slice uses, for beam b at sample n:

1. For each channel c, the baseband sample at n-D, rotated by (-j)^D:

   +-----------+---------+---------+
   | D mod 4   | I       | Q       |
   +===========+=========+=========+
   | 0         | I       | Q       |
   +-----------+---------+---------+
   | 1         | Q       | -I      |
   +-----------+---------+---------+
   | 2         | -I      | -Q      |
   +-----------+---------+---------+
   | 3         | -Q      | I       |
   +-----------+---------+---------+

2. Four partial sums P_f[n], f = 0..3, each the sum of the rotated samples of
   the channels whose fraction is f (19 bits; zero where no channel has that
   fraction).

3. Linear interpolation with the same beam's partial sum of the same fraction
   from the previous frame (the value computed for sample n-1, whatever delays
   were in force then): A_f = (4-f) * P_f[n] + f * P_f[n-1], 21 bits.

4. A constant rotation by -22.5 degrees times f, with the constants
   C0 = 1024, C1 = 946, C2 = 724 and C3 = 392 (cosines and sines over 1024):

   +---+--------------------------+--------------------------+
   | f | R.I                      | R.Q                      |
   +===+==========================+==========================+
   | 0 | 1024 A.I                 | 1024 A.Q                 |
   +---+--------------------------+--------------------------+
   | 1 | 946 A.I + 392 A.Q        | 946 A.Q - 392 A.I        |
   +---+--------------------------+--------------------------+
   | 2 | 724 A.I + 724 A.Q        | 724 A.Q - 724 A.I        |
   +---+--------------------------+--------------------------+
   | 3 | 392 A.I + 946 A.Q        | 392 A.Q - 946 A.I        |
   +---+--------------------------+--------------------------+

5. The beam sample is floor((R_0 + R_1 + R_2 + R_3) / 4096) for I and for Q,
   a 19-bit signed value. The largest magnitude is
   4 * 8 * 21504 * 1338 / 4096 = 224789.

Delay fraction f shifts the sample by f/4 of a sample, and its phase at the
carrier is f times 22.5 degrees, so the rotation and the interpolation together
make a delay of D + f/4 samples. Frames from the tag's frame on use the delays
loaded at the tag.

Release 1.1 adds a channel mute mask to the active set. It is loaded at the
tag with the delays, and from the tag's frame on a muted channel is read as
zero in every beam, so it enters no partial sum. The mute is decoded into the
registered field select of step 1, which keeps it off the partial-sum path.
The interpolation's previous partial sums and the later units' histories
still carry the old mask for the first depths of the line (interface
specification, Channel mute).

The beamformer gives the correlator one real sample per clk_f cycle: in slot
2b the I and in slot 2b+1 the Q of beam b.

Correlator
~~~~~~~~~~

Each of the 16 real streams r[n] passes four add and subtract stages. Stage k
(k = 1..4) has a delay of L_k = 4, 8, 16 and 32 samples (1, 2, 4 and 8 chips)
and a weight s_k, which is +1 when bit k-1 of the weight register is 0 and -1
when it is 1.

    a_0[n] = b_0[n] = r[n]
    a_k[n] = a_(k-1)[n - L_k] + s_k * b_(k-1)[n]
    b_k[n] = a_(k-1)[n - L_k] - s_k * b_(k-1)[n]

Each stage delays one branch, a_(k-1), in a macro that holds the I and Q of one
beam in one word, two samples a word:

+-------+--------+---------------------+-------+-------------+
| Stage | Delay  | Macro               | Words | Word        |
+=======+========+=====================+=======+=============+
| 1     | 4      | fakeram_32x46       | 32    | 2 x 23 bits |
+-------+--------+---------------------+-------+-------------+
| 2     | 8      | fakeregfile_64x64   | 64    | 2 x 32 bits |
+-------+--------+---------------------+-------+-------------+
| 3     | 16     | fakeram7_128x64     | 128   | 2 x 32 bits |
+-------+--------+---------------------+-------+-------------+
| 4     | 32     | fakeram_256x64      | 256   | 2 x 32 bits |
+-------+--------+---------------------+-------+-------------+

a_0 has 19 bits and each stage adds one, so the stored values have 19, 20, 21
and 22 bits, and the outputs a_4 and b_4 have 23 bits. The word address is
{frame counter mod L_k, beam}. In the in-phase slot of beam b the stage reads
the word, which holds both samples of L_k frames before, and in the quadrature
slot it writes the new pair to the same address. A single-port macro so sees
one access a cycle.

With the default weights (all +1), the correlator's a branch is matched to
A = (+ + + - + + - + + + + - - - + -) and its b branch to
B = (+ + + - + + - + - - - + + + - +), chips in order of transmission. In
general A(m) is the a branch's impulse response at chip 15-m, and B likewise.
A through the a branch plus B through the b branch gives 32 at the peak and
zero elsewhere.

The correlator passes a_4 for frames of an A firing and b_4 for frames of a B
firing, chosen by the tag, so one stream goes on. Frames from the tag's frame
on use the weights loaded at the tag.

Decimator
~~~~~~~~~

The correlator's in-phase sample is staged one cycle, and the pair of one beam
is loaded on the clk_f edge that coincides with a clk_h edge, held two cycles
and taken by clk_h as one complex sample. Each beam's stream z[n] passes a
7-tap half-band filter, h = (-1, 0, 9, 16, 9, 0, -1):

    w[n] = floor( (-z[n] + 9 z[n-2] + 16 z[n-3] + 9 z[n-4] - z[n-6]) / 32 )

w has 24 bits. Outputs at even n, counted from sample zero of the firing, are
kept: depth d = n/2 for d = 0..511. Samples before the first firing after the
core reset, and beyond depth 511, give no output. A kept frame gives eight
results in eight clk_h cycles; beams 0 to 3 go on in that frame's four clk_q
cycles, and beams 4 to 7 are held and go on in the next frame's. The
accumulator so receives one complex sample a clk_q cycle, in beam order.

Accumulator
~~~~~~~~~~~

The decimator's sample is shifted right (floor) by the programmed shift
(0 to 7, default 3) and saturated to 19 bits. A sample whose I or Q lay
outside the 19 bits and was clipped is marked.

Beams 0 to 3 use line buffer 0 and beams 4 to 7 line buffer 1
(``fakeram7_2048x39``), at address {beam[1:0], depth[8:0]}. A word is
{saturated, I[18:0], Q[18:0]}.

- An A firing writes each depth.
- A B firing reads the A firing's word for the same beam and depth, adds
  (I = I_a + I_b, 20 bits, and so for Q; saturated = sat_a or sat_b), and
  computes the magnitude by CORDIC.

The CORDIC runs in vectoring mode on 24-bit signed values, with
x_0 = \|I\| and y_0 = Q, for 12 iterations i = 0..11:

- if y_i >= 0: x_(i+1) = x_i + (y_i >> i), y_(i+1) = y_i - (x_i >> i)
- otherwise:   x_(i+1) = x_i - (y_i >> i), y_(i+1) = y_i + (x_i >> i)

where >> is an arithmetic shift. x_12 is about 1.6468 times the magnitude. The
envelope is 65535 for a saturated sample and min(65535, floor(x_12 / 16))
otherwise.

The envelope stream carries one sample a clk_q cycle at eight beams, in depth
order and within a depth in beam order, with no backpressure.

Register ring
~~~~~~~~~~~~~

An 8-bit daisy chain with a valid bit and one register stage per slice. Frames,
addresses and the apply handshake are given in the interface specification.
Writes go to staging registers in the clk_ring domain. An apply hands the
staging set to clk_q by a toggle handshake through two-register synchronizers,
and the active set is loaded at the next accepted ``fire_start``, of either
sequence. From there each unit copies its part at the tag. Release 1.1 adds
the channel mute register (0x82) to the staging set, the only staging register
that the ring reset clears.

Reference model
~~~~~~~~~~~~~~~

The bit-accurate model (model/rxcorr_model.sv) follows the equations above per
sample and per firing, and gives for each B firing with a preceding A firing the
envelope of every beam and depth in stream order. The testbench compares the
slice's stream with it word for word.

Clocking
--------

Divider
~~~~~~~

clk_f enters on the south edge. A root buffer beside the pin feeds the divider
ahead of the clk_f tree. The divider is two registers on clk_f. The clk_h
register toggles every cycle, and the clk_q register toggles only while clk_h
is low, so (clk_h, clk_q) runs (0,0), (1,1), (0,1), (1,0) and both rise on one
clk_f edge. A register pair that loads (0,0) gives the next clk_f edge a rising
edge of both.

A phase counter on clk_f, ``phase_f``, is 0 in the clk_f cycle that begins with
a clk_q rising edge and counts to 3. clk_h rises at the start of phases 0 and
2. A clk_f register that feeds clk_h loads at the end of phase 1 or 3, and one
that feeds clk_q at the end of phase 3.

Each divided clock passes a bypass mux that selects clk_f when ``test_mode``
is high, through a delay matched to the divider register's clock-to-output, so
that shift mode keeps the functional balance. clk_ring passes the same mux. The
generated clocks are declared at the mux outputs with edges {1 3 5} for clk_h
and {1 5 9} for clk_q.

With ``test_mode`` high every clock is clk_f, the clk_ring port is not used
and the ring runs on clk_f. The core still leaves reset only after a
``div_sync``. Ring frames, the apply handshake and the status flags other
than ``orphan_second`` work as in the functional mode, so an apply clears
within a few clk_f cycles of the firing that loads it. ``orphan_second`` is
set in the accumulator when the firing's sample zero arrives through the data
path, which does not run at its clock ratios in this mode. Like the envelope
and the latency, it is therefore not defined in test mode, which is needed
only for scan shift. The crossing checks below hold in the functional mode
only.

Crossings between clk_f, clk_h and clk_q
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rising edge of clk_h and clk_q is a clk_f rising edge. Data crosses
register to register on those edges, with no FIFO.

- Slower to faster (clk_q to clk_f, clk_q to clk_h, clk_h to clk_f): the
  launching register holds for its own period, and the capture is timed as a
  single cycle of the faster clock. No exception is set.
- Faster to slower: the launching register loads only on an edge that
  coincides with the capture clock's edge and holds for the capture clock's
  period. Only these paths have a multicycle exception, and the testbench
  asserts both the load phase and the holding.

+-------------------------------+----------------+----------------------------+
| Path                          | Load phase     | Exception                  |
+===============================+================+============================+
| correlator pair to decimator  | end of phase   | setup 2, hold 1, from      |
| (clk_f to clk_h)              | 1 or 3         | clk_f                      |
+-------------------------------+----------------+----------------------------+
| decimator output to           | clk_h edge     | setup 2, hold 1, from      |
| accumulator (clk_h to clk_q)  | before a clk_q | clk_h                      |
|                               | edge           |                            |
+-------------------------------+----------------+----------------------------+

Resets
~~~~~~

``rst_n`` is the core reset. It passes a two-register synchronizer on clk_f,
which always runs. The divider is never held by it: it runs from power-up, so
the divided clocks run during the reset and every domain sees its reset on
real edges. The core stays in reset after ``rst_n`` rises until ``div_sync``
is seen:

1. ``div_sync`` is registered on clk_f. While the core is in reset and the
   synchronized ``rst_n`` is high, a registered ``div_sync`` loads the divider
   with (0,0), so the next clk_f edge is a rising edge of clk_h and clk_q.
   A ``div_sync`` while ``rst_n`` is still low, or synchronizing, is ignored.
2. The clk_f, clk_h and clk_q logic leave reset together on the eighth clk_q
   rising edge after the last such load, which is 30 clk_f cycles after the
   edge that registers that ``div_sync``. Each
   domain's reset register takes the release from a clk_f register that
   changes one clk_f cycle before that edge.
3. A ``div_sync`` while the core runs never touches the divider, so no clock
   pulse is ever shortened. It sets the status flag ``sync_slip`` when the
   divider was not already in the phase that the load would give.

Until the first ``div_sync`` after power-up the divider's state is arbitrary
(unknown in a four-state simulation), which is harmless because the core is
held in reset and every divided-domain register is reset on eight known edges
before the release. All slices that see ``rst_n`` released and then one common
``div_sync`` run in the same phase and leave reset on the same edge. The
slice's timing from a sample to the envelope is then fixed, whatever the time
from the reset to ``div_sync``.

``ring_rst_n`` resets the clk_ring domain alone, through its own two-register
synchronizer, and a copy of it is synchronized into clk_q for the apply
handshake. The ring reset clears the ring side's request toggle, and the
core takes that toggle, loading nothing, while either reset acts on it, so a
reset cancels an apply and never creates one (interface specification,
Resets). Resets are synchronous inside, because the ASAP7 scan flip-flops
have no asynchronous reset. Only control registers are reset; data path
registers and memories start unknown and are defined once data has passed
through.

Scan
~~~~

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced by
location. The divider registers stay off the chains. Clock gates are ICG cells
behind a wrapper, with their test enable on ``scan_en``. In the shift mode the
test clock enters on the clk_f port at 100 MHz and every scan register is on it.

Floorplan
---------

The outline is 3 high by 2 wide. The core area is the placed cell area, scan
included, plus the 9,263 um2 of the ten macros, divided by 0.52. The macro area
is

+---------------------+-------+-----------------+-----------+
| Macro               | Count | Size (um)       | Area (um2)|
+=====================+=======+=================+===========+
| fakeram7_2048x39    | 2     | 20.33 x 166.60  | 6774      |
+---------------------+-------+-----------------+-----------+
| fakeregfile_128x64  | 4     | 8.36 x 33.60    | 1123      |
+---------------------+-------+-----------------+-----------+
| fakeram_256x64      | 1     | 16.72 x 42.00   | 702       |
+---------------------+-------+-----------------+-----------+
| fakeram7_128x64     | 1     | 16.72 x 21.60   | 361       |
+---------------------+-------+-----------------+-----------+
| fakeregfile_64x64   | 1     | 8.36 x 28.00    | 234       |
+---------------------+-------+-----------------+-----------+
| fakeram_32x46       | 1     | 6.08 x 11.20    | 68        |
+---------------------+-------+-----------------+-----------+

The cell area from the first synthesis fixes the outline (see the README's
table). The line buffers are 166.6 um tall, so the core must be at least
about 175 um high.

- The line buffers stand upright on the east side as a facing pair, the
  western one mirrored, with the accumulator in the channel between them. The
  envelope pins and the output stage sit in the north-east corner.
- The beamformer macros form a column at about a quarter of the width,
  mirrored so that their pins face the adder tree to the east.
- The correlator's delay macros flank the correlator in the middle, pins toward
  it, with the decimator east of it.
- The demodulator sits on the west side by the ADC pins, the ring interface by
  its pins on the north, and the divider by the clk_f pin on the south.
- Cell rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4
  supply pins, and a mesh on M8 and M9 with the block's supply pins on M9.
  The M6 to M8 via stacks sit on unreserved M7 tracks only.
- Signals route on M1 to M7, and every third M7 track is left out of the
  router's tracks for the top's buses.

Clock trees
-----------

Insertion delay is at most 350 ps on clk_f and 420 ps on clk_h and clk_q,
measured from the clk_f port, and skew is at most 80 ps within each clock and
between clocks at crossing registers, in both modes. The divided trees start
one register and one mux later, so they are built to the clk_f latency less
that delay. clk_ring is built to the clk_f latency.

Latency
-------

Latency is counted in clk_f cycles from the first sample of an echo at the ADC
port to its envelope peak, less the code length (1,024 cycles) and the beam
delay. The limit is 400 cycles and it must be the same on every run.

+------------------------------------------------------------+-------------+
| Stage                                                      | clk_f cycles|
+============================================================+=============+
| Input registers and demodulator FIR (6 samples group delay)| 112         |
+------------------------------------------------------------+-------------+
| Sample store write and frame start                         | 12          |
+------------------------------------------------------------+-------------+
| Read, interpolation and adder tree                         | 16          |
+------------------------------------------------------------+-------------+
| Correlator stages                                          | 12          |
+------------------------------------------------------------+-------------+
| Decimator (3 samples group delay), crossings, held beams   | 70          |
+------------------------------------------------------------+-------------+
| Accumulator, CORDIC and output                             | 60          |
+------------------------------------------------------------+-------------+
| Estimate                                                   | 282         |
+------------------------------------------------------------+-------------+

The bench measures the figure in every run (``FIGURE excess_latency_f``).

The rows are the estimate, and the bench measured 184 cycles in all runs of
releases 1.0, 1.1 and 2.0. Release 2.0 adds no stage (section Release 2.0,
Timing plan).

Size
----

+------------------------------+-----------------+
| Unit                         | Estimated cells |
+==============================+=================+
| Demodulator                  | 12,000          |
+------------------------------+-----------------+
| Beamformer                   | 14,000          |
+------------------------------+-----------------+
| Correlator                   | 4,000           |
+------------------------------+-----------------+
| Decimator                    | 5,000           |
+------------------------------+-----------------+
| Accumulator                  | 7,000           |
+------------------------------+-----------------+
| Register ring and settings   | 5,000           |
+------------------------------+-----------------+
| Clocks, resets and control   | 2,000           |
+------------------------------+-----------------+
| Total                        | 49,000          |
+------------------------------+-----------------+

These are estimates until the first synthesis. BEAMS is then set within 6 to 8
to bring the synthesized count nearest 50,000 cells. Hold buffers at the macro
inputs and the clock trees add cells in the layout, reported beside that count.
Utilization is taken at global placement with scan inserted, before the tree
and repair, and the final figure is reported too.

The table is the estimate for release 1.0. Release 2.0 is held instead to an
area budget in the frozen core, which each trial synthesis reports (section
Release 2.0).

Release 2.0
-----------

Release 2.0 is a faster speed grade of the same slice. It is built as a new
full layout from RTL and is a drop-in for release 1.1 in the slice array. The
function is that of release 1.1, channel mute included, and the reference
model and testbench are the same. The RTL, model and bench patches of release
1.1 are now part of the sources.

Rates and periods
~~~~~~~~~~~~~~~~~

========= ===================== =======================
Quantity  Release 2.0           Releases 1.0 and 1.1
========= ===================== =======================
clk_f     1.28 GHz, 781.25 ps   1.125 GHz, 888.889 ps
clk_h     640 MHz, 1562.5 ps    562.5 MHz, 1777.778 ps
clk_q     320 MHz, 3125 ps      281.25 MHz, 3555.556 ps
fs        80 MSPS               70.3125 MSPS
carrier   20 MHz                17.578 MHz
========= ===================== =======================

Because fs is still clk_q/4 and clk_f/16 and the carrier fs/4, no cycle ratio
of the function changes. This covers the frame of 16 clk_f slots, the chip of
four samples, the depths of the delay macros and the duty of the correlator.
clk_ring and the shift clock stay at 100 MHz.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup uncertainty is 3% of each new period (23.44 ps on clk_f, 46.88 ps on
  clk_h and 93.75 ps on clk_q), and hold uncertainty stays at 8 ps. The SDC
  bounds ``rst_n`` and the ring crossings to one clk_f period (781.25 ps) and
  ``ring_rst_n`` to 4781.25 ps.
- The port budgets stay in nanoseconds as in release 1.0, now against the
  shorter periods (integration notes, Port budgets).
- The macro power for the drop analysis is scaled with the clock, to 4.56 mW
  per line buffer and 3.42 mW per other macro (4 and 3 mW at 1.125 GHz).
- The other targets are unchanged: insertion delay, skew and crossing skew,
  the SLVT share, a latency of at most 400 clk_f cycles that is equal in all
  runs, and M7 with every third track free.
- The outline, macro sites and orientations, pin shapes, pin order and M8 and
  M9 grid are those of release 1.1. Placed utilization with scan must stay
  within 52 +/- 1% of the frozen core (31,898 um2 with 9,263 um2 of macros).
  This leaves at most 312 um2 of cells over release 1.0, and each trial
  synthesis reports that budget (rxcorr floorplan, Release 2.0).
- If the grade cannot fit, the outline will be derived again and the drop-in
  given up. So far this has not been needed.
- The static drop of 3% per rail is shared between the slice and the top. At
  the current of the new grade the slice must hold its drop to 2.25% on VDD
  and 1.60% on VSS (rxcorr floorplan, Release 2.0). The M5 and M6 straps may
  change for this, but the M8 and M9 grid may not.

Timing plan
~~~~~~~~~~~

At 1.125 GHz the worst sign-off path was the beamformer partial sum from the
sample-store read. Scaled to the new periods, the first placement of release
1.0 would have its worst paths at about -111 ps on clk_f (the beamformer
rotation select), -115 ps on clk_h (the decimator filter sum) and -132 ps on
clk_q (a CORDIC stage). Cuts are therefore needed on all clocks, not on clk_f
alone.

- Each clock is judged in picoseconds against the clk_f period, not as a part
  of its period.
- A path is cut in the RTL only where placed timing shows it failing. A macro
  output is registered before its logic only where a report shows the path
  from it failing, and only the bits that are used.
- The trial closes when the worst placed slack of each clock at SS, with
  scan, OCV and uncertainty in, is at least -39 ps (5% of 781.25 ps).
- No stage is added across a clock crossing. The coincident-edge crossings
  keep their load phase and hold, which the assertions check.
- Each added stage must add the same number of clk_f cycles to every line, to
  keep the excess latency equal in all runs.

Two changes were needed, and neither adds a stage (runs 22 to 24). The
correlator registers its branch select one cycle ahead from the values that
the weight and the sequence bit take at the next edge, and the beamformer's
read address no longer passes a limit on the integer delay. The latency
table therefore stands, and the bench measures 184 cycles in every run at
1.28 GHz as before. The trial closed at -30.1 ps on clk_f, -23.1 ps on clk_h
and +79.8 ps on clk_q.

RTL freeze for release 2.0 is declared at commit 54c8eb0, whose RTL made the
first full pass through the flow (run 27). Later RTL changes need a reason
from a report, a review or a failing test. There has been one. At the freeze
the beamformer limited the integer delay again as it copied the delays, but
the settings had already limited it, so that arm never acted (review row
H2). Commit bd3cc57 removed it, which takes 191 cells and 23.8 um2 at global
placement (run 29) and adds or removes no register.

Release 2.0 is signed off at 1.28 GHz only. A release 2.0 slice should also
run at 1.125 GHz, because every period is then longer, the port budgets and
hold are unchanged and the cycle ratios are the same. This follows from
reasoning, not from a sign-off run.

Release 2.1: spare cells
------------------------

Release 2.0 has no spare cells, so any fix after tape-out would change the
base layers. Release 2.1 is release 2.0's function and grade laid out again
with spare cells, so that the next release can be a fix in the metal and via
layers alone. The RTL, constraints, limits, outline, macro sites, pin shapes,
pin order and M8 and M9 grid are those of release 2.0, and release 2.1 stays
a drop-in for it. The metal-only fix that uses the spares is the next
release, on release 2.1's routed database.

Group
~~~~~

The layout scripts add the spares, not the RTL. Each group holds one fixed
mix of 15 cells, all RVT, in two rows of 3.456 um:

============================== ===================================
Cells                          Masters
============================== ===================================
Two flops                      SDFHx1 (the design's scan flop)
Tie-high and tie-low           TIEHIx1, TIELOx1
Inverters                      INVx1, INVx2
Buffers                        BUFx2, BUFx4
Gates                          NAND2xp5, NOR2xp33, AOI21xp5,
                               OAI21xp5, AO22x1, XOR2xp5, XNOR2xp5
============================== ===================================

A group takes 1.750 um2. The mix was first estimated at 1.55 um2, but the
kit's smallest AO22, XOR2 and XNOR2 are 0.486 um wide. The small gates are
the xp masters that synthesis leaves in the netlist by the thousand, so their
pin access is proven in this layout. No SLVT master is used.

Every input is tied through the group's own tie cells, and every output but
theirs is left open, so the cells never switch and draw only leakage. The
tie-low cell drives the flops (CLK, D, SE and SI), the inverters, buffers,
XOR2 and XNOR2, and the tie-high cell the NAND2, NOR2, AOI21, OAI21 and
AO22, which keeps each tie net to 14 to 16 pins. A fix cuts a tie in metal
and wires the input where it needs it. The flops stay off the scan chains,
so that a fix that takes one stitches it into the nearest chain in metal, as
release 1.1's rule for a new register asks. Because they are scan flops, a
used flop keeps scan.

Spread
~~~~~~

The number of groups follows from a spread rule, not from a share of the
cells. The straight-line distance from the centre of every standard cell to
the nearest spare of each master must be at most 16 um, which allows about
23 um of routed wire and a few picoseconds. No master lies more than 1.653 um
from its group's centre, so the layout stage keeps every point of every row
within 14.147 um of a group centre, with 0.2 um to spare.

The stage lays the groups in four passes and then removes those that the
others already cover:

- a grid at an 18 um pitch, each point moved to the nearest free place
  within 6 um, and dropped where it falls in a macro;
- a line beside each hold-buffer band, on the side away from its macro;
- a line down the accumulator channel between the line buffers;
- groups placed one by one where rows are still out of reach, each where it
  covers most of what is left.

Groups keep off the macro halos (the rows are cut there), the hold-buffer
bands, the tap cells and each other. They also keep off the rows in the gaps
between stacked macros, under the M6 channel straps (rxcorr floorplan, Power
grid), and a strip 3.24 um deep inside every pin, where the port buffers are
placed later. The groups are placed and fixed after the floorplan and before
global placement, so placement and repair flow around them.

The plan expected about 85 groups and 130 um2. The stage keeps 83 groups,
1,245 cells and 145.2 um2. With release 2.0's 159 um2 over release 1.0,
that is about 305 of the 312 um2 budget, and utilization at global placement
is 52.98%, inside 52 +/- 1% (run 33).

Checks
~~~~~~

- Equivalence with the RTL must still pass, with the spare outputs open.
- The spare flops must not make sign-off or the project's checks report an
  unclocked register or an unconstrained endpoint. A constant reaches their
  clock pins from the tie cells, and sign-off's constraint checks pass with
  them in. The scan chain check leaves them out by their name prefix and
  fails unless there are exactly twice as many as groups. The mode
  constraints do not change.
- The spare check reads the layout. It reports the groups, the cells by
  master and the largest distance from a standard cell to the nearest spare
  of each master, and fails where that distance is over 16 um, where an
  unused spare has an input not tied, a loaded output or a place on a chain,
  or where a spare is not fixed. It takes the list of spares that an ECO has
  used, empty in this release. A used spare must have every input driven and
  its output loaded, and a used flop must be clocked and on a chain.
- Timing, drop, SLVT share, clocks and every other figure of release 2.0 are
  signed off again on the new layout.

Release 2.2: frame status as a metal-only fix
---------------------------------------------

A ring frame that ends before its last byte is ignored without trace in
release 2.1, so a write cut after its header or address leaves the old
staged value in force and the host cannot tell. Release 2.2 adds the
read-only frame status register at 0xC3 (interface specification, Frame
status): the sticky ``frame_cut`` in bit 0 and the layout revision, 1, in
bits 7:4. 0xC0 keeps its meaning, and a host sees a difference only on a
read of 0xC3.

The change is made in release 2.1's metal and via layers alone, with its
spare cells, so that release 2.1's base masks serve again and release 2.2
stays a drop-in for it in the slice array. ``rtl/``, ``model/`` and ``tb/``
stay release 2.1's, and the RTL, model and bench changes are patches in
``eco/`` that make applies to a copy. The fix is a stage on release 2.1's
routed database that only reconnects pins of existing instances and
reroutes (rxcorr ECO notes):

- The logic is 15 gates and one flop from four spare groups beside the
  frame parser, mapped by a table in ``eco/``. The flop takes its clock from
  the clk_ring leaf buffer that clocks the parser's registers and is
  stitched into chain 4, which then holds 1,465 registers and complements
  the bit shifted in.
- Only the fix's nets are routed, on M2 to M5, and every other net keeps
  its wires. M6 and above, V5 and above and the base layers stay release
  2.1's.
- An own sign-off configuration keeps the locked limits, compares the
  result with release 2.1's routed database in a frozen table, and asks for
  no cell added, removed, moved or resized. A layer-by-layer comparison of
  the two GDS files lists the new masks.
- The checks that count spare flops take the used-spare list: the tied
  spare flops number twice the groups less the used flops, and a used flop
  must be clocked and on a chain.

Release 2.2.1: reset handshake repair
-------------------------------------

Release 2.2.1 is release 2.2's function with the apply handshake repaired
for both resets at their least lengths, laid out anew from the RTL with
release 2.1's floorplan, spare groups and flow. The run records give the
case that release 2.2 fails.

- With both resets seen, the core forced its acknowledge toggle to 0 and
  held loads until a second synchronizer showed the ring side out of reset.
  When ``rst_n`` fell late in a running ring reset the ring side could
  leave reset before it followed the force (review rows T1 to T3). Release
  2.2.2 replaces this repair.
- The decimator's queue and pair register checks rest on the clock ratios,
  so they are off in test mode, where every clock is clk_f. They are not in
  the netlist.
- 0xC3 reads a layout revision of 2. Every register keeps release 2.2's
  meaning.

The layout keeps the outline, ports, pin shapes, pin order, macro sites,
grid and M7 reservation of releases 1.1 to 2.2, so a top built for release
2.2 takes it in the same slots, but every mask is new. Release 2.2's metal
fix (rxcorr ECO notes) is no longer built.

Release 2.2.2: reset handshake without a forced acknowledge
-----------------------------------------------------------

Release 2.2.2 is release 2.2.1's function with the apply handshake settled
by the ring side alone, laid out anew from the RTL with release 2.1's
floorplan, spare groups and flow.

- The ring reset sets the ring side's request toggle to 0. The ring side
  holds the toggle on the third clk_ring edge after ``ring_rst_n`` falls and
  clears it from the fourth, and shows the clear one edge ahead on
  ``ring_clearing`` (its reset register delayed by one clk_ring cycle).
- The core takes the ring side's synchronized toggle, and loads nothing, on
  every clk_q edge of its own reset, and from the edge where its
  synchronizer of ``ring_clearing`` shows the clear until its synchronizer of
  ``ring_rst_n`` shows the pin released. The clear reaches the core at
  least a clk_ring period less two synchronizer delays after the follow
  starts, and an apply taken after the ring's release flips the toggle at
  least a clk_ring period after the follow ends, so the core takes every
  change that a reset makes and none that an apply makes.
- The core never forces its acknowledge, so nothing depends on when
  ``rst_n`` falls against the ring reset. The ring leaves reset with the
  toggles equal and ``apply_pending`` at 0, and both toggles are known
  after the first ring reset from power-up.
- A ring reset alone keeps its cancel window, since the follow starts on
  the same clk_q edge at which the ring side's taken-back request used to
  arrive. The load path keeps its latency.
- ``ring_clearing`` is a clk_ring register, so the crossing is one
  two-register synchronizer from clk_ring to clk_q under the ring
  crossing's bound, in place of release 2.2.1's synchronizer of the ring
  side's reset. The hold register of release 2.2.1 is gone.
- 0xC3 reads a layout revision of 3. Every register keeps release 2.2's
  meaning.
- The clock tree stage centres every tree buffer over its nearest ground
  strap, as it already did for the macro leaf copies, so that no BUFx16f in
  a channel beside a macro draws its current along the rails (rxcorr clock
  trees).

The layout keeps the outline, ports, pin shapes, pin order, macro sites,
grid and M7 reservation of releases 1.1 to 2.2.1, so a top built for release
2.2 takes it in the same slots, but every mask is new.
