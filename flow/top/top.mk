# bma layout: floorplan, scan swap, power grid, clock
# trunk, scan stitch, placement, IR and the floorplan check, then clock tree,
# repair, routing, fill, GDS and the check of the routed top. Included by the
# Makefile after the tile's steps, whose views and recipes it uses.

.PHONY: floorplan-bma scan-swap-bma power-grid-bma clock-trunk-bma scan-stitch-bma \
  place-bma trunk-bma ir-bma check-floorplan-bma

# The tile's one abstract, which the top's sign-off and the hand-off read too
TILE_LEF := $(TILE)/bma_tile.lef
TOP_FLOW := flow/common.tcl flow/top/settings.tcl constraints/bma.sdc $(TILE_LEF)
top_step = env TILE_LEF=$(abspath $(TILE_LEF)) $(call layout,top,$(TOP),$(1),$(2))

floorplan-bma: synth-bma abstract-tile
	$(STAGE) --name floorplan-bma --stamp $(TOP)/1_floorplan.stamp --log $(TOP)/logs/1_floorplan.log \
	  $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_slow.lib flow/pin_keepouts.tcl flow/spares.tcl flow/top/notches.tcl flow/top/floorplan.tcl $(TOP)/synth.v,--input $(f)) \
	  --output $(TOP)/1_floorplan.odb --output $(TOP)/1_floorplan.def \
	  -- $(call top_step,flow/top/floorplan.tcl,SS)
	@cat $(TOP)/reports/floorplan.txt

# The top's flops are swapped for scan flops by the tile's own step.
scan-swap-bma: floorplan-bma
	$(STAGE) --name scan-swap-bma --stamp $(TOP)/2_scan_swap.stamp --log $(TOP)/logs/2_scan_swap.log \
	  $(foreach f,$(TOP_FLOW) flow/bma_tile/scan_swap.tcl $(TOP)/1_floorplan.odb,--input $(f)) \
	  --output $(TOP)/2_scan_swap.odb \
	  -- $(call top_step,flow/bma_tile/scan_swap.tcl,SS)

power-grid-bma: scan-swap-bma
	$(STAGE) --name power-grid-bma --stamp $(TOP)/3_power_grid.stamp --log $(TOP)/logs/3_power_grid.log \
	  $(foreach f,$(TOP_FLOW) flow/top/power_grid.tcl $(TOP)/2_scan_swap.odb,--input $(f)) \
	  --output $(TOP)/3_power_grid.odb --output $(TOP)/3_power_grid.def \
	  -- $(call top_step,flow/top/power_grid.tcl,SS)

clock-trunk-bma: power-grid-bma
	$(STAGE) --name clock-trunk-bma --stamp $(TOP)/4_clock_trunk.stamp --log $(TOP)/logs/4_clock_trunk.log \
	  $(foreach f,$(TOP_FLOW) flow/top/clock_trunk.tcl $(TOP)/3_power_grid.odb,--input $(f)) \
	  --output $(TOP)/4_clock_trunk.odb --output $(TOP)/4_clock_trunk.def \
	  -- $(call top_step,flow/top/clock_trunk.tcl,SS)

scan-stitch-bma: clock-trunk-bma
	$(STAGE) --name scan-stitch-bma --stamp $(TOP)/5_scan_stitch.stamp --log $(TOP)/logs/5_scan_stitch.log \
	  $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_slow.lib flow/top/scan_stitch.tcl $(TOP)/4_clock_trunk.odb,--input $(f)) \
	  --output $(TOP)/5_scan_stitch.odb --output $(TOP)/5_scan_stitch.def \
	  -- $(call top_step,flow/top/scan_stitch.tcl,SS)

place-bma: scan-stitch-bma
	$(STAGE) --name place-bma --stamp $(TOP)/6_place.stamp --log $(TOP)/logs/6_place.log \
	  $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_slow.lib flow/checks.tcl flow/top/place.tcl $(TOP)/5_scan_stitch.odb,--input $(f)) \
	  --output $(TOP)/6_place.odb --output $(TOP)/6_place.def --output $(TOP)/6_place.v \
	  -- $(call top_step,flow/top/place.tcl,SS)
	@cat $(TOP)/reports/place_timing.txt

