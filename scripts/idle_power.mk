# ============================================================================
# idle_power.mk
# Own check: idle over full-load standard-cell power
# ============================================================================

# The final netlists of both levels run the workload's full-load and idle
# windows, and the router's power analysis reads the activity of each with
# the extracted parasitics at the typical corner in func_hi. The SRAM
# macros are left out of both figures. Before the top is routed,
# own-idle-power-standin writes a stand-in top netlist from its placed
# database and runs the check on it without top parasitics; the bad input
# runs on it with
#   make own-idle-power-fault IDLE_TOP_NETLIST=$(IDLE_STANDIN) IDLE_TOP_SPEF=
# The fragment uses the variables of scripts/checks.mk and is included
# after it.

IDLE_DIR          := $(BUILD)/idle_power
IDLE_CASE         := $(OWN_CASES)/idle_power
IDLE_TOP_NETLIST  ?= $(BUILD)/woodstock_bdc/6_final.v
IDLE_TOP_SPEF     ?= $(BUILD)/woodstock_bdc/6_final.spef
IDLE_CH_NETLIST   ?= $(BUILD)/bdc_channel/6_final.v
IDLE_CH_SPEF      ?= $(BUILD)/bdc_channel/6_final.spef
IDLE_STANDIN_DB   := $(BUILD)/woodstock_bdc/4_place.odb
IDLE_STANDIN      := $(IDLE_DIR)/standin/woodstock_bdc.v
IDLE_SDC          := constraints/woodstock_bdc/func_hi.sdc
IDLE_LIMIT_PCT    := 15
IDLE_MIN_PINS_PCT := 95
IDLE_START_DRAW   := 1
IDLE_SIM          := tools/sim_activity.sh
IDLE_WRAPPER      := tb/own/idle_power_tb.sv
IDLE_SIM_SCOPE    := idle_power_tb.bench.dut
IDLE_SAIF_SCOPE   := idle_power_tb/bench/dut

# Bench files and the workload's plusargs come from the design file, with
# the period of its first clock (fclk) as the sign-off bench adds it
IDLE_BENCH_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['bench']['files']))")
IDLE_PLUSARGS     := $(shell $(PYTHON) -c "import json; design = json.load(open('$(OWN_DESIGN)')); \
                       print(' '.join(a for a in design['bench']['plusargs'] if 'test=workload' in a), \
                       '+period_ns=%s' % design['clocks'][0]['period_ns'])") +notrace

.PHONY: own-idle-power own-idle-power-fault own-idle-power-standin

# Two simulations or two power sessions run side by side, two threads each
own-idle-power own-idle-power-fault own-idle-power-standin: THREADS := 2

# ---------------------------------------------------------------- whole check
# $(call idle_power_run,DIR,TOP_NETLIST,TOP_SPEF,CH_NETLIST) runs the check
# into DIR, with DIR/verdict.log holding the verdict, and exits with 0 only
# when every step ran and the verdict passed. It is one shell command.
#
# The simulator records activity from a given time to the end of a run, so
# a run of the RTL first gives the windows' times, and each window then
# runs alone on the netlists, stopped at its end. The netlists start from
# a random two-state draw (IDLE_START_DRAW), as silicon does: storage
# without a reset that the workload never writes, such as command FIFO
# words and split queue slots, then holds a value instead of an unknown
# that a four-state run would spread to the logic that reads it. The verdict fails unless
# each netlist run prints its window exactly as the RTL run did. A failed
# netlist run or power session still leads to the verdict, which names
# what is missing.
define idle_power_run
( rm -rf $(1); mkdir -p $(1); \
  $(IDLE_SIM) $(1)/reference.log woodstock_bdc_tb none - 0 $(OWN_RTL_CELLS) $(OWN_RTL) \
    $(IDLE_BENCH_FILES) $(IDLE_PLUSARGS) || { echo "the RTL workload run failed, see $(1)/reference.log"; exit 1; }; \
  $(PYTHON) scripts/idle_power.py windows $(1)/reference.log --out $(1)/windows.txt | tee $(1)/verdict.log; \
  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
  failed=0; pids=""; \
  for window in full idle; do \
    read -r start end stop < <(awk -v name=$$window '$$1 == name { print $$2, $$3, $$4 }' $(1)/windows.txt); \
    SIM_RANDOM_MODULE=woodstock_bdc SIM_RANDOM_DRAW=$(IDLE_START_DRAW) \
    $(IDLE_SIM) $(1)/$$window.log idle_power_tb $(1)/$$window.nets.saif $(IDLE_SIM_SCOPE) $$start \
      $(OWN_RTL_CELLS) $(2) $(4) $(IDLE_BENCH_FILES) $(IDLE_WRAPPER) $(IDLE_PLUSARGS) +stop_ns=$$stop & \
    pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || failed=1; done; \
  for window in full idle; do \
    $(PYTHON) scripts/idle_power.py pins $(1)/$$window.nets.saif --netlist $(2) --netlist $(4) \
      --top woodstock_bdc --scope $(IDLE_SAIF_SCOPE) --out $(1)/$$window.pins.saif || failed=1; \
  done; \
  pids=""; \
  for window in full idle; do \
    IDLE_TOP_NETLIST=$(2) IDLE_TOP_SPEF=$(3) IDLE_CH_NETLIST=$(4) IDLE_CH_SPEF=$(IDLE_CH_SPEF) \
    IDLE_SDC=$(IDLE_SDC) IDLE_SAIF=$(1)/$$window.pins.saif IDLE_SAIF_SCOPE=$(IDLE_SAIF_SCOPE) \
    IDLE_REPORT=$(1)/$$window.power.json \
      $(PNR_RUN) -log $(1)/$$window.power.log scripts/idle_power.tcl > /dev/null & \
    pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || failed=1; done; \
  [ $$failed -eq 0 ] || echo "a step failed: see the logs of $(1) for the netlist runs (full.log, idle.log) and power sessions (full.power.log, idle.power.log)"; \
  $(PYTHON) scripts/idle_power.py verdict --windows $(1)/windows.txt \
    --full $(1)/full.log $(1)/full.nets.saif $(1)/full.power.json \
    --idle $(1)/idle.log $(1)/idle.nets.saif $(1)/idle.power.json \
    --limit-pct $(IDLE_LIMIT_PCT) --min-annotated-pct $(IDLE_MIN_PINS_PCT) \
    $(if $(3),,--note "no top parasitics: the top's nets carry pin loads only") \
    $(if $(filter $(IDLE_STANDIN),$(IDLE_TOP_NETLIST)),--note "the top netlist is a stand-in written from its placed database") \
    | tee -a $(1)/verdict.log; \
  verdict=$${PIPESTATUS[0]}; \
  [ $$verdict -eq 0 ] && [ $$failed -eq 0 ] )
