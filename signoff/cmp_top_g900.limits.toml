# Brackley-CMP top level, 900 ps speed grade: the specification's limits
# clk_core 0.9 ns and clk_axi 1.8 ns; the external delays are the 1.0 ns
# grade's, since the parts outside the pins do not get faster with the clock;
# macro power scales with the clock (x 1/0.9)

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pat_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fail_flag"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# drive and load of every other port, clocks and resets included, in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[power.macro_mw]
fakeram7_2048x39 = 5.56
fakeram_256x64 = 2.23

[[goal]]
figure = "bench_compared_bits_per_cycle"
min = 512

[[goal]]
figure = "bench_counter_updates_per_cycle"
min = 512

[[goal]]
figure = "bench_fail_flag_cycles"
max = 8

# the outline of the 1.0 GHz design: four partitions at 52% starting utilization, their channels, the PLL keep-out and the east strip
[[goal]]
figure = "die_area_um2"
max = 208500
