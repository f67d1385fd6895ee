import re
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# The first inverter placed in the top cell moves 0.1 um east, off the gate
# grid, so that none of its shapes can fall on a neighbour's.
for instance in top.each_inst():
    name = instance.cell.name
    if re.match(r"INVx\d+_ASAP7_75t_", name):
        before = instance.dcplx_trans
        instance.dcplx_trans = kdb.DCplxTrans(0.1, 0) * before
        print("moved %s at %s to %s" % (name, before.disp, instance.dcplx_trans.disp))
        break
else:
    sys.exit("no inverter in the top cell of %s" % source)
layout.write(target)
