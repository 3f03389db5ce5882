# ============================================================================
# level.mk
# Make targets of the channel partition flow
# ============================================================================

# Each stage depends on a content stamp: a checksum of its inputs that is
# rewritten only when a checksum changes, so an edit that leaves every input
# byte for byte the same redoes nothing, and a changed netlist or database
# redoes only the stages behind it.

CH_LEVEL      := bdc_channel
CH_DIR        := $(BUILD)/$(CH_LEVEL)
CH_FLOW       := flow/$(CH_LEVEL)
CH_SDC_DIR    := constraints/$(CH_LEVEL)
CH_FLOW_SDC   ?= $(CH_SDC_DIR)/flow.sdc
CH_MODES      := func_hi func_lo
CH_DESIGN     := designs/$(CH_LEVEL).json
CH_RTL         = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CH_DESIGN))
CH_CLOCKS     := fclk mclk_hi mclk_lo scan_clk
CH_KIT        := $(FLOW_HOME)/platforms/asap7
CH_LEFS        = $(CH_KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(CH_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CH_COMMON_TCL := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl
CH_SETUP      := $(CH_FLOW)/setup.tcl $(CH_COMMON_TCL) $(CH_FLOW_SDC) $(wildcard $(CH_SDC_DIR)/*.sdc)

# ---------------------------------------------------------------- content stamps
# $(call ch_stamp,FILES,TEXT) writes the checksums of FILES and TEXT to the
# target, and touches it only when they differ from what it holds.
define ch_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

$(CH_DIR)/synth.sum: FORCE
	$(call ch_stamp,$(CH_DESIGN) $(CH_RTL) $(CH_FLOW_SDC) $(wildcard $(CH_SDC_DIR)/*.sdc) tools/synth.tcl flow/common/kit.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/floorplan.sum: $(CH_DIR)/1_synth.v FORCE
	$(call ch_stamp,$(CH_DIR)/1_synth.v $(CH_SETUP) $(CH_FLOW)/floorplan.tcl $(CH_FLOW)/pdn.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/place.sum: $(CH_DIR)/2_floorplan.odb FORCE
	$(call ch_stamp,$(CH_DIR)/2_floorplan.odb $(CH_SETUP) $(CH_FLOW)/place.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/report.sum: $(CH_DIR)/3_place.odb FORCE
	$(call ch_stamp,$(CH_DIR)/3_place.odb $(CH_SETUP) $(CH_FLOW)/report.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/equiv.sum: $(CH_DIR)/1_synth.v FORCE
	$(call ch_stamp,$(CH_DIR)/1_synth.v $(CH_DESIGN) $(CH_RTL) $(EQUIV_FILES),$(TOOL_VERSIONS))

$(CH_DIR)/equiv_placed.sum: $(CH_DIR)/3_place.odb FORCE
	$(call ch_stamp,$(CH_DIR)/3_place.v $(CH_DESIGN) $(CH_RTL) $(EQUIV_FILES),$(TOOL_VERSIONS))

# ---------------------------------------------------------------- synthesis
$(CH_DIR)/1_synth.v: $(CH_DIR)/synth.sum
	@mkdir -p $(CH_DIR)
	SYNTH_TOP=$(CH_LEVEL) SYNTH_SOURCES="$(CH_RTL)" \
	SYNTH_SDC=$(CH_FLOW_SDC) SYNTH_OUT_DIR=$(CH_DIR) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(CH_DIR)/1_synth.log 2>&1 || { tail -20 $(CH_DIR)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(CH_DIR)/1_synth.log

# ---------------------------------------------------------------- layout stages
$(CH_DIR)/2_floorplan.odb: $(CH_DIR)/floorplan.sum
	BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) $(PNR_RUN) -log $(CH_DIR)/2_floorplan.log $(CH_FLOW)/floorplan.tcl > /dev/null \
	  || { tail -20 $(CH_DIR)/2_floorplan.log; exit 1; }

# A constraint that names nothing is only a warning in the timer's SDC
# reader; here it fails the stage.
CH_UNMATCHED := STA-036[3-7]|STA-0471

$(CH_DIR)/3_place.odb: $(CH_DIR)/place.sum
	BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) $(PNR_RUN) -log $(CH_DIR)/3_place.log $(CH_FLOW)/place.tcl > /dev/null \
	  || { tail -20 $(CH_DIR)/3_place.log; rm -f $@; exit 1; }
	@if grep -E "$(CH_UNMATCHED)" $(CH_DIR)/3_place.log; then \
	  echo "place: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

# Timing of each functional mode at the slow corner, one session a mode.
# Every mode is reported before a failing one stops the target.
$(CH_DIR)/reports/timing.done: $(CH_DIR)/report.sum
	@rm -f $@; failed=""; \
	for mode in $(CH_MODES); do \
	  congestion=$$([ $$mode = $(firstword $(CH_MODES)) ] && echo 1 || echo 0); \
	  BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) CONGESTION=$$congestion MODE=$$mode MODE_SDC=$(CH_SDC_DIR)/$$mode.sdc \
	    $(PNR_RUN) -log $(CH_DIR)/4_report_$$mode.log $(CH_FLOW)/report.tcl > /dev/null \
	    || { grep -E "^Error" $(CH_DIR)/4_report_$$mode.log; failed="$$failed $$mode"; }; \
	  if grep -E "$(CH_UNMATCHED)" $(CH_DIR)/4_report_$$mode.log; then \
	    echo "timing: $$mode.sdc names objects that do not exist"; failed="$$failed $$mode"; fi; \
	  cat $(CH_DIR)/reports/3_place_$${mode}_summary.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "timing: failed in$$failed"; exit 1; fi
	@touch $@

# ---------------------------------------------------------------- clock tree, route and finish
# Each stage loads the database of the one before and saves its own (.odb
# and .def). Global routing is a stage of its own, so that an idea can be
# judged there before the detailed route is started.
CH_VIEW_DIR   := $(CH_DIR)/views
CH_VIEWS      := $(foreach corner,SS TT FF,$(CH_VIEW_DIR)/$(CH_LEVEL)_$(corner).lib \
                   $(CH_VIEW_DIR)/$(CH_LEVEL)_$(corner)_insertion.tcl) \
                 $(CH_VIEW_DIR)/$(CH_LEVEL).lef $(CH_VIEW_DIR)/$(CH_LEVEL).v $(CH_VIEW_DIR)/$(CH_LEVEL).spef
CH_SIGNOFF_MODES := func_hi func_lo scan_shift
KLAYOUT       ?= klayout
CH_KIT_GDS     = $(foreach vt,L R SL,$(CH_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CH_DIR)/cts.sum: $(CH_DIR)/3_place.odb FORCE
	$(call ch_stamp,$(CH_DIR)/3_place.odb $(CH_SETUP) $(CH_FLOW)/cts.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/grt.sum: $(CH_DIR)/4_cts.odb FORCE
	$(call ch_stamp,$(CH_DIR)/4_cts.odb $(CH_SETUP) $(CH_FLOW)/grt.tcl $(CH_FLOW)/mode_repair.tcl $(CH_FLOW)/shift_sides.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/route.sum: $(CH_DIR)/5_grt.odb FORCE
	$(call ch_stamp,$(CH_DIR)/5_grt.odb $(CH_SETUP) $(CH_FLOW)/route.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/eco.sum: $(CH_DIR)/5_route.odb FORCE
	$(call ch_stamp,$(CH_DIR)/5_route.odb $(CH_SETUP) $(CH_FLOW)/eco.tcl flow/common/eco.tcl flow/common/eco_step.tcl \
	  $(addprefix $(CH_SDC_DIR)/,$(addsuffix .sdc,$(CH_SIGNOFF_MODES))),$(TOOL_VERSIONS) $(CH_ECO_PASSES))

$(CH_DIR)/finish.sum: $(CH_DIR)/5_eco.odb FORCE
	$(call ch_stamp,$(CH_DIR)/5_eco.odb $(CH_SETUP) $(CH_FLOW)/finish.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/final_report.sum: $(CH_DIR)/6_final.odb FORCE
	$(call ch_stamp,$(CH_DIR)/6_final.odb $(CH_DIR)/6_final.spef $(CH_SETUP) $(CH_FLOW)/report.tcl,$(TOOL_VERSIONS))

$(CH_DIR)/gds.sum: $(CH_DIR)/6_final.odb FORCE
	$(call ch_stamp,$(CH_DIR)/6_final.def scripts/def_to_gds.py $(CH_KIT)/KLayout/asap7.lyt,$(TOOL_VERSIONS))

$(CH_DIR)/views.sum: $(CH_DIR)/6_final.odb FORCE
	$(call ch_stamp,$(CH_DIR)/6_final.odb $(CH_DIR)/6_final.spef $(CH_SETUP) $(CH_FLOW)/views.tcl scripts/lef_pin_holes.py,$(TOOL_VERSIONS))

# $(call ch_stage,LOG,SCRIPT) runs one layout stage and fails it on a
# constraint that names nothing
define ch_stage
	BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) $(PNR_RUN) -log $(CH_DIR)/$(1).log $(CH_FLOW)/$(2).tcl > /dev/null \
	  || { tail -20 $(CH_DIR)/$(1).log; rm -f $@; exit 1; }
	@if grep -E "$(CH_UNMATCHED)" $(CH_DIR)/$(1).log; then \
	  echo "$(2): the constraints name objects that do not exist"; rm -f $@; exit 1; fi
endef

$(CH_DIR)/4_cts.odb: $(CH_DIR)/cts.sum
	$(call ch_stage,4_cts,cts)
	@cat $(CH_DIR)/reports/4_cts_summary.txt $(CH_DIR)/reports/4_cts_hold_summary.txt

# The global route under the flow constraints, then passes in the sign-off
# modes on the same database: hold in scan shift, setup and hold in both
# functional modes, and scan shift's hold once more for what those moved.
# A last pass keeps a hold margin between the two clock sides in scan
# shift (shift_sides.tcl).
CH_MODE_PASSES := scan_shift:hold func_hi:setup,hold func_lo:setup,hold scan_shift:hold

$(CH_DIR)/5_grt.odb: $(CH_DIR)/grt.sum
	$(call ch_stage,5_grt,grt)
	@cat $(CH_DIR)/reports/5_grt_summary.txt $(CH_DIR)/reports/5_grt_hold_summary.txt
	@pass=0; for item in $(CH_MODE_PASSES); do \
	  mode=$${item%%:*}; repair=$${item#*:}; pass=$$((pass + 1)); \
	  BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) MODE=$$mode MODE_SDC=$(CH_SDC_DIR)/$$mode.sdc MODE_REPAIR="$${repair/,/ }" \
	    $(PNR_RUN) -log $(CH_DIR)/5_grt_pass$${pass}_$$mode.log $(CH_FLOW)/mode_repair.tcl > /dev/null \
	    || { tail -20 $(CH_DIR)/5_grt_pass$${pass}_$$mode.log; rm -f $@; exit 1; }; \
	  cat $(CH_DIR)/reports/5_grt_$${mode}_summary.txt $(CH_DIR)/reports/5_grt_$${mode}_hold_summary.txt; \
	done
	BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) $(PNR_RUN) -log $(CH_DIR)/5_grt_sides.log $(CH_FLOW)/shift_sides.tcl > /dev/null \
	  || { tail -20 $(CH_DIR)/5_grt_sides.log; rm -f $@; exit 1; }
	@grep "^shift_sides:" $(CH_DIR)/5_grt_sides.log
	@cat $(CH_DIR)/reports/5_grt_sides_summary.txt $(CH_DIR)/reports/5_grt_sides_hold_summary.txt

$(CH_DIR)/5_route.odb: $(CH_DIR)/route.sum
	$(call ch_stage,5_route,route)
	@grep "^route:" $(CH_DIR)/5_route.log

# Timing ECO on the routed database, one sign-off mode a pass (as at the
# top); 5_eco is the last repaired pass's database, or 5_route's when no
# pass had anything to repair.
CH_ECO_PASSES := func_hi:setup,hold func_lo:setup,hold scan_shift:hold

$(CH_DIR)/5_eco.odb: $(CH_DIR)/eco.sum
	@rm -f $@; current=5_route; \
	for item in $(CH_ECO_PASSES); do \
	  mode=$${item%%:*}; repair=$${item#*:}; \
	  for step in measure repair; do \
	    if [ $$step = repair ] && grep -q "repair {}" $(CH_DIR)/5_eco_$$mode.slack; then continue; fi; \
	    BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) ECO_MODE=$$mode ECO_SDC=$(CH_SDC_DIR)/$$mode.sdc \
	      ECO_REPAIR="$${repair/,/ }" ECO_STEP=$$step ECO_IN=$$current ECO_OUT=5_eco_$$mode \
	      $(PNR_RUN) -log $(CH_DIR)/5_eco_$${mode}_$$step.log $(CH_FLOW)/eco.tcl > /dev/null \
	      || { tail -20 $(CH_DIR)/5_eco_$${mode}_$$step.log; exit 1; }; \
	    if grep -E "$(CH_UNMATCHED)" $(CH_DIR)/5_eco_$${mode}_$$step.log; then \
	      echo "eco: $$mode.sdc names objects that do not exist"; exit 1; fi; \
	    grep "^eco:" $(CH_DIR)/5_eco_$${mode}_$$step.log; \
	    if [ $$step = repair ]; then current=5_eco_$$mode; fi; \
	  done; \
	done; \
	cp $(CH_DIR)/$$current.def $(CH_DIR)/5_eco.def; cp $(CH_DIR)/$$current.odb $@; \
	echo "eco: 5_eco is $$current"

$(CH_DIR)/6_final.odb: $(CH_DIR)/finish.sum
	$(call ch_stage,6_final,finish)

# Timing of every mode on the extracted final layout, setup at SS and hold
# at FF, one session a mode
$(CH_DIR)/reports/final_timing.done: $(CH_DIR)/final_report.sum
	@rm -f $@; failed=""; \
	for mode in $(CH_SIGNOFF_MODES); do \
	  BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) FLOW_CORNERS="SS FF" MODE=$$mode MODE_SDC=$(CH_SDC_DIR)/$$mode.sdc \
	  REPORT_STAGE=6_final REPORT_SPEF=$(CH_DIR)/6_final.spef \
	    $(PNR_RUN) -log $(CH_DIR)/7_report_$$mode.log $(CH_FLOW)/report.tcl > /dev/null \
	    || { grep -E "^Error" $(CH_DIR)/7_report_$$mode.log; failed="$$failed $$mode"; }; \
	  if grep -E "$(CH_UNMATCHED)" $(CH_DIR)/7_report_$$mode.log; then \
	    echo "timing: $$mode.sdc names objects that do not exist"; failed="$$failed $$mode"; fi; \
	  cat $(CH_DIR)/reports/6_final_$${mode}_summary.txt $(CH_DIR)/reports/6_final_$${mode}_hold_summary.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "timing: failed in$$failed"; exit 1; fi
	@touch $@

# ---------------------------------------------------------------- GDS
# KLayout streams the final DEF with the platform's layer map and merges
# the cell layouts of the three thresholds.
$(CH_DIR)/6_final.gds: $(CH_DIR)/gds.sum
	$(KLAYOUT) -zz -rd def_file=$(CH_DIR)/6_final.def -rd top=$(CH_LEVEL) -rd out=$@ \
	  -rd tech=$(CH_KIT)/KLayout/asap7.lyt -rd lefs="$(CH_LEFS)" -rd cells="$(CH_KIT_GDS)" \
	  -r scripts/def_to_gds.py > $(CH_DIR)/6_gds.log 2>&1 || { tail -20 $(CH_DIR)/6_gds.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- hand-off views
# One session a corner for the Liberty views; the slow corner's also
# writes the abstract, the netlist and the parasitics. The abstract blocks
# every layer over the whole partition, so its obstructions are then
# cleared over the south edge's pins, where the top draws its DFI ports
# over them. The margin of 54 nm joins the holes of neighbouring pins and
# keeps the ends of the ports clear of the obstruction; the north pins keep
# theirs, since the router broke the spacing and end-of-line rules against
# the edges of holes there (18,681 violations).
$(CH_DIR)/views.done: $(CH_DIR)/views.sum
	@rm -f $@
	for corner in SS TT FF; do \
	  BUILD=$(BUILD) FLOW_SDC=$(CH_FLOW_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(CH_VIEW_DIR) \
	    $(PNR_RUN) -log $(CH_DIR)/7_views_$$corner.log $(CH_FLOW)/views.tcl > /dev/null \
	    || { tail -20 $(CH_DIR)/7_views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/lef_pin_holes.py $(CH_VIEW_DIR)/$(CH_LEVEL).lef --out $(CH_VIEW_DIR)/$(CH_LEVEL).lef.holes \
	  --layers M5 --margin 0.054 --edge south
	mv $(CH_VIEW_DIR)/$(CH_LEVEL).lef.holes $(CH_VIEW_DIR)/$(CH_LEVEL).lef
	@ls $(CH_VIEWS) > /dev/null
	@touch $@

# ---------------------------------------------------------------- picture
# Drawn by OpenROAD from the routed DEF, as the router draws no pictures
CH_IMAGE := runs/bdc_channel_route.png
OPENROAD ?= openroad

$(CH_IMAGE): $(CH_DIR)/6_final.odb $(CH_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CH_DIR)/6_final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.2 \
	  $(OPENROAD) -exit -no_init -no_splash $(CH_FLOW)/image.tcl > $(CH_DIR)/image.log 2>&1 \
	  || { tail -20 $(CH_DIR)/image.log; exit 1; }

# ---------------------------------------------------------------- equivalence
$(CH_DIR)/equiv.pass: $(CH_DIR)/equiv.sum
	EQ_THREADS=4 $(EQUIV_RUN) $(CH_DIR)/equiv $(CH_LEVEL) $(CH_DIR)/1_synth.v $(CH_DIR)/stages \
	  "$(CH_CLOCKS)" "" $(CH_RTL)
	@touch $@

# The placed netlist holds the scan chains: shift is held off, and the scan
# outputs leave both sides.
$(CH_DIR)/equiv_placed.pass: $(CH_DIR)/equiv_placed.sum
	EQ_THREADS=4 EQ_REMOVE_PORTS=scan_out $(EQUIV_RUN) $(CH_DIR)/equiv_placed $(CH_LEVEL) \
	  $(CH_DIR)/3_place.v $(CH_DIR)/stages "$(CH_CLOCKS)" "scan_en: 0" $(CH_RTL)
	@touch $@

# ---------------------------------------------------------------- floorplan check
# The SRAM abstract lets the check tell a macro's orientation.
CH_CHECK_LEFS = $(CH_LEFS) $(CH_KIT)/lef/fakeram_256x64.lef
CH_CHECK_ARGS = --lef $(CH_CHECK_LEFS) \
  --utilization 58 --tolerance 3 --placed-limit 72 \
  --core-margin 1.08 --pin-band 3.0 \
  --layers M1 M2 M3 M4 M5 --supply-layer M5 --north-layers M3 M5 \
  --south-west 'dfi_cmd_*' 'dfi_wrdata*' --south-east 'dfi_rddata*' \
  --centre-pins fclk mclk_hi mclk_lo scan_clk --centre-span 5 \
  --centre-cells 'u_clock_mux.*' 'u_tmux_hi.*' 'u_tmux_lo.*' --centre-depth 8 \
  --scan-exclude '*u_*reset_sync.*' '*u_clock_mux.*' \
  --chains 6 --chain-limit 2000 --avoid-last '*stage1*'

CH_FAULT_CASE := tests/cases/check_floorplan

# ---------------------------------------------------------------- targets
.PHONY: bdc_channel-synth bdc_channel-eco bdc_channel-floorplan bdc_channel-place bdc_channel-timing \
        bdc_channel-equiv bdc_channel-equiv-placed bdc_channel-check-floorplan \
        check-floorplan-fault ci-place bdc_channel-cts bdc_channel-grt bdc_channel-route \
        bdc_channel-final bdc_channel-final-timing bdc_channel-gds bdc_channel-views \
        bdc_channel-image bdc_channel-layout

bdc_channel-synth: $(CH_DIR)/1_synth.v
bdc_channel-floorplan: $(CH_DIR)/2_floorplan.odb
bdc_channel-place: $(CH_DIR)/3_place.odb
bdc_channel-timing: $(CH_DIR)/reports/timing.done
bdc_channel-equiv: $(CH_DIR)/equiv.pass
bdc_channel-equiv-placed: $(CH_DIR)/equiv_placed.pass
bdc_channel-cts: $(CH_DIR)/4_cts.odb
bdc_channel-grt: $(CH_DIR)/5_grt.odb
bdc_channel-route: $(CH_DIR)/5_route.odb
bdc_channel-eco: $(CH_DIR)/5_eco.odb
bdc_channel-final: $(CH_DIR)/6_final.odb
bdc_channel-final-timing: $(CH_DIR)/reports/final_timing.done
bdc_channel-gds: $(CH_DIR)/6_final.gds
bdc_channel-views: $(CH_DIR)/views.done
bdc_channel-image: $(CH_IMAGE)

# The partition from its netlist to GDS and the views for the top
bdc_channel-layout: bdc_channel-final-timing bdc_channel-gds bdc_channel-views

bdc_channel-check-floorplan: $(CH_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(CH_DIR)/2_floorplan.def \
	  --placed $(CH_DIR)/3_place.def $(CH_CHECK_ARGS)

# The faulty layout must fail the check, and for the reasons it was made with
check-floorplan-fault:
	@set +e; $(PYTHON) scripts/check_floorplan.py --floorplan $(CH_FAULT_CASE)/fault.def \
	  --placed $(CH_FAULT_CASE)/fault.def $(CH_CHECK_ARGS) > $(BUILD)/check_floorplan_fault.txt; \
	status=$$?; set -e; cat $(BUILD)/check_floorplan_fault.txt; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-fault: the check did not fail (exit $$status)"; exit 1; fi; \
	grep -v '^#' $(CH_FAULT_CASE)/expected.txt | while read -r expected; do \
	  grep -qF -- "$$expected" $(BUILD)/check_floorplan_fault.txt \
	    || { echo "check-floorplan-fault: no failure reads '$$expected'"; exit 1; }; \
	done; \
	echo "check-floorplan-fault: the faulty layout fails as expected"

# CI subset: the partition through placement, its timing, equivalence of
# both netlists, and the floorplan checks
ci-place: bdc_channel-place bdc_channel-timing bdc_channel-equiv bdc_channel-equiv-placed \
          bdc_channel-check-floorplan check-floorplan-fault
