# ============================================================================
# Makefile
# Build targets of Srirangam-RAS
# ============================================================================

.DEFAULT_GOAL := help

BUILD_DIR    := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_PACKAGE := rtl/ras_pkg.sv
RTL_COMMON  := $(sort $(wildcard rtl/common/*.sv))
RTL_MACROS  := $(sort $(wildcard rtl/macros/*.sv))
RTL_GROUP   := $(sort $(wildcard rtl/group/*.sv))
RTL_STACK   := $(sort $(wildcard rtl/stack/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))
RTL_FILES   := $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_MACROS) $(RTL_GROUP) $(RTL_STACK) $(RTL_TOP)
TB_FILES    := $(sort $(wildcard tb/*.sv))

# Macro models stand in for the kit's views in simulation only
SYNTH_FILES := $(filter-out $(RTL_MACROS),$(RTL_FILES))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
LEVELS     := ras_channel_group ras_stack ras_top
PARTITIONS := ras_channel_group ras_stack

MACROS_ras_channel_group := fakeregfile_64x64 fakeregfile_128x64
MACROS_ras_stack         := fakeram_256x64 fakeram7_256x32 fakeram7_256x34
MACROS_ras_top           :=

BLACKBOXES_ras_channel_group :=
BLACKBOXES_ras_stack         :=
BLACKBOXES_ras_top           := $(PARTITIONS)

# ----------------------------------------------------------------------------
# Libraries (slow corner for synthesis)
# ----------------------------------------------------------------------------
# The first threshold voltage named gives the flip-flops
CELL_VTS    := LVT RVT SLVT
FLOP_VT     := $(patsubst %VT,%,$(firstword $(CELL_VTS)))
LIB_CORNER  := SS

vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

CELL_LIBS   := $(foreach vt,$(CELL_VTS),$(call vt_libs,$(vt),$(LIB_CORNER)))
macro_libs   = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# Tools and flow
# ----------------------------------------------------------------------------
# The flow comes first, because the equivalence rules check its placed netlist
-include flow/flow.mk
include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
include flow/release.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth $(addprefix synth-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD_DIR)/synth/$(level)/netlist.v))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
.PHONY: equiv $(addprefix equiv-,$(LEVELS))

equiv: $(addprefix equiv-,$(LEVELS))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
.PHONY: sim

sim:
	@test -n "$(TEST)" || { echo "sim: name the test, as in make sim TEST=workload"; exit 1; }
	@test -n "$(TB_FILES)" || { echo "sim: no testbench in tb/"; exit 1; }
	$(call run_sim,$(TEST))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The block's GDS, abstract, timing models, netlist, parasitics and
# constraints, the partitions' budgets and the H-tree with its tap reports,
# gathered in one folder. Only the hand-off's own folders are emptied, since
# the rebuilds of earlier releases lie beside them.
HANDOFF_DIR      ?= $(BUILD_DIR)/release
HANDOFF_FOLDERS  := gds lef lib netlist spef sdc budgets clock
# Views of the block itself stay apart from the partitions' views, which the
# top's floorplan reads: a partition view written again reruns the top's flow
BLOCK_VIEW_BUILD ?= $(BUILD_DIR)/block_views
BLOCK            := ras_top
BLOCK_CORNERS    := SS TT FF
BLOCK_LIBS       := $(foreach corner,$(BLOCK_CORNERS),$(BLOCK_VIEW_BUILD)/$(BLOCK)_$(corner).lib)
BLOCK_SDC_VIEWS  := $(foreach mode,$(FLAT_MODES),$(BLOCK_VIEW_BUILD)/sdc/$(BLOCK)_$(mode).sdc)
BUDGET_VIEWS     := $(foreach level,$(PARTITIONS),$(BLOCK_VIEW_BUILD)/budgets/$(level).txt)
BLOCK_ROUTED     := $(FLOW_BUILD)/$(BLOCK)/9_eco.odb $(FLOW_BUILD)/$(BLOCK)/final.spef

# $(1): stage script, $(2): log name, $(3): further settings
block_run = mkdir -p $(BLOCK_VIEW_BUILD)/logs && \
  $(call flow_env,$(BLOCK)) $(3) $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(BLOCK_VIEW_BUILD)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(BLOCK_VIEW_BUILD)/logs/$(2).log; exit 1; }

# Timing models, one corner a session
$(BLOCK_LIBS) &: $(BLOCK_ROUTED) flow/block_model.tcl constraints/$(BLOCK).sdc $(call flow_block_libs,$(BLOCK))
	$(foreach corner,$(BLOCK_CORNERS),$(call block_run,block_model,model_$(corner),CORNER=$(corner) VIEW_DIR=$(BLOCK_VIEW_BUILD)) &&) true

$(BLOCK_VIEW_BUILD)/$(BLOCK).lef: $(FLOW_BUILD)/$(BLOCK)/9_eco.odb flow/block_lef.tcl $(call flow_blocks,$(BLOCK))
	$(call block_run,block_lef,block_lef,VIEW_DIR=$(BLOCK_VIEW_BUILD))

# Constraints as the timer evaluates them on the routed levels, the block's
# in both modes and the partitions' in the func mode for their budgets
# $(1): level, $(2): mode
define constraints_view
$(BLOCK_VIEW_BUILD)/sdc/$(1)_$(2).sdc: $(FLOW_BUILD)/$(1)/9_eco.odb $(FLOW_BUILD)/$(1)/final.spef \
    constraints/$(1).sdc flow/constraints_view.tcl $(call flow_block_libs,$(1))
	mkdir -p $(BLOCK_VIEW_BUILD)/logs
	$(call flow_env,$(1)) FLOW_CORNERS="$(BLOCK_CORNERS)" SIGNOFF_MODE=$(2) SDC_VIEW=$$@ \
	  $(PNR) $(PNR_FLAGS) flow/constraints_view.tcl > $(BLOCK_VIEW_BUILD)/logs/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(BLOCK_VIEW_BUILD)/logs/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call constraints_view,$(BLOCK),$(mode))))
$(foreach level,$(PARTITIONS),$(eval $(call constraints_view,$(level),func)))

$(BUDGET_VIEWS): $(BLOCK_VIEW_BUILD)/budgets/%.txt: $(BLOCK_VIEW_BUILD)/sdc/%_func.sdc $$(VIEW_BUILD)/$$*/$$*.lef scripts/port_budgets.py
	$(PYTHON) scripts/port_budgets.py --cell $* --lef $(VIEW_BUILD)/$*/$*.lef --sdc $< --mode func --out $@

.PHONY: handoff abstract-$(BLOCK) handoff-bad

abstract-$(BLOCK): $(BLOCK_VIEW_BUILD)/$(BLOCK).lef $(BLOCK_LIBS)

# The levels' netlists and parasitics are copied, not prerequisites, since the
# repair stage that writes them also writes the database that the views read
handoff: $(FLOW_BUILD)/$(BLOCK)/final.gds $(BLOCK_VIEW_BUILD)/$(BLOCK).lef $(BLOCK_LIBS) $(BLOCK_SDC_VIEWS) $(BUDGET_VIEWS) flat-timing
	$(PYTHON) scripts/check_abstract.py --abstract $(BLOCK_VIEW_BUILD)/$(BLOCK).lef --def $(FLOW_BUILD)/$(BLOCK)/final.def \
	  $(foreach level,$(PARTITIONS),--lef $(VIEW_BUILD)/$(level)/$(level).lef)
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FOLDERS) files.txt)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FOLDERS))
	cp $(FLOW_BUILD)/$(BLOCK)/final.gds $(HANDOFF_DIR)/gds/$(BLOCK).gds
	cp $(BLOCK_VIEW_BUILD)/$(BLOCK).lef $(HANDOFF_DIR)/lef/
	cp $(BLOCK_LIBS) $(HANDOFF_DIR)/lib/
	{ echo "// Generated by make handoff: the routed netlists of the partitions, then of $(BLOCK)"; \
	  cat $(foreach level,$(PARTITIONS) $(BLOCK),$(FLOW_BUILD)/$(level)/final.v); } > $(HANDOFF_DIR)/netlist/$(BLOCK).v
	test $$(grep -c '^module ' $(HANDOFF_DIR)/netlist/$(BLOCK).v) -eq $(words $(LEVELS))
	$(foreach level,$(LEVELS),cp $(FLOW_BUILD)/$(level)/final.spef $(HANDOFF_DIR)/spef/$(level).spef &&) true
	cp $(BLOCK_SDC_VIEWS) $(HANDOFF_DIR)/sdc/
	cp $(BUDGET_VIEWS) $(HANDOFF_DIR)/budgets/
	cp flow/htree.tcl $(HANDOFF_DIR)/clock/
	$(foreach corner,$(FLAT_CORNERS),$(PYTHON) scripts/tap_report.py --arrivals $(FLAT_BUILD)/$(corner)_func/clock_arrival.txt \
	  --summary $(FLAT_BUILD)/$(corner)_func/summary.txt --out $(HANDOFF_DIR)/clock/taps_$(corner).txt &&) true
	cd $(HANDOFF_DIR) && { echo "# Generated by make handoff: size in bytes, SHA-256 and path of every hand-off file"; \
	  find $(HANDOFF_FOLDERS) -type f | sort | while read -r file; do \
	    printf '%12d  %s  %s\n' $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -c1-64) "$$file"; done; } > files.txt
	@cat $(HANDOFF_DIR)/files.txt
	@echo "handoff: $(HANDOFF_DIR)"

