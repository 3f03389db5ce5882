# ============================================================================
# formal.mk
# Split ordering proof, its bad inputs and its reach runs
# ============================================================================

FORMAL_OUT    := $(BUILD)/formal
FORMAL_RUN    := tests/formal/split_end.sh
FORMAL_FAULTS := split_end_request split_end_second_split

.PHONY: formal-split-end formal-split-end-faults formal-split-end-reach formal-split-end-window \
        formal-split-end-window-fault

# k-induction over the top's split path and one partition (Split Ordering
# Proof, section 1); in CI with the second-split bad input
formal-split-end:
	@status=0; $(FORMAL_RUN) prove $(FORMAL_OUT)/prove || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/prove/sby.log; then \
	  echo "$@: the proof did not pass (exit $$status, $(FORMAL_OUT)/prove/sby.log)"; exit 1; \
	fi; \
	echo "$@: proved"

# Each case in tests/cases/NAME holds a sed script for one RTL file that
# breaks the invariant and the lines the run must print; a bounded search
# must then find a trace that fails.
formal-split-end-faults: $(addprefix formal-split-end-fault-,$(FORMAL_FAULTS))

formal-split-end-fault-%:
	@case=$(OWN_CASES)/$*; \
	sed_file=$$(ls $$case/*.sed 2>/dev/null | head -n 1); \
	[ -n "$$sed_file" ] || { echo "$@: $$case holds no sed script, so the check cannot run"; exit 1; }; \
	[ -f $$case/expected.txt ] || { echo "$@: $$case/expected.txt is missing, so the check cannot run"; exit 1; }; \
	status=0; $(FORMAL_RUN) faults $(FORMAL_OUT)/$* $$sed_file || status=$$?; \
	[ -f $(FORMAL_OUT)/$*/sby.log ] || { echo "$@: the run left no log"; exit 1; }; \
	$(call own_expect,$$case,$(FORMAL_OUT)/$*/sby.log,$$status)

# A bounded search for a trace that takes a split through every step and
# then sends the SPLIT of a group queued behind it; it must find one, or
# the proof's model would never get there. Outside CI (about half an hour).
formal-split-end-reach:
	@status=0; FORMAL_LIMIT=3600 $(FORMAL_RUN) reach $(FORMAL_OUT)/reach || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion split_end_formal.queued_split_sent" $(FORMAL_OUT)/reach/sby.log; then \
	  echo "$@: no trace reached a queued group's SPLIT (exit $$status, $(FORMAL_OUT)/reach/sby.log)"; exit 1; \
	fi; \
	echo "$@: a queued group's SPLIT reached at $$(grep -o 'queued_split_sent.* step [0-9]*' $(FORMAL_OUT)/reach/sby.log | grep -o '[0-9]*$$')"

# A bounded search, with free clocks, for a SPLIT_END that no push carried at
# the command FIFO head while the channel side still acts, in the reset
# windows that the proof's property leaves out (Split Ordering Proof,
# section 1). The entries load only on a push, so the search must end
# without a trace. Outside CI (about 6 minutes).
formal-split-end-window:
	@status=0; $(FORMAL_RUN) window $(FORMAL_OUT)/window || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/window/sby.log; then \
	  echo "$@: the search did not end without a trace (exit $$status, $(FORMAL_OUT)/window/sby.log)"; exit 1; \
	fi; \
	echo "$@: no SPLIT_END that no push carried at the head within $$(sed -n 's/^window: depth //p' tests/formal/split_end.sby) steps"

# The same search with the entries' clock gates open in the fclk side's
# reset (tests/cases/split_end_window), which must find such a SPLIT_END
formal-split-end-window-fault:
	@case=$(OWN_CASES)/split_end_window; \
	sed_file=$$(ls $$case/*.sed 2>/dev/null | head -n 1); \
	[ -n "$$sed_file" ] || { echo "$@: $$case holds no sed script, so the check cannot run"; exit 1; }; \
	[ -f $$case/expected.txt ] || { echo "$@: $$case/expected.txt is missing, so the check cannot run"; exit 1; }; \
	status=0; $(FORMAL_RUN) window $(FORMAL_OUT)/window_fault $$sed_file || status=$$?; \
	[ -f $(FORMAL_OUT)/window_fault/sby.log ] || { echo "$@: the run left no log"; exit 1; }; \
	$(call own_expect,$$case,$(FORMAL_OUT)/window_fault/sby.log,$$status)
