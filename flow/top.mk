# Top level srhv: synthesis to routed database and GDS

TOP_BUILD ?= build/srhv
TOP_THREADS ?= 4
TOP_FIX3_REGISTER_STAGE ?= 1
TOP_CPUS ?=
LANE_VIEWS ?= build/srhv_lane/views
LANE_GDS ?= build/srhv_lane/final.gds
LANES ?=

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_PIN := $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
TOP_STAMPS := $(TOP_BUILD)/stamps

# Content of files and settings, so that a stage reruns when what it reads
# changes and not when a date moves.
top_hash = $(shell { printf '%s\n' '$(2)'; for f in $(1); do echo "$$f"; cat "$$f" 2>/dev/null || echo missing; done; } | sha256sum | cut -c1-16)

# Libraries for the OpenROAD stages
export TOP_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TOP_LIBS_SLOW := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
export TOP_LIBS_FAST := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))
TOP_LANE_DIR := $(TOP_BUILD)/lane
export LANE_LEF := $(TOP_LANE_DIR)/srhv_lane.lef
export LANE_LIB_SLOW := $(TOP_LANE_DIR)/srhv_lane_ss.lib
export LANE_LIB_FAST := $(TOP_LANE_DIR)/srhv_lane_ff.lib
export TOP_LANE_GDS := $(TOP_LANE_DIR)/srhv_lane.gds
export TOP_PLATFORM_DIR := $(PLATFORM_DIR)
export TOP_SDC := constraints/srhv.sdc
export TOP_BUILD

TOP_RTL := rtl/srhv_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv $(sort $(wildcard rtl/top_*.sv)) \
  $(sort $(wildcard rtl/lane_*.sv)) rtl/sram_256x128.sv rtl/srhv_lane.sv rtl/srhv.sv
TOP_SDCS := constraints/srhv.sdc constraints/srhv_func.sdc constraints/srhv_shift.sdc constraints/srhv_capture.sdc
TOP_LANE_VIEWS := $(addprefix $(LANE_VIEWS)/,srhv_lane.lef srhv_lane_ss.lib srhv_lane_ff.lib)

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 goes because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/srhv/config.mk) \
  SRHV_ROOT=$(abspath .) LANE_VIEWS=$(abspath $(TOP_LANE_DIR)) LANES=$(LANES) \
  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  RESULTS_DIR=$(abspath $(TOP_BUILD)) \
  LOG_DIR=$(abspath $(TOP_BUILD)/logs) \
  REPORTS_DIR=$(abspath $(TOP_BUILD)/reports) \
  OBJECTS_DIR=$(abspath $(TOP_BUILD)/objects) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_OPENROAD = TMPDIR=/tmp $(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS)

