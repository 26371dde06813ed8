# view check
# The views and databases are named through the build folder's absolute path, so a
# missing one stops the check instead of being rebuilt, as for the hand-off.
# VIEW_CHECK_VIEWS puts other views of the same databases to the test.
VIEW_CHECK_DIR ?= $(BUILD)/view_check
VIEW_CHECK_FROM ?= $(abspath $(BUILD))
VIEW_CHECK_VIEWS ?= $(VIEW_CHECK_FROM)
VIEW_CHECK_HANDOFF ?= $(VIEW_CHECK_FROM)/handoff
# VIEW_CHECK_FROM_LEVEL and VIEW_CHECK_VIEWS_LEVEL name another folder of one level's
# databases and of its views, as for revision 2's top below.
$(foreach level,$(LEVELS),$(eval VIEW_CHECK_FROM_$(level) ?= $(VIEW_CHECK_FROM)/$(level)))
$(foreach level,$(LEVELS),$(eval VIEW_CHECK_VIEWS_$(level) ?= $(VIEW_CHECK_VIEWS)/$(level)/views))
VIEW_CHECK_CORNERS := slow typical fast
VIEW_CHECK_SLACK_CORNERS := slow fast
VIEW_CHECK_MODES := func shift
VIEW_CHECK_THREADS ?= 2
VIEW_CHECK_TIMEOUT ?= 1200
VIEW_CHECK_LEVELS_bev_bank := bev_bank
VIEW_CHECK_LEVELS_bev_mapper := bev_mapper
VIEW_CHECK_LEVELS_$(TOP) := $(TOP) $(PARTITIONS)
# the top's sessions are the longest, so they come first
VIEW_CHECK_ORDER ?= $(TOP) $(PARTITIONS)
VIEW_CHECK_REPORTS := $(foreach level,$(VIEW_CHECK_ORDER),$(VIEW_CHECK_DIR)/$(level).slack.rpt \
  $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/$(level).$(corner).tree.rpt))
VIEW_CHECK_SESSION = FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=$(1) CHECK_CORNER=$(2) \
  CHECK_NETLISTS="$(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(level)=$(VIEW_CHECK_FROM_$(level))/final.v)" \
  CHECK_SPEFS="$(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(level)=$(VIEW_CHECK_FROM_$(level))/final.spef)"
VIEW_CHECK_RUN = timeout $(VIEW_CHECK_TIMEOUT) $(STA) -no_init -no_splash -threads $(VIEW_CHECK_THREADS) -exit flow/view_check.tcl > $(1) 2>&1 || \
  { grep VIEW-ERROR $(1) || { echo "view check session failed or timed out: $(1)"; tail -20 $(1); }; exit 1; }

# A report is kept when its table is complete, even when the view is off, and
# view-check then fails on its VIEW-ERROR lines. A check that stops keeps no report.
VIEW_CHECK_REPORT = $(PYTHON) flow/view_check.py $(1) > $(2).new; status=$$$$?; \
  if [ $$$$status -ne 0 ] && [ $$$$status -ne 3 ]; then cat $(2).new; exit 1; fi; mv $(2).new $(2)

.PHONY: view-check check-negative-view
view-check: $(VIEW_CHECK_REPORTS)
	@cat $(VIEW_CHECK_REPORTS)
	@if grep -l '^VIEW-ERROR' $(VIEW_CHECK_REPORTS) > $(VIEW_CHECK_DIR)/failed.txt; then \
	  echo "VIEW-ERROR view check failed in: $$(tr '\n' ' ' < $(VIEW_CHECK_DIR)/failed.txt)"; exit 1; fi

define view_check_tree_rules
$(VIEW_CHECK_DIR)/$(1).$(2).figures: flow/view_check.tcl constraints/$(1).func.sdc \
  $(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(VIEW_CHECK_FROM_$(level))/final.v $(VIEW_CHECK_FROM_$(level))/final.spef)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call VIEW_CHECK_SESSION,$(1),$(2)) CHECK_KIND=tree CHECK_FIGURES=$$@ \
	  $(call VIEW_CHECK_RUN,$(VIEW_CHECK_DIR)/$(1).$(2).tree.log)

