rxcorr interface specification
==============================

This is what the slice shows at its ports and registers. The arithmetic
behind the envelope is in the slice plan, sections Demodulator to
Accumulator. Everything here is testable from the ports.

Release 2.0 runs clk_f at 1.28 GHz (781.25 ps), clk_h at 640 MHz and clk_q
at 320 MHz, which gives an ADC rate of 80 MSPS. Releases 1.0 and 1.1 ran clk_f
at 1.125 GHz. The ports, ring frames and registers of release 2.0 are those of
release 1.1, and figures counted in cycles hold for all three releases. Times
in nanoseconds are given for release 2.0, with those of releases 1.0 and 1.1
beside them where they differ.

Ports
-----

+--------------------+-------+-----+----------+-------+--------------------------------------+
| Port               | Width | Dir | Clock    | Edge  | Meaning                              |
+====================+=======+=====+==========+=======+======================================+
| clk_f              | 1     | in  |          | south | 1.28 GHz main clock (1.125 GHz in    |
|                    |       |     |          |       | releases 1.0 and 1.1), and test      |
|                    |       |     |          |       | clock in shift mode (100 MHz)        |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| clk_ring           | 1     | in  |          | south | 100 MHz ring clock, asynchronous     |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| div_sync           | 1     | in  | clk_f    | south | divider phasing pulse                |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| rst_n              | 1     | in  | none     | south | core reset, active low, asynchronous |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| test_mode          | 1     | in  | static   | south | 1 selects clk_f for every clock      |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| scan_en            | 1     | in  | shift    | south | scan shift enable                    |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| scan_in            | 8     | in  | shift    | south | scan chain inputs                    |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| scan_out           | 8     | out | shift    | south | scan chain outputs                   |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| adc_data           | 96    | in  | clk_q    | west  | eight 12-bit samples, channel c in   |
|                    |       |     |          |       | bits 12c+11 to 12c, two's complement |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| adc_valid          | 1     | in  | clk_q    | west  | sample strobe                        |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| fire_start         | 1     | in  | clk_q    | north | sample zero of a firing              |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| fire_second        | 1     | in  | clk_q    | north | 0 for sequence A, 1 for sequence B   |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| ring_in_data       | 8     | in  | clk_ring | north | ring byte from the previous slice    |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| ring_in_valid      | 1     | in  | clk_ring | north | ring byte valid                      |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| ring_out_data      | 8     | out | clk_ring | north | ring byte to the next slice          |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| ring_out_valid     | 1     | out | clk_ring | north | ring byte valid                      |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| ring_rst_n         | 1     | in  | none     | north | ring reset, active low, asynchronous |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| env_valid          | 1     | out | clk_q    | east  | envelope sample valid                |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| env_first          | 1     | out | clk_q    | east  | first sample of a line (depth 0,     |
|                    |       |     |          |       | beam 0)                              |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| env_beam           | 3     | out | clk_q    | east  | beam of the sample                   |
+--------------------+-------+-----+----------+-------+--------------------------------------+
| env_data           | 16    | out | clk_q    | east  | envelope, unsigned                   |
+--------------------+-------+-----+----------+-------+--------------------------------------+

Ports on clk_q are sampled and launched on clk_q rising edges. The block's
clk_q rises on the clk_f edge two cycles after the edge that registers a
``div_sync`` accepted in reset, and on every fourth clk_f edge after, so the top
knows the phase at the boundary because it issues ``div_sync``. The parameter
``BEAMS`` (6 to 8, default 8) gives the number of beams. ``scan_out`` is driven
only in the layout, where the scan chains are stitched. In the RTL it is 0.

Sampling
--------

- ``adc_valid`` is high in one clk_q cycle of every four while the ADC runs.
  An ``adc_valid`` less than four clk_q cycles after the last accepted one is
  ignored and sets ``strobe_error``. Longer gaps are allowed and change no
  output value. Each depth is output at a fixed latency after the clk_q edge
  that samples its sample 2d, with beam b following beam 0 by b clk_q cycles,
  whatever gaps come before or after it.