# Stage hashes, each over the one before
TOP_VIEWS_HASH := $(call top_hash,$(TOP_LANE_VIEWS),)
TOP_NETLIST_HASH := $(call top_hash,$(TOP_RTL) flow/srhv/config.mk $(TOP_SDCS),$(LANES) $(TOP_DONT_USE))
TOP_SYNTH_HASH := $(call top_hash,,$(TOP_NETLIST_HASH) $(TOP_VIEWS_HASH))
TOP_FLOORPLAN_HASH := $(call top_hash,flow/top/load.tcl flow/top/floorplan.tcl,$(TOP_SYNTH_HASH))
TOP_LANES_HASH := $(call top_hash,flow/top/lanes.tcl,$(TOP_FLOORPLAN_HASH))
TOP_BUMPS_REFERENCE ?= signoff/srhv_bumps.toml
export TOP_BUMPS_REFERENCE
TOP_PDN_HASH := $(call top_hash,flow/top/pdn.tcl flow/top/bumps.tcl $(TOP_BUMPS_REFERENCE),$(TOP_LANES_HASH))
TOP_PINS_HASH := $(call top_hash,flow/top/pins.tcl,$(TOP_PDN_HASH))
TOP_SCAN_HASH := $(call top_hash,flow/top/scan.tcl,$(TOP_PINS_HASH))
TOP_PLACE_HASH := $(call top_hash,flow/top/place.tcl flow/top/spine.tcl flow/top/boxes.tcl,$(TOP_SCAN_HASH))
TOP_CTS_HASH := $(call top_hash,flow/top/cts.tcl flow/top/fences.tcl,$(TOP_PLACE_HASH))
TOP_GRT_HASH := $(call top_hash,flow/top/grt.tcl,$(TOP_CTS_HASH))
TOP_DRT_HASH := $(call top_hash,flow/top/drt.tcl,$(TOP_GRT_HASH))
TOP_SPEF_HASH := $(call top_hash,flow/top/spef.tcl,$(TOP_DRT_HASH))
TOP_ECO_HASH := $(call top_hash,flow/top/eco.tcl flow/top/ports.tcl,$(TOP_SPEF_HASH))
TOP_PATCH_RC_HASH := $(call top_hash,flow/top/patch_rc.tcl flow/top/spef.tcl,$(TOP_ECO_HASH))
TOP_PATCH_HASH := $(call top_hash,flow/top/patch.tcl flow/top/ports.tcl constraints/srhv_func.sdc,$(TOP_PATCH_RC_HASH))
TOP_FIX_RC_HASH := $(call top_hash,flow/top/fix_rc.tcl flow/top/spef.tcl,$(TOP_PATCH_HASH))
TOP_FIX_HASH := $(call top_hash,flow/top/fix.tcl flow/top/ports.tcl constraints/srhv_func.sdc,$(TOP_FIX_RC_HASH))
TOP_FIX2_RC_HASH := $(call top_hash,flow/top/fix2_rc.tcl flow/top/spef.tcl,$(TOP_FIX_HASH))
TOP_FIX2_HASH := $(call top_hash,flow/top/fix2.tcl flow/top/ports.tcl constraints/srhv_func.sdc,$(TOP_FIX2_RC_HASH))
TOP_FIX3_RC_HASH := $(call top_hash,flow/top/fix3_rc.tcl flow/top/spef.tcl,$(TOP_FIX2_HASH))
TOP_FIX3_HASH := $(call top_hash,flow/top/fix3.tcl flow/top/ports.tcl constraints/srhv_func.sdc,$(TOP_FIX3_RC_HASH) $(TOP_FIX3_REGISTER_STAGE))
TOP_FIX4_RC_HASH := $(call top_hash,flow/top/fix4_rc.tcl flow/top/spef.tcl,$(TOP_FIX3_HASH))
TOP_FIX4_HASH := $(call top_hash,flow/top/fix4.tcl flow/top/ports.tcl constraints/srhv_func.sdc,$(TOP_FIX4_RC_HASH))
TOP_FINAL_HASH := $(call top_hash,flow/top/final.tcl,$(TOP_FIX4_HASH))
TOP_LANE_GDS_HASH := $(call top_hash,$(LANE_GDS),)
TOP_GDS_HASH := $(call top_hash,flow/top/gds.tcl,$(TOP_FINAL_HASH) $(TOP_LANE_GDS_HASH))

# A stamp is rebuilt when its hash is new or its database has gone.
top_stale = $(if $(wildcard $(1)),,top-force)

.PHONY: top-netlist top-synth top-floorplan top-place top-report top-picture top-force top-clean \
  top-cts top-grt top-route top-final top-gds top-route-picture top-spine-tracks top-ir-map
top-force:

top-netlist: $(TOP_STAMPS)/netlist.$(TOP_NETLIST_HASH)
top-synth: $(TOP_STAMPS)/synth.$(TOP_SYNTH_HASH)
top-floorplan: $(TOP_STAMPS)/pins.$(TOP_PINS_HASH)
top-place: $(TOP_STAMPS)/place.$(TOP_PLACE_HASH)
top-cts: $(TOP_STAMPS)/cts.$(TOP_CTS_HASH)
top-grt: $(TOP_STAMPS)/grt.$(TOP_GRT_HASH)
top-route: $(TOP_STAMPS)/drt.$(TOP_DRT_HASH)
top-final: $(TOP_STAMPS)/final.$(TOP_FINAL_HASH)
top-gds: $(TOP_STAMPS)/gds.$(TOP_GDS_HASH)

