# ============================================================================
# eco.mk
# Synthesis call of the functional ECO
# ============================================================================

# $(1): top, $(2): output folder, $(3): sources, $(4): black boxes, $(5): further settings
synth_run = mkdir -p $(2) && rm -rf $(2)/stages $(2)/hints && \
  env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=constraints/$(1).sdc SYNTH_FILES="$(3)" \
    SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" SYNTH_BLACKBOXES="$(4)" \
    SYNTH_FLOP_VT=$(FLOP_VT) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_MODE=$(SIGNOFF_MODE) $(5) \
    $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; exit 1; }

# Equivalence of a netlist with changed sources, as the levels' rules do it
# $(1): top, $(2): folder, $(3): netlist, $(4): sources, $(5): hints, $(6): clocks
equiv_run = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTH) ref --top $(1) $(foreach lib,$(CELL_LIBS) $(call macro_libs,$(1)),--lib $(lib)) \
    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
    --findings $(2)/in/ref.found -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
    || { tail -n 40 $(2)/ref.log; exit 1; }; \
  cp -r $(5) $(2)/in/hints && \
  $(TCL) tools/eqcheck.tcl -top $(1) -netlist $(3) -dir $(2) -clocks "$(6)" \
    -libs "$(CELL_LIBS) $(call macro_libs,$(1))" -threads $(THREADS) -budget $(EQUIV_BUDGET_S) && \
  folder=$$(realpath $(2)) && cd $$folder && /usr/bin/time -f "eqcheck wall %e s" $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -n 20 $$folder/eqcheck.log; echo "eqcheck exit $$status"; exit $$status