- ``fire_start`` is accepted only in a cycle with an accepted ``adc_valid``,
  with the core out of reset, and at least 64 accepted samples after the last
  accepted ``fire_start`` (sample zero plus 64 is the first accepted). Otherwise it is ignored and sets ``fire_error``.
- ``fire_second`` is read only with an accepted ``fire_start``.
- The host must leave at least 1,024 samples between the firings, so that 512
  depths fit. A shorter interval ends the earlier firing's window at the later
  ``fire_start``. Depth d of the earlier firing is kept when its sample
  2d comes before the later sample zero. With an odd interval the last kept
  depth's beams 4 to 7 are held into the frame of the later sample zero and
  dropped, when the later sample zero comes four clk_q cycles after the
  sample before it. A gap of a whole sample slot (eight cycles or more) lets
  them out first, so they are kept; with five to seven cycles, which of them
  are kept is not specified. Depths left out and dropped beams are neither
  written nor output. A B firing outputs every depth of its own window, so
  depths that a shortened A firing did not write give envelopes from older
  line-buffer contents.
- Outputs are defined once the ADC has run for 256 samples after the core
  reset, since the FIR, sample store and correlator start with unknown
  contents. Depths 0 to 2 of the first firing after the core reset are not
  defined either, because the decimator filter takes in samples from before
  sample zero.

Envelope stream
---------------

A B firing that follows an A firing gives the line's envelope. For each depth
d = 0..511 it gives one sample for each beam b = 0..BEAMS-1 in that order, one a
clk_q cycle at eight beams. With fewer beams the missing beams' cycles carry no
sample. ``env_first`` is high with depth 0 of beam 0. ``env_beam`` gives the
beam and holds between samples (0 after the core reset). ``env_data`` is
defined only with ``env_valid``. ``env_valid`` is low in every other cycle,
and the stream has no backpressure.

- An A firing gives no output.
- A B firing with no A firing since the last B firing or the core reset gives
  no output and sets ``orphan_second``.
- An A firing after an A firing replaces the first.

The envelope rate is 100 samples per 100 clk_q cycles across a line's output
at eight beams.

The latency from the first sample of an echo at ``adc_data`` to its envelope
peak, less the code length (1,024 clk_f cycles) and the beam delay (16 clk_f
cycles a sample), is at most 400 clk_f cycles and is the same in every run.

Register ring
-------------

Each slice has one register stage on the ring. A byte taken on
``ring_in_data`` with ``ring_in_valid`` leaves on ``ring_out_data`` one
clk_ring cycle later, changed only where this section says so. A frame is a
run of consecutive valid bytes; one idle cycle at least separates frames.

Header byte (the first byte of a frame):

+------+-----------+----------------------------------------------+
| Bits | Field     | Meaning                                      |
+======+===========+==============================================+
| 7    | broadcast | 1 for every slice                            |
+------+-----------+----------------------------------------------+
| 6:5  | op        | 0 write, 1 read, 2 apply, 3 none             |
+------+-----------+----------------------------------------------+
| 4    |           | reserved, passed on unchanged                |
+------+-----------+----------------------------------------------+
| 3:0  | hop       | slices still to pass                         |
+------+-----------+----------------------------------------------+

Every slice passes the header on with hop decremented modulo 16. A frame is
for this slice when hop is 0 on arrival or broadcast is 1. With 16 slices or
fewer a frame is taken by one slice at most, unless it is a broadcast.

+--------+-------------------------+--------------------------------------+
| op     | Bytes after the header  | Action in the addressed slice        |
+========+=========================+======================================+
| write  | address, data           | staging[address] = data              |
+--------+-------------------------+--------------------------------------+
| read   | address, any byte       | the third byte is replaced by        |
|        |                         | the register's value                 |
+--------+-------------------------+--------------------------------------+
| apply  | none                    | starts an apply                      |
+--------+-------------------------+--------------------------------------+
| none   | any                     | none                                 |
+--------+-------------------------+--------------------------------------+

A frame that ends before its last byte is ignored, and release 2.2 records a
cut write or read in frame_cut (see Frame status). Bytes past the ones that
the op needs are passed on and ignored. A broadcast read changes nothing.

Registers
---------

