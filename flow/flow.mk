# ============================================================================
# flow.mk
# Floorplan, placement, pictures and abstracts of every level
# ============================================================================

-include tools/pnr.mk

FLOW_BUILD    ?= build/flow
VIEW_BUILD    ?= build/handoff
SYNTH_BUILD   ?= build/synth
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_LEVELS   := ras_channel_group ras_stack ras_top
PARTITIONS    := ras_channel_group ras_stack

# Netlist and constraints of a level, each can be given on the command line
flow_netlist   = $(or $(FLOW_NETLIST_$(1)),$(SYNTH_BUILD)/$(1)/netlist.v)
flow_sdc       = $(or $(FLOW_SDC_$(1)),constraints/$(1).sdc)
flow_settings  = flow/settings/common.tcl flow/settings/$(1).tcl
flow_blocks    = $(if $(filter ras_top,$(1)),$(foreach p,$(PARTITIONS),$(VIEW_BUILD)/$(p)/$(p).lef))
flow_block_libs = $(if $(filter ras_top,$(1)),$(foreach p,$(PARTITIONS),$(VIEW_BUILD)/$(p)/$(p)_SS.lib))

flow_env = DESIGN_NAME=$(1) RESULTS_DIR=$(FLOW_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES="$(call flow_netlist,$(1))" SDC_FILE=$(call flow_sdc,$(1)) \
  ADDITIONAL_LEFS="$(call flow_blocks,$(1))" ADDITIONAL_LIBS="$(call flow_block_libs,$(1))"

# Runs one stage script of a level, with any further settings, and keeps its log
flow_log = $(FLOW_BUILD)/$(1)/logs/$(2)$(4).log
flow_run = mkdir -p $(FLOW_BUILD)/$(1)/logs && \
  $(call flow_env,$(1)) $(3) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > $(flow_log) 2>&1 \
  || { tail -n 30 $(flow_log); exit 1; }

.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/%/1_floorplan.odb: $$(call flow_netlist,$$*) $$(call flow_blocks,$$*) $$(call flow_settings,$$*) \
    flow/read_design.tcl flow/floorplan.tcl flow/floorplan_util.tcl flow/macros_$$*.tcl flow/pins_$$*.tcl
	$(call flow_run,$*,floorplan)

$(FLOW_BUILD)/%/2_power.odb: $(FLOW_BUILD)/%/1_floorplan.odb flow/power.tcl flow/grid_partition.tcl flow/grid_top.tcl
	$(call flow_run,$*,power)

$(FLOW_BUILD)/%/3_scan.odb: $(FLOW_BUILD)/%/2_power.odb flow/scan_swap.tcl flow/scan_util.tcl
	$(call flow_run,$*,scan_swap)

$(FLOW_BUILD)/%/4_global_place.odb: $(FLOW_BUILD)/%/3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/scan_util.tcl
	$(call flow_run,$*,global_place)

$(FLOW_BUILD)/%/5_place.odb $(FLOW_BUILD)/%/5_place.v: $(FLOW_BUILD)/%/4_global_place.odb flow/detail_place.tcl
	$(call flow_run,$*,detail_place)
	@cat $(FLOW_BUILD)/$*/place.rpt

define flow_views
$(FLOW_BUILD)/$(1)/$(1)_placed.png: $(FLOW_BUILD)/$(1)/5_place.odb flow/picture.tcl
	mkdir -p $(FLOW_BUILD)/$(1)/logs
	$(call flow_env,$(1)) $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/picture.log; exit 1; }
	test -s $$@

# Each corner's timing view is written in a session of its own, so that the
# fast view holds no slow delays
$(VIEW_BUILD)/$(1)/$(1).lef $(VIEW_BUILD)/$(1)/$(1)_SS.lib $(VIEW_BUILD)/$(1)/$(1)_TT.lib $(VIEW_BUILD)/$(1)/$(1)_FF.lib &: \
    $(FLOW_BUILD)/$(1)/9_eco.odb $(FLOW_BUILD)/$(1)/final.spef flow/abstract.tcl constraints/$(1).sdc
	$$(call flow_run,$(1),abstract,VIEW_DIR=$(VIEW_BUILD)/$(1))
	$$(call flow_run,$(1),abstract,CORNER=TT VIEW_DIR=$(VIEW_BUILD)/$(1),_tt)
	$$(call flow_run,$(1),abstract,CORNER=FF VIEW_DIR=$(VIEW_BUILD)/$(1),_ff)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level))))

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------
$(foreach level,$(FLOW_LEVELS),$(eval floorplan-$(level): $(FLOW_BUILD)/$(level)/2_power.odb))
$(foreach level,$(FLOW_LEVELS),$(eval place-$(level): $(FLOW_BUILD)/$(level)/5_place.odb))
$(foreach level,$(FLOW_LEVELS),$(eval picture-$(level): $(FLOW_BUILD)/$(level)/$(level)_placed.png))
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): $(VIEW_BUILD)/$(level)/$(level).lef))

.PHONY: $(foreach level,$(FLOW_LEVELS),floorplan-$(level) place-$(level) picture-$(level)) \
        $(foreach level,$(PARTITIONS),abstract-$(level))