# Arrival at the tiles' clk pins at both corners, on the placed top
trunk-bma: place-bma
	$(foreach corner,SS FF,\
	  $(STAGE) --name trunk-bma-$(corner) --stamp $(TOP)/trunk_$(corner).stamp --log $(TOP)/logs/trunk_$(corner).log \
	    $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_$(view_$(corner)).lib flow/top/trunk_report.tcl $(TOP)/6_place.odb,--input $(f)) \
	    --output $(TOP)/reports/trunk_$(corner).txt \
	    -- $(call top_step,flow/top/trunk_report.tcl,$(corner)) &&) true
	@head -5 $(TOP)/reports/trunk_SS.txt $(TOP)/reports/trunk_FF.txt

ir-bma: place-bma
	$(STAGE) --name ir-bma --stamp $(TOP)/ir.stamp --log $(TOP)/logs/ir.log \
	  $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_slow.lib flow/top/ir.tcl $(TOP)/6_place.odb,--input $(f)) \
	  --output $(TOP)/reports/ir.txt \
	  -- $(call top_step,flow/top/ir.tcl,SS)
	@cat $(TOP)/reports/ir.txt

check-floorplan-bma: place-bma
	python3 scripts/check_top_floorplan.py --def $(TOP)/6_place.def --start-def $(TOP)/4_clock_trunk.def \
	  --settings flow/top/settings.tcl --lef-dir $(PLATFORM_DIR)/lef --tile-lef $(TILE_LEF)

# Back end: the slow and fast corners in one session, the tool's own options by hook
TOP_BACK := $(TOP_FLOW) $(TILE)/bma_tile_slow.lib $(TILE)/bma_tile_fast.lib flow/top/corners.tcl flow/figures.tcl flow/top/figures.tcl $(LAYOUT_HOOKS)
top_back_step = env FLOW_HOOKS=$(abspath $(LAYOUT_HOOKS)) $(call top_step,$(1),$(2))

.PHONY: cts-bma repair-bma route-bma eco-bma final-bma extract-bma timing-bma gds-bma picture-bma picture-bma-west check-routed-bma

cts-bma: place-bma
	$(STAGE) --name cts-bma --stamp $(TOP)/7_cts.stamp --log $(TOP)/logs/7_cts.log \
	  $(foreach f,$(TOP_BACK) flow/top/cts.tcl $(TOP)/6_place.odb,--input $(f)) \
	  --output $(TOP)/7_cts.odb --output $(TOP)/7_cts.def \
	  -- $(call top_back_step,flow/top/cts.tcl,SS)
	@cat $(TOP)/reports/cts_clock.txt $(TOP)/reports/cts_slew.txt $(TOP)/reports/cts_cells.txt

repair-bma: cts-bma
	$(STAGE) --name repair-bma --stamp $(TOP)/8_repair.stamp --log $(TOP)/logs/8_repair.log \
	  $(foreach f,$(TOP_BACK) flow/repair.tcl flow/top/repair.tcl $(TOP)/7_cts.odb,--input $(f)) \
	  --output $(TOP)/8_repair.odb --output $(TOP)/8_repair.def \
	  -- $(call top_back_step,flow/top/repair.tcl,SS)
	@cat $(TOP)/reports/repair_start.txt $(TOP)/reports/repair_timing.txt $(TOP)/reports/repair_clock.txt $(TOP)/reports/repair_figures.txt

