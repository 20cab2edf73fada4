# ============================================================================
# check.mk          Project checks that sign-off does not make
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_DIR   ?= build/flow
CHECK_OUT  ?= build/check
CHECK_JOBS ?= 4
export FLOW_HOME FLOW_DIR CHECK_OUT CHECK_JOBS

SCAN_DB    ?= $(FLOW_DIR)/6_final.odb
LAYOUT_DB  ?= $(FLOW_DIR)/6_final.odb
# A revision's folder holds no floorplan, so its layout check compares
# with the base's (make signoff passes it)
LAYOUT_FLOORPLAN ?= $(FLOW_DIR)/2_1_floorplan.odb
CLOCK_DB   ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/6_final.spef
PLACED_DB  ?= $(FLOW_DIR)/3_place.odb

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_JOBS)
OWN_CHECKS     = scan-shift-sim four-state-sim layout-check clock-arrival placed-cells

.PHONY: own-checks revision-checks own-checks-selftest $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every check runs, and the target fails if any of them fails
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; \
	echo "PASS  own checks: $(OWN_CHECKS)"

# A revision's folder holds the final block alone, so the checks of the
# placed database are left to the base. Its four-state simulation reads
# the revision's patched RTL, named by REVISION.
REVISION_CHECKS = scan-shift-sim four-state-sim layout-check clock-arrival

revision-checks:
	@failed=""; \
	for target in $(REVISION_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  checks of $(FLOW_DIR):$$failed"; exit 1; fi; \
	echo "PASS  checks of $(FLOW_DIR): $(REVISION_CHECKS)"

scan-shift-sim:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_DB=$(SCAN_DB) bash check/scan_shift_sim.sh | tee $(CHECK_OUT)/scan_shift_sim.log

REVISION ?=
FOUR_STATE_DESIGN = $(if $(REVISION),eco/$(REVISION)/design.json,design.json)

four-state-sim:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) bash check/four_state_sim.sh | tee $(CHECK_OUT)/four_state_sim.log

layout-check:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_DB=$(LAYOUT_DB) CHECK_FLOORPLAN=$(LAYOUT_FLOORPLAN) timeout 1800 $(CHECK_OPENROAD) flow/check/floorplan_check.tcl \
	  | tee $(CHECK_OUT)/layout_check.log

clock-arrival:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) timeout 3600 $(CHECK_OPENROAD) check/clock_arrival.tcl \
	  | tee $(CHECK_OUT)/clock_arrival.log

placed-cells:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; CHECK_DB=$(PLACED_DB) timeout 600 $(CHECK_OPENROAD) check/placed_cells.tcl \
	  | tee $(CHECK_OUT)/placed_cells.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each check is run on a broken copy of its input and must fail there
own-checks-selftest:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; bash check/selftest.sh $(PLACED_DB) | tee $(CHECK_OUT)/selftest.log
