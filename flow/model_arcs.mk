# Timing models against their layouts: every setup, hold, clock-to-output
# and clock tree arc of each level's Liberty model at SS and FF, against the
# level's final netlist timed with its parasitics in the functional mode.
# Included by the Makefile after flow/checks.mk.

.PHONY: signoff-model-tile signoff-model-bma signoff-model-selftest

# Where model and netlist time the same path, setup, hold and clock tree arcs
# agree to 0.1 ps and clock-to-output arcs to 1.1 ps, which the block's tables
# lose interpolating between load points 2.9 and 46 fF apart; 2 ps holds that
# and still catches an arc off by one gate.
MODEL_ARCS_TOLERANCE_PS := 2

# The sessions take seconds, so four threads leave the cores to other runs.
signoff-model-tile signoff-model-bma signoff-model-selftest: THREADS = 4

tile_model = $(TILE)/bma_tile_$(view_$(1)).lib
top_model = $(REL)/bma_$(view_$(1)).lib

# $(call model_sessions,NAME,DESIGN,NETLISTS,SPEF,BLOCK,BLOCK_SPEF,CORNERS),
# the parasitics as functions of the corner
define model_sessions
	@mkdir -p $(CHECKS)/$(1)
	@$(foreach corner,$(7),\
	  echo "$(1): $(corner)"; \
	  timeout $(CHECK_TIMEOUT) env CHECK_MODE=func CHECK_NETLISTS="$(3)" CHECK_SDC=constraints/$(2).sdc \
	    CHECK_SPEF=$(call $(4),$(corner)) $(if $(5),CHECK_BLOCK=$(5) CHECK_BLOCK_SPEF=$(call $(6),$(corner))) \
	    $(call layout,$(2),$(CHECKS)/$(1),scripts/checks/model_arcs.tcl,$(corner)) \
	    > $(CHECKS)/$(1)/$(corner).log 2>&1 \
	  || { status=$$?; echo "FAIL $(1): the $(corner) session stopped with status $$status$$( [ $$status -eq 124 ] && echo ", after $(CHECK_TIMEOUT) s"), see $(CHECKS)/$(1)/$(corner).log"; exit 1; };) true
endef

# $(call model_arcs,NAME,DESIGN,NETLISTS,SPEF,BLOCK,BLOCK_SPEF,MODEL,OPTIONS),
# the parasitics and the model as functions of the corner
define model_arcs
	$(call need_inputs,$(1),constraints/$(2).sdc $(3) $(foreach corner,SS FF,$(call $(7),$(corner)) $(call $(4),$(corner)) \
	  $(if $(5),$(call $(6),$(corner)))))
	$(call model_sessions,$(1),$(2),$(3),$(4),$(5),$(6),SS FF)
	python3 scripts/checks/model_arcs.py judge --name $(1) \
	  $(foreach corner,SS FF,--model $(corner)=$(call $(7),$(corner)) --figures $(corner)=$(CHECKS)/$(1)/$(corner).txt) \
	  --tolerance $(MODEL_ARCS_TOLERANCE_PS) --detail $(CHECKS)/$(1) --report $(CHECKS)/$(1).txt $(8)
endef

signoff-model-tile:
	$(call model_arcs,model_arcs_tile,bma_tile,$(TILE_NETLIST),tile_spef,,,tile_model)

# The resets are asynchronous and enter through synchronizers. The block's
# constraints bound them by set_max_delay -ignore_clock_latency, so the
# netlist's figure for their setup is the path from the pin to the first
# stage plus its setup time; flow/top/views.tcl gives the model's arcs that
# bound, and they are judged like every other arc.
signoff-model-bma:
	$(call model_arcs,model_arcs_bma,bma,$(TILE_NETLIST) $(TOP_NETLIST),top_spef,bma_tile,tile_spef,top_model)

# The check on a copy of the tile's slow model whose first setup arc is 50 ps
# later: this target passes only if the check fails on that arc.
MODEL_SELFTEST := $(CHECKS)/model_arcs_selftest

signoff-model-selftest:
	$(call need_inputs,model_arcs_selftest,constraints/bma_tile.sdc $(TILE_NETLIST) $(call tile_spef,SS) $(call tile_model,SS))
	$(call model_sessions,model_arcs_selftest,bma_tile,$(TILE_NETLIST),tile_spef,,,SS)
	python3 scripts/checks/model_arcs.py worsen --model $(call tile_model,SS) --shift 50 \
	  --out $(MODEL_SELFTEST)/bma_tile_slow_late.lib --pin-file $(MODEL_SELFTEST)/late_pin.txt
	@status=0; python3 scripts/checks/model_arcs.py judge --name model_arcs_selftest --corners SS \
	  --model SS=$(MODEL_SELFTEST)/bma_tile_slow_late.lib --figures SS=$(MODEL_SELFTEST)/SS.txt \
	  --tolerance $(MODEL_ARCS_TOLERANCE_PS) --report $(MODEL_SELFTEST)/report.txt > $(MODEL_SELFTEST)/judge.log || status=$$?; \
	sed 's/^/model_arcs_selftest on the late copy: /' $(MODEL_SELFTEST)/judge.log; pin=$$(cat $(MODEL_SELFTEST)/late_pin.txt); \
	if [ $$status -ne 0 ] && grep -qF "FAIL model_arcs_selftest: SS setup $$pin " $(MODEL_SELFTEST)/judge.log; then \
	  printf 'model_arcs_selftest_pin %s\nmodel_arcs_selftest_shift_ps 50\nmodel_arcs_selftest caught\n' "$$pin" \
	    | tee $(CHECKS)/model_arcs_selftest.txt; \
	else \
	  echo "FAIL model_arcs_selftest: the check ended with status $$status and did not refuse the setup arc of $$pin made 50 ps later"; exit 1; \
	fi