+-----------+-------+--------+------------------------------------------+---------+
| Address   | Bits  | Access | Content                                  | Reset   |
+===========+=======+========+==========================================+=========+
| 2e        | 7:0   | rw     | bits 7:0 of delay entry e = 8b + c       | none    |
+-----------+-------+--------+------------------------------------------+---------+
| 2e+1      | 0     | rw     | bit 8 of delay entry e; bits 7:1 read 0  | none    |
+-----------+-------+--------+------------------------------------------+---------+
| 0x80      | 3:0   | rw     | correlator weights, bit k-1 for stage k, | none    |
|           |       |        | 1 for -1                                 |         |
+-----------+-------+--------+------------------------------------------+---------+
| 0x81      | 2:0   | rw     | accumulator shift                        | none    |
+-----------+-------+--------+------------------------------------------+---------+
| 0x82      | 7:0   | rw     | channel mute, bit c for channel c        | 0 at    |
|           |       |        | (release 1.1; reads 0 in release 1.0)    | ring    |
|           |       |        |                                          | release |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC0      | 0     | r      | apply_pending                            | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC0      | 1     | r      | write_refused (sticky)                   | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC1      | 0     | r      | fire_error (sticky)                      | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC1      | 1     | r      | strobe_error (sticky)                    | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC1      | 2     | r      | orphan_second (sticky)                   | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC1      | 3     | r      | sync_slip (sticky)                       | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC1      | 4     | r      | apply_on_second (sticky)                 | 0       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC1      | 5     | r      | core_in_reset                            | 1       |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC2      | 3:0   | r      | BEAMS                                    | BEAMS   |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC3      | 0     | r      | frame_cut (sticky, release 2.2 on)       | 0 at    |
|           |       |        |                                          | ring    |
|           |       |        |                                          | reset   |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC3      | 3:1   | r      | read 0                                   |         |
+-----------+-------+--------+------------------------------------------+---------+
| 0xC3      | 7:4   | r      | layout revision: 1 in release 2.2, 2 in  | 3       |
|           |       |        | release 2.2.1, 3 in release 2.2.2        |         |
+-----------+-------+--------+------------------------------------------+---------+

Bits that the table does not list read 0 and ignore writes.

Delay entry e holds the delay of beam b = e/8 and channel c = e mod 8 in
quarter samples (0 to 507). An integer part of 127 is taken as 126 when it is
loaded into the active set, and the beamformer uses the loaded value as it
is. Entries of beams at or above BEAMS read 0 and ignore writes. Every other
address reads 0 and ignores writes.

The staging registers 0x00 to 0x81 are not reset by either reset, so they
are unknown after power-up. The host writes all of them before the first
apply. The active set that the core uses is reset by the core reset to delays
0, weights 0 and shift 3, and in release 1.1 to an empty mute mask.

Channel mute
------------

Release 1.1 adds the channel mute register at 0x82. Bit c set takes ADC
channel c out of every beam of the slice. All eight channels have a bit,
whatever ``BEAMS`` is. The mask is part of the staging set, so it is written,
refused while an apply is pending and applied at the next accepted
``fire_start`` exactly like the delays, weights and shift. A read of 0x82
returns the staged mask, not the active one.

- Unlike the other staging registers, the mute staging register is cleared by
  the ring reset, on the first clk_ring rising edge after the ring leaves
  reset (the third after ``ring_rst_n`` rises). It is not cleared while the
  reset is asserted, because the core can still load the staged set in the
  cancel window (see Resets). By the clear the core has taken the ring
  side's cleared toggle, and no write can come before it, so a firing loads the whole staged
  set, mask included, or nothing.
- The active mask is cleared by the core reset only. After a ring reset alone
  the active mask stays in force while 0x82 reads 0, and the next apply loads
  an empty mask unless the host writes 0x82 again. The host therefore rewrites
  0x82 after every ring reset, before it applies.
- Release 1.0 reads 0x82 as 0 and ignores writes to it, so a host written for
  release 1.0 may write it. Release 1.1 changes what such a write does: the
  channels whose bits it sets are muted at the next apply. A host that never
  writes 0x82 sees exactly the behaviour of release 1.0 from its first ring
  reset on. A host that probes 0x82 to tell the releases apart writes 0 to it
  before its next apply.
