# Sign-off of both levels, then the project's own checks

# Databases the checks read: the final ones, or the placed ones with
# CHECK_STAGE=placed while the routed levels are not built yet
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),placed)
CHECK_LANE_ODB ?= build/srhv_lane/7_place.odb
CHECK_TOP_ODB ?= build/srhv/3_2_place.odb
else
CHECK_LANE_ODB ?= build/srhv_lane/final.odb
CHECK_TOP_ODB ?= build/srhv/6_final.odb
endif

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := build/checks
FLAT_DIR := $(CHECKS_DIR)/flat
SIGNOFF_JOBS ?= 8
SIGNOFF_TOP_TARGETS ?= top-gds
FLAT_MODES := func shift capture
FLAT_CORNERS := ss ff

check_env := LANE_ODB=$(CHECK_LANE_ODB) TOP_ODB=$(CHECK_TOP_ODB) CHECKS_DIR=$(CHECKS_DIR) \
  FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp
check_openroad := openroad -threads 2 -no_init -no_splash -exit

.PHONY: signoff scan-shift bist-netlist xcheck flat-timing check-targets

# Every step runs, so that one run shows every failure. A level counts only
# with SIGNOFF PASS, since OPEN also exits with 0. The sign-off runs stay on
# a line without $(MAKE), which make -n would execute.
#
# The top is built by a make of its own, started once the lane's views and
# GDS are there: its stage hashes start from theirs, and make computes them
# when it starts.
signoff: lane-final lane-gds lane-views
	$(MAKE) --no-print-directory $(SIGNOFF_TOP_TARGETS)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/signoff_failed.txt
	@for config in signoff/srhv_lane.toml signoff/srhv.toml; do \
	  log=$(CHECKS_DIR)/signoff_$$(basename $$config .toml).log; \
	  echo "=== signoff run $$config"; \
	  signoff run $$config -j $(SIGNOFF_JOBS) 2>&1 | tee $$log; \
	  tail -1 $$log | grep -q '^SIGNOFF PASS' || echo "signoff run $$config" >> $(CHECKS_DIR)/signoff_failed.txt; \
	done
	@for check in scan-shift scan-capture bist-netlist xcheck flat-timing check-targets views lane-ir-total power-report; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(CHECKS_DIR)/signoff_failed.txt; \
	done
	@if [ -s $(CHECKS_DIR)/signoff_failed.txt ]; then \
	  echo "signoff: failed:"; sed 's/^/  /' $(CHECKS_DIR)/signoff_failed.txt; exit 1; \
	fi
	@echo "signoff: every level and every check passed"

# Scan shift through every chain
scan-shift:
	@status=0; \
	$(check_env) scripts/scan_shift.sh lane || status=1; \
	$(check_env) scripts/scan_shift.sh top || status=1; \
	exit $$status

# BIST of every lane on the netlists, with good macros and with a stuck bit
bist-netlist:
	@$(check_env) scripts/bist_netlist.sh

# Unknown control outputs after reset, on the RTL and then the netlists
xcheck:
	@status=0; \
	$(check_env) scripts/xcheck.sh rtl || status=1; \
	$(check_env) scripts/xcheck.sh netlist || status=1; \
	exit $$status

# Flat timing, one OpenSTA session for each mode and corner
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	env $(check_env) FLAT_ODB=$(CHECK_LANE_ODB) FLAT_PREFIX=$(FLAT_DIR)/srhv_lane \
	  $(check_openroad) -log $(FLAT_DIR)/srhv_lane_inputs.log scripts/flat_inputs.tcl > /dev/null
	env $(check_env) FLAT_ODB=$(CHECK_TOP_ODB) FLAT_PREFIX=$(FLAT_DIR)/srhv \
	  $(check_openroad) -log $(FLAT_DIR)/srhv_inputs.log scripts/flat_inputs.tcl > /dev/null
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    env $(check_env) FLAT_INPUTS=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	    grep -E '^(PASS|FAIL) flat timing|^Error' $(FLAT_DIR)/$${mode}_$$corner.log \
	      || { echo "FAIL flat timing $$mode $$corner: no result, see $(FLAT_DIR)/$${mode}_$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Targets that sign-off does not measure. The spine clock figures come from
# the last flat timing run.
check-targets:
	mkdir -p $(CHECKS_DIR)
	env $(check_env) FLAT_DIR=$(FLAT_DIR) LANE_BUILD=$(abspath build/srhv_lane) MAX_ROUTING_LAYER=M6 \
	  $(check_openroad) -log $(CHECKS_DIR)/check_targets.log scripts/check_targets.tcl > /dev/null \
	  || { grep -E '^(PASS|FAIL)|^Error|check_targets' $(CHECKS_DIR)/check_targets.log; exit 1; }
	grep -E '^(PASS|FAIL)|check_targets' $(CHECKS_DIR)/check_targets.log
