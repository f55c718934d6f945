# modes and the scan ports' func budgets of speed grade 8533 (core clock 937.5 ps); shift is the base grade's

[[mode]]
name = "func"
sdc = ["constraints/tulip_fbc_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tulip_fbc_shift.sdc"]

# The specification gives the scan ports no budget in func, where they carry no traffic. These entries hold
# them to the budgets that the func constraints give them: half the period of each chain's clock in func,
# 0.46875 ns on the core's chains at the grade's 0.9375 ns.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]
