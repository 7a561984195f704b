# Hand-off views of the lane and the top, from their final databases

views_saved_goal := $(.DEFAULT_GOAL)

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

VIEWS_DIR ?= build/views
VIEWS_LANE_BUILD ?= build/srhv_lane
VIEWS_TOP_BUILD ?= build/srhv
VIEWS_LANE_SDC ?= constraints/srhv_lane_views.sdc
VIEWS_TOP_SDC ?= flow/views/srhv_views.sdc
VIEWS_THREADS ?= 2
VIEWS_CPUS ?=
PYTHON_EXE ?= python3

VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift capture
views_scripts := flow/views
views_openroad := $(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS)) openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit

# Databases and settings by level
views_cells_ss := $(call cell_libs,SS)
views_cells_tt := $(call cell_libs,TT)
views_cells_ff := $(call cell_libs,FF)
views_fakeram := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

views_db_srhv_lane := $(VIEWS_LANE_BUILD)/final.odb
views_gds_srhv_lane := $(VIEWS_LANE_BUILD)/final.gds
views_layer_srhv_lane := M6
views_sdc_srhv_lane := $(VIEWS_LANE_SDC)
$(foreach corner,$(VIEWS_CORNERS),$(eval views_libs_srhv_lane_$(corner) := $(views_cells_$(corner)) $(views_fakeram)))

# The top's models read the lane's views made here, which must be those that
# the top build was made with (its lane folder).
views_db_srhv := $(VIEWS_TOP_BUILD)/6_final.odb
views_gds_srhv := $(VIEWS_TOP_BUILD)/6_final.gds
views_layer_srhv := M9
views_sdc_srhv := $(VIEWS_TOP_SDC)
$(foreach corner,$(VIEWS_CORNERS),$(eval views_libs_srhv_$(corner) := $(views_cells_$(corner)) $(VIEWS_DIR)/srhv_lane/srhv_lane_$(corner).lib))

.PHONY: views views-lane views-top views-clean FORCE
FORCE:

views: views-lane views-top
views-lane: $(VIEWS_DIR)/srhv_lane/srhv_lane_views.txt
views-top: $(VIEWS_DIR)/srhv/srhv_views.txt

# views_run: design, step, script, outputs, environment
# A failed session takes its outputs with it, so that the next make runs it again.
define views_run
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	@echo "openroad $(3) > $(VIEWS_DIR)/$(1)/logs/$(2).log"
	@start=$$$$(date +%s); \
	env VIEWS_DESIGN=$(1) VIEWS_DB=$(views_db_$(1)) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_LOGS=$(VIEWS_DIR)/$(1)/logs \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_nominal.spef PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	  $(views_openroad) $(views_scripts)/$(3) > $(VIEWS_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { rm -f $(4); tail -20 $(VIEWS_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	for file in $(4); do test -s $$$$file || { echo "$$$$file is empty"; rm -f $(4); exit 1; }; done; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/$(1)/logs/times.txt
endef

# views_level: design
define views_level
$(VIEWS_DIR)/$(1)/stamps/gds.sha: $(views_gds_$(1)) FORCE
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/stamps/gds.sha
	cp $(views_gds_$(1)) $$@.part
	test -s $$@.part || { rm -f $$@.part; echo "$(views_gds_$(1)) is empty"; exit 1; }
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/stamps/abstract.sha: $(views_db_$(1)) $(views_scripts)/abstract.tcl FORCE
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v &: $(VIEWS_DIR)/$(1)/stamps/abstract.sha
	$(call views_run,$(1),abstract,abstract.tcl,$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v,VIEWS_TOP_LAYER=$(views_layer_$(1)))

$(VIEWS_DIR)/$(1)/stamps/spef.sha: $(views_db_$(1)) $(views_scripts)/spef.tcl FORCE
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1)_nominal.spef: $(VIEWS_DIR)/$(1)/stamps/spef.sha
	$(call views_run,$(1),spef,spef.tcl,$$@)
endef

# views_corner: design, corner
define views_corner
$(VIEWS_DIR)/$(1)/stamps/liberty_$(2).sha: $(views_db_$(1)) $(VIEWS_DIR)/$(1)/$(1)_nominal.spef $(views_sdc_$(1)) \
  $(views_libs_$(1)_$(2)) /opt/signoff/sdc.tcl $(views_scripts)/liberty.tcl FORCE
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1)_$(2).lib: $(VIEWS_DIR)/$(1)/stamps/liberty_$(2).sha
	$(call views_run,$(1),liberty_$(2),liberty.tcl,$$@,VIEWS_CORNER=$(2) VIEWS_SDC=$(views_sdc_$(1)) VIEWS_LIBS="$(views_libs_$(1)_$(2))")
endef

# views_mode: design, mode
define views_mode
$(VIEWS_DIR)/$(1)/stamps/sdc_$(2).sha: $(views_db_$(1)) $(VIEWS_DIR)/$(1)/$(1)_nominal.spef constraints/$(1).sdc /opt/signoff/sdc.tcl \
  constraints/$(1)_$(2).sdc $(views_libs_$(1)_ss) $(views_libs_$(1)_ff) $(views_scripts)/sdc.tcl FORCE
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(VIEWS_DIR)/$(1)/stamps/sdc_$(2).sha
	$(call views_run,$(1),sdc_$(2),sdc.tcl,$$@,VIEWS_MODE=$(2) VIEWS_MODE_SDC=constraints/$(1)_$(2).sdc \
	  VIEWS_SLOW_LIBS="$(views_libs_$(1)_ss)" VIEWS_FAST_LIBS="$(views_libs_$(1)_ff)")
endef

$(foreach design,srhv_lane srhv,$(eval $(call views_level,$(design))))
$(foreach design,srhv_lane srhv,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(design),$(corner)))))
$(foreach design,srhv_lane srhv,$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(design),$(mode)))))

