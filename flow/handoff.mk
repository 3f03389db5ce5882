# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

# The level targets build every layout; this fragment copies their
# databases and views into build/handoff/LEVEL/ and adds the one stage that
# the flow lacks, the parasitics of each corner. The final database, GDS,
# netlist and parasitics carry the level's name; the databases of the
# stages before it stand in stages/.

HANDOFF          := $(BUILD)/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_SPEF_TCL := flow/common/corner_spef.tcl

HO_CH            := $(HANDOFF)/$(CH_LEVEL)
HO_CH_STAGES     := 2_floorplan 3_place 4_cts 5_grt 5_route
HO_CH_SDC        := $(filter-out %/flow.sdc,$(wildcard $(CH_SDC_DIR)/*.sdc))

HO_TOP           := $(HANDOFF)/$(TOP_LEVEL)
HO_TOP_STAGES    := 2_floorplan 3_pdn 4_place 4_cts 5_grt 5_route
HO_TOP_SDC       := $(filter-out %/flow.sdc,$(wildcard $(TOP_SDC_DIR)/*.sdc))

# $(call ho_views,DIR,LEVEL,STAGES,SDC) lists the views common to both levels
ho_views = $(1)/stages/1_synth.v \
           $(foreach stage,$(3),$(1)/stages/$(stage).odb $(1)/stages/$(stage).def) \
           $(addprefix $(1)/$(2),.odb .def .gds .v) \
           $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef) \
           $(addprefix $(1)/sdc/,$(notdir $(4)))

# The partition also hands over its abstract and its timing views, with the
# clock insertion that the top's constraints read beside each
HO_CH_FILES  := $(call ho_views,$(HO_CH),$(CH_LEVEL),$(HO_CH_STAGES),$(HO_CH_SDC)) \
                $(HO_CH)/$(CH_LEVEL).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(HO_CH)/$(CH_LEVEL)_$(corner).lib \
                  $(HO_CH)/$(CH_LEVEL)_$(corner)_insertion.tcl)
HO_TOP_FILES := $(call ho_views,$(HO_TOP),$(TOP_LEVEL),$(HO_TOP_STAGES),$(HO_TOP_SDC))

# A copy appears under its own name only once it is whole
define ho_copy
	@mkdir -p $(dir $@)
	cp $(1) $@.part
	@mv $@.part $@
endef

# ---------------------------------------------------------------- corner parasitics
# One session a level reads the final database and writes LEVEL_CORNER.spef
# for every corner.
$(CH_DIR)/spef.sum: $(CH_DIR)/6_final.odb FORCE
	$(call ch_stamp,$(CH_DIR)/6_final.odb $(HANDOFF_SPEF_TCL) flow/common/kit.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/spef/spef.done: $(CH_DIR)/spef.sum
	@rm -f $@; mkdir -p $(dir $@)
	SPEF_DB=$(CH_DIR)/6_final.odb SPEF_PREFIX=$(dir $@)$(CH_LEVEL) \
	  $(PNR_RUN) -log $(CH_DIR)/8_spef.log $(HANDOFF_SPEF_TCL) > /dev/null \
	  || { tail -20 $(CH_DIR)/8_spef.log; exit 1; }
	@ls $(foreach corner,$(HANDOFF_CORNERS),$(dir $@)$(CH_LEVEL)_$(corner).spef) > /dev/null
	@touch $@

$(TOP_DIR)/spef.sum: $(TOP_DIR)/6_final.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/6_final.odb $(HANDOFF_SPEF_TCL) flow/common/kit.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/spef/spef.done: $(TOP_DIR)/spef.sum
	@rm -f $@; mkdir -p $(dir $@)
	SPEF_DB=$(TOP_DIR)/6_final.odb SPEF_PREFIX=$(dir $@)$(TOP_LEVEL) \
	  $(PNR_RUN) -log $(TOP_DIR)/8_spef.log $(HANDOFF_SPEF_TCL) > /dev/null \
	  || { tail -20 $(TOP_DIR)/8_spef.log; exit 1; }
	@ls $(foreach corner,$(HANDOFF_CORNERS),$(dir $@)$(TOP_LEVEL)_$(corner).spef) > /dev/null
	@touch $@

# ---------------------------------------------------------------- partition
$(HO_CH)/stages/1_synth.v: $(CH_DIR)/1_synth.v
	$(call ho_copy,$<)
$(HO_CH)/stages/%.odb: $(CH_DIR)/%.odb
	$(call ho_copy,$<)
$(HO_CH)/stages/%.def: $(CH_DIR)/%.odb
	$(call ho_copy,$(CH_DIR)/$*.def)
$(HO_CH)/$(CH_LEVEL).odb: $(CH_DIR)/6_final.odb
	$(call ho_copy,$<)
$(HO_CH)/$(CH_LEVEL).def $(HO_CH)/$(CH_LEVEL).v: $(HO_CH)/$(CH_LEVEL).%: $(CH_DIR)/6_final.odb
	$(call ho_copy,$(CH_DIR)/6_final.$*)
$(HO_CH)/$(CH_LEVEL).gds: $(CH_DIR)/6_final.gds
	$(call ho_copy,$<)
$(HO_CH)/$(CH_LEVEL)_%.spef: $(CH_DIR)/spef/spef.done
	$(call ho_copy,$(CH_DIR)/spef/$(CH_LEVEL)_$*.spef)
$(HO_CH)/$(CH_LEVEL).lef: $(CH_DIR)/views.done
	$(call ho_copy,$(CH_VIEW_DIR)/$(CH_LEVEL).lef)
$(HO_CH)/$(CH_LEVEL)_%.lib: $(CH_DIR)/views.done
	$(call ho_copy,$(CH_VIEW_DIR)/$(CH_LEVEL)_$*.lib)
$(HO_CH)/$(CH_LEVEL)_%_insertion.tcl: $(CH_DIR)/views.done
	$(call ho_copy,$(CH_VIEW_DIR)/$(CH_LEVEL)_$*_insertion.tcl)
$(HO_CH)/sdc/%.sdc: $(CH_SDC_DIR)/%.sdc
	$(call ho_copy,$<)

# ---------------------------------------------------------------- top
$(HO_TOP)/stages/1_synth.v: $(TOP_DIR)/1_synth.v
	$(call ho_copy,$<)
$(HO_TOP)/stages/%.odb: $(TOP_DIR)/%.odb
	$(call ho_copy,$<)
$(HO_TOP)/stages/%.def: $(TOP_DIR)/%.odb
	$(call ho_copy,$(TOP_DIR)/$*.def)
$(HO_TOP)/$(TOP_LEVEL).odb: $(TOP_DIR)/6_final.odb
	$(call ho_copy,$<)
$(HO_TOP)/$(TOP_LEVEL).def $(HO_TOP)/$(TOP_LEVEL).v: $(HO_TOP)/$(TOP_LEVEL).%: $(TOP_DIR)/6_final.odb
	$(call ho_copy,$(TOP_DIR)/6_final.$*)
$(HO_TOP)/$(TOP_LEVEL).gds: $(TOP_DIR)/6_final.gds
	$(call ho_copy,$<)
$(HO_TOP)/$(TOP_LEVEL)_%.spef: $(TOP_DIR)/spef/spef.done
	$(call ho_copy,$(TOP_DIR)/spef/$(TOP_LEVEL)_$*.spef)
$(HO_TOP)/sdc/%.sdc: $(TOP_SDC_DIR)/%.sdc
	$(call ho_copy,$<)

# ---------------------------------------------------------------- checksums
# Each file of the hand-off with its checksum, paths from build/handoff/
$(HANDOFF)/SHA256SUMS: $(HO_CH_FILES) $(HO_TOP_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > $(notdir $@).part
	@mv $@.part $@

# ---------------------------------------------------------------- target
# Both levels to GDS with their final timing, then the views
.PHONY: handoff
handoff: bdc_channel-layout woodstock_bdc-layout $(HANDOFF)/SHA256SUMS
	@echo "handoff: $(words $(HO_CH_FILES) $(HO_TOP_FILES)) files in $(HANDOFF), listed in SHA256SUMS"
