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
