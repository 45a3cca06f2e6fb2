# Self-tests of the sign-off checks, each run on a bad input where it must fail

# The file is read once. The self-tests' sub-makes name it after the
# Makefile, which may include it as well.
ifndef SELFTEST_READ
SELFTEST_READ := 1

SELFTEST := $(CHECKS)/selftest
SELFTEST_NAMES := scan-tile scan-bma reset timing-tile timing-bma clock-slew slvt-tile slvt-bma \
  floorplan-tile floorplan-bma floorplan-margin floorplan-figures model-reset spares-cluster spares-cell spares-input \
  spares-output version-fold version-read views-pins power-flavour faults line-mutants
BAD_INPUTS := python3 scripts/checks/make_bad_inputs.py
SLVT_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_*.lib*))

.PHONY: signoff-selftests $(addprefix signoff-selftest-,$(SELFTEST_NAMES))

# A check runs in a make of its own, as make signoff runs it, with its
# input variable pointed at the bad copy and CHECKS at the self-test's folder.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call expect_failure,NAME,REASON,COMMAND)
# The self-test passes only if COMMAND fails and prints a line that matches
# REASON (an extended regular expression), so that a check that fails for
# another cause, such as a missing file, is not taken for one that works.
define expect_failure
	@mkdir -p $(SELFTEST)/$(1)
	@rm -f $(SELFTEST)/$(1).txt
	@status=0; $(3) > $(SELFTEST)/$(1).log 2>&1 || status=$$?; \
	reason=$$(grep -m 1 -o -E -e "$(2).*" $(SELFTEST)/$(1).log); \
	if [ $$status -ne 0 ] && [ -n "$$reason" ]; then result="caught $$reason"; \
	elif [ $$status -eq 0 ]; then result="the check passed on its bad input, see $(SELFTEST)/$(1).log"; \
	else result="the check failed with status $$status but printed no \"$(2)\", see $(SELFTEST)/$(1).log"; fi; \
	echo "$$result" > $(SELFTEST)/$(1).txt; \
	case "$$result" in caught*) echo "selftest_$(1): $$result" ;; *) echo "FAIL selftest_$(1): $$result"; exit 1 ;; esac
endef

# $(call timing_judge,FIGURES,NAME,HOPS,SDC_FILES,REPORT), the judge line of flat_timing
timing_judge = python3 scripts/checks/timing_limits.py --figures $(1) --name $(2) --hops $(3) \
  --insertion $(INSERTION_LIMIT_PS) --skew $(SKEW_LIMIT_PS) --port-spread $(PORT_SPREAD_LIMIT_PS) \
  $(foreach file,$(4),--sdc $(file)) --report $(5)

# All self-tests

