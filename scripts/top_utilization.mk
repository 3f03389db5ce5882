# ============================================================================
# top_utilization.mk
# Top utilization check and its bad input
# ============================================================================

# Included after checks.mk, whose own_need and own_expect it calls. The
# floorplan's figure must lie within one point of the planned 52%. The final
# figure is printed against no target, since placement, clock tree and
# repair add cells after the outline is fixed.

TOP_UTIL_DIR       := $(BUILD)/top_utilization
TOP_UTIL_CASE      := tests/cases/top_utilization
TOP_UTIL_PART_LEF  ?= $(TOP_PART_LEF)
TOP_UTIL_FLOORPLAN ?= $(BUILD)/woodstock_bdc/2_floorplan.def
TOP_UTIL_FINAL     ?= $(BUILD)/woodstock_bdc/6_final.def
TOP_UTIL_TARGET    := --expect 52 --tolerance 1
TOP_UTIL_RUN       := $(PYTHON) scripts/top_utilization.py

.PHONY: own-top-utilization own-top-utilization-final own-top-utilization-fault

# ---------------------------------------------------------------- floorplan
own-top-utilization:
	$(call own_need,$(TOP_UTIL_FLOORPLAN) $(TOP_UTIL_PART_LEF))
	@mkdir -p $(TOP_UTIL_DIR)
	$(TOP_UTIL_RUN) $(TOP_UTIL_FLOORPLAN) --partition-lef $(TOP_UTIL_PART_LEF) $(TOP_UTIL_TARGET) \
	  | tee $(TOP_UTIL_DIR)/floorplan.log

# ---------------------------------------------------------------- final layout
own-top-utilization-final:
	$(call own_need,$(TOP_UTIL_FINAL) $(TOP_UTIL_PART_LEF))
	@mkdir -p $(TOP_UTIL_DIR)
	$(TOP_UTIL_RUN) $(TOP_UTIL_FINAL) --partition-lef $(TOP_UTIL_PART_LEF) \
	  | tee $(TOP_UTIL_DIR)/final.log

# ---------------------------------------------------------------- bad input
# A small top whose strip an upright SRAM sets, with its own partition LEF
own-top-utilization-fault:
	$(call own_need,$(TOP_UTIL_CASE)/bad.def $(TOP_UTIL_CASE)/partition.lef $(TOP_UTIL_CASE)/expected.txt)
	@mkdir -p $(TOP_UTIL_DIR)
	@status=0; $(TOP_UTIL_RUN) $(TOP_UTIL_CASE)/bad.def --partition-lef $(TOP_UTIL_CASE)/partition.lef \
	  $(TOP_UTIL_TARGET) > $(TOP_UTIL_DIR)/fault.log || status=$$?; \
	cat $(TOP_UTIL_DIR)/fault.log; \
	$(call own_expect,$(TOP_UTIL_CASE),$(TOP_UTIL_DIR)/fault.log,$$status)
