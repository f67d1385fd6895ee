Run 01: first synthesis at full size
====================================

The whole RTL was synthesized at SS with BEAMS at 8, first without
constraints for a count and then with the functional SDC.

======================== ============ ============
Figure                   No SDC       With SDC
======================== ============ ============
Cells (macros included)  40,943       39,713
Registers                11,585       11,682
Area (um2, macros incl.) 15,459       15,584
SLVT share               0            1.4%
======================== ============ ============

The synthesis estimate reported the 889 ps clock met with no spare, with the
latest path in the fourth correlator stage (``u_cor.u_stage4.slot_3`` to
``out_a``).

The plan estimated 49,000 cells. The synthesized count is 39,713, and BEAMS
is already at its largest value, 8, which is therefore the value nearest
50,000. The demodulator (11,200 cells in a unit synthesis) and beamformer
(11,100) came close to their estimates; the correlator (2,400) and
accumulator (2,500) came well under theirs, and the decimator (8,700) over
its 5,000, because of the half-band filter history of 2,208 registers.
