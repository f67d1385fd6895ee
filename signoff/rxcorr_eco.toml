# Release 2.2: the frame status register, a metal-only fix on release 2.1's
# routed database with its spare cells. The design file, RTL and bench are
# the patched copy that make eco-src writes.
include = ["signoff/rxcorr.limits.toml", "signoff/rxcorr_shared.toml"]
design = "build/eco/src/design.json"
name = "rxcorr-2.2"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"
