# Lane placement

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LANE_BUILD)/6_scan.odb
read_sdc $::env(LANE_SDC)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Port buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalization
detailed_placement
# No optimize_mirroring: in the lane's clock tree stage it gave one of two
# databases from the same input, on one thread too, so a rebuild differed
# from the run of record; without it, runs repeat.
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(LANE_BUILD)/reports
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/7_place_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 > $reports/7_place_hold_ff.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_cell_usage

write_db $::env(LANE_BUILD)/7_place.odb
