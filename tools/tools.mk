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
# tools/synth.tcl lists; PNR_RUN takes a Tcl script of the layout flow.
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN       = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
SIM_RUN       = $(SIM_TOOL) sim
EQUIV_RUN     = tools/eqcheck_run.sh
EQUIV_FILES   = tools/eqcheck_run.sh tools/eqcheck_job.yaml
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; \
                  $(EQUIV_TOOL) --version 2>&1 | head -1)

.PHONY: tool-versions
tool-versions:
	@echo "$(SYNTH_TOOL): $$($(SYNTH_TOOL) --version 2>&1 | head -1)"
	@echo "$(PNR_TOOL):  $$($(PNR_TOOL) -version 2>&1 | head -1)"
	@echo "$(SIM_TOOL):   $$($(SIM_TOOL) --version 2>&1 | head -1)"
	@echo "$(EQUIV_TOOL): $$($(EQUIV_TOOL) --version 2>&1 | head -1)"
