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
# GDS, netlists and parasitics of every level, the abstracts and timing
# views of the block and its partitions, the partitions' budgets and the
# H-tree with its tap report, gathered in one folder
HANDOFF_DIR := $(BUILD_DIR)/release

.PHONY: handoff

handoff: $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.gds $(VIEW_BUILD)/$(level)/$(level).lef) flat-timing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/views \
	  $(HANDOFF_DIR)/budgets $(HANDOFF_DIR)/clock
	for level in $(LEVELS); do \
	  cp $(FLOW_BUILD)/$$level/final.gds $(HANDOFF_DIR)/gds/$$level.gds && \
	  cp $(FLOW_BUILD)/$$level/final.v $(HANDOFF_DIR)/netlist/$$level.v && \
	  cp $(FLOW_BUILD)/$$level/final.spef $(HANDOFF_DIR)/spef/$$level.spef && \
	  cp -r $(VIEW_BUILD)/$$level $(HANDOFF_DIR)/views/ || exit 1; \
	done
	cp $(foreach level,$(LEVELS),constraints/$(level).sdc) $(HANDOFF_DIR)/budgets/
	cp flow/htree.tcl $(FLOW_BUILD)/ras_top/cts.rpt $(FLOW_BUILD)/ras_top/eco.rpt $(HANDOFF_DIR)/clock/
	for corner in $(FLAT_CORNERS); do \
	  grep -w tap $(FLAT_BUILD)/$${corner}_func/clock_arrival.txt > $(HANDOFF_DIR)/clock/taps_$$corner.txt || exit 1; \
	done
	@echo "handoff: $(HANDOFF_DIR)"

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
          measure-bad gds-bad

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
# Every level to GDS, then one whole sign-off run at a time, partitions first,
# then the project's own scripts
.PHONY: signoff $(addprefix signoff-,$(LEVELS)) signoff-scripts

signoff:
	$(MAKE) $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.gds)
	$(MAKE) -k signoff-ras_channel_group signoff-ras_stack signoff-ras_top signoff-scripts

$(addprefix signoff-,$(LEVELS)): signoff-%: $(FLOW_BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml --out $(SIGNOFF_OUT)/$*

signoff-scripts: measure-summary flat-timing scan-sim reset-sim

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
	@echo "levels:  $(LEVELS)"
