# Accuracy of theta against the true angle over every position, from the reference model
# (Hubli-BEV specification, section Azimuth). Not part of ci or signoff: about 2.7 hours of
# one core, run as THETA_SLICES slices side by side under make -j (18 minutes with -j12).
VERILATOR ?= verilator
THETA_DIR := $(BUILD)/theta_accuracy
THETA_SLICES := 32
THETA_ROWS := $(shell echo $$((262144 / $(THETA_SLICES))))
THETA_SLICE_IDS := $(shell seq 0 $$(($(THETA_SLICES) - 1)))
THETA_VERILATOR := $(VERILATOR) --binary -j $(NUM_THREADS) -MAKEFLAGS "OPT_FAST=-O2" -Wno-fatal -Wno-lint \
  -Wno-style --top-module theta_accuracy -o theta_accuracy

.PHONY: theta-accuracy

$(THETA_DIR)/stamps/build: FORCE
	$(call content_stamp,model/bev_model_pkg.sv model/theta_accuracy.sv)

$(THETA_DIR)/obj/theta_accuracy: $(THETA_DIR)/stamps/build
	rm -rf $(THETA_DIR)/obj $(THETA_DIR)/slices
	$(THETA_VERILATOR) --Mdir $(THETA_DIR)/obj model/bev_model_pkg.sv model/theta_accuracy.sv \
	  > $(THETA_DIR)/build.log 2>&1 || { grep '%Error' $(THETA_DIR)/build.log | head -20; exit 1; }

$(THETA_DIR)/slices/%.log: $(THETA_DIR)/obj/theta_accuracy
	@mkdir -p $(@D)
	$(THETA_DIR)/obj/theta_accuracy +y0=$$((-131072 + $* * $(THETA_ROWS))) +y1=$$((-131072 + ($* + 1) * $(THETA_ROWS))) \
	  > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(THETA_DIR)/report.txt: model/theta_accuracy.py $(foreach id,$(THETA_SLICE_IDS),$(THETA_DIR)/slices/$(id).log)
	$(PYTHON) model/theta_accuracy.py $(filter %.log,$^) > $@.part
	mv $@.part $@

theta-accuracy: $(THETA_DIR)/report.txt
	@cat $<
