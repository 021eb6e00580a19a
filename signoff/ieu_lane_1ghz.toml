include = "signoff/ieu_lane_1ghz.limits.toml"
design = "designs/ieu_lane_1ghz.json"

[files]
synth = "build/ieu_lane/1_synth.v"
def = "build/ieu_lane/final.def"
gds = "build/ieu_lane/final.gds"

# activity from the top's sustained run, taken at lane 0
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/ieu_lane_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ieu_lane_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["disp_opcode[4]"]
reason = "opcode bit 4 is 0 in every ALU and branch op. The configuration and flush packets, the only opcodes with bit 4 set, are decoded in the top and never reach a lane as ops."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"

# the lane's own port budgets of the 1.0 GHz grade, derived in the budgets chapter
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.300]
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.200]
[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.200]
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
[[timing.port]]
name = "wake_*"
modes = ["func"]
input_ns = [0.0, 0.250]
[[timing.port]]
name = "partner_*_issue_*"
modes = ["func"]
input_ns = [0.0, 0.400]
[[timing.port]]
name = "partner_*_result*"
modes = ["func"]
input_ns = [0.0, 0.350]
[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.820]
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.800]
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.840]
[[timing.port]]
name = "bypass_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.730]
[[timing.port]]
name = "cmp_*"
modes = ["func"]
output_ns = [0.0, 0.820]
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.780]
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
