NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

BUILD := build
PARTITIONS := bev_bank bev_mapper
TOP := bev_fuser
LEVELS := $(PARTITIONS) $(TOP)
STAGES := synth floorplan pdn scan place_global place
SCRIPT_scan := scan_replace
SCRIPT_$(TOP)_cts := top/cts

# The partitions' routed views that the top reads, copied by the rules below, each as
# BLOCKS_DIR/NAME/NAME.lef, .lib, .typical.lib, .fast.lib, the clock files and the clock
# tree paths.
BLOCKS_DIR := $(BUILD)/$(TOP)/blocks
BLOCK_VIEW_FILES := .lef .lib .typical.lib .fast.lib .slow.clock .typical.clock .fast.clock \
  .slow.tree .typical.tree .fast.tree .slow.derated.tree .typical.derated.tree .fast.derated.tree

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_VTS := L R SL
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

RTL_FILES := rtl/bev_pkg.sv $(filter-out rtl/bev_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS = flow/settings/common.tcl flow/settings/partition.tcl flow/settings/$(1).tcl
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

export FLOW_DIR := $(CURDIR)/flow
export NUM_THREADS
export BLOCKS_DIR

.PHONY: all synth floorplan pdn scan place_global place image check ci-flow clean FORCE
.PHONY: cts global_route route eco finish gds views
all: place

synth floorplan pdn scan place_global place: %: $(addprefix %-,$(LEVELS))
cts global_route route eco finish gds views: %: $(addprefix %-,$(PARTITIONS))
check: $(addprefix check-,$(PARTITIONS))
image: $(BUILD)/bev_bank/bev_bank.png $(BUILD)/$(TOP)/$(TOP).png

# content stamps
# A stamp holds the hash of its inputs and the run settings and is rewritten only when
# that hash changes, so a fresh checkout (new file dates) reruns nothing. Every stage of
# the top holds the partitions' views, since a stage's database can come out equal
# while the Liberty that its timing reads has changed.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$.new; sums="$$(sha256sum $(1))" || { echo "an input of $@ is missing"; exit 1; }; \
	  { echo "$$sums"; echo "threads $(NUM_THREADS)"; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs changed: $@"; fi
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$(1).func.sdc
$(1)_VIEWS := $(if $(filter $(1),$(TOP)),$(foreach p,$(PARTITIONS),$(addprefix $(BLOCKS_DIR)/$(p)/$(p),$(BLOCK_VIEW_FILES))))

$$($(1)_DIR)/stamps/synth: FORCE
	$$(call content_stamp,$(RTL_FILES) flow/synth.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$($(1)_DIR)/logs
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) RTL_FILES="$(RTL_FILES)" \
	  $(YOSYS) -q -l $$($(1)_DIR)/logs/synth.log -c flow/synth.tcl
	@cat $$($(1)_DIR)/reports/synth_cells.rpt

$$($(1)_DIR)/stamps/floorplan: FORCE | $$($(1)_DIR)/synth.v $$($(1)_VIEWS)
	$$(call content_stamp,$$($(1)_DIR)/synth.v $$($(1)_SDC) $$($(1)_VIEWS) flow/open.tcl flow/stage_figures.tcl flow/floorplan.tcl flow/floorplan/$(1).tcl flow/floorplan/partition_pins.tcl flow/floorplan/checks.tcl $(if $(filter $(1),$(TOP)),flow/top/pins.tcl) $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/pdn: FORCE | $$($(1)_DIR)/floorplan.odb
	$$(call content_stamp,$$($(1)_DIR)/floorplan.odb $$($(1)_VIEWS) flow/open.tcl flow/stage_figures.tcl flow/pdn.tcl flow/pdn/$(if $(filter $(1),$(TOP)),top,partition).tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/scan: FORCE | $$($(1)_DIR)/pdn.odb
	$$(call content_stamp,$$($(1)_DIR)/pdn.odb $$($(1)_VIEWS) flow/open.tcl flow/stage_figures.tcl flow/scan_replace.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/place_global: FORCE | $$($(1)_DIR)/scan.odb
	$$(call content_stamp,$$($(1)_DIR)/scan.odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/place: FORCE | $$($(1)_DIR)/place_global.odb
	$$(call content_stamp,$$($(1)_DIR)/place_global.odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/place.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/cts: FORCE | $$($(1)_DIR)/place.odb
	$$(call content_stamp,$$($(1)_DIR)/place.odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/corners.tcl flow/cts.tcl $(if $(filter $(1),$(TOP)),flow/top/cts.tcl flow/top/clock.tcl) flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/global_route: FORCE | $$($(1)_DIR)/cts.odb
	$$(call content_stamp,$$($(1)_DIR)/cts.odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/corners.tcl flow/global_route.tcl flow/pin_access.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/stamps/route: FORCE | $$($(1)_DIR)/global_route.odb
	$$(call content_stamp,$$($(1)_DIR)/global_route.odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/corners.tcl flow/route.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/floorplan.odb $$($(1)_DIR)/pdn.odb $$($(1)_DIR)/scan.odb $$($(1)_DIR)/place_global.odb $$($(1)_DIR)/place.odb \
  $$($(1)_DIR)/cts.odb $$($(1)_DIR)/route.odb: \
  $$($(1)_DIR)/%.odb: $$($(1)_DIR)/stamps/%
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/$$*.log flow/$$(or $$(SCRIPT_$(1)_$$*),$$(SCRIPT_$$*),$$*).tcl

# repair in one session, pin access and the whole global route in a new one
# (flow/global_route.tcl says why)
$$($(1)_DIR)/global_route.odb: $$($(1)_DIR)/stamps/global_route
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	for step in repair route; do \
	  LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) GLOBAL_ROUTE_STEP=$$$$step \
	    $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/global_route_$$$$step.log flow/global_route.tcl || exit 1; \
	done

synth-$(1): $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/floorplan.odb
pdn-$(1): $$($(1)_DIR)/pdn.odb
scan-$(1): $$($(1)_DIR)/scan.odb
place_global-$(1): $$($(1)_DIR)/place_global.odb
place-$(1): $$($(1)_DIR)/place.odb
cts-$(1): $$($(1)_DIR)/cts.odb
global_route-$(1): $$($(1)_DIR)/global_route.odb
route-$(1): $$($(1)_DIR)/route.odb
eco-$(1): $$($(1)_DIR)/eco.odb
finish-$(1): $$($(1)_DIR)/final.odb
gds-$(1): $$($(1)_DIR)/final.gds
views-$(1): $$($(1)_DIR)/views/$(1).lef

# timing repair on the routed database, one corner a session
$$($(1)_DIR)/stamps/eco: FORCE | $$($(1)_DIR)/route.odb
	$$(call content_stamp,$$($(1)_DIR)/route.odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/corners.tcl flow/extract.tcl flow/eco.tcl flow/floorplan/checks.tcl $(if $(filter $(1),$(TOP)),flow/top/clock.tcl flow/top/clock_eco.tcl) $(call SETTINGS,$(1)))

$$($(1)_DIR)/eco.odb: $$($(1)_DIR)/stamps/eco
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) STAGE=route \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/extract_route.log flow/extract.tcl
	for round in size hold; do \
	  LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) ECO_ROUND=$$$$round \
	    $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/eco_$$$$round.log flow/eco.tcl || exit 1; \
	done
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) STAGE=eco_hold \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/extract_eco_hold.log flow/extract.tcl
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) ECO_ROUND=trim \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/eco_trim.log flow/eco.tcl

# fill, final database and the final report at each corner
$(1)_ROUTED := eco

$$($(1)_DIR)/stamps/finish: FORCE | $$($(1)_DIR)/$$($(1)_ROUTED).odb
	$$(call content_stamp,$$($(1)_DIR)/$$($(1)_ROUTED).odb $$($(1)_VIEWS) $$($(1)_SDC) flow/open.tcl flow/stage_figures.tcl flow/corners.tcl flow/finish.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(1)))

$$($(1)_DIR)/final.odb $$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef &: $$($(1)_DIR)/stamps/finish
	LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) ROUTED_STAGE=$$($(1)_ROUTED) \
	  $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/finish.log flow/finish.tcl

# GDS merge by the kit's KLayout technology, whose LEF paths count from the DEF's folder
$(1)_LEFS := $(KIT_LEFS) $(if $(filter $(1),$(TOP)),$(foreach p,$(PARTITIONS),$(BLOCKS_DIR)/$(p)/$(p).lef))
$(1)_GDS := $(KIT_GDS) $(if $(filter $(1),$(TOP)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))

$$($(1)_DIR)/stamps/gds: FORCE | $$($(1)_DIR)/final.def $(if $(filter $(1),$(TOP)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))
	$$(call content_stamp,$$($(1)_DIR)/final.def $$($(1)_LEFS) $$($(1)_GDS) $(KIT_DIR)/KLayout/asap7.lyt)

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/stamps/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_DIR)/klayout.lyt --lef-files $$($(1)_LEFS) --reference-dir $$($(1)_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x128' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$$$(realpath $$($(1)_DIR)/final.def) \
	  -rd in_files="$$($(1)_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$$(@:.gds=.new.gds) \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $$($(1)_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }
	@if grep -q 'WARN\|ERROR' $$($(1)_DIR)/logs/gds.log; then grep 'WARN\|ERROR' $$($(1)_DIR)/logs/gds.log | head -20; fi
	mv -f $$(@:.gds=.new.gds) $$@

# hand-off views, three sessions a corner (the views, their arcs as timed, and the arcs over
# the pins' slews), each Liberty with the clock tree paths of its registers and its arcs
# as the level's timing gives them; the top's stamp holds the partitions' views, whose
# tree paths its own build on
$$($(1)_DIR)/stamps/views: FORCE | $$($(1)_DIR)/final.odb $$($(1)_VIEWS)
	$$(call content_stamp,$$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $$($(1)_DIR)/final.v $$($(1)_SDC) $$($(1)_VIEWS) flow/open.tcl flow/stage_figures.tcl flow/views.tcl flow/tree_paths.py flow/view_edges.tcl flow/view_arcs.py $(call SETTINGS,$(1)))

$$($(1)_DIR)/views/$(1).lef $$($(1)_DIR)/views/$(1).slow.lib $$($(1)_DIR)/views/$(1).typical.lib $$($(1)_DIR)/views/$(1).fast.lib \
  $$($(1)_DIR)/views/$(1).slow.clock $$($(1)_DIR)/views/$(1).typical.clock $$($(1)_DIR)/views/$(1).fast.clock \
  $$($(1)_DIR)/views/$(1).slow.tree $$($(1)_DIR)/views/$(1).typical.tree $$($(1)_DIR)/views/$(1).fast.tree \
  $$($(1)_DIR)/views/$(1).slow.derated.tree $$($(1)_DIR)/views/$(1).typical.derated.tree \
  $$($(1)_DIR)/views/$(1).fast.derated.tree &: $$($(1)_DIR)/stamps/views
	@mkdir -p $$($(1)_DIR)/views
	for corner in slow typical fast; do \
	  LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) CORNER=$$$$corner \
	    $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/views_$$$$corner.log flow/views.tcl || exit 1; \
	  LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) CORNER=$$$$corner VIEW_STEP=arcs \
	    $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/views_arcs_$$$$corner.log flow/views.tcl || exit 1; \
	  LEVEL=$(1) OUT_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) CORNER=$$$$corner VIEW_STEP=slews \
	    $(OPENROAD_RUN) -log $$($(1)_DIR)/logs/views_slews_$$$$corner.log flow/views.tcl || exit 1; \
	  $(PYTHON) flow/tree_paths.py $$($(1)_DIR)/views/$(1).$$$$corner.lib $$($(1)_DIR)/views/$(1).$$$$corner.derated.tree || exit 1; \
	  CORNER=$$$$corner VIEW_LIB=$$($(1)_DIR)/views/$(1).$$$$corner.lib SDC_FILE=$$($(1)_SDC) \
	    EDGES_FILE=$$($(1)_DIR)/views/$(1).$$$$corner.edges $(STA) -no_init -no_splash -exit flow/view_edges.tcl \
	    > $$($(1)_DIR)/logs/views_edges_$$$$corner.log 2>&1 || { grep EDGES-ERROR $$($(1)_DIR)/logs/views_edges_$$$$corner.log; exit 1; }; \
	  $(PYTHON) flow/view_arcs.py $$($(1)_DIR)/views/$(1).$$$$corner.lib $$($(1)_DIR)/views/$(1).$$$$corner.arcs \
	    $$($(1)_DIR)/views/$(1).$$$$corner.edges $$($(1)_DIR)/views/$(1).$$$$corner.slews || exit 1; \
	done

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
.PHONY: cts-$(1) global_route-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1) views-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the partitions' routed views, named as the top reads them
TOP_BLOCKS := $(BLOCKS_DIR)

