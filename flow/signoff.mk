# make signoff: every level from its RTL to the routed, filled GDS and views, the ECO
# stages included, and revision 2's top from revision 1's (flow/round_even.mk), then
# the sign-off command on each level and on revision 2, and the project's own checks
# on the final databases of both revisions. Each step leaves PASS or FAIL in
# build/signoff/steps, every step runs whatever an earlier one gave, and the summary
# fails if any step failed.
# With nothing changed, a second run rebuilds nothing and runs the checks again.
SIGNOFF_STEPS_DIR := $(SIGNOFF_DIR)/steps
SIGNOFF_BUILD_JOBS ?= 3
SIGNOFF_CHECK_JOBS ?= 4
SIGNOFF_LEVEL_STEPS := $(addprefix signoff-,$(LEVELS) $(RE))
SIGNOFF_CHECK_STEPS := $(addprefix scan-,$(LEVELS)) xsim slvt $(addprefix utilization-,$(PARTITIONS)) top-loads ir flat-slack flat-skew \
  $(addsuffix -round-even,scan xsim slvt top-loads ir flat-slack flat-skew) round-even-slack
SIGNOFF_STEPS := $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_CHECK_STEPS)
SIGNOFF_TARGETS := $(foreach level,$(LEVELS) $(RE),gds-$(level) views-$(level)) endpoints-$(RE)

.PHONY: signoff signoff-build signoff-steps signoff-summary $(addprefix signoff-step-,$(SIGNOFF_STEPS))
.PHONY: $(addprefix check_final-,$(PARTITIONS)) check-flat

# the partitions side by side, the top once both views exist
signoff: signoff-build
	$(MAKE) $(CHECK_MODELS)
	$(MAKE) -k -j$(SIGNOFF_CHECK_JOBS) signoff-steps
	$(MAKE) signoff-summary

signoff-build:
	$(MAKE) -j$(SIGNOFF_BUILD_JOBS) $(SIGNOFF_TARGETS)

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# one step: its command's log and verdict
define signoff_step
signoff-step-$(1): $(2)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@rm -f $(SIGNOFF_STEPS_DIR)/$(1).result
	@start=$$$$(date +%s); \
	  if $(3) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$$$verdict $(1) $$$$(( $$$$(date +%s) - start )) s" > $(SIGNOFF_STEPS_DIR)/$(1).result; \
	  cat $(SIGNOFF_STEPS_DIR)/$(1).result
endef

# The top's levels check reads both partitions' own runs, and the summed drop all three.
$(eval $(call signoff_step,signoff-bev_mapper,,$(SIGNOFF) run signoff/bev_mapper.toml --out $(SIGNOFF_DIR)/bev_mapper))
$(eval $(call signoff_step,signoff-bev_bank,,$(SIGNOFF) run signoff/bev_bank.toml --out $(SIGNOFF_DIR)/bev_bank))
$(eval $(call signoff_step,signoff-$(TOP),signoff-step-signoff-bev_mapper signoff-step-signoff-bev_bank,\
  $(SIGNOFF) run signoff/$(TOP).toml --out $(SIGNOFF_DIR)/$(TOP)))
$(foreach level,$(LEVELS),$(eval $(call signoff_step,scan-$(level),,$(MAKE) check-scan-$(level) SCAN_STAGE=final)))
$(eval $(call signoff_step,xsim,,$(MAKE) check-xsim))
$(eval $(call signoff_step,slvt,,$(MAKE) check-slvt SLVT_STAGE=final))
$(foreach level,$(PARTITIONS),$(eval $(call signoff_step,utilization-$(level),,$(MAKE) check_final-$(level))))
$(eval $(call signoff_step,top-loads,,$(MAKE) check-top-loads))
$(eval $(call signoff_step,ir,signoff-step-signoff-$(TOP),$(MAKE) check-ir))
$(eval $(call signoff_step,flat-slack,,$(MAKE) -j$(SIGNOFF_CHECK_JOBS) check-flat FLAT_JUDGED=slack))
$(eval $(call signoff_step,flat-skew,signoff-step-flat-slack,$(MAKE) check-flat FLAT_JUDGED=skew))

# revision 2, the top of flow/round_even.mk on the same partitions
# Its own checks are revision 1's rules on revision 2's files. Its top scan waits for
# revision 1's, which writes the partitions' chain lists that both read, and its flat
# timing for revision 1's, so that one set of flat sessions runs at a time.
RE_FLAT = FLAT_DIR=$(RE_FLAT_DIR) FLAT_FROM_$(TOP)=$(RE_TOP)

$(eval $(call signoff_step,signoff-$(RE),signoff-step-signoff-bev_mapper signoff-step-signoff-bev_bank,\
  $(SIGNOFF) run signoff/$(RE).toml --out $(SIGNOFF_DIR)/$(RE)))
$(eval $(call signoff_step,scan-round-even,signoff-step-scan-$(TOP),\
  $(MAKE) check-scan-$(TOP) SCAN_STAGE=final SCAN_ODB_$(TOP)=$(RE_TOP)/final.odb SCAN_DIR_$(TOP)=$(RE_CHECKS_DIR)))
$(eval $(call signoff_step,xsim-round-even,,$(MAKE) check-xsim XSIM_RTL_FILES="$(RE_RTL_FILES)" XSIM_DIR=$(RE_CHECKS_DIR)/xsim))
$(eval $(call signoff_step,slvt-round-even,,\
  $(MAKE) check-slvt SLVT_STAGE=final SLVT_FROM=$(RE_FROM) SLVT_LEVELS="$(PARTITIONS) $(RE)" SLVT_DIR=$(RE_CHECKS_DIR)/slvt))
$(eval $(call signoff_step,top-loads-round-even,,\
  $(MAKE) check-top-loads TOP_LOADS_ODB=$(RE_TOP)/final.odb TOP_LOADS_DIR=$(RE_CHECKS_DIR)/top_loads))
$(eval $(call signoff_step,ir-round-even,signoff-step-signoff-$(RE),$(MAKE) check-ir IR_TOP_REPORT=$(SIGNOFF_DIR)/$(RE)/report.json))
$(eval $(call signoff_step,flat-slack-round-even,signoff-step-flat-slack,\
  $(MAKE) -j$(SIGNOFF_CHECK_JOBS) check-flat FLAT_JUDGED=slack $(RE_FLAT)))
$(eval $(call signoff_step,flat-skew-round-even,signoff-step-flat-slack-round-even,$(MAKE) check-flat FLAT_JUDGED=skew $(RE_FLAT)))
$(eval $(call signoff_step,round-even-slack,signoff-step-signoff-$(TOP) signoff-step-signoff-$(RE),$(MAKE) check-round-even-slack))

# one line a step; a step without a verdict counts as failed
signoff-summary:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_STEPS_DIR)/$$step.result ]; then cat $(SIGNOFF_STEPS_DIR)/$$step.result; \
	  else echo "FAIL $$step: no verdict"; failed=1; fi; \
	  grep -q '^PASS' $(SIGNOFF_STEPS_DIR)/$$step.result 2>/dev/null || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

# utilization and the plan's other figures on a partition's final database
define final_check_rules
check_final-$(1): $(BUILD)/$(1)/final.odb
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).func.sdc CHECK_STAGE=final \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/check_plan_final.log flow/check_plan.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call final_check_rules,$(level))))

# flat timing of the routed levels, judged: slack at every corner and mode, the skew
# targets, or both
FLAT_JUDGED ?= all
check-flat: $(FLAT_REPORTS)
	$(TCLSH) flow/checks/flat_verdict.tcl $(FLAT_JUDGED) $(FLAT_REPORTS)
