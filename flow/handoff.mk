# hand-off of the signed-off levels, one folder a level, with a manifest

# The finished files are named through the build folder's absolute path, which no flow
# rule names, so make takes them as they are: a missing one stops the hand-off instead
# of being rebuilt, and no flow stage runs (see make -n handoff).
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FROM := $(abspath $(BUILD))

# HANDOFF_FROM_LEVEL names another folder of a level's finished files and
# HANDOFF_RECORD_LEVEL its sign-off record, as for revision 2's top below.
$(foreach level,$(LEVELS),$(eval HANDOFF_FROM_$(level) ?= $(HANDOFF_FROM)/$(level)))
$(foreach level,$(LEVELS),$(eval HANDOFF_RECORD_$(level) ?= $(SIGNOFF_DIR)/$(level)/report.json))
handoff_relative = $(patsubst $(CURDIR)/%,%,$(1))
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := .lef $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc))

# The hand-off's own sessions run in a mount namespace where an empty, read-only folder
# lies over the sign-off installation, so that a hand-off SDC that still needs it fails
# here as it would in the receiving flow. unshare needs root.
SIGNOFF_HOME := /opt/signoff
SIGNOFF_BUDGET_PROCS := $(SIGNOFF_HOME)/sdc.tcl
HANDOFF_HIDDEN = unshare --mount --propagation private sh -c 'mount -t tmpfs -o ro,size=4k hidden $(SIGNOFF_HOME) && exec "$$@"' hidden

.PHONY: handoff handoff-check picture $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-check-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))
handoff-check: $(addprefix handoff-check-,$(LEVELS))

define handoff_rules
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v $(HANDOFF_VIEWS) $(HANDOFF_SDCS))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_FROM_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_FROM_$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/$(1)/$(1)%: $(HANDOFF_FROM_$(1))/views/$(1)%
	@mkdir -p $$(@D)
	cp $$< $$@

# the top's manifest also holds the partitions' views that the top was built with
handoff-$(1): $$(HANDOFF_FILES_$(1)) $(if $(filter $(1),$(TOP)),$(addprefix handoff-,$(PARTITIONS)))
	SIGNOFF_DIR=$(SIGNOFF_DIR) HANDOFF_LEVEL_DIR=$(call handoff_relative,$(HANDOFF_FROM_$(1))) HANDOFF_RECORD=$(HANDOFF_RECORD_$(1)) \
	  $(PYTHON) flow/handoff_manifest.py $(1) $(HANDOFF_DIR)/$(1) $(if $(filter $(1),$(TOP)),$(PARTITIONS))
	@cat $(HANDOFF_DIR)/$(1)/MANIFEST.txt

# one session a corner and mode, each with its log; the top reads the partitions' folders
handoff-check-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(1)-$(corner)-$(mode)))

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(1)-$(corner)-$(mode))): handoff-check-$(1)-%: \
  $$(HANDOFF_FILES_$(1)) $(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$$(HANDOFF_FILES_$(level))))
	@rm -f $(HANDOFF_DIR)/$(1)/load_$$*.slack
	@LEVEL=$(1) LOAD_CORNER=$$(word 1,$$(subst -, ,$$*)) LOAD_MODE=$$(word 2,$$(subst -, ,$$*)) HANDOFF_DIR=$(HANDOFF_DIR) \
	  SIGNOFF_HOME=$(SIGNOFF_HOME) LOAD_SLACK_FILE=$(HANDOFF_DIR)/$(1)/load_$$*.slack \
	  $$(HANDOFF_HIDDEN) $(OPENROAD_RUN) -log $(HANDOFF_DIR)/$(1)/load_$$*.log flow/handoff_load.tcl > /dev/null || \
	  { grep -E 'ERROR|LOAD-FAIL' $(HANDOFF_DIR)/$(1)/load_$$*.log | tail -5; echo "load test failed: $(HANDOFF_DIR)/$(1)/load_$$*.log"; exit 1; }
	@tail -1 $(HANDOFF_DIR)/$(1)/load_$$*.log
