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
.PHONY: check-scripts check-xsim check-slvt check-ir check-top-loads $(addprefix check-scan-,$(LEVELS))
check-scripts: check $(addprefix check-scan-,$(LEVELS)) check-xsim check-slvt check-ir

# cell models in every threshold flavor
# The kit gives RVT models only, and the flavors differ in timing alone.
$(CHECKS_DIR)/cells/asap7.v:
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  for file in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	  done; \
	done > $@.$$$$.new && mv $@.$$$$.new $@

# scan shift through every chain of a level's netlist
# SCAN_ODB_LEVEL and SCAN_DIR_LEVEL put another database of the level to the test. The
# top's folder must lie beside the partitions', whose chain lists its walk reads.
$(foreach level,$(LEVELS),$(eval SCAN_ODB_$(level) ?= $(BUILD)/$(level)/$(SCAN_STAGE).odb))
$(foreach level,$(LEVELS),$(eval SCAN_DIR_$(level) ?= $(CHECKS_DIR)/$(level)))

define scan_check_rules
$(SCAN_DIR_$(1))/scan_chains_pkg.sv $(SCAN_DIR_$(1))/scan_chains.txt $(SCAN_DIR_$(1))/$(1).v &: \
  $(SCAN_ODB_$(1)) flow/checks/scan_chains.tcl \
  $(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$(CHECKS_DIR)/$(level)/scan_chains_pkg.sv))
	@mkdir -p $(SCAN_DIR_$(1))
	LEVEL=$(1) WORK_DIR=$(SCAN_DIR_$(1)) ODB=$(SCAN_ODB_$(1)) \
	  $(OPENROAD_RUN) -log $(SCAN_DIR_$(1))/scan_chains.log flow/checks/scan_chains.tcl

check-scan-$(1): $(SCAN_DIR_$(1))/scan_chains_pkg.sv $(CHECK_MODELS)
	$$(call compile_checked,$(SCAN_DIR_$(1))/scan_shift.vvp,-s scan_shift_tb \
	  $(SCAN_DIR_$(1))/scan_chains_pkg.sv flow/checks/scan_shift_tb.sv $(SCAN_DIR_$(1))/$(1).v \
	  $(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$(CHECKS_DIR)/$(level)/$(level).v)) $(CHECK_MODELS))
	timeout $(SIMULATION_TIMEOUT) $(VVP) -n $(SCAN_DIR_$(1))/scan_shift.vvp
endef

$(foreach level,$(LEVELS),$(eval $(call scan_check_rules,$(level))))

# four-state reset simulation of the RTL top
XSIM_RTL_FILES ?= $(RTL_FILES)
XSIM_DIR ?= $(CHECKS_DIR)/xsim
check-xsim: $(CHECK_MODELS)
	$(call compile_checked,$(XSIM_DIR)/reset_xsim.vvp,-s reset_xsim_tb $(XSIM_RTL_FILES) $(CHECK_MODELS) flow/checks/reset_xsim_tb.sv)
	timeout $(SIMULATION_TIMEOUT) $(VVP) -n $(XSIM_DIR)/reset_xsim.vvp

# SLVT share of each level, placed where it has been placed
SLVT_FROM ?= $(BUILD)
SLVT_LEVELS ?= $(LEVELS)
SLVT_DIR ?= $(CHECKS_DIR)/slvt
check-slvt: $(foreach level,$(SLVT_LEVELS),$(SLVT_FROM)/$(level)/synth.v)
	@mkdir -p $(SLVT_DIR)
	BUILD_DIR=$(SLVT_FROM) WORK_DIR=$(SLVT_DIR) LEVELS="$(SLVT_LEVELS)" \
	  $(OPENROAD_RUN) -log $(SLVT_DIR)/slvt_share.log flow/checks/slvt_share.tcl

