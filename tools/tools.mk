# Each step gets the settings of its design as environment, $(1).

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE := gatesyn

define run_synthesis
$(1) $(SYNTHESIZE) --run-record $(2)/logs/$(3).run.json $(SYNTH_SCRIPT) 2>&1 | tee $(2)/logs/$(3).log
endef

# layout
# Every stage is an OpenROAD script of flow/. --no-guess stops a stage at a
# constraint that matches nothing, and the hook names the checks by which it ends.
LAYOUT := laypnr --no-guess
LAYOUT_HOOK := tools/layout_checks.tcl

define run_layout
$(1) STAGE=$(3) LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT) -threads $(THREADS) -exit $(4) 2>&1 | tee $(2)/logs/$(3).log
endef

# equivalence of a layout netlist with the RTL, $(5) the synthesis stages
# where they are not in the run's own folder
define run_equivalence
$(1) tools/equivalence.sh $(2) $(3) "$(4)" $(5)
endef

# gate-level simulation, with the cell models' timing off
SIMULATE := poppy sim

define run_simulation
$(SIMULATE) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(2) $(1) 2>&1 | tee $(3)
endef
