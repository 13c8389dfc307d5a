# ============================================================================
# tools.mk
# Commands and options of the installed tools
# ============================================================================

THREADS ?= 4

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck
TCL   := tclsh

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SIGNOFF_MODE  ?= func

# One netlist per level; the partitions stay black boxes in the top
$(BUILD_DIR)/synth/%/netlist.v: $(SYNTH_SCRIPT) constraints/%.sdc $(SYNTH_FILES) tools/tools.mk
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages $(@D)/hints
	env SYNTH_TOP=$* \
	    SYNTH_OUT=$(@D) \
	    SYNTH_SDC=constraints/$*.sdc \
	    SYNTH_FILES="$(SYNTH_FILES)" \
	    SYNTH_LIBS="$(CELL_LIBS)" \
	    SYNTH_MACRO_LIBS="$(call macro_libs,$*)" \
	    SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	    SYNTH_FLOP_VT=$(FLOP_VT) \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SIGNOFF_MODE=$(SIGNOFF_MODE) \
	    $(SYNTH) --run-record $(@D)/run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	    || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder, so
# each job runs in the real folder with its inputs copied one level below.
EQUIV_BUDGET_S ?= 3600

# The last netlist of the flow is checked, with the hints of the synthesis
# run that gave the flow its netlist
equiv_netlist = $(FLOW_BUILD)/$(1)/final.v
equiv_hints   = $(dir $(call flow_netlist,$(1)))hints
EQUIV_CLOCKS_ras_channel_group := core_clk
EQUIV_CLOCKS_ras_stack         := core_clk
EQUIV_CLOCKS_ras_top           := core_clk apb_clk

define equiv_rule
equiv-$(1): $(call equiv_netlist,$(1))
	@rm -rf $(BUILD_DIR)/equiv/$(1)
	@mkdir -p $(BUILD_DIR)/equiv/$(1)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(CELL_LIBS) $(call macro_libs,$(1)),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	    --findings $(BUILD_DIR)/equiv/$(1)/in/ref.found \
	    -o $(BUILD_DIR)/equiv/$(1)/in/ref.v $(SYNTH_FILES) > $(BUILD_DIR)/equiv/$(1)/ref.log 2>&1 \
	    || { tail -n 40 $(BUILD_DIR)/equiv/$(1)/ref.log; exit 1; }
	cp -r $(call equiv_hints,$(1)) $(BUILD_DIR)/equiv/$(1)/in/hints
	$(TCL) tools/eqcheck.tcl \
	    -top $(1) \
	    -netlist $(call equiv_netlist,$(1)) \
	    -dir $(BUILD_DIR)/equiv/$(1) \
	    -clocks "$(EQUIV_CLOCKS_$(1))" \
	    -libs "$(CELL_LIBS) $(call macro_libs,$(1))" \
	    -threads $(THREADS) \
	    -budget $(EQUIV_BUDGET_S)
	cd $$$$(realpath $(BUILD_DIR)/equiv/$(1)) && \
	    /usr/bin/time -f "eqcheck wall %e s" $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$$$?; tail -n 20 eqcheck.log; echo "eqcheck exit $$$$status"; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_SEED ?= 1

# $(1): test name
define run_sim
	@mkdir -p $(BUILD_DIR)/sim
	printf '%s\n' $(RTL_FILES) $(TB_FILES) > $(BUILD_DIR)/sim/files.f
	$(SIM) sim -f $(BUILD_DIR)/sim/files.f --top ras_tb --seed $(SIM_SEED) +test=$(1)
endef

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------
# One thread each, because CI runs them beside the flow
SIM_SINGLE_THREAD := --threads 1 --build-threads 1
SIM_TIME_LIMIT_S  ?= 600

# Netlists run in zero delay on the kit's cell models, with specify blocks off
SIM_NETLIST_OPTIONS := -nospecify --timescale 1ns/1ps

# $(1): file list, $(2): bench, $(3): plusargs, $(4): log
sim_rtl_check = timeout $(SIM_TIME_LIMIT_S) /usr/bin/time -f "simulation wall %e s" \
  $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(SIM_SINGLE_THREAD) $(3) > $(4) 2>&1

sim_netlist_check = $(call sim_rtl_check,$(1),$(2),$(SIM_NETLIST_OPTIONS) $(3),$(4))
