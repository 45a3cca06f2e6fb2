# Sign-off of both levels: the flow to GDS, the sign-off runs, then the
# project's own checks. Included by the Makefile after the top's layout steps.

.PHONY: signoff signoff-build signoff-run-tile signoff-run-bma signoff-reset \
  signoff-scan-tile signoff-timing-tile signoff-slvt-tile signoff-floorplan-tile \
  signoff-scan-bma signoff-timing-bma signoff-slvt-bma signoff-floorplan-bma signoff-abstract-tile signoff-abstract-bma signoff-power-sources \
  signoff-spares-tile signoff-spares-bma signoff-version

CHECKS := build/checks
SIGNOFF_CORES := 8
CHECK_TIMEOUT := 1800

# Targets of the specification that the sign-off runs do not measure
INSERTION_LIMIT_PS := 595
SKEW_LIMIT_PS := 100
PORT_SPREAD_LIMIT_PS := 10
SLVT_LIMIT_PCT := 28
SPARE_SHARE_PCT := 1
SPARE_DISTANCE_UM := 20

# Final netlists, and the parasitics of each corner
TILE_NETLIST := $(TILE)/bma_tile.v
TOP_NETLIST := $(REL)/bma.v
tile_spef = $(TILE)/bma_tile_$(view_$(1)).spef
top_spef = $(REL)/bma.spef

SIGNOFF_PARTS := signoff-power-sources signoff-run-tile signoff-run-bma signoff-abstract-tile signoff-abstract-bma \
  signoff-model-tile signoff-model-bma signoff-model-selftest signoff-pin-table signoff-pin-table-selftest \
  signoff-scan-tile signoff-timing-tile signoff-slvt-tile signoff-floorplan-tile signoff-reset \
  signoff-scan-bma signoff-timing-bma signoff-slvt-bma signoff-floorplan-bma signoff-spares-tile signoff-spares-bma \
  signoff-version signoff-faults signoff-line-mutants signoff-selftests

