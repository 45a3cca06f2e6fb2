# Fault tests and line mutants of release 1.3's control fixes. Included by the
# Makefile after flow/checks.mk.

.PHONY: signoff-faults signoff-selftest-faults signoff-line-mutants

FAULTS := $(CHECKS)/faults
FAULT_RUNS := status_busy enable_mark
BENCH_MODELS := $(sort $(wildcard tb/cells/*.v))
BASE_TOP_RTL = $(addprefix $(BASE_RTL_DIR)/,$(TOP_RTL))
FAULT_SCRIPT := python3 scripts/checks/fault_tests.py

# $(call fault_rtl,NAME,FILES), $(call fault_netlist,NAME,NETLISTS)
fault_rtl = $(FAULT_SCRIPT) prepare --name $(1) --out $(FAULTS) $(addprefix --run ,$(FAULT_RUNS)) \
  $(addprefix --source ,$(2) $(BENCH_MODELS))
fault_netlist = $(FAULT_SCRIPT) prepare --name $(1) --out $(FAULTS) $(addprefix --run ,$(FAULT_RUNS)) \
  $(addprefix --netlist ,$(2)) --kit $(PLATFORM_DIR)/verilog/stdcell $(addprefix --model ,$(BENCH_MODELS)) \
  --source $(COMMON_RTL)

# Each run of each design; a run's exit status goes beside its log.
# $(call fault_simulate,NAMES)
define fault_simulate
	@for name in $(1); do for run in $(FAULT_RUNS); do \
	  echo "faults: $$name $$run"; status=0; \
	  timeout $(CHECK_TIMEOUT) $(call simulate,$(FAULTS)/$$name/$$run.f,bma_tb,1) > $(FAULTS)/$$name/$$run.log 2>&1 \
	    || status=$$?; \
	  echo $$status > $(FAULTS)/$$name/$$run.status; \
	done; done
endef

# The two runs on release 1.2's RTL and final netlist, which must fail on
# their own checks, and on release 1.3's, which must pass. The netlists run
# at gate level with scan_en, test_mode and scan_in at 0.
signoff-faults:
	$(call need_inputs,faults,$(BASE_TOP_RTL) $(TOP_RTL) $(TILE_NETLIST) $(BASE_NETLIST) $(REL_NETLIST))
	@mkdir -p $(FAULTS)
	@rm -f $(CHECKS)/faults.txt
	$(call fault_rtl,release12_rtl,$(BASE_TOP_RTL))
	$(call fault_rtl,release13_rtl,$(TOP_RTL))
	$(call fault_netlist,release12_netlist,$(TILE_NETLIST) $(BASE_NETLIST))
	$(call fault_netlist,release13_netlist,$(TILE_NETLIST) $(REL_NETLIST))
	$(call fault_simulate,release12_rtl release13_rtl release12_netlist release13_netlist)
	$(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(FAULT_RUNS)) --expect release12_rtl=fail \
	  --expect release13_rtl=pass --expect release12_netlist=fail --expect release13_netlist=pass \
	  --report $(CHECKS)/faults.txt

# Self-test: a netlist in which the simulator finds no bma must not count as
# the expected failure.
FAULTS_BAD := $(FAULTS)/bad

signoff-selftest-faults:
	$(call need_inputs,selftest_faults,$(TILE_NETLIST) $(BASE_NETLIST))
	@mkdir -p $(FAULTS_BAD)
	sed 's/^module bma (/module bma_renamed (/' $(BASE_NETLIST) > $(FAULTS_BAD)/bma.v
	$(call fault_netlist,release12_renamed,$(TILE_NETLIST) $(FAULTS_BAD)/bma.v)
	$(call fault_simulate,release12_renamed)
	@status=0; $(FAULT_SCRIPT) judge --out $(FAULTS) $(addprefix --run ,$(FAULT_RUNS)) --expect release12_renamed=fail \
	  > $(FAULTS_BAD)/judge.log 2>&1 || status=$$?; cat $(FAULTS_BAD)/judge.log; \
	if [ $$status -ne 0 ] && grep -q "expected fail, seen error (the run did not start" $(FAULTS_BAD)/judge.log; then \
	  echo "selftest_faults: caught, a run that does not start is not the expected failure"; \
	else echo "FAIL selftest_faults: the judge took a run that did not start for the expected failure"; exit 1; fi
