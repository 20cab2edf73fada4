# ============================================================================
# Makefile          Synthesis, layout stages, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  ?= build/flow
export NUM_CORES FLOW_HOME FLOW_DIR

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       := flow/constraints/c2c_gateway.sdc
CONFIG    := signoff/c2c_gateway.toml

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each key is a
# digest of the stage's own files and the key before it, and a stage leaves a
# stamp named after its key. Stamps are order-only prerequisites, so dates
# play no part and a build folder restored from a cache is reused as it is.

digest = $(firstword $(shell { cat $(1) /dev/null; printf '%s' '$(2)'; } | sha256sum))

# The platform's list is replaced on the command line, so it is repeated here
# with DFFHQx4 added, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The register file has no layout in the kit, so its cell stays empty in
# the GDS, as in the platform's own stream-out
GDS_ALLOW_EMPTY := fakeregfile.*

# The ECO stage's rounds at most, an input of its key
ECO_ROUNDS := 4

STAGES := synth floorplan macros pins grid place stitch legalize cts grt drt eco finish report
TOOLS  := $(shell openroad -version 2>&1; yosys -V 2>&1)

SYNTH_KEY     := $(call digest,$(RTL_FILES) flow/config.mk flow/tcl/synth_memory.tcl,$(DONT_USE_CELLS) $(FLOW_HOME) $(RTL_FILES) $(TOOLS))
FLOORPLAN_KEY := $(call digest,flow/settings.tcl flow/tcl/common.tcl flow/tcl/floorplan.tcl,$(SYNTH_KEY))
MACROS_KEY    := $(call digest,flow/tcl/macros.tcl,$(FLOORPLAN_KEY))
PINS_KEY      := $(call digest,flow/tcl/pins.tcl $(wildcard flow/pins/*.txt),$(MACROS_KEY))
GRID_KEY      := $(call digest,flow/tcl/grid.tcl,$(PINS_KEY))
PLACE_KEY     := $(call digest,flow/tcl/place.tcl $(SDC),$(GRID_KEY))
STITCH_KEY    := $(call digest,flow/tcl/stitch.tcl,$(PLACE_KEY))
LEGALIZE_KEY  := $(call digest,flow/tcl/legalize.tcl,$(STITCH_KEY))
REPORT_KEY    := $(call digest,flow/tcl/report.tcl flow/draw_layout.py,$(LEGALIZE_KEY))
CTS_KEY       := $(call digest,flow/tcl/corners.tcl flow/tcl/cts.tcl,$(LEGALIZE_KEY))
GRT_KEY       := $(call digest,flow/tcl/grt.tcl,$(CTS_KEY))
DRT_KEY       := $(call digest,flow/tcl/drt.tcl,$(GRT_KEY) $(NUM_CORES))
ECO_KEY       := $(call digest,flow/eco_rounds.sh flow/tcl/eco.tcl flow/tcl/extract.tcl flow/tcl/eco_route.tcl,$(DRT_KEY) $(ECO_ROUNDS))
FINISH_KEY    := $(call digest,flow/tcl/finish.tcl flow/tcl/final_report.tcl flow/draw_layout.py,$(ECO_KEY) $(GDS_ALLOW_EMPTY))

STAMPS := $(FLOW_DIR)/stamps
stamp   = $(STAMPS)/$(1).$($(shell echo $(1) | tr a-z A-Z)_KEY)

# Removes the stamps of a stage and of every stage after it. The placement
# report is last, since no stage follows it.
forget  = rm -f $(foreach stage,$(wordlist $(1),99,$(STAGES)),$(STAMPS)/$(stage).*)

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
run_tcl  = mkdir -p $(FLOW_DIR)/logs && $(OPENROAD) -log $(FLOW_DIR)/logs/$(1).log flow/tcl/$(1).tcl

.PHONY: synth floorplan place report cts route finish early check correlation clock-gates model bench package-mutants signoff clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(ORFS_WORK) \
         PROJECT_ROOT=$(CURDIR) \
         RTL_FILES="$(abspath $(RTL_FILES))" \
         DONT_USE_CELLS="$(DONT_USE_CELLS)"

synth: | $(call stamp,synth)

$(call stamp,synth):
	$(call forget,1)
	rm -rf $(ORFS_WORK)
	mkdir -p $(STAMPS)
	$(ORFS) synth
	cp $(ORFS_WORK)/results/asap7/c2c_gateway/base/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/c2c_gateway/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	touch $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: | $(call stamp,grid)

$(call stamp,floorplan): | $(call stamp,synth)
	$(call forget,2)
	$(call run_tcl,floorplan)
	touch $@

$(call stamp,macros): | $(call stamp,floorplan)
	$(call forget,3)
	$(call run_tcl,macros)
	touch $@

$(call stamp,pins): | $(call stamp,macros)
	$(call forget,4)
	$(call run_tcl,pins)
	touch $@

$(call stamp,grid): | $(call stamp,pins)
	$(call forget,5)
	$(call run_tcl,grid)
	touch $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: | $(call stamp,report)

$(call stamp,place): | $(call stamp,grid)
	$(call forget,6)
	$(call run_tcl,place)
	touch $@

$(call stamp,stitch): | $(call stamp,place)
	$(call forget,7)
	$(call run_tcl,stitch)
	touch $@

$(call stamp,legalize): | $(call stamp,stitch)
	$(call forget,8)
	$(call run_tcl,legalize)
	touch $@

$(call stamp,report): | $(call stamp,legalize)
	$(call forget,14)
	$(call run_tcl,report)
	touch $@

report: | $(call stamp,report)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

cts: | $(call stamp,cts)

$(call stamp,cts): | $(call stamp,legalize)
	$(call forget,9)
	$(call run_tcl,cts)
	touch $@

$(call stamp,grt): | $(call stamp,cts)
	$(call forget,10)
	$(call run_tcl,grt)
	touch $@

route: | $(call stamp,eco)

$(call stamp,drt): | $(call stamp,grt)
	$(call forget,11)
	$(call run_tcl,drt)
	touch $@

# The ECO stage runs rounds until the routed block shows no miss. Run 12's
# second round left -8.2 ps of setup behind a hold buffer that its repair
# had judged without wire.
$(call stamp,eco): | $(call stamp,drt)
	$(call forget,12)
	bash flow/eco_rounds.sh $(FLOW_DIR) $(ECO_ROUNDS) $(NUM_CORES)
	touch $@

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

finish: | $(call stamp,finish)

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. The stream-out script is the platform's own.
# The steps take a flow folder, so that the revisions run them too
define finish_steps
	FLOW_DIR=$(1) $(OPENROAD) -log $(1)/logs/finish.log flow/tcl/finish.tcl
	FLOW_DIR=$(1) REPORT_MODE=func  $(OPENROAD) -log $(1)/logs/final_report_func.log flow/tcl/final_report.tcl
	FLOW_DIR=$(1) REPORT_MODE=shift $(OPENROAD) -log $(1)/logs/final_report_shift.log flow/tcl/final_report.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=c2c_gateway \
	  -rd in_def=$(1)/6_final.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file= \
	  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1
	python3 flow/draw_layout.py $(1)/reports/route_boxes.txt $(1)/reports/route.png
endef

$(call stamp,finish): | $(call stamp,eco)
	$(call forget,13)
	mkdir -p $(FLOW_DIR)/logs
	$(call finish_steps,$(FLOW_DIR))
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints and taps of the placed database, in every mode and corner
early: | $(call stamp,legalize)
	timeout 1800 signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb

# Floorplan, pin, layer and scan targets of the placed database
check: | $(call stamp,legalize)
	timeout 900 $(OPENROAD) -log $(FLOW_DIR)/logs/check.log flow/check/floorplan_check.tcl

# Setup slack of the worst 1,000 endpoints at global route against the
# same endpoints on the extracted routed block, by path class, and the
# clock arrival of the clock gates with the worst enables
correlation: | $(call stamp,eco)
	CORR_STAGE=5_1_grt CORR_PARASITICS=global CORR_OUT=$(FLOW_DIR)/reports/corr_global.txt \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/corr_global.log flow/tcl/correlation.tcl
	CORR_STAGE=5_2_route CORR_PARASITICS=extracted CORR_OUT=$(FLOW_DIR)/reports/corr_extracted.txt \
	  CORR_ENDPOINTS=$(FLOW_DIR)/reports/corr_global.txt \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/corr_extracted.log flow/tcl/correlation.tcl
	python3 flow/correlation.py $(FLOW_DIR)/reports/corr_global.txt $(FLOW_DIR)/reports/corr_extracted.txt \
	  | tee $(FLOW_DIR)/reports/correlation.txt

clock-gates: | $(call stamp,cts)
	GATES_STAGE=4_cts GATES_OUT=$(FLOW_DIR)/reports/clock_gates_cts.txt \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/clock_gates.log flow/tcl/clock_gates.tcl

# ----------------------------------------------------------------------------
# Model, bench and sign-off
# ----------------------------------------------------------------------------

# The Murphi models need rumur (apt-get install rumur) and run outside CI
model:
	bash model/run.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# One-line mutants of the RTL package's port formats against the bench,
# outside CI (about an hour with 4 jobs; tb/package_mutants.py)
PACKAGE_MUTANT_JOBS ?= 4
package-mutants:
	python3 tb/package_mutants.py --jobs $(PACKAGE_MUTANT_JOBS)

# Every stage to GDS for the base and both revisions, their views, which
# the sign-off runs compare with the committed ones, then the project's own
# checks beside the whole sign-off run of each. Every run goes to its end,
# and the target fails if any of them fails. The sign-off runs write their
# figures to runs/signoff.csv.
SIGNOFF_DIR  ?= build/signoff
SIGNOFF_JOBS ?= 10
VIEWS_JOBS   ?= 6
-include check/check.mk
-include eco/eco.mk
-include flow/views.mk

signoff: | $(call stamp,finish) $(foreach revision,$(ECO_REVISIONS),$(call eco_stamp,$(revision),finish))
	rm -rf $(SIGNOFF_DIR)/checks
	mkdir -p $(SIGNOFF_DIR)/checks
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views > $(SIGNOFF_DIR)/checks/views.log 2>&1 \
	  || { echo "FAIL  views, see $(SIGNOFF_DIR)/checks/views.log"; touch $(SIGNOFF_DIR)/checks/views.failed; }
	{ failed=0; make --no-print-directory own-checks || failed=1; \
	  for revision in $(ECO_REVISIONS); do \
	    make --no-print-directory revision-checks REVISION=$$revision FLOW_DIR=$(ECO_DIR)/$$revision/flow CHECK_OUT=build/check/$$revision \
	      LAYOUT_FLOORPLAN=$(FLOW_DIR)/2_1_floorplan.odb || failed=1; \
	  done; exit $$failed; } > $(SIGNOFF_DIR)/checks/own_checks.log 2>&1 & checks=$$!; \
	status=0; \
	for config in $(CONFIG) $(foreach revision,$(ECO_REVISIONS),signoff/c2c_gateway_$(revision).toml); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --out $(SIGNOFF_DIR)/$$name -j $(SIGNOFF_JOBS) --record || status=1; \
	done; \
	wait $$checks || { echo "FAIL  own checks, see $(SIGNOFF_DIR)/checks/own_checks.log"; status=1; }; \
	if [ -e $(SIGNOFF_DIR)/checks/views.failed ]; then status=1; fi; \
	grep -E '^(PASS|FAIL)  (own checks|checks of)' $(SIGNOFF_DIR)/checks/own_checks.log || true; \
	exit $$status

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean-flow:
	rm -rf $(FLOW_DIR)
