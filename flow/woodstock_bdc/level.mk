# ============================================================================
# level.mk
# Make targets of the top-level flow
# ============================================================================

# Stages are redone when the checksum of their inputs changes, not their
# dates. The top is built on the partition's final views (TOP_VIEWS). For
# an early look, such as CI's early sign-off, TOP_VIEWS may name the folder
# of views made from the partition's floorplan (LEF) and placed database
# (Liberty), so that the top can go ahead of the partition's later stages.

TOP_LEVEL      := woodstock_bdc
TOP_DIR        := $(BUILD)/$(TOP_LEVEL)
TOP_FLOW       := flow/$(TOP_LEVEL)
TOP_SDC_DIR    := constraints/$(TOP_LEVEL)
TOP_FLOW_SDC   ?= $(TOP_SDC_DIR)/flow.sdc
TOP_MODES      := func_hi func_lo
TOP_RTL_TOP    := rtl/bdc_pkg.sv rtl/$(TOP_LEVEL).sv
TOP_RTL_ALL     = $(sort $(wildcard rtl/*.sv))
TOP_KIT        := $(FLOW_HOME)/platforms/asap7
TOP_SRAM_LIB   := $(TOP_KIT)/lib/NLDM/fakeram_256x64.lib
TOP_PART_DIR   := $(TOP_DIR)/partition
TOP_VIEWS      ?= $(CH_VIEW_DIR)
TOP_PART_LEF   := $(TOP_VIEWS)/bdc_channel.lef
TOP_PART_LIB   := $(TOP_VIEWS)/bdc_channel_SS.lib
TOP_PART_LIBS  := $(foreach corner,SS TT FF,$(TOP_VIEWS)/bdc_channel_$(corner).lib)
TOP_PART_TIMES := $(foreach corner,SS TT FF,$(TOP_VIEWS)/bdc_channel_$(corner)_insertion.tcl)
TOP_COMMON_TCL := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl
TOP_SETUP      := $(TOP_FLOW)/setup.tcl $(TOP_COMMON_TCL) $(wildcard $(TOP_SDC_DIR)/*.sdc) $(PNR_HOOKS) \
                  $(TOP_PART_LEF) $(TOP_PART_LIBS) $(TOP_PART_TIMES)
OPENROAD       ?= openroad

# Inputs of every layout stage
TOP_ENV = TOP_SDC=$(TOP_FLOW_SDC) TOP_NETLIST=$(TOP_DIR)/1_synth.v PARTITION_VIEWS=$(TOP_VIEWS)

# ---------------------------------------------------------------- content stamps
# $(call top_stamp,FILES,TEXT) writes the checksums of FILES and TEXT to the
# target and touches it only when they differ from what it holds.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: TOP_FORCE
TOP_FORCE:

$(TOP_DIR)/synth.sum: $(TOP_PART_LIB) TOP_FORCE
	$(call top_stamp,$(TOP_RTL_ALL) $(wildcard $(TOP_SDC_DIR)/*.sdc) tools/synth.tcl flow/common/kit.tcl $(TOP_PART_LIB),$(TOOL_VERSIONS))

$(TOP_PART_DIR)/lef.sum: $(BUILD)/bdc_channel/2_floorplan.odb TOP_FORCE
	$(call top_stamp,$(BUILD)/bdc_channel/2_floorplan.odb $(TOP_FLOW)/partition_abstract.tcl,$(TOOL_VERSIONS))

$(TOP_PART_DIR)/lib.sum: $(BUILD)/bdc_channel/3_place.odb TOP_FORCE
	$(call top_stamp,$(BUILD)/bdc_channel/3_place.odb $(wildcard constraints/bdc_channel/*.sdc) $(TOP_FLOW)/partition_abstract.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIBS) $(TOP_PART_TIMES) TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/1_synth.v $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/2_floorplan.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/2_floorplan.odb $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/place.sum: $(TOP_DIR)/3_pdn.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/3_pdn.odb $(TOP_SETUP) $(TOP_FLOW)/place.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/report.sum: $(TOP_DIR)/4_place.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/4_place.odb $(TOP_SETUP) $(TOP_FLOW)/report_mode.tcl,$(TOOL_VERSIONS))

# ---------------------------------------------------------------- partition views
ifeq ($(TOP_VIEWS),$(CH_VIEW_DIR))
$(TOP_PART_LEF) $(TOP_PART_LIBS) $(TOP_PART_TIMES): $(CH_DIR)/views.done
	@test -f $@ || { echo "$@ is missing after the partition's views"; exit 1; }
endif

$(TOP_PART_DIR)/bdc_channel.lef: $(TOP_PART_DIR)/lef.sum
	ABSTRACT_DB=$(BUILD)/bdc_channel/2_floorplan.odb ABSTRACT_LEF=$@ \
	  $(PNR_RUN) -log $(TOP_PART_DIR)/lef.log $(TOP_FLOW)/partition_abstract.tcl > /dev/null \
	  || { tail -20 $(TOP_PART_DIR)/lef.log; exit 1; }

# One session a corner, so that each view has its own corner's delays
$(TOP_PART_DIR)/bdc_channel_%.lib: $(TOP_PART_DIR)/lib.sum
	ABSTRACT_DB=$(BUILD)/bdc_channel/3_place.odb ABSTRACT_LIB=$@ ABSTRACT_CORNER=$* \
	ABSTRACT_SDC=constraints/bdc_channel/flow.sdc \
	  $(PNR_RUN) -log $(TOP_PART_DIR)/lib_$*.log $(TOP_FLOW)/partition_abstract.tcl > /dev/null \
	  || { tail -20 $(TOP_PART_DIR)/lib_$*.log; exit 1; }

# The insertion file comes with each corner's Liberty view
$(TOP_PART_DIR)/bdc_channel_%_insertion.tcl: $(TOP_PART_DIR)/bdc_channel_%.lib
	@test -f $@ || { echo "$@ is missing after the view of its corner"; exit 1; }

# ---------------------------------------------------------------- synthesis
# The partition is a box with its own Liberty view; the SRAM view is read
# after the kit's, because the first file read sets the time unit.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sum
	@mkdir -p $(TOP_DIR)
	SYNTH_TOP=$(TOP_LEVEL) SYNTH_SOURCES="$(TOP_RTL_TOP)" SYNTH_LIBRARY_DIR=rtl \
	SYNTH_MACRO_LIBS="$(TOP_SRAM_LIB) $(TOP_PART_LIB)" SYNTH_BLACKBOX=bdc_channel \
	SYNTH_SDC=$(TOP_FLOW_SDC) SYNTH_OUT_DIR=$(TOP_DIR) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(TOP_DIR)/1_synth.log 2>&1 || { tail -20 $(TOP_DIR)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(TOP_DIR)/1_synth.log

# ---------------------------------------------------------------- layout stages
# A constraint that names nothing is only a warning in the router's reader;
# here it fails the stage.
TOP_UNMATCHED := STA-036[3-7]|STA-0471

define top_stage
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/$(1).log $(TOP_FLOW)/$(2).tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/$(1).log; rm -f $@; exit 1; }
	@if grep -E "$(TOP_UNMATCHED)" $(TOP_DIR)/$(1).log; then \
	  echo "$(2): the constraints name objects that do not exist"; rm -f $@; exit 1; fi
endef

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call top_stage,2_floorplan,floorplan)

# The bump feed points are committed with the sign-off configuration, and
# must be those that the grid stage computes.
TOP_SUPPLY := signoff/woodstock_bdc.supply.toml

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.sum
	$(call top_stage,3_pdn,pdn)
	@cmp -s $(TOP_DIR)/supply_sources.toml $(TOP_SUPPLY) || { \
	  echo "pdn: $(TOP_SUPPLY) differs from the feed points of the grid, $(TOP_DIR)/supply_sources.toml"; \
	  rm -f $@; exit 1; }

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.sum
	$(call top_stage,4_place,place)

# Timing of each functional mode at the slow corner, one session a mode
$(TOP_DIR)/reports/timing.done: $(TOP_DIR)/report.sum
	@for mode in $(TOP_MODES); do \
	  $(TOP_ENV) REPORT_STAGE=4_place REPORT_MODE=$$mode REPORT_SDC=$(TOP_SDC_DIR)/$$mode.sdc \
	    $(PNR_RUN) -log $(TOP_DIR)/5_report_$$mode.log $(TOP_FLOW)/report_mode.tcl > /dev/null \
	    || { tail -20 $(TOP_DIR)/5_report_$$mode.log; exit 1; }; \
	  if grep -E "$(TOP_UNMATCHED)" $(TOP_DIR)/5_report_$$mode.log; then \
	    echo "timing: $$mode.sdc names objects that do not exist"; exit 1; fi; \
	done
	@cat $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/4_place_$(mode)_summary.txt)
	@touch $@

# Pin access and a global route of the placed top; nothing is saved
$(TOP_DIR)/route_trial.done: $(TOP_DIR)/4_place.odb
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/5_route_trial.log $(TOP_FLOW)/route_trial.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/5_route_trial.log; exit 1; }
	@touch $@

# ---------------------------------------------------------------- clock tree to GDS
TOP_SIGNOFF_MODES := func_hi func_lo scan_shift
TOP_MODE_PASSES   := scan_shift:hold func_hi:setup,hold func_lo:setup,hold scan_shift:hold
TOP_SRAM_LEF      := $(TOP_KIT)/lef/fakeram_256x64.lef

$(TOP_DIR)/cts.sum: $(TOP_DIR)/4_place.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/4_place.odb $(TOP_SETUP) $(TOP_FLOW)/cts.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/grt.sum: $(TOP_DIR)/4_cts.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/4_cts.odb $(TOP_SETUP) $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/mode_repair.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/route.sum: $(TOP_DIR)/5_grt.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/5_grt.odb $(TOP_SETUP) $(TOP_FLOW)/route.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/eco.sum: $(TOP_DIR)/5_route.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/5_route.odb $(TOP_SETUP) $(TOP_FLOW)/eco.tcl flow/common/eco.tcl flow/common/eco_step.tcl \
	  $(addprefix $(TOP_SDC_DIR)/,$(addsuffix .sdc,$(TOP_SIGNOFF_MODES))),$(TOOL_VERSIONS) $(TOP_ECO_PASSES))

$(TOP_DIR)/finish.sum: $(TOP_DIR)/5_eco.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/5_eco.odb $(TOP_SETUP) $(TOP_FLOW)/finish.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/final_report.sum: $(TOP_DIR)/6_final.odb TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SETUP) $(TOP_FLOW)/report_mode.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/gds.sum: $(TOP_DIR)/6_final.odb $(CH_DIR)/6_final.gds TOP_FORCE
	$(call top_stamp,$(TOP_DIR)/6_final.def $(CH_DIR)/6_final.gds $(TOP_PART_LEF) scripts/def_to_gds.py \
	  $(TOP_KIT)/KLayout/asap7.lyt,$(TOOL_VERSIONS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sum
	$(call top_stage,4_cts,cts)
	@cat $(TOP_DIR)/reports/4_cts_summary.txt $(TOP_DIR)/reports/4_cts_hold_summary.txt

# Each global route may leave overflow against the capacity held back for
# the detailed router, but no gcell edge short of its tracks.
$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/grt.sum
	$(call top_stage,5_grt,grt)
	@$(ROUTE_CHECK) $(TOP_DIR)/5_grt.log || { rm -f $@; exit 1; }
	@cat $(TOP_DIR)/reports/5_grt_summary.txt $(TOP_DIR)/reports/5_grt_hold_summary.txt
	@pass=0; for item in $(TOP_MODE_PASSES); do \
	  mode=$${item%%:*}; repair=$${item#*:}; pass=$$((pass + 1)); \
	  $(TOP_ENV) MODE=$$mode MODE_SDC=$(TOP_SDC_DIR)/$$mode.sdc MODE_REPAIR="$${repair/,/ }" \
	    $(PNR_RUN) -log $(TOP_DIR)/5_grt_pass$${pass}_$$mode.log $(TOP_FLOW)/mode_repair.tcl > /dev/null \
	    || { tail -20 $(TOP_DIR)/5_grt_pass$${pass}_$$mode.log; rm -f $@; exit 1; }; \
	  if grep -E "$(TOP_UNMATCHED)" $(TOP_DIR)/5_grt_pass$${pass}_$$mode.log; then \
	    echo "mode_repair: $$mode.sdc names objects that do not exist"; rm -f $@; exit 1; fi; \
	  $(ROUTE_CHECK) $(TOP_DIR)/5_grt_pass$${pass}_$$mode.log || { rm -f $@; exit 1; }; \
	  cat $(TOP_DIR)/reports/5_grt_$${mode}_summary.txt $(TOP_DIR)/reports/5_grt_$${mode}_hold_summary.txt; \
	done

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.sum
	$(call top_stage,5_route,route)
	@grep "^route:" $(TOP_DIR)/5_route.log

# Timing ECO on the routed database: each sign-off mode in turn is timed
# on extracted wires, and where an endpoint misses, repaired, with only the
# nets whose pins changed routed again. A pass with nothing to repair
# leaves the database as it is; 5_eco is the last pass's database.
TOP_ECO_PASSES := func_hi:setup,hold func_lo:setup,hold scan_shift:hold

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/eco.sum
	@rm -f $@; current=5_route; \
	for item in $(TOP_ECO_PASSES); do \
	  mode=$${item%%:*}; repair=$${item#*:}; \
	  for step in measure repair; do \
	    if [ $$step = repair ] && grep -q "repair {}" $(TOP_DIR)/5_eco_$$mode.slack; then continue; fi; \
	    $(TOP_ENV) ECO_MODE=$$mode ECO_SDC=$(TOP_SDC_DIR)/$$mode.sdc ECO_REPAIR="$${repair/,/ }" \
	      ECO_STEP=$$step ECO_IN=$$current ECO_OUT=5_eco_$$mode \
	      $(PNR_RUN) -log $(TOP_DIR)/5_eco_$${mode}_$$step.log $(TOP_FLOW)/eco.tcl > /dev/null \
	      || { tail -20 $(TOP_DIR)/5_eco_$${mode}_$$step.log; exit 1; }; \
	    if grep -E "$(TOP_UNMATCHED)" $(TOP_DIR)/5_eco_$${mode}_$$step.log; then \
	      echo "eco: $$mode.sdc names objects that do not exist"; exit 1; fi; \
	    grep "^eco:" $(TOP_DIR)/5_eco_$${mode}_$$step.log; \
	    if [ $$step = repair ]; then current=5_eco_$$mode; fi; \
	  done; \
	done; \
	cp $(TOP_DIR)/$$current.def $(TOP_DIR)/5_eco.def; cp $(TOP_DIR)/$$current.odb $@; \
	echo "eco: 5_eco is $$current"

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.sum
	$(call top_stage,6_final,finish)

# Timing of each sign-off mode on the extracted wires, one session a mode
$(TOP_DIR)/reports/final_timing.done: $(TOP_DIR)/final_report.sum
	@rm -f $@; failed=""; \
	for mode in $(TOP_SIGNOFF_MODES); do \
	  $(TOP_ENV) REPORT_STAGE=6_final REPORT_MODE=$$mode REPORT_SDC=$(TOP_SDC_DIR)/$$mode.sdc \
	  REPORT_SPEF=$(TOP_DIR)/6_final.spef \
	    $(PNR_RUN) -log $(TOP_DIR)/7_report_$$mode.log $(TOP_FLOW)/report_mode.tcl > /dev/null \
	    || { grep -E "^Error" $(TOP_DIR)/7_report_$$mode.log; failed="$$failed $$mode"; }; \
	  if grep -E "$(TOP_UNMATCHED)" $(TOP_DIR)/7_report_$$mode.log; then \
	    echo "timing: $$mode.sdc names objects that do not exist"; failed="$$failed $$mode"; fi; \
	  cat $(TOP_DIR)/reports/6_final_$${mode}_summary.txt $(TOP_DIR)/reports/6_final_$${mode}_hold_summary.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "timing: failed in$$failed"; exit 1; fi
	@touch $@

# The partitions' layout comes from their own GDS; the kit's SRAM has no
# layout and stays a black box.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.sum
	$(KLAYOUT) -zz -rd def_file=$(TOP_DIR)/6_final.def -rd top=$(TOP_LEVEL) -rd out=$@ \
	  -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd lefs="$(CH_LEFS) $(TOP_SRAM_LEF) $(TOP_PART_LEF)" \
	  -rd cells="$(CH_KIT_GDS)" -rd blocks="bdc_channel=$(CH_DIR)/6_final.gds" -rd black_boxes=fakeram_256x64 \
	  -r scripts/def_to_gds.py > $(TOP_DIR)/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/6_gds.log; rm -f $@; exit 1; }

TOP_ROUTE_IMAGE := runs/woodstock_bdc_route.png

$(TOP_ROUTE_IMAGE): $(TOP_DIR)/6_final.odb $(TOP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(TOP_VIEWS) IMAGE_DEF=$(TOP_DIR)/6_final.def \
	IMAGE_PNG=$@ IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) -exit -no_init -no_splash $(TOP_FLOW)/image.tcl > $(TOP_DIR)/image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/image.log; exit 1; }

# Picture of the placed top, drawn by OpenROAD from the DEF. At 0.25 um a
# pixel the standard cells are still drawn.
TOP_IMAGE := runs/woodstock_bdc_place.png

$(TOP_IMAGE): $(TOP_DIR)/4_place.odb $(TOP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_VIEWS=$(TOP_VIEWS) IMAGE_DEF=$(TOP_DIR)/4_place.def \
	IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	  $(OPENROAD) -exit -no_init -no_splash $(TOP_FLOW)/image.tcl > $(TOP_DIR)/image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/image.log; exit 1; }

# ---------------------------------------------------------------- pin plan check
# Every port of the floorplan on the edge that the pin plan gives it, with
# the clocks and the fabric and channel resets within 2 um of the middle of
# their edge (fclk and f_rst_n over the clock root, the channel clocks and
# m_rst_n in the channel between partitions 1 and 2).
TOP_PIN_PLAN = --side north 'l2_*' fclk f_rst_n \
  --side south 'dfi*' mclk_hi mclk_lo m_rst_n \
  --side west 'cfg_*' 'scan_*' \
  --centre-pins fclk f_rst_n mclk_hi mclk_lo m_rst_n --centre-span 2.0

TOP_PIN_FAULT_CASE := tests/cases/check_floorplan_top

woodstock_bdc-check-pins: $(TOP_DIR)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(TOP_DIR)/2_floorplan.def $(TOP_PIN_PLAN)

# The faulty pin plan must fail the check, for the reason it was made with
# and no other
check-floorplan-top-fault:
	@mkdir -p $(BUILD)
	@set +e; $(PYTHON) scripts/check_floorplan.py --floorplan $(TOP_PIN_FAULT_CASE)/fault.def \
	  $(TOP_PIN_PLAN) > $(BUILD)/check_floorplan_top_fault.txt; \
	status=$$?; set -e; cat $(BUILD)/check_floorplan_top_fault.txt; \
	if [ $$status -ne 1 ]; then echo "$@: the check did not fail (exit $$status)"; exit 1; fi; \
	grep -v '^#' $(TOP_PIN_FAULT_CASE)/expected.txt | while read -r expected; do \
	  grep -qF -- "$$expected" $(BUILD)/check_floorplan_top_fault.txt \
	    || { echo "$@: no line reads '$$expected'"; exit 1; }; \
	done; \
	echo "$@: the faulty pin plan fails as expected"

# CI subset: the top's floorplan, on the partition views that CI makes,
# held to the pin plan
ci-top-pins: woodstock_bdc-check-pins check-floorplan-top-fault

# ---------------------------------------------------------------- targets
.PHONY: woodstock_bdc-views woodstock_bdc-synth woodstock_bdc-floorplan woodstock_bdc-pdn \
        woodstock_bdc-check-pins check-floorplan-top-fault ci-top-pins \
        woodstock_bdc-place woodstock_bdc-timing woodstock_bdc-route-trial woodstock_bdc-image \
        woodstock_bdc-cts woodstock_bdc-grt woodstock_bdc-route woodstock_bdc-eco woodstock_bdc-final \
        woodstock_bdc-final-timing woodstock_bdc-gds woodstock_bdc-route-image woodstock_bdc-layout

woodstock_bdc-views: $(TOP_PART_LEF) $(TOP_PART_LIBS) $(TOP_PART_TIMES)
woodstock_bdc-synth: $(TOP_DIR)/1_synth.v
woodstock_bdc-floorplan: $(TOP_DIR)/2_floorplan.odb
woodstock_bdc-pdn: $(TOP_DIR)/3_pdn.odb
woodstock_bdc-place: $(TOP_DIR)/4_place.odb
woodstock_bdc-timing: $(TOP_DIR)/reports/timing.done
woodstock_bdc-route-trial: $(TOP_DIR)/route_trial.done
woodstock_bdc-image: $(TOP_IMAGE)
woodstock_bdc-cts: $(TOP_DIR)/4_cts.odb
woodstock_bdc-grt: $(TOP_DIR)/5_grt.odb
woodstock_bdc-route: $(TOP_DIR)/5_route.odb
woodstock_bdc-eco: $(TOP_DIR)/5_eco.odb
woodstock_bdc-final: $(TOP_DIR)/6_final.odb
woodstock_bdc-final-timing: $(TOP_DIR)/reports/final_timing.done
woodstock_bdc-gds: $(TOP_DIR)/6_final.gds
woodstock_bdc-route-image: $(TOP_ROUTE_IMAGE)

# Everything that sign-off reads at the top
woodstock_bdc-layout: woodstock_bdc-final-timing woodstock_bdc-gds