define top_block_rules
$(TOP_BLOCKS)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_BLOCKS)/$(1)/$(1).lib: $(BUILD)/$(1)/views/$(1).slow.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_BLOCKS)/$(1)/$(1).fast.lib: $(BUILD)/$(1)/views/$(1).fast.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_BLOCKS)/$(1)/$(1).typical.lib: $(BUILD)/$(1)/views/$(1).typical.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_BLOCKS)/$(1)/$(1).%.clock: $(BUILD)/$(1)/views/$(1).%.clock
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_BLOCKS)/$(1)/$(1).%.tree: $(BUILD)/$(1)/views/$(1).%.tree
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call top_block_rules,$(level))))

# a partition's clock tree table (flow/clock_strips.tcl) on its tree stage, or with
# CLOCK_STAGE=final CLOCK_SPEF=$(BUILD)/NAME/final.spef on the routed database
CLOCK_STAGE ?= cts
clock_strips-%: FORCE
	LEVEL=$* OUT_DIR=$(BUILD)/$* SDC_FILE=constraints/$*.func.sdc BLOCKS_DIR=$(BLOCKS_DIR) STAGE=$(CLOCK_STAGE) \
	  $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) $(OPENROAD_RUN) -log $(BUILD)/$*/logs/clock_strips.log flow/clock_strips.tcl
