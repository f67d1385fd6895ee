Run 12: a hold margin of their own at the macro inputs
======================================================

Sign-off's worst hold in run 09 is +6.3 ps at FF, in both modes, on a
beamformer store's write data pin (``u_bf.g_store[2].u_store.u_macro/wdata_in[8]``).
That check is timed against the macro's typical view, so its 50 ps hold
requirement is a typical figure while the path around it runs at FF. Run 10
raised the margin on every end and paid 5,062 buffers for it. Here only the
1,022 macro inputs (data, address and enables) get 14 ps more than the other
ends, 19 ps after the tree and 29 ps on global routes. The clock tree notes
(Timing repair, Macro input hold) derive the 14 ps from the view and the
cells' FF over TT delay ratio.

During each hold repair the 15 macro clock pins carry a hold uncertainty of
22 ps in both modes, which replaces the clocks' 8 ps for the macro checks
alone. It is removed after the repair, and the SDC that the finish writes is
the same as the baseline's. The first trial of this change failed
sign-off's electrical check on one pin (``hold6202/Y``, 334.6 ps against
320 ps at SS). That was a weak hold buffer (HB1xp67) put in front of the read
enables of two stores 36 um apart, which the flow's own estimates had already
shown over the limit. A repair of slew and capacitance now runs after the
hold repair on global routes. It resized that buffer and found nothing else.

Both layouts come from the same scripts apart from this change, built with
4 threads. The baseline (``build/hold-base``) repeats run 08 to the last
figure, and sign-off on it repeats run 09. Synthesis and placement are the
same in both (equal DEF after placement).

The FF list of the baseline, functional mode, from the flow's extraction::

    u_bf.g_store[2].u_store.u_macro/wdata_in[8] (fakeregfile_128x64)  246.08  253.94    7.86 (MET)
    u_demod.adc_data_reg[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  209.92  218.30    8.39 (MET)
    u_demod.adc_data_reg[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  212.45  221.16    8.70 (MET)
    u_bf.g_store[1].u_store.u_macro/raddr_in[1] (fakeregfile_128x64)  232.89  242.47    9.57 (MET)

and with the change, where no macro input is left among the worst::

    u_demod.g_channel[5].u_fir_q.taps[8][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  217.30  227.22    9.93 (MET)
    u_demod.adc_data_reg[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  212.13  223.14   11.01 (MET)
    u_demod.adc_valid_reg$_DFF_P_/D (SDFHx4_ASAP7_75t_R)  208.90  220.38   11.48 (MET)
    u_acc.ram_data[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  211.31  222.80   11.49 (MET)

The worst macro input in the flow's extraction is now a read enable
(``u_bf.g_store[1].u_store.u_macro/ren_in``) at +17.6 ps, the one whose
buffer was resized (to a BUFx2). In sign-off no macro input is among the ten worst paths
of any clock at any corner. Sign-off's worst hold is now a scan input of the
ring settings in shift mode (+7.0 ps). The same end stood third in the
baseline's list at +6.8 ps, and the change does not aim at it.

Figures
-------

Sign-off rows are from ``signoff run signoff/rxcorr.toml --only
slack,electrical``, the others from the flow's reports.

=================================== ==================== ====================
Figure                              Baseline             Run 12
                                    (build/hold-base)    (build/hold)
=================================== ==================== ====================
Hold FF, func / shift (sign-off)    +6.3 / +6.3 ps       +9.0 / +7.0 ps
Hold FF, func / shift (flow)        +7.9 / +6.9 ps       +9.9 / +6.8 ps
Hold FF at the macro inputs (flow)  +7.9 ps              +17.6 ps
Hold SS, func / shift (sign-off)    +36.6 / +27.5 ps     +36.5 / +27.9 ps
Setup SS (sign-off)                 +58.7 ps             +58.8 ps
Setup SS (flow)                     +47.5 ps             +48.1 ps
Setup SS into the macro inputs      +546.6 ps            +463.4 ps
(flow)
Hold buffers                        2,683                2,797
Hold buffers within 5 um of a       670                  800
macro
Cell area                           17,222 um2           17,236 um2
Global route overflow, first        3 tracks, 0 after    1 track, 0 after
route                               one extra pass       one extra pass
Tightest gcell, first route         80%                  83%
Router violations, final            0 (0th pass 3,041,   0 (0th pass 3,033,
                                    clean at the 5th)    clean at the 5th)
Worst slew at SS (sign-off)         268 ps               268 ps
=================================== ==================== ====================

The tightest gcell lies at the pin edge of a beamformer store in both
layouts. Routed again after the repair, both reach 79% there and both end
without overflow, with 16.1% of M4 in use.

Two other layouts were measured and not kept:

- The extra margin on global routes alone (``build/hold-route``) took 2,927
  hold buffers and left five slew violations (worst 344.7 ps at SS), with
  +6.7 ps of hold in sign-off. Without a repair at the tree, more inputs
  miss the 29 ps margin on global routes, and more weak buffers land on long
  nets.
- The first trial, without the slew repair, gave the same slack as run 12
  and the one slew violation described above.

The change buys about 10 ps at every macro input for 114 buffers (4%) and
14 um2, with no cost in setup, overflow or router violations that we could
see. Sign-off's worst hold moves by only 0.7 ps, since the next ends are
scan inputs that the macro margin does not touch. We recommend keeping the
change in the flow, because it covers the one part of the hold check that
rests on a typical view.

Not checked
-----------

- The 14 ps is a bound from the cells' TT and FF ratio, not a figure from a
  fast view of the memories, which the kit does not have.
- Sign-off ran only its slack and electrical groups. DRC, LVS, IR drop, the
  clock checks, gate-level simulation and the equivalence check were not
  run on the new layout.
- Sign-off lists ten paths a clock and no macro input is among them, so
  their slack in sign-off is known only to exceed the tenth path of each
  clock. The +17.6 ps is the flow's figure.
- Each layout was built once. Run-to-run spread from other changes (the
  power grid, the outline and the sizing settings are being reworked) is
  not included.
