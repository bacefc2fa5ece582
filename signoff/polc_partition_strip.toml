# Rosestone-POLC partition sign-off, strip revision
include = "signoff/polc_partition_strip.limits.toml"
design = "designs/polc_partition.json"

# The revision shares the base's synthesized netlist and lays it out in the lower outline.
[files]
synth = "build/synth/polc_partition/synth.v"
def = "build/pnr/strip/polc_partition/6_final.def"
gds = "build/pnr/strip/polc_partition/6_final.gds"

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
reason = "the chains are stitched in the layout flow, so the synthesized netlist ties scan_out low"

# Bench on the partition's own ports, for the rules of its port table
[[extra_bench]]
top = "polc_partition_tb"
files = ["tb/polc_partition_tb.sv"]
plusargs = ["+test=frames", "+test=frames +seed=2 +gaps=3", "+test=resets +seed=3", "+test=orders +seed=4", "+test=release +seed=5"]

# Frozen netlist
# The revision lays out the base's scan-inserted netlist, so its ports and logic are the base layout's.
[frozen]
start = "build/pnr/polc_partition/6_final.def"
keep = ["ports", "logic"]
