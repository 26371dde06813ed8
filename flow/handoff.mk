# hand-off of the signed-off levels, one folder a level, with a manifest

# The finished files are named through the build folder's absolute path, which no flow
# rule names, so make takes them as they are: a missing one stops the hand-off instead
# of being rebuilt, and no flow stage runs (see make -n handoff).
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_FROM := $(abspath $(BUILD))
HANDOFF_HELPER := /opt/signoff/sdc.tcl
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := .lef $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef)

.PHONY: handoff handoff-check picture $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-check-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))
handoff-check: $(addprefix handoff-check-,$(LEVELS))

define handoff_rules
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v $(HANDOFF_VIEWS) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_FROM)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/$(1)/$(1)%: $(HANDOFF_FROM)/$(1)/views/$(1)%
	@mkdir -p $$(@D)
	cp $$< $$@

# The signed-off constraints, after the routed tree's switch that the sign-off sets
# before them. They source the sign-off installation's port-budget procedures, which
# take each port's reference register from the propagated clock, so the receiving flow
# needs that file at the same path.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	@test "$$$$(grep -cx 'source $(HANDOFF_HELPER)' $$<)" = 1 || { echo "$$< must source $(HANDOFF_HELPER) once"; exit 1; }
	{ echo "# $$< as signed off, for the routed $(1); it sources $(HANDOFF_HELPER)"; \
	  echo "set ::clock_tree_built 1"; \
	  cat $$<; } > $$@

# the top's manifest also holds the partitions' views that the top was built with
handoff-$(1): $$(HANDOFF_FILES_$(1)) $(if $(filter $(1),$(TOP)),$(addprefix handoff-,$(PARTITIONS)))
	$(PYTHON) flow/handoff_manifest.py $(1) $(HANDOFF_DIR)/$(1) $(if $(filter $(1),$(TOP)),$(PARTITIONS))
	@cat $(HANDOFF_DIR)/$(1)/MANIFEST.txt

# one session a corner and mode, each with its log; the top reads the partitions' folders
handoff-check-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(1)-$(corner)-$(mode)))

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(1)-$(corner)-$(mode))): handoff-check-$(1)-%: \
  $$(HANDOFF_FILES_$(1)) $(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$$(HANDOFF_FILES_$(level))))
	@LEVEL=$(1) LOAD_CORNER=$$(word 1,$$(subst -, ,$$*)) LOAD_MODE=$$(word 2,$$(subst -, ,$$*)) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/$(1)/load_$$*.log flow/handoff_load.tcl > /dev/null || \
	  { grep -E 'ERROR|LOAD-FAIL' $(HANDOFF_DIR)/$(1)/load_$$*.log | tail -5; echo "load test failed: $(HANDOFF_DIR)/$(1)/load_$$*.log"; exit 1; }
	@tail -1 $(HANDOFF_DIR)/$(1)/load_$$*.log
.PHONY: $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(1)-$(corner)-$(mode)))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# picture of the routed, assembled top from its merged GDS
picture: runs/$(TOP)-layout.png

runs/$(TOP)-layout.png: $(HANDOFF_FROM)/$(TOP)/final.gds flow/picture.py
	$(PYTHON) flow/picture.py $< $@