.PHONY: $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(1)-$(corner)-$(mode)))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The hand-off SDCs, one a mode and corner: the signed-off constraints with each port
# budget's reference edge, which they take from the propagated clock at a register,
# written out as a number. flow/handoff_sdc.tcl refuses a construct it cannot translate.
HANDOFF_BLOCK_LIBS = $(if $(filter $(1),$(TOP)),$(foreach p,$(PARTITIONS),$(HANDOFF_FROM)/$(TOP)/blocks/$(p)/$(p)$(if $(filter slow,$(2)),,.$(2)).lib))

# The top's edges are flat timing's (flow/flat.mk) of the same mode and corner. As with
# the finished files, the report is named through its absolute path, so that a missing
# one stops the hand-off and no flow stage runs for it.
HANDOFF_FLAT_REPORT = $(if $(filter $(1),$(TOP)),$(FLAT_DIR)/$(3)_$(2).rpt)
HANDOFF_FLAT_NEEDED = $(if $(filter $(1),$(TOP)),$(abspath $(FLAT_DIR))/$(3)_$(2).rpt)

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(HANDOFF_FROM_$(1))/final.odb \
  $(HANDOFF_FROM_$(1))/views/$(1).$(3).spef $(call HANDOFF_BLOCK_LIBS,$(1),$(3)) $(call HANDOFF_FLAT_NEEDED,$(1),$(2),$(3)) \
  flow/handoff_sdc.tcl flow/handoff_open.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT_DIR=$(call handoff_relative,$(HANDOFF_FROM_$(1))) SDC_FILE=$$< SIGNOFF_BUDGET_PROCS=$(SIGNOFF_BUDGET_PROCS) HANDOFF_SDC=$$@ \
	  FLAT_REPORT=$(call HANDOFF_FLAT_REPORT,$(1),$(2),$(3)) \
	  BLOCKS_DIR=$(BLOCKS_DIR) $(OPENROAD_RUN) -log $(HANDOFF_DIR)/$(1)/sdc_$(2)-$(3).log flow/handoff_sdc.tcl > /dev/null || \
	  { grep -E 'ERROR' $(HANDOFF_DIR)/$(1)/sdc_$(2)-$(3).log | tail -5; echo "hand-off SDC failed: $(HANDOFF_DIR)/$(1)/sdc_$(2)-$(3).log"; exit 1; }
	@echo "$$@: $$$$(grep -c '^set_[a-z]*put_delay' $$@) port delays"
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# timing of the hand-off views
# The worst port slacks of the load test's session, which times the hand-off views with
# the hand-off SDC, are held against those of the same database timed with the
# signed-off constraints, as the sign-off reads them. The top's database session moves
# each port slack by the distance from its own reference edge to flat timing's, which
# its hand-off SDCs count from.
HANDOFF_TIMING_DIR := $(HANDOFF_DIR)/timing
# At SS the top's own clk edge lies within 1 ps of flat timing's, so FF is compared as
# well, where they lie about 9 ps apart.
HANDOFF_TIMING_CORNERS ?= slow fast
HANDOFF_TIMING_LIMIT := 1.0
HANDOFF_TIMING_LEVELS ?= $(LEVELS)
HANDOFF_TIMING_CASES := $(foreach level,$(HANDOFF_TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(level).$(mode).$(corner))))
handoff_case = $(word $(2),$(subst ., ,$(1)))

define handoff_timing_rule
$(HANDOFF_TIMING_DIR)/$(1).$(2).$(3).database: constraints/$(1).$(2).sdc $(HANDOFF_FROM_$(1))/final.odb \
  $(HANDOFF_FROM_$(1))/views/$(1).$(3).spef $(call HANDOFF_BLOCK_LIBS,$(1),$(3)) $(call HANDOFF_FLAT_NEEDED,$(1),$(2),$(3)) \
  flow/handoff_timing.tcl flow/handoff_open.tcl flow/port_slacks.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT_DIR=$(call handoff_relative,$(HANDOFF_FROM_$(1))) SDC_FILE=$$< SLACK_FILE=$$@ BLOCKS_DIR=$(BLOCKS_DIR) \
	  FLAT_REPORT=$(call HANDOFF_FLAT_REPORT,$(1),$(2),$(3)) \
	  $(OPENROAD_RUN) -log $$@.log flow/handoff_timing.tcl > /dev/null || \
	  { grep -E 'ERROR' $$@.log | tail -5; echo "database timing failed: $$@.log"; exit 1; }
endef

