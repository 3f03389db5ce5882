# ============================================================================
# bench.mk
# Top-level testbench: sign-off bench check and quick local runs
# ============================================================================

BENCH_DESIGN   := designs/woodstock_bdc.json
BENCH_OUT      := $(BUILD)/tb/local
BENCH_TEST     ?= random
BENCH_SEED     ?= 1
BENCH_ARGS     ?=
BENCH_JOBS     ?= 4
VERILATOR      ?= verilator

BENCH_RTL      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_CELLS    := $(wildcard tb/cells/*.sv)
BENCH_RUNS     := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

# Same Verilator options as the sign-off bench build
BENCH_VFLAGS   := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                  --output-groups 4 --output-split-cfuncs 1000

.PHONY: bench bench-trace bench-build bench-quick bench-all bench-model

# ---------------------------------------------------------------- sign-off
bench:
	signoff run signoff/woodstock_bdc.toml --only design,bench --out $(BUILD)/signoff-bench

# The sign-off runs' traces against the reference model
bench-trace:
	$(PYTHON) tests/check_trace.py $(BUILD)/signoff-bench/bench/run.*.log

# ---------------------------------------------------------------- local runs
$(BENCH_OUT)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_CELLS) $(BENCH_DESIGN)
	mkdir -p $(BENCH_OUT)
	$(VERILATOR) $(BENCH_VFLAGS) --cc --main --exe --top-module woodstock_bdc_tb -o bench \
	  --Mdir $(BENCH_OUT)/obj $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_OUT)/verilate.log 2>&1
	$(MAKE) -s -C $(BENCH_OUT)/obj -f Vwoodstock_bdc_tb.mk -j $(BENCH_JOBS) > $(BENCH_OUT)/make.log 2>&1

bench-build: $(BENCH_OUT)/obj/bench

# One run, then its trace against the reference model
bench-quick: $(BENCH_OUT)/obj/bench
	$(BENCH_OUT)/obj/bench +test=$(BENCH_TEST) +seed=$(BENCH_SEED) $(BENCH_ARGS) +period_ns=1.0 \
	  > $(BENCH_OUT)/$(BENCH_TEST).log 2>&1 || true
	@last=$$(grep -v '^- ' $(BENCH_OUT)/$(BENCH_TEST).log | tail -n 1); echo "$(BENCH_TEST): $$last"; \
	  $(PYTHON) tests/check_trace.py $(BENCH_OUT)/$(BENCH_TEST).log; \
	  [ "$$last" = "BENCH PASS" ]

# Every run of the design file, timed
bench-all: $(BENCH_OUT)/obj/bench
	@failed=0; start=$$(date +%s); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_OUT)/run.$$(echo $$run | tr -d +).log; \
	  $(BENCH_OUT)/obj/bench $$(echo $$run | tr ',' ' ') $(BENCH_ARGS) +period_ns=1.0 > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	  $(PYTHON) tests/check_trace.py $$log || failed=1; \
	done; \
	echo "wall time $$(( $$(date +%s) - start )) s"; exit $$failed

bench-model:
	$(PYTHON) tests/check_trace.py --self-test

# ---------------------------------------------------------------- root gate checks, bad input
# The bench on a copy of the partition whose channel root gate ignores the
# owed read beats; the reset run must fail on the partition's assertion
# that the root gate's enable covers every DFI load.
BENCH_ROOT_CASE := tests/cases/root_gates
BENCH_ROOT_SED  := $(BENCH_ROOT_CASE)/bdc_channel.sed
BENCH_ROOT_DIR  := $(BENCH_OUT)/root_fault
BENCH_ROOT_COPY := $(BENCH_ROOT_DIR)/bdc_channel.sv

.PHONY: bench-root-gates-fault
bench-root-gates-fault:
	$(call own_need,rtl/bdc_channel.sv $(BENCH_ROOT_SED) $(BENCH_ROOT_CASE)/expected.txt)
	@mkdir -p $(BENCH_ROOT_DIR)
	sed -f $(BENCH_ROOT_SED) rtl/bdc_channel.sv > $(BENCH_ROOT_COPY)
	@if cmp -s rtl/bdc_channel.sv $(BENCH_ROOT_COPY); then echo "$@: $(BENCH_ROOT_SED) changed nothing"; exit 1; fi
	$(VERILATOR) $(BENCH_VFLAGS) --cc --main --exe --top-module woodstock_bdc_tb -o bench \
	  --Mdir $(BENCH_ROOT_DIR)/obj $(BENCH_CELLS) $(patsubst rtl/bdc_channel.sv,$(BENCH_ROOT_COPY),$(BENCH_RTL)) \
	  $(BENCH_FILES) > $(BENCH_ROOT_DIR)/verilate.log 2>&1
	$(MAKE) -s -C $(BENCH_ROOT_DIR)/obj -f Vwoodstock_bdc_tb.mk -j $(BENCH_JOBS) > $(BENCH_ROOT_DIR)/make.log 2>&1
	@status=0; $(BENCH_ROOT_DIR)/obj/bench +test=resets +seed=4 +period_ns=1.0 > $(BENCH_ROOT_DIR)/run.log 2>&1 \
	  || status=$$?; \
	grep -v '^- ' $(BENCH_ROOT_DIR)/run.log | tail -n 1 | grep -qx "BENCH PASS" && status=0; \
	grep -m 3 "Assertion failed" $(BENCH_ROOT_DIR)/run.log || true; \
	$(call own_expect,$(BENCH_ROOT_CASE),$(BENCH_ROOT_DIR)/run.log,$$status)

# ---------------------------------------------------------------- netlists from a random start
# A bench run on the final netlists of both levels with the block starting
# from drawn state: every register, latch and memory inside woodstock_bdc,
# the partitions included, takes a random value at time 0, and only the
# resets bring it to a known state. Each draw is a run of its own, and every
# draw must end in BENCH PASS. The netlists run with the kit's cell models
# and the bench's SRAM model, as in the own checks.
BENCH_RANDOM_TEST     ?= resets
BENCH_RANDOM_SEED     ?= 4
BENCH_RANDOM_DRAWS    ?= 1 2 3
BENCH_RANDOM_NETLISTS ?= $(BUILD)/woodstock_bdc/6_final.v $(BUILD)/bdc_channel/6_final.v
BENCH_RANDOM_DIR      := $(BENCH_OUT)/random_start
SIM_RANDOM_START      ?= tools/sim_random_start.sh

# The fault case keeps a clock gate closed through its domain's reset, so
# the registers behind it keep their drawn start
BENCH_RANDOM_CASE     := $(OWN_CASES)/random_start
BENCH_RANDOM_SED      := $(wildcard $(BENCH_RANDOM_CASE)/*.sed)
BENCH_RANDOM_FILE     := rtl/$(basename $(notdir $(BENCH_RANDOM_SED))).sv
BENCH_RANDOM_COPY     := $(BENCH_RANDOM_DIR)/fault/$(notdir $(BENCH_RANDOM_FILE))

# $(call bench_random,DIR,DESIGN_FILES) runs every draw into DIR and fails
# unless each one ends in BENCH PASS. It is one shell command.
define bench_random
for file in $(2) $(BENCH_FILES) $(OWN_SRAM_MODEL); do \
	  [ -f "$$file" ] || { echo "$@: $$file is missing, so the run cannot start"; exit 1; }; \
	done; \
	failed=0; \
	for draw in $(BENCH_RANDOM_DRAWS); do \
	  log=$(1)/$(BENCH_RANDOM_TEST)_draw$$draw.log; \
	  status=0; \
	  $(SIM_RANDOM_START) $$log woodstock_bdc_tb woodstock_bdc $$draw $(OWN_RTL_CELLS) $(2) $(BENCH_FILES) \
	    +test=$(BENCH_RANDOM_TEST) +seed=$(BENCH_RANDOM_SEED) +notrace +period_ns=1.0 || status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$(BENCH_RANDOM_TEST) from draw $$draw: $$last (exit $$status, $$log)"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep -E "ERROR|FAIL" $$log | head -5; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-random-start bench-random-start-fault

bench-random-start: $(OWN_CELLS)
	@$(call bench_random,$(BENCH_RANDOM_DIR),$(BENCH_RANDOM_NETLISTS))

# The RTL with the fault, since a netlist cannot be edited by line
bench-random-start-fault: $(OWN_CELLS)
	$(call own_need,$(BENCH_RANDOM_FILE) $(BENCH_RANDOM_CASE)/expected.txt)
	@mkdir -p $(dir $(BENCH_RANDOM_COPY))
	sed -f $(BENCH_RANDOM_SED) $(BENCH_RANDOM_FILE) > $(BENCH_RANDOM_COPY)
	@if cmp -s $(BENCH_RANDOM_FILE) $(BENCH_RANDOM_COPY); then echo "$@: $(BENCH_RANDOM_SED) changed nothing"; exit 1; fi
	@status=0; ( $(call bench_random,$(BENCH_RANDOM_DIR)/fault,$(patsubst $(BENCH_RANDOM_FILE),$(BENCH_RANDOM_COPY),$(BENCH_RTL))) ) \
	  > $(BENCH_RANDOM_DIR)/fault/run.log 2>&1 || status=$$?; \
	cat $(BENCH_RANDOM_DIR)/fault/run.log; cat $(BENCH_RANDOM_DIR)/fault/*_draw*.log >> $(BENCH_RANDOM_DIR)/fault/run.log; \
	$(call own_expect,$(BENCH_RANDOM_CASE),$(BENCH_RANDOM_DIR)/fault/run.log,$$status)

# ---------------------------------------------------------------- bench checks, bad inputs
# Each case in tests/cases/NAME holds a sed script for one RTL file, the
# plusargs of the bench run that must catch it, and the lines that the run
# must print. The bench is built on the edited copy in the build folder,
# and the target passes only when that run fails with those lines.
BENCH_FAULT_CASES := split_claim write_credits second_beat split_next_beats split_drain_returns lo_restart
BENCH_FAULT_DIR   := $(BENCH_OUT)/faults

.PHONY: bench-faults
bench-faults: $(addprefix bench-fault-,$(BENCH_FAULT_CASES))

bench-fault-%:
	@case=$(OWN_CASES)/$*; dir=$(BENCH_FAULT_DIR)/$*; \
	sed_file=$$(ls $$case/*.sed 2>/dev/null | head -n 1); \
	[ -n "$$sed_file" ] || { echo "$@: $$case holds no sed script, so the check cannot run"; exit 1; }; \
	file=rtl/$$(basename $$sed_file .sed).sv; copy=$$dir/$$(basename $$file); \
	for need in $$file $$case/expected.txt $$case/plusargs.txt; do \
	  [ -f $$need ] || { echo "$@: $$need is missing, so the check cannot run"; exit 1; }; \
	done; \
	mkdir -p $$dir; \
	sed -f $$sed_file $$file > $$copy; \
	if cmp -s $$file $$copy; then echo "$@: $$sed_file changed nothing"; exit 1; fi; \
	rtl=$$(echo " $(BENCH_RTL) " | sed "s# $$file # $$copy #"); \
	$(VERILATOR) $(BENCH_VFLAGS) --cc --main --exe --top-module woodstock_bdc_tb -o bench \
	  --Mdir $$dir/obj $(BENCH_CELLS) $$rtl $(BENCH_FILES) > $$dir/verilate.log 2>&1; \
	$(MAKE) -s -C $$dir/obj -f Vwoodstock_bdc_tb.mk -j $(BENCH_JOBS) > $$dir/make.log 2>&1; \
	$$dir/obj/bench $$(grep -v '^#' $$case/plusargs.txt) +period_ns=1.0 > $$dir/run.log 2>&1 || true; \
	last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); status=1; [ "$$last" != "BENCH PASS" ] || status=0; \
	echo "$@: $$(grep -v '^#' $$case/plusargs.txt) on $$copy: $$last"; \
	grep -m 5 "^ERROR" $$dir/run.log || true; \
	$(call own_expect,$$case,$$dir/run.log,$$status)

# ---------------------------------------------------------------- four-state runs
# The bench's command entry case in four states, in which no X may reach an
# L2 or DFI output. The command FIFO words have no reset and load only on a
# push, so every entry starts unknown. The run takes the command FIFO from a
# copy in which every record's first beat also makes the entry's high half
# unknown, so that bits 906:454 of each one-beat record are X, not only
# those of an entry that no WRITE has written (tests/cases/four_state). The
# fault case also lets the re-encoder merge the data field of every record,
# so that a WRITEBACK takes that unknown high half.
BENCH_FOUR_TEST  ?= entries
BENCH_FOUR_SEEDS ?= 1 2 3
BENCH_FOUR_DIR   := $(BENCH_OUT)/four_state
BENCH_FOUR_START := $(OWN_CASES)/four_state/bdc_cmd_fifo.sed
BENCH_FOUR_FIFO  := rtl/bdc_cmd_fifo.sv
BENCH_FOUR_UNSET := $(BENCH_FOUR_DIR)/bdc_cmd_fifo.sv
BENCH_FOUR_RTL   := $(patsubst $(BENCH_FOUR_FIFO),$(BENCH_FOUR_UNSET),$(BENCH_RTL))
BENCH_FOUR_CASE  := $(OWN_CASES)/high_half
BENCH_FOUR_SED   := $(wildcard $(BENCH_FOUR_CASE)/*.sed)
BENCH_FOUR_FILE  := rtl/$(basename $(notdir $(BENCH_FOUR_SED))).sv
BENCH_FOUR_COPY  := $(BENCH_FOUR_DIR)/fault/$(notdir $(BENCH_FOUR_FILE))

# $(call bench_four,DIR,DESIGN_FILES,SEEDS) runs each seed into DIR and
# fails unless every run exits 0 and ends in BENCH PASS. It is one shell
# command.
define bench_four
for file in $(2) $(BENCH_FILES) $(BENCH_CELLS); do \
	  [ -f "$$file" ] || { echo "$@: $$file is missing, so the run cannot start"; exit 1; }; \
	done; \
	failed=0; \
	for seed in $(3); do \
	  log=$(1)/$(BENCH_FOUR_TEST)_seed$$seed.log; \
	  status=0; \
	  $(SIM_FOURSTATE) $$log woodstock_bdc_tb $$seed $(BENCH_CELLS) $(2) $(BENCH_FILES) \
	    +test=$(BENCH_FOUR_TEST) +seed=$$seed +period_ns=1.0 || status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$(BENCH_FOUR_TEST) seed $$seed in four states: $$last (exit $$status, $$log)"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep -E "^ERROR" $$log | head -5; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-four-state bench-four-state-fault bench-four-state-start

# Each substitution of the start file must change one line of the copy
bench-four-state-start:
	$(call own_need,$(BENCH_FOUR_FIFO) $(BENCH_FOUR_START))
	@mkdir -p $(BENCH_FOUR_DIR)
	sed -f $(BENCH_FOUR_START) $(BENCH_FOUR_FIFO) > $(BENCH_FOUR_UNSET)
	@changed=$$(diff $(BENCH_FOUR_FIFO) $(BENCH_FOUR_UNSET) | grep -c '^>' || true); \
	wanted=$$(grep -c '^s/' $(BENCH_FOUR_START)); \
	if [ "$$changed" -ne "$$wanted" ]; then \
	  echo "$@: $(BENCH_FOUR_START) changed $$changed lines, not $$wanted"; exit 1; \
	fi

bench-four-state: bench-four-state-start
	@$(call bench_four,$(BENCH_FOUR_DIR),$(BENCH_FOUR_RTL),$(BENCH_FOUR_SEEDS))

bench-four-state-fault: bench-four-state-start
	$(call own_need,$(BENCH_FOUR_FILE) $(BENCH_FOUR_CASE)/expected.txt)
	@mkdir -p $(dir $(BENCH_FOUR_COPY))
	sed -f $(BENCH_FOUR_SED) $(BENCH_FOUR_FILE) > $(BENCH_FOUR_COPY)
	@if cmp -s $(BENCH_FOUR_FILE) $(BENCH_FOUR_COPY); then echo "$@: $(BENCH_FOUR_SED) changed nothing"; exit 1; fi
	@status=0; ( $(call bench_four,$(BENCH_FOUR_DIR)/fault,$(patsubst $(BENCH_FOUR_FILE),$(BENCH_FOUR_COPY),$(BENCH_FOUR_RTL)),1) ) \
	  > $(BENCH_FOUR_DIR)/fault/run.log 2>&1 || status=$$?; \
	cat $(BENCH_FOUR_DIR)/fault/run.log; cat $(BENCH_FOUR_DIR)/fault/*_seed*.log >> $(BENCH_FOUR_DIR)/fault/run.log; \
	$(call own_expect,$(BENCH_FOUR_CASE),$(BENCH_FOUR_DIR)/fault/run.log,$$status)

# ---------------------------------------------------------------- clock gate rules
# The bench with the clock gate rules of the Woodstock-BDC Specification,
# section 10, bound inside both levels (tb/own/gate_rules_tb.sv): every
# clock gate is open while the reset of its domain is asserted, except the
# command FIFO word gates, which are closed while the partition's fclk port
# reset is, and every root gate is closed in the workload's idle window. Each run must end in
# BENCH PASS and then GATE RULES PASS. The sign-off bench files stay as
# they are. The model is built without C++ optimization, which takes about
# 40 s against the bench build's 3 minutes, and each test then runs about
# four times slower.
#
# Each bad input in tests/cases/NAME holds a sed script for one RTL file,
# the plusargs of the run that must catch it, and the lines that the run
# must print. own-gate-rules-all runs the check and its bad inputs side by
# side, with BENCH_JOBS jobs shared by their builds and runs.
GATE_RULES_DIR   := $(OWN_DIR)/gate_rules
GATE_RULES_FILES := tb/own/gate_rules_pkg.sv tb/own/gate_rules_checkers.sv tb/own/gate_rules_table.sv \
                    tb/own/gate_rules_tb.sv
GATE_RULES_RUNS  ?= +test=workload,+seed=1,+require_idle +test=resets,+seed=4 +test=rate,+seed=5
GATE_RULES_OPT   ?= -O0
GATE_RULES_JOBS  ?= $(BENCH_JOBS)
GATE_RULES_CASES := merge_gate_reset split_slot_reset read_busy_idle unnamed_gate cmd_word_reset

# $(call gate_rules_build,DIR,DESIGN_FILES) builds the wrapped bench in
# DIR/obj. It is one shell command.
define gate_rules_build
{ mkdir -p $(1) && \
	  $(VERILATOR) $(BENCH_VFLAGS) --cc --main --exe --top-module gate_rules_tb -o bench --Mdir $(1)/obj \
	    $(BENCH_CELLS) $(2) $(BENCH_FILES) $(GATE_RULES_FILES) > $(1)/verilate.log 2>&1 && \
	  $(MAKE) -s -C $(1)/obj -f Vgate_rules_tb.mk $(if $(GATE_RULES_JOBS),-j $(GATE_RULES_JOBS)) OPT_FAST=$(GATE_RULES_OPT) \
	    OPT_GLOBAL=$(GATE_RULES_OPT) > $(1)/make.log 2>&1; }
endef

# $(call gate_rules_verdict,LOG) sets bench and last to the bench's verdict
# and the log's last line. It is one shell command.
define gate_rules_verdict
bench=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 || true); \
	last=$$(grep -v '^- ' $(1) | tail -n 1 || true)
endef

.PHONY: own-gate-rules own-gate-rules-faults own-gate-rules-all

own-gate-rules:
	$(call own_need,$(BENCH_RTL) $(BENCH_FILES) $(BENCH_CELLS) $(GATE_RULES_FILES))
	@rm -rf $(GATE_RULES_DIR)/clean
	@$(call gate_rules_build,$(GATE_RULES_DIR)/clean,$(BENCH_RTL)) \
	  || { echo "$@: the build failed, see $(GATE_RULES_DIR)/clean"; exit 1; }
	@failed=0; \
	for run in $(GATE_RULES_RUNS); do \
	  log=$(GATE_RULES_DIR)/clean/$$(echo $$run | tr -d + | tr , _).log; \
	  $(GATE_RULES_DIR)/clean/obj/bench $$(echo $$run | tr ',' ' ') +notrace +period_ns=1.0 > $$log 2>&1 || true; \
	  $(call gate_rules_verdict,$$log); \
	  echo "$@: $$run: $$bench, $$last ($$log)"; \
	  if [ "$$bench" != "BENCH PASS" ] || [ "$$last" != "GATE RULES PASS" ]; then \
	    grep -E "ERROR" $$log | head -10 || true; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

own-gate-rules-faults: $(addprefix own-gate-rules-fault-,$(GATE_RULES_CASES))

own-gate-rules-fault-%:
	@case=$(OWN_CASES)/$*; dir=$(GATE_RULES_DIR)/$*; \
	sed_file=$$(ls $$case/*.sed 2>/dev/null | head -n 1 || true); \
	[ -n "$$sed_file" ] || { echo "$@: $$case holds no sed script, so the check cannot run"; exit 1; }; \
	file=rtl/$$(basename $$sed_file .sed).sv; copy=$$dir/$$(basename $$file); \
	for need in $$file $$case/expected.txt $$case/plusargs.txt $(GATE_RULES_FILES); do \
	  [ -f $$need ] || { echo "$@: $$need is missing, so the check cannot run"; exit 1; }; \
	done; \
	rm -rf $$dir; mkdir -p $$dir; \
	sed -f $$sed_file $$file > $$copy; \
	if cmp -s $$file $$copy; then echo "$@: $$sed_file changed nothing"; exit 1; fi; \
	rtl=$$(echo " $(BENCH_RTL) " | sed "s# $$file # $$copy #"); \
	$(call gate_rules_build,$$dir,$$rtl) || { echo "$@: the build failed, see $$dir"; exit 1; }; \
	$$dir/obj/bench $$(grep -v '^#' $$case/plusargs.txt) +notrace +period_ns=1.0 > $$dir/run.log 2>&1 || true; \
	$(call gate_rules_verdict,$$dir/run.log); \
	status=1; if [ "$$bench" = "BENCH PASS" ] && [ "$$last" = "GATE RULES PASS" ]; then status=0; fi; \
	echo "$@: $$(grep -v '^#' $$case/plusargs.txt) on $$copy: $$bench, $$last"; \
	grep -m 5 "GATE RULES ERROR" $$dir/run.log || true; \
	$(call own_expect,$$case,$$dir/run.log,$$status)

own-gate-rules-all:
	@$(MAKE) --no-print-directory -j $(BENCH_JOBS) -O GATE_RULES_JOBS= own-gate-rules own-gate-rules-faults
