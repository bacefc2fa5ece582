# Rosestone-POLC top-level sign-off, with STATUS field 14 saturating, as a metal-only ECO on release 1.2's layout
include = "signoff/polc_top_eco2.limits.toml"
design = "designs/polc_top_eco2.json"

[files]
synth = "build/eco2/reference/synth.v"
def = "build/eco2/pnr/polc_top/6_final.def"
gds = "build/eco2/pnr/polc_top/6_final.gds"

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
# The change takes spares of release 1.2's pool and rewires them below M5, so the top of the revision keeps its ports,
# pins, outline, placement, base layers and clock tree. M5, M6, V4 and V5 lose the wires of the released nets that the
# change reroutes, which the specification names; M7 and V6 stay as released.
[frozen]
start = "build/spares/pnr/polc_top/6_final.def"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "V6"]
reason = "the specification's section on the saturating field holds M7 and V6, and every other net's wiring on every layer"

# Size of the change
# The specification's section on the saturating field derives the bound on rerouted nets.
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
max = 0

[[goal]]
figure = "nets_rerouted"
max = 49
