# revision 2's bench on RTL that it must reject
VERILATOR ?= verilator
RE_BENCH_DIR := $(RE_DIR)/bench_cases
RE_BENCH_MUTANTS := always_cleared never_cleared bit1_cleared
RE_BENCH_CASES := revision1 $(RE_BENCH_MUTANTS) revision2
RE_BENCH_CELLS := flow/checks/fakeram_256x128.sv tests/cases/round_even/clock_gate_cell.sv
RE_BENCH_FILES := $(RE_SRC)/model/bev_model_pkg.sv $(RE_SRC)/tb/bev_fuser_tb.sv
RE_BENCH_PERIOD := 0.9434

# The bench's initial block becomes a single C++ file of about 16 MB, which takes five
# minutes to compile at -O1 and under one at -O0. The tie run takes a second either way.
RE_VERILATOR := $(VERILATOR) --binary --timing -j $(NUM_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module bev_fuser_tb -o bench

.PHONY: check-negative-round-even-bench

# case sources
RE_BENCH_RTL_revision1 := rtl
RE_BENCH_RTL_revision2 := $(RE_SRC)/rtl
$(foreach mutant,$(RE_BENCH_MUTANTS),$(eval RE_BENCH_RTL_$(mutant) := $(RE_SRC)/rtl))
$(foreach mutant,$(RE_BENCH_MUTANTS),$(eval RE_BENCH_PATCH_$(mutant) := tests/cases/round_even/$(mutant).patch))

define re_bench_case
$(RE_BENCH_DIR)/stamps/$(1): FORCE | $(RE_SRC)/design.json
	$$(call content_stamp,$(addprefix $(RE_BENCH_RTL_$(1))/,$(notdir $(RTL_FILES))) $(RE_BENCH_PATCH_$(1)) $(RE_BENCH_FILES) $(RE_BENCH_CELLS))

$(RE_BENCH_DIR)/$(1)/obj/bench: $(RE_BENCH_DIR)/stamps/$(1)
	rm -rf $(RE_BENCH_DIR)/$(1)
	mkdir -p $(RE_BENCH_DIR)/$(1)
	cp -r $(RE_BENCH_RTL_$(1)) $(RE_BENCH_DIR)/$(1)/rtl
	$(if $(RE_BENCH_PATCH_$(1)),patch -p1 -s -d $(RE_BENCH_DIR)/$(1) < $(RE_BENCH_PATCH_$(1)))
	$(RE_VERILATOR) --Mdir $(RE_BENCH_DIR)/$(1)/obj $(RE_BENCH_CELLS) $(addprefix $(RE_BENCH_DIR)/$(1)/,$(RTL_FILES)) \
	  $(RE_BENCH_FILES) > $(RE_BENCH_DIR)/$(1)/build.log 2>&1 || \
	  { grep '%Error' $(RE_BENCH_DIR)/$(1)/build.log | head -20; echo "the $(1) bench did not build"; exit 1; }
endef

$(foreach case,$(RE_BENCH_CASES),$(eval $(call re_bench_case,$(case))))

# The builds run one after another, so that no more than NUM_THREADS compile at once.
.NOTPARALLEL: check-negative-round-even-bench

# A catch is a run that ends normally with the tie checks' own failing lines. A crash, a
# time-out, or a failure from elsewhere in the bench fails the target.
check-negative-round-even-bench: $(foreach case,$(RE_BENCH_CASES),$(RE_BENCH_DIR)/$(case)/obj/bench)
	for case in $(RE_BENCH_CASES); do \
	  timeout 120 $(RE_BENCH_DIR)/$$case/obj/bench +test=ties +period_ns=$(RE_BENCH_PERIOD) \
	    > $(RE_BENCH_DIR)/$$case/ties.log 2>&1 || \
	    { tail -5 $(RE_BENCH_DIR)/$$case/ties.log; echo "the $$case run crashed or timed out"; exit 1; }; \
	done
	@for case in revision1 $(RE_BENCH_MUTANTS); do \
	  log=$(RE_BENCH_DIR)/$$case/ties.log; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL: ties: .*, channel [0-9]*, sum' $$log; then \
	    tail -5 $$log; echo "not caught by the tie cases: $$case"; exit 1; \
	  fi; \
	  echo "caught: $$case, $$(grep -c '^BENCH FAIL: ties: ' $$log) tie lines, first $$(grep -m1 '^BENCH FAIL: ties: .*, channel' $$log)"; \
	done
	@grep '^BENCH FAIL: ties: ID reads' $(RE_BENCH_DIR)/revision1/ties.log || \
	  { echo "revision 1's ID was not caught"; exit 1; }
	@if grep -q 'BENCH FAIL' $(RE_BENCH_DIR)/revision2/ties.log || \
	    [ "$$(grep '^BENCH' $(RE_BENCH_DIR)/revision2/ties.log | tail -1)" != "BENCH PASS" ]; then \
	  tail -5 $(RE_BENCH_DIR)/revision2/ties.log; echo "revision 2 fails its own bench"; exit 1; \
	fi
	@echo "check-negative-round-even-bench: revision 1 and $(words $(RE_BENCH_MUTANTS)) tie mutants caught, revision 2 passes"