- The beamformer applies the mask. From the frame that carries the tag of the
  loading firing, it reads each muted channel as zero in every beam. This
  holds for stored samples from before sample zero too.
- Results computed before that frame still carry the old mask. The
  beamformer's interpolation takes the partial sums of the frame before, and
  the correlator and the decimator filter keep up to 66 samples of history.
  In the line whose A firing loads a new mask, with firings at least 1,024
  samples apart, depths 0 to 33 can therefore differ from a line run with the
  new set throughout, and depths 34 to 511 cannot. Where every changed channel
  had a delay fraction of 0 in the beam in the set in force before sample
  zero, the last depth that can differ is 32. The reference model follows
  this bit for bit, since it applies the mask at the same place as the
  delays.
- A line whose B firing loads a set (``apply_on_second``) adds the A
  firing's words, taken with the old mask, to the B firing's, which carry
  the new mask from depth 34 on and both masks below.
- When a ``fire_start`` meets the cancel window of a ring reset (see Resets),
  the host cannot tell from the registers which mask is active. It applies
  again before the next line whose image it keeps.

The 0xC0 flags live in the clk_ring domain and clear on the ring reset. The
0xC1 flags are set in the core and read through two-register synchronizers, so
a flag shows in a read about three clk_ring cycles after it is set. Counted
from the clk_q edge that samples ``fire_start`` and ``adc_valid``,
``fire_error`` and ``strobe_error`` are set on the next edge,
``apply_on_second`` on the acknowledge edge (see Apply) and
``orphan_second`` on the 13th edge, when sample zero reaches the
accumulator. The flags clear on the core reset.
``core_in_reset`` is 1 while the core is in reset.

Frame status
------------

Release 2.2 adds the read-only frame status register at 0xC3, so that the
host can see a ring frame that ended before its last byte. Such a frame is
still ignored as before. A write cut after its header or address leaves the
staged value unchanged, and the next apply takes the old value.

- frame_cut is set by a write frame, or a read frame that is not a
  broadcast, that is for this slice and ends before its third byte, that is
  after its header alone or after its header and address. It is set on the
  clk_ring rising edge that samples the first idle cycle after the frame, so
  a read whose header comes after that idle cycle returns it.
- Frames for other slices, apply and none frames, broadcast reads, frames
  with more bytes than the op needs and frames dropped after a ring reset
  never set it. A broadcast write that is cut sets it in every slice.
- A cut write while an apply is pending sets frame_cut and not
  write_refused, since no write was made.
- The ring reset clears frame_cut and holds it at 0 while it is asserted.
  The core reset leaves it alone. Writes to 0xC3 are ignored, and the host
  clears the flag with a ring reset.
- Bits 7:4 give the layout revision of the release 2.x slice. They read 1
  in release 2.2, 2 in release 2.2.1 and 3 in release 2.2.2, and a later
  layout or metal fix increments them.
- Releases 1.0 to 2.1 read 0xC3 as 0, like every unused address. A host sees
  a difference only on a read of 0xC3, which is how it tells releases 2.2 to
  2.2.2 from the earlier releases. 0xC0 keeps its meaning and value exactly.

Apply
-----

An apply moves the whole staging set into the core's active set at the next
accepted ``fire_start``.

1. An apply frame for this slice flips the ring side's request toggle, on the
   clk_ring edge that takes its header, when no apply is pending. It is
   ignored when one is pending.
2. ``apply_pending`` is high from the apply frame until the core's acknowledge
   toggle, synchronized back, matches the request.
3. The core sees the request through a two-register synchronizer on clk_q,
   timed so that an accepted ``fire_start`` loads when the request toggle
   changed before the clk_q edge that samples it. At the next accepted
   ``fire_start`` the core copies the staging set into the active set and
   flips its acknowledge toggle. The new set applies from sample zero of that
   firing in every unit: each unit copies its part of the active set when the
   firing's tag reaches it.
   The acknowledge toggle flips on the second clk_q rising edge after the
   one that samples the loading ``fire_start`` (the acknowledge edge).
