# Brackley-CMP compare partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_128x64 = 3.0

# outline at RTL freeze: 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32500