top_blocks: $(foreach p,$(PARTITIONS),$(addprefix $(TOP_BLOCKS)/$(p)/$(p),$(BLOCK_VIEW_FILES)))
.PHONY: top_blocks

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
	$(call content_stamp,$(BUILD)/$(TOP)/place.odb constraints/$(TOP).func.sdc flow/open.tcl flow/stage_figures.tcl flow/top/report.tcl)

$(BUILD)/$(TOP)/reports/regions.rpt $(BUILD)/$(TOP)/$(TOP).png &: $(BUILD)/$(TOP)/stamps/report
	LEVEL=$(TOP) OUT_DIR=$(BUILD)/$(TOP) SDC_FILE=constraints/$(TOP).func.sdc BLOCKS_DIR=$(BLOCKS_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) -log $(BUILD)/$(TOP)/logs/report.log flow/top/report.tcl

include flow/round_even.mk
include flow/round_even_bench.mk
include flow/checks.mk
include flow/ci.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/view_check.mk
include flow/theta_accuracy.mk

# every saved stage database's figures, as the stages' logs end
FIGURE_STAGES := floorplan pdn scan place_global place cts global_route route eco_hold eco final
stage-figures:
	@for level in $(LEVELS); do for stage in $(FIGURE_STAGES); do \
	  if [ -f $(BUILD)/$$level/$$stage.odb ]; then \
	    LEVEL=$$level STAGE_DATABASE=$(BUILD)/$$level/$$stage.odb $(OPENROAD_RUN) flow/report_stage_figures.tcl | grep '^stage-figures' || exit 1; \
	  fi; \
	done; done
.PHONY: stage-figures
