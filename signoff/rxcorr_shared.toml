# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets scan ports only in shift mode. In functional mode
# they still reach the first and last flop of each chain, on clk_f.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# MACROS
# Each kit macro has one typical Liberty view; the models are our own,
# since the kit's write models OR the data of overlapping writes.
[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxcorr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxcorr_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters one two-register synchronizer on clk_f"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset enters two-register synchronizers on the ring clock and on clk_q"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_req*"]
reason = "the apply request toggle enters clk_q through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_entry*", "u_ring.stage_weights*", "u_ring.stage_shift*", "u_ring.stage_mute*"]
reason = "the staging set, mute mask included, is held while an apply is pending, and clk_q copies it only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_reset_last*"]
reason = "the ring side shows the clear of its request toggle one clk_ring edge ahead, through a two-register synchronizer on clk_q, so that the core follows the toggle and loads nothing while a ring reset clears it"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.apply_ack*"]
reason = "the apply acknowledge toggle returns to the ring clock through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rst_f*", "u_reset.sync_slip*", "u_settings.apply_on_second*", "u_acc.orphan_second*", "u_demod.fire_error*", "u_demod.strobe_error*"]
reason = "the core status flags are read on the ring clock through two-register synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"