$(VIEW_CHECK_DIR)/$(1).$(2).tree.rpt: $(VIEW_CHECK_DIR)/$(1).$(2).figures flow/view_check.py $(VIEW_CHECK_VIEWS_$(1))/$(1).$(2).lib
	@$(call VIEW_CHECK_REPORT,tree $(VIEW_CHECK_VIEWS_$(1))/$(1).$(2).lib $$<,$$@)
endef

define view_check_slack_rules
$(VIEW_CHECK_DIR)/$(1).$(3).$(2).view.slacks: flow/view_check.tcl $(VIEW_CHECK_VIEWS_$(1))/$(1).$(2).lib \
  $(VIEW_CHECK_HANDOFF)/$(1)/$(1).$(3).$(2).sdc
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call VIEW_CHECK_SESSION,$(1),$(2)) CHECK_KIND=view CHECK_MODE=$(3) CHECK_SLACKS=$$@ \
	  CHECK_LIBERTY=$(VIEW_CHECK_VIEWS_$(1))/$(1).$(2).lib CHECK_WRAPPER=$(VIEW_CHECK_DIR)/$(1).$(3).$(2).wrapper.v \
	  CHECK_SDC=$(VIEW_CHECK_HANDOFF)/$(1)/$(1).$(3).$(2).sdc \
	  $(call VIEW_CHECK_RUN,$(VIEW_CHECK_DIR)/$(1).$(3).$(2).view.log)

$(VIEW_CHECK_DIR)/$(1).$(3).$(2).flat.slacks: flow/view_check.tcl constraints/$(1).$(3).sdc \
  $(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(VIEW_CHECK_FROM_$(level))/final.v $(VIEW_CHECK_FROM_$(level))/final.spef)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call VIEW_CHECK_SESSION,$(1),$(2)) CHECK_KIND=flat CHECK_MODE=$(3) CHECK_SLACKS=$$@ CHECK_SDC=constraints/$(1).$(3).sdc \
	  $(call VIEW_CHECK_RUN,$(VIEW_CHECK_DIR)/$(1).$(3).$(2).flat.log)
endef

VIEW_CHECK_PAIRS = $(foreach corner,$(VIEW_CHECK_SLACK_CORNERS),$(foreach mode,$(VIEW_CHECK_MODES),\
  $(VIEW_CHECK_DIR)/$(1).$(mode).$(corner).view.slacks $(VIEW_CHECK_DIR)/$(1).$(mode).$(corner).flat.slacks))

define view_check_level_rules
$(VIEW_CHECK_DIR)/$(1).slack.rpt: $(call VIEW_CHECK_PAIRS,$(1)) flow/view_check.py
	@$(call VIEW_CHECK_REPORT,slacks $(call VIEW_CHECK_PAIRS,$(1)),$$@)
endef

$(foreach level,$(VIEW_CHECK_ORDER),$(foreach corner,$(VIEW_CHECK_SLACK_CORNERS),$(foreach mode,$(VIEW_CHECK_MODES),\
  $(eval $(call view_check_slack_rules,$(level),$(corner),$(mode))))))
$(foreach level,$(VIEW_CHECK_ORDER),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_check_tree_rules,$(level),$(corner)))))
$(foreach level,$(VIEW_CHECK_ORDER),$(eval $(call view_check_level_rules,$(level))))

# revision 2's top (flow/round_even.mk) against its flat timing with the same
# partitions, timed with its own hand-off SDCs (make handoff-round-even)
.PHONY: view-check-round-even
view-check-round-even:
	$(MAKE) view-check VIEW_CHECK_DIR=$(BUILD)/view_check_round_even VIEW_CHECK_ORDER=$(TOP) \
	  VIEW_CHECK_FROM_$(TOP)=$(abspath $(RE_DIR)) VIEW_CHECK_VIEWS_$(TOP)=$(abspath $(RE_DIR))/views \
	  VIEW_CHECK_HANDOFF=$(abspath $(RE_HANDOFF_DIR))

