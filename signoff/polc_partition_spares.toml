# Rosestone-POLC partition sign-off, with the spare-cell pool added by an ECO on its released layout
include = "signoff/polc_partition_spares.limits.toml"
design = "designs/polc_partition.json"

[files]
synth = "build/synth/polc_partition/synth.v"
def = "build/spares/pnr/polc_partition/6_final.def"
gds = "build/spares/pnr/polc_partition/6_final.gds"

# Kit SRAMs with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# The top's SRAMs, for the testbench in which the partition stands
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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/polc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/polc_partition.shift.sdc"]

# Port budgets
# Each crossing to the top is registered on both sides, and the top takes 500 ps of an input's cycle and 545 ps of an output's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so the synthesized netlist ties scan_out low"

# Bench on the partition's own ports, for the rules of its port table
[[extra_bench]]
top = "polc_partition_tb"
files = ["tb/polc_partition_tb.sv"]
plusargs = ["+test=frames", "+test=frames +seed=2 +gaps=3", "+test=resets +seed=3", "+test=orders +seed=4", "+test=release +seed=5"]

# Frozen layout
# The spare-cell pool is added to the revision's released partition, which keeps its ports, pins,
# outline, placement, clock tree and logic. The spares are new cells with tied inputs and open outputs.
[frozen]
start = "build/pnr/polc_partition/6_final.def"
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
max = 540

[[goal]]
figure = "nets_rerouted"
max = 500
