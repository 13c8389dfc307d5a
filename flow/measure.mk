# ============================================================================
# measure.mk
# Flat timing and the project's own target figures
# ============================================================================

FLAT_BUILD     ?= build/flat
MEASURE_BUILD  ?= build/measure
MEASURE_STAGE  ?= final
FLAT_THREADS   ?= 4
FLAT_TOP       := ras_top
FLAT_CORNERS   := SS FF
FLAT_MODES     := func shift
FLAT_SESSIONS  := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
MEASURE        := $(PYTHON) scripts/measure.py
MEASURE_CASES  := tests/cases/measure_bad

# Routed netlists are timed with their parasitics, and placed ones without
flat_levels    := $(FLAT_TOP) $(PARTITIONS)
flat_netlists   = $(foreach level,$(flat_levels),$(FLOW_BUILD)/$(level)/$(MEASURE_STAGE).v)
FLAT_SPEFS     ?= $(if $(filter final,$(MEASURE_STAGE)),$(foreach level,$(flat_levels),$(level) $(FLOW_BUILD)/$(level)/final.spef))
measure_def     = $(FLOW_BUILD)/$(1)/$(MEASURE_STAGE).def

# ----------------------------------------------------------------------------
# Flat timing, one session for each corner and mode
# ----------------------------------------------------------------------------
define flat_session
flat-timing-$(1): PNR_THREADS = $(FLAT_THREADS)
flat-timing-$(1):
	@rm -rf $(FLAT_BUILD)/$(1)
	@mkdir -p $(FLAT_BUILD)/$(1)
	DESIGN_NAME=$(FLAT_TOP) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(FLAT_TOP).sdc \
	  CORNER=$(word 1,$(subst _, ,$(1))) SIGNOFF_MODE=$(word 2,$(subst _, ,$(1))) FLAT_OUT=$(FLAT_BUILD)/$(1) \
	  FLAT_NETLISTS="$(flat_netlists)" FLAT_SPEFS="$(FLAT_SPEFS)" \
	  $$(PNR) $$(PNR_FLAGS) flow/flat_timing.tcl > $(FLAT_BUILD)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLAT_BUILD)/$(1).log; exit 1; }
	@cat $(FLAT_BUILD)/$(1)/summary.txt
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(session))))

# Sessions run one at a time, to keep to the thread count
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
.NOTPARALLEL: flat-timing

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS))

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# $(1): level, $(2): figure, $(3): script arguments, $(4): prerequisites
define measure_check
measure-$(1)-$(2): $(4)
	@mkdir -p $(MEASURE_BUILD)
	@$(MEASURE) $(3) --key $(1).$(2) --record $(MEASURE_BUILD)/$(1).$(2).txt
MEASURE_CHECKS_$(1) += measure-$(1)-$(2)
endef

define measure_level
$(call measure_check,$(1),slvt_share,slvt --def $(call measure_def,$(1)) $(call check_lefs,$(1)))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call measure_level,$(level))))

# Hold buffers count for each level's own cells, and for the whole block
$(foreach level,$(FLOW_LEVELS),$(eval $(call measure_check,$(level),hold_buffer_share,\
  hold-buffers --def $(call measure_def,$(level)) $(call check_lefs,$(level)),$(call measure_def,$(level)))))
$(eval $(call measure_check,$(FLAT_TOP),block_hold_buffer_share,hold-buffers --def $(call measure_def,$(FLAT_TOP)) \
  $(call check_lefs,$(FLAT_TOP)) $(foreach level,$(PARTITIONS),--partition-def $(level)=$(call measure_def,$(level)))))

$(foreach level,$(PARTITIONS),$(eval $(call measure_check,$(level),utilization,\
  utilization --def $(call measure_def,$(level)) $(call check_lefs,$(level)))))

$(eval $(call measure_check,$(FLAT_TOP),channel_width,channels --def $(call measure_def,$(FLAT_TOP)) $(call check_lefs,$(FLAT_TOP))))
$(eval $(call measure_check,$(FLAT_TOP),block_slvt_share,slvt --def $(call measure_def,$(FLAT_TOP)) \
  $(call check_lefs,$(FLAT_TOP)) $(foreach level,$(PARTITIONS),--partition-def $(level)=$(call measure_def,$(level)))))

# Routing tracks in use in the spine channel after detailed routing, judged
# on the worst of M3 to M7. The channels' figures and the spine's bus classes
# go to a report beside the record.
MEASURE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
$(eval $(call measure_check,$(FLAT_TOP),spine_tracks,spine-tracks --def $(FLOW_BUILD)/$(FLAT_TOP)/final.def \
  --lef $(MEASURE_TECH_LEF) $(call check_lefs,$(FLAT_TOP)) --layers M2-M7 --judged M3-M7 --limit 80 \
  --report $(MEASURE_BUILD)/$(FLAT_TOP).spine_tracks.rpt))