# every output of the top's own cells drives a load
TOP_LOADS_ODB ?= $(BUILD)/$(TOP)/final.odb
TOP_LOADS_DIR ?= $(CHECKS_DIR)/top_loads
check-top-loads: $(TOP_LOADS_ODB)
	@mkdir -p $(TOP_LOADS_DIR)
	LEVEL=$(TOP) OUT_DIR=$(TOP_LOADS_DIR) ODB=$< WORK_DIR=$(TOP_LOADS_DIR) BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) -log $(TOP_LOADS_DIR)/top_loads.log flow/checks/top_loads.tcl

# static IR drop of the top and each partition together, from their sign-off reports
check-ir:
	$(TCLSH) flow/checks/ir_sum.tcl $(IR_TOP_REPORT) $(IR_PARTITION_REPORTS)

# revision 2 (flow/round_even.mk), whose own checks are the rules above on its files
# Its finished files are named through RE_FROM, the folder that holds $(RE). Given as an
# absolute path (RE_FROM=$PWD/build), it checks a revision 2 that is already built
# without make checking or rebuilding its stages, as FLAT_FROM does for flat timing.
RE_FROM ?= $(BUILD)
RE_TOP := $(RE_FROM)/$(RE)
RE_CHECKS_DIR := $(CHECKS_DIR)/$(RE)

# revision 2's setup at SS and hold at FF in each mode, no more than 2% of the period
# below revision 1's of the same build
.PHONY: check-round-even-slack
check-round-even-slack:
	$(PYTHON) flow/checks/round_even_slack.py $(SIGNOFF_DIR)/$(TOP)/report.json $(SIGNOFF_DIR)/$(RE)/report.json

