# ============================================================================
# eco/eco.mk        Patched RTL and testbench copies of the ECO revisions
# ============================================================================

ECO_REVISIONS := reserve orphan
ECO_DIR       := build/eco
ECO_SOURCES   := $(wildcard rtl/*.sv rtl/lib/*.sv rtl/sram/*.sv tb/*.sv tb/*.svh)

.PHONY: eco $(addprefix eco-,$(ECO_REVISIONS))

eco: $(addprefix eco-,$(ECO_REVISIONS))

eco-reserve: $(ECO_DIR)/reserve/copy.stamp
eco-orphan:  $(ECO_DIR)/orphan/copy.stamp

# The copies are made again whole from the frozen sources, so a hunk that
# no longer applies stops the build instead of leaving an older copy. The
# rest of the revision's folder holds the physical ECO and is kept.
$(ECO_DIR)/%/copy.stamp: eco/%/rtl.patch eco/%/tb.patch $(ECO_SOURCES)
	rm -rf $(ECO_DIR)/$*/rtl $(ECO_DIR)/$*/tb $@
	mkdir -p $(ECO_DIR)/$*
	cp -r rtl tb $(ECO_DIR)/$*/
	patch -s -p1 -d $(ECO_DIR)/$* --fuzz=0 --no-backup-if-mismatch -r - < eco/$*/rtl.patch
	patch -s -p1 -d $(ECO_DIR)/$* --fuzz=0 --no-backup-if-mismatch -r - < eco/$*/tb.patch
	touch $@

# ----------------------------------------------------------------------------
# Physical ECO on the routed base
# ----------------------------------------------------------------------------

# Each revision is synthesised from its patched RTL for the equivalence
# check, and its patch is applied to the base's final database by
# flow/eco/apply.tcl. The nets that a patch connects to are found by
# simulating the base's final netlist beside generic netlists of the base
# and patched RTL, and the patched netlist is simulated against the
# patched RTL before it is routed. The ECO rounds and final steps are the
# base's own, in the revision's flow folder.
ECO_SCRIPTS := flow/eco/apply.tcl flow/eco/reference.tcl flow/eco/signatures.py

eco_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(1)/design.json"))["files"]))')
eco_key   = $(call digest,eco/$(1)/rtl.patch eco/$(1)/patch.tcl eco/$(1)/signals.txt $(ECO_SCRIPTS),$(FINISH_KEY) $(SYNTH_KEY))

# The rounds and final steps have a key of their own, so that a change to
# the round script leaves the patch and its route standing
ECO_ROUND_SCRIPTS := flow/tcl/eco.tcl flow/eco_rounds.sh
eco_finish_key = $(call digest,$(ECO_ROUND_SCRIPTS),$(call eco_key,$(1)) $(ECO_ROUNDS))
eco_stamp = $(ECO_DIR)/$(1)/flow/stamps/$(2).$(if $(filter finish,$(2)),$(call eco_finish_key,$(1)),$(call eco_key,$(1)))

# Each revision's layout waits for the one before it, since two routes
# side by side would need twice the router's 26 GB
eco_after = $(if $(filter orphan,$(1)),$(call eco_stamp,reserve,finish))

.PHONY: $(addprefix eco-layout-,$(ECO_REVISIONS))

define eco_layout_rules
eco-layout-$(1): | $(call eco_stamp,$(1),finish)

$(call eco_stamp,$(1),synth): | $(ECO_DIR)/$(1)/copy.stamp
	rm -rf $(ECO_DIR)/$(1)/flow
	mkdir -p $(ECO_DIR)/$(1)/flow/stamps $(ECO_DIR)/$(1)/flow/logs $(ECO_DIR)/$(1)/flow/reports
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(ECO_DIR)/$(1)/flow/orfs) PROJECT_ROOT=$(CURDIR) \
	  RTL_FILES="$(abspath $(call eco_files,$(1)))" DONT_USE_CELLS="$(DONT_USE_CELLS)" synth
	cp $(ECO_DIR)/$(1)/flow/orfs/results/asap7/c2c_gateway/base/1_2_yosys.v $(ECO_DIR)/$(1)/flow/1_synth.v
	touch $$@

