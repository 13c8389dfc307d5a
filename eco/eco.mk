# ============================================================================
# eco.mk
# Release 1.1: the uncorrectable-count limit as a functional ECO on the
# released top's routed database
# ============================================================================
# The released RTL, bench, constraints and flow stay as they are; the change
# is kept here as patches, applied to copies under the build folder.

include tools/eco.mk

ECO_BUILD  ?= $(BUILD_DIR)/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_NAME   := ras_top_ue_limit

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
ECO_RTL_FILES := $(patsubst rtl/top/ras_top.sv,rtl/top/ras_ue_limit.sv rtl/top/ras_top.sv,$(RTL_FILES))
ECO_SYNTH_FILES := $(addprefix $(ECO_SRC)/,$(filter-out $(RTL_MACROS),$(ECO_RTL_FILES)))

$(ECO_SRC)/rtl/.applied: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_SRC)/tb/.applied: eco/tb.patch $(TB_FILES)
	rm -rf $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/tb.patch
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/rtl/.applied $(ECO_SRC)/tb/.applied

# ----------------------------------------------------------------------------
# Netlist of the patched RTL
# ----------------------------------------------------------------------------
# 200 ps more setup aim for the new logic, whose compares span the spine,
# bounds that build the limit compares for speed (eco/synth_paths.sdc), and
# no clock gate for the limit register, whose gate delayed the compares'
# start by some 90 ps in layout E5
ECO_SYNTH_SETTINGS := SYNTH_SETUP_UNCERTAINTY=225 SYNTH_EXTRA_SDC=eco/synth_paths.sdc \
  SYNTH_CLOCK_GATING_EXCEPT=u_ue_limit.limit

$(ECO_BUILD)/synth/netlist.v: $(ECO_SRC)/rtl/.applied $(SYNTH_SCRIPT) constraints/ras_top.sdc eco/synth_paths.sdc
	$(call synth_run,ras_top,$(@D),$(ECO_SYNTH_FILES),$(BLACKBOXES_ras_top),$(ECO_SYNTH_SETTINGS))
	@cat $(@D)/summary.txt

# The target of the netlist update keeps the released layout's scan cells,
# shift enables and scan paths
ECO_START          := $(FLOW_BUILD)/ras_top/9_eco.odb
ECO_START_SPEF     := $(FLOW_BUILD)/ras_top/final.spef
ECO_LAYOUT_NETLIST := $(FLOW_BUILD)/ras_top/final.v
ECO_PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(VIEW_BUILD)/$(p)/$(p).lef)

$(ECO_BUILD)/target.v: $(ECO_BUILD)/synth/netlist.v $(ECO_LAYOUT_NETLIST) eco/eco_netlist.py
	$(PYTHON) eco/eco_netlist.py --layout $(ECO_LAYOUT_NETLIST) --new $< --out $@ \
	  $(foreach lef,$(ECO_PARTITION_LEFS),--lef $(lef)) --report $(ECO_BUILD)/target.rpt

# ----------------------------------------------------------------------------
# ECO stages on the released routed database
# ----------------------------------------------------------------------------
ECO_FLOW    := $(ECO_BUILD)/flow
ECO_CORNERS := SS TT FF

# $(1): script, $(2): log name, $(3): further settings
eco_run = mkdir -p $(ECO_FLOW)/logs && \
  $(call flow_env,ras_top) RESULTS_DIR=$(ECO_FLOW) FLOW_CORNERS="$(ECO_CORNERS)" $(3) \
  $(PNR) $(PNR_FLAGS) eco/$(1).tcl > $(ECO_FLOW)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(ECO_FLOW)/logs/$(2).log; exit 1; }

# New cells placed beside the error counters with the released cells locked,
# the nets routed again, fill, extraction. With only the nets whose pins
# changed routed again the spine did not close (runs/eco_ue_limit.rst), so
# every signal net is routed again and the clock tree keeps its wires.
ECO_REROUTE ?= all

$(ECO_FLOW)/10_eco_route.odb $(ECO_FLOW)/10_eco_route.spef &: $(ECO_BUILD)/target.v $(ECO_START) $(ECO_START_SPEF) eco/eco_route.tcl
	$(call eco_run,eco_route,eco_route,ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_NETLIST=$(ECO_BUILD)/target.v ECO_REROUTE=$(ECO_REROUTE))
	@cat $(ECO_FLOW)/eco_route.rpt

.PHONY: eco-route
eco-route: $(ECO_FLOW)/10_eco_route.odb

# Setup and hold repair on the extracted wires at every corner that sign-off
# times, with the released cells untouched, and an incremental reroute
$(ECO_FLOW)/11_eco_repair.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: \
    $(ECO_FLOW)/10_eco_route.odb $(ECO_FLOW)/10_eco_route.spef eco/eco_repair.tcl tools/hooks/eco_setup_repair.tcl
	$(call eco_run,eco_repair,eco_repair)
	@cat $(ECO_FLOW)/eco.rpt