# Lane views
# The lane's flow rewrites its views while it works, so every top stage reads
# one copy, taken when their content changes.
# Every stage's hash starts from this one, which make takes when it starts.
# Views that are missing then, or have changed since, would stamp the top
# with a hash that the next make does not find, and every top stage would
# run again: the recipe stops instead, and make must be run again once the
# lane's views are there (make signoff builds the top in a make of its own,
# after the lane).
$(TOP_STAMPS)/views.$(TOP_VIEWS_HASH): $(call top_stale,$(LANE_LEF))
	@for f in $(TOP_LANE_VIEWS); do \
	  test -f $$f || { echo "top: $$f is missing: build the lane's views first (make lane-views)"; exit 1; }; \
	done
	@test "$(call top_hash,$(TOP_LANE_VIEWS),)" = "$(TOP_VIEWS_HASH)" || \
	  { echo "top: the lane's views changed after make started: run make again"; exit 1; }
	rm -f $(TOP_STAMPS)/views.*
	mkdir -p $(TOP_LANE_DIR) $(TOP_STAMPS)
	cp $(TOP_LANE_VIEWS) $(TOP_LANE_DIR)/
	touch $@

# Synthesis
$(TOP_STAMPS)/netlist.$(TOP_NETLIST_HASH): $(call top_stale,$(TOP_BUILD)/1_2_yosys.v)
	rm -f $(TOP_STAMPS)/netlist.* $(TOP_BUILD)/1_*
	mkdir -p $(TOP_BUILD)/logs $(TOP_STAMPS)
	$(TOP_PIN) $(TOP_ORFS) $(abspath $(TOP_BUILD))/1_2_yosys.v
	cp $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	touch $@

$(TOP_STAMPS)/synth.$(TOP_SYNTH_HASH): $(TOP_STAMPS)/netlist.$(TOP_NETLIST_HASH) $(TOP_STAMPS)/views.$(TOP_VIEWS_HASH) \
  $(call top_stale,$(TOP_BUILD)/1_synth.odb)
	rm -f $(TOP_STAMPS)/synth.* $(TOP_BUILD)/1_synth.odb
	$(TOP_PIN) $(TOP_ORFS) $(abspath $(TOP_BUILD))/1_synth.odb
	touch $@

# OpenROAD stages: $(1) name, $(2) hash, $(3) stamp before, $(4) database read, $(5) database written
define top_stage
$(TOP_STAMPS)/$(1).$(2): $(3) $(call top_stale,$(TOP_BUILD)/$(5))
	rm -f $(TOP_STAMPS)/$(1).* $(TOP_BUILD)/$(5)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	TOP_IN=$(TOP_BUILD)/$(4) TOP_OUT=$(TOP_BUILD)/$(5) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(basename $(5)).log flow/top/$(1).tcl
	test -s $(TOP_BUILD)/$(5)
	touch $$@
endef

$(eval $(call top_stage,floorplan,$(TOP_FLOORPLAN_HASH),$(TOP_STAMPS)/synth.$(TOP_SYNTH_HASH),1_synth.odb,2_1_floorplan.odb))
$(eval $(call top_stage,lanes,$(TOP_LANES_HASH),$(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_HASH),2_1_floorplan.odb,2_2_lanes.odb))
$(eval $(call top_stage,pdn,$(TOP_PDN_HASH),$(TOP_STAMPS)/lanes.$(TOP_LANES_HASH),2_2_lanes.odb,2_3_pdn.odb))
$(eval $(call top_stage,pins,$(TOP_PINS_HASH),$(TOP_STAMPS)/pdn.$(TOP_PDN_HASH),2_3_pdn.odb,2_4_pins.odb))
$(eval $(call top_stage,scan,$(TOP_SCAN_HASH),$(TOP_STAMPS)/pins.$(TOP_PINS_HASH),2_4_pins.odb,3_1_scan.odb))
$(eval $(call top_stage,place,$(TOP_PLACE_HASH),$(TOP_STAMPS)/scan.$(TOP_SCAN_HASH),3_1_scan.odb,3_2_place.odb))
$(eval $(call top_stage,cts,$(TOP_CTS_HASH),$(TOP_STAMPS)/place.$(TOP_PLACE_HASH),3_2_place.odb,4_cts.odb))
$(eval $(call top_stage,grt,$(TOP_GRT_HASH),$(TOP_STAMPS)/cts.$(TOP_CTS_HASH),4_cts.odb,5_1_grt.odb))
$(eval $(call top_stage,drt,$(TOP_DRT_HASH),$(TOP_STAMPS)/grt.$(TOP_GRT_HASH),5_1_grt.odb,5_2_route.odb))

