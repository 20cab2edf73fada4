# ============================================================================
# views.mk          Hand-off views of the base and its revisions
# ============================================================================

ifeq ($(ECO_REVISIONS),)
$(error flow/views.mk needs ECO_REVISIONS, so it must be included after eco/eco.mk)
endif

VIEWS_DIR     := build/views
VIEWS         := c2c_gateway $(addprefix c2c_gateway_,$(ECO_REVISIONS))
VIEW_MODES    := func shift
VIEW_CORNERS  := SS FF
VIEW_SUFFIXES := .gds .v .spef $(VIEW_MODES:%=_%.sdc) .lef $(VIEW_CORNERS:%=_%.lib)
VIEW_INPUTS   := 6_final.odb 6_final.gds 6_final.v 6_final.spef
VIEW_SCRIPTS  := flow/tcl/views.tcl flow/tcl/corners.tcl flow/tcl/common.tcl flow/settings.tcl
PIN_ORDERS    := $(wildcard flow/pins/*.txt)

# Committed beside the sources, for the sign-off's rebuilt check
COMMITTED_SUFFIXES := .lef $(VIEW_CORNERS:%=_%.lib)

view_flow  = $(if $(filter c2c_gateway,$(1)),$(FLOW_DIR),$(ECO_DIR)/$(patsubst c2c_gateway_%,%,$(1))/flow)
view_files = $(foreach view,$(VIEWS),$(addprefix $(VIEWS_DIR)/$(view)/$(view),$(1)))

.PHONY: views views-commit

views: $(call view_files,$(VIEW_SUFFIXES)) \
       $(foreach view,$(VIEWS),$(addprefix $(VIEWS_DIR)/$(view)/pins/,$(notdir $(PIN_ORDERS))))

views-commit: $(call view_files,$(COMMITTED_SUFFIXES))
	mkdir -p views
	for file in $^; do \
	  cp $$file views/$$(basename $$file).partial; \
	  mv views/$$(basename $$file).partial views/$$(basename $$file); \
	done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Arguments: view name, flow folder, output folder, step, log name and
# further settings
define view_step
	mkdir -p $(VIEWS_DIR)/$(1)/work
	FLOW_DIR=$(2) VIEW_NAME=$(1) VIEW_DIR=$(3) VIEW_STEP=$(4) $(6) \
	  $(OPENROAD) -log $(VIEWS_DIR)/$(1)/work/$(5).log flow/tcl/views.tcl
endef

define copy_view
	mkdir -p $(dir $(2))
	cp $(1) $(2).partial
	mv $(2).partial $(2)
endef

# ----------------------------------------------------------------------------
# Rules of one view
# ----------------------------------------------------------------------------

# A missing final file stops the build with its name. It is never made
# here, since the flow and its ECO stages write it.
define view_rules
$(addprefix $(2)/,$(VIEW_INPUTS)):
	@echo "views: $$@ is missing, so $(1) can't be written. Finish its flow first." >&2; exit 1

$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	$$(call copy_view,$$<,$$@)

$(VIEWS_DIR)/$(1)/$(1).v: $(2)/6_final.v
	$$(call copy_view,$$<,$$@)

$(VIEWS_DIR)/$(1)/$(1).spef: $(2)/6_final.spef
	$$(call copy_view,$$<,$$@)

# The edge pin orders, the same for the base and each revision
$(VIEWS_DIR)/$(1)/pins/%.txt: flow/pins/%.txt
	$$(call copy_view,$$<,$$@)

$(foreach mode,$(VIEW_MODES),
$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc: $(2)/6_final.odb $(2)/6_final.spef $(SDC) $(VIEW_SCRIPTS)
	$$(call view_step,$(1),$(2),$(VIEWS_DIR)/$(1),sdc,sdc_$(mode),VIEW_MODE=$(mode))
)

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib: $(2)/6_final.odb $(2)/6_final.spef $(SDC) $(VIEW_SCRIPTS)
	$$(call view_step,$(1),$(2),$(VIEWS_DIR)/$(1),model,model_$(corner),VIEW_CORNER=$(corner))
)

# The abstract is checked against the M7 bands before it takes its name
$(VIEWS_DIR)/$(1)/$(1).lef: $(2)/6_final.odb $(VIEW_SCRIPTS) flow/abstract.py
	$$(call view_step,$(1),$(2),$(VIEWS_DIR)/$(1)/work,shapes,shapes)
	python3 flow/abstract.py write $(VIEWS_DIR)/$(1)/work/$(1)_shapes.txt $$@.partial
	python3 flow/abstract.py check --settings flow/settings.tcl $$@.partial
	mv $$@.partial $$@
endef

$(foreach view,$(VIEWS),$(eval $(call view_rules,$(view),$(call view_flow,$(view)))))
