# the 900 ps grade, on the same layout as signoff/cmp_top.toml
include = "signoff/cmp_top_g900.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/cmp_top/synth.v"
def = "build/cmp_top/final.def"
gds = "build/cmp_top/final.gds"

# The workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=0.9"

[[mode]]
name = "func"
sdc = ["constraints/cmp_top.sdc"]
vars = { GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/cmp_top.sdc"]
vars = { GRADE = "900" }

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# the kit's abstract with its M4 supply stripes set back from the signal pins, written by make
lef = "build/macros/fakeregfile_128x64.lef"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties the top's own scan_out pins low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
reason = "both resets are asserted asynchronously at the pins and pass two-stage synchronizers on clk_axi"

# port delays in the modes that the specification's limits leave open
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "pat_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "fail_flag"
modes = ["shift"]
output_ns = [0.0, 0.5]

# the hardened partition, by its routed views of the grade and its GDS, and
# signed off as cmp_part_g900
[[macro]]
name = "cmp_part"
lef = "build/cmp_part/views/cmp_part.lef"
gds = "build/cmp_part/final.gds"
lib = { slow = "build/cmp_part/views_g900/cmp_part_slow.lib", typical = "build/cmp_part/views_g900/cmp_part_typical.lib", fast = "build/cmp_part/views_g900/cmp_part_fast.lib" }
report = "build/signoff/cmp_part_g900/report.json"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is always 0"
