# release 1.4: the counter change as an ECO on release 1.3's partition

# patched sources
# The release's RTL and bench stay as they are, so that the start databases
# still build from them. The patches of this folder are applied to a copy.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/counter.patch eco/bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv))

$(eval $(call stamp,$(ECO_DIR)/src.sum,$(ECO_SOURCES) $(ECO_PATCHES),patch -p1))

.PHONY: eco-src
eco-src: $(ECO_SRC)/done
$(ECO_SRC)/done: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# synthesis of the changed partition
# The same script and settings as the release's, on the patched copy.
ECO_PART_DIR := $(BUILD)/$(PART)_eco
ECO_PART_RTL := $(addprefix $(ECO_SRC)/,$(PART_RTL))
ECO_PART_ENV := $(PART_ENV) RTL_FILES="$(ECO_PART_RTL)" RESULTS_DIR=$(ECO_PART_DIR) REPORTS_DIR=$(ECO_PART_DIR)/reports

$(eval $(call stamp,$(ECO_PART_DIR)/synth.sum,$(ECO_SRC)/done $(PART_SDC) $(SYNTH_SCRIPT) $(PART_LIBS),$(SYNTHESIZE) $(DONT_USE_CELLS) $(ECO_PART_RTL)))

.PHONY: $(PART)-eco-synth
$(PART)-eco-synth: $(ECO_PART_DIR)/synth.v
$(ECO_PART_DIR)/synth.v: $(ECO_PART_DIR)/synth.sum
	$(call run_synthesis,$(ECO_PART_ENV),$(ECO_PART_DIR),synth)

# the change on release 1.3's routed partition
# The release's own flow builds the start database. The changed cones are
# found by comparing the two syntheses, copied into the database, placed
# with the start cells held, stitched, repaired and routed again; the flow's
# own routing, ECO, hand-off and view stages then finish the partition.
ECO_START := $(PART_DIR)/final.odb
ECO_PATCH := $(ECO_PART_DIR)/eco/patch.tcl
ECO_SCRIPTS := flow/eco/change.tcl flow/eco/settings.tcl
ECO_PART_BACK_ENV := $(PART_BACK_ENV) RTL_FILES="$(ECO_PART_RTL)" RESULTS_DIR=$(ECO_PART_DIR) \
  REPORTS_DIR=$(ECO_PART_DIR)/reports START_DB=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_SETTINGS=flow/eco/settings.tcl

$(ECO_PATCH): $(PART_DIR)/synth.v $(ECO_PART_DIR)/synth.v flow/eco/cones.py $(PART_LEFS) $(PART_LIBS)
	@mkdir -p $(@D)
	python3 flow/eco/cones.py --old $(PART_DIR)/synth.v --new $(ECO_PART_DIR)/synth.v --lef $(PART_LEFS) \
	  --liberty $(PART_LIBS) --patch $@.new --report $(@D)/cones.txt
	mv -f $@.new $@

$(eval $(call stamp,$(ECO_PART_DIR)/grt.sum,$(ECO_START) $(ECO_PATCH) $(ECO_SCRIPTS) $(PART_SDC) $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(ECO_PART_DIR)/route.sum,$(ECO_PART_DIR)/grt.odb $(PART_SDC) flow/common/route.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(ECO_PART_DIR)/eco.sum,$(ECO_PART_DIR)/route.odb $(PART_SDC) flow/common/eco.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT)))
$(eval $(call stamp,$(ECO_PART_DIR)/final.sum,$(ECO_PART_DIR)/eco.odb $(PART_SDC) flow/common/final.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT)))

.PHONY: $(PART)-eco-change $(PART)-eco-route $(PART)-eco-eco $(PART)-eco-final
$(PART)-eco-change: $(ECO_PART_DIR)/grt.odb
$(ECO_PART_DIR)/grt.odb: $(ECO_PART_DIR)/grt.sum
	$(call run_layout,$(ECO_PART_BACK_ENV),$(ECO_PART_DIR),grt,flow/eco/change.tcl)

$(PART)-eco-route: $(ECO_PART_DIR)/route.odb
$(ECO_PART_DIR)/route.odb: $(ECO_PART_DIR)/route.sum
	$(call run_layout,$(ECO_PART_BACK_ENV),$(ECO_PART_DIR),route,flow/common/route.tcl)

