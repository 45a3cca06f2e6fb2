# Sericite-BMA: synthesis, layout and checks of both levels
#
# Every stage runs through scripts/stage.py, which redoes it only when the
# content of its inputs or settings has changed. The tools behind each step
# are named in tools/tools.mk.

include tools/tools.mk

.NOTPARALLEL:
.PHONY: all ci-flow synth-tile floorplan-tile scan-swap-tile power-grid-tile \
  scan-stitch-tile place-tile cts-tile repair-tile route-tile eco-tile final-tile extract-tile timing-tile power-cts-tile power-tile gds-tile abstract-tile \
  picture-tile views-tile check-flow-tile check-floorplan-tile reference-tile \
  equivalence-tile synth-bma clean

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STAGE := python3 scripts/stage.py

# Slow corner libraries, RVT and LVT
slow_libs = $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

COMMON_RTL := rtl/common/bma_pkg.sv
TILE_RTL := $(COMMON_RTL) rtl/common/bma_clock_gate.sv rtl/common/bma_spare_cluster.sv rtl/common/bma_spare_reserve.sv \
  $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(COMMON_RTL) $(filter-out $(COMMON_RTL),$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv))

all: ci-flow handoff

# Release and speed grade
# The hand-off manifest and the block's GDS label name them, since the views
# of releases 1.5, 2.0 and 2.1 have the same pins and outline.
RELEASE_NUMBER := 2.1
GRADE_MHZ := 1200

# Earlier releases' RTL for the fault tests, taken from the history with the
# file list of their own design.json. Release 1.2 is before the control fixes
# of release 1.3, release 1.4 before the function of release 1.5, and release
# 2.0 before the framing fixes of release 2.1. The version ties of the last two
# are set to the bench's in the copy, so that the tests judge the function and
# do not stop at the ID.
RELEASE12_COMMIT := a0d46fbd47507bec6e1a1a587737aa1bdb5bf285
RELEASE14_COMMIT := f85e09ac62e14749c5e130032c448dfab9db0e69
RELEASE20_COMMIT := 00c4b3a3e1f1d8da057f4d9d0d584f0030412349
BASE_RTL_DIR := build/base_rtl

# $(call base_rtl,NAME,COMMIT,EDIT)
define base_rtl
	@git cat-file -e $(2)^{commit} 2>/dev/null \
	  || { echo "FAIL base-rtl: commit $(2) is not in this clone's history; clone without --depth"; exit 1; }
	$(STAGE) --name base-rtl-$(1) --stamp $(BASE_RTL_DIR)/$(1)/rtl.stamp --log $(BASE_RTL_DIR)/$(1).log \
	  --output $(BASE_RTL_DIR)/$(1)/files.txt \
	  -- sh -c "rm -rf $(BASE_RTL_DIR)/$(1)/rtl && mkdir -p $(BASE_RTL_DIR)/$(1) \
	    && git archive $(2) rtl | tar -x -C $(BASE_RTL_DIR)/$(1) $(3) \
	    && git show $(2):design.json | python3 -c 'import json, sys; print(\"\\n\".join(\"$(BASE_RTL_DIR)/$(1)/\" + f for f in json.load(sys.stdin)[\"files\"]))' \
	      > $(BASE_RTL_DIR)/$(1)/files.txt"
endef

# $(call version_edit,NAME,FROM): the copy's version ties set to the bench's
BENCH_VERSION := 06
version_edit = && sed -i \"s/VERSION = 8'h$(2);/VERSION = 8'h$(BENCH_VERSION);/\" $(BASE_RTL_DIR)/$(1)/rtl/top/bma_regfile.sv \
  && grep -q \"VERSION = 8'h$(BENCH_VERSION);\" $(BASE_RTL_DIR)/$(1)/rtl/top/bma_regfile.sv

.PHONY: base-rtl
base-rtl:
	$(call base_rtl,release12,$(RELEASE12_COMMIT),)
	$(call base_rtl,release14,$(RELEASE14_COMMIT),$(call version_edit,release14,03))
	$(call base_rtl,release20,$(RELEASE20_COMMIT),$(call version_edit,release20,05))

# bma_tile

TILE := build/bma_tile
TILE_FLOW := flow/common.tcl flow/bma_tile/settings.tcl constraints/bma_tile.sdc
tile_step = $(call layout,bma_tile,$(TILE),flow/bma_tile/$(1).tcl,$(2))