4. While ``apply_pending`` is high, a write frame for this slice is refused,
   sets ``write_refused`` and changes nothing, because the core may copy the
   staging set at any clk_q edge. A write is judged against
   ``apply_pending`` as it stands just before the clk_ring edge that takes
   the data byte, as for a read of 0xC0.
5. An apply that is loaded by a B firing sets ``apply_on_second``, since the
   line's two firings then used different sets.

``apply_pending`` clears through the ring side's two-register synchronizer.
A read of 0xC0 takes the flag as it stands just before the clk_ring edge that
takes the read's third byte. Counted in clk_ring rising edges after the
acknowledge edge, that edge reads:

+------------------------------+----------------------------+
| Edge taking the third byte   | ``apply_pending`` reads    |
+==============================+============================+
| first or second              | 1                          |
+------------------------------+----------------------------+
| third                        | 1 or 0                     |
+------------------------------+----------------------------+
| fourth and later             | 0                          |
+------------------------------+----------------------------+

The flag is therefore 0 at most 2 clk_q and 4 clk_ring periods after the edge
that samples ``fire_start`` (46.25 ns in functional mode, 47.1 ns in
releases 1.0 and 1.1). In test mode, where clk_q and the ring run on clk_f,
the same edge counts apply to clk_f.

The least time from the apply header entering the first slice of the ring to
the next ``fire_start`` is 220 ns in all releases. It covers 16 stages of
10 ns, two cycles of decode, the synchronizer and margin. The header reaches
the last of 16 slices 150 ns after the first, and the synchronizer takes
2 clk_q cycles and a few clk_f cycles (about 9.4 ns at 1.28 GHz and 10.7 ns
at 1.125 GHz). The host applies between lines and, before firing, reads
``apply_pending`` from every slice or waits that time. A ``fire_start``
inside the window can find one slice loaded and the next not; the slice that
loads at the following B firing then shows ``apply_on_second``.

Conflicts
---------

+----------------------------------------+-----------------------------------------------+
| Case                                   | Outcome                                       |
+========================================+===============================================+
| Sample store read and write of one     | Cannot occur: the write of sample n and the   |
| word on one edge                       | last read of frame n-1 meet only at a delay   |
|                                        | of 127, which is never used.                  |
+----------------------------------------+-----------------------------------------------+
| Line buffer access                     | One access a clk_q cycle at most: beams 0 to 3|
|                                        | and 4 to 7 alternate between the buffers in   |
|                                        | groups of four cycles.                        |
+----------------------------------------+-----------------------------------------------+
| Correlator delay macro                 | The read of a word precedes its write by one  |
|                                        | cycle, so the old pair is read.               |
+----------------------------------------+-----------------------------------------------+
| Ring write while an apply is pending   | Refused, ``write_refused`` set.               |
+----------------------------------------+-----------------------------------------------+
| Apply frame while an apply is pending  | Ignored.                                      |
+----------------------------------------+-----------------------------------------------+
| Apply frame and ``fire_start`` close   | The core loads at an accepted ``fire_start``  |
| together                               | when the request toggle changed before the    |
|                                        | clk_q edge that samples ``fire_start``, and   |
|                                        | otherwise at the next accepted one. Near that |
|                                        | edge the synchronizer decides either way.     |
+----------------------------------------+-----------------------------------------------+
| ``fire_start`` without ``adc_valid``   | Ignored, ``fire_error`` set.                  |
+----------------------------------------+-----------------------------------------------+
| ``fire_start`` within 64 samples of    | Ignored, ``fire_error`` set.                  |
| the last accepted one                  |                                               |
+----------------------------------------+-----------------------------------------------+
| B firing without an A firing           | No output, ``orphan_second`` set.             |
+----------------------------------------+-----------------------------------------------+
| ``div_sync`` while the core runs       | Ignored by the divider, so the line in flight |
|                                        | is unchanged; ``sync_slip`` set unless the    |
|                                        | divider was already in that phase.            |
+----------------------------------------+-----------------------------------------------+
| ``adc_valid`` early                    | Ignored, ``strobe_error`` set.                |
+----------------------------------------+-----------------------------------------------+

Resets
------