$(PART)-eco-eco: $(ECO_PART_DIR)/eco.odb
$(ECO_PART_DIR)/eco.odb: $(ECO_PART_DIR)/eco.sum
	$(call run_layout,$(ECO_PART_BACK_ENV),$(ECO_PART_DIR),eco,flow/common/eco.tcl)

$(PART)-eco-final: $(ECO_PART_DIR)/final.odb
$(ECO_PART_DIR)/final.odb: $(ECO_PART_DIR)/final.sum
	$(call run_layout,$(ECO_PART_BACK_ENV),$(ECO_PART_DIR),final,flow/common/final.tcl)

$(ECO_PART_DIR)/final.def $(ECO_PART_DIR)/final.v: $(ECO_PART_DIR)/final.odb ;

# views and GDS of the changed partition, by the release's own scripts
ECO_PART_VIEWS := $(addprefix $(ECO_PART_DIR)/views/$(PART),.lef _slow.lib _typical.lib _fast.lib \
  _slow.insertion _typical.insertion _fast.insertion)
ECO_PART_VIEW_ENV := $(PART_ENV) RTL_FILES="$(ECO_PART_RTL)" RESULTS_DIR=$(ECO_PART_DIR) REPORTS_DIR=$(ECO_PART_DIR)/reports

$(eval $(call stamp,$(ECO_PART_DIR)/gds.sum,$(ECO_PART_DIR)/final.def flow/common/stream.py $(PART_LEFS) $(CELL_GDS) $(KLAYOUT_TECH),klayout $(GDS_ALLOW_EMPTY)))
$(eval $(call stamp,$(ECO_PART_DIR)/views.sum,$(ECO_PART_DIR)/final.odb $(PART_SDC) flow/common/views.tcl $(PART_SCRIPTS) $(PART_LIBS) $(PART_TYPICAL_LIBS) $(PART_FAST_LIBS),$(LAYOUT)))

.PHONY: $(PART)-eco-gds $(PART)-eco-views
$(PART)-eco-gds: $(ECO_PART_DIR)/final.gds
$(ECO_PART_DIR)/final.gds: $(ECO_PART_DIR)/gds.sum
	klayout -zz -rd design=$(PART) -rd def_file=$(ECO_PART_DIR)/final.def -rd lef_files="$(abspath $(PART_LEFS))" \
	  -rd gds_files="$(CELL_GDS)" -rd tech_file=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd pin_lefs="$(abspath $(PART_MACRO_LEFS))" -rd out_file=$@ \
	  -r flow/common/stream.py 2>&1 | tee $(ECO_PART_DIR)/logs/gds.log

$(PART)-eco-views: $(ECO_PART_VIEWS)
$(ECO_PART_VIEWS) &: $(ECO_PART_DIR)/views.sum
	$(call run_layout,$(ECO_PART_VIEW_ENV) TIMING_VIEWS=1 CORNER=slow,$(ECO_PART_DIR),views_slow,flow/common/views.tcl)
	$(call run_layout,$(ECO_PART_VIEW_ENV) TIMING_VIEWS=1 CORNER=typical LIBERTY_FILES="$(PART_TYPICAL_LIBS)",$(ECO_PART_DIR),views_typical,flow/common/views.tcl)
	$(call run_layout,$(ECO_PART_VIEW_ENV) TIMING_VIEWS=1 CORNER=fast LIBERTY_FILES="$(PART_FAST_LIBS)",$(ECO_PART_DIR),views_fast,flow/common/views.tcl)

# the top with the changed partition
# The top's netlist and layout stay release 1.3's. Its GDS is merged again
# with the changed partition's, and sign-off times it with the new views.
ECO_TOP_DIR := $(BUILD)/$(TOP)_eco
ECO_TOP_LEFS := $(filter-out $(PART_LEF),$(TOP_LEFS)) $(ECO_PART_DIR)/views/$(PART).lef
ECO_TOP_GDS_FILES := $(CELL_GDS) $(ECO_PART_DIR)/final.gds

$(eval $(call stamp,$(ECO_TOP_DIR)/gds.sum,$(TOP_DIR)/final.def flow/common/stream.py $(ECO_TOP_LEFS) $(ECO_TOP_GDS_FILES) $(PART_MACRO_LEFS) $(KLAYOUT_TECH),klayout $(GDS_ALLOW_EMPTY)))

