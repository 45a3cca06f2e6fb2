# Hand-off folder and pin table check, included after flow/checks.mk

.PHONY: handoff signoff-pin-table signoff-pin-table-selftest

HANDOFF := build/handoff
HANDOFF_WORK := $(CHECKS)/handoff
HANDOFF_MODES := func shift
HANDOFF_TILE_LIBS := $(foreach corner,SS TT FF,$(TILE)/bma_tile_$(view_$(corner)).lib)

# Files of both levels as LEVEL:VIEW:CORNER:SOURCE:RUNS[:NAME]
HANDOFF_FILES := \
  bma:gds:-:$(REL)/final.gds:$(REL)/gds.stamp:bma.gds \
  bma:lef:-:$(REL)/bma.lef:$(REL)/abstract.stamp \
  $(foreach corner,SS FF,bma:liberty:$(corner):$(REL)/bma_$(view_$(corner)).lib:$(REL)/views_$(corner).stamp) \
  bma:netlist:-:$(REL)/bma.v:$(REL)/final.stamp \
  bma:power-netlist:-:$(HANDOFF_WORK)/bma_power.v:$(HANDOFF_WORK)/power_netlist_bma.stamp \
  bma:spef:SS,TT,FF:$(REL)/bma.spef:$(REL)/spef.stamp \
  $(foreach mode,$(HANDOFF_MODES),bma:sdc:$(mode):$(HANDOFF_WORK)/bma_$(mode).sdc:$(HANDOFF_WORK)/sdc_$(mode).stamp) \
  bma_tile:gds:-:$(TILE)/final.gds:$(TILE)/gds.stamp:bma_tile.gds \
  bma_tile:lef:-:$(TILE)/bma_tile.lef:$(TILE)/abstract.stamp \
  $(foreach corner,SS TT FF,\
    bma_tile:liberty:$(corner):$(TILE)/bma_tile_$(view_$(corner)).lib:$(TILE)/views_$(corner).stamp) \
  bma_tile:netlist:-:$(TILE)/bma_tile.v:$(TILE)/final.stamp \
  bma_tile:power-netlist:-:$(HANDOFF_WORK)/bma_tile_power.v:$(HANDOFF_WORK)/power_netlist_tile.stamp \
  $(foreach corner,SS TT FF,bma_tile:spef:$(corner):$(TILE)/bma_tile_$(view_$(corner)).spef:$(TILE)/spef.stamp)

handoff: handoff-views
	$(STAGE) --name power-netlist-bma --stamp $(HANDOFF_WORK)/power_netlist_bma.stamp \
	  --log $(HANDOFF_WORK)/logs/power_netlist_bma.log \
	  $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_slow.lib flow/top/power_netlist.tcl $(REL)/final.odb,--input $(f)) \
	  --output $(HANDOFF_WORK)/bma_power.v \
	  -- env POWER_NETLIST=$(abspath $(HANDOFF_WORK)/bma_power.v) $(call top_step,flow/top/power_netlist.tcl,SS)
	$(STAGE) --name power-netlist-tile --stamp $(HANDOFF_WORK)/power_netlist_tile.stamp \
	  --log $(HANDOFF_WORK)/logs/power_netlist_tile.log \
	  $(foreach f,$(TILE_FLOW) flow/top/power_netlist.tcl $(TILE)/final.odb,--input $(f)) \
	  --output $(HANDOFF_WORK)/bma_tile_power.v \
	  -- env POWER_NETLIST=$(abspath $(HANDOFF_WORK)/bma_tile_power.v) \
	  $(call layout,bma_tile,$(TILE),flow/top/power_netlist.tcl,SS)
	$(foreach mode,$(HANDOFF_MODES),\
	  $(STAGE) --name sdc-bma-$(mode) --stamp $(HANDOFF_WORK)/sdc_$(mode).stamp \
	    --log $(HANDOFF_WORK)/logs/sdc_$(mode).log \
	    $(foreach f,$(TOP_FLOW) $(HANDOFF_TILE_LIBS) flow/top/corners.tcl flow/top/power_netlist.tcl \
	      $(REL)/final.odb $(REL)/bma.spef,--input $(f)) \
	    --output $(HANDOFF_WORK)/bma_$(mode).sdc \
	    -- env SIGNOFF_MODE=$(mode) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/bma_$(mode).sdc) \
	    $(call top_step,flow/top/power_netlist.tcl,SS) &&) true
	python3 scripts/handoff.py --out $(HANDOFF) $(foreach file,$(HANDOFF_FILES),--view $(file)) \
	  --note bma/bma.gds "the six fakeram_256x64 SRAMs are empty cells" \
	  --note bma/bma.spef "one extraction serves every corner" \
	  $(foreach view,slow typical fast,\
	    --note bma_tile/bma_tile_$(view).spef "the same extraction under each corner's name") \
	  --absent fakeram_256x64 gds "the kit ships no layout for the SRAM, and bma/bma.gds holds it as an empty cell" \
	  --absent fakeram_256x64 liberty "typical view only, from the kit, with a 10% derate in the constraints" \
	  --release $(RELEASE_NUMBER) --grade-mhz $(GRADE_MHZ) --clock-sdc $(HANDOFF_WORK)/bma_func.sdc
	@head -n 5 $(HANDOFF)/manifest.tsv

# The pin table of the integration notes against the block's LEF
signoff-pin-table:
	$(call need_inputs,pin_table,doc/integration.rst $(REL)/bma.lef)
	python3 scripts/checks/pin_table.py check --table doc/integration.rst --lef $(REL)/bma.lef \
	  --report $(CHECKS)/pin_table.txt

