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

# the load test on bad copies of the mapper's views, each of which it must reject
HANDOFF_NEGATIVE_DIR := $(HANDOFF_DIR)/negative

.PHONY: handoff-check-negative
handoff-check-negative: $(HANDOFF_FILES_bev_mapper)
	@mkdir -p $(HANDOFF_NEGATIVE_DIR)
	cat $(HANDOFF_DIR)/bev_mapper/bev_mapper.func.sdc tests/cases/handoff/unmatched_port.sdc > $(HANDOFF_NEGATIVE_DIR)/unmatched_port.sdc
	sed '/^\*D_NET/,$$d' $(HANDOFF_DIR)/bev_mapper/bev_mapper.slow.spef > $(HANDOFF_NEGATIVE_DIR)/header_only.spef
	awk '/^\*D_NET/ && !dropped {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; dropped = 1}' \
	  $(HANDOFF_DIR)/bev_mapper/bev_mapper.slow.spef > $(HANDOFF_NEGATIVE_DIR)/one_net_dropped.spef
	sed 's/^\( *\(PIN\|END\) \)cfill_in\[0\]$$/\1cfill_in_renamed[0]/' $(HANDOFF_DIR)/bev_mapper/bev_mapper.lef > $(HANDOFF_NEGATIVE_DIR)/renamed_pin.lef
	@for case in SDC:unmatched_port.sdc SPEF:header_only.spef SPEF:one_net_dropped.spef LEF:renamed_pin.lef; do \
	  kind=$${case%%:*}; file=$${case#*:}; \
	  if env LOAD_$$kind=$(HANDOFF_NEGATIVE_DIR)/$$file LEVEL=bev_mapper LOAD_CORNER=slow LOAD_MODE=func HANDOFF_DIR=$(HANDOFF_DIR) \
	      $(OPENROAD_RUN) -log $(HANDOFF_NEGATIVE_DIR)/$$file.log flow/handoff_load.tcl > /dev/null; then \
	    echo "the load test passed a bad $$kind: $(HANDOFF_NEGATIVE_DIR)/$$file"; exit 1; \
	  fi; \
	  grep -m1 '^LOAD-FAIL' $(HANDOFF_NEGATIVE_DIR)/$$file.log || { echo "no LOAD-FAIL line for $$file"; exit 1; }; \
	done
	@echo "PASS: the load test rejected every bad copy"