synth-tile:
	$(STAGE) --name synth-tile --stamp $(TILE)/synth.stamp --log $(TILE)/logs/synth.log \
	  --input tools/synth.tcl --input constraints/bma_tile.sdc $(foreach f,$(TILE_RTL),--input $(f)) \
	  --output $(TILE)/synth.v \
	  -- $(call synthesize,bma_tile,$(TILE)/synth.v,constraints/bma_tile.sdc,$(TILE_RTL),$(slow_libs),)
	@grep -h "^cells\|^registers\|^area\|^worst" $(TILE)/synth/results.txt

floorplan-tile: synth-tile
	$(STAGE) --name floorplan-tile --stamp $(TILE)/1_floorplan.stamp --log $(TILE)/logs/1_floorplan.log \
	  $(foreach f,$(TILE_FLOW) flow/pin_keepouts.tcl flow/spares.tcl flow/bma_tile/notches.tcl flow/bma_tile/floorplan.tcl $(TILE)/synth.v,--input $(f)) \
	  --output $(TILE)/1_floorplan.odb \
	  -- $(call tile_step,floorplan,SS)
	@cat $(TILE)/reports/floorplan.txt

scan-swap-tile: floorplan-tile
	$(STAGE) --name scan-swap-tile --stamp $(TILE)/2_scan_swap.stamp --log $(TILE)/logs/2_scan_swap.log \
	  $(foreach f,$(TILE_FLOW) flow/bma_tile/scan_swap.tcl $(TILE)/1_floorplan.odb,--input $(f)) \
	  --output $(TILE)/2_scan_swap.odb \
	  -- $(call tile_step,scan_swap,SS)

power-grid-tile: scan-swap-tile
	$(STAGE) --name power-grid-tile --stamp $(TILE)/3_power_grid.stamp --log $(TILE)/logs/3_power_grid.log \
	  $(foreach f,$(TILE_FLOW) flow/bma_tile/power_grid.tcl $(TILE)/2_scan_swap.odb,--input $(f)) \
	  --output $(TILE)/3_power_grid.odb \
	  -- $(call tile_step,power_grid,SS)

scan-stitch-tile: power-grid-tile
	$(STAGE) --name scan-stitch-tile --stamp $(TILE)/4_scan_stitch.stamp --log $(TILE)/logs/4_scan_stitch.log \
	  $(foreach f,$(TILE_FLOW) flow/bma_tile/scan_stitch.tcl $(TILE)/3_power_grid.odb,--input $(f)) \
	  --output $(TILE)/4_scan_stitch.odb --output $(TILE)/4_scan_stitch.def \
	  -- $(call tile_step,scan_stitch,SS)

place-tile: scan-stitch-tile
	$(STAGE) --name place-tile --stamp $(TILE)/5_place.stamp --log $(TILE)/logs/5_place.log \
	  $(foreach f,$(TILE_FLOW) flow/checks.tcl flow/bma_tile/place.tcl $(TILE)/4_scan_stitch.odb,--input $(f)) \
	  --output $(TILE)/5_place.odb --output $(TILE)/5_place.def --output $(TILE)/5_place.v \
	  -- $(call tile_step,place,SS)
	@cat $(TILE)/reports/place_timing.txt
	@python3 scripts/path_summary.py $(TILE)/reports/place_register_paths.txt 5

# Back end: both repair corners in one session, the tool's own options by hook
TILE_BACK := $(TILE_FLOW) flow/bma_tile/corners.tcl flow/figures.tcl flow/bma_tile/figures.tcl $(LAYOUT_HOOKS)
tile_back_step = env FLOW_HOOKS=$(abspath $(LAYOUT_HOOKS)) $(call tile_step,$(1),$(2))

cts-tile: place-tile
	$(STAGE) --name cts-tile --stamp $(TILE)/6_cts.stamp --log $(TILE)/logs/6_cts.log \
	  $(foreach f,$(TILE_BACK) flow/bma_tile/cts.tcl $(TILE)/5_place.odb,--input $(f)) \
	  --output $(TILE)/6_cts.odb \
	  -- $(call tile_back_step,cts,SS)
	@cat $(TILE)/reports/cts_clock.txt $(TILE)/reports/cts_cells.txt $(TILE)/reports/cts_tree_figures.txt

repair-tile: cts-tile
	$(STAGE) --name repair-tile --stamp $(TILE)/7_repair.stamp --log $(TILE)/logs/7_repair.log \
	  $(foreach f,$(TILE_BACK) flow/repair.tcl flow/bma_tile/repair.tcl $(TILE)/6_cts.odb,--input $(f)) \
	  --output $(TILE)/7_repair.odb \
	  -- $(call tile_back_step,repair,SS)
	@cat $(TILE)/reports/repair_timing.txt $(TILE)/reports/repair_clock.txt $(TILE)/reports/repair_figures.txt

