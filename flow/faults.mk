# Fault tests of the control fixes of release 1.3, of release 1.5's function
# and of release 2.1's framing fixes, and line mutants of the control and
# framing logic. Included by the Makefile after
# flow/checks.mk.

.PHONY: signoff-faults signoff-selftest-faults signoff-line-mutants signoff-selftest-line-mutants

FAULTS := $(CHECKS)/faults
FAULT_RUNS := status_busy enable_mark
FUNCTION_RUNS := scale_queue zero_corr
FRAMING_RUNS := enable_mark enable_cut enable_window mark_last framing
ALL_FAULT_RUNS := $(sort $(FAULT_RUNS) $(FUNCTION_RUNS) $(FRAMING_RUNS))
LINE_MUTANT_RUNS := $(FAULT_RUNS) enable_cut enable_window mark_last
BENCH_MODELS := $(sort $(wildcard tb/cells/*.v))
FAULT_SCRIPT := python3 scripts/checks/fault_tests.py

# The bench's clock period, as sign-off's bench runs give it
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# $(call fault_rtl,NAME,FILES,RUNS), $(call fault_listed,NAME,FILE_LIST,RUNS),
# the latter for an earlier release's RTL, whose runs leave the level check
# words unread (plusarg no_level_check), since releases before 1.5 have none
# $(call fault_netlist,NAME,NETLISTS,RUNS)
fault_rtl = $(FAULT_SCRIPT) prepare --name $(1) --out $(FAULTS) $(addprefix --run ,$(3)) \
  $(addprefix --source ,$(2) $(BENCH_MODELS)) --plusarg period_ns=$(BENCH_PERIOD)
fault_listed = $(FAULT_SCRIPT) prepare --name $(1) --out $(FAULTS) $(addprefix --run ,$(3)) \
  $$(sed 's/^/--source /' $(2)) $(addprefix --source ,$(BENCH_MODELS)) --plusarg no_level_check \
  --plusarg period_ns=$(BENCH_PERIOD)
fault_netlist = $(FAULT_SCRIPT) prepare --name $(1) --out $(FAULTS) $(addprefix --run ,$(3)) \
  $(addprefix --netlist ,$(2)) --kit $(PLATFORM_DIR)/verilog/stdcell $(addprefix --model ,$(BENCH_MODELS)) \
  --source $(COMMON_RTL) --plusarg period_ns=$(BENCH_PERIOD)

# Each run of each design, from the file lists that the scripts wrote; a
# run's exit status goes beside its log.
# $(call bench_runs,FOLDER,NAMES,RUNS)
define bench_runs
	@for name in $(2); do for run in $(if $(3),$(3),$(FAULT_RUNS)); do \
	  echo "$$name $$run"; status=0; \
	  timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/$$name/$$run.f,bma_tb,1) > $(1)/$$name/$$run.log 2>&1 \
	    || status=$$?; \
	  echo $$status > $(1)/$$name/$$run.status; \
	done; done
endef

# Release 1.2's RTL must fail status_busy and enable_mark on their own checks,
# and release 1.4's (at the bench's version) scale_queue and zero_corr, whose
# own checks are the words of the pairs that take SCALE after a write (pairs 1
# and 2) and the words of zero correlations. Release 2.0's RTL (at the bench's
# version) must fail the framing runs: on DROPPED where a mark that found
# ENABLE clear or carried TLAST went uncounted, on the pair that a mark taken
# as ENABLE fell lost, and on the words of the framing case's pairs marked
# with TLAST. The RTL and final netlist as they stand must pass them all. The
# netlist runs at gate level with scan_en, test_mode and scan_in at 0.
signoff-faults: base-rtl
	$(call need_inputs,faults,$(foreach base,release12 release14 release20,$(BASE_RTL_DIR)/$(base)/files.txt) $(TOP_RTL) $(TILE_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(FAULTS)
	@rm -f $(CHECKS)/faults.txt
	$(call fault_listed,release12_rtl,$(BASE_RTL_DIR)/release12/files.txt,$(FAULT_RUNS))
	$(call fault_listed,release14_rtl,$(BASE_RTL_DIR)/release14/files.txt,$(FUNCTION_RUNS))
	$(call fault_listed,release20_rtl,$(BASE_RTL_DIR)/release20/files.txt,$(FRAMING_RUNS))
	$(call fault_rtl,current_rtl,$(TOP_RTL),$(ALL_FAULT_RUNS))
	$(call fault_netlist,current_netlist,$(TILE_NETLIST) $(TOP_NETLIST),$(ALL_FAULT_RUNS))
	$(call bench_runs,$(FAULTS),release12_rtl,$(FAULT_RUNS))
	$(call bench_runs,$(FAULTS),release14_rtl,$(FUNCTION_RUNS))
	$(call bench_runs,$(FAULTS),release20_rtl,$(FRAMING_RUNS))
	$(call bench_runs,$(FAULTS),current_rtl current_netlist,$(ALL_FAULT_RUNS))
	$(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(FAULT_RUNS)) --expect release12_rtl=fail \
	  --report $(CHECKS)/faults_release12.txt
	$(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(FUNCTION_RUNS)) --expect release14_rtl=fail \
	  --own 'scale_queue=pair [12] word [0-9]+: expected' --own 'zero_corr=pair [0-9]+ word [0-9]+: expected' \
	  --report $(CHECKS)/faults_release14.txt
	$(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(FRAMING_RUNS)) --expect release20_rtl=fail \
	  --own 'enable_mark=DROPPED reads 0+1 after a pair mark with ENABLE clear' \
	  --own 'enable_cut=DROPPED reads 0+1 after pair A was cut with ENABLE clear' \
	  --own 'mark_last=DROPPED reads 0+ after a pair mark with TLAST while hunting' \
	  --own 'framing=pair [0-9]+ word [0-9]+: expected' \
	  --report $(CHECKS)/faults_release20.txt
	$(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(ALL_FAULT_RUNS)) --expect current_rtl=pass \
	  --expect current_netlist=pass --report $(CHECKS)/faults_current.txt
	cat $(CHECKS)/faults_release12.txt $(CHECKS)/faults_release14.txt $(CHECKS)/faults_release20.txt \
	  $(CHECKS)/faults_current.txt > $(CHECKS)/faults.txt

# Self-test: a netlist in which the simulator finds no bma must not count as
# the expected failure.
FAULTS_BAD := $(FAULTS)/bad

signoff-selftest-faults:
	$(call need_inputs,selftest_faults,$(TILE_NETLIST) $(TOP_NETLIST))
	@mkdir -p $(FAULTS_BAD)
	sed 's/^module bma (/module bma_renamed (/' $(TOP_NETLIST) > $(FAULTS_BAD)/bma.v
	$(call fault_netlist,renamed,$(TILE_NETLIST) $(FAULTS_BAD)/bma.v,$(FAULT_RUNS))
	$(call bench_runs,$(FAULTS),renamed,$(FAULT_RUNS))
	@status=0; $(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(FAULT_RUNS)) --expect renamed=fail \
	  > $(FAULTS_BAD)/judge.log 2>&1 || status=$$?; cat $(FAULTS_BAD)/judge.log; \
	if [ $$status -ne 0 ] && grep -q "expected fail, seen error (the run did not start" $(FAULTS_BAD)/judge.log; then \
	  echo "selftest_faults: caught, a run that does not start is not the expected failure"; \
	else echo "FAIL selftest_faults: the judge took a run that did not start for the expected failure"; exit 1; fi

# Line mutants: each mutant of tests/cases/line_mutants.txt in a copy of the
# RTL must fail one of the runs, and the unmutated copy must pass them all.
LINE_MUTANTS := $(CHECKS)/line_mutants

# $(call line_mutants,MUTANTS,FOLDER,REPORT)
define line_mutants
	$(call need_inputs,line_mutants,$(1) $(TOP_RTL))
	python3 scripts/checks/line_mutants.py prepare --mutants $(1) --out $(2) $(addprefix --run ,$(LINE_MUTANT_RUNS)) \
	  --plusarg period_ns=$(BENCH_PERIOD) \
	  $(addprefix --source ,$(TOP_RTL)) $(addprefix --model ,$(BENCH_MODELS))
	$(call bench_runs,$(2),$$(cat $(2)/names.txt),$(LINE_MUTANT_RUNS))
	python3 scripts/checks/line_mutants.py judge --out $(2) $(addprefix --run ,$(LINE_MUTANT_RUNS)) --report $(3)
endef

signoff-line-mutants:
	@mkdir -p $(CHECKS)
	$(call line_mutants,tests/cases/line_mutants.txt,$(LINE_MUTANTS),$(CHECKS)/line_mutants.txt)

# Self-test: a mutant that changes nothing must survive and fail the check,
# and so must a mutant that the bench catches without its expected message
# and a listed survivor on which an assertion of the RTL fails.
signoff-selftest-line-mutants:
	@mkdir -p $(CHECKS)/selftest
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) line-mutants-equivalent \
	  > $(CHECKS)/selftest/line_mutants.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL line_mutants: or_swapped: survived" $(CHECKS)/selftest/line_mutants.log \
	  && grep -q "^FAIL line_mutants: busy_without_its_check: no run failed with" $(CHECKS)/selftest/line_mutants.log \
	  && grep -q "^FAIL line_mutants: busy_cordic_listed: listed as a survivor, but the RTL's checks failed" \
	    $(CHECKS)/selftest/line_mutants.log; then \
	  echo "selftest_line_mutants: caught, or_swapped survives, busy_without_its_check lacks its message" \
	    "and busy_cordic_listed fails an assertion"; \
	else echo "FAIL selftest_line_mutants: a fault went unreported, see $(CHECKS)/selftest/line_mutants.log"; exit 1; fi

.PHONY: line-mutants-equivalent
line-mutants-equivalent:
	$(call line_mutants,tests/cases/line_mutants_equivalent.txt,$(CHECKS)/selftest/line_mutants,$(CHECKS)/selftest/line_mutants.txt)
