# ============================================================================
# check_handoff.mk
# Hand-off views check and its bad input
# ============================================================================

# Included after checks.mk, whose own_need and own_expect it calls, and
# after flow/handoff.mk. Each level's views are held to its final netlist,
# its DEF and its sign-off configuration. The bad input is the partition's
# hand-off with one pin taken out of its abstract and its GDS top cell
# renamed; every other file is a link to the real one.

HO_CHECK_DIR  := $(OWN_DIR)/handoff
HO_CHECK_RUN  := $(PYTHON) scripts/check_handoff.py
HO_CHECK_CH   := --level $(CH_LEVEL) --signoff signoff/$(CH_LEVEL).toml --modes $(CH_SIGNOFF_MODES) \
                 --corners $(HANDOFF_CORNERS) --stages $(HO_CH_STAGES) --abstract
HO_CHECK_TOP  := --level $(TOP_LEVEL) --signoff signoff/$(TOP_LEVEL).toml --modes $(TOP_SIGNOFF_MODES) \
                 --corners $(HANDOFF_CORNERS) --stages $(HO_TOP_STAGES)
HO_CASE       := tests/cases/handoff
HO_FAULT      := $(HO_CHECK_DIR)/fault

.PHONY: own-handoff own-handoff-fault

# ---------------------------------------------------------------- both levels
# Both levels are checked before a failure of either fails the target
own-handoff: handoff
	@mkdir -p $(HO_CHECK_DIR)
	@status=0; \
	$(HO_CHECK_RUN) $(HANDOFF) $(HO_CHECK_CH) | tee $(HO_CHECK_DIR)/$(CH_LEVEL).log || status=1; \
	$(HO_CHECK_RUN) $(HANDOFF) $(HO_CHECK_TOP) | tee $(HO_CHECK_DIR)/$(TOP_LEVEL).log || status=1; \
	exit $$status

# ---------------------------------------------------------------- bad input
own-handoff-fault: $(HO_CH_FILES)
	$(call own_need,$(HO_CASE)/lef_pin.sed $(HO_CASE)/rename_top.py $(HO_CASE)/expected.txt)
	@rm -rf $(HO_FAULT); mkdir -p $(HO_FAULT)
	cp -rs $(abspath $(HO_CH)) $(HO_FAULT)/
	rm $(HO_FAULT)/$(CH_LEVEL)/$(CH_LEVEL).lef $(HO_FAULT)/$(CH_LEVEL)/$(CH_LEVEL).gds
	sed -f $(HO_CASE)/lef_pin.sed $(HO_CH)/$(CH_LEVEL).lef > $(HO_FAULT)/$(CH_LEVEL)/$(CH_LEVEL).lef
	@if cmp -s $(HO_CH)/$(CH_LEVEL).lef $(HO_FAULT)/$(CH_LEVEL)/$(CH_LEVEL).lef; then \
	  echo "$@: lef_pin.sed changed nothing"; exit 1; fi
	$(PYTHON) $(HO_CASE)/rename_top.py $(HO_CH)/$(CH_LEVEL).gds $(HO_FAULT)/$(CH_LEVEL)/$(CH_LEVEL).gds
	@status=0; $(HO_CHECK_RUN) $(HO_FAULT) $(HO_CHECK_CH) > $(HO_FAULT)/run.log || status=$$?; \
	grep -E "^FAIL|^handoff" $(HO_FAULT)/run.log || true; \
	$(call own_expect,$(HO_CASE),$(HO_FAULT)/run.log,$$status)
