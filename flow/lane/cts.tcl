# Lane clock tree and repair after it

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LANE_BUILD)/7_place.odb
read_sdc $::env(LANE_SDC)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The platform's clock RC (51 ohm/um) is far above what the tree gets on
# M4 to M6, and it makes the builder insert needless levels.
set_wire_rc -clock -layer M5

# SRAM clocks
# The macros stay on the clock net. The builder puts them on its macro tree
# and balances that tree to the registers, which here left them 20 to 30 ps
# late. Taking them off and hanging them on the free-running register
# branch, as is usual for ASAP7 SRAMs, made them 60 to 117 ps late, because
# that branch has only two leaves, both in the compare column. Hold repair
# then needed 4,965 buffers instead of 3,718. A leaf below a clock gate is
# no option, since the macros are read and written in any cycle.

# Tree
# BUFx12 at the root and BUFx4 to BUFx8 below keep the clock-pin slew well
# under the 60 ps that sign-off allows at TT.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew -digits 3
report_clock_latency -digits 3

# Legalize the tree
detailed_placement

# Constraints again, with the port budgets counted from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
# Hold is repaired with 10 ps to spare, because flat timing at the top
# reads a few ps worse than the lane alone. Nearly every scan link (QN
# straight into SI) misses hold under 5% OCV and takes a buffer, so the
# buffer cap goes from 20% to 40% of the cells.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
# No optimize_mirroring: in the lane's clock tree stage it gave one of two
# databases from the same input, on one thread too, so a rebuild differed
# from the run of record; without it, runs repeat.
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(LANE_BUILD)/reports
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/8_cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/8_cts_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 3 > $reports/8_cts_hold_ss.rpt
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_cell_usage

write_db $::env(LANE_BUILD)/8_cts.odb
