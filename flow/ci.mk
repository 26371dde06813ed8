# continuous integration
# Every signoff run gets its own folder, because a run empties the folder that it writes.
SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-early $(addprefix ci-function-,$(LEVELS) $(RE)) $(addprefix ci-early-,$(LEVELS))
# with the pin access procedures of the ECO and of the global route, and the ECO's slew
# repair, on their small cases (flow/checks.mk)
ci: ci-function ci-early check-negative-pin-access check-negative-guides check-negative-eco-repair

ci-function: $(addprefix ci-function-,$(LEVELS) $(RE))

# revision 2 is judged on its patched copy, which a clean checkout lacks
ci-function-$(RE): design-$(RE)

$(addprefix ci-function-,$(LEVELS) $(RE)): ci-function-%:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_$* \
	  > $(CI_DIR)/function_$*.log 2>&1 || { tail -40 $(CI_DIR)/function_$*.log; exit 1; }
	@tail -3 $(CI_DIR)/function_$*.log

ci-early: $(addprefix ci-early-,$(LEVELS))

# the bank is placed in CI, the mapper and the top are judged on their netlists
CI_EARLY_INPUT_bev_bank := $(BUILD)/bev_bank/place_global.odb
CI_EARLY_INPUT_bev_mapper := $(BUILD)/bev_mapper/synth.v
CI_EARLY_INPUT_bev_fuser := $(BUILD)/bev_fuser/synth.v

ci-early-bev_bank: check_global-bev_bank
ci-early-bev_mapper: synth-bev_mapper
ci-early-bev_fuser: synth-bev_fuser

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$*.toml --early $(CI_EARLY_INPUT_$*) --out $(CI_DIR)/early_$* \
	  > $(CI_DIR)/early_$*.log 2>&1 || { tail -40 $(CI_DIR)/early_$*.log; exit 1; }
	@tail -3 $(CI_DIR)/early_$*.log
