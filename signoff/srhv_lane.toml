# Lane partition, as the flow builds it

include = "signoff/srhv_lane.limits.toml"
design = "designs/srhv_lane.json"

[files]
synth = "build/srhv_lane/1_synth.v"
odb = "build/srhv_lane/final.odb"
gds = "build/srhv_lane/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/srhv_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srhv_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/srhv_lane_capture.sdc"]

# Port budgets from the spine, against the mean clock arrival
# The inbound hop leaves 0.60 ns of the period to the lane. The top also
# registers the table, BIST and reset inputs, so they get the same budget.
[[timing.port]]
name = ["in_*", "tbl_*", "bist_start", "rst_n"]
input_ns = [0.02, 0.60]

# The return hop takes 0.67 ns in the top, so outputs come from registers.
[[timing.port]]
name = ["out_*", "bist_busy", "bist_done", "bist_fail"]
output_ns = [0.0, 0.67]

[[timing.port]]
name = ["scan_*", "test_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SID table banks, with the project's model (row replaced on write)
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built after placement, and scan_out is tied low in the RTL"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass, and its clock gates take scan_en, so test_mode is a port only to keep the lane pins equal to the top's test bus"

[[allow]]
what = "constant_output"
names = ["out_verdict[14]", "out_verdict[15]"]
reason = "verdict bits 15:14 are reserved and always 0 (Interface specification, section Verdict)"

# Activity of the back-to-back part of the workload run only
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