+------------+------------------+----------------------------------+-----------------------------+
| Reset      | Least length     | Clears                           | Keeps                       |
+============+==================+==================================+=============================+
| rst_n      | 4 clk_f cycles   | every control register of clk_f, | staging, ring state and     |
|            | low, then        | clk_h and clk_q; the active set; | ring flags; the divider     |
|            | ``div_sync``     | the core flags; a pending apply  | runs on                     |
|            | 4 clk_f cycles   | is cancelled                     |                             |
|            | or more after    |                                  |                             |
|            | the rise         |                                  |                             |
+------------+------------------+----------------------------------+-----------------------------+
| ring_rst_n | 8 clk_ring       | ring control and flags; a pending| staging other than 0x82;    |
|            | cycles low       | apply is cancelled; the mute     | the core                    |
|            |                  | staging register (release 1.1),  |                             |
|            |                  | after the release                |                             |
+------------+------------------+----------------------------------+-----------------------------+

- The core leaves reset 30 clk_f cycles after the clk_f edge that registers
  an accepted ``div_sync``, on a clk_q rising edge. Until then ``adc_valid`` and
  ``fire_start`` are ignored and ``env_valid`` is low. In the first clk_q
  cycle after the release an ``adc_valid`` is accepted.
- In test mode the divider is bypassed and every domain runs on clk_f. The
  release point is counted the same way: ``div_sync`` is still needed, and
  the core leaves reset on the 30th clk_f rising edge after the one that
  registers it. An ``adc_valid`` sampled on the next clk_f edge is accepted.
  Ring frames, the apply handshake and every status flag but
  ``orphan_second`` work as in the functional mode. ``orphan_second``, the
  envelope and the latency are not defined in test mode (slice plan,
  Clocking).
- ``ring_rst_n`` passes a two-register synchronizer, so the ring leaves reset
  on the second clk_ring rising edge after ``ring_rst_n`` rises. While the
  ring is in reset, ``ring_out_valid`` is low and ring bytes are neither taken
  nor passed on. A frame whose header is in the first clk_ring cycle after the
  release is taken. A frame cut by the reset is dropped to its end, in this
  slice and beyond, so that no byte from its middle is taken as a header.
- The ring reset sets the ring side's request toggle to 0, and the core takes
  the ring side's synchronized toggle, loading nothing, while either reset
  acts on the handshake. So a reset cancels an apply and never creates one,
  alone or with the other reset, in either order and at any distance. The
  core takes the toggle on every clk_q edge of its own reset. For the ring
  reset it takes it from the third clk_q edge after the third clk_ring edge
  after ``ring_rst_n`` falls, up to the second clk_q edge after
  ``ring_rst_n`` rises (each one edge later when a synchronizer resolves
  late). The ring side clears its toggle on the fourth clk_ring edge after
  the fall and holds it at 0 while its reset lasts, so the core has taken
  the 0 before the ring leaves reset, and ``apply_pending`` reads 0 from the
  ring's release. In a four-state simulation of power-up this needs clk_q
  to run, that is a ``div_sync`` before the ring's first release, since the
  divided clocks are unknown until then (slice plan, Resets).
- An apply frame in the first clk_ring cycle after the ring's release is
  taken as any other. A write in that cycle is accepted. When the core is
  out of reset, the apply loads at the next accepted ``fire_start`` (see
  Apply), and a core reset still in progress cancels it. A firing in the
  first clk_q cycle after the core's release runs with the reset set, unless
  the ring side's toggle changed less than three clk_q edges before the
  release.
- The ring reset leaves the staging registers alone, except for the mute
  register of release 1.1 (see Channel mute). A ``fire_start`` sampled
  before the core starts to take the ring side's toggle, with an apply
  pending, either loads the whole staged set or loads nothing and keeps the
  previous set; it never loads part of it. From then on it loads nothing. When the apply
  header was taken at least four clk_q edges before, a ``fire_start``
  sampled before the third clk_ring edge after the fall loads the whole
  staged set, and in release 1.1 the staged mask with it. A staging write
  can only come after the ring reset ends, by which time the core has
  taken the cleared toggle.
- A core reset in mid-line drops the line: no output comes from firings begun
  before it, and the first B firing after it is an orphan.