# Extraction runs in a session of its own, and the ECO reads its SPEF.
$(eval $(call top_stage,spef,$(TOP_SPEF_HASH),$(TOP_STAMPS)/drt.$(TOP_DRT_HASH),5_2_route.odb,5_2_route_rc.spef))
$(TOP_STAMPS)/eco.$(TOP_ECO_HASH): export TOP_SPEF = $(TOP_BUILD)/5_2_route_rc.spef
$(eval $(call top_stage,eco,$(TOP_ECO_HASH),$(TOP_STAMPS)/spef.$(TOP_SPEF_HASH),5_2_route.odb,5_3_eco.odb))
# The patch fixes the last misses on the ECO's extracted parasitics and routes
# the changed nets again.
$(eval $(call top_stage,patch_rc,$(TOP_PATCH_RC_HASH),$(TOP_STAMPS)/eco.$(TOP_ECO_HASH),5_3_eco.odb,5_3_eco_rc.spef))
$(TOP_STAMPS)/patch.$(TOP_PATCH_HASH): export TOP_SPEF = $(TOP_BUILD)/5_3_eco_rc.spef
$(eval $(call top_stage,patch,$(TOP_PATCH_HASH),$(TOP_STAMPS)/patch_rc.$(TOP_PATCH_RC_HASH),5_3_eco.odb,5_4_patch.odb))
# The fix repairs the patch's last misses on its extracted parasitics and
# routes only the nets that it changes.
$(eval $(call top_stage,fix_rc,$(TOP_FIX_RC_HASH),$(TOP_STAMPS)/patch.$(TOP_PATCH_HASH),5_4_patch.odb,5_4_patch_rc.spef))
$(TOP_STAMPS)/fix.$(TOP_FIX_HASH): export TOP_SPEF = $(TOP_BUILD)/5_4_patch_rc.spef
$(eval $(call top_stage,fix,$(TOP_FIX_HASH),$(TOP_STAMPS)/fix_rc.$(TOP_FIX_RC_HASH),5_4_patch.odb,5_5_fix.odb))
# A second round on the first one's routed result
$(eval $(call top_stage,fix2_rc,$(TOP_FIX2_RC_HASH),$(TOP_STAMPS)/fix.$(TOP_FIX_HASH),5_5_fix.odb,5_5_fix_rc.spef))
$(TOP_STAMPS)/fix2.$(TOP_FIX2_HASH): export TOP_SPEF = $(TOP_BUILD)/5_5_fix_rc.spef
$(eval $(call top_stage,fix2,$(TOP_FIX2_HASH),$(TOP_STAMPS)/fix2_rc.$(TOP_FIX2_RC_HASH),5_5_fix.odb,5_6_fix2.odb))
# A third round on the second one's routed result: reset twins, the register
# tree's root stage (TOP_FIX3_REGISTER_STAGE = 0 leaves it out) and a setup
# margin at the lanes' inputs
$(eval $(call top_stage,fix3_rc,$(TOP_FIX3_RC_HASH),$(TOP_STAMPS)/fix2.$(TOP_FIX2_HASH),5_6_fix2.odb,5_6_fix2_rc.spef))
$(TOP_STAMPS)/fix3.$(TOP_FIX3_HASH): export TOP_SPEF = $(TOP_BUILD)/5_6_fix2_rc.spef
$(TOP_STAMPS)/fix3.$(TOP_FIX3_HASH): export TOP_FIX3_REGISTER_STAGE := $(TOP_FIX3_REGISTER_STAGE)
$(eval $(call top_stage,fix3,$(TOP_FIX3_HASH),$(TOP_STAMPS)/fix3_rc.$(TOP_FIX3_RC_HASH),5_6_fix2.odb,5_7_fix3.odb))
# A fourth round puts repeaters on the nets that the third round's extracted
# wires leave over 300 ps of slew at SS, and routes only those.
$(eval $(call top_stage,fix4_rc,$(TOP_FIX4_RC_HASH),$(TOP_STAMPS)/fix3.$(TOP_FIX3_HASH),5_7_fix3.odb,5_7_fix3_rc.spef))
$(TOP_STAMPS)/fix4.$(TOP_FIX4_HASH): export TOP_SPEF = $(TOP_BUILD)/5_7_fix3_rc.spef
$(eval $(call top_stage,fix4,$(TOP_FIX4_HASH),$(TOP_STAMPS)/fix4_rc.$(TOP_FIX4_RC_HASH),5_7_fix3.odb,5_8_fix4.odb))
$(eval $(call top_stage,final,$(TOP_FINAL_HASH),$(TOP_STAMPS)/fix4.$(TOP_FIX4_HASH),5_8_fix4.odb,6_final.odb))

