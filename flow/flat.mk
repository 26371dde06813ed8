# flat timing of the top with both partitions as netlists, one corner and mode a session
STA ?= sta
FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 2
FLAT_CORNERS := slow typical fast
FLAT_MODES := func shift
FLAT_LEVELS := $(TOP) $(PARTITIONS)
FLAT_IDEAL_CLOCKS ?= 0

# The levels' files are named through FLAT_FROM. Give it as an absolute path
# (FLAT_FROM=$PWD/build) to time a finished build: no flow rule then matches, so make
# neither checks nor rebuilds the levels' stages.
FLAT_FROM ?= $(BUILD)

# ASAP7 has one set of extraction rules, so one SPEF of a level serves every corner.
# FLAT_FROM_LEVEL names another folder for one level, such as revision 2's top.
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_FROM_$(level) ?= $(FLAT_FROM)/$(level)))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(FLAT_FROM_$(level))/final.v))
$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),\
  $(eval FLAT_SPEF_$(level)_$(corner) ?= $(FLAT_FROM_$(level))/final.spef)))

FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode).rpt))

.PHONY: flat
flat: $(FLAT_REPORTS)
	@grep -h -A3 '^## slack' $(FLAT_REPORTS) /dev/null

define flat_rules
$(FLAT_DIR)/$(1)_$(2).rpt: flow/flat_timing.tcl constraints/$(TOP).$(2).sdc \
  $(foreach level,$(FLAT_LEVELS),$(FLAT_NETLIST_$(level)) $(FLAT_SPEF_$(level)_$(1)))
	@mkdir -p $(FLAT_DIR)
	FLOW_DIR=$(CURDIR)/flow FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT=$$@ FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	  FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(level)=$(FLAT_NETLIST_$(level)))" \
	  FLAT_SPEFS="$(foreach level,$(FLAT_LEVELS),$(level)=$(FLAT_SPEF_$(level)_$(1)))" \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || \
	  { grep FLAT-ERROR $(FLAT_DIR)/$(1)_$(2).log || tail -20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))

# revision 2's top (flow/round_even.mk) with the same partitions, as the signoff steps
# flat-slack-round-even and flat-skew-round-even time it
RE_FLAT_DIR := $(BUILD)/flat_round_even
.PHONY: flat-round-even
flat-round-even:
	$(MAKE) flat FLAT_DIR=$(RE_FLAT_DIR) FLAT_FROM_$(TOP)=$(RE_FROM)/$(RE)
