# gmf_bank_n4: implementation settings for sign-off
include = ["signoff/gmf_bank_n4.limits.toml", "signoff/gmf_bank_common.toml"]
design = "designs/gmf_bank_n4.json"

[files]
synth = "build/gmf_bank_n4/1_synth.v"
def = "build/gmf_bank_n4/6_final.def"
gds = "build/gmf_bank_n4/6_final.gds"

# Port budgets, from constraints/gmf_bank_budgets.tcl
[[timing.port]]
name = ["req_rd_*"]
modes = ["func"]
input_ns = [0.045, 0.415]

[[timing.port]]
name = ["req_wr_valid"]
modes = ["func"]
input_ns = [0.060, 0.36]

[[timing.port]]
name = ["req_wr_row*", "req_wr_data*", "req_wr_inject*"]
modes = ["func"]
input_ns = [0.060, 0.53]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.045, 0.36]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["rsp_data*"]
modes = ["func"]
output_ns = [-0.010, 0.49]

[[timing.port]]
name = ["rsp_corrected", "rsp_uncorrectable"]
modes = ["func"]
output_ns = [-0.010, 0.38]

[[timing.port]]
name = ["rsp_wr_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["req_rd_*", "rst"]
modes = ["shift"]
input_ns = [0.045, 2.0]

[[timing.port]]
name = ["req_wr_*"]
modes = ["shift"]
input_ns = [0.060, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["rsp_data*", "rsp_corrected", "rsp_uncorrectable"]
modes = ["shift"]
output_ns = [-0.010, 2.0]

[[timing.port]]
name = ["rsp_wr_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.6]
