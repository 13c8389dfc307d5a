# ============================================================================
# gds.mk
# GDS of every level from its routed DEF
# ============================================================================

GDS_PYTHON      ?= $(or $(PYTHON_EXE),python3)
GDS_TEST_BUILD  ?= build/gds_test
GDS_LYT         := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
GDS_CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of its fake memories, so they are written as outlines
GDS_ALLOW_EMPTY := fakeram* fakeregfile*

# $(1): the partitions' LEF views
gds_args   = --lyt $(GDS_LYT) --tech-lef $(GDS_TECH_LEF) \
  $(foreach lef,$(PLATFORM_LEFS) $(1),--lef $(lef)) \
  $(foreach gds,$(GDS_CELL_GDS),--gds $(gds)) \
  $(foreach pattern,$(GDS_ALLOW_EMPTY),--allow-empty '$(pattern)')
gds_blocks = $(if $(filter ras_top,$(1)),$(foreach p,$(PARTITIONS),$(2)/$(p)/final.gds))

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
define gds_rule
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def $(call gds_blocks,$(1),$(FLOW_BUILD)) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $$< $(call gds_args,$(call flow_blocks,$(1))) \
	  $(foreach gds,$(call gds_blocks,$(1),$(FLOW_BUILD)),--block-gds $(gds)) --out $$@

gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gds_rule,$(level))))

# ----------------------------------------------------------------------------
# Placed levels, as a trial of the merge
# ----------------------------------------------------------------------------
# The placed top was made with the partitions' placed views. These are passed,
# not prerequisites, so that no flow stage reruns here.
gds_placed_views = $(if $(filter ras_top,$(1)),$(foreach p,$(PARTITIONS),$(FLOW_BUILD)/$(p)/$(p).lef))

define gds_trial_rule
$(GDS_TEST_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/5_place.def $(call gds_blocks,$(1),$(GDS_TEST_BUILD)) scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $$< $(call gds_args,$(call gds_placed_views,$(1))) --allow-unrouted \
	  $(foreach gds,$(call gds_blocks,$(1),$(GDS_TEST_BUILD)),--block-gds $(gds)) --out $$@

gds-placed-$(1): $(GDS_TEST_BUILD)/$(1)/final.gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gds_trial_rule,$(level))))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Fill left out, H-tree wires taken from the DEF
define gds_picture_rule
$(FLOW_BUILD)/$(1)/$(1)_routed.png: $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final.def scripts/picture_gds.py
	$(GDS_PYTHON) scripts/picture_gds.py --gds $$< --def $(FLOW_BUILD)/$(1)/final.def --lyt $(GDS_LYT) --out $$@

$(GDS_TEST_BUILD)/$(1)/$(1)_placed.png: $(GDS_TEST_BUILD)/$(1)/final.gds scripts/picture_gds.py
	$(GDS_PYTHON) scripts/picture_gds.py --gds $$< --lyt $(GDS_LYT) --out $$@

picture-gds-$(1): $(FLOW_BUILD)/$(1)/$(1)_routed.png
picture-gds-placed-$(1): $(GDS_TEST_BUILD)/$(1)/$(1)_placed.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call gds_picture_rule,$(level))))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A cell without layout, and a net without routing, must each stop the merge
GDS_BAD_CASE := tests/cases/gds_bad
GDS_BAD_OUT  := $(GDS_TEST_BUILD)/gds_bad

gds-bad:
	@mkdir -p $(GDS_BAD_OUT)
	@rm -f $(GDS_BAD_OUT)/*.gds
	@! $(GDS_PYTHON) scripts/merge_gds.py --def $(GDS_BAD_CASE)/missing_gds.def $(call gds_args) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV2X.lef --out $(GDS_BAD_OUT)/missing_gds.gds \
	  > $(GDS_BAD_OUT)/missing_gds.log 2>&1
	@grep 'no GDS for cells used in .* DFFHQNV2Xx1_ASAP7_75t_L' $(GDS_BAD_OUT)/missing_gds.log
	@! $(GDS_PYTHON) scripts/merge_gds.py --def $(GDS_BAD_CASE)/unrouted.def $(call gds_args) \
	  --out $(GDS_BAD_OUT)/unrouted.gds > $(GDS_BAD_OUT)/unrouted.log 2>&1
	@grep 'nets of gds_bad have no routing: inv_out$$' $(GDS_BAD_OUT)/unrouted.log
	@test ! -e $(GDS_BAD_OUT)/missing_gds.gds && test ! -e $(GDS_BAD_OUT)/unrouted.gds

.PHONY: gds-bad $(foreach level,$(FLOW_LEVELS),gds-$(level) gds-placed-$(level) \
  picture-gds-$(level) picture-gds-placed-$(level))
