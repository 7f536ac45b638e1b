# the 900 ps grade, on the same layout as signoff/cmp_part.toml
include = ["signoff/cmp_part_g900.limits.toml", "signoff/cmp_part_g900.budget.toml"]
design = "designs/cmp_part.json"

[files]
synth = "build/cmp_part/synth.v"
def = "build/cmp_part/final.def"
gds = "build/cmp_part/final.gds"

# The workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=0.9"

[[mode]]
name = "func"
sdc = ["constraints/cmp_part.sdc"]
vars = { GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/cmp_part.sdc"]
vars = { GRADE = "900" }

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
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# the top's memories, which the bench at the top needs
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