route-bma: repair-bma
	$(STAGE) --name route-bma --stamp $(TOP)/9_route.stamp --log $(TOP)/logs/9_route.log \
	  $(foreach f,$(TOP_BACK) flow/repair.tcl flow/route.tcl flow/top/route.tcl $(TOP)/8_repair.odb,--input $(f)) \
	  --output $(TOP)/9_route.odb --output $(TOP)/9_route.def \
	  -- $(call top_back_step,flow/top/route.tcl,SS)
	@grep -h "^Total \|Overflow" $(TOP)/reports/route_global.txt
	@cat $(TOP)/reports/route_repair_timing.txt $(TOP)/reports/route_checks.txt

# ECO on the routed database, timed on its extraction; extracted again after
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)

eco-bma: route-bma
	$(STAGE) --name extract-route-bma --stamp $(TOP)/9_route_spef.stamp --log $(TOP)/logs/9_route_spef.log \
	  --input flow/extract.tcl --input $(TOP)/9_route.def --input $(TILE_LEF) --output $(TOP)/9_route.spef \
	  -- $(call extract,$(TOP)/9_route.def,$(TOP)/9_route.spef,$(TOP_MACRO_LEFS))
	$(STAGE) --name eco-bma --stamp $(TOP)/10_eco.stamp --log $(TOP)/logs/10_eco.log \
	  $(foreach f,$(TOP_BACK) flow/route.tcl flow/eco.tcl $(TOP)/9_route.odb $(TOP)/9_route.spef,--input $(f)) \
	  --output $(TOP)/10_eco.odb --output $(TOP)/10_eco.def \
	  -- $(call top_step,flow/eco.tcl,SS)
	$(STAGE) --name extract-eco-bma --stamp $(TOP)/10_eco_spef.stamp --log $(TOP)/logs/10_eco_spef.log \
	  --input flow/extract.tcl --input $(TOP)/10_eco.def --input $(TILE_LEF) --output $(TOP)/10_eco.spef \
	  -- $(call extract,$(TOP)/10_eco.def,$(TOP)/10_eco.spef,$(TOP_MACRO_LEFS))
	@cat $(TOP)/reports/eco_start.txt $(TOP)/reports/eco_timing.txt
	@head -1 $(TOP)/reports/eco_figures.txt

final-bma: eco-bma
	$(STAGE) --name final-bma --stamp $(TOP)/final.stamp --log $(TOP)/logs/final.log \
	  $(foreach f,$(TOP_BACK) $(TILE)/bma_tile_typical.lib flow/checks.tcl flow/top/final.tcl $(TOP)/10_eco.odb,--input $(f)) \
	  --output $(TOP)/final.odb --output $(TOP)/final.def --output $(TOP)/bma.v \
	  -- $(call top_back_step,flow/top/final.tcl,SS)
	@cat $(TOP)/reports/final_figures.txt

extract-bma: final-bma
	$(STAGE) --name extract-bma --stamp $(TOP)/spef.stamp --log $(TOP)/logs/spef.log \
	  --input flow/extract.tcl --input $(TOP)/final.def --input $(TILE_LEF) --output $(TOP)/bma.spef \
	  -- $(call extract,$(TOP)/final.def,$(TOP)/bma.spef,$(TOP_MACRO_LEFS))

# The flow's last timing, each corner in a session of its own
timing-bma: extract-bma
	$(foreach corner,SS TT FF,\
	  $(STAGE) --name timing-bma-$(corner) --stamp $(TOP)/timing_$(corner).stamp --log $(TOP)/logs/timing_$(corner).log \
	    $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_$(view_$(corner)).lib flow/top/corners.tcl flow/figures.tcl flow/top/figures.tcl flow/last_timing.tcl $(TOP)/final.def $(TOP)/bma.spef,--input $(f)) \
	    --output $(TOP)/reports/timing_$(corner).txt \
	    -- env TILE_LEF=$(abspath $(TILE_LEF)) $(call last_timing,top,$(TOP),$(corner),$(TOP)/bma.spef) &&) true
	@cat $(foreach corner,SS TT FF,$(TOP)/reports/timing_$(corner).txt $(TOP)/reports/timing_$(corner)_clock.txt $(TOP)/reports/timing_$(corner)_slew.txt)