# Feed points of the chip's bumps for the top's IR analysis, from its routed DEF
bump-sources: $(FLOW_BUILD)/ras_top/final.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/ras_top.toml

bump-sources-check: $(FLOW_BUILD)/ras_top/final.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/ras_top.toml --check

# A configuration without the markers must be refused
bump-sources-bad: $(FLOW_BUILD)/ras_top/final.def
	$(PYTHON) scripts/bump_sources.py --def $< --config tests/cases/bump_bad/config.toml --check; test $$? -eq 2

.PHONY: bump-sources bump-sources-check bump-sources-bad

# Each of the hand-off's own checks must refuse a bad input
HANDOFF_CASES := tests/cases

handoff-bad:
	rm -rf $(BUILD_DIR)/handoff_bad
	$(PYTHON) scripts/check_abstract.py --abstract $(HANDOFF_CASES)/abstract_bad/ras_top.lef \
	  --def $(HANDOFF_CASES)/abstract_bad/ras_top.def --lef $(HANDOFF_CASES)/abstract_bad/ras_channel_group.lef; test $$? -eq 1
	$(PYTHON) scripts/port_budgets.py --cell partition --lef $(HANDOFF_CASES)/budgets_bad/partition.lef \
	  --sdc $(HANDOFF_CASES)/budgets_bad/incomplete.sdc --out $(BUILD_DIR)/handoff_bad/incomplete.txt; test $$? -eq 1
	$(PYTHON) scripts/port_budgets.py --cell partition --lef $(HANDOFF_CASES)/budgets_bad/partition.lef \
	  --sdc $(HANDOFF_CASES)/budgets_bad/garbled.sdc --out $(BUILD_DIR)/handoff_bad/garbled.txt; test $$? -eq 2
	$(PYTHON) scripts/tap_report.py --arrivals $(HANDOFF_CASES)/measure_bad/garbled_arrival.txt \
	  --summary $(HANDOFF_CASES)/measure_bad/summary.txt --out $(BUILD_DIR)/handoff_bad/taps.txt; test $$? -eq 2
	test ! -e $(BUILD_DIR)/handoff_bad/incomplete.txt && test ! -e $(BUILD_DIR)/handoff_bad/garbled.txt \
	  && test ! -e $(BUILD_DIR)/handoff_bad/taps.txt

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------
SIGNOFF      := signoff
SIGNOFF_OUT  := $(BUILD_DIR)/signoff
CI_CHECKS    ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bench ci-flow ci-early ci-check ci-equiv \
        $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS))

