# Scan capture on the final netlists, checked against the RTL

CAPTURE_LANE_BUILD ?= build/srhv_lane
CAPTURE_TOP_BUILD ?= build/srhv
CAPTURE_DIR ?= build/checks
CAPTURE_SEED ?= 1
CAPTURE_LANE_PATTERNS ?= 4
CAPTURE_TOP_PATTERNS ?= 2
FLOW_HOME ?= /opt/orfs/flow

capture_env := CAPTURE_LANE_BUILD=$(CAPTURE_LANE_BUILD) CAPTURE_TOP_BUILD=$(CAPTURE_TOP_BUILD) \
  CAPTURE_DIR=$(CAPTURE_DIR) CAPTURE_SEED=$(CAPTURE_SEED) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp

.PHONY: scan-capture scan-capture-lane scan-capture-top

# Both levels run, so that one run shows every failure.
scan-capture:
	@status=0; \
	$(capture_env) CAPTURE_PATTERNS=$(CAPTURE_LANE_PATTERNS) scripts/scan_capture.sh lane || status=1; \
	$(capture_env) CAPTURE_PATTERNS=$(CAPTURE_TOP_PATTERNS) scripts/scan_capture.sh top || status=1; \
	exit $$status

scan-capture-lane:
	@$(capture_env) CAPTURE_PATTERNS=$(CAPTURE_LANE_PATTERNS) scripts/scan_capture.sh lane

scan-capture-top:
	@$(capture_env) CAPTURE_PATTERNS=$(CAPTURE_TOP_PATTERNS) scripts/scan_capture.sh top
