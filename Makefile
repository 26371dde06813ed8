NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

BUILD := build
PARTITIONS := bev_bank bev_mapper
TOP := bev_fuser
LEVELS := $(PARTITIONS) $(TOP)
STAGES := synth floorplan pdn scan place_global place
SCRIPT_scan := scan_replace

RTL_FILES := rtl/bev_pkg.sv $(filter-out rtl/bev_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS = flow/settings/common.tcl flow/settings/partition.tcl flow/settings/$(1).tcl
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

export FLOW_DIR := $(CURDIR)/flow
export NUM_THREADS

.PHONY: all synth floorplan pdn scan place_global place abstract image check ci-flow clean FORCE
all: place

synth floorplan pdn scan place_global place: %: $(addprefix %-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))
check: $(addprefix check-,$(PARTITIONS))
image: $(BUILD)/bev_bank/bev_bank.png $(BUILD)/$(TOP)/$(TOP).png

# content stamps
# A stamp holds the hash of its inputs and the run settings and is rewritten only when
# that hash changes, so a fresh checkout (new file dates) reruns nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(NUM_THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$(1).func.sdc
$(1)_VIEWS := $(if $(filter $(1),$(TOP)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p).lib))

$$($(1)_DIR)/stamps/synth: FORCE
	$$(call content_stamp,$(RTL_FILES) flow/synth.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$($(1)_DIR)/logs
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) RTL_FILES="$(RTL_FILES)" \
	  $(YOSYS) -q -l $$($(1)_DIR)/logs/synth.log -c flow/synth.tcl
	@cat $$($(1)_DIR)/reports/synth_cells.rpt

$$($(1)_DIR)/stamps/floorplan: FORCE | $$($(1)_DIR)/synth.v $$($(1)_VIEWS)
	$$(call content_stamp,$$($(1)_DIR)/synth.v $$($(1)_SDC) $$($(1)_VIEWS) flow/open.tcl flow/floorplan.tcl flow/floorplan/$(1).tcl flow/floorplan/partition_pins.tcl flow/floorplan/checks.tcl $(if $(filter $(1),$(TOP)),flow/top/pins.tcl) $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/pdn: FORCE | $$($(1)_DIR)/floorplan.odb
	$$(call content_stamp,$$($(1)_DIR)/floorplan.odb flow/open.tcl flow/pdn.tcl flow/pdn/$(if $(filter $(1),$(TOP)),top,partition).tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/scan: FORCE | $$($(1)_DIR)/pdn.odb
	$$(call content_stamp,$$($(1)_DIR)/pdn.odb flow/open.tcl flow/scan_replace.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/place_global: FORCE | $$($(1)_DIR)/scan.odb
	$$(call content_stamp,$$($(1)_DIR)/scan.odb $$($(1)_SDC) flow/open.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/place: FORCE | $$($(1)_DIR)/place_global.odb
	$$(call content_stamp,$$($(1)_DIR)/place_global.odb $$($(1)_SDC) flow/open.tcl flow/place.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/floorplan.odb $$($(1)_DIR)/pdn.odb $$($(1)_DIR)/scan.odb $$($(1)_DIR)/place_global.odb $$($(1)_DIR)/place.odb: \
  $$($(1)_DIR)/%.odb: $$($(1)_DIR)/stamps/%
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BUILD) \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/$$*.log flow/$$(or $$(SCRIPT_$$*),$$*).tcl

synth-$(1): $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/floorplan.odb
pdn-$(1): $$($(1)_DIR)/pdn.odb
scan-$(1): $$($(1)_DIR)/scan.odb
place_global-$(1): $$($(1)_DIR)/place_global.odb
place-$(1): $$($(1)_DIR)/place.odb

# plan checks run every time, on the placed design or on the global placement
check-$(1): $$($(1)_DIR)/place.odb
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) CHECK_STAGE=place \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/check_plan_place.log flow/check_plan.tcl

check_global-$(1): $$($(1)_DIR)/place_global.odb
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) CHECK_STAGE=place_global \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/check_plan_place_global.log flow/check_plan.tcl

clean-$(1):
	rm -rf $$($(1)_DIR)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place_global-$(1) place-$(1) check-$(1) check_global-$(1) clean-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top
define abstract_rules
$(BUILD)/$(1)/stamps/abstract: FORCE | $(BUILD)/$(1)/place.odb
	$$(call content_stamp,$(BUILD)/$(1)/place.odb constraints/$(1).func.sdc flow/open.tcl flow/abstract.tcl $(call SETTINGS,$(1)))

# one corner a session, so that no view takes another corner's clock-to-output
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).lib $(BUILD)/$(1)/$(1).fast.lib &: $(BUILD)/$(1)/stamps/abstract
	for corner in slow fast; do \
	  LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).func.sdc CORNER=$$$$corner \
	    $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/abstract_$$$$corner.log flow/abstract.tcl || exit 1; \
	done

abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).lib $(BUILD)/$(1)/$(1).fast.lib
.PHONY: abstract-$(1)
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# layout picture
$(BUILD)/bev_bank/stamps/image: FORCE | $(BUILD)/bev_bank/place.odb
	$(call content_stamp,$(BUILD)/bev_bank/place.odb flow/image.py)

$(BUILD)/bev_bank/bev_bank.png: $(BUILD)/bev_bank/stamps/image
	LEVEL=bev_bank OUT_DIR=$(BUILD)/bev_bank \
	  $(OPENROAD_RUN) -log $(BUILD)/bev_bank/logs/write_def.log flow/write_def.tcl
	$(PYTHON) flow/image.py $(BUILD)/bev_bank/place.def $@

# continuous integration: the bank through global placement and its plan check, and
# the netlists that the early sign-off reads
ci-flow: check_global-bev_bank synth-bev_mapper synth-$(TOP)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# top-level region report and picture
$(BUILD)/$(TOP)/stamps/report: FORCE | $(BUILD)/$(TOP)/place.odb
	$(call content_stamp,$(BUILD)/$(TOP)/place.odb constraints/$(TOP).func.sdc flow/open.tcl flow/top/report.tcl)

$(BUILD)/$(TOP)/reports/regions.rpt $(BUILD)/$(TOP)/$(TOP).png &: $(BUILD)/$(TOP)/stamps/report
	LEVEL=$(TOP) OUT_DIR=$(BUILD)/$(TOP) SDC_FILE=constraints/$(TOP).func.sdc BLOCKS_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) -log $(BUILD)/$(TOP)/logs/report.log flow/top/report.tcl

include flow/checks.mk
include flow/ci.mk
