# Rosestone-POLC partition with its spare cells: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x28 = 1.0