signoff-selftests:
	@mkdir -p $(SELFTEST)
	@rm -f $(SELFTEST)/*.txt
	@for name in $(SELFTEST_NAMES); do \
	  start=$$(date +%s); \
	  if $(CHECK_MAKE) -f flow/selftest.mk signoff-selftest-$$name; then result=pass; else result=FAIL; fi; \
	  reason=$$(cat $(SELFTEST)/$$(echo $$name | tr - _).txt 2>/dev/null); \
	  echo "signoff-selftest-$$name $$result ($$(( $$(date +%s) - start )) s): $$reason" >> $(SELFTEST)/selftests.txt; \
	done
	@echo "make signoff-selftests:"; cat $(SELFTEST)/selftests.txt
	@! grep -q "^signoff-selftest-[a-z-]* FAIL" $(SELFTEST)/selftests.txt

# Scan shift
# The tile's first scan flop has its scan enable tied low, which the chain
# trace does not see, so the fault must show in the simulation. In the top,
# the scan input of its first scan flop is cut, which the trace must report.
signoff-selftest-scan-tile:
	$(call need_inputs,selftest_scan_tile,$(TILE_NETLIST))
	$(BAD_INPUTS) tie-scan-pin --netlist $(TILE_NETLIST) --pin SE --out $(SELFTEST)/scan_tile/bma_tile.v
	$(call expect_failure,scan_tile,^FAIL scan_tile: chain [0-9]+: no shift of the pattern comes out,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/scan_tile TILE_NETLIST=$(SELFTEST)/scan_tile/bma_tile.v signoff-scan-tile)

signoff-selftest-scan-bma:
	$(call need_inputs,selftest_scan_bma,$(TOP_NETLIST))
	$(BAD_INPUTS) tie-scan-pin --netlist $(TOP_NETLIST) --pin SI --out $(SELFTEST)/scan_bma/bma.v
	$(call expect_failure,scan_bma,^FAIL chain [0-9]+: 0 scan loads after,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/scan_bma TOP_NETLIST=$(SELFTEST)/scan_bma/bma.v signoff-scan-bma)

# Reset
# The output buffer's presented flag, which drives m_axis_tvalid and
# m_axis_tlast, loses its reset. The file list is the RTL's own with that one
# file swapped.
RESET_BAD_RTL := $(SELFTEST)/reset/bma_output.sv

signoff-selftest-reset:
	$(BAD_INPUTS) drop-reset --source rtl/top/bma_output.sv --register presented --out $(RESET_BAD_RTL)
	$(call expect_failure,reset,FAIL reset_x: m_axis_t(valid|last) is,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/reset TOP_RTL="$(patsubst rtl/top/bma_output.sv,$(RESET_BAD_RTL),$(TOP_RTL))" signoff-reset)

# Flat timing
# The judge reads copies of the last figures with one figure made bad; the
# sessions that wrote them are not run again.
signoff-selftest-timing-tile:
	$(call need_inputs,selftest_timing_tile,$(CHECKS)/timing_tile/SS_func.txt)
	$(BAD_INPUTS) set-figure --source $(CHECKS)/timing_tile --set SS_func:clk_insertion_ps=612.0 \
	  --out $(SELFTEST)/timing_tile/timing_tile
	$(call expect_failure,timing_tile,^FAIL timing_tile: ss_func clk_insertion_ps is 612.0 ps,\
	  $(call timing_judge,$(SELFTEST)/timing_tile/timing_tile,timing_tile,0,constraints/bma_tile.sdc,$(SELFTEST)/timing_tile/timing_tile.txt))

signoff-selftest-timing-bma:
	$(call need_inputs,selftest_timing_bma,$(CHECKS)/timing_bma/SS_shift.txt)
	$(BAD_INPUTS) set-figure --source $(CHECKS)/timing_bma --set SS_shift:hop_tile8_tile9_hold_slack_ps=-2.5 \
	  --out $(SELFTEST)/timing_bma/timing_bma
	$(call expect_failure,timing_bma,^FAIL timing_bma: ss_shift hop_tile8_tile9_hold_slack_ps is -2.5 ps,\
	  $(call timing_judge,$(SELFTEST)/timing_bma/timing_bma,timing_bma,16,constraints/bma.sdc,$(SELFTEST)/timing_bma/timing_bma.txt))

# The tile's own figures, unchanged, against a clock-path slew limit of 30 ps
signoff-selftest-clock-slew:
	$(call need_inputs,selftest_clock_slew,$(CHECKS)/timing_tile/SS_func.txt)
	$(call expect_failure,clock_slew,^FAIL timing_tile: [a-z]+_[a-z]+ clock_slew_ps is [0-9.]+ ps. over 30,\
	  $(call timing_judge,$(CHECKS)/timing_tile,timing_tile,0,constraints/bma_tile.sdc tests/cases/clock_path_slew.sdc,\
	  $(SELFTEST)/clock_slew/timing_tile.txt))

# Timing model of the resets
# The block's slow model with rst_n's setup arc less its first stage's clock
# latency again, as release 1.0 wrote it, against the figures of the last
# make signoff-model-bma; the sessions that wrote them are not run again.
MODEL_RESET_BAD := $(SELFTEST)/model_reset/bma_slow.lib

signoff-selftest-model-reset:
	$(call need_inputs,selftest_model_reset,$(CHECKS)/model_arcs_bma/SS.txt $(REL)/bma_slow.lib)
	@mkdir -p $(dir $(MODEL_RESET_BAD))
	python3 scripts/checks/model_arcs.py worsen --model $(REL)/bma_slow.lib --pin rst_n --out $(MODEL_RESET_BAD) \
	  --shift=-$$(awk '$$1 == "setup" && $$2 == "rst_n" && $$4 == "rise" { print $$7 }' $(CHECKS)/model_arcs_bma/SS.txt)
	$(call expect_failure,model_reset,^FAIL model_reset: SS setup rst_n (rise|fall): .*clock latency of u_reset_sync,\
	  python3 scripts/checks/model_arcs.py judge --name model_reset --corners SS --model SS=$(MODEL_RESET_BAD) \
	  --figures SS=$(CHECKS)/model_arcs_bma/SS.txt --tolerance $(MODEL_ARCS_TOLERANCE_PS) --report $(SELFTEST)/model_reset/report.txt)

# SLVT share
# One in three logic cells of a level is swapped for its SLVT twin, which
# puts that level near 33%.
signoff-selftest-slvt-tile:
	$(call need_inputs,selftest_slvt_tile,$(TILE_NETLIST))
	$(BAD_INPUTS) swap-slvt --netlist $(TILE_NETLIST) --module bma_tile $(addprefix --lib ,$(SLVT_LIBS)) \
	  --out $(SELFTEST)/slvt_tile/bma_tile.v
	$(call expect_failure,slvt_tile,^FAIL slvt: bma_tile is [0-9.]+% SLVT,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/slvt_tile TILE_NETLIST=$(SELFTEST)/slvt_tile/bma_tile.v signoff-slvt-tile)

signoff-selftest-slvt-bma:
	$(call need_inputs,selftest_slvt_bma,$(TOP_NETLIST))
	$(BAD_INPUTS) swap-slvt --netlist $(TOP_NETLIST) --module bma $(addprefix --lib ,$(SLVT_LIBS)) \
	  --out $(SELFTEST)/slvt_bma/bma.v
	$(call expect_failure,slvt_bma,^FAIL slvt: bma is [0-9.]+% SLVT,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/slvt_bma TOP_NETLIST=$(SELFTEST)/slvt_bma/bma.v signoff-slvt-bma)

# Floorplan and channel figures
# The tile check reads a small placed DEF with its faults written in, against
# the real start of placement. The top check reads a copy of the placed top
# with tile 4 moved 4 um east, which widens its west channel to 10 um, and
# another with one logic cell moved into the north margin, where only
# repeaters, spares and the last tile's ties may stand.
signoff-selftest-floorplan-tile:
	$(call need_inputs,selftest_floorplan_tile,$(TILE)/4_scan_stitch.def)
	@mkdir -p $(SELFTEST)/floorplan_tile
	cp tests/cases/floorplan_bad_tile.def $(SELFTEST)/floorplan_tile/5_place.def
	cp $(TILE)/4_scan_stitch.def $(SELFTEST)/floorplan_tile/4_scan_stitch.def
	$(call expect_failure,floorplan_tile,^FAIL layers above M5 in use: M6,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/floorplan_tile TILE=$(SELFTEST)/floorplan_tile signoff-floorplan-tile)

signoff-selftest-floorplan-bma:
	$(call need_inputs,selftest_floorplan_bma,$(TOP)/6_place.def $(TOP)/4_clock_trunk.def)
	$(BAD_INPUTS) move-component --def $(TOP)/6_place.def --component 'g_tile\[3\].u_tile' --east 4 \
	  --out $(SELFTEST)/floorplan_bma/6_place.def
	cp $(TOP)/4_clock_trunk.def $(SELFTEST)/floorplan_bma/4_clock_trunk.def
	$(call expect_failure,floorplan_bma,^FAIL channel between tiles 3 and 4 is [0-9.]+ um,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/floorplan_bma TOP=$(SELFTEST)/floorplan_bma signoff-floorplan-bma)

signoff-selftest-floorplan-margin:
	$(call need_inputs,selftest_floorplan_margin,$(TOP)/6_place.def $(TOP)/4_clock_trunk.def $(TILE_LEF))
	$(BAD_INPUTS) move-into-margin --def $(TOP)/6_place.def --lef $(TILE_LEF) --block bma_tile \
	  --out $(SELFTEST)/floorplan_margin/6_place.def
	cp $(TOP)/4_clock_trunk.def $(SELFTEST)/floorplan_margin/4_clock_trunk.def
	$(call expect_failure,floorplan_margin,^FAIL [^ ]+ \([A-Za-z0-9_]+\) in a margin is no clock or test repeater,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/floorplan_margin TOP=$(SELFTEST)/floorplan_margin signoff-floorplan-bma)

signoff-selftest-floorplan-figures:
	$(call expect_failure,floorplan_figures,^FAIL floorplan_top: .* gives no tile_channel_min_um,\
	  python3 scripts/checks/floorplan_figures.py --level top --log tests/cases/floorplan_top_renamed.log \
	  --report $(SELFTEST)/floorplan_figures/floorplan_bma.txt)

# Spare cell reserve
# Each bad copy of a level's final DEF lacks one cluster or one spare cell, or
# has one spare pin moved onto the first net that joins logic cells alone.
signoff-selftest-spares-cluster:
	$(call need_inputs,selftest_spares_cluster,$(TILE)/final.def)
	$(BAD_INPUTS) drop-cluster --def $(TILE)/final.def --cluster 7 --out $(SELFTEST)/spares_cluster/final.def
	$(call expect_failure,spares_cluster,^FAIL spares_tile: (cluster 7 missing|.* from the nearest cluster),\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/spares_cluster TILE=$(SELFTEST)/spares_cluster signoff-spares-tile)

signoff-selftest-spares-cell:
	$(call need_inputs,selftest_spares_cell,$(REL)/final.def)
	$(BAD_INPUTS) drop-spare --def $(REL)/final.def --instance 'u_spares.g_cluster\[0\].u_cluster.u_dff_r' \
	  --out $(SELFTEST)/spares_cell/final.def
	$(call expect_failure,spares_cell,^FAIL spares_bma: cluster 0 lacks u_dff_r,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/spares_cell REL=$(SELFTEST)/spares_cell signoff-spares-bma)

signoff-selftest-spares-input:
	$(call need_inputs,selftest_spares_input,$(TILE)/final.def)
	$(BAD_INPUTS) connect-spare --def $(TILE)/final.def --instance 'u_spares.g_cluster\[2\].u_cluster.u_nand2_r' --pin B \
	  --out $(SELFTEST)/spares_input/final.def
	$(call expect_failure,spares_input,^FAIL spares_tile: u_spares[^ ]*u_nand2_r B is on [^ ]+. not on its tie-low net,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/spares_input TILE=$(SELFTEST)/spares_input signoff-spares-tile)

signoff-selftest-spares-output:
	$(call need_inputs,selftest_spares_output,$(REL)/final.def)
	$(BAD_INPUTS) connect-spare --def $(REL)/final.def --instance 'u_spares.g_cluster\[3\].u_cluster.u_inv_large_l' --pin Y \
	  --out $(SELFTEST)/spares_output/final.def
	$(call expect_failure,spares_output,^FAIL spares_bma: u_spares[^ ]*u_inv_large_l Y drives,\
	  $(CHECK_MAKE) CHECKS=$(SELFTEST)/spares_output REL=$(SELFTEST)/spares_output signoff-spares-bma)

# Version ties
# A copy of the released netlist with the value of version bit 3 folded into
# the readers of its tie, as synthesis may do without dont_touch, must fail
# the trace. The read of the netlist as built, judged against the read that a
# swap of bit 2 would give, must fail too; the simulation is not run again.
VERSION_FOLD_BAD := $(SELFTEST)/version_fold/bma.v

signoff-selftest-version-fold:
	$(call need_inputs,selftest_version_fold,$(VERSION_NETLIST))
	$(BAD_INPUTS) fold-tie --netlist $(VERSION_NETLIST) --cell '\u_regfile.g_version[3].u_cell.g_tie.u_tie' --out $(VERSION_FOLD_BAD)
	$(call expect_failure,version_fold,^FAIL version_trace: ID.11. .u_regfile.ack_rdata.11.. is driven by no tie cell,\
	  python3 scripts/checks/version_cells.py trace --netlist $(VERSION_FOLD_BAD) --top bma)

signoff-selftest-version-read:
	$(call need_inputs,selftest_version_read,$(CHECKS)/version/built/simulation.log)
	$(call expect_failure,version_read,^FAIL version_read: ID read [0-9A-F]{8} .* expected [0-9A-F]{8},\
	  python3 scripts/checks/version_cells.py judge --log $(CHECKS)/version/built/simulation.log --name version_read --swapped-bit 2)

# Tile pins against an earlier release
# The tile's own LEF against a copy with clk's shape moved one track east
VIEWS_PINS_BAD := $(SELFTEST)/views_pins/bma_tile.lef

signoff-selftest-views-pins:
	$(call need_inputs,selftest_views_pins,$(TILE_LEF))
	$(BAD_INPUTS) move-pin-shape --lef $(TILE_LEF) --pin clk --east 0.048 --out $(VIEWS_PINS_BAD)
	$(call expect_failure,views_pins,^FAIL views: pin clk shape M[0-9] RECT [0-9. ]+ only in $(VIEWS_PINS_BAD),\
	  python3 scripts/compare_views.py --same-pins $(TILE_LEF) $(VIEWS_PINS_BAD) --report $(SELFTEST)/views_pins/report.txt)

# Power breakdown
# The first RVT logic cell of the tile's power table is given the SRAM
# flavour of the same library, which has no row in the threshold table.
signoff-selftest-power-flavour:
	$(call need_inputs,selftest_power_flavour,$(SIGNOFF_OUT)/bma_tile/power/instances.tsv $(SIGNOFF_OUT)/bma/power/instances.tsv $(TILE_LEF))
	$(BAD_INPUTS) swap-flavour --signoff $(SIGNOFF_OUT)/bma_tile --flavour SRAM --out $(SELFTEST)/power_flavour/bma_tile
	$(call expect_failure,power_flavour,^power_breakdown: bma_tile: [^ ]+ is a [A-Za-z0-9]+_ASAP7_75t_SRAM. which has no threshold voltage,\
	  python3 scripts/power_breakdown.py --signoff $(SELFTEST)/power_flavour/bma_tile $(SIGNOFF_OUT)/bma \
	  --build $(dir $(TILE)) --platform $(PLATFORM_DIR))

endif