# GDS, with the lane's own GDS copied when its content changes
# The same guard as for the views, on the lane's GDS
$(TOP_STAMPS)/lane_gds.$(TOP_LANE_GDS_HASH): $(call top_stale,$(TOP_LANE_GDS))
	@test -f $(LANE_GDS) || { echo "top: $(LANE_GDS) is missing: build the lane's GDS first (make lane-gds)"; exit 1; }
	@test "$(call top_hash,$(LANE_GDS),)" = "$(TOP_LANE_GDS_HASH)" || \
	  { echo "top: the lane's GDS changed after make started: run make again"; exit 1; }
	rm -f $(TOP_STAMPS)/lane_gds.*
	mkdir -p $(TOP_LANE_DIR) $(TOP_STAMPS)
	cp $(LANE_GDS) $(TOP_LANE_GDS)
	touch $@

$(TOP_STAMPS)/gds.$(TOP_GDS_HASH): $(TOP_STAMPS)/final.$(TOP_FINAL_HASH) $(TOP_STAMPS)/lane_gds.$(TOP_LANE_GDS_HASH) \
  $(call top_stale,$(TOP_BUILD)/6_final.gds)
	rm -f $(TOP_STAMPS)/gds.* $(TOP_BUILD)/6_final.gds
	LANE_GDS=$(TOP_LANE_GDS) FLOW_HOME=$(FLOW_HOME) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final_gds_stage.log flow/top/gds.tcl
	test -s $(TOP_BUILD)/6_final.gds
	touch $@

# Placed timing in each signoff mode, and a picture of the placed top
TOP_MODES := func shift capture

top-report: top-place
	for mode in $(TOP_MODES); do \
	  TOP_IN=$(TOP_BUILD)/3_2_place.odb TOP_MODE=$$mode TOP_SDC=constraints/srhv_$$mode.sdc \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_2_place_$$mode.log flow/top/report.tcl || exit 1; \
	done

top-picture: top-place
	$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/reports/3_place_boxes.txt $(TOP_BUILD)/reports/3_place.png

top-route-picture: top-final
	PICTURE_DB=$(TOP_BUILD)/6_final.odb PICTURE=$(TOP_BUILD)/reports/6_final.png QT_QPA_PLATFORM=offscreen \
	  TMPDIR=/tmp $(TOP_PIN) openroad -gui -no_init -exit -log $(TOP_BUILD)/logs/6_final_picture.log flow/lane/picture.tcl

# Track use in the spine of the routed top, by layer
top-spine-tracks: top-final
	$(PYTHON_EXE) flow/top/spine_tracks.py $(TOP_TECH_LEF) $(LANE_LEF) $(TOP_BUILD)/6_final.def \
	  | tee $(TOP_BUILD)/reports/6_final_spine_tracks.txt

# Map of sign-off's own static drop on VDD, at TT (0.7 V), from the last whole run
top-ir-map:
	$(PYTHON_EXE) flow/lane/ir_map.py build/signoff/srhv/ir/VDD.voltage.csv 0.7 runs/srhv_ir.png

top-clean:
	rm -rf $(TOP_BUILD)