$(foreach case,$(HANDOFF_TIMING_CASES),$(eval $(call handoff_timing_rule,$(call handoff_case,$(case),1),$(call handoff_case,$(case),2),$(call handoff_case,$(case),3))))

.PHONY: handoff-check-timing
handoff-check-timing: $(foreach case,$(HANDOFF_TIMING_CASES),$(HANDOFF_TIMING_DIR)/$(case).database \
  handoff-check-$(call handoff_case,$(case),1)-$(call handoff_case,$(case),3)-$(call handoff_case,$(case),2))
	@$(PYTHON) flow/handoff_timing.py compare $(HANDOFF_TIMING_LIMIT) $(foreach case,$(HANDOFF_TIMING_CASES),$(case) \
	  $(HANDOFF_TIMING_DIR)/$(case).database \
	  $(HANDOFF_DIR)/$(call handoff_case,$(case),1)/load_$(call handoff_case,$(case),3)-$(call handoff_case,$(case),2).slack) \
	  > $(HANDOFF_TIMING_DIR)/table.txt; verdict=$$?; cat $(HANDOFF_TIMING_DIR)/table.txt; exit $$verdict

# picture of the routed, assembled top from its merged GDS
picture: runs/$(TOP)-layout.png

runs/$(TOP)-layout.png: $(HANDOFF_FROM)/$(TOP)/final.gds flow/picture.py
	$(PYTHON) flow/picture.py $< $@

# the load test on bad copies of the mapper's views, each of which it must reject, the
# SDC writer on a construct that it does not translate and on flat timing reports of
# another corner and without reference edges, and the timing comparison on a hand-off
# SDC whose worst output port has a budget 3 ps tighter and on the top's database counted
# from its own edge rather than flat timing's
HANDOFF_NEGATIVE_DIR := $(HANDOFF_DIR)/negative
HANDOFF_NEGATIVE_SDC := $(HANDOFF_DIR)/bev_mapper/bev_mapper.func.slow.sdc
HANDOFF_NEGATIVE_TOP = LEVEL=$(TOP) MODE=func CORNER=slow OUT_DIR=$(BUILD)/$(TOP) SDC_FILE=constraints/$(TOP).func.sdc \
  SIGNOFF_BUDGET_PROCS=$(SIGNOFF_BUDGET_PROCS) BLOCKS_DIR=$(BLOCKS_DIR)
HANDOFF_NEGATIVE_LOAD = LEVEL=bev_mapper LOAD_CORNER=slow LOAD_MODE=func HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_HOME=$(SIGNOFF_HOME)