# Clock figures from the functional sessions, flat timing from every session;
# all wait for the four sessions, which run one at a time to keep to the
# thread count
define measure_corner
$(call measure_check,$(FLAT_TOP),tap_spread_$(1),taps --label $(1) --arrivals $(FLAT_BUILD)/$(1)_func/clock_arrival.txt \
  --summary $(FLAT_BUILD)/$(1)_func/summary.txt,flat-timing)
$(call measure_check,$(FLAT_TOP),insertion_$(1),insertion --label $(1) --arrivals $(FLAT_BUILD)/$(1)_func/clock_arrival.txt \
  --summary $(FLAT_BUILD)/$(1)_func/summary.txt,flat-timing)
$(call measure_check,$(FLAT_TOP),skew_$(1),skew --label $(1) --arrivals $(FLAT_BUILD)/$(1)_func/clock_arrival.txt \
  --summary $(FLAT_BUILD)/$(1)_func/summary.txt,flat-timing)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call measure_corner,$(corner))))
$(foreach session,$(FLAT_SESSIONS),$(eval $(call measure_check,$(FLAT_TOP),flat_$(session),\
  flat --summary $(FLAT_BUILD)/$(session)/summary.txt,flat-timing)))

# ----------------------------------------------------------------------------
# Level targets and the table
# ----------------------------------------------------------------------------
$(foreach level,$(FLOW_LEVELS),$(eval measure-$(level): $(MEASURE_CHECKS_$(level))))

measure: $(addprefix measure-,$(FLOW_LEVELS))

# Every figure in one table, met or not; a figure without a record shows as unmeasured
measure-summary:
	@rm -rf $(MEASURE_BUILD)
	-@$(MAKE) --no-print-directory -k measure
	@$(MEASURE) table $(foreach level,$(FLOW_LEVELS),$(patsubst measure-$(level)-%,$(MEASURE_BUILD)/$(level).%.txt,$(MEASURE_CHECKS_$(level))))

.PHONY: measure measure-summary $(addprefix measure-,$(FLOW_LEVELS)) \
        $(foreach level,$(FLOW_LEVELS),$(MEASURE_CHECKS_$(level)))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A missed target must exit 1, and an input that cannot be read must exit 2
spine_case_lefs = --lef $(MEASURE_CASES)/routing.lef --lef $(MEASURE_CASES)/cells.lef

measure-bad:
	$(MEASURE) utilization --def $(MEASURE_CASES)/partition.def --lef $(MEASURE_CASES)/cells.lef; test $$? -eq 1
	$(MEASURE) slvt --def $(MEASURE_CASES)/partition.def --lef $(MEASURE_CASES)/cells.lef; test $$? -eq 1
	$(MEASURE) hold-buffers --def $(MEASURE_CASES)/partition.def --lef $(MEASURE_CASES)/cells.lef; test $$? -eq 1
	$(MEASURE) hold-buffers --def $(MEASURE_CASES)/top_hold.def --lef $(MEASURE_CASES)/cells.lef; test $$? -eq 1
	$(MEASURE) channels --def $(MEASURE_CASES)/top.def --lef $(MEASURE_CASES)/cells.lef; test $$? -eq 1
	$(MEASURE) taps --arrivals $(MEASURE_CASES)/clock_arrival.txt; test $$? -eq 1
	$(MEASURE) insertion --arrivals $(MEASURE_CASES)/clock_arrival.txt; test $$? -eq 1
	$(MEASURE) skew --arrivals $(MEASURE_CASES)/clock_arrival.txt; test $$? -eq 1
	$(MEASURE) flat --summary $(MEASURE_CASES)/summary.txt; test $$? -eq 1
	$(MEASURE) utilization --def $(MEASURE_CASES)/truncated.def --lef $(MEASURE_CASES)/cells.lef; test $$? -eq 2
	$(MEASURE) slvt --def $(MEASURE_CASES)/top.def --lef $(MEASURE_CASES)/cells.lef \
	  --partition-def ras_channel_group=$(MEASURE_CASES)/partition.def; test $$? -eq 2
	$(MEASURE) skew --arrivals $(MEASURE_CASES)/garbled_arrival.txt; test $$? -eq 2
	$(MEASURE) taps --arrivals $(MEASURE_CASES)/missing_arrival.txt; test $$? -eq 2
	$(MEASURE) spine-tracks --def $(MEASURE_CASES)/spine.def $(spine_case_lefs); test $$? -eq 1
	$(MEASURE) spine-tracks --def $(MEASURE_CASES)/spine_untracked.def $(spine_case_lefs); test $$? -eq 2
	$(MEASURE) spine-tracks --def $(MEASURE_CASES)/truncated.def $(spine_case_lefs); test $$? -eq 2
	$(MEASURE) spine-tracks --def $(MEASURE_CASES)/missing.def $(spine_case_lefs); test $$? -eq 2