.PRECIOUS: $(foreach level,$(FLOW_LEVELS),$(foreach stage,1_floorplan 2_power 3_scan 4_global_place 5_place,\
  $(FLOW_BUILD)/$(level)/$(stage).odb) $(FLOW_BUILD)/$(level)/5_place.v)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)
check_lefs = $(foreach lef,$(PLATFORM_LEFS) $(call flow_blocks,$(1)),--lef $(lef))

define flow_check
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/5_place.odb
	@$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(FLOW_BUILD)/$(1)/5_place.def \
	  --scan-report $(FLOW_BUILD)/$(1)/scan_chains.rpt $(call check_lefs,$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_check,$(level))))

# A layout that breaks the floorplan must be refused
check-floorplan-bad:
	@! $(PYTHON) scripts/check_floorplan.py --level ras_channel_group --def tests/cases/floorplan_bad/ras_channel_group.def \
	  --scan-report tests/cases/floorplan_bad/scan_chains.rpt $(call check_lefs,ras_channel_group)

.PHONY: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level)) check-floorplan-bad

# ----------------------------------------------------------------------------
# Clock tree and global route of the partitions
# ----------------------------------------------------------------------------
# Hold is repaired at the slow and fast corners together from the tree on
REPAIR_CORNERS := SS FF

# The stack's tree is padded to the channel group's mean insertion
$(FLOW_BUILD)/ras_stack/6_cts.odb: $(FLOW_BUILD)/ras_channel_group/6_cts.odb

# The top's tree is the H-tree to the partitions' clock pins, with the top's
# registers on a branch built to the partitions' insertion
$(FLOW_BUILD)/ras_top/6_cts.odb: $(FLOW_BUILD)/ras_top/5_place.odb flow/htree.tcl $(FLOW_BUILD)/ras_channel_group/6_cts.odb $(FLOW_HOOK_FILES)
	$(call flow_run,ras_top,htree,FLOW_CORNERS="$(REPAIR_CORNERS)")
	@cat $(FLOW_BUILD)/ras_top/cts.rpt

$(FLOW_BUILD)/%/6_cts.odb: $(FLOW_BUILD)/%/5_place.odb flow/cts.tcl
	$(call flow_run,$*,cts,FLOW_CORNERS="$(REPAIR_CORNERS)")
	@cat $(FLOW_BUILD)/$*/cts.rpt

# The top's register branch is set again to the group's insertion on routed wires
$(FLOW_BUILD)/ras_top/7_groute.odb $(FLOW_BUILD)/ras_top/9_eco.odb: $(FLOW_BUILD)/ras_channel_group/9_eco.odb

$(FLOW_BUILD)/%/7_groute.odb: $(FLOW_BUILD)/%/6_cts.odb flow/global_route.tcl flow/register_branch.tcl $(FLOW_HOOK_FILES)
	$(call flow_run,$*,global_route,FLOW_CORNERS="$(REPAIR_CORNERS)")
	@cat $(FLOW_BUILD)/$*/groute.rpt
	@sed -n '/Final congestion report/,/^Total/p' $(call flow_log,$*,global_route) | tail -n 12

$(FLOW_BUILD)/%/8_route.odb $(FLOW_BUILD)/%/8_route.spef &: $(FLOW_BUILD)/%/7_groute.odb flow/detail_route.tcl $(FLOW_HOOK_FILES)
	$(call flow_run,$*,detail_route)
	@cat $(FLOW_BUILD)/$*/route.rpt

# Hold and setup repair on the extracted wires of the routed level, at every
# corner that sign-off times, and an incremental reroute. The routing stages
# and the top's tree follow the tool hooks too.
ECO_CORNERS := SS TT FF

$(FLOW_BUILD)/%/9_eco.odb $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v $(FLOW_BUILD)/%/final.spef &: \
    $(FLOW_BUILD)/%/8_route.odb $(FLOW_BUILD)/%/8_route.spef flow/eco.tcl flow/register_branch.tcl $(FLOW_HOOK_FILES)
	$(call flow_run,$*,eco,FLOW_CORNERS="$(ECO_CORNERS)")
	@cat $(FLOW_BUILD)/$*/eco.rpt

$(foreach level,$(FLOW_LEVELS),$(eval cts-$(level): $(FLOW_BUILD)/$(level)/6_cts.odb))
$(foreach level,$(FLOW_LEVELS),$(eval groute-$(level): $(FLOW_BUILD)/$(level)/7_groute.odb))
$(foreach level,$(FLOW_LEVELS),$(eval route-$(level): $(FLOW_BUILD)/$(level)/9_eco.odb))

.PHONY: $(foreach level,$(FLOW_LEVELS),cts-$(level) groute-$(level) route-$(level))
.PRECIOUS: $(foreach level,$(FLOW_LEVELS),$(foreach stage,6_cts 7_groute 8_route 9_eco,$(FLOW_BUILD)/$(level)/$(stage).odb) \
  $(FLOW_BUILD)/$(level)/8_route.spef $(FLOW_BUILD)/$(level)/final.def $(FLOW_BUILD)/$(level)/final.v $(FLOW_BUILD)/$(level)/final.spef)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
-include flow/gds.mk

-include flow/measure.mk
