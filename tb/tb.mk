# ============================================================================
# tb.mk
# Scan shift and reset simulations
# ============================================================================

SCAN_SIM_DIR   := $(BUILD_DIR)/scan_sim
RESET_SIM_DIR  := $(BUILD_DIR)/reset_sim
SCAN_FLOW_DIR  ?= $(or $(FLOW_BUILD),$(BUILD_DIR)/flow)
SCAN_NETLIST   ?= final.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
PHYSICAL_MODEL := $(wildcard $(CELL_MODEL_DIR)/empty.v)
MACRO_MODELS   := $(filter rtl/macros/fake%,$(RTL_MACROS))

# The kit models only the regular threshold voltage. The low and super-low
# cells behave alike, so they get run-time copies under their own names,
# without the primitives that the regular files define. The simulator reads
# those primitives before their first use, so the regular files come first.
$(SCAN_SIM_DIR)/cells/models.f: $(CELL_MODELS) tb/tb.mk
	@test -n "$(CELL_MODELS)" || { echo "scan-sim: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(PHYSICAL_MODEL) $(MACRO_MODELS) > $@.new
	for vt in L SL; do \
	  for model in $(CELL_MODELS); do \
	    copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy || exit 1; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift on the layout netlists
# ----------------------------------------------------------------------------
# Partition chains reach the top's ports through it, as ras_top connects them
SCAN_JOIN_ras_channel_group := ras_channel_group:0
SCAN_JOIN_ras_stack         := ras_stack:0
SCAN_JOIN_ras_top           := ras_channel_group:0 ras_channel_group:8 ras_stack:16 \
                               ras_channel_group:20 ras_channel_group:28 ras_top:0

SCAN_MODULES_ras_channel_group := ras_channel_group
SCAN_MODULES_ras_stack         := ras_stack
SCAN_MODULES_ras_top           := ras_channel_group ras_stack ras_top

# Chain, length and clock of each row of a stitching report, with the chain
# moved up by $(2). A report without its header, or with a row that cannot be
# read, fails.
scan_lengths = awk -v base=$(2) ' \
  NR == 1 { ok = ($$1 == "chain" && $$2 == "length"); next } \
  NF != 5 || $$1 !~ /^[0-9]+$$/ || $$2 !~ /^[0-9]+$$/ { ok = 0 } \
  { print $$1 + base, $$2, $$3; rows++ } \
  END { exit !(ok && rows > 0) }' $(1)

scan_netlists = $(foreach module,$(SCAN_MODULES_$(1)),$(SCAN_FLOW_DIR)/$(module)/$(SCAN_NETLIST))

# $(1): level, $(2): folder, $(3): netlists
define scan_prepare
	@rm -rf $(2)
	@mkdir -p $(2)
	@for netlist in $(3); do \
	  test -s $$netlist || { echo "scan-sim: no netlist $$netlist"; exit 1; }; \
	done
	@for join in $(SCAN_JOIN_$(1)); do \
	  report=$(SCAN_FLOW_DIR)/$${join%:*}/scan_chains.rpt; \
	  test -s $$report || { echo "scan-sim: no stitching report $$report"; exit 1; }; \
	  $(call scan_lengths,$$report,$${join#*:}) >> $(2)/expected.txt \
	    || { echo "scan-sim: unreadable stitching report $$report"; exit 1; }; \
	done
	cat $(SCAN_SIM_DIR)/cells/models.f > $(2)/files.f
	printf '%s\n' $(3) tb/scan/ras_scan_dut_$(1).sv tb/scan/ras_scan_tb.sv >> $(2)/files.f
endef

# The netlists are prerequisites, so that the flow routes the levels first
define scan_sim_rule
scan-sim-$(1): $(SCAN_SIM_DIR)/cells/models.f $(call scan_netlists,$(1))
	$$(call scan_prepare,$(1),$(SCAN_SIM_DIR)/$(1),$(call scan_netlists,$(1)))
	$$(call sim_netlist_check,$(SCAN_SIM_DIR)/$(1)/files.f,ras_scan_tb,+expected=$(SCAN_SIM_DIR)/$(1)/expected.txt,$(SCAN_SIM_DIR)/$(1)/sim.log); \
	  status=$$$$?; grep -E "^SCAN|wall" $(SCAN_SIM_DIR)/$(1)/sim.log; \
	  test $$$$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_SIM_DIR)/$(1)/sim.log \
	  || { tail -n 20 $(SCAN_SIM_DIR)/$(1)/sim.log; echo "scan-sim-$(1): FAIL"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_sim_rule,$(level))))

