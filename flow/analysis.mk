# Own figures from sign-off's power and IR results

FLOW_HOME ?= /opt/orfs/flow

# Static drop of each lane in place
# The voltage maps and the DEF must come from the same top floorplan.
IR_TOP_DIR ?= build/signoff/srhv
IR_LANE_DIR ?= build/signoff/srhv_lane
IR_TOP_DEF ?= build/srhv/6_final.def
IR_LANE_LEF ?= $(dir $(IR_TOP_DEF))lane/srhv_lane.lef

# Power and SLVT share
POWER_SIGNOFF_DIR ?= build/signoff
POWER_LANE_NETLIST ?= build/srhv_lane/final.v
POWER_TOP_NETLIST ?= build/srhv/6_final.v
POWER_CELL_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,\
                     L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef)

.PHONY: lane-ir-total power-report

lane-ir-total:
	python3 scripts/lane_ir.py --top-dir $(IR_TOP_DIR) --lane-dir $(IR_LANE_DIR) \
	  --top-def $(IR_TOP_DEF) --lane-lef $(IR_LANE_LEF)

power-report:
	python3 scripts/power_report.py --signoff-dir $(POWER_SIGNOFF_DIR) \
	  --lane-netlist $(POWER_LANE_NETLIST) --top-netlist $(POWER_TOP_NETLIST) --cell-lef $(POWER_CELL_LEFS)
