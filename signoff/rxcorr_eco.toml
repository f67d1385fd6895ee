# Release 1.1: the channel mute, built as an ECO on release 1.0's routed
# database. The design file, RTL and bench are the patched copy that
# make eco-src writes.
include = ["signoff/rxcorr.limits.toml", "signoff/rxcorr_shared.toml"]
design = "build/eco/src/design.json"
name = "rxcorr-eco"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# MUTE STAGING
[[crossing]]
scheme = "qualified"
from = ["u_ring.stage_mute*"]
reason = "the mute mask is staged with the rest of the set and copied by clk_q only on the synchronized request"

# ECO GOALS
# From the netlist comparison (626 gates and 33 registers) and the first
# placement stage's 1,431 nets with changed pins (run 16), with a tenth more
# cells for repair buffers and half again of nets for neighbours that the
# router moves.
[[goal]]
figure = "cells_added"
max = 725

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2150

# FROZEN RELEASE 1.0
[frozen]
start = "build/rxcorr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """Release 1.1 is an ECO on release 1.0's routed database. The removed gates are the old fan-in \
cones of the changed registers (ring read data and beamformer field selects), which the patched cones \
replace. The added flops are the mute registers, which join the clock tree as new sinks. Fill is \
placed again around the new cells and no release cell is resized."""
except = [
  # Added flops: the mute staging, active, copy and select registers and the
  # ring's reset edge register, new sinks of the clock trees.
  "u_ring.stage_mute*", "u_ring.ring_reset_last*", "u_settings.act_mute*",
  "u_bf.u_delays.mute_copy*", "u_bf.u_delays.muted*", "u_bf.muted_wait*",
  # Removed gates: the old cones of the changed registers.
  # REMOVED GATES BEGIN
  # Written by scripts/eco/frozen_except.py from the ECO placement report.
  "_46209_", "_46210_", "_46213_", "_46214_", "_46215_", "_46216_",
  "_46217_", "_46218_", "_46219_", "_46223_", "_46224_", "_46225_",
  "_46227_", "_46229_", "_46230_", "_46232_", "_46234_", "_46235_",
  "_46236_", "_46237_", "_46238_", "_46239_", "_46240_", "_46242_",
  "_46244_", "_46245_", "_46247_", "_46248_", "_46249_", "_46250_",
  "_46252_", "_46253_", "_46254_", "_46255_", "_46256_", "_46257_",
  "_46258_", "_46259_", "_46260_", "_46261_", "_46262_", "_46263_",
  "_46264_", "_46265_", "_46266_", "_46267_", "_46268_", "_46269_",
  "_46270_", "_46271_", "_46272_", "_46273_", "_46274_", "_46275_",
  "_46276_", "_46277_", "_46278_", "_46279_", "_46280_", "_46281_",
  "_46282_", "_46283_", "_46284_", "_46285_", "_46288_", "_46289_",
  "_46291_", "_46292_", "_46293_", "_46294_", "_46295_", "_46296_",
  "_46297_", "_46298_", "_46299_", "_46300_", "_46301_", "_46302_",
  "_46303_", "_46304_", "_46305_", "_46306_", "_46307_", "_46308_",
  "_46309_", "_46311_", "_46312_", "_46314_", "_46316_", "_46324_",
  "_46325_", "_46326_", "_46329_", "_46331_", "_46333_", "_46334_",
  "_46341_", "_46343_", "_46345_", "_46347_", "_46349_", "_46351_",
  "_46352_", "_46354_", "_46356_", "_46357_", "_46358_", "_46360_",
  "_46362_", "_46364_", "_46365_", "_46366_", "_46367_", "_46368_",
  "_46369_", "_46370_", "_46371_", "_46372_", "_46373_", "_46374_",
  "_46375_", "_46376_", "_46377_", "_46378_", "_46379_", "_46380_",
  "_46381_", "_46382_", "_46383_", "_46384_", "_46385_", "_46386_",
  "_46387_", "_46388_", "_46389_", "_46390_", "_46391_", "_46392_",
  "_46393_", "_46394_", "_46395_", "_46396_", "_46401_", "_46402_",
  "_46403_", "_46407_", "_46408_", "_46409_", "_46410_", "_46411_",
  "_46412_", "_46413_", "_46414_", "_46415_", "_46416_", "_46417_",
  "_46418_", "_46419_", "_46420_", "_46421_", "_46422_", "_46423_",
  "_46424_", "_46425_", "_46426_", "_46427_", "_46428_", "_46429_",
  "_46430_", "_46431_", "_46432_", "_46433_", "_46434_", "_46435_",
  "_46436_", "_46437_", "_46438_", "_46439_", "_46440_", "_46441_",
  "_46442_", "_46443_", "_46444_", "_46445_", "_46446_", "_46447_",
  "_46450_", "_46451_", "_46452_", "_46453_", "_46454_", "_46455_",
  "_46456_", "_46457_", "_46458_", "_46459_", "_46460_", "_46461_",
  "_46462_", "_46463_", "_46464_", "_46465_", "_46466_", "_46467_",
  "_46468_", "_46469_", "_46470_", "_46471_", "_46472_", "_46473_",
  "_46474_", "_46475_", "_46476_", "_46477_", "_46478_", "_46479_",
  "_46480_", "_46481_", "_46482_", "_46483_", "_46484_", "_46485_",
  "_46486_", "_46487_", "_46488_", "_46489_", "_46490_", "_46491_",
  "_46492_", "_46493_", "_46494_", "_46495_", "_46496_", "_46497_",
  "_46498_", "_46499_", "_46500_", "_46501_", "_46502_", "_46503_",
  "_46504_", "_46505_", "_46506_", "_46507_", "_46508_", "_46509_",
  "_46510_", "_46511_", "_46512_", "_46513_", "_46514_", "_46515_",
  "_46516_", "_46517_", "_46518_", "_46519_", "_46520_", "_46521_",
  "_46522_", "_46523_", "_46524_", "_46525_", "_46526_", "_46528_",
  "_46529_", "_46530_", "_46531_", "_46532_", "_46533_", "_46534_",
  "_46535_", "_46536_", "_46537_", "_46538_", "_46539_", "_46540_",
  "_46541_", "_46542_", "_46543_", "_46544_", "_46545_", "_46546_",
  "_46547_", "_46548_", "_46549_", "_46550_", "_46551_", "_46552_",
  "_46553_", "_46554_", "_46555_", "_46556_", "_46557_", "_46558_",
  "_46559_", "_46560_", "_46561_", "_46562_", "_46563_", "_46564_",
  "_46565_", "_46566_", "_46567_", "_46568_", "_46569_", "_46570_",
  "_46571_", "_46572_", "_46573_", "_46574_", "_46575_", "_46576_",
  "_46577_", "_46578_", "_46579_", "_46580_", "_46581_", "_46582_",
  "_46583_", "_46584_", "_46585_", "_46586_", "_46587_", "_46588_",
  "_46589_", "_46590_", "_46591_", "_46592_", "_46593_", "_46594_",
  "_46595_", "_46596_", "_46597_", "_46598_", "_46599_", "_46600_",
  "_46601_", "_46602_", "_46603_", "_46604_", "_46605_", "_46606_",
  "_46607_", "_46608_", "_46609_", "_46610_", "_46611_", "_46612_",
  "_46613_", "_46614_", "_46615_", "_46616_", "_46617_", "_46618_",
  "_46619_", "_46620_", "_46621_", "_46622_", "_46623_", "_46624_",
  "_46625_", "_46626_", "_46628_", "_46629_", "_46630_", "_46631_",
  "_46632_", "_46633_", "_46634_", "_46635_", "_46636_", "_46637_",
  "_46638_", "_46639_", "_46640_", "_46641_", "_46642_", "_46643_",
  "_46644_", "_46645_", "_46646_", "_46647_", "_46649_", "_46650_",
  "_46651_", "_46652_", "_46653_", "_46654_", "_46655_", "_46656_",
  "_46657_", "_46658_", "_46659_", "_46660_", "_46661_", "_46662_",
  "_46663_", "_46664_", "_46665_", "_46666_", "_46669_", "_46670_",
  "_46671_", "_46672_", "_46673_", "_46674_", "_46675_", "_46676_",
  "_46677_", "_46678_", "_46679_", "_46680_", "_46681_", "_46682_",
  "_46683_", "_46684_", "_46685_", "_46686_", "_46687_", "_46689_",
  "_46690_", "_46691_", "_46692_", "_46693_", "_46694_", "_46695_",
  "_46696_", "_46697_", "_46698_", "_46699_", "_46700_", "_46701_",
  "_46702_", "_46703_", "_46704_", "_46705_", "_46706_", "_46709_",
  "_62298_", "_62300_", "_62301_", "_62302_", "_62308_", "_62309_",
  "_62310_", "_62311_", "_62314_", "_62315_", "_62316_", "_62317_",
  "_62320_", "_62321_", "_62322_", "_62323_", "rebuffer1076", "rebuffer1077",
  "rebuffer1142", "rebuffer1215", "rebuffer1216", "rebuffer1248", "rebuffer1249", "rebuffer1250",
  "rebuffer1251", "rebuffer1254", "rebuffer1256", "rebuffer1257", "rebuffer1259", "rebuffer1260",
  "rebuffer1261", "rebuffer1262", "rebuffer1263", "rebuffer1264", "rebuffer1265", "rebuffer1266",
  "rebuffer1267", "rebuffer1268", "rebuffer2604", "rebuffer2605", "remap4384", "remap4556",
  "remap4557", "remap4558", "remap4559",
  # REMOVED GATES END
]
