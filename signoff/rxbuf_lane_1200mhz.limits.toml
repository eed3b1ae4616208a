kind = "block"
kit = "asap7"
cells = 17000

[limits]
ir_drop_pct = 1.0

[power]
corner = "SS"

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 4.0691
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"
max = 2840
