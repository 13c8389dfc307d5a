# ============================================================================
# pnr.mk
# Options of the place-and-route run and the picture viewer
# ============================================================================

PNR_THREADS ?= 8
PNR         ?= laypnr
PNR_FLAGS   ?= -no_splash -threads $(PNR_THREADS) -exit
VIEWER      ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(PNR_THREADS) -exit
PYTHON      ?= python3

# Stage scripts source these hooks for the tool's own commands
export FLOW_HOOKS := $(CURDIR)/tools/hooks
FLOW_HOOK_FILES   := $(wildcard tools/hooks/*.tcl)