# the check and the clock tree rewrite on bad inputs, each of which they must reject
VIEW_CASES := $(CASES)/view_check
check-negative-view:
	@mkdir -p $(NEGATIVE_DIR)/view
	$(PYTHON) flow/view_check.py tree $(VIEW_CASES)/tiny.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR 4 clock tree figures of the view off' $(PYTHON) flow/view_check.py tree $(VIEW_CASES)/tiny_unrewritten.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR clk min_clock_tree_path: no min_clock_tree_path arc of clk' $(PYTHON) flow/view_check.py tree $(VIEW_CASES)/tiny_no_tree.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) "VIEW-ERROR clk max_clock_tree_path cell_rise: values not understood: '9x4.45000'" $(PYTHON) flow/view_check.py tree $(VIEW_CASES)/tiny_garbled.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR .*incomplete, no end' $(PYTHON) flow/view_check.py tree $(VIEW_CASES)/tiny.lib $(VIEW_CASES)/incomplete.figures
	$(EXPECT_FAIL) 'VIEW-ERROR no view' $(PYTHON) flow/view_check.py tree $(VIEW_CASES)/missing.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR CHECK_NETLISTS: no readable file' env FLOW_DIR=$(CURDIR)/flow CHECK_KIND=tree CHECK_LEVEL=bev_bank CHECK_CORNER=slow \
	  CHECK_FIGURES=$(NEGATIVE_DIR)/view/missing.figures CHECK_NETLISTS="bev_bank=$(VIEW_CASES)/missing.v" \
	  CHECK_SPEFS="bev_bank=$(VIEW_CASES)/missing.spef" $(STA) -no_init -no_splash -exit flow/view_check.tcl
	cp $(VIEW_CASES)/tiny_unrewritten.lib $(NEGATIVE_DIR)/view/tiny.lib
	$(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/tiny.tree
	$(PYTHON) flow/view_check.py tree $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'tiny.lib was rewritten before' $(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/tiny.tree
	cp $(VIEW_CASES)/tiny_unrewritten.lib $(NEGATIVE_DIR)/view/tiny.lib
	$(EXPECT_FAIL) 'gives no fall max figure for clk' $(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/short.tree
	$(EXPECT_FAIL) 'unlabelled.tree does not say whether its figures are derated' $(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/unlabelled.tree
	$(EXPECT_FAIL) 'clock tree paths of an inverted clock on' $(PYTHON) flow/tree_paths.py $(VIEW_CASES)/tiny_inverted.lib $(VIEW_CASES)/tiny.tree
	$(EXPECT_FAIL) "clock tree paths in .* on no pin, figures for \['clk'\]" $(PYTHON) flow/tree_paths.py $(VIEW_CASES)/tiny_no_tree.lib $(VIEW_CASES)/tiny.tree
	$(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/pessimistic.view.slacks $(VIEW_CASES)/west_hold.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR 3 ports with more slack in the view than in flat timing' \
	  $(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/west_hold.view.slacks $(VIEW_CASES)/west_hold.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR .*west_hold.view.slacks: no pin cam_fill_data\[7\] of cam_fill in' \
	  $(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/west_hold.view.slacks $(VIEW_CASES)/other_pin.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR .*garbled.view.slacks:[0-9]*: line not understood' \
	  $(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/garbled.view.slacks $(VIEW_CASES)/west_hold.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR .*cut.view.slacks is incomplete, no end' \
	  $(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/cut.view.slacks $(VIEW_CASES)/west_hold.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR 1 interfaces without a constrained path' \
	  $(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/pessimistic.view.slacks $(VIEW_CASES)/no_path.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR no slack table' \
	  $(PYTHON) flow/view_check.py slacks $(VIEW_CASES)/missing.view.slacks $(VIEW_CASES)/west_hold.flat.slacks
	$(EXPECT_FAIL) 'VIEW-ERROR CHECK_LIBERTY: no readable file' env FLOW_DIR=$(CURDIR)/flow CHECK_KIND=view CHECK_LEVEL=bev_mapper \
	  CHECK_CORNER=fast CHECK_MODE=func CHECK_LIBERTY=$(VIEW_CASES)/missing.lib CHECK_WRAPPER=$(NEGATIVE_DIR)/view/wrapper.v \
	  CHECK_SDC=constraints/bev_mapper.func.sdc CHECK_SLACKS=$(NEGATIVE_DIR)/view/missing.slacks $(STA) -no_init -no_splash -exit flow/view_check.tcl
