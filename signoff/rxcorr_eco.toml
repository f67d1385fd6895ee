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

# GOALS OF THE FIX
# A metal-only fix adds, removes, moves and resizes no cell. The rerouted
# nets are the fix's own list, which the routing stage writes and make
# eco-rerouted compares with the DEF: 26 release nets that gain or lose a
# pin and 16 new nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 42
max = 42

# FROZEN RELEASE 2.1
[frozen]
start = "build/rxcorr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = """Release 2.2 is a metal-only fix on release 2.1's routed database, so its base layers, \
cells, places and fill, ports, pins, pin order and outline are release 2.1's. It changes M2 to M5 \
and V1 to V4, with M1 only in the pads of the vias onto spare pins; V5 is left out because a VIA56 \
also lies on M6, so every layer from V5 up is frozen. The clock tree is release 2.1's with one new \
sink: the spare flop that holds frame_cut takes its clock from the clk_ring leaf buffer that clocks \
the frame parser's registers."""
except = ["spare_074_flop_b"]