.PHONY: $(TOP)-eco-gds
$(TOP)-eco-gds: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.def
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.sum
	klayout -zz -rd design=$(TOP) -rd def_file=$(TOP_DIR)/final.def -rd lef_files="$(abspath $(ECO_TOP_LEFS))" \
	  -rd gds_files="$(abspath $(ECO_TOP_GDS_FILES))" -rd tech_file=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd pin_lefs="$(abspath $(PART_MACRO_LEFS))" -rd out_file=$@ \
	  -r flow/common/stream.py 2>&1 | tee $(ECO_TOP_DIR)/logs/gds.log

# checks of release 1.4
# The project's checks on the changed partition and release 1.3's top, by
# the release's own scripts. The floorplan check and the flush of the
# stitched netlists stay on the start databases, whose floorplan and scan
# order the change keeps.
ECO_CHECK_DIR := $(BUILD)/eco_checks
ECO_PART_CHAIN_REPORT := $(ECO_PART_DIR)/reports/stitch_chains.txt
ECO_TOP_CHAIN_REPORTS := $(TOP_DIR)/reports/stitch_chains.txt $(foreach offset,0 4 8 12,$(ECO_PART_CHAIN_REPORT):$(offset))

# scan flush of the final netlists, with planted breaks
ECO_SIM_DIR := $(ECO_CHECK_DIR)/scan_flush
ECO_SCAN_FAULT_DIR := $(ECO_SIM_DIR)/faults

.PHONY: eco-scan-sim-final eco-scan-sim-final-faults
eco-scan-sim-final: $(SIM_TIMED_CELLS) $(FLUSH) $(FLUSH_VERDICT) $(ECO_PART_DIR)/final.v $(TOP_DIR)/final.v
	$(call flush_final,$(PART),clk_core,$(ECO_PART_CHAIN_REPORT),$(PART_FINAL_MODELS) $(ECO_PART_DIR)/final.v,$(ECO_SIM_DIR))
	$(call flush_final,$(TOP),clk_core clk_axi,$(ECO_TOP_CHAIN_REPORTS),$(TOP_FINAL_MODELS) $(ECO_PART_DIR)/final.v $(TOP_DIR)/final.v,$(ECO_SIM_DIR))

