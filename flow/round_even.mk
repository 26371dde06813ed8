# Revision 2 of the top (ECO round_even): radar ties rounded to even and the ID 0x4245_5602,
# made as a functional ECO on revision 1's routed top of the same build. Revision 1's
# sources and stages stay as they are; the patches in eco/round_even/ are applied to a
# copy under build/, which is revision 2's design, and the ECO's stages start from
# $(BUILD)/$(TOP)/final.odb. The partitions are used as they are.
RE := bev_fuser_round_even
RE_DIR := $(BUILD)/$(RE)
RE_SRC := $(RE_DIR)/design
RE_PATCHES := eco/round_even/rtl.patch eco/round_even/model.patch eco/round_even/tb.patch
RE_RTL_FILES := $(addprefix $(RE_SRC)/,$(RTL_FILES))
RE_START := $(BUILD)/$(TOP)/final.odb
RE_FLOW := flow/round_even
RE_ENV := LEVEL=$(TOP) OUT_DIR=$(RE_DIR) SDC_FILE=$($(TOP)_SDC) BLOCKS_DIR=$(BLOCKS_DIR) RE_START=$(RE_START)

.PHONY: design-$(RE) synth-$(RE) eco_insert-$(RE) eco_place-$(RE) eco_route-$(RE) finish-$(RE) gds-$(RE) views-$(RE) clean-$(RE)

# the patched copy: rtl/, model/, tb/ and design.json, with design.json's paths pointing
# into the copy
$(RE_DIR)/stamps/design: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv) design.json $(RE_PATCHES) flow/round_even/design.py)