# The check must fail on copies of the table with two rows out of edge order,
# and with a bus on another side or layer.
signoff-pin-table-selftest:
	$(call need_inputs,pin_table_selftest,doc/integration.rst $(REL)/bma.lef)
	python3 scripts/checks/pin_table.py selftest --table doc/integration.rst --lef $(REL)/bma.lef \
	  --out $(CHECKS)/handoff_pin_table

# Release 2.0's block views, built by its own Makefile in a checkout of its
# commit, against the views as they stand. The block keeps release 2.0's pins
# and outline, so its LEF must equal the reference's line for line, and the
# tile is release 2.0's, so its LEF must equal the reference's byte for byte.
REFERENCE_COMMIT := 00c4b3a3e1f1d8da057f4d9d0d584f0030412349
REFERENCE_NAME := release-2.0
REFERENCE := build/$(REFERENCE_NAME)
REFERENCE_TOP := $(REFERENCE)/build/bma
REFERENCE_TILE := $(REFERENCE)/build/bma_tile

.PHONY: reference-views-bma compare-views-bma
reference-views-bma:
	@git cat-file -e $(REFERENCE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "FAIL reference-views-bma: commit $(REFERENCE_COMMIT) is not in this clone's history; clone without --depth"; exit 1; }
	@test -e $(REFERENCE)/.git || { rm -rf $(REFERENCE); git worktree prune; git worktree add --detach $(REFERENCE) $(REFERENCE_COMMIT); }
	$(MAKE) --no-print-directory -C $(REFERENCE) views-bma abstract-bma THREADS=$(THREADS) > $(REFERENCE).log 2>&1 \
	  || { echo "FAIL reference-views-bma: $(REFERENCE_NAME)'s build stopped, see $(REFERENCE).log"; exit 1; }

compare-views-bma: reference-views-bma views-bma abstract-bma
	@mkdir -p $(CHECKS)
	python3 scripts/compare_views.py --same-lef --lef $(REFERENCE_TOP)/bma.lef $(REL)/bma.lef \
	  $(foreach view,slow fast,--liberty $(REFERENCE_TOP)/bma_$(view).lib $(REL)/bma_$(view).lib) \
	  --same-file $(REFERENCE_TILE)/bma_tile.lef $(TILE_LEF) \
	  --report $(CHECKS)/views_vs_$(REFERENCE_NAME).txt

# Path classes of the release's record, timed at today's clock on the
# reference release's layouts and on these, in OpenROAD's timer as the flow's last timing
TILE_PATH_CLASSES := lane_first u_control.lane_first*/CLK g_lane*/D \
  scan_out scan_lockup_*/CLK scan_out* up_inputs up_* */D dn_inputs dn_* */D
TOP_PATH_CLASSES := sum_first u_correlator.sum_first*/CLK u_correlator.acc_re*/D \
  products u_correlator.aligned_post*/CLK u_correlator.product_*/D \
  cordic_step u_cordic.step*/CLK u_cordic.x*/D \
  m_axis_tready m_axis_tready u_output.*/D s_axis s_axis_* u_axis_in.*/D \
  s_axis_tready u_axis_in.*/CLK s_axis_tready \
  sram_read u_banks.*u_macro/clk u_banks.*read_data*/D
TOP_HOLD_CLASSES := m_axis_tready m_axis_tready u_output.*/D s_axis s_axis_* u_axis_in.*/D \
  sram_write u_banks.*write_data_q*/CLK u_banks.*u_macro/wd_in*

# $(call path_classes,DESIGN,BUILD_ROOT,CORNER,SPEF,SIDE,CLASSES,REPORT)
path_classes = env FLOW_DESIGN=$(1) FLOW_BUILD=$(2)/$(if $(filter top,$(1)),bma,bma_tile) \
  TILE_VIEWS=$(abspath $(2))/bma_tile TILE_LEF=$(abspath $(2))/bma_tile/bma_tile.lef FLOW_CORNER=$(3) \
  FLOW_THREADS=$(THREADS) FLOW_SPEF=$(4) PATH_SIDE=$(5) PATH_CLASSES="$(6)" PATH_REPORT=$(7) FLOW_READ_DEF=1 \
  openroad -no_init -exit flow/path_classes.tcl > $(7).log 2>&1 || { echo "FAIL path-classes: see $(7).log"; exit 1; }

# $(call path_class_runs,NAME,BUILD_ROOT)
define path_class_runs
	@$(call path_classes,bma_tile,$(2),SS,$(2)/bma_tile/bma_tile_slow.spef,max,$(TILE_PATH_CLASSES),$(CHECKS)/path_classes/$(1)_tile_SS.txt)
	@$(call path_classes,top,$(2),SS,$(2)/bma/bma.spef,max,$(TOP_PATH_CLASSES),$(CHECKS)/path_classes/$(1)_top_SS.txt)
	@$(call path_classes,top,$(2),FF,$(2)/bma/bma.spef,min,$(TOP_HOLD_CLASSES),$(CHECKS)/path_classes/$(1)_top_FF.txt)
endef

.PHONY: path-classes
path-classes: reference-views-bma timing-bma
	@mkdir -p $(CHECKS)/path_classes
	$(call path_class_runs,$(REFERENCE_NAME),$(REFERENCE)/build)
	$(call path_class_runs,current,build)
	@cat $(CHECKS)/path_classes/*.txt
