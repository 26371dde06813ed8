CHECKS_DIR := $(BUILD)/checks
IVERILOG ?= iverilog
VVP ?= vvp
TCLSH ?= tclsh
SIMULATION_TIMEOUT ?= 3600
SCAN_STAGE ?= place
SIGNOFF_DIR ?= build/signoff
IR_TOP_REPORT ?= $(SIGNOFF_DIR)/$(TOP)/report.json
IR_PARTITION_REPORTS ?= $(foreach level,$(PARTITIONS),$(SIGNOFF_DIR)/$(level)/report.json)

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MODELS := $(CHECKS_DIR)/cells/asap7.v flow/checks/fakeram_256x128.sv

# iverilog, with the kit models' unsupported specify lines left out of the log on failure
define compile_checked
@mkdir -p $(dir $(1))
$(IVERILOG) -g2012 -o $(1) $(2) 2> $(1).log || \
  { grep -v 'sorry: ifnone with an edge-sensitive path' $(1).log; echo "Icarus could not compile $(1)"; exit 1; }
endef

# the plan checks (utilization, keep-outs, pins, chains) are the targets check-LEVEL
.PHONY: check-scripts check-xsim check-slvt check-ir $(addprefix check-scan-,$(LEVELS))
check-scripts: check $(addprefix check-scan-,$(LEVELS)) check-xsim check-slvt check-ir

# cell models in every threshold flavor
# The kit gives RVT models only, and the flavors differ in timing alone.
$(CHECKS_DIR)/cells/asap7.v:
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  for file in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	  done; \
	done > $@.new
	mv $@.new $@

# scan shift through every chain of a level's netlist
define scan_check_rules
$(CHECKS_DIR)/$(1)/scan_chains_pkg.sv $(CHECKS_DIR)/$(1)/scan_chains.txt $(CHECKS_DIR)/$(1)/$(1).v &: \
  $(BUILD)/$(1)/$(SCAN_STAGE).odb flow/checks/scan_chains.tcl \
  $(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$(CHECKS_DIR)/$(level)/scan_chains_pkg.sv))
	@mkdir -p $(CHECKS_DIR)/$(1)
	LEVEL=$(1) WORK_DIR=$(CHECKS_DIR)/$(1) ODB=$(BUILD)/$(1)/$(SCAN_STAGE).odb \
	  $(OPENROAD_RUN) -log $(CHECKS_DIR)/$(1)/scan_chains.log flow/checks/scan_chains.tcl

check-scan-$(1): $(CHECKS_DIR)/$(1)/scan_chains_pkg.sv $(CHECK_MODELS)
	$$(call compile_checked,$(CHECKS_DIR)/$(1)/scan_shift.vvp,-s scan_shift_tb \
	  $(CHECKS_DIR)/$(1)/scan_chains_pkg.sv flow/checks/scan_shift_tb.sv $(CHECKS_DIR)/$(1)/$(1).v \
	  $(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$(CHECKS_DIR)/$(level)/$(level).v)) $(CHECK_MODELS))
	timeout $(SIMULATION_TIMEOUT) $(VVP) -n $(CHECKS_DIR)/$(1)/scan_shift.vvp
endef

$(foreach level,$(LEVELS),$(eval $(call scan_check_rules,$(level))))

# four-state reset simulation of the RTL top
check-xsim: $(CHECK_MODELS)
	$(call compile_checked,$(CHECKS_DIR)/xsim/reset_xsim.vvp,-s reset_xsim_tb $(RTL_FILES) $(CHECK_MODELS) flow/checks/reset_xsim_tb.sv)
	timeout $(SIMULATION_TIMEOUT) $(VVP) -n $(CHECKS_DIR)/xsim/reset_xsim.vvp

# SLVT share of each level, placed where it has been placed
check-slvt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	@mkdir -p $(CHECKS_DIR)/slvt
	BUILD_DIR=$(BUILD) WORK_DIR=$(CHECKS_DIR)/slvt LEVELS="$(LEVELS)" \
	  $(OPENROAD_RUN) -log $(CHECKS_DIR)/slvt/slvt_share.log flow/checks/slvt_share.tcl

# static IR drop of the top and each partition together, from their sign-off reports
check-ir:
	$(TCLSH) flow/checks/ir_sum.tcl $(IR_TOP_REPORT) $(IR_PARTITION_REPORTS)
