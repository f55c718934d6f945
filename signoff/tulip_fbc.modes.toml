# modes and the scan ports' func budgets of the base and ECO revisions (core clock 1,066.7 ps)

[[mode]]
name = "func"
sdc = ["constraints/tulip_fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tulip_fbc_shift.sdc"]

# The specification gives the scan ports no budget in func, where they carry no traffic. These entries hold
# them to the budgets that the func constraints give them: half the period of each chain's clock.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