route-tile: repair-tile
	$(STAGE) --name route-tile --stamp $(TILE)/8_route.stamp --log $(TILE)/logs/8_route.log \
	  $(foreach f,$(TILE_BACK) flow/repair.tcl flow/route.tcl flow/bma_tile/route.tcl $(TILE)/7_repair.odb,--input $(f)) \
	  --output $(TILE)/8_route.odb --output $(TILE)/8_route.def \
	  -- $(call tile_back_step,route,SS)
	@grep -h "^Total \|Overflow" $(TILE)/reports/route_global.txt
	@cat $(TILE)/reports/route_repair_timing.txt $(TILE)/reports/route_checks.txt

# Extraction by OpenROAD, as in sign-off, of a DEF to one SPEF or more
CELL_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call extract,DEF,SPEF_FILES,MACRO_LEFS)
extract = env EXTRACT_THREADS=$(THREADS) EXTRACT_LEFS="$(CELL_LEFS) $(3)" EXTRACT_DEF=$(1) EXTRACT_SPEF="$(2)" \
  openroad -no_init -exit flow/extract.tcl

# The flow's last timing in OpenROAD's timer, as in sign-off, on the final DEF.
# The layout tool's timer takes a reference pin's early clock arrival as the
# capture edge of an output budget at setup, where sign-off's takes the late
# one, so its output slacks read the reference's on-chip variation short
# (31 ps on the tile's scan outputs at SS).
# $(call last_timing,DESIGN,BUILD_DIR,CORNER,SPEF)
last_timing = env FLOW_DESIGN=$(1) FLOW_BUILD=$(2) FLOW_CORNER=$(3) FLOW_THREADS=$(THREADS) FLOW_SPEF=$(4) \
  FLOW_READ_DEF=1 openroad -no_init -exit flow/last_timing.tcl

# ECO on the routed database, timed on its extraction; extracted again after
eco-tile: route-tile
	$(STAGE) --name extract-route-tile --stamp $(TILE)/8_route_spef.stamp --log $(TILE)/logs/8_route_spef.log \
	  --input flow/extract.tcl --input $(TILE)/8_route.def --output $(TILE)/8_route.spef \
	  -- $(call extract,$(TILE)/8_route.def,$(TILE)/8_route.spef,)
	$(STAGE) --name eco-tile --stamp $(TILE)/9_eco.stamp --log $(TILE)/logs/9_eco.log \
	  $(foreach f,$(TILE_BACK) flow/route.tcl flow/eco.tcl $(TILE)/8_route.odb $(TILE)/8_route.spef,--input $(f)) \
	  --output $(TILE)/9_eco.odb --output $(TILE)/9_eco.def \
	  -- $(call layout,bma_tile,$(TILE),flow/eco.tcl,SS)
	$(STAGE) --name extract-eco-tile --stamp $(TILE)/9_eco_spef.stamp --log $(TILE)/logs/9_eco_spef.log \
	  --input flow/extract.tcl --input $(TILE)/9_eco.def --output $(TILE)/9_eco.spef \
	  -- $(call extract,$(TILE)/9_eco.def,$(TILE)/9_eco.spef,)
	@cat $(TILE)/reports/eco_start.txt $(TILE)/reports/eco_timing.txt
	@head -1 $(TILE)/reports/eco_figures.txt

final-tile: eco-tile
	$(STAGE) --name final-tile --stamp $(TILE)/final.stamp --log $(TILE)/logs/final.log \
	  $(foreach f,$(TILE_BACK) flow/checks.tcl flow/bma_tile/final.tcl $(TILE)/9_eco.odb,--input $(f)) \
	  --output $(TILE)/final.odb --output $(TILE)/final.def --output $(TILE)/bma_tile.v --output $(TILE)/bma_tile.sdc \
	  -- $(call tile_back_step,final,SS)
	@cat $(TILE)/reports/final_figures.txt

# Parasitics of the final database under each corner's name
TILE_SPEFS := $(foreach view,slow typical fast,$(TILE)/bma_tile_$(view).spef)

extract-tile: final-tile
	$(STAGE) --name extract-tile --stamp $(TILE)/spef.stamp --log $(TILE)/logs/spef.log \
	  --input flow/extract.tcl --input $(TILE)/final.def $(foreach f,$(TILE_SPEFS),--output $(f)) \
	  -- $(call extract,$(TILE)/final.def,$(TILE_SPEFS),)

