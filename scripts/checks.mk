# ============================================================================
# checks.mk
# Own checks: reset X, rate switch, partition reset, SLVT share, scan shift
# ============================================================================

# Each check has a target that must pass on the current design, and a fault
# target that runs the same check on a bad input from tests/cases/NAME and
# passes only when the check fails there with the case's expected lines.
# A missing input fails the target. RTL and netlists alike run with the
# kit's cell models; the SRAM takes the bench's model, since the kit's ORs
# new data into the old word.

OWN_DIR        := $(BUILD)/own_checks
OWN_CASES      := tests/cases
SIM_FOURSTATE  ?= tools/sim_fourstate.sh
OWN_SEEDS      ?= 1 2 3
OWN_DESIGN     := designs/woodstock_bdc.json
OWN_RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['files']))")
OWN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS      := $(OWN_DIR)/asap7_cells.v
OWN_SRAM_MODEL := tb/cells/fakeram_256x64.sv
OWN_RTL_CELLS  := $(OWN_CELLS) $(OWN_SRAM_MODEL)

OWN_CH_DIR     := $(BUILD)/bdc_channel
OWN_CH_CHAINS  := $(OWN_CH_DIR)/scan_chains.txt
OWN_CH_PLACED  := $(OWN_CH_DIR)/3_place.v
OWN_CH_FINAL   := $(OWN_CH_DIR)/6_final.v
OWN_TOP_NETLIST ?= $(BUILD)/woodstock_bdc/6_final.v

OWN_RATE_BENCH := tb/own/rate_switch_pkg.sv tb/own/rate_switch_scheduler.sv \
                  tb/own/rate_switch_probe.sv tb/own/rate_switch_tb.sv

.PHONY: own-checks own-faults own-xcheck own-xcheck-fault own-rate-switch own-rate-switch-netlist \
        own-rate-switch-fault own-cmd-fifo-reset own-cmd-fifo-reset-fault own-slvt own-slvt-fault \
        own-scan own-scan-final own-scan-fault

own-checks: own-xcheck own-rate-switch own-rate-switch-netlist own-cmd-fifo-reset own-slvt own-scan \
            own-scan-final own-scan-top own-top-utilization own-top-utilization-final own-hier-timing \
            own-idle-power own-handoff bench-four-state bench-random-start own-gate-rules \
            formal-split-end formal-split-end-reach formal-split-end-window
own-faults: own-xcheck-fault own-rate-switch-fault own-cmd-fifo-reset-fault own-slvt-fault own-scan-fault \
            bench-root-gates-fault bench-faults bench-four-state-fault bench-random-start-fault \
            own-top-utilization-fault own-hier-timing-fault own-idle-power-fault \
            own-handoff-fault own-gate-rules-faults formal-split-end-faults formal-split-end-window-fault

# ---------------------------------------------------------------- helpers
# $(call own_need,FILES) fails when an input is missing
define own_need
	@for file in $(1); do \
	  [ -f "$$file" ] || { echo "$@: $$file is missing, so the check cannot run"; exit 1; }; \
	done
endef

# $(call own_sim,LOG,TOP,SEED,PASS_LINE,ARGS) passes when the simulator exits
# 0 and the bench's last line is PASS_LINE
define own_sim
	@status=0; $(SIM_FOURSTATE) $(1) $(2) $(3) $(5) || status=$$?; \
	last=$$(grep -v '^[[:space:]]*$$' $(1) | tail -n 1); \
	echo "$@ seed $(3): $$last (exit $$status, $(1))"; \
	if [ $$status -ne 0 ] || [ "$$last" != "$(4)" ]; then grep -E "ERROR|error" $(1) | head -20; exit 1; fi
endef

# $(call own_expect,CASE,LOG,STATUS) passes when the run failed and its log
# holds every line of the case's expected.txt. It continues a shell line.
define own_expect
if [ $(3) -eq 0 ]; then echo "$@: the check passed on the bad input of $(1)"; exit 1; fi; \
	missing=0; \
	while read -r expected; do \
	  grep -qF -- "$$expected" $(2) || { echo "$@: no line of $(2) reads '$$expected'"; missing=1; }; \
	done < <(grep -v '^#' $(1)/expected.txt); \
	[ $$missing -eq 0 ]; \
	echo "$@: the bad input of $(1) fails as expected"
endef

# ---------------------------------------------------------------- kit cell models
# The platform models RVT only; the LVT and SLVT cells share their function,
# so the models are copied under those names, with each primitive table once.
# The physical cells (taps, fillers) come from the platform's empty modules.
OWN_KIT_FILES  := $(wildcard $(OWN_KIT_MODELS)/asap7sc7p5t_*.v)

