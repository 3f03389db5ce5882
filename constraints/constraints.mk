# ============================================================================
# constraints.mk
# Early sign-off of each level's constraints
# ============================================================================

# The partition is judged on its placed layout, which the placement stage
# writes beside its database. The top is judged on its netlist.
EARLY_OUT := $(BUILD)/early

.PHONY: early early-bdc_channel early-woodstock_bdc

early: early-bdc_channel early-woodstock_bdc

# ---------------------------------------------------------------- levels
early-bdc_channel: $(BUILD)/bdc_channel/3_place.odb
	signoff run signoff/bdc_channel.toml --early $(BUILD)/bdc_channel/3_place.def \
	  --out $(EARLY_OUT)/bdc_channel

# The top's constraints are read with the partition's views of every corner
early-woodstock_bdc: $(BUILD)/woodstock_bdc/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIBS) $(TOP_PART_TIMES)
	signoff run signoff/woodstock_bdc.toml -D views=$(TOP_VIEWS) --early $< --out $(EARLY_OUT)/woodstock_bdc
