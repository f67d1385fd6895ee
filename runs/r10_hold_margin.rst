Run 10: a wider hold margin (trial, not adopted)
================================================

Sign-off's worst hold in run 09 is +6.3 ps at FF, on a beamformer store's
write data pin, on top of the specification's 8 ps of hold uncertainty. The
flow repairs hold to 15 ps on global routes, and the extracted layout came
out about 9 ps lower. This trial raised the repair margin to 25 ps, with the
rest of the flow unchanged, in a folder of its own.

=========================== ============ ============
Figure (flow, extracted)    Run 08       Run 10
=========================== ============ ============
Setup SS                    +47.5 ps     +48.6 ps
Hold SS                     +37.2 ps     +48.9 ps
Hold FF                     +7.9 ps      +14.2 ps
Hold FF, shift              +6.9 ps      +13.9 ps
Hold buffers                2,683        7,745
Cell area                   17,222 um2   17,526 um2
=========================== ============ ============

The margin buys about 6 ps at FF for 5,062 more buffers, since every path
under 25 ps in any scene was padded, most of them scan and short register
paths that were never near zero. We kept the 15 ps margin. The bottom of the
FF list in run 08 mixes macro data and address pins (7.9 to 11.8 ps), ADC
port registers (8.4 and 8.7 ps) and a scan input (9.6 ps), so a repair aimed
at one kind would move the worst figure by a picosecond or two::

    u_bf.g_store[2].u_store.u_macro/wdata_in[8] (fakeregfile_128x64)  246.08  253.94    7.86 (MET)
    u_demod.adc_data_reg[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  209.92  218.30    8.39 (MET)
    u_demod.g_channel[5].u_fir_q.taps[8][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  217.43  227.03    9.60 (MET)