# The flow's last timing, each corner in a session of its own
timing-tile: extract-tile
	$(foreach corner,SS TT FF,\
	  $(STAGE) --name timing-tile-$(corner) --stamp $(TILE)/timing_$(corner).stamp --log $(TILE)/logs/timing_$(corner).log \
	    $(foreach f,$(TILE_BACK) flow/last_timing.tcl $(TILE)/final.def $(TILE)/bma_tile_$(view_$(corner)).spef,--input $(f)) \
	    --output $(TILE)/reports/timing_$(corner).txt \
	    -- $(call last_timing,bma_tile,$(TILE),$(corner),$(TILE)/bma_tile_$(view_$(corner)).spef) &&) true
	@cat $(foreach corner,SS TT FF,$(TILE)/reports/timing_$(corner).txt $(TILE)/reports/timing_$(corner)_clock.txt)

# Power at TT on the workload of a tile sign-off run, by group: after the
# tree on estimated wires, and on the final database's extraction
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/bma_tile/activity/activity.tcl
tile_power = env FLOW_POWER_STAGE=$(1) FLOW_SPEF=$(2) FLOW_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
  $(call layout,bma_tile,$(TILE),flow/bma_tile/power_estimate.tcl,TT) > $(TILE)/logs/power_$(1).log \
  && cat $(TILE)/reports/power_$(1).txt

power-cts-tile: cts-tile
	$(call tile_power,6_cts,)

power-tile: extract-tile
	$(call tile_power,final,$(TILE)/bma_tile_typical.spef)

TILE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS_CELLS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-tile: final-tile
	$(STAGE) --name gds-tile --stamp $(TILE)/gds.stamp --log $(TILE)/logs/gds.log \
	  --input scripts/merge_gds.py --input $(TILE)/final.def --output $(TILE)/final.gds \
	  -- python3 scripts/merge_gds.py --def $(TILE)/final.def --top bma_tile --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach f,$(TILE_GDS_LEFS),--lef $(f)) $(foreach f,$(TILE_GDS_CELLS),--cells $(f)) --out $(TILE)/final.gds

# Layout pictures
# The layer colours blend into hundreds of thousands of shades, and 64
# colours keep a picture under 1.5 MB with no visible change.
layout_picture = rm -f $(3) && env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) $(4) \
  openroad -no_init -gui -exit $(5) > $(6) 2>&1 \
  && magick $(3) -alpha off +dither -colors 64 PNG8:$(3) \
  && magick identify -format "%f %w x %h pixels, %b\n" $(3)

# The run records keep this picture of the tile at its own scale.
picture-tile: final-tile
	$(call layout_picture,$(TILE_GDS_LEFS),$(TILE)/final.def,$(TILE)/reports/final.png,PICTURE_WIDTH=1000,scripts/layout_picture.tcl,$(TILE)/logs/picture.log)

# The one LEF view of the tile
abstract-tile: final-tile
	$(STAGE) --name abstract-tile --stamp $(TILE)/abstract.stamp --log $(TILE)/logs/abstract.log \
	  $(foreach f,$(TILE_FLOW) flow/pin_keepouts.tcl flow/bma_tile/notches.tcl flow/bma_tile/abstract.tcl $(TILE)/final.odb,--input $(f)) \
	  --output $(TILE)/bma_tile.lef \
	  -- $(call tile_step,abstract,SS)
	@grep -h "^abstract:" $(TILE)/logs/abstract.log

view_SS := slow
view_TT := typical
view_FF := fast

views-tile: extract-tile gds-tile abstract-tile
	$(foreach corner,SS TT FF,\
	  $(STAGE) --name views-tile-$(corner) --stamp $(TILE)/views_$(corner).stamp --log $(TILE)/logs/views_$(corner).log \
	    $(foreach f,$(TILE_BACK) flow/bma_tile/views.tcl $(TILE)/final.odb $(TILE)/bma_tile_$(view_$(corner)).spef,--input $(f)) \
	    --output $(TILE)/bma_tile_$(view_$(corner)).lib \
	    -- $(call tile_back_step,views,$(corner)) &&) true
	@cat $(foreach corner,SS TT FF,$(TILE)/reports/views_$(corner)_clock.txt $(TILE)/reports/views_$(corner)_slew.txt)

check-flow-tile: place-tile
	python3 scripts/check_flow_reports.py $(TILE)/reports

check-floorplan-tile: place-tile
	python3 scripts/check_floorplan.py --def $(TILE)/5_place.def --start-def $(TILE)/4_scan_stitch.def \
	  --settings flow/bma_tile/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

