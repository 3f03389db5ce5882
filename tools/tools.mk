# ============================================================================
# tools.mk
# Tool names and command lines for every make fragment
# ============================================================================

# Every other fragment runs the tools through these variables only.

# ---------------------------------------------------------------- tools
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# ---------------------------------------------------------------- command lines
# SYNTH_RUN takes its inputs from the SYNTH_* environment variables that
# tools/synth.tcl lists; PNR_RUN takes a Tcl script of the layout flow and
# hands the top's scripts the tool's own settings (PNR_HOOKS).
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl
PNR_HOOKS     = tools/pnr_hooks.tcl
PNR_RUN       = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
SIM_RUN       = $(SIM_TOOL) sim
EQUIV_RUN     = tools/eqcheck_run.sh
EQUIV_FILES   = tools/eqcheck_run.sh tools/eqcheck_job.yaml
ROUTE_CHECK   = tools/route_overflow.sh
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; \
                  $(EQUIV_TOOL) --version 2>&1 | head -1)

.PHONY: tool-versions
tool-versions:
	@echo "$(SYNTH_TOOL): $$($(SYNTH_TOOL) --version 2>&1 | head -1)"
	@echo "$(PNR_TOOL):  $$($(PNR_TOOL) -version 2>&1 | head -1)"
	@echo "$(SIM_TOOL):   $$($(SIM_TOOL) --version 2>&1 | head -1)"
	@echo "$(EQUIV_TOOL): $$($(EQUIV_TOOL) --version 2>&1 | head -1)"

# ---------------------------------------------------------------- hook faults
# The overflow hook on a global route that ran short of tracks (an excerpt
# of a route trial's log), which must fail
.PHONY: route-check-fault
route-check-fault:
	@if $(ROUTE_CHECK) tools/cases/route_overflow_short.log; then \
	  echo "$@: the overflow hook passed a route with edges short of tracks"; exit 1; fi
	@echo "$@: the overflow hook fails on a route with edges short of tracks, as expected"
