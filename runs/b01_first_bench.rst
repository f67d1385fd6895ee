Bench run B1: first run of the top-level bench against the RTL
==============================================================

The bench and model were written from the specification alone and run on
the integrated RTL for the first time. Six of nine runs passed. The workload
checked 12,288 envelope words against the model with no mismatch, gave an
envelope rate of 100 and an excess latency of 184 clk_f cycles, and the
divider run gave 184 at all four divider states and two reset-to-div_sync
distances.

The three failures, with their causes and what followed:

- intervals: with an A firing cut after 777 samples, beams 4 to 7 of depth
  388 differed (expected 1, 2, 3, 2; seen 2, 4, 5, 1). The RTL drops held
  beams that fall into the next firing's sample-zero frame; the model wrote
  them. The specification had left the case open; it now says they are
  dropped, and the model follows.
- resets: a frame whose header came in the first clk_ring cycle after
  ``ring_rst_n`` rose was dropped, and its next byte was taken as a header
  (``ERROR ring header 00 came out as 05``). The first part is the
  synchronizer's delay, which the specification now states. The second was a
  real fault: a byte from the middle of a cut frame could be decoded as a
  header, once as a broadcast apply. The ring now drops a cut frame to its
  end.
- apply: a ``fire_start`` 2 ns after the ring took an apply header loaded the
  new set, which the bench had not expected. The specification now gives the
  deciding edge (the clk_q edge that samples ``fire_start``), and the bench
  test fires clearly before or after it.

A fourth finding came from random start states: the decimator's crossing
checks fired before the reset had acted. They are now enabled by a 16-bit
key that only the reset writes.
