# port budgets of the 900 ps grade, second table, derived in doc/budgets.rst
# from the flat timing of run 35; the minimums are the 1,000 ps grade's

kind = "block"
kit = "asap7"

# pattern slice
[[timing.port]]
name = "pat_*"
input_ns = [-0.02, 0.675]

# response slice
[[timing.port]]
name = "rsp_*"
input_ns = [-0.01, 0.63]

# east edge, from the top's stage registers
[[timing.port]]
name = "rst_n"
input_ns = [0.005, 0.3]

[[timing.port]]
name = "cmp_*"
input_ns = [0.005, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.005, 0.3]

# east edge, both ways
[[timing.port]]
name = "cnt_*"
input_ns = [0.005, 0.3]
output_ns = [-0.035, 0.31]

# east edge, to the top's stage registers
[[timing.port]]
name = "sum_*"
output_ns = [-0.035, 0.31]

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.01, 2.5]
output_ns = [-0.02, 2.5]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.01, 0.6]
output_ns = [-0.02, 0.65]

# drive and load of every port, clock included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