# One session at a time on each level, since every top session loads the whole routed top
define views_order
$(VIEWS_DIR)/$(1)/$(1)_nominal.spef: | $(VIEWS_DIR)/$(1)/$(1).lef
$(VIEWS_DIR)/$(1)/$(1)_ss.lib: | $(VIEWS_DIR)/$(1)/$(1)_nominal.spef
$(VIEWS_DIR)/$(1)/$(1)_tt.lib: | $(VIEWS_DIR)/$(1)/$(1)_ss.lib
$(VIEWS_DIR)/$(1)/$(1)_ff.lib: | $(VIEWS_DIR)/$(1)/$(1)_tt.lib
$(VIEWS_DIR)/$(1)/$(1)_func.sdc: | $(VIEWS_DIR)/$(1)/$(1)_ff.lib
$(VIEWS_DIR)/$(1)/$(1)_shift.sdc: | $(VIEWS_DIR)/$(1)/$(1)_func.sdc
$(VIEWS_DIR)/$(1)/$(1)_capture.sdc: | $(VIEWS_DIR)/$(1)/$(1)_shift.sdc
endef

$(foreach design,srhv_lane srhv,$(eval $(call views_order,$(design))))

# The top's sessions start after the lane's last one.
$(VIEWS_DIR)/srhv/srhv.lef: | $(VIEWS_DIR)/srhv_lane/srhv_lane_capture.sdc

# The lane views that the top build read
views_top_lane := $(addprefix $(VIEWS_TOP_BUILD)/lane/,srhv_lane.lef srhv_lane_ss.lib srhv_lane_ff.lib srhv_lane.gds)
views_made_lane := $(addprefix $(VIEWS_DIR)/srhv_lane/,srhv_lane.lef srhv_lane_ss.lib srhv_lane_ff.lib srhv_lane.gds)

$(VIEWS_DIR)/srhv/stamps/lane.sha: $(views_top_lane) $(views_made_lane) FORCE
	$(content_stamp)

$(VIEWS_DIR)/srhv/stamps/lane.ok: $(VIEWS_DIR)/srhv/stamps/lane.sha
	@for view in srhv_lane.lef srhv_lane_ss.lib srhv_lane_ff.lib srhv_lane.gds; do \
	  cmp -s $(VIEWS_TOP_BUILD)/lane/$$view $(VIEWS_DIR)/srhv_lane/$$view || \
	    { echo "$(VIEWS_TOP_BUILD) was built with another $$view than $(VIEWS_LANE_BUILD) gives"; exit 1; }; \
	done
	touch $@

$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/srhv/stamps/liberty_$(corner).sha: $(VIEWS_DIR)/srhv/stamps/lane.ok))

# Checks and report
views_lane_outputs := $(addprefix $(VIEWS_DIR)/srhv_lane/srhv_lane,.gds .lef .v _nominal.spef \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
views_top_outputs := $(addprefix $(VIEWS_DIR)/srhv/srhv,.gds .lef .v _nominal.spef \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
views_top_sources := $(VIEWS_TOP_BUILD)/bumps.csv flow/top/bumps.tcl rtl/srhv_pkg.sv

$(VIEWS_DIR)/srhv_lane/stamps/report.sha: $(views_lane_outputs) $(views_scripts)/report.py FORCE
	$(content_stamp)

$(VIEWS_DIR)/srhv_lane/srhv_lane_views.txt: $(VIEWS_DIR)/srhv_lane/stamps/report.sha
	$(PYTHON_EXE) $(views_scripts)/report.py --design srhv_lane --views $(VIEWS_DIR)/srhv_lane \
	  --top-layer $(views_layer_srhv_lane) --database $(views_db_srhv_lane) --report $@ || { rm -f $@; exit 1; }

$(VIEWS_DIR)/srhv/stamps/report.sha: $(views_top_outputs) $(views_top_sources) $(views_scripts)/report.py FORCE
	$(content_stamp)

$(VIEWS_DIR)/srhv/srhv_views.txt: $(VIEWS_DIR)/srhv/stamps/report.sha
	$(PYTHON_EXE) $(views_scripts)/report.py --design srhv --views $(VIEWS_DIR)/srhv \
	  --top-layer $(views_layer_srhv) --database $(views_db_srhv) --report $@ --lane srhv_lane --package rtl/srhv_pkg.sv \
	  --bumps $(VIEWS_TOP_BUILD)/bumps.csv --bump-script flow/top/bumps.tcl --bump-map $(VIEWS_DIR)/srhv/srhv_bumps.csv \
	  || { rm -f $@ $(VIEWS_DIR)/srhv/srhv_bumps.csv; exit 1; }

views-clean:
	rm -rf $(VIEWS_DIR)

.DEFAULT_GOAL := $(views_saved_goal)
