# Top level, as the flow builds it

include = ["signoff/srhv.limits.toml", "signoff/srhv_bumps.toml"]
design = "designs/srhv.json"
patience = 4

[vars]
odb = "build/srhv/6_final.odb"
lane_views = "build/srhv_lane/views"

[files]
synth = "build/srhv/1_synth.v"
odb = "$odb"
gds = "build/srhv/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/srhv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srhv_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/srhv_capture.sdc"]

# Macros

[[macro]]
name = "srhv_lane"
lef = "$lane_views/srhv_lane.lef"
gds = "build/srhv_lane/final.gds"
lib = { slow = "$lane_views/srhv_lane_ss.lib", typical = "$lane_views/srhv_lane_tt.lib", fast = "$lane_views/srhv_lane_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset enters its own two-flop synchronizer and is then a synchronous reset of its domain"

# In shift and capture both resets are held at 1 by case analysis (the
# specification's Test section), so they cross nothing there.

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.u_core_reset_sync.u_stage2", "u_sync.u_apb_reset_sync.u_stage2"]
reason = "each synchronized reset is taken into the other domain through a second sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.request_toggle*", "u_sync.acknowledge_toggle*"]
reason = "command request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.tbl_ready*", "g_lane*.u_lane/bist_busy", "g_lane*.u_lane/bist_done", "g_lane*.u_lane/bist_fail"]
reason = "lane status levels, read over APB"

[[crossing]]
scheme = "static"
from = ["g_lane[*].u_lane.out_verdict[14]", "g_lane[*].u_lane.out_verdict[15]"]
to = ["u_return.res_result"]
reason = "verdict bits 15:14 are reserved and tied low inside the lane, so the lane's timing view gives them no clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_opcode*", "u_apb.cmd_bank*", "u_apb.cmd_addr*", "u_apb.cmd_select*", "u_apb.cmd_clear*", "u_apb.g_row*.value*"]
reason = "command fields held on the APB side and captured on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_value*"]
reason = "snapshot held in the core until the next command, loaded into COUNT on the synchronized acknowledge"

# Structure

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and apb_paddr is a byte address, so bits 1:0 are ignored (Interface specification, section Top ports)"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and its four core chains and APB chain are built after the floorplan, and their ports are tied low in the RTL"

# Power, fed at the bump footprints (power.sources in the included file)

[power]
mode = "func"
# Activity of the back-to-back part of the workload run only
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The six-lane run (test=six_lane) is not an extra bench here. The mutant
# check reads the RTL without an extra bench's defines, so it would run the
# eight-lane design against the six-lane test. tb/run.sh runs it instead.
