# Rosestone-POLC top-level sign-off, strip revision
include = "signoff/polc_top_strip.limits.toml"
design = "designs/polc_top.json"

# The revision shares the base's synthesized netlist and lays it out in the lower outline.
[files]
synth = "build/synth/polc_top/synth.v"
def = "build/pnr/strip/polc_top/6_final.def"
gds = "build/pnr/strip/polc_top/6_final.gds"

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
lef = "build/pnr/strip/polc_partition/views/polc_partition.lef"
gds = "build/pnr/strip/polc_partition/6_final.gds"
lib = { slow = "build/pnr/strip/polc_partition/views/polc_partition_SS.lib", typical = "build/pnr/strip/polc_partition/views/polc_partition_TT.lib", fast = "build/pnr/strip/polc_partition/views/polc_partition_FF.lib" }
report = "build/signoff-partition-strip/report.json"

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


# Frozen netlist and pins
# The revision lays out the base's scan-inserted netlist, and every pin but the scan pins, which move down with
# the north edge, keeps the base's shape and place.
[frozen]
start = "build/pnr/polc_top/6_final.def"
keep = ["ports", "logic", "pins"]
except = ["scan_*"]
reason = "the scan pins stand on the north edge, 17.28 um lower in this revision"
