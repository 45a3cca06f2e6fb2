# Tool commands and their recipes, included by the Makefile.
# The Makefile names steps (synthesize, layout, reference, equivalence,
# simulate); only this file knows which tool runs each of them.

THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# $(call synthesize,TOP,NETLIST,SDC,FILES,LIBS,BLACKBOXES)
# Reports and the stages for the equivalence check go into NETLIST's folder,
# under synth/.
synthesize = $(SYNTH_TOOL) tools/synth.tcl top $(1) netlist $(2) out $(dir $(2))synth sdc $(3) \
  files "$(strip $(4))" libs "$(strip $(5))" blackbox "$(strip $(6))" threads $(THREADS)

# Procs that give the layout stages the tool's own options
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call reference,TOP,OUT_FILE,FILES,LIBS,REMOVED_PORTS,BLACKBOXES)
reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
  $(foreach port,$(5),--remove-port $(port)) $(foreach box,$(6),--blackbox $(box)) \
  --findings $(2).findings --threads $(THREADS) -o $(2) $(3)

# $(call layout,DESIGN,BUILD_DIR,SCRIPT,CORNER)
layout = env FLOW_DESIGN=$(1) FLOW_BUILD=$(2) FLOW_CORNER=$(4) FLOW_THREADS=$(THREADS) \
  $(LAYOUT_TOOL) -exit $(3)

# $(call equivalence_job,FOLDER,TOP,REFERENCE,NETLIST,STAGES,LIBS,REMOVED_PORTS,CONSTANTS,CLOCKS,IGNORED_CELLS)
# Scan ports are taken off the netlist's copy, and the scan enable is held
# at its functional value.
equivalence_job = python3 tools/eqcheck_job.py --folder $(1) --top $(2) \
  --reference $(3) --findings $(3).findings --netlist $(4) --stages $(5) \
  $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
  $(foreach const,$(8),--const $(const)) $(foreach clock,$(9),--clock $(clock)) \
  $(foreach cell,$(10),--ignore-cell $(cell)) --wall 1800 --threads $(THREADS)

# Run in the job's folder; only exit 0 is a proof.
equivalence = $(EQUIV_TOOL) --config job.yaml

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call equivalence_verdict,LOG)
equivalence_verdict = grep -h "Verdict" $(1)
