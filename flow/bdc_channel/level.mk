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
CH_CHECK_ARGS = --lef $(CH_LEFS) \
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
.PHONY: bdc_channel-synth bdc_channel-floorplan bdc_channel-place bdc_channel-timing \
        bdc_channel-equiv bdc_channel-equiv-placed bdc_channel-check-floorplan \
        check-floorplan-fault ci-place

bdc_channel-synth: $(CH_DIR)/1_synth.v
bdc_channel-floorplan: $(CH_DIR)/2_floorplan.odb
bdc_channel-place: $(CH_DIR)/3_place.odb
bdc_channel-timing: $(CH_DIR)/reports/timing.done
bdc_channel-equiv: $(CH_DIR)/equiv.pass
bdc_channel-equiv-placed: $(CH_DIR)/equiv_placed.pass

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