.PHONY: handoff-check-negative
handoff-check-negative: $(HANDOFF_FILES_bev_mapper) $(HANDOFF_TIMING_DIR)/bev_mapper.func.slow.database handoff-check-$(TOP)-fast-func
	@mkdir -p $(HANDOFF_NEGATIVE_DIR)
	cat $(HANDOFF_NEGATIVE_SDC) tests/cases/handoff/unmatched_port.sdc > $(HANDOFF_NEGATIVE_DIR)/unmatched_port.sdc
	cat $(HANDOFF_NEGATIVE_SDC) tests/cases/handoff/source_eval.sdc > $(HANDOFF_NEGATIVE_DIR)/source_eval.sdc
	{ echo "set ::clock_tree_built 1"; cat constraints/bev_mapper.func.sdc; } > $(HANDOFF_NEGATIVE_DIR)/signed_off.sdc
	sed '/^\*D_NET/,$$d' $(HANDOFF_DIR)/bev_mapper/bev_mapper.slow.spef > $(HANDOFF_NEGATIVE_DIR)/header_only.spef
	awk '/^\*D_NET/ && !dropped {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; dropped = 1}' \
	  $(HANDOFF_DIR)/bev_mapper/bev_mapper.slow.spef > $(HANDOFF_NEGATIVE_DIR)/one_net_dropped.spef
	sed 's/^\( *\(PIN\|END\) \)cfill_in\[0\]$$/\1cfill_in_renamed[0]/' $(HANDOFF_DIR)/bev_mapper/bev_mapper.lef > $(HANDOFF_NEGATIVE_DIR)/renamed_pin.lef
	@for case in SDC:unmatched_port.sdc SDC:source_eval.sdc SDC:signed_off.sdc SPEF:header_only.spef SPEF:one_net_dropped.spef LEF:renamed_pin.lef; do \
	  kind=$${case%%:*}; file=$${case#*:}; \
	  if env LOAD_$$kind=$(HANDOFF_NEGATIVE_DIR)/$$file $(HANDOFF_NEGATIVE_LOAD) \
	      $(HANDOFF_HIDDEN) $(OPENROAD_RUN) -log $(HANDOFF_NEGATIVE_DIR)/$$file.log flow/handoff_load.tcl > /dev/null; then \
	    echo "the load test passed a bad $$kind: $(HANDOFF_NEGATIVE_DIR)/$$file"; exit 1; \
	  fi; \
	  grep -m1 '^LOAD-FAIL' $(HANDOFF_NEGATIVE_DIR)/$$file.log || { echo "no LOAD-FAIL line for $$file"; exit 1; }; \
	done
	@if $(HANDOFF_NEGATIVE_LOAD) $(OPENROAD_RUN) -log $(HANDOFF_NEGATIVE_DIR)/visible.log flow/handoff_load.tcl > /dev/null; then \
	  echo "the load test passed in a session that sees $(SIGNOFF_HOME)"; exit 1; \
	fi; \
	grep -m1 '^LOAD-FAIL' $(HANDOFF_NEGATIVE_DIR)/visible.log || { echo "no LOAD-FAIL line for the visible installation"; exit 1; }
	@if LEVEL=bev_mapper MODE=func CORNER=slow OUT_DIR=$(BUILD)/bev_mapper SDC_FILE=tests/cases/handoff/untranslated.sdc \
	    SIGNOFF_BUDGET_PROCS=$(SIGNOFF_BUDGET_PROCS) HANDOFF_SDC=$(HANDOFF_NEGATIVE_DIR)/untranslated.sdc BLOCKS_DIR=$(BLOCKS_DIR) \
	    $(OPENROAD_RUN) -log $(HANDOFF_NEGATIVE_DIR)/untranslated.log flow/handoff_sdc.tcl > /dev/null; then \
	  echo "the SDC writer translated tests/cases/handoff/untranslated.sdc"; exit 1; \
	fi; \
	grep -m1 'is not translated' $(HANDOFF_NEGATIVE_DIR)/untranslated.log || { echo "no refusal in untranslated.log"; exit 1; }
	$(EXPECT_FAIL) 'is not flat timing of the slow corner in func mode' env $(HANDOFF_NEGATIVE_TOP) \
	  HANDOFF_SDC=$(HANDOFF_NEGATIVE_DIR)/flat_corner.sdc FLAT_REPORT=tests/cases/handoff/flat_fast.rpt $(OPENROAD_RUN) flow/handoff_sdc.tcl
	$(EXPECT_FAIL) 'has no reference edges' env $(HANDOFF_NEGATIVE_TOP) \
	  HANDOFF_SDC=$(HANDOFF_NEGATIVE_DIR)/flat_edges.sdc FLAT_REPORT=tests/cases/handoff/flat_no_edges.rpt $(OPENROAD_RUN) flow/handoff_sdc.tcl
	$(PYTHON) flow/handoff_timing.py change $(HANDOFF_NEGATIVE_SDC) $(HANDOFF_TIMING_DIR)/bev_mapper.func.slow.database \
	  output_setup 3 $(HANDOFF_NEGATIVE_DIR)/delay_changed.sdc
	@LOAD_SDC=$(HANDOFF_NEGATIVE_DIR)/delay_changed.sdc LOAD_SLACK_FILE=$(HANDOFF_NEGATIVE_DIR)/delay_changed.slack $(HANDOFF_NEGATIVE_LOAD) \
	  $(HANDOFF_HIDDEN) $(OPENROAD_RUN) -log $(HANDOFF_NEGATIVE_DIR)/delay_changed.sdc.log flow/handoff_load.tcl > /dev/null
	@if $(PYTHON) flow/handoff_timing.py compare $(HANDOFF_TIMING_LIMIT) bev_mapper.func.slow \
	    $(HANDOFF_TIMING_DIR)/bev_mapper.func.slow.database $(HANDOFF_NEGATIVE_DIR)/delay_changed.slack; then \
	  echo "the timing comparison passed a hand-off SDC with a changed delay"; exit 1; \
	fi
	@LEVEL=$(TOP) MODE=func CORNER=fast OUT_DIR=$(BUILD)/$(TOP) SDC_FILE=constraints/$(TOP).func.sdc \
	  SLACK_FILE=$(HANDOFF_NEGATIVE_DIR)/own_edge.database BLOCKS_DIR=$(BLOCKS_DIR) \
	  $(OPENROAD_RUN) -log $(HANDOFF_NEGATIVE_DIR)/own_edge.database.log flow/handoff_timing.tcl > /dev/null
	@if $(PYTHON) flow/handoff_timing.py compare $(HANDOFF_TIMING_LIMIT) bev_fuser.func.fast \
	    $(HANDOFF_NEGATIVE_DIR)/own_edge.database $(HANDOFF_DIR)/$(TOP)/load_fast-func.slack; then \
	  echo "the timing comparison passed the top's database counted from its own edge"; exit 1; \
	fi
	@echo "PASS: the load test rejected every bad copy, the SDC writer the untranslated construct and the bad flat reports, and the timing comparison the changed delay and the top's own edge"

# revision 2 (flow/round_even.mk): its top beside the same partitions, in a hand-off
# folder of its own, by the rules above; the hand-off then holds the partitions'
# files against revision 1's hand-off, which must exist
RE_HANDOFF_DIR := $(BUILD)/handoff_round_even
RE_HANDOFF = HANDOFF_DIR=$(RE_HANDOFF_DIR) HANDOFF_FROM_$(TOP)=$(abspath $(RE_DIR)) \
  HANDOFF_RECORD_$(TOP)=$(SIGNOFF_DIR)/$(RE)/report.json FLAT_DIR=$(RE_FLAT_DIR)

.PHONY: handoff-round-even handoff-check-round-even handoff-check-timing-round-even handoff-identity-round-even
handoff-round-even:
	$(MAKE) handoff-$(TOP) $(RE_HANDOFF)
	$(MAKE) handoff-identity-round-even

handoff-check-round-even:
	$(MAKE) handoff-check-$(TOP) $(RE_HANDOFF)

handoff-check-timing-round-even:
	$(MAKE) handoff-check-timing $(RE_HANDOFF) HANDOFF_TIMING_LEVELS=$(TOP)

handoff-identity-round-even:
	$(PYTHON) flow/checks/handoff_identity.py $(HANDOFF_DIR) $(RE_HANDOFF_DIR) $(PARTITIONS)

# the identity check on small hand-off folders of one partition, each a copy of the
# first with one change: a file changed with its manifest, a file changed after it, a
# row left out, an SDC command changed, a problem listed and no manifest; a copy whose
# SDC differs in a comment only passes
IDENTITY_NEGATIVE_DIR := $(NEGATIVE_DIR)/identity
IDENTITY_FILES := $(addprefix bev_bank,.gds .lef .v $(foreach corner,slow typical fast,.$(corner).lib .$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,slow typical fast,.$(mode).$(corner).sdc)))
IDENTITY_RUN = $(PYTHON) flow/checks/handoff_identity.py $(IDENTITY_NEGATIVE_DIR)/first $(IDENTITY_NEGATIVE_DIR)/$(1) bev_bank
IDENTITY_COPY = rm -rf $(IDENTITY_NEGATIVE_DIR)/$(1) && cp -r $(IDENTITY_NEGATIVE_DIR)/first $(IDENTITY_NEGATIVE_DIR)/$(1)
IDENTITY_MANIFEST = { printf '\# Hand-off of bev_bank\nlevel: bev_bank\n\nfile\tbytes\tsha256\tcommit\twhat\n'; \
  for name in $(IDENTITY_FILES); do \
    printf '%s\t%s\t%s\t%s\tcase file\n' $$name $$(stat -c %s $(IDENTITY_NEGATIVE_DIR)/$(1)/bev_bank/$$name) \
      $$(sha256sum < $(IDENTITY_NEGATIVE_DIR)/$(1)/bev_bank/$$name | cut -d' ' -f1) 0000000; \
  done; } > $(IDENTITY_NEGATIVE_DIR)/$(1)/bev_bank/MANIFEST.txt

