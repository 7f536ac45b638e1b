# Each step of the top gets the settings of its design as environment, $(1).

# synthesis, the partition as a black box
TOP_SYNTH_SCRIPT := tools/synth_top.tcl

define run_top_synthesis
$(1) $(SYNTHESIZE) --run-record $(2)/logs/$(3).run.json $(TOP_SYNTH_SCRIPT) 2>&1 | tee $(2)/logs/$(3).log
endef

# layout, at the top's own thread count
define run_top_layout
$(1) STAGE=$(3) LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT) -threads $(TOP_THREADS) -exit $(4) 2>&1 | tee $(2)/logs/$(3).log
endef