$(call eco_stamp,$(1),patch): | $(call eco_stamp,$(1),synth) $(call stamp,finish) $(call eco_after,$(1))
	rm -f $(ECO_DIR)/$(1)/flow/stamps/patch.* $(ECO_DIR)/$(1)/flow/stamps/route.* $(ECO_DIR)/$(1)/flow/stamps/finish.*
	keep="$$$$(awk '$$$$1 == "keep" {$$$$1 = ""; print}' eco/$(1)/signals.txt)"; \
	REFERENCE_KEEP="$$$$keep" REFERENCE_FILES="$(RTL_FILES)" REFERENCE_OUT=$(ECO_DIR)/$(1)/reference_base.json \
	  yosys -q -l $(ECO_DIR)/$(1)/flow/logs/reference_base.log -c flow/eco/reference.tcl; \
	REFERENCE_KEEP="$$$$keep" REFERENCE_FILES="$(call eco_files,$(1))" REFERENCE_OUT=$(ECO_DIR)/$(1)/reference_patched.json \
	  yosys -q -l $(ECO_DIR)/$(1)/flow/logs/reference_patched.log -c flow/eco/reference.tcl
	python3 flow/eco/signatures.py find --netlist $(FLOW_DIR)/6_final.v \
	  --reference $(ECO_DIR)/$(1)/reference_base.json --patched $(ECO_DIR)/$(1)/reference_patched.json \
	  --signals eco/$(1)/signals.txt --out $(ECO_DIR)/$(1)/flow/reports/matches.txt \
	  | tee $(ECO_DIR)/$(1)/flow/logs/matches.log
	FLOW_DIR=$(ECO_DIR)/$(1)/flow ECO_REVISION=$(1) ECO_BASE=$(FLOW_DIR)/6_final.odb \
	  $(OPENROAD) -log $(ECO_DIR)/$(1)/flow/logs/apply.log flow/eco/apply.tcl
	python3 flow/eco/signatures.py check --netlist $(ECO_DIR)/$(1)/flow/eco_patch.v \
	  --reference $(ECO_DIR)/$(1)/reference_patched.json --signals eco/$(1)/signals.txt --allow-unmatched \
	  | tee $(ECO_DIR)/$(1)/flow/logs/patch_check.log
	touch $$@

$(call eco_stamp,$(1),route): | $(call eco_stamp,$(1),patch)
	rm -f $(ECO_DIR)/$(1)/flow/stamps/route.* $(ECO_DIR)/$(1)/flow/stamps/finish.*
	$$(call eco_route_steps,$(ECO_DIR)/$(1)/flow)
	cp $(ECO_DIR)/$(1)/flow/5_3_eco.odb $(ECO_DIR)/$(1)/flow/5_2_route.odb
	touch $$@

$(call eco_stamp,$(1),finish): | $(call eco_stamp,$(1),route)
	rm -f $(ECO_DIR)/$(1)/flow/stamps/finish.*
	bash flow/eco_rounds.sh $(ECO_DIR)/$(1)/flow $(ECO_ROUNDS) $(NUM_CORES)
	$(call finish_steps,$(ECO_DIR)/$(1)/flow)
	touch $$@
endef

# The patch's own route, with the same retries as an ECO round's
define eco_route_steps
	for attempt in 1 2 3 4 5; do \
	  if FLOW_DIR=$(1) $(OPENROAD) -log $(1)/logs/eco_route.log flow/tcl/eco_route.tcl; then break; fi; \
	  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(1)/logs/eco_route.log | cut -d' ' -f3 | sort -u || true); \
	  if [ -z "$$pins" ] || [ $$attempt -eq 5 ]; then exit 1; fi; \
	  echo "$$pins" >> $(1)/reports/eco_free_pins.txt; \
	done
	cp $(1)/logs/eco_route.log $(1)/logs/eco_route_patch.log
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout_rules,$(revision))))