# DRC markers of a level's sign-off run by layer and rule, and by what they lie on
DRC_LEVEL ?= $(TOP)
.PHONY: drc-markers
drc-markers:
	@test -f $(BUILD)/$(DRC_LEVEL)/final.odb || { echo "drc_markers: FAIL: no database $(BUILD)/$(DRC_LEVEL)/final.odb"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/drc
	ODB=$(BUILD)/$(DRC_LEVEL)/final.odb PLACES=$(CHECKS_DIR)/drc/$(DRC_LEVEL).places.txt PARTITIONS="$(PARTITIONS)" \
	  $(OPENROAD_RUN) -log $(CHECKS_DIR)/drc/$(DRC_LEVEL).places.log flow/checks/drc_places.tcl
	$(PYTHON) flow/checks/drc_markers.py $(SIGNOFF_DIR)/$(DRC_LEVEL) $(CHECKS_DIR)/drc/$(DRC_LEVEL).places.txt

# each own check on a bad input, which it must reject
NEGATIVE_DIR := $(CHECKS_DIR)/negative
EXPECT_FAIL := flow/checks/expect_fail.sh
CASES := tests/cases

.PHONY: check-negative check-negative-ir check-negative-drc check-negative-flat check-negative-flat-verdict check-negative-slvt check-negative-xsim check-negative-scan check-negative-top-loads
check-negative: check-negative-ir check-negative-drc check-negative-flat check-negative-flat-verdict check-negative-slvt check-negative-xsim check-negative-scan check-negative-top-loads \
  check-negative-view check-negative-round-even

# the view's arc writer on good cases, a view rewritten twice, and figures, edges or
# slew figures that are unparsed, short, half, extra, miscounted, on falling slews, far
# from the arc or meant for a table; the tables also load in OpenSTA
ARC_CASES := $(CASES)/view_arcs
ARC_RUN = $(PYTHON) flow/view_arcs.py $(NEGATIVE_DIR)/arcs/tiny.lib $(ARC_CASES)/$(1).arcs $(ARC_CASES)/$(2).edges \
  $(ARC_CASES)/$(3).slews
.PHONY: check-negative-arcs
check-negative: check-negative-arcs
check-negative-arcs:
	@mkdir -p $(NEGATIVE_DIR)/arcs
	cp $(ARC_CASES)/tiny.lib $(NEGATIVE_DIR)/arcs/tiny.lib
	$(call ARC_RUN,tiny,tiny,tiny)
	grep -q 'values("-63.50000, -58.50000", \\' $(NEGATIVE_DIR)/arcs/tiny.lib
	grep -q '"-68.50000, -61.50000");' $(NEGATIVE_DIR)/arcs/tiny.lib
	grep -q 'values("118.25000, 114.25000", \\' $(NEGATIVE_DIR)/arcs/tiny.lib
	grep -q 'values("129.72222, 141.82222, 185.62222", \\' $(NEGATIVE_DIR)/arcs/tiny.lib
	grep -q '"132.72222, 144.82222, 188.62222");' $(NEGATIVE_DIR)/arcs/tiny.lib
	echo 'read_liberty $(NEGATIVE_DIR)/arcs/tiny.lib' > $(NEGATIVE_DIR)/arcs/read.tcl
	$(STA) -no_init -no_splash -exit $(NEGATIVE_DIR)/arcs/read.tcl > $(NEGATIVE_DIR)/arcs/read.log 2>&1
	! grep -i 'error\|warning' $(NEGATIVE_DIR)/arcs/read.log
	$(EXPECT_FAIL) 'tiny.lib was rewritten before' $(call ARC_RUN,tiny,tiny,tiny)
	cp $(ARC_CASES)/tiny.lib $(NEGATIVE_DIR)/arcs/tiny.lib
	$(call ARC_RUN,path_delay,tiny,tiny)
	grep -q 'values("-78.40000, -78.40000", \\' $(NEGATIVE_DIR)/arcs/tiny.lib
	cp $(ARC_CASES)/tiny.lib $(NEGATIVE_DIR)/arcs/tiny.lib
	$(EXPECT_FAIL) 'first din hold fall' $(call ARC_RUN,short,tiny,tiny)
	$(EXPECT_FAIL) 'first dnone clock rise' $(call ARC_RUN,extra,tiny,tiny)
	$(EXPECT_FAIL) '1 figures name no arc' $(call ARC_RUN,extra,tiny,extra)
	$(EXPECT_FAIL) 'garbled.arcs:2: no number' $(call ARC_RUN,garbled,tiny,tiny)
	$(EXPECT_FAIL) 'dout clock rise: the figure 549.00 ps lies' $(call ARC_RUN,far,tiny,tiny)
	$(EXPECT_FAIL) 'no plain max rise arrival at clk' $(call ARC_RUN,tiny,short,tiny)
	$(EXPECT_FAIL) 'no max rise slew at clk' $(call ARC_RUN,tiny,noslew,tiny)
	$(EXPECT_FAIL) 'first din hold fall' $(call ARC_RUN,tiny,tiny,short)
	$(EXPECT_FAIL) 'din hold fall lacks its plain figures' $(call ARC_RUN,tiny,tiny,half)
	$(EXPECT_FAIL) 'count.slews:7: line not understood' $(call ARC_RUN,tiny,tiny,count)
	$(EXPECT_FAIL) 'falling.slews:3: slews not rising' $(call ARC_RUN,tiny,tiny,falling)
	$(EXPECT_FAIL) 'garbled.slews:9: values not understood' $(call ARC_RUN,tiny,tiny,garbled)
	cp $(ARC_CASES)/tiny_table.lib $(NEGATIVE_DIR)/arcs/tiny.lib
	$(EXPECT_FAIL) 'din: setup rise_constraint is a table' $(call ARC_RUN,tiny,tiny,tiny)

# the ECO's pin access procedures (flow/pin_access.tcl) on a small placement of kit
# cells: a clean legalisation, a missing pin cleared by padding the new cell beside it,
# a missing pin with no new cell near, one left after three rounds, a cell whose pin
# has no access point at all, and a route with the gcell grid moved, the router's
# DRT-1231 stop, another stop and no gcell grid (stand-ins for the pin access step and
# the router in all but the first and the fifth case); then the ECO route's runs again
# with the grid moved, with a stand-in for OpenROAD (run_route.sh)
PIN_ACCESS_RUN = env CASE=$(1) REPORT=$(NEGATIVE_DIR)/pin_access/$(1).rpt DRC_REPORT=$(NEGATIVE_DIR)/pin_access/$(1).drc \
  $(OPENROAD) -no_init -no_splash -threads 2 -exit $(CASES)/pin_access/run.tcl
.PHONY: check-negative-pin-access
check-negative: check-negative-pin-access
check-negative-pin-access:
	@mkdir -p $(NEGATIVE_DIR)/pin_access
	$(call PIN_ACCESS_RUN,good) | grep 'PIN-ACCESS-CASE-OK good'
	$(call PIN_ACCESS_RUN,repaired) | grep 'PIN-ACCESS-CASE-OK repaired'
	$(call PIN_ACCESS_RUN,router_shift) | grep 'PIN-ACCESS-CASE-OK router_shift'
	$(EXPECT_FAIL) 'FLW-0216.*u_far/A has no access point, and no new cell' $(call PIN_ACCESS_RUN,no_new_cell)
	$(EXPECT_FAIL) 'FLW-0217.*1 pins without an access point after three rounds of placement: u_old/SI' $(call PIN_ACCESS_RUN,unrepaired)
	$(EXPECT_FAIL) 'FLW-0230.*pin_access failed: DRT-0073' $(call PIN_ACCESS_RUN,unreachable)
	$(EXPECT_FAIL) 'FLW-0219.*stopped on u_old/SI \(DRT-1231\) with the gcell grid moved by 0 gcells' $(call PIN_ACCESS_RUN,router_stop)
	$(EXPECT_FAIL) 'DRT-0009.*some other stop' $(call PIN_ACCESS_RUN,router_other)
	$(EXPECT_FAIL) 'FLW-0219.*needs a gcell grid' $(call PIN_ACCESS_RUN,no_grid)
	$(CASES)/pin_access/run_route.sh $(NEGATIVE_DIR)/pin_access/route

# the ECO's slew and capacitance repair of its changed nets (eco_repair_changed_nets,
# flow/round_even/common.tcl) on a small placement of kit cells whose new XOR drives its
# OR4 130 um away: repaired within the margin, with the unchanged cells and net left as
# they were; a stand-in repair that does nothing, as eco_place was before, is caught
ECO_REPAIR_RUN = env CASE=$(1) OUT_DIR=$(NEGATIVE_DIR)/eco_repair $(OPENROAD) -no_init -no_splash -threads 2 -exit $(CASES)/eco_repair/run.tcl
.PHONY: check-negative-eco-repair
check-negative: check-negative-eco-repair
check-negative-eco-repair:
	@mkdir -p $(NEGATIVE_DIR)/eco_repair
	$(call ECO_REPAIR_RUN,mended) | grep 'ECO-REPAIR-CASE-OK mended'
	$(EXPECT_FAIL) 'FLW-0224.*x0_y \(slew' $(call ECO_REPAIR_RUN,stand_in)

# the global route stage's route step (route_from_placement, flow/pin_access.tcl) on
# one small placement from two databases whose access points differ by an earlier
# orientation of one cell: access points and guides the same from both; the route on
# the access points as the database holds them, as the stage ran before, is caught
.PHONY: check-negative-guides
check-negative: check-negative-guides
check-negative-guides:
	$(CASES)/guides/run.sh $(NEGATIVE_DIR)/guides | grep 'access points and guides the same'
	$(EXPECT_FAIL) 'access points differ between the two databases' $(CASES)/guides/run.sh $(NEGATIVE_DIR)/guides_stand_in stand_in

check-negative-ir:
	$(EXPECT_FAIL) 'FAIL: .*bad.json' $(TCLSH) flow/checks/ir_sum.tcl $(CASES)/ir/top.json $(CASES)/ir/bad.json
	$(EXPECT_FAIL) 'the ir check was not run' $(TCLSH) flow/checks/ir_sum.tcl $(CASES)/ir/top.json $(CASES)/ir/notrun.json
	$(EXPECT_FAIL) 'no ir_drop_pct figure' $(TCLSH) flow/checks/ir_sum.tcl $(CASES)/ir/top.json $(CASES)/ir/nofig.json
	$(EXPECT_FAIL) 'over 3.0%' $(TCLSH) flow/checks/ir_sum.tcl $(CASES)/ir/top.json $(CASES)/ir/bank.json $(CASES)/ir/mapper_over.json
	$(EXPECT_FAIL) 'no report' $(TCLSH) flow/checks/ir_sum.tcl $(CASES)/ir/missing.json $(CASES)/ir/bank.json
	$(EXPECT_FAIL) "ir_drop_pct of worst is 'n/a'" $(TCLSH) flow/checks/ir_sum.tcl $(CASES)/ir/top.json $(CASES)/ir/badvalue.json

# marker lists that are unparsed, short or missing, and a run without drc
check-negative-drc:
	$(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/good $(CASES)/drc/good/places.txt
	$(EXPECT_FAIL) "violations.txt:4: not 'RULE X0 Y0 X1 Y1'" $(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/unparsed
	$(EXPECT_FAIL) 'holds 1 judged and 4 unjudged markers, the report 1 and 5' $(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/miscount
	$(EXPECT_FAIL) 'the drc check was not run' $(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/notrun
	$(EXPECT_FAIL) 'no marker list' $(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/nomarkers
	$(EXPECT_FAIL) 'no report' $(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/missing
	$(EXPECT_FAIL) "badplaces.txt:1: not 'CLASS NAME" $(PYTHON) flow/checks/drc_markers.py $(CASES)/drc/good $(CASES)/drc/badplaces.txt

# a netlist that is missing, and levels that are empty modules
check-negative-flat:
	@mkdir -p $(NEGATIVE_DIR)
	$(EXPECT_FAIL) 'FLAT-ERROR FLAT_NETLISTS: no readable file' env FLOW_DIR=$(CURDIR)/flow FLAT_CORNER=slow FLAT_MODE=func \
	  FLAT_REPORT=$(NEGATIVE_DIR)/flat_missing.rpt FLAT_NETLISTS="bev_fuser=$(CASES)/flat/missing.v bev_mapper=$(CASES)/flat/missing.v bev_bank=$(CASES)/flat/missing.v" \
	  FLAT_SPEFS="bev_fuser=$(CASES)/flat/empty_levels.v bev_mapper=$(CASES)/flat/empty_levels.v bev_bank=$(CASES)/flat/empty_levels.v" \
	  $(STA) -no_init -no_splash -exit flow/flat_timing.tcl
	$(EXPECT_FAIL) 'FLAT-ERROR u_mapper is not an instance of bev_mapper' env FLOW_DIR=$(CURDIR)/flow FLAT_CORNER=slow FLAT_MODE=func \
	  FLAT_REPORT=$(NEGATIVE_DIR)/flat_empty.rpt FLAT_NETLISTS="bev_fuser=$(CASES)/flat/empty_levels.v bev_mapper=$(CASES)/flat/empty_levels.v bev_bank=$(CASES)/flat/empty_levels.v" \
	  FLAT_SPEFS="bev_fuser=$(CASES)/flat/empty_levels.v bev_mapper=$(CASES)/flat/empty_levels.v bev_bank=$(CASES)/flat/empty_levels.v" \
	  $(STA) -no_init -no_splash -exit flow/flat_timing.tcl

# flat timing reports with a hold miss, a skew over target, a missing section or figure,
# and a boundary figure that leaves out a link or miscounts them
FLAT_VERDICT_CASES := $(CASES)/flat_verdict
check-negative-flat-verdict:
	$(TCLSH) flow/checks/flat_verdict.tcl all $(FLAT_VERDICT_CASES)/pass.rpt
	$(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/skew.rpt
	$(EXPECT_FAIL) 'judge slack, skew or all' $(TCLSH) flow/checks/flat_verdict.tcl $(FLAT_VERDICT_CASES)/pass.rpt
	$(EXPECT_FAIL) 'hold slack -0.2 ps' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/hold.rpt
	$(EXPECT_FAIL) 'register arrival 60.8 ps, over target' $(TCLSH) flow/checks/flat_verdict.tcl skew $(FLAT_VERDICT_CASES)/arrival.rpt
	$(EXPECT_FAIL) 'boundary skew 73.6 ps at psum bank2-bank3, over target' $(TCLSH) flow/checks/flat_verdict.tcl all $(FLAT_VERDICT_CASES)/skew.rpt
	$(EXPECT_FAIL) 'the boundary figure 34.4 ps is not the worst link, reset top-mapper at 39.4 ps' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/omitted.rpt
	$(EXPECT_FAIL) 'the boundary figure counts 4 links, the section has 3 rows' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/miscount.rpt
	$(EXPECT_FAIL) 'incomplete, no end section' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/incomplete.rpt
	$(EXPECT_FAIL) 'no boundary skew line' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/noskew.rpt
	$(EXPECT_FAIL) 'no setup slack line' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/unparsed.rpt
	$(EXPECT_FAIL) 'no report' $(TCLSH) flow/checks/flat_verdict.tcl slack $(FLAT_VERDICT_CASES)/missing.rpt

# the top's final database with the loads of one cell cut
check-negative-top-loads: $(BUILD)/$(TOP)/final.odb
	@mkdir -p $(NEGATIVE_DIR)/top_loads
	LEVEL=$(TOP) OUT_DIR=$(NEGATIVE_DIR)/top_loads ODB=$< CUT_ODB=$(NEGATIVE_DIR)/top_loads/cut.odb BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) $(CASES)/top_loads/cut_load.tcl
	$(EXPECT_FAIL) 'outputs of the top.s own cells drive nothing' env LEVEL=$(TOP) OUT_DIR=$(NEGATIVE_DIR)/top_loads \
	  ODB=$(NEGATIVE_DIR)/top_loads/cut.odb WORK_DIR=$(NEGATIVE_DIR)/top_loads BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) flow/checks/top_loads.tcl

# a netlist with three SLVT cells of four
check-negative-slvt:
	@mkdir -p $(NEGATIVE_DIR)/slvt
	$(EXPECT_FAIL) 'levels over the SLVT share' env FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CASES)/slvt WORK_DIR=$(NEGATIVE_DIR)/slvt LEVELS=bev_bank \
	  $(OPENROAD_RUN) flow/checks/slvt_share.tcl

# the merge's output valid set to X by its reset
check-negative-xsim: $(CHECK_MODELS)
	@mkdir -p $(NEGATIVE_DIR)/xsim
	sed "s/out_valid <= 1'b0;/out_valid <= 1'bx;/" rtl/bev_radar_merge.sv > $(NEGATIVE_DIR)/xsim/bev_radar_merge.sv
	cmp -s rtl/bev_radar_merge.sv $(NEGATIVE_DIR)/xsim/bev_radar_merge.sv && { echo "the reset of out_valid was not found"; exit 1; } || true
	$(call compile_checked,$(NEGATIVE_DIR)/xsim/reset_xsim.vvp,-s reset_xsim_tb \
	  $(filter-out rtl/bev_radar_merge.sv,$(RTL_FILES)) $(NEGATIVE_DIR)/xsim/bev_radar_merge.sv $(CHECK_MODELS) flow/checks/reset_xsim_tb.sv)
	$(EXPECT_FAIL) 'FAIL: [0-9]+ unknown control output samples' timeout $(SIMULATION_TIMEOUT) $(VVP) -n $(NEGATIVE_DIR)/xsim/reset_xsim.vvp

# the bank's chains with a length one longer, and with chain 0's inversion flipped
check-negative-scan: $(CHECKS_DIR)/bev_bank/scan_chains_pkg.sv $(CHECK_MODELS)
	@mkdir -p $(NEGATIVE_DIR)/scan
	sed "0,/0: return \([0-9]*\);/s//0: return $$(( $$(sed -n 's/^ *0: return \([0-9]*\);/\1/p' $< | head -1) + 1 ));/" $< > $(NEGATIVE_DIR)/scan/length_pkg.sv
	awk '/chain_inverts/ {f=1} f && /0: return/ && !done {sub(/return [01]/, /return 1/ ? "return 0" : "return 1"); done=1} {print}' $< > $(NEGATIVE_DIR)/scan/inverts_pkg.sv
	for case in length inverts; do \
	  cmp -s $< $(NEGATIVE_DIR)/scan/$${case}_pkg.sv && { echo "case $$case left the chains unchanged"; exit 1; }; \
	  $(IVERILOG) -g2012 -o $(NEGATIVE_DIR)/scan/$$case.vvp -s scan_shift_tb $(NEGATIVE_DIR)/scan/$${case}_pkg.sv flow/checks/scan_shift_tb.sv \
	    $(CHECKS_DIR)/bev_bank/bev_bank.v $(CHECK_MODELS) 2> $(NEGATIVE_DIR)/scan/$$case.log || exit 1; \
	  $(EXPECT_FAIL) 'FAIL: [0-9]+ scan_out samples differ' timeout $(SIMULATION_TIMEOUT) $(VVP) -n $(NEGATIVE_DIR)/scan/$$case.vvp || exit 1; \
	done

# revision 2: its slack against revision 1's on reports 3% of the period lower and on
# unusable ones, and each of its own checks, called as its step calls it, on a bad
# input (the merge's out_valid set to X by its reset, a netlist with three SLVT cells
# of four, a database with the loads of one cell cut or scan_in[0] left open, a summed
# drop over 3%, and a top that is an empty module)
RE_SLACK_CASES := $(CASES)/round_even_slack
RE_SLACK_RUN = $(PYTHON) flow/checks/round_even_slack.py $(RE_SLACK_CASES)/$(1).json $(RE_SLACK_CASES)/$(2).json
RE_NEGATIVE_DIR := $(NEGATIVE_DIR)/$(RE)
RE_NEGATIVE_CHECKS := slack xsim slvt top-loads scan ir flat bench

.PHONY: check-negative-round-even $(addprefix check-negative-round-even-,$(RE_NEGATIVE_CHECKS))
check-negative-round-even: $(addprefix check-negative-round-even-,$(RE_NEGATIVE_CHECKS))

check-negative-round-even-slack:
	$(call RE_SLACK_RUN,revision1,revision2)
	$(EXPECT_FAIL) 'setup_slack_func_SS_ns of revision 2 is \+42.3 ps, 28.3 ps below' $(call RE_SLACK_RUN,revision1,setup_low)
	$(EXPECT_FAIL) 'hold_slack_shift_FF_ns of revision 2 is -20.0 ps, 28.3 ps below' $(call RE_SLACK_RUN,revision1,hold_low)
	$(EXPECT_FAIL) 'no hold_slack_shift_FF_ns figure' $(call RE_SLACK_RUN,revision1,no_figure)
	$(EXPECT_FAIL) "setup_slack_shift_SS_ns is 'n/a'" $(call RE_SLACK_RUN,revision1,bad_value)
	$(EXPECT_FAIL) 'the slack check was not run' $(call RE_SLACK_RUN,revision1,not_run)
	$(EXPECT_FAIL) 'not of the same build' $(call RE_SLACK_RUN,revision1,other_build)
	$(EXPECT_FAIL) 'both reports are runs of bev_fuser' $(call RE_SLACK_RUN,revision1,revision1)
	$(EXPECT_FAIL) 'no report .*missing.json' $(call RE_SLACK_RUN,revision1,missing)

check-negative-round-even-xsim: $(RE_SRC)/design.json $(CHECK_MODELS)
	@mkdir -p $(RE_NEGATIVE_DIR)/xsim
	sed "s/out_valid <= 1'b0;/out_valid <= 1'bx;/" $(RE_SRC)/rtl/bev_radar_merge.sv > $(RE_NEGATIVE_DIR)/xsim/bev_radar_merge.sv
	cmp -s $(RE_SRC)/rtl/bev_radar_merge.sv $(RE_NEGATIVE_DIR)/xsim/bev_radar_merge.sv && { echo "the reset of out_valid was not found"; exit 1; } || true
	$(EXPECT_FAIL) 'FAIL: [0-9]+ unknown control output samples' $(MAKE) check-xsim XSIM_DIR=$(RE_NEGATIVE_DIR)/xsim \
	  XSIM_RTL_FILES="$(filter-out %/bev_radar_merge.sv,$(RE_RTL_FILES)) $(RE_NEGATIVE_DIR)/xsim/bev_radar_merge.sv"

check-negative-round-even-slvt:
	@mkdir -p $(RE_NEGATIVE_DIR)/slvt/from/$(RE)
	cp $(CASES)/slvt/bev_bank/synth.v $(RE_NEGATIVE_DIR)/slvt/from/$(RE)/synth.v
	$(EXPECT_FAIL) 'levels over the SLVT share' $(MAKE) check-slvt SLVT_STAGE=final SLVT_FROM=$(RE_NEGATIVE_DIR)/slvt/from \
	  SLVT_LEVELS=$(RE) SLVT_DIR=$(RE_NEGATIVE_DIR)/slvt

check-negative-round-even-top-loads: $(RE_TOP)/final.odb
	@mkdir -p $(RE_NEGATIVE_DIR)/top_loads
	LEVEL=$(TOP) OUT_DIR=$(RE_NEGATIVE_DIR)/top_loads ODB=$< CUT_ODB=$(RE_NEGATIVE_DIR)/top_loads/cut.odb BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) $(CASES)/top_loads/cut_load.tcl
	$(EXPECT_FAIL) 'outputs of the top.s own cells drive nothing' $(MAKE) check-top-loads \
	  TOP_LOADS_ODB=$(RE_NEGATIVE_DIR)/top_loads/cut.odb TOP_LOADS_DIR=$(RE_NEGATIVE_DIR)/top_loads

# The folder of the cut chain lies beside the partitions' chain lists, which the walk reads.
check-negative-round-even-scan: $(RE_TOP)/final.odb
	@mkdir -p $(RE_NEGATIVE_DIR)/scan
	LEVEL=$(TOP) OUT_DIR=$(RE_NEGATIVE_DIR)/scan ODB=$< CUT_ODB=$(RE_NEGATIVE_DIR)/scan/open_chain.odb BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) $(CASES)/scan/open_chain.tcl
	$(EXPECT_FAIL) 'chain 0 forks or stops after 0 elements' $(MAKE) check-scan-$(TOP) SCAN_STAGE=final \
	  SCAN_ODB_$(TOP)=$(RE_NEGATIVE_DIR)/scan/open_chain.odb SCAN_DIR_$(TOP)=$(CHECKS_DIR)/$(RE)_open_chain

check-negative-round-even-ir:
	$(EXPECT_FAIL) 'mapper_over.json worst: 3.20% over 3.0%' $(MAKE) check-ir IR_TOP_REPORT=$(CASES)/ir/top.json \
	  IR_PARTITION_REPORTS=$(CASES)/ir/mapper_over.json

check-negative-round-even-flat:
	@mkdir -p $(RE_NEGATIVE_DIR)/flat/empty
	cp $(CASES)/flat/empty_levels.v $(RE_NEGATIVE_DIR)/flat/empty/final.v
	cp $(CASES)/flat/empty_levels.v $(RE_NEGATIVE_DIR)/flat/empty/final.spef
	rm -f $(RE_NEGATIVE_DIR)/flat/slow_func.rpt
	$(EXPECT_FAIL) '^FLAT-ERROR u_mapper is not an instance of bev_mapper' $(MAKE) $(abspath $(RE_NEGATIVE_DIR))/flat/slow_func.rpt \
	  FLAT_DIR=$(abspath $(RE_NEGATIVE_DIR))/flat FLAT_FROM_$(TOP)=$(abspath $(RE_NEGATIVE_DIR))/flat/empty