ci: ci-bench ci-flow

ci-bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/$*.bench

ci-flow: ci-early ci-check ci-equiv ci-sim

ci-early: $(addprefix early-,$(LEVELS))

early_vars =

$(addprefix early-,$(LEVELS)): early-%: $(FLOW_BUILD)/%/5_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(FLOW_BUILD)/$*/5_place.def $(call early_vars,$*) --out $(SIGNOFF_OUT)/$*.early

ci-check: check-floorplan-bad $(addprefix check-floorplan-,$(LEVELS)) \
          check-slack-bad $(addprefix check-slack-,$(LEVELS)) \
          check-route-bad $(addprefix check-route-,$(LEVELS)) \
          measure-bad $(addsuffix -hold_buffer_share,$(addprefix measure-,$(LEVELS))) \
          gds-bad handoff-bad bump-sources-check bump-sources-bad

# Negative slack, router DRC violations and unrouted nets fail unless
# signoff/pending lists them; unrouted nets fail always
.PHONY: check-slack-bad check-route-bad $(addprefix check-slack-,$(LEVELS)) $(addprefix check-route-,$(LEVELS))

$(addprefix check-slack-,$(LEVELS)): check-slack-%: $(FLOW_BUILD)/%/5_place.odb
	$(PYTHON) scripts/check_slack.py --report $(FLOW_BUILD)/$*/place.rpt --pending signoff/pending