$(OWN_CELLS): $(OWN_KIT_FILES) $(OWN_KIT_MODELS)/empty.v
	@mkdir -p $(dir $@)
	@[ -n "$(OWN_KIT_FILES)" ] || { echo "no cell models in $(OWN_KIT_MODELS)"; exit 1; }
	{ awk '/^primitive/ { keep = !seen[$$2]++ } /^primitive/,/^endprimitive/ { if (keep) print }' $(OWN_KIT_FILES); \
	  for vt in R L SL; do \
	    for file in $(OWN_KIT_FILES); do sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	  done; \
	  cat $(OWN_KIT_MODELS)/empty.v; } > $@.new
	mv $@.new $@

# ---------------------------------------------------------------- four-state reset
# The top RTL from X, all resets at their minimum lengths, then every
# control output watched for X and Z.
OWN_XCHECK_CASE  := $(OWN_CASES)/reset_xcheck
OWN_XCHECK_SED   := $(wildcard $(OWN_XCHECK_CASE)/*.sed)
OWN_XCHECK_FILE  := rtl/$(basename $(notdir $(OWN_XCHECK_SED))).sv
OWN_XCHECK_COPY  := $(OWN_DIR)/xcheck_fault/$(notdir $(OWN_XCHECK_FILE))

own-xcheck: $(OWN_CELLS)
	$(call own_need,$(OWN_RTL) tb/own/reset_xcheck_tb.sv)
	$(call own_sim,$(OWN_DIR)/xcheck/run.log,reset_xcheck_tb,1,XCHECK PASS,$(OWN_RTL_CELLS) $(OWN_RTL) tb/own/reset_xcheck_tb.sv)

own-xcheck-fault: $(OWN_CELLS)
	$(call own_need,$(OWN_XCHECK_FILE) $(OWN_XCHECK_CASE)/expected.txt)
	@mkdir -p $(dir $(OWN_XCHECK_COPY))
	sed -f $(OWN_XCHECK_SED) $(OWN_XCHECK_FILE) > $(OWN_XCHECK_COPY)
	@if cmp -s $(OWN_XCHECK_FILE) $(OWN_XCHECK_COPY); then echo "$@: $(OWN_XCHECK_SED) changed nothing"; exit 1; fi
	@status=0; $(SIM_FOURSTATE) $(OWN_DIR)/xcheck_fault/run.log reset_xcheck_tb 1 $(OWN_RTL_CELLS) \
	  $(patsubst $(OWN_XCHECK_FILE),$(OWN_XCHECK_COPY),$(OWN_RTL)) tb/own/reset_xcheck_tb.sv || status=$$?; \
	grep -E "ERROR|FAIL" $(OWN_DIR)/xcheck_fault/run.log | head -5 || true; \
	$(call own_expect,$(OWN_XCHECK_CASE),$(OWN_DIR)/xcheck_fault/run.log,$$status)

# ---------------------------------------------------------------- rate switch
# RTL at several seeds, then the top's final netlist around the
# partition's final netlist.
OWN_RATE_CASE    := $(OWN_CASES)/rate_switch
OWN_RATE_SED     := $(wildcard $(OWN_RATE_CASE)/*.sed)
OWN_RATE_FILE    := rtl/$(basename $(notdir $(OWN_RATE_SED))).sv
OWN_RATE_COPY    := $(OWN_DIR)/rate_fault/$(notdir $(OWN_RATE_FILE))

OWN_RATE_RUNS    := $(addprefix own-rate-switch-seed-,$(OWN_SEEDS))

own-rate-switch: $(OWN_RATE_RUNS)

own-rate-switch-seed-%: $(OWN_CELLS)
	$(call own_need,$(OWN_RTL) $(OWN_RATE_BENCH))
	$(call own_sim,$(OWN_DIR)/rate/rtl_$*.log,rate_switch_tb,$*,RATE PASS,$(OWN_RTL_CELLS) $(OWN_RTL) $(OWN_RATE_BENCH))

own-rate-switch-netlist: $(OWN_CELLS)
	$(call own_need,$(OWN_TOP_NETLIST) $(OWN_CH_FINAL) $(OWN_RATE_BENCH) $(OWN_SRAM_MODEL))
	$(call own_sim,$(OWN_DIR)/rate/netlist.log,rate_switch_tb,1,RATE PASS,-DRATE_SWITCH_NETLIST $(OWN_RTL_CELLS) \
	  $(OWN_TOP_NETLIST) $(OWN_CH_FINAL) $(OWN_RATE_BENCH))

own-rate-switch-fault: $(OWN_CELLS)
	$(call own_need,$(OWN_RATE_FILE) $(OWN_RATE_CASE)/expected.txt)
	@mkdir -p $(dir $(OWN_RATE_COPY))
	sed -f $(OWN_RATE_SED) $(OWN_RATE_FILE) > $(OWN_RATE_COPY)
	@if cmp -s $(OWN_RATE_FILE) $(OWN_RATE_COPY); then echo "$@: $(OWN_RATE_SED) changed nothing"; exit 1; fi
	@status=0; $(SIM_FOURSTATE) $(OWN_DIR)/rate_fault/run.log rate_switch_tb 1 $(OWN_RTL_CELLS) \
	  $(patsubst $(OWN_RATE_FILE),$(OWN_RATE_COPY),$(OWN_RTL)) $(OWN_RATE_BENCH) || status=$$?; \
	grep -E "ERROR|FAIL" $(OWN_DIR)/rate_fault/run.log | head -5 || true; \
	$(call own_expect,$(OWN_RATE_CASE),$(OWN_DIR)/rate_fault/run.log,$$status)

# ---------------------------------------------------------------- partition reset in a rate switch
# The partition's RTL alone: f_rst_n asserted while the channel clock may
# pause in a rate switch, with records waiting in the command FIFO and
# random bits on cmd_data. Every command that reaches the scheduler must
# be owed by a pushed record.
OWN_CH_DESIGN    := designs/bdc_channel.json
OWN_CH_RTL       := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(OWN_CH_DESIGN)'))['files']))")
OWN_CMD_BENCH    := tb/own/cmd_fifo_reset_tb.sv
OWN_CMD_RUNS     := $(addprefix own-cmd-fifo-reset-seed-,$(OWN_SEEDS))

own-cmd-fifo-reset: $(OWN_CMD_RUNS)

own-cmd-fifo-reset-seed-%: $(OWN_CELLS)
	$(call own_need,$(OWN_CH_RTL) $(OWN_CMD_BENCH))
	$(call own_sim,$(OWN_DIR)/cmd_fifo_reset/rtl_$*.log,cmd_fifo_reset_tb,$*,CMD FIFO RESET PASS,$(OWN_CELLS) \
	  $(OWN_CH_RTL) $(OWN_CMD_BENCH))

# The fault case opens the word gates in reset again
OWN_CMD_CASE     := $(OWN_CASES)/cmd_fifo_reset
OWN_CMD_SED      := $(wildcard $(OWN_CMD_CASE)/*.sed)
OWN_CMD_FILE     := rtl/$(basename $(notdir $(OWN_CMD_SED))).sv
OWN_CMD_COPY     := $(OWN_DIR)/cmd_fifo_reset_fault/$(notdir $(OWN_CMD_FILE))

own-cmd-fifo-reset-fault: $(OWN_CELLS)
	$(call own_need,$(OWN_CMD_FILE) $(OWN_CMD_CASE)/expected.txt $(OWN_CMD_BENCH))
	@mkdir -p $(dir $(OWN_CMD_COPY))
	sed -f $(OWN_CMD_SED) $(OWN_CMD_FILE) > $(OWN_CMD_COPY)
	@if cmp -s $(OWN_CMD_FILE) $(OWN_CMD_COPY); then echo "$@: $(OWN_CMD_SED) changed nothing"; exit 1; fi
	@status=0; $(SIM_FOURSTATE) $(OWN_DIR)/cmd_fifo_reset_fault/run.log cmd_fifo_reset_tb 1 $(OWN_CELLS) \
	  $(patsubst $(OWN_CMD_FILE),$(OWN_CMD_COPY),$(OWN_CH_RTL)) $(OWN_CMD_BENCH) || status=$$?; \
	grep -E "ERROR|FAIL" $(OWN_DIR)/cmd_fifo_reset_fault/run.log | head -5 || true; \
	$(call own_expect,$(OWN_CMD_CASE),$(OWN_DIR)/cmd_fifo_reset_fault/run.log,$$status)

# ---------------------------------------------------------------- SLVT share
# Each level alone: the partition's final netlist, and the top's netlist
# without its partitions
own-slvt:
	$(call own_need,$(OWN_CH_FINAL) $(OWN_TOP_NETLIST))
	$(PYTHON) scripts/slvt_share.py $(OWN_CH_FINAL) --top bdc_channel
	$(PYTHON) scripts/slvt_share.py $(OWN_TOP_NETLIST) --top woodstock_bdc --block bdc_channel

own-slvt-fault:
	@mkdir -p $(OWN_DIR)/slvt_fault
	@status=0; $(PYTHON) scripts/slvt_share.py $(OWN_CASES)/slvt_share/netlist.v --top small_top --block bdc_channel \
	  > $(OWN_DIR)/slvt_fault/run.log || status=$$?; \
	cat $(OWN_DIR)/slvt_fault/run.log; \
	$(call own_expect,$(OWN_CASES)/slvt_share,$(OWN_DIR)/slvt_fault/run.log,$$status)

# ---------------------------------------------------------------- scan shift
# Chain lengths come from the stitching record; every scan flop adds one
# inversion, since the chain runs from each QN to the next SI.
OWN_SCAN_CASE    := $(OWN_CASES)/scan_shift
OWN_SCAN_ARGS    := $(OWN_DIR)/scan/chains.f

$(OWN_SCAN_ARGS): $(OWN_CH_CHAINS)
	@mkdir -p $(dir $@)
	awk '{ count[$$1]++ } END { for (chain in count) printf "+length_%d=%d\n+invert_%d=%d\n", \
	  chain, count[chain], chain, count[chain] % 2 }' $< | sort -V > $@

own-scan: $(OWN_CELLS) $(OWN_SCAN_ARGS)
	$(call own_need,$(OWN_CH_PLACED))
	$(call own_sim,$(OWN_DIR)/scan/placed.log,scan_shift_tb,1,SCAN PASS,$(OWN_CELLS) $(OWN_CH_PLACED) \
	  tb/own/scan_shift_tb.sv -f $(OWN_SCAN_ARGS))

own-scan-final: $(OWN_CELLS) $(OWN_SCAN_ARGS)
	$(call own_need,$(OWN_CH_FINAL))
	$(call own_sim,$(OWN_DIR)/scan/final.log,scan_shift_tb,1,SCAN PASS,$(OWN_CELLS) $(OWN_CH_FINAL) \
	  tb/own/scan_shift_tb.sv -f $(OWN_SCAN_ARGS))

own-scan-fault: $(OWN_CELLS) $(OWN_SCAN_ARGS)
	$(call own_need,$(OWN_CH_PLACED) $(OWN_SCAN_CASE)/expected.txt)
	sed -z -f $(OWN_SCAN_CASE)/netlist.sed $(OWN_CH_PLACED) > $(OWN_DIR)/scan/broken.v
	@if cmp -s $(OWN_CH_PLACED) $(OWN_DIR)/scan/broken.v; then echo "$@: netlist.sed changed nothing"; exit 1; fi
	@status=0; $(SIM_FOURSTATE) $(OWN_DIR)/scan/broken.log scan_shift_tb 1 $(OWN_CELLS) $(OWN_DIR)/scan/broken.v \
	  tb/own/scan_shift_tb.sv -f $(OWN_SCAN_ARGS) || status=$$?; \
	grep -E "ERROR|wrong|FAIL" $(OWN_DIR)/scan/broken.log | head -10 || true; \
	$(call own_expect,$(OWN_SCAN_CASE),$(OWN_DIR)/scan/broken.log,$$status)

# The top level: its own chains 0 to 7 from its record, and chain k of
# partition n as chain 8 + 6n + k, on the top's final netlist with the
# partitions' final netlists. It runs about four minutes.
OWN_TOP_DIR          := $(BUILD)/woodstock_bdc
OWN_TOP_CHAINS       := $(OWN_TOP_DIR)/scan_chains.txt
OWN_TOP_SCAN_NETLIST ?= $(OWN_TOP_DIR)/6_final.v
OWN_TOP_SCAN_ARGS    := $(OWN_DIR)/scan_top/chains.f

$(OWN_TOP_SCAN_ARGS): $(OWN_TOP_CHAINS) $(OWN_CH_CHAINS)
	@mkdir -p $(dir $@)
	awk 'FNR == NR { count[$$1]++; next } { for (copy = 0; copy < 4; copy++) count[8 + 6 * copy + $$1]++ } \
	  END { for (chain in count) printf "+length_%d=%d\n+invert_%d=%d\n", chain, count[chain], chain, count[chain] % 2 }' \
	  $(OWN_TOP_CHAINS) $(OWN_CH_CHAINS) | sort -V > $@

.PHONY: own-scan-top
own-scan-top: $(OWN_CELLS) $(OWN_TOP_SCAN_ARGS)
	$(call own_need,$(OWN_TOP_SCAN_NETLIST) $(OWN_CH_FINAL) $(OWN_SRAM_MODEL))
	$(call own_sim,$(OWN_DIR)/scan_top/run.log,scan_shift_tb,1,SCAN PASS,-DSCAN_LEVEL_TOP $(OWN_CELLS) $(OWN_SRAM_MODEL) \
	  $(OWN_CH_FINAL) $(OWN_TOP_SCAN_NETLIST) tb/own/scan_shift_tb.sv -f $(OWN_TOP_SCAN_ARGS))
