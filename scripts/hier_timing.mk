# ============================================================================
# hier_timing.mk
# Flat timing and clock insertion across both levels
# ============================================================================

# Each mode at each corner is one session of the router, with one corner
# loaded as sign-off does. The inputs are the final netlists and SPEF of
# both levels. HIER_STANDIN=1 times a netlist written from the top's placed
# database instead, without top parasitics: a dry run, until the top is
# routed. Inputs are checked in the recipes rather than named as
# prerequisites, so that this check never starts a layout flow.

HIER_DIR          := $(BUILD)/hier_timing
HIER_MODES        := func_hi func_lo scan_shift
HIER_CORNERS      := SS FF
HIER_THREADS      ?= 4
HIER_PART_NETLIST ?= $(BUILD)/bdc_channel/6_final.v
HIER_PART_SPEF    ?= $(BUILD)/bdc_channel/6_final.spef
HIER_PART_VIEWS   ?= $(BUILD)/bdc_channel/views
HIER_TOP_SDC_DIR  ?= constraints/woodstock_bdc
HIER_STANDIN      ?= 0
HIER_STANDIN_DB   ?= $(BUILD)/woodstock_bdc/4_place.odb
HIER_LIMITS       := --max-insertion-ps 600 --max-skew-ps 80 --max-cross-skew-ps 100

ifeq ($(HIER_STANDIN),1)
HIER_RUN          := standin
HIER_TOP_NETLIST  := $(HIER_DIR)/standin/woodstock_bdc.v
HIER_TOP_SPEF     :=
HIER_PREPARE      := hier-timing-standin
else
HIER_RUN          := final
HIER_TOP_NETLIST  ?= $(BUILD)/woodstock_bdc/6_final.v
HIER_TOP_SPEF     ?= $(BUILD)/woodstock_bdc/6_final.spef
HIER_PREPARE      :=
endif

HIER_OUT          := $(HIER_DIR)/$(HIER_RUN)
HIER_SESSIONS     := $(foreach mode,$(HIER_MODES),$(foreach corner,$(HIER_CORNERS),$(HIER_OUT)/$(mode)_$(corner)))
HIER_INPUTS        = $(HIER_TOP_NETLIST) $(HIER_TOP_SPEF) $(HIER_PART_NETLIST) $(HIER_PART_SPEF)

HIER_FAULT_CASE   := tests/cases/hier_timing
HIER_FAULT_DIR    := $(HIER_DIR)/fault_$(HIER_RUN)
HIER_FAULT_NETLIST = $(HIER_FAULT_DIR)/bdc_channel.v

.PHONY: own-hier-timing own-hier-timing-fault hier-timing-standin

own-hier-timing own-hier-timing-fault hier-timing-standin: THREADS = $(HIER_THREADS)

# ---------------------------------------------------------------- helpers
# $(call hier_session,FOLDER,MODE,CORNER,PARTITION_NETLIST) is one shell
# command that times one mode at one corner into FOLDER. The top's SDC
# takes the corner and the partition's views (for the insertion behind
# the DFI ports) from TOP_CORNERS and PARTITION_VIEWS.
define hier_session
mkdir -p $(1) && echo "hier-timing: $(2) at $(3)" && \
	  HIER_MODE=$(2) HIER_CORNER=$(3) HIER_OUT=$(1) HIER_DRY_RUN=$(HIER_STANDIN) \
	  HIER_TOP_SDC_DIR=$(HIER_TOP_SDC_DIR) TOP_CORNERS=$(3) PARTITION_VIEWS=$(HIER_PART_VIEWS) \
	  HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_TOP_SPEF=$(HIER_TOP_SPEF) \
	  HIER_PART_NETLIST=$(4) HIER_PART_SPEF=$(HIER_PART_SPEF) \
	  $(PNR_RUN) -log $(1)/session.log scripts/hier_timing.tcl > /dev/null \
	  || { tail -5 $(1)/session.log; exit 1; }
endef

# ---------------------------------------------------------------- stand-in top
hier-timing-standin:
	$(call own_need,$(HIER_STANDIN_DB))
	@mkdir -p $(HIER_DIR)/standin
	HIER_STANDIN_DB=$(HIER_STANDIN_DB) HIER_STANDIN_NETLIST=$(HIER_DIR)/standin/woodstock_bdc.v \
	  $(PNR_RUN) -log $(HIER_DIR)/standin/standin.log scripts/hier_timing.tcl > /dev/null \
	  || { tail -5 $(HIER_DIR)/standin/standin.log; exit 1; }

# ---------------------------------------------------------------- every mode and corner
own-hier-timing: $(HIER_PREPARE)
	$(call own_need,$(HIER_INPUTS))
	@rm -rf $(HIER_SESSIONS)
	@for mode in $(HIER_MODES); do \
	  for corner in $(HIER_CORNERS); do \
	    $(call hier_session,$(HIER_OUT)/$${mode}_$${corner},$$mode,$$corner,$(HIER_PART_NETLIST)); \
	  done; \
	done
	$(PYTHON) scripts/hier_timing.py $(HIER_LIMITS) $(HIER_SESSIONS) | tee $(HIER_OUT)/verdict.txt

# ---------------------------------------------------------------- bad input
# The partition's netlist with four delay cells ahead of one fclk flop, in
# every instance, timed in func_hi at the slow corner. It keeps the
# partition's SPEF, so the new nets go without parasitics.
own-hier-timing-fault: $(HIER_PREPARE)
	$(call own_need,$(HIER_INPUTS) $(HIER_FAULT_CASE)/clock_delay.sed $(HIER_FAULT_CASE)/expected.txt)
	@rm -rf $(HIER_FAULT_DIR)
	@mkdir -p $(HIER_FAULT_DIR)
	sed -z -E -f $(HIER_FAULT_CASE)/clock_delay.sed $(HIER_PART_NETLIST) > $(HIER_FAULT_NETLIST)
	@if cmp -s $(HIER_PART_NETLIST) $(HIER_FAULT_NETLIST); then echo "$@: clock_delay.sed changed nothing"; exit 1; fi
	@$(call hier_session,$(HIER_FAULT_DIR)/func_hi_SS,func_hi,SS,$(HIER_FAULT_NETLIST))
	@status=0; $(PYTHON) scripts/hier_timing.py $(HIER_LIMITS) $(HIER_FAULT_DIR)/func_hi_SS \
	  > $(HIER_FAULT_DIR)/verdict.txt || status=$$?; \
	grep -E "^FAIL skew within|^HIER TIMING" $(HIER_FAULT_DIR)/verdict.txt | head -6 || true; \
	$(call own_expect,$(HIER_FAULT_CASE),$(HIER_FAULT_DIR)/verdict.txt,$$status)