reference-tile:
	$(STAGE) --name reference-tile --stamp $(TILE)/reference.stamp --log $(TILE)/logs/reference.log \
	  $(foreach f,$(TILE_RTL),--input $(f)) --output $(TILE)/reference/reference.v \
	  -- $(call reference,bma_tile,$(TILE)/reference/reference.v,$(TILE_RTL),$(slow_libs),scan_out,)

# The proof runs on the last netlist of the flow, the placed one, with the
# scan outputs taken off and scan_en held at 0.
equivalence-tile: place-tile reference-tile
	$(call equivalence_job,$(TILE)/equivalence,bma_tile,$(TILE)/reference/reference.v,$(TILE)/5_place.v,\
	  $(TILE)/synth/stages,$(slow_libs),scan_out,scan_en=0,clk,TAPCELL_ASAP7_75t_R)
	$(STAGE) --name equivalence-tile --stamp $(TILE)/equivalence.stamp --log $(TILE)/logs/equivalence.log \
	  --cwd $(realpath $(dir $(TILE)))/bma_tile/equivalence --input $(TILE)/equivalence/job.yaml --input $(TILE)/equivalence/in \
	  -- $(equivalence)
	@$(call equivalence_verdict,$(TILE)/logs/equivalence.log)

# CI: the tile through placement, its reports, its floorplan and the proof
ci-flow: place-tile check-flow-tile check-floorplan-tile equivalence-tile

# bma

# REL is the released top, which the checks and hand-off read.
TOP := build/bma
REL := $(TOP)
TOP_LIBS = $(slow_libs) $(LIB_DIR)/fakeram_256x64.lib $(TILE)/bma_tile_slow.lib

synth-bma: views-tile
	$(STAGE) --name synth-bma --stamp $(TOP)/synth.stamp --log $(TOP)/logs/synth.log \
	  --input tools/synth.tcl --input constraints/bma.sdc --input $(TILE)/bma_tile_slow.lib \
	  $(foreach f,$(TOP_RTL),--input $(f)) --output $(TOP)/synth.v \
	  -- $(call synthesize,bma,$(TOP)/synth.v,constraints/bma.sdc,$(TOP_RTL),$(TOP_LIBS),bma_tile)
	@grep -h "^cells\|^registers\|^area\|^worst" $(TOP)/synth/results.txt

include flow/top/top.mk
include flow/checks.mk
include flow/model_arcs.mk
include flow/handoff.mk
include flow/selftest.mk
include flow/faults.mk

# Only the flow's own products go; other work under build/ stays.
clean:
	rm -rf $(addprefix $(TILE)/,synth synth.v reference equivalence logs reports *.stamp *.odb *.def 5_place.v bma_tile*.lib \
	  bma_tile.lef bma_tile.v bma_tile.sdc bma_tile*.spef final.gds)
	rm -rf $(addprefix $(TOP)/,synth synth.v logs *.stamp)

# Continuous integration: the bench at both levels, its coverage and mutants, the tile
# through placement with its proof, and the early sign-off of both levels
.PHONY: ci ci-signoff ci-early
SIGNOFF_OUT := build/signoff

ci: ci-signoff ci-flow ci-early

# The mutants take most of CI's time, so they get 12 of the machine's 15
# cores; CI runs nothing beside them.
CI_SIGNOFF_CORES := 12

ci-signoff:
	signoff run signoff/bma.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_bma
	signoff run signoff/bma_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_bma_tile

ci-early: place-tile synth-bma
	signoff run signoff/bma_tile.toml --early $(TILE)/5_place.def --out $(SIGNOFF_OUT)/ci_bma_tile_early
	signoff run signoff/bma.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/ci_bma_early

# Timing models of the block, each corner from a session of its own
.PHONY: views-bma
views-bma: extract-bma
	$(foreach corner,SS FF,\
	  $(STAGE) --name views-bma-$(corner) --stamp $(TOP)/views_$(corner).stamp --log $(TOP)/logs/views_$(corner).log \
	    $(foreach f,$(TOP_BACK) $(TILE)/bma_tile_$(view_$(corner)).lib flow/top/views.tcl $(TOP)/final.odb $(TOP)/bma.spef,--input $(f)) \
	    --output $(TOP)/bma_$(view_$(corner)).lib \
	    -- $(call top_back_step,flow/top/views.tcl,$(corner)) &&) true

# Every view of both levels: GDS, LEF, Liberty at the slow and fast corners,
# netlists, SPEF. make handoff (flow/handoff.mk) collects them with the SDC
# of each mode and the power netlists into build/handoff.
.PHONY: handoff-views
handoff-views: gds-tile views-tile gds-bma views-bma abstract-bma