eco-scan-sim-final-faults: $(SIM_TIMED_CELLS) $(FLUSH) $(FLUSH_VERDICT) $(ECO_PART_DIR)/final.v $(TOP_DIR)/final.v \
  $(wildcard tests/cases/scan_flush/*)
	rm -rf $(ECO_SCAN_FAULT_DIR)
	python3 tests/cases/scan_flush/make_faults.py --part $(ECO_PART_DIR)/final.v --part-chains $(ECO_PART_CHAIN_REPORT) \
	  --top $(TOP_DIR)/final.v --top-chains $(TOP_DIR)/reports/stitch_chains.txt $(ECO_SCAN_FAULT_DIR)
	for fault in $(PART_SCAN_FAULTS); do \
	  if { $(call flush_final,$(PART),clk_core,$(ECO_PART_CHAIN_REPORT),$(PART_FINAL_MODELS) $(ECO_SCAN_FAULT_DIR)/$$fault/$(PART).v,$(ECO_SCAN_FAULT_DIR)/$$fault); } \
	    > $(ECO_SCAN_FAULT_DIR)/$$fault/run.log 2>&1; then echo pass; else echo fail; fi > $(ECO_SCAN_FAULT_DIR)/$$fault/outcome; \
	done
	for fault in $(TOP_SCAN_FAULTS); do \
	  if { $(call flush_final,$(TOP),clk_core clk_axi,$(ECO_TOP_CHAIN_REPORTS),$(TOP_FINAL_MODELS) $(ECO_PART_DIR)/final.v $(ECO_SCAN_FAULT_DIR)/$$fault/$(TOP).v,$(ECO_SCAN_FAULT_DIR)/$$fault); } \
	    > $(ECO_SCAN_FAULT_DIR)/$$fault/run.log 2>&1; then echo pass; else echo fail; fi > $(ECO_SCAN_FAULT_DIR)/$$fault/outcome; \
	done
	tests/cases/scan_flush/run_faults.sh $(ECO_SCAN_FAULT_DIR) $(PART_SCAN_FAULTS) $(TOP_SCAN_FAULTS)

# four-state check on the changed partition's final netlist, whose clock
# tree needs the models with a clock-to-output delay
ECO_XCHECK_DIR := $(ECO_CHECK_DIR)/xcheck
ECO_XCHECK_MODELS := $(SIM_TIMED_CELLS) $(PART_MACROS:%=models/%.v) $(TOP_MACROS:%=models/%.v)

.PHONY: eco-xcheck eco-xcheck-faults
eco-xcheck: $(SIM_TIMED_CELLS) $(ECO_PART_DIR)/final.v $(TOP_DIR)/stitch.odb scripts/xcheck/cmp_top_xcheck.sv
	@mkdir -p $(ECO_XCHECK_DIR)
	$(call run_simulation,$(ECO_XCHECK_MODELS) $(ECO_PART_DIR)/final.v $(TOP_NETLIST) scripts/xcheck/cmp_top_xcheck.sv,cmp_top_xcheck,$(ECO_XCHECK_DIR)/$(TOP).log)
	grep -q '^XCHECK PASS' $(ECO_XCHECK_DIR)/$(TOP).log

eco-xcheck-faults: $(SIM_TIMED_CELLS) $(ECO_PART_DIR)/final.v $(TOP_DIR)/stitch.odb scripts/xcheck/cmp_top_xcheck.sv
	@mkdir -p $(ECO_XCHECK_DIR)
	python3 tests/cases/xcheck/unreset_rvalid.py $(TOP_NETLIST) $(ECO_XCHECK_DIR)/unreset_rvalid.v
	$(call run_simulation,$(ECO_XCHECK_MODELS) $(ECO_PART_DIR)/final.v $(ECO_XCHECK_DIR)/unreset_rvalid.v scripts/xcheck/cmp_top_xcheck.sv,cmp_top_xcheck,$(ECO_XCHECK_DIR)/unreset_rvalid.log) || true
	grep -q 'XCHECK FAIL' $(ECO_XCHECK_DIR)/unreset_rvalid.log
	@echo "caught unreset_rvalid: $$(grep -m1 'unknown control output' $(ECO_XCHECK_DIR)/unreset_rvalid.log)"

# flat timing and the boundary check
ECO_FLAT_DIR := $(ECO_CHECK_DIR)/flat_timing

.PHONY: eco-flat-timing eco-flat-timing-faults
eco-flat-timing: $(FLAT_RUNS:%=$(ECO_FLAT_DIR)/%.txt)
	cat $^
	python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending signoff/pending \
	  --report $(ECO_FLAT_DIR)/boundary.txt $(FLAT_RUNS:%=$(ECO_FLAT_DIR)/%_pins.txt)

eco-flat-timing-faults: $(FLAT_RUNS:%=$(ECO_FLAT_DIR)/%.txt) scripts/flat_timing/boundary.py tests/cases/flat_timing/make_faults.py
	python3 tests/cases/flat_timing/make_faults.py $(ECO_FLAT_DIR) $(ECO_FLAT_DIR)/faults signoff/pending
	! python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending signoff/pending \
	  --report $(ECO_FLAT_DIR)/faults/late_pattern.txt $(FLAT_RUNS:%=$(ECO_FLAT_DIR)/faults/late_pattern/%_pins.txt) > /dev/null
	grep '^FAIL boundary/u_part1/pat_\*/input/max' $(ECO_FLAT_DIR)/faults/late_pattern.txt
	! python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending signoff/pending \
	  --report $(ECO_FLAT_DIR)/faults/unparsed.txt $(FLAT_RUNS:%=$(ECO_FLAT_DIR)/faults/unparsed/%_pins.txt) 2> $(ECO_FLAT_DIR)/faults/unparsed.log
	grep 'unparsed line' $(ECO_FLAT_DIR)/faults/unparsed.log
	! python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending $(ECO_FLAT_DIR)/faults/stale_pending \
	  --report $(ECO_FLAT_DIR)/faults/stale_pending.txt $(FLAT_RUNS:%=$(ECO_FLAT_DIR)/%_pins.txt) > /dev/null
	grep '^FAIL pending row with nothing failing' $(ECO_FLAT_DIR)/faults/stale_pending.txt

$(ECO_FLAT_DIR)/%.txt: $(ECO_PART_DIR)/final.odb $(TOP_DIR)/final.odb scripts/flat_timing/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@.new \
	  LEF_FILES="$(FLAT_LEFS)" LIBERTY_FILES="$(call flat_libs,$(word 2,$(subst _, ,$*)))" \
	  PART_NETLIST=$(ECO_PART_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v SDC_FILE=$(TOP_SDC) \
	  PART_SPEF=$(ECO_PART_DIR)/final_$(word 2,$(subst _, ,$*)).spef TOP_SPEF=$(TOP_DIR)/final_$(word 2,$(subst _, ,$*)).spef \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/flat_timing/flat_timing.tcl > $(ECO_FLAT_DIR)/$*.log 2>&1
	mv -f $@.new $@

# hold buffers and cells by class
.PHONY: eco-hold-classes eco-hold-classes-faults eco-cell-classes
eco-hold-classes: $(ECO_PART_DIR)/final.odb $(TOP_DIR)/final.odb scripts/hold_classes/hold_classes.tcl
	rm -f $(ECO_PART_DIR)/reports/hold_classes.txt
	DB_FILE=$(ECO_PART_DIR)/final.odb PARTITION_MASTER=$(PART) \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/hold_classes/hold_classes.tcl > $(ECO_PART_DIR)/reports/hold_classes.log 2>&1
	grep -E '^ *[0-9]+  ' $(ECO_PART_DIR)/reports/hold_classes.log | tee $(ECO_PART_DIR)/reports/hold_classes.txt

eco-hold-classes-faults: $(ECO_PART_DIR)/final.odb $(TOP_DIR)/final.odb scripts/hold_classes/hold_classes.tcl \
  $(wildcard tests/cases/hold_classes/*)
	PART=$(PART) PART_DB=$(ECO_PART_DIR)/final.odb TOP_DB=$(TOP_DIR)/final.odb \
	  tests/cases/hold_classes/run_faults.sh $(ECO_CHECK_DIR)/hold_classes/faults $(LAYOUT) -threads $(THREADS) -exit

eco-cell-classes: $(ECO_PART_DIR)/final.def $(TOP_DIR)/final.def scripts/cell_classes/cell_classes.py
	@mkdir -p $(ECO_TOP_DIR)/reports
	python3 scripts/cell_classes/cell_classes.py --part $(ECO_PART_DIR)/final.def --top $(TOP_DIR)/final.def \
	  --lef $(CELL_LEFS) | tee $(ECO_TOP_DIR)/reports/cell_classes.txt

# targets that sign-off does not measure
ECO_TARGETS_DIR := $(ECO_CHECK_DIR)/targets

.PHONY: eco-check-targets eco-check-targets-faults
eco-check-targets: $(ECO_PART_DIR)/final.odb $(TOP_DIR)/final.odb scripts/targets/targets.py
	python3 scripts/targets/targets.py --netlist $(ECO_PART_DIR)/final.v --netlist $(TOP_DIR)/final.v \
	  --top-def $(TOP_DIR)/final.def

eco-check-targets-faults: $(ECO_PART_DIR)/final.odb $(TOP_DIR)/final.odb scripts/targets/targets.py tests/cases/targets/make_faults.py
	@mkdir -p $(ECO_TARGETS_DIR)
	python3 tests/cases/targets/make_faults.py $(ECO_PART_DIR)/final.v $(TOP_DIR)/final.def $(ECO_TARGETS_DIR)
	! python3 scripts/targets/targets.py --netlist $(ECO_TARGETS_DIR)/all_slvt.v --top-def $(TOP_DIR)/final.def \
	  > $(ECO_TARGETS_DIR)/all_slvt.log
	grep -q '^FAIL slvt_share' $(ECO_TARGETS_DIR)/all_slvt.log
	! python3 scripts/targets/targets.py --netlist $(ECO_PART_DIR)/final.v --top-def $(ECO_TARGETS_DIR)/keepout_wire.def \
	  > $(ECO_TARGETS_DIR)/keepout_wire.log
	grep -q '^FAIL keepout_m7_wires' $(ECO_TARGETS_DIR)/keepout_wire.log
	@grep -h '^FAIL' $(ECO_TARGETS_DIR)/all_slvt.log $(ECO_TARGETS_DIR)/keepout_wire.log

# equivalence of the changed partition's final netlist with the patched RTL
ECO_PART_EQUIVALENCE_ENV := $(ECO_PART_ENV) THREADS=$(EQUIVALENCE_THREADS) PHYSICAL_CELLS="$(PHYSICAL_CELLS)"

.PHONY: $(PART)-eco-equivalence $(PART)-eco-equivalence-faults
$(PART)-eco-equivalence: $(ECO_PART_DIR)/final.odb
	@mkdir -p $(EQUIVALENCE_DIR)/$(PART)_eco
	$(call run_equivalence,$(ECO_PART_EQUIVALENCE_ENV),$(EQUIVALENCE_DIR)/$(PART)_eco,$(ECO_PART_DIR)/final.v,clk_core,$(ECO_PART_DIR)/synth_stages)

$(PART)-eco-equivalence-faults: $(ECO_PART_DIR)/final.odb $(EQUIVALENCE_FAULT)
	@mkdir -p $(EQUIVALENCE_DIR)/$(PART)_eco-faults
	python3 $(EQUIVALENCE_FAULT) $(ECO_PART_DIR)/final.v $(EQUIVALENCE_DIR)/$(PART)_eco-faults/and_to_or.v --register 'fail_q['
	! $(call run_equivalence,$(ECO_PART_EQUIVALENCE_ENV),$(EQUIVALENCE_DIR)/$(PART)_eco-faults,$(EQUIVALENCE_DIR)/$(PART)_eco-faults/and_to_or.v,clk_core,$(ECO_PART_DIR)/synth_stages) \
	  > $(EQUIVALENCE_DIR)/$(PART)_eco-faults/and_to_or.log
	grep -q '^verdict NOT-EQUIVALENT' $(EQUIVALENCE_DIR)/$(PART)_eco-faults/and_to_or.log
	@grep -E '^(verdict|run time|  differs at)' $(EQUIVALENCE_DIR)/$(PART)_eco-faults/and_to_or.log

# the changed partition's views against its layout
ECO_VIEW_CHECK_ENV := DESIGN=$(PART) NETLIST=$(ECO_PART_DIR)/final.v DB_FILE=$(ECO_PART_DIR)/final.odb \
  DEF_FILE=$(ECO_PART_DIR)/final.def SPEF_STEM=$(ECO_PART_DIR)/final SDC_FILE=$(PART_SDC) \
  SIGNOFF_MODE=$(VIEW_CHECK_MODE) TIMING_VIEWS=1 CORNERS="$(VIEW_CHECK_CORNERS)" TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
  SLOW_LIBERTY_FILES="$(PART_LIBS)" TYPICAL_LIBERTY_FILES="$(PART_TYPICAL_LIBS)" FAST_LIBERTY_FILES="$(PART_FAST_LIBS)"

.PHONY: eco-view-check eco-view-check-faults
eco-view-check: $(ECO_PART_VIEWS) $(ECO_PART_DIR)/final.odb
	$(ECO_VIEW_CHECK_ENV) scripts/view_check/run.sh $(ECO_CHECK_DIR)/view_check/views $(ECO_PART_DIR)/views $(VIEW_CHECK_COMMAND)

eco-view-check-faults: $(ECO_PART_VIEWS)
	python3 tests/cases/views/make_faults.py $(ECO_PART_DIR)/views $(PART) $(ECO_CHECK_DIR)/view_check/faults
	$(ECO_VIEW_CHECK_ENV) tests/cases/views/run_faults.sh $(ECO_CHECK_DIR)/view_check/faults $(ECO_PART_DIR)/views $(VIEW_CHECK_COMMAND)

# hand-off views of release 1.4
ECO_HANDOFF_DIR := $(BUILD)/handoff_eco

.PHONY: eco-handoff
eco-handoff: $(PART)-eco-gds $(PART)-eco-views $(TOP)-eco-gds eco-flat-timing eco-view-check
	@mkdir -p $(ECO_HANDOFF_DIR)/$(PART) $(ECO_HANDOFF_DIR)/$(TOP) $(ECO_HANDOFF_DIR)/reports
	cp $(ECO_PART_DIR)/final.gds $(ECO_HANDOFF_DIR)/$(PART)/$(PART).gds
	cp $(ECO_PART_DIR)/views/$(PART).lef $(ECO_HANDOFF_DIR)/$(PART)/$(PART).lef
	cp $(ECO_PART_DIR)/final.v $(ECO_HANDOFF_DIR)/$(PART)/$(PART).v
	cp $(PART_SDC) $(ECO_HANDOFF_DIR)/$(PART)/$(PART).sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(ECO_PART_DIR)/views/$(PART)_$$corner.lib $(ECO_HANDOFF_DIR)/$(PART)/; \
	  cp $(ECO_PART_DIR)/final_$$corner.spef $(ECO_HANDOFF_DIR)/$(PART)/$(PART)_$$corner.spef; \
	  cp $(TOP_DIR)/final_$$corner.spef $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP)_$$corner.spef; \
	done
	cp $(ECO_TOP_DIR)/final.gds $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).gds
	cp $(TOP_DIR)/final.v $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).v
	cp $(TOP_SDC) $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).sdc
	cp signoff/$(PART).budget.toml doc/budgets.rst $(ECO_HANDOFF_DIR)/reports/
	cp $(ECO_FLAT_DIR)/*.txt $(ECO_HANDOFF_DIR)/reports/
	cp -r $(ECO_CHECK_DIR)/view_check/views $(ECO_HANDOFF_DIR)/reports/view_check
	ls -l $(ECO_HANDOFF_DIR)/$(PART) $(ECO_HANDOFF_DIR)/$(TOP) $(ECO_HANDOFF_DIR)/reports

# The top's layout is release 1.3's, copied so that the frozen check can
# hold it to its start.
$(ECO_TOP_DIR)/final.def: $(TOP_DIR)/final.def
	@mkdir -p $(@D)
	cp $< $@

# The top's layout of release 1.4 must be release 1.3's, byte for byte, and
# a copy with one coordinate moved must fail.
.PHONY: eco-top-unchanged eco-top-unchanged-faults
eco-top-unchanged: $(ECO_TOP_DIR)/final.def $(TOP_DIR)/final.def
	cmp $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def
	@echo "top layout unchanged: $$(sha256sum < $(ECO_TOP_DIR)/final.def | cut -c1-16)"

eco-top-unchanged-faults: $(ECO_TOP_DIR)/final.def $(TOP_DIR)/final.def tests/cases/eco/move_cell.py
	@mkdir -p $(ECO_CHECK_DIR)/top_unchanged
	python3 tests/cases/eco/move_cell.py $(ECO_TOP_DIR)/final.def $(ECO_CHECK_DIR)/top_unchanged/moved.def
	! cmp $(TOP_DIR)/final.def $(ECO_CHECK_DIR)/top_unchanged/moved.def
	@echo "caught moved_cell"

# release 1.4's bench on release 1.3's RTL
# The two runs that hold the new tests must fail and every other run must
# pass. The same step on release 1.4's RTL, where nothing fails, must fail.
ECO_START_BENCH_DIR := $(ECO_CHECK_DIR)/bench_on_start

.PHONY: eco-bench-on-start eco-bench-on-start-faults
eco-bench-on-start: $(ECO_SRC)/done scripts/eco/bench_on_start.sh
	scripts/eco/bench_on_start.sh signoff/$(PART)_bench_start.toml $(ECO_START_BENCH_DIR)

eco-bench-on-start-faults: $(ECO_SRC)/done scripts/eco/bench_on_start.sh
	! scripts/eco/bench_on_start.sh signoff/$(PART)_eco.toml $(ECO_START_BENCH_DIR)/faults
	@echo "caught patched_rtl: $$(grep -m1 '^PASS  bench' $(ECO_START_BENCH_DIR)/faults/signoff.log)"

# pictures of the changed partition: routed, and its new cells alone
.PHONY: $(PART)-eco-pictures
$(PART)-eco-pictures: $(ECO_PART_DIR)/final.def $(PART_DIR)/final.def flow/common/picture.tcl flow/eco/new_cells_def.py
	$(PART_ENV) PICTURE_DEF=$(ECO_PART_DIR)/final.def PICTURE_PNG=$(ECO_PART_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(ECO_PART_DIR)/logs/final_picture.log 2>&1
	python3 flow/eco/new_cells_def.py $(PART_DIR)/final.def $(ECO_PART_DIR)/final.def $(ECO_PART_DIR)/new_cells.def
	$(PART_ENV) PICTURE_DEF=$(ECO_PART_DIR)/new_cells.def PICTURE_PNG=$(ECO_PART_DIR)/new_cells.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(ECO_PART_DIR)/logs/new_cells_picture.log 2>&1