.PHONY: check-negative-handoff-identity
check-negative: check-negative-handoff-identity
check-negative-handoff-identity:
	rm -rf $(IDENTITY_NEGATIVE_DIR)/first && mkdir -p $(IDENTITY_NEGATIVE_DIR)/first/bev_bank
	for name in $(IDENTITY_FILES); do \
	  printf '# written at commit 1111111\ncase %s\n' $$name > $(IDENTITY_NEGATIVE_DIR)/first/bev_bank/$$name || exit 1; \
	done
	$(call IDENTITY_MANIFEST,first)
	$(call IDENTITY_COPY,comment)
	sed -i 's/1111111/2222222/' $(IDENTITY_NEGATIVE_DIR)/comment/bev_bank/bev_bank.func.slow.sdc
	$(call IDENTITY_MANIFEST,comment)
	$(call IDENTITY_RUN,comment)
	$(call IDENTITY_COPY,changed)
	echo 'changed' >> $(IDENTITY_NEGATIVE_DIR)/changed/bev_bank/bev_bank.lef
	$(call IDENTITY_MANIFEST,changed)
	$(EXPECT_FAIL) 'changed/bev_bank/bev_bank.lef differs from' $(call IDENTITY_RUN,changed)
	$(call IDENTITY_COPY,stale)
	echo 'changed' >> $(IDENTITY_NEGATIVE_DIR)/stale/bev_bank/bev_bank.slow.lib
	$(EXPECT_FAIL) 'stale/bev_bank/bev_bank.slow.lib does not match its manifest' $(call IDENTITY_RUN,stale)
	$(call IDENTITY_COPY,row)
	sed -i '/^bev_bank.gds\t/d' $(IDENTITY_NEGATIVE_DIR)/row/bev_bank/MANIFEST.txt
	$(EXPECT_FAIL) 'has no row for bev_bank.gds' $(call IDENTITY_RUN,row)
	$(call IDENTITY_COPY,sdc)
	sed -i 's/^case /set case /' $(IDENTITY_NEGATIVE_DIR)/sdc/bev_bank/bev_bank.shift.fast.sdc
	$(call IDENTITY_MANIFEST,sdc)
	$(EXPECT_FAIL) 'sdc/bev_bank/bev_bank.shift.fast.sdc differs from' $(call IDENTITY_RUN,sdc)
	$(call IDENTITY_COPY,problem)
	sed -i '2a problem: build/bev_bank/final.gds differs from the file that the record signed off' \
	  $(IDENTITY_NEGATIVE_DIR)/problem/bev_bank/MANIFEST.txt
	$(EXPECT_FAIL) 'lists 1 problems' $(call IDENTITY_RUN,problem)
	$(call IDENTITY_COPY,unlisted)
	rm $(IDENTITY_NEGATIVE_DIR)/unlisted/bev_bank/MANIFEST.txt
	$(EXPECT_FAIL) 'no manifest .*unlisted/bev_bank/MANIFEST.txt' $(call IDENTITY_RUN,unlisted)