# Every part runs, and the target fails if any of them failed.
signoff: signoff-build
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/*.txt
	@for part in $(SIGNOFF_PARTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part; then echo "$$part pass" >> $(CHECKS)/parts.txt; \
	  else echo "$$part FAIL" >> $(CHECKS)/parts.txt; fi; \
	done
	@echo "make signoff:"; cat $(CHECKS)/parts.txt $(CHECKS)/signoff_*.txt
	@! grep -q FAIL $(CHECKS)/parts.txt

signoff-build: gds-tile views-tile timing-tile abstract-tile gds-bma views-bma timing-bma abstract-bma compare-views-bma

# $(call need_inputs,NAME,FILES): a missing input fails the check by name
need_inputs = @for file in $(2); do test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done

# Sign-off runs
# A run passes here with SIGNOFF PASS, or with SIGNOFF OPEN where every
# failure stands in signoff/pending; the verdict goes into the figures. With
# RELEASE=1 both runs hold the release bars, under which nothing may be open.
# $(call signoff_run,NAME)
define signoff_run
	@mkdir -p $(CHECKS)
	@echo "signoff run signoff/$(1).toml"
	@status=0; signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_CORES) $(if $(RELEASE),--release) \
	  > $(CHECKS)/signoff_$(1).log 2>&1 || status=$$?; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(CHECKS)/signoff_$(1).log | tail -n 1); verdict=$${verdict:-SIGNOFF none}; \
	echo "signoff_$(1) $${verdict#SIGNOFF }" > $(CHECKS)/signoff_$(1).txt; \
	grep '^SIGNOFF ' $(CHECKS)/signoff_$(1).log | tail -n 1; \
	case "$$verdict/$$status" in \
	  "SIGNOFF PASS/0"|"SIGNOFF OPEN/0") ;; \
	  *) echo "FAIL signoff_$(1): $$verdict, exit $$status, see build/signoff/$(1)"; exit 1 ;; \
	esac
endef

signoff-run-tile:
	$(call signoff_run,bma_tile)

signoff-run-bma:
	$(call signoff_run,bma)

# Scan shift through every chain of a final netlist
# $(call scan_shift,NAME,TOP,CHAINS,NETLISTS,OPTIONS)
define scan_shift
	$(call need_inputs,$(1),$(4))
	python3 scripts/checks/scan_chains.py prepare --top $(2) --chains $(3) $(foreach file,$(4),--netlist $(file)) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --out $(CHECKS)/$(1) $(5)
	@timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECKS)/$(1)/files.f,scan_shift_tb,1) > $(CHECKS)/$(1)/simulation.log 2>&1 \
	  || { echo "FAIL $(1): the simulation stopped with status $$?, see $(CHECKS)/$(1)/simulation.log"; exit 1; }
	python3 scripts/checks/scan_chains.py judge --out $(CHECKS)/$(1) --log $(CHECKS)/$(1)/simulation.log \
	  --name $(1) --report $(CHECKS)/$(1).txt
endef

signoff-scan-tile:
	$(call scan_shift,scan_tile,bma_tile,8,$(TILE_NETLIST),--end-latch --clock clk --tie scan_en=1 --tie test_mode=1)

signoff-scan-bma:
	$(call scan_shift,scan_bma,bma,9,$(TILE_NETLIST) $(TOP_NETLIST),--block bma_tile --block-chains 0-7 \
	  --model tb/cells/fakeram_256x64.v --clock clk --clock pclk \
	  --tie scan_en=1 --tie test_mode=1 --tie rst_n=1 --tie presetn=1)

# Four-state reset of the RTL top from an unknown start
signoff-reset:
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(TOP_RTL) $(sort $(wildcard tb/cells/*.v)) scripts/checks/reset_x_tb.sv > $(CHECKS)/reset_x/files.f
	@status=0; timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECKS)/reset_x/files.f,reset_x_tb,1) \
	  > $(CHECKS)/reset_x/simulation.log 2>&1 || status=$$?; \
	sed -n 's/^FIGURE //p' $(CHECKS)/reset_x/simulation.log > $(CHECKS)/reset_x.txt; \
	cat $(CHECKS)/reset_x.txt; grep -h "FAIL reset_x" $(CHECKS)/reset_x/simulation.log; \
	if [ $$status -ne 0 ] || ! grep -q "^reset_x: pass" $(CHECKS)/reset_x/simulation.log; then \
	  echo "FAIL reset_x: the simulation ended with status $$status, see $(CHECKS)/reset_x/simulation.log"; exit 1; fi

# Flat timing at SS and FF in both modes, then the judge
# $(call flat_timing,NAME,DESIGN,NETLISTS,SPEF,BLOCK,BLOCK_SPEF,HOPS), the
# parasitics as functions of the corner
define flat_timing
	$(call need_inputs,$(1),$(3) $(foreach corner,SS FF,$(call $(4),$(corner)) $(if $(5),$(call $(6),$(corner)))))
	@mkdir -p $(CHECKS)/$(1)
	@$(foreach corner,SS FF,$(foreach mode,func shift,\
	  echo "$(1): $(corner) $(mode)"; \
	  timeout $(CHECK_TIMEOUT) env CHECK_MODE=$(mode) CHECK_NETLISTS="$(3)" CHECK_SDC=constraints/$(2).sdc \
	    CHECK_SPEF=$(call $(4),$(corner)) $(if $(5),CHECK_BLOCK=$(5) CHECK_BLOCK_SPEF=$(call $(6),$(corner))) \
	    $(call layout,$(2),$(CHECKS)/$(1),scripts/checks/flat_timing.tcl,$(corner)) \
	    > $(CHECKS)/$(1)/$(corner)_$(mode).log 2>&1 \
	  || { echo "FAIL $(1): the $(corner) $(mode) session stopped, see $(CHECKS)/$(1)/$(corner)_$(mode).log"; exit 1; };)) true
	python3 scripts/checks/timing_limits.py --figures $(CHECKS)/$(1) --name $(1) --hops $(7) \
	  --insertion $(INSERTION_LIMIT_PS) --skew $(SKEW_LIMIT_PS) --port-spread $(PORT_SPREAD_LIMIT_PS) \
	  --sdc constraints/$(2).sdc --report $(CHECKS)/$(1).txt
endef

signoff-timing-tile:
	$(call flat_timing,timing_tile,bma_tile,$(TILE_NETLIST),tile_spef,,,0)

# Hops: top to tile 1, 15 boundaries between tiles, each both ways
signoff-timing-bma:
	$(call flat_timing,timing_bma,bma,$(TILE_NETLIST) $(TOP_NETLIST),top_spef,bma_tile,tile_spef,16)

# SLVT share of the final netlists
signoff-slvt-tile:
	$(call need_inputs,slvt_tile,$(TILE_NETLIST))
	python3 scripts/checks/slvt_share.py --netlist $(TILE_NETLIST) --top bma_tile --limit $(SLVT_LIMIT_PCT) \
	  --report $(CHECKS)/slvt_tile.txt

signoff-slvt-bma:
	$(call need_inputs,slvt_bma,$(TILE_NETLIST) $(TOP_NETLIST))
	python3 scripts/checks/slvt_share.py --netlist $(TILE_NETLIST) --netlist $(TOP_NETLIST) --top bma \
	  --limit $(SLVT_LIMIT_PCT) --report $(CHECKS)/slvt_bma.txt

# Utilization and channels, held by the floorplan checks of each level
# $(call floorplan_figures,NAME,LEVEL,INPUTS,COMMAND)
define floorplan_figures
	$(call need_inputs,$(1),$(3))
	@mkdir -p $(CHECKS)
	@status=0; $(4) > $(CHECKS)/$(1).log 2>&1 || status=$$?; \
	cat $(CHECKS)/$(1).log; \
	python3 scripts/checks/floorplan_figures.py --level $(2) --log $(CHECKS)/$(1).log --report $(CHECKS)/$(1).txt \
	  && [ $$status -eq 0 ] || { echo "FAIL $(1): the floorplan check ended with status $$status"; exit 1; }
endef

signoff-floorplan-tile:
	$(call floorplan_figures,floorplan_tile,tile,$(TILE)/5_place.def $(TILE)/4_scan_stitch.def,\
	  python3 scripts/check_floorplan.py --def $(TILE)/5_place.def --start-def $(TILE)/4_scan_stitch.def \
	  --settings flow/bma_tile/settings.tcl --lef-dir $(PLATFORM_DIR)/lef)

signoff-floorplan-bma:
	$(call floorplan_figures,floorplan_bma,top,$(TOP)/6_place.def $(TOP)/4_clock_trunk.def $(TILE_LEF),\
	  python3 scripts/check_top_floorplan.py --def $(TOP)/6_place.def --start-def $(TOP)/4_clock_trunk.def \
	  --settings flow/top/settings.tcl --lef-dir $(PLATFORM_DIR)/lef --tile-lef $(TILE_LEF))

# Spare cell reserve of each final layout
# The top's clock trunk repeaters stand in the margins beside the tile rows,
# far from any cluster, so they are exempt and listed with their distance.
TOP_SPARE_EXEMPT := clk_trunk_*

signoff-spares-tile:
	$(call need_inputs,spares_tile,$(TILE)/final.def $(TILE_GDS_LEFS))
	@mkdir -p $(CHECKS)
	python3 scripts/checks/spare_reserve.py --def $(TILE)/final.def $(addprefix --lef ,$(TILE_GDS_LEFS)) --name spares_tile \
	  --min-share $(SPARE_SHARE_PCT) --max-distance $(SPARE_DISTANCE_UM) --report $(CHECKS)/spares_tile.txt

signoff-spares-bma:
	$(call need_inputs,spares_bma,$(REL)/final.def $(TOP_GDS_LEFS))
	@mkdir -p $(CHECKS)
	python3 scripts/checks/spare_reserve.py --def $(REL)/final.def $(addprefix --lef ,$(TOP_GDS_LEFS)) --name spares_bma \
	  --min-share $(SPARE_SHARE_PCT) --max-distance $(SPARE_DISTANCE_UM) \
	  $(foreach pattern,$(TOP_SPARE_EXEMPT),--exempt '$(pattern)') --report $(CHECKS)/spares_bma.txt

# The tile's one abstract against its GDS: every tile shape on M1 to M5 lies
# inside a pin or an obstruction, and every signal pin has a notch of its own
# with no tile metal in it. A notch must leave the wide-metal spacing of M4
# and M5 (0.072 um in the kit's technology LEF) open around its pin and be at
# most 1 um across. Bad copies of the abstract, and a GDS copy with a
# rectangle in the first pin's notch, must be caught.
signoff-abstract-tile:
	$(call need_inputs,abstract_tile,$(TILE)/final.gds $(TILE_LEF))
	@mkdir -p $(CHECKS)
	python3 scripts/checks/abstract_cover.py --gds $(TILE)/final.gds --top bma_tile --lef $(TILE_LEF) --macro bma_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layers M1 M2 M3 M4 M5 --pins --bad-copy $(CHECKS)/abstract_bad.lef \
	  --notches --notch-clearance 0.072 --notch-max 1.0 --bad-gds-copy $(CHECKS)/abstract_bad.gds \
	  --report $(CHECKS)/abstract_tile.txt

# The block's abstract against its GDS, the tiles merged in: its size, every
# pin, every shape on M1 to M8, and the pin notches, as for the tile
signoff-abstract-bma:
	$(call need_inputs,abstract_bma,$(REL)/final.gds $(REL)/bma.lef)
	@mkdir -p $(CHECKS)
	python3 scripts/checks/abstract_cover.py --gds $(REL)/final.gds --top bma --lef $(REL)/bma.lef --macro bma \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layers M1 M2 M3 M4 M5 M6 M7 M8 --pins \
	  --bad-copy $(CHECKS)/abstract_bma_bad.lef --notches --notch-clearance 0.072 --notch-max 1.0 \
	  --bad-gds-copy $(CHECKS)/abstract_bma_bad.gds --report $(CHECKS)/abstract_bma.txt

# The feed points that the block's sign-off reads (signoff/bma_power.toml)
# must be those of the routed top's straps.
signoff-power-sources:
	$(call need_inputs,power_sources,$(REL)/final.def signoff/bma_power.toml)
	@mkdir -p $(CHECKS)
	python3 scripts/power_sources.py --def $(REL)/final.def --out $(CHECKS)/bma_power.toml
	@diff -q signoff/bma_power.toml $(CHECKS)/bma_power.toml > /dev/null \
	  || { echo "FAIL power_sources: signoff/bma_power.toml differs from the routed top's straps; run make power-sources-bma"; exit 1; }
	@echo "power_sources: signoff/bma_power.toml matches the routed top" | tee $(CHECKS)/power_sources.txt

# Version ties of the released top
# Each bit of ID[15:8] is traced back from its read flop to the one tie that
# drives it, its own version cell or a spare tie of the used list, whose value
# must be the model's. The final netlist then reads ID in simulation as
# written and with the tie of one version bit swapped for the other, as a
# metal change would; both reads must match the model. The tiles stand in as
# their RTL.
VERSION_NETLIST := $(REL)/bma.v
VERSION_SWAP_BIT := 2

# $(call version_read,NAME,SWAP)
define version_read
	python3 scripts/checks/version_cells.py prepare --netlist $(VERSION_NETLIST) --kit $(PLATFORM_DIR)/verilog/stdcell \
	  $(foreach file,$(sort $(wildcard tb/cells/*.v)),--model $(file)) $(foreach file,$(TILE_RTL),--block-rtl $(file)) \
	  $(if $(2),--swap $(2)) --out $(CHECKS)/version/$(1)
	@timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECKS)/version/$(1)/files.f,version_tb,1) > $(CHECKS)/version/$(1)/simulation.log 2>&1 \
	  || { echo "FAIL version_$(1): the simulation stopped with status $$?, see $(CHECKS)/version/$(1)/simulation.log"; exit 1; }
	python3 scripts/checks/version_cells.py judge --log $(CHECKS)/version/$(1)/simulation.log --name version_$(1) \
	  $(if $(2),--swapped-bit $(2))
endef

signoff-version:
	$(call need_inputs,version,$(VERSION_NETLIST))
	@mkdir -p $(CHECKS)/version
	python3 scripts/checks/version_cells.py trace --netlist $(VERSION_NETLIST) --top bma \
	  --report $(CHECKS)/version/trace.txt
	$(call version_read,built,)
	$(call version_read,swapped,$(VERSION_SWAP_BIT))
	@echo "version: pass, each bit of ID[15:8] comes from its tie and a swap of bit $(VERSION_SWAP_BIT) is read" | tee $(CHECKS)/version.txt