scan-sim: $(addprefix scan-sim-,$(LEVELS))

# One stack flop is bypassed in a copy of the netlist: the bench must report
# that chain's length
SCAN_BAD_DIR := $(SCAN_SIM_DIR)/bad

scan-sim-bad: $(SCAN_FLOW_DIR)/ras_stack/$(SCAN_NETLIST)
	@mkdir -p $(SCAN_BAD_DIR)/ras_stack
	test -s $(SCAN_FLOW_DIR)/ras_stack/$(SCAN_NETLIST)
	awk -f tb/scan/skip_flop.awk -v after=100 $(SCAN_FLOW_DIR)/ras_stack/$(SCAN_NETLIST) \
	  $(SCAN_FLOW_DIR)/ras_stack/$(SCAN_NETLIST) > $(SCAN_BAD_DIR)/ras_stack/$(SCAN_NETLIST)
	cp $(SCAN_FLOW_DIR)/ras_stack/scan_chains.rpt $(SCAN_BAD_DIR)/ras_stack/
	$(MAKE) --no-print-directory scan-sim-ras_stack SCAN_FLOW_DIR=$(SCAN_BAD_DIR) SCAN_SIM_DIR=$(SCAN_BAD_DIR)/run \
	  > $(SCAN_BAD_DIR)/make.log 2>&1; \
	  status=$$?; grep -E "^SCAN" $(SCAN_BAD_DIR)/run/ras_stack/sim.log; \
	  test $$status -ne 0 && grep -qE "^SCAN FAIL chain [0-9]+: length" $(SCAN_BAD_DIR)/run/ras_stack/sim.log \
	  || { echo "scan-sim-bad: the broken chain was not reported"; exit 1; }
	@echo "scan-sim-bad: broken chain reported, as required"

# ----------------------------------------------------------------------------
# Known control outputs after reset, on the RTL
# ----------------------------------------------------------------------------
RESET_FILES := $(RTL_FILES) tb/reset/ras_reset_tb.sv

# $(1): run name, $(2): plusargs
define reset_run
	@mkdir -p $(RESET_SIM_DIR)/$(1)
	printf '%s\n' $(RESET_FILES) > $(RESET_SIM_DIR)/$(1)/files.f
	$(call sim_rtl_check,$(RESET_SIM_DIR)/$(1)/files.f,ras_reset_tb,$(2),$(RESET_SIM_DIR)/$(1)/sim.log); \
	  echo $$? > $(RESET_SIM_DIR)/$(1)/status; grep -E "^RESET|wall" $(RESET_SIM_DIR)/$(1)/sim.log | head -n 8
endef

reset-sim:
	$(call reset_run,good,)
	@test "$$(cat $(RESET_SIM_DIR)/good/status)" = 0 && grep -q "^RESET PASS" $(RESET_SIM_DIR)/good/sim.log \
	  || { tail -n 20 $(RESET_SIM_DIR)/good/sim.log; echo "reset-sim: FAIL"; exit 1; }

# Without a reset, or with the core reset pin unknown, outputs must be seen unknown
reset-sim-bad:
	$(call reset_run,skip_reset,+skip_reset)
	$(call reset_run,unknown_reset,+unknown_reset)
	@for run in skip_reset unknown_reset; do \
	  test "$$(cat $(RESET_SIM_DIR)/$$run/status)" != 0 && grep -q "^RESET FAIL .* = " $(RESET_SIM_DIR)/$$run/sim.log \
	    || { echo "reset-sim-bad: $$run was not reported"; exit 1; }; \
	done
	@echo "reset-sim-bad: both bad inputs reported, as required"

.PHONY: scan-sim scan-sim-bad $(addprefix scan-sim-,$(LEVELS)) reset-sim reset-sim-bad

clean::
	rm -rf $(SCAN_SIM_DIR) $(RESET_SIM_DIR)