# GDS of the ECO top with the released partitions
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(call gds_blocks,ras_top,$(FLOW_BUILD)) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $< $(call gds_args,$(call flow_blocks,ras_top)) \
	  $(foreach gds,$(call gds_blocks,ras_top,$(FLOW_BUILD)),--block-gds $(gds)) --out $@

.PHONY: eco-repair eco-gds
eco-repair: $(ECO_FLOW)/11_eco_repair.odb
eco-gds: $(ECO_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------
.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW)/final.v $(ECO_BUILD)/synth/netlist.v
	$(call equiv_run,ras_top,$(ECO_BUILD)/equiv,$(ECO_FLOW)/final.v,$(ECO_SYNTH_FILES),$(ECO_BUILD)/synth/hints,$(EQUIV_CLOCKS_ras_top))

# ----------------------------------------------------------------------------
# Levels of the ECO for the project's own scripts
# ----------------------------------------------------------------------------
# The scripts read a folder of levels; this one holds the released
# partitions and the released top's stages, with the top's final views and
# routed database taken from the ECO
ECO_LEVELS := $(ECO_BUILD)/levels

$(ECO_LEVELS)/.made: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.gds \
    $(ECO_FLOW)/11_eco_repair.odb
	rm -rf $(ECO_LEVELS)
	mkdir -p $(ECO_LEVELS)/ras_top
	$(foreach level,$(PARTITIONS),ln -s $(abspath $(FLOW_BUILD))/$(level) $(ECO_LEVELS)/$(level) &&) true
	for file in $(abspath $(FLOW_BUILD))/ras_top/*; do ln -s $$file $(ECO_LEVELS)/ras_top/; done
	$(foreach file,final.def final.v final.spef final.gds,ln -sfn $(abspath $(ECO_FLOW))/$(file) $(ECO_LEVELS)/ras_top/$(file) &&) true
	ln -sfn $(abspath $(ECO_FLOW))/11_eco_repair.odb $(ECO_LEVELS)/ras_top/9_eco.odb
	touch $@

# The sign-off reports as the IR script reads them: the partitions' and the
# ECO top's whole runs
ECO_SIGNOFF_VIEW := $(ECO_BUILD)/signoff_view

$(ECO_SIGNOFF_VIEW)/.made:
	rm -rf $(ECO_SIGNOFF_VIEW)
	mkdir -p $(ECO_SIGNOFF_VIEW)
	$(foreach level,$(PARTITIONS),ln -s $(abspath $(SIGNOFF_OUT))/$(level) $(ECO_SIGNOFF_VIEW)/$(level) &&) true
	ln -s $(abspath $(SIGNOFF_OUT))/$(ECO_NAME) $(ECO_SIGNOFF_VIEW)/ras_top
	touch $@

ECO_SCRIPT_VARS := FLOW_BUILD=$(ECO_LEVELS) FLAT_BUILD=$(ECO_BUILD)/flat MEASURE_BUILD=$(ECO_BUILD)/measure \
  SCAN_SIM_DIR=$(ECO_BUILD)/scan_sim SCAN_FLOW_DIR=$(ECO_LEVELS) IR_SPREAD_BUILD=$(ECO_BUILD)/ir_spread

# Flat timing, measurements and scan shift of the ECO top with the released
# partitions, as the released top's
.PHONY: eco-scripts eco-ir-spread eco-ir-spread-bad
eco-scripts: $(ECO_LEVELS)/.made
	status=0; \
	$(MAKE) --no-print-directory measure-summary $(ECO_SCRIPT_VARS) || status=1; \
	$(MAKE) --no-print-directory scan-sim-ras_top $(ECO_SCRIPT_VARS) || status=1; \
	exit $$status

# The top's IR with the partitions' current spread, on the ECO database and
# the power of the ECO top's whole run
eco-ir-spread: $(ECO_LEVELS)/.made $(ECO_SIGNOFF_VIEW)/.made
	$(MAKE) --no-print-directory ir-spread ir-spread-bad $(ECO_SCRIPT_VARS) SIGNOFF_OUT=$(ECO_SIGNOFF_VIEW)

# ----------------------------------------------------------------------------
# Picture of the ECO top, drawn as the levels' pictures are
# ----------------------------------------------------------------------------
$(ECO_FLOW)/$(ECO_NAME)_routed.png: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def scripts/picture_gds.py
	$(GDS_PYTHON) scripts/picture_gds.py --gds $< --def $(ECO_FLOW)/final.def --lyt $(GDS_LYT) --out $@

.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/$(ECO_NAME)_routed.png
