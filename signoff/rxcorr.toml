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

# RELEASE 1.1 FLOORPLAN
[frozen]
start = "build/release-1.1/build/rxcorr/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """Releases 2.0 and 2.1 are drop-ins for release 1.1 in the slice array, so their ports, pin shapes, \
pin order and outline must be release 1.1's. The start is release 1.1's floorplan, built by make \
from its release commit."""
