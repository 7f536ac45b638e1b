# Brackley-CMP compare partition, 900 ps speed grade: the specification's limits
# clk_core 0.9 ns; macro power scales with the clock (x 1/0.9)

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
period_ns = 0.9
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeram7_64x256 = 4.45
fakeregfile_128x64 = 3.34

# the outline of the 1.0 GHz design: 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32500
