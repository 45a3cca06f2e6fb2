# bma layout: floorplan, scan swap, power grid, clock trunk, scan stitch,
# placement, IR and the floorplan check. Included by the Makefile after the tile's steps,
# whose views and recipes it uses.

.PHONY: floorplan-bma scan-swap-bma power-grid-bma clock-trunk-bma scan-stitch-bma \
  place-bma trunk-bma ir-bma check-floorplan-bma

TOP_FLOW := flow/common.tcl flow/top/settings.tcl constraints/bma.sdc $(TILE)/bma_tile.lef
top_step = $(call layout,top,$(TOP),$(1),$(2))

floorplan-bma: synth-bma
	$(STAGE) --name floorplan-bma --stamp $(TOP)/1_floorplan.stamp --log $(TOP)/logs/1_floorplan.log \
	  $(foreach f,$(TOP_FLOW) $(TILE)/bma_tile_slow.lib flow/top/floorplan.tcl $(TOP)/synth.v,--input $(f)) \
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
	  --settings flow/top/settings.tcl --lef-dir $(PLATFORM_DIR)/lef --tile-lef $(TILE)/bma_tile.lef