endef

own-idle-power: $(OWN_CELLS)
	$(call own_need,$(IDLE_TOP_NETLIST) $(IDLE_TOP_SPEF) $(IDLE_CH_NETLIST) $(IDLE_CH_SPEF) $(OWN_RTL) \
	  $(IDLE_BENCH_FILES) $(IDLE_WRAPPER) $(IDLE_SDC))
	@$(call idle_power_run,$(IDLE_DIR)/check,$(IDLE_TOP_NETLIST),$(IDLE_TOP_SPEF),$(IDLE_CH_NETLIST))

# ---------------------------------------------------------------- stand-in top
own-idle-power-standin:
	$(call own_need,$(IDLE_STANDIN_DB))
	@mkdir -p $(dir $(IDLE_STANDIN))
	IDLE_STANDIN_DB=$(IDLE_STANDIN_DB) IDLE_STANDIN_NETLIST=$(IDLE_STANDIN) \
	  $(PNR_RUN) -log $(dir $(IDLE_STANDIN))standin.log scripts/idle_power.tcl > /dev/null \
	  || { tail -20 $(dir $(IDLE_STANDIN))standin.log; exit 1; }
	$(MAKE) --no-print-directory own-idle-power IDLE_TOP_NETLIST=$(IDLE_STANDIN) IDLE_TOP_SPEF=

# ---------------------------------------------------------------- bad input
# Both levels' netlists with their root clock gates held open
IDLE_FAULT_DIR := $(IDLE_DIR)/fault_netlists

own-idle-power-fault: $(OWN_CELLS)
	$(call own_need,$(IDLE_TOP_NETLIST) $(IDLE_TOP_SPEF) $(IDLE_CH_NETLIST) $(IDLE_CH_SPEF) $(OWN_RTL) \
	  $(IDLE_BENCH_FILES) $(IDLE_WRAPPER) $(IDLE_SDC) $(IDLE_CASE)/netlist.sed $(IDLE_CASE)/expected.txt)
	@mkdir -p $(IDLE_FAULT_DIR)
	sed -f $(IDLE_CASE)/netlist.sed $(IDLE_TOP_NETLIST) > $(IDLE_FAULT_DIR)/woodstock_bdc.v
	sed -f $(IDLE_CASE)/netlist.sed $(IDLE_CH_NETLIST) > $(IDLE_FAULT_DIR)/bdc_channel.v
	@if cmp -s $(IDLE_TOP_NETLIST) $(IDLE_FAULT_DIR)/woodstock_bdc.v || cmp -s $(IDLE_CH_NETLIST) \
	  $(IDLE_FAULT_DIR)/bdc_channel.v; then echo "$@: netlist.sed changed nothing in a netlist"; exit 1; fi
	@status=0; $(call idle_power_run,$(IDLE_DIR)/fault,$(IDLE_FAULT_DIR)/woodstock_bdc.v,$(IDLE_TOP_SPEF),$(IDLE_FAULT_DIR)/bdc_channel.v) \
	  || status=$$?; \
	$(call own_expect,$(IDLE_CASE),$(IDLE_DIR)/fault/verdict.log,$$status)
