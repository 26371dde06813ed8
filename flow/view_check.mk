# the views' clock tree paths, setup and clock-to-output arcs against the timing of the
# databases that they were written from, the top's against flat timing
# The views and databases are named through the build folder's absolute path, so a
# missing one stops the check instead of being rebuilt, as for the hand-off.
VIEW_CHECK_DIR := $(BUILD)/view_check
VIEW_CHECK_FROM := $(abspath $(BUILD))
VIEW_CHECK_CORNERS := slow typical fast
VIEW_CHECK_THREADS ?= 2
VIEW_CHECK_TIMEOUT ?= 1800
VIEW_CHECK_LEVELS_bev_bank := bev_bank
VIEW_CHECK_LEVELS_bev_mapper := bev_mapper
VIEW_CHECK_LEVELS_$(TOP) := $(TOP) $(PARTITIONS)
VIEW_CHECK_REPORTS := $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/$(level).$(corner).rpt))

.PHONY: view-check check-negative-view
view-check: $(VIEW_CHECK_REPORTS)
	@cat $(VIEW_CHECK_REPORTS)

define view_check_rules
$(VIEW_CHECK_DIR)/$(1).$(2).figures: flow/view_check.tcl constraints/$(1).func.sdc \
  $(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(VIEW_CHECK_FROM)/$(level)/final.v $(VIEW_CHECK_FROM)/$(level)/final.spef)
	@mkdir -p $(VIEW_CHECK_DIR)
	FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_FIGURES=$$@ \
	  CHECK_NETLISTS="$(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(level)=$(VIEW_CHECK_FROM)/$(level)/final.v)" \
	  CHECK_SPEFS="$(foreach level,$(VIEW_CHECK_LEVELS_$(1)),$(level)=$(VIEW_CHECK_FROM)/$(level)/final.spef)" \
	  timeout $(VIEW_CHECK_TIMEOUT) $(STA) -no_init -no_splash -threads $(VIEW_CHECK_THREADS) -exit flow/view_check.tcl > $(VIEW_CHECK_DIR)/$(1).$(2).log 2>&1 || \
	  { grep VIEW-ERROR $(VIEW_CHECK_DIR)/$(1).$(2).log || { echo "view check of $(1) at $(2) failed or timed out"; tail -20 $(VIEW_CHECK_DIR)/$(1).$(2).log; }; exit 1; }

$(VIEW_CHECK_DIR)/$(1).$(2).rpt: $(VIEW_CHECK_DIR)/$(1).$(2).figures flow/view_check.py $(VIEW_CHECK_FROM)/$(1)/views/$(1).$(2).lib
	$(PYTHON) flow/view_check.py $(VIEW_CHECK_FROM)/$(1)/views/$(1).$(2).lib $$< > $$@.failed || { cat $$@.failed; exit 1; }
	mv $$@.failed $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_check_rules,$(level),$(corner)))))

# the check and the clock tree rewrite on bad inputs, each of which they must reject
VIEW_CASES := $(CASES)/view_check
check-negative-view:
	@mkdir -p $(NEGATIVE_DIR)/view
	$(PYTHON) flow/view_check.py $(VIEW_CASES)/tiny.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR 4 figures of the view off' $(PYTHON) flow/view_check.py $(VIEW_CASES)/tiny_unrewritten.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR out clock to output: no pin dout in the view' $(PYTHON) flow/view_check.py $(VIEW_CASES)/tiny_no_output.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) "VIEW-ERROR din setup rise_constraint: values not understood: '-8x0.90000'" $(PYTHON) flow/view_check.py $(VIEW_CASES)/tiny_garbled.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR .*incomplete, no end' $(PYTHON) flow/view_check.py $(VIEW_CASES)/tiny.lib $(VIEW_CASES)/incomplete.figures
	$(EXPECT_FAIL) 'VIEW-ERROR no view' $(PYTHON) flow/view_check.py $(VIEW_CASES)/missing.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'VIEW-ERROR CHECK_NETLISTS: no readable file' env FLOW_DIR=$(CURDIR)/flow CHECK_LEVEL=bev_bank CHECK_CORNER=slow \
	  CHECK_FIGURES=$(NEGATIVE_DIR)/view/missing.figures CHECK_NETLISTS="bev_bank=$(VIEW_CASES)/missing.v" \
	  CHECK_SPEFS="bev_bank=$(VIEW_CASES)/missing.spef" $(STA) -no_init -no_splash -exit flow/view_check.tcl
	cp $(VIEW_CASES)/tiny_unrewritten.lib $(NEGATIVE_DIR)/view/tiny.lib
	$(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/tiny.tree
	$(PYTHON) flow/view_check.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/tiny.figures
	$(EXPECT_FAIL) 'tiny.lib was rewritten before' $(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/tiny.tree
	cp $(VIEW_CASES)/tiny_unrewritten.lib $(NEGATIVE_DIR)/view/tiny.lib
	$(EXPECT_FAIL) 'gives no fall max figure for clk' $(PYTHON) flow/tree_paths.py $(NEGATIVE_DIR)/view/tiny.lib $(VIEW_CASES)/short.tree
	$(EXPECT_FAIL) 'clock tree paths of an inverted clock on' $(PYTHON) flow/tree_paths.py $(VIEW_CASES)/tiny_inverted.lib $(VIEW_CASES)/tiny.tree
	$(EXPECT_FAIL) "clock tree paths in .* on no pin, figures for \['clk'\]" $(PYTHON) flow/tree_paths.py $(VIEW_CASES)/tiny_no_tree.lib $(VIEW_CASES)/tiny.tree