.PHONY: measure-bad

# ----------------------------------------------------------------------------
# Partition models against flat timing
# ----------------------------------------------------------------------------
MODEL_CHECK_BUILD   ?= $(FLOW_BUILD)/$(FLAT_TOP)
MODEL_CHECK_CORNERS := SS FF
model_check_report   = $(MODEL_CHECK_BUILD)/model_check_$(1)_func.rpt

define model_check_corner
model-check-$(1): PNR_THREADS = $(FLAT_THREADS)
model-check-$(1):
	@mkdir -p $(MODEL_CHECK_BUILD)
	$$(call flow_env,$(FLAT_TOP)) CORNER=$(1) SIGNOFF_MODE=func \
	  FLAT_NETLISTS="$(flat_netlists)" FLAT_SPEFS="$(FLAT_SPEFS)" MODEL_CHECK_REPORT=$(call model_check_report,$(1)) \
	  $$(PNR) $$(PNR_FLAGS) flow/model_check.tcl > $(MODEL_CHECK_BUILD)/model_check_$(1)_func.log 2>&1 \
	  || { tail -n 30 $(MODEL_CHECK_BUILD)/model_check_$(1)_func.log; exit 1; }
	@sed -n '/^path /,/^Result/p' $(call model_check_report,$(1))
endef
$(foreach corner,$(MODEL_CHECK_CORNERS),$(eval $(call model_check_corner,$(corner))))

# Corners run one at a time, to keep to the thread count
model-check: $(addprefix model-check-,$(MODEL_CHECK_CORNERS))
.NOTPARALLEL: model-check

# A sample pin that does not exist, and a path without a setup check, must fail the check
MODEL_CHECK_BAD ?= tests/cases/model_check_bad/samples.tcl
model-check-bad: PNR_THREADS = $(FLAT_THREADS)
model-check-bad:
	@mkdir -p $(MODEL_CHECK_BUILD)/bad
	! $(call flow_env,$(FLAT_TOP)) CORNER=SS SIGNOFF_MODE=func MODEL_CHECK_SAMPLES=$(MODEL_CHECK_BAD) \
	  FLAT_NETLISTS="$(flat_netlists)" FLAT_SPEFS="$(FLAT_SPEFS)" MODEL_CHECK_REPORT=$(MODEL_CHECK_BUILD)/bad/model_check_SS_func.rpt \
	  $(PNR) $(PNR_FLAGS) flow/model_check.tcl > $(MODEL_CHECK_BUILD)/bad/model_check_SS_func.log 2>&1
	grep -q '^Result: FAIL' $(MODEL_CHECK_BUILD)/bad/model_check_SS_func.rpt

.PHONY: model-check model-check-bad $(addprefix model-check-,$(MODEL_CHECK_CORNERS))

# ----------------------------------------------------------------------------
# Hold buffers of the top by path class
# ----------------------------------------------------------------------------
hold-classes: PNR_THREADS = $(FLAT_THREADS)
hold-classes:
	$(call flow_env,$(FLAT_TOP)) HOLD_REPORT=$(FLOW_BUILD)/$(FLAT_TOP)/hold_classes.rpt \
	  $(PNR) $(PNR_FLAGS) flow/hold_classes.tcl > $(FLOW_BUILD)/$(FLAT_TOP)/logs/hold_classes.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(FLAT_TOP)/logs/hold_classes.log; exit 1; }
	@cat $(FLOW_BUILD)/$(FLAT_TOP)/hold_classes.rpt

# A stage that does not exist must fail the report
hold-classes-bad: PNR_THREADS = $(FLAT_THREADS)
hold-classes-bad:
	! $(call flow_env,$(FLAT_TOP)) HOLD_STAGE=no_such_stage HOLD_REPORT=$(FLOW_BUILD)/$(FLAT_TOP)/hold_classes_bad.rpt \
	  $(PNR) $(PNR_FLAGS) flow/hold_classes.tcl > $(FLOW_BUILD)/$(FLAT_TOP)/logs/hold_classes_bad.log 2>&1

.PHONY: hold-classes hold-classes-bad
