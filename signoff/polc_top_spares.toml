# Rosestone-POLC top-level sign-off, with the spare-cell pool added by an ECO on release 1.1's layout
include = "signoff/polc_top_spares.limits.toml"
design = "designs/polc_top_eco1.json"

[files]
synth = "build/eco/reference/synth.v"
def = "build/spares/pnr/polc_top/6_final.def"
gds = "build/spares/pnr/polc_top/6_final.gds"

# Kit SRAMs with the project's models, those inside the partition too
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Hardened partition
[[macro]]
name = "polc_partition"
lef = "build/spares/pnr/polc_partition/views/polc_partition.lef"
gds = "build/spares/pnr/polc_partition/6_final.gds"
lib = { slow = "build/spares/pnr/polc_partition/views/polc_partition_SS.lib", typical = "build/spares/pnr/polc_partition/views/polc_partition_TT.lib", fast = "build/spares/pnr/polc_partition/views/polc_partition_FF.lib" }
report = "build/signoff-partition-spares/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/polc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/polc_top.shift.sdc"]

# Port budgets beyond the specification's
# The functional mode times scan_in[0] and scan_out[0], the ends of the link-side chain 0, on clk_link with the
# input link's 560 ps, and the other scan ports like the command link, with 365 ps; the entry below asks for at
# least 365 ps of each. The shift mode times the links at the scan budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_receiver.write_gray*", "u_link_receiver.read_gray*"]
reason = "Gray-coded FIFO pointers, of which one bit changes a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage_2", "u_link_reset_core_sync.stage_2", "u_core_reset_link_sync.stage_2", "u_link_reset_sync.stage_2"]
reason = "each FIFO side's reset state, which travels to the other side in the pointer synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
reason = "raw reset inputs, each sampled by two flip-flops in both clock domains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so the synthesized netlist ties scan_out low"

# Frozen layout
# The spare-cell pool is added to release 1.1's top of the revision, which keeps its ports, pins,
# outline, placement, clock tree and logic. The spares are new cells with tied inputs and open outputs.
[frozen]
start = "build/eco/pnr/polc_top/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells, which drive nothing"

# Size of the change
# The specification's section on the spare-cell pool derives these bounds from the pool.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 516

[[goal]]
figure = "nets_rerouted"
max = 460