# revision 2's top handed off with revision 1's sign-off record, which the manifest
# must refuse; the case folder links to revision 2's hand-off and holds its own manifest
RE_RECORD_CASE_DIR := $(BUILD)/handoff_round_even_record_case
.PHONY: handoff-check-negative-round-even
handoff-check-negative-round-even:
	@test -f $(RE_HANDOFF_DIR)/$(TOP)/MANIFEST.txt || { echo "no hand-off of revision 2 in $(RE_HANDOFF_DIR)"; exit 1; }
	rm -rf $(RE_RECORD_CASE_DIR)
	for level in $(LEVELS); do \
	  mkdir -p $(RE_RECORD_CASE_DIR)/$$level || exit 1; \
	  for file in $(abspath $(RE_HANDOFF_DIR))/$$level/$$level.*; do ln -s $$file $(RE_RECORD_CASE_DIR)/$$level/ || exit 1; done; \
	done
	$(EXPECT_FAIL) 'report.json was not run on build/$(RE)/final.odb' env SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  HANDOFF_LEVEL_DIR=$(RE_DIR) HANDOFF_RECORD=$(SIGNOFF_DIR)/$(TOP)/report.json \
	  $(PYTHON) flow/handoff_manifest.py $(TOP) $(RE_RECORD_CASE_DIR)/$(TOP) $(PARTITIONS)
	@grep '^problem' $(RE_RECORD_CASE_DIR)/$(TOP)/MANIFEST.txt
