include = ["signoff/rxcorr.limits.toml", "signoff/rxcorr_shared.toml"]
design = "design.json"
name = "rxcorr-$stage"

# The layout stage that the layout checks read: final for sign-off, place
# for the checks that the build runs after placement.
[vars]
stage = "final"
layout = "build/rxcorr/6_final"

[files]
synth = "build/rxcorr/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"