$(RE_SRC)/design.json: $(RE_DIR)/stamps/design
	rm -rf $(RE_SRC) $(RE_SRC).new
	mkdir -p $(RE_SRC).new
	cp -r rtl model tb design.json $(RE_SRC).new/
	for p in $(RE_PATCHES); do patch -p1 -s -d $(RE_SRC).new < $$p || exit 1; done
	@if find $(RE_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects"; exit 1; fi
	$(PYTHON) flow/round_even/design.py $(RE_SRC).new/design.json $(RE_SRC) > $(RE_SRC).new/design.json.new
	mv -f $(RE_SRC).new/design.json.new $(RE_SRC).new/design.json
	mv $(RE_SRC).new $(RE_SRC)

design-$(RE): $(RE_SRC)/design.json

# the equivalence reference: the patched top synthesised as revision 1's, partitions
# as black boxes
$(RE_DIR)/stamps/synth: FORCE | $(RE_SRC)/design.json
	$(call content_stamp,$(RE_RTL_FILES) flow/synth.tcl $(call SETTINGS,$(TOP)))

$(RE_DIR)/synth.v: $(RE_DIR)/stamps/synth
	@mkdir -p $(RE_DIR)/logs
	LEVEL=$(TOP) OUT_DIR=$(RE_DIR) RTL_FILES="$(RE_RTL_FILES)" \
	  $(YOSYS) -q -l $(RE_DIR)/logs/synth.log -c flow/synth.tcl
	@cat $(RE_DIR)/reports/synth_cells.rpt

synth-$(RE): $(RE_DIR)/synth.v

# the ECO, one stage a session, each saving its database: the new logic put in and the
# swept gates taken out (eco_insert), legalised with the unchanged cells locked and the
# changed nets repaired for slew and capacitance (eco_place), and routed again on the
# changed nets only (eco_route)
RE_COMMON := flow/open.tcl flow/stage_figures.tcl flow/corners.tcl $(RE_FLOW)/common.tcl $(call SETTINGS,$(TOP))

$(RE_DIR)/stamps/eco_insert: FORCE | $(RE_START) $(RE_DIR)/synth.v
	$(call content_stamp,$(RE_START) $(RE_DIR)/synth.v $($(TOP)_SDC) $(RE_COMMON) $(RE_FLOW)/insert.tcl)

$(RE_DIR)/stamps/eco_place: FORCE | $(RE_DIR)/eco_insert.odb
	$(call content_stamp,$(RE_DIR)/eco_insert.odb $($(TOP)_SDC) $($(TOP)_VIEWS) $(RE_COMMON) flow/floorplan/checks.tcl flow/pin_access.tcl $(RE_FLOW)/place.tcl)

$(RE_DIR)/stamps/eco_route: FORCE | $(RE_DIR)/eco_place.odb
	$(call content_stamp,$(RE_DIR)/eco_place.odb $($(TOP)_SDC) $(RE_COMMON) flow/pin_access.tcl $(RE_FLOW)/route.tcl $(RE_FLOW)/route_runs.sh)

# each stage's run time goes to reports/times_STAGE.txt for the ECO's record
RE_TIMED = start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" > $(RE_DIR)/reports/times_$(1).txt

$(RE_DIR)/eco_insert.odb $(RE_DIR)/eco_place.odb: $(RE_DIR)/%.odb: $(RE_DIR)/stamps/%
	@mkdir -p $(RE_DIR)/logs $(RE_DIR)/reports
	$(call RE_TIMED,$*,$(RE_ENV) STAGE=$* $(OPENROAD_RUN) -log $(RE_DIR)/logs/$*.log $(RE_FLOW)/$(subst eco_,,$*).tcl)

# Where the detailed router stops with DRT-1231, the route runs again in a new session
# with the router's workers moved by one gcell more (flow/round_even/route_runs.sh)
$(RE_DIR)/eco_route.odb: $(RE_DIR)/stamps/eco_route
	@mkdir -p $(RE_DIR)/logs $(RE_DIR)/reports
	$(call RE_TIMED,eco_route,$(RE_ENV) STAGE=eco_route $(RE_FLOW)/route_runs.sh $(RE_DIR)/logs $(RE_FLOW)/route.tcl $(OPENROAD_RUN))

eco_insert-$(RE): $(RE_DIR)/eco_insert.odb
eco_place-$(RE): $(RE_DIR)/eco_place.odb
eco_route-$(RE): $(RE_DIR)/eco_route.odb

# fill, final database, netlist, parasitics and reports as revision 1's finish stage
$(RE_DIR)/stamps/finish: FORCE | $(RE_DIR)/eco_route.odb
	$(call content_stamp,$(RE_DIR)/eco_route.odb $($(TOP)_SDC) flow/open.tcl flow/stage_figures.tcl flow/corners.tcl flow/finish.tcl flow/floorplan/checks.tcl $(call SETTINGS,$(TOP)))

$(RE_DIR)/final.odb $(RE_DIR)/final.def $(RE_DIR)/final.v $(RE_DIR)/final.spef &: $(RE_DIR)/stamps/finish
	$(call RE_TIMED,finish,$(RE_ENV) ROUTED_STAGE=eco_route $(OPENROAD_RUN) -log $(RE_DIR)/logs/finish.log flow/finish.tcl)

finish-$(RE): $(RE_DIR)/final.odb

# the ECO's endpoints, revision 1 against revision 2, setup at SS and hold at FF, one
# corner and revision a session
RE_ENDPOINTS := $(RE_DIR)/reports/eco_endpoints.rpt

$(RE_DIR)/stamps/endpoints: FORCE | $(RE_DIR)/final.odb $(BUILD)/$(TOP)/final.odb
	$(call content_stamp,$(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef $(RE_DIR)/final.odb $(RE_DIR)/final.spef $($(TOP)_SDC) $($(TOP)_VIEWS) $(RE_COMMON) $(RE_FLOW)/endpoints.tcl)

$(RE_ENDPOINTS): $(RE_DIR)/stamps/endpoints
	rm -f $@.new
	for revision in $(BUILD)/$(TOP) $(RE_DIR); do for corner in slow fast; do \
	  $(RE_ENV) CORNER=$$corner ENDPOINTS_DB=$$revision/final.odb ENDPOINTS_SPEF=$$revision/final.spef \
	    ENDPOINTS_REPORT=$(RE_DIR)/reports/endpoints.part $(OPENROAD_RUN) -log $(RE_DIR)/logs/endpoints.log \
	    $(RE_FLOW)/endpoints.tcl > /dev/null || exit 1; \
	  cat $(RE_DIR)/reports/endpoints.part >> $@.new; \
	done; done
	mv -f $@.new $@
	@cat $@

endpoints-$(RE): $(RE_ENDPOINTS)
.PHONY: endpoints-$(RE)

# GDS merge, as revision 1's
$(RE_DIR)/stamps/gds: FORCE | $(RE_DIR)/final.def $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
	$(call content_stamp,$(RE_DIR)/final.def $($(TOP)_LEFS) $($(TOP)_GDS) $(KIT_DIR)/KLayout/asap7.lyt)

$(RE_DIR)/final.gds: $(RE_DIR)/stamps/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(RE_DIR)/klayout.lyt --lef-files $($(TOP)_LEFS) --reference-dir $(RE_DIR)
	GDS_ALLOW_EMPTY='fakeram_256x128' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$$(realpath $(RE_DIR)/final.def) \
	  -rd in_files="$($(TOP)_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(@:.gds=.new.gds) \
	  -rd tech_file=$(RE_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(RE_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(RE_DIR)/logs/gds.log; exit 1; }
	@if grep -q 'WARN\|ERROR' $(RE_DIR)/logs/gds.log; then grep 'WARN\|ERROR' $(RE_DIR)/logs/gds.log | head -20; fi
	mv -f $(@:.gds=.new.gds) $@

gds-$(RE): $(RE_DIR)/final.gds

# hand-off views of revision 2's top, as revision 1's views rule writes them
$(RE_DIR)/stamps/views: FORCE | $(RE_DIR)/final.odb $($(TOP)_VIEWS)
	$(call content_stamp,$(RE_DIR)/final.odb $(RE_DIR)/final.spef $(RE_DIR)/final.v $($(TOP)_SDC) $($(TOP)_VIEWS) flow/open.tcl flow/stage_figures.tcl flow/views.tcl flow/tree_paths.py flow/view_edges.tcl flow/view_arcs.py $(call SETTINGS,$(TOP)))

RE_VIEW_FILES := $(addprefix $(RE_DIR)/views/$(TOP),.lef .slow.lib .typical.lib .fast.lib .slow.clock .typical.clock .fast.clock \
  .slow.tree .typical.tree .fast.tree .slow.derated.tree .typical.derated.tree .fast.derated.tree)

$(RE_VIEW_FILES) &: $(RE_DIR)/stamps/views
	@mkdir -p $(RE_DIR)/views
	for corner in slow typical fast; do \
	  $(RE_ENV) CORNER=$$corner $(OPENROAD_RUN) -log $(RE_DIR)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	  $(RE_ENV) CORNER=$$corner VIEW_STEP=arcs $(OPENROAD_RUN) -log $(RE_DIR)/logs/views_arcs_$$corner.log flow/views.tcl || exit 1; \
	  $(RE_ENV) CORNER=$$corner VIEW_STEP=slews $(OPENROAD_RUN) -log $(RE_DIR)/logs/views_slews_$$corner.log flow/views.tcl || exit 1; \
	  $(PYTHON) flow/tree_paths.py $(RE_DIR)/views/$(TOP).$$corner.lib $(RE_DIR)/views/$(TOP).$$corner.derated.tree || exit 1; \
	  CORNER=$$corner VIEW_LIB=$(RE_DIR)/views/$(TOP).$$corner.lib SDC_FILE=$($(TOP)_SDC) \
	    EDGES_FILE=$(RE_DIR)/views/$(TOP).$$corner.edges $(STA) -no_init -no_splash -exit flow/view_edges.tcl \
	    > $(RE_DIR)/logs/views_edges_$$corner.log 2>&1 || { grep EDGES-ERROR $(RE_DIR)/logs/views_edges_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/view_arcs.py $(RE_DIR)/views/$(TOP).$$corner.lib $(RE_DIR)/views/$(TOP).$$corner.arcs \
	    $(RE_DIR)/views/$(TOP).$$corner.edges $(RE_DIR)/views/$(TOP).$$corner.slews || exit 1; \
	done

views-$(RE): $(RE_DIR)/views/$(TOP).lef

clean-$(RE):
	rm -rf $(RE_DIR)

# revision 2's stage figures after revision 1's, and revision 1's lines of this build
# against the release 1.2 build's (runs/release-1.2.stage-figures.txt): a line that
# differs is printed and counted, and does not fail the target
RE_FIGURE_STAGES := eco_insert eco_place eco_route final
STAGE_FIGURES_REFERENCE := runs/release-1.2.stage-figures.txt

stage-figures-$(RE):
	@for stage in $(RE_FIGURE_STAGES); do \
	  test -f $(RE_DIR)/$$stage.odb || { echo "no database $(RE_DIR)/$$stage.odb"; exit 1; }; \
	  LEVEL=$(RE) STAGE_DATABASE=$(RE_DIR)/$$stage.odb $(OPENROAD_RUN) flow/report_stage_figures.tcl | grep '^stage-figures' || exit 1; \
	done

stage-figures-compare:
	@mkdir -p $(BUILD)/checks
	$(MAKE) -s stage-figures > $(BUILD)/checks/stage-figures.txt
	@grep -v '^#' $(STAGE_FIGURES_REFERENCE) | sort > $(BUILD)/checks/stage-figures.reference.sorted
	@sort $(BUILD)/checks/stage-figures.txt > $(BUILD)/checks/stage-figures.sorted
	@test -s $(BUILD)/checks/stage-figures.sorted || { echo "stage-figures wrote no line"; exit 1; }
	@same=$$(comm -12 $(BUILD)/checks/stage-figures.sorted $(BUILD)/checks/stage-figures.reference.sorted | wc -l); \
	  total=$$(wc -l < $(BUILD)/checks/stage-figures.reference.sorted); \
	  echo "stage figures: $$same of $$total lines of $(STAGE_FIGURES_REFERENCE) equal in this build"; \
	  comm -3 $(BUILD)/checks/stage-figures.reference.sorted $(BUILD)/checks/stage-figures.sorted | sed 's/^\t/this build:  /; /^this build:/!s/^/reference:   /'

.PHONY: stage-figures-$(RE) stage-figures-compare