# GDS: the routed top with the tile's GDS, the cells' GDS and the SRAMs as
# empty cells, since the kit ships no layout for them
TOP_GDS_LEFS := $(TILE_GDS_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(TILE_LEF))
TOP_GDS_CELLS := $(TILE)/final.gds $(TILE_GDS_CELLS) $(TOP)/srams.gds

gds-bma: final-bma gds-tile
	$(STAGE) --name srams-gds-bma --stamp $(TOP)/srams_gds.stamp --log $(TOP)/logs/srams_gds.log \
	  --input flow/top/empty_cells.py --output $(TOP)/srams.gds \
	  -- python3 flow/top/empty_cells.py --cell fakeram_256x64 --out $(TOP)/srams.gds
	$(STAGE) --name gds-bma --stamp $(TOP)/gds.stamp --log $(TOP)/logs/gds.log \
	  --input scripts/merge_gds.py $(foreach f,$(TOP)/final.def $(TOP_GDS_CELLS) $(TILE_LEF),--input $(f)) --output $(TOP)/final.gds \
	  -- python3 scripts/merge_gds.py --def $(TOP)/final.def --top bma --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach f,$(TOP_GDS_LEFS),--lef $(f)) $(foreach f,$(TOP_GDS_CELLS),--cells $(f)) \
	  --label "SERICITE-BMA $(RELEASE_NUMBER) $(GRADE_MHZ)MHz" --out $(TOP)/final.gds

# The block's one LEF abstract, with a notch around each signal pin
.PHONY: abstract-bma
abstract-bma: final-bma
	$(STAGE) --name abstract-bma --stamp $(TOP)/abstract.stamp --log $(TOP)/logs/abstract.log \
	  $(foreach f,$(TOP_FLOW) flow/pin_keepouts.tcl flow/top/notches.tcl flow/top/abstract.tcl $(TOP)/final.odb,--input $(f)) \
	  --output $(TOP)/bma.lef \
	  -- $(call top_step,flow/top/abstract.tcl,SS)
	@grep -h "^abstract:" $(TOP)/logs/abstract.log

# A chip of the block alone, from its abstract and slow model, routed from
# its edge to every signal pin: a trial of the hand-off view
.PHONY: trial-route-bma
trial-route-bma: abstract-bma views-bma
	@mkdir -p $(TOP)/trial
	env TRIAL_BLOCK_DIR=$(abspath $(TOP)) $(call layout,top,$(TOP)/trial,flow/top/trial_route.tcl,SS) > $(TOP)/trial/trial.log
	@cat $(TOP)/trial/trial.txt

# The floorplan rules on the routed top, every hop within a row a straight wire
check-routed-bma: final-bma
	python3 scripts/check_top_floorplan.py --def $(TOP)/final.def --start-def $(TOP)/4_clock_trunk.def \
	  --settings flow/top/settings.tcl --lef-dir $(PLATFORM_DIR)/lef --tile-lef $(TILE_LEF) --routed

# The run records keep these pictures: the block with each tile as its
# abstract, and the west third, with the SRAMs, the first two tile columns
# and the clock trunk's root, as cells and clock wiring.
picture-bma: final-bma
	$(call layout_picture,$(TOP_GDS_LEFS),$(TOP)/final.def,$(TOP)/reports/final.png,PICTURE_WIDTH=1600,flow/top/picture.tcl,$(TOP)/logs/picture.log)

picture-bma-west: final-bma
	$(call layout_picture,$(TOP_GDS_LEFS),$(TOP)/final.def,$(TOP)/reports/final_west.png,PICTURE_WIDTH=1600 PICTURE_WEST=0.325,flow/top/picture.tcl,$(TOP)/logs/picture_west.log)

# The chip's feed points on the routed top's M9 straps, for the sign-off's
# IR drop; the file is committed, and make signoff checks it
.PHONY: power-sources-bma
power-sources-bma: final-bma
	python3 scripts/power_sources.py --def $(TOP)/final.def --out signoff/bma_power.toml