$(addprefix check-route-,$(LEVELS)): check-route-%: $(FLOW_BUILD)/%/9_eco.odb
	$(PYTHON) scripts/check_slack.py --stage routed --report $(FLOW_BUILD)/$*/eco.rpt --pending signoff/pending

check-slack-bad:
	! $(PYTHON) scripts/check_slack.py --report tests/cases/slack_bad/place.rpt --pending tests/cases/slack_bad/pending

check-route-bad:
	! $(PYTHON) scripts/check_slack.py --stage routed --report tests/cases/route_bad/route.rpt --pending tests/cases/route_bad/pending

# Scan shift through every chain of the routed netlists, and the reset check
ci-sim: scan-sim scan-sim-bad reset-sim reset-sim-bad

ci-equiv: $(addprefix equiv-,$(LEVELS))

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every level to GDS; then the partitions' whole runs and the project's own
# scripts, side by side under make -j; then the top's whole run, which begins
# only once both partitions' runs have ended, since its levels check reads
# their reports; then the top's IR with the partitions' current spread.
# SIGNOFF_FLAGS=--release applies the release bars. Every step runs even
# after a failure, and the exit status is that of the worst.
SIGNOFF_FLAGS ?=

.PHONY: signoff $(addprefix signoff-,$(LEVELS)) signoff-scripts

signoff:
	$(MAKE) $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.gds)
	status=0; \
	$(MAKE) -k $(addprefix signoff-,$(PARTITIONS)) signoff-scripts || status=1; \
	$(MAKE) -k signoff-ras_top || status=1; \
	$(MAKE) -k ir-spread ir-spread-bad || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%: $(FLOW_BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

signoff-scripts: measure-summary flat-timing scan-sim reset-sim

# Static IR drop of the top's grid with each partition's current spread over
# the crossings of the top's M6 straps with its supply pins, which stands in
# for the sign-off command's top-level figure (see signoff/pending). It reads
# the power that the whole sign-off runs wrote: the top's cells from its own
# run, each partition's total from its run's report.
IR_SPREAD_BUILD ?= $(BUILD_DIR)/ir_spread
IR_SPREAD_LIMIT := 2.5
ir_block_mw = $(foreach level,$(PARTITIONS),$(level)=$$($(PYTHON) -c "import json; print(json.load(open('$(SIGNOFF_OUT)/$(level)/report.json'))['figures']['power_mw'])"))
# $(1): net, $(2): output folder, $(3): further settings
ir_spread_run = $(call flow_env,ras_top) IR_ODB=$(FLOW_BUILD)/ras_top/9_eco.odb IR_CONFIG=signoff/ras_top.toml \
  IR_POWER=$(SIGNOFF_OUT)/ras_top/power/instances.tsv IR_BLOCK_MW="$(ir_block_mw)" IR_NET=$(1) \
  IR_LIMIT=$(IR_SPREAD_LIMIT) IR_VOLTS=0.7 IR_OUT=$(2) $(3) $(PNR) $(PNR_FLAGS) flow/ir_spread.tcl > $(2)/$(1).log 2>&1

.PHONY: ir-spread ir-spread-bad
ir-spread: $(FLOW_BUILD)/ras_top/9_eco.odb flow/ir_spread.tcl
	mkdir -p $(IR_SPREAD_BUILD)
	status=0; $(foreach net,VDD VSS,$(call ir_spread_run,$(net),$(IR_SPREAD_BUILD)) || status=1; tail -n 1 $(IR_SPREAD_BUILD)/$(net).log;) exit $$status

# The same grid and loads with 20% more power must miss the limit
ir-spread-bad: $(FLOW_BUILD)/ras_top/9_eco.odb flow/ir_spread.tcl
	mkdir -p $(IR_SPREAD_BUILD)/bad
	$(call ir_spread_run,VDD,$(IR_SPREAD_BUILD)/bad,IR_SCALE=1.2); test $$? -eq 1
	tail -n 1 $(IR_SPREAD_BUILD)/bad/VDD.log

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: clean help rtl-files

# One line per source, in compile order, for the design descriptions
rtl-files:
	@printf '%s\n' $(RTL_FILES)

clean::
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/equiv $(BUILD_DIR)/sim $(BUILD_DIR)/signoff_early

help:
	@echo "targets: synth-LEVEL place-LEVEL route-LEVEL gds-LEVEL abstract-LEVEL equiv-LEVEL"
	@echo "         flat-timing measure-summary scan-sim reset-sim sim TEST=NAME handoff signoff ci clean"
	@echo "         release-VERSION release-VERSION-tree, VERSION one of $(RELEASES)"
	@echo "levels:  $(LEVELS)"
