SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
BUILD ?= build

# One layout serves both grades. The flow closes it at the 900 ps grade, and
# each grade is then signed off on it with its own constraints and limits.
FLOW_GRADE := 900
GRADES := 1000 900
TOP_FINAL_DIR = $(TOP_DIR)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff

include tools/tools.mk

.PHONY: all ci-flow equivalence FORCE
all: ci-flow

# kit
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SLOW_CELL_LIBS := \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS := \
  $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops without a scan twin (DFFHQx4, the falling-edge and reset flops) and
# latches are barred, so that every register can take a mux-D scan flop.
# The SLVT cells are barred from synthesis and repair; the ECO gives them to
# cells by slack alone.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL

# macro abstracts
# The kit's abstract of fakeregfile_128x64 starts its M4 supply stripes 24 nm
# from its signal pins, inside M4's end-of-line spacing, so that no wire
# reaches those pins clean. The layout reads a copy with the stripes set back
# to 96 nm, as the fakeram7 abstracts have them.
MACRO_VIEW_DIR := $(BUILD)/macros
MENDED_MACROS := fakeregfile_128x64
macro_lef = $(if $(filter $(1),$(MENDED_MACROS)),$(MACRO_VIEW_DIR)/$(1).lef,$(LEF_DIR)/$(1).lef)

$(MACRO_VIEW_DIR)/fakeregfile_128x64.lef: $(LEF_DIR)/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	awk '/^  PIN (VDD|VSS)$$/ { supply = 1 } /^  END (VDD|VSS)$$/ { supply = 0 } supply { sub(/RECT 0\.048 /, "RECT 0.096 ") } { print }' $< > $@

# A stage reruns when the content of its inputs or its command changes, not
# their dates. The stamp holds the sums and is rewritten only when they differ.
# $(1) stamp, $(2) inputs, $(3) settings
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# partition
PART := cmp_part
PART_DIR := $(BUILD)/$(PART)
PART_MACROS := fakeram7_64x256 fakeregfile_128x64
PART_RTL ?= rtl/common/cmp_pkg.sv $(filter-out rtl/common/cmp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/part/*.sv))
PART_SDC ?= constraints/$(PART).sdc
PART_LIBS := $(SLOW_CELL_LIBS) $(PART_MACROS:%=$(LIB_DIR)/%.lib)
PART_MACRO_LEFS := $(foreach macro,$(PART_MACROS),$(call macro_lef,$(macro)))
PART_LEFS := $(CELL_LEFS) $(PART_MACRO_LEFS)
PART_SCRIPTS := $(addprefix flow/common/,setup.tcl kit.tcl checks.tcl constraints.tcl spares.tcl) $(wildcard flow/$(PART)/*.tcl) \
  flow/$(PART)/east_pins.txt $(LAYOUT_HOOK)
PART_CHAINS := clk_core:0 clk_core:1 clk_core:2 clk_core:3
PART_ENV := DESIGN=$(PART) DESIGN_DIR=flow/$(PART) COMMON_DIR=flow/common \
  RESULTS_DIR=$(PART_DIR) REPORTS_DIR=$(PART_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
  RTL_FILES="$(PART_RTL)" SDC_FILE=$(PART_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  LIBERTY_FILES="$(PART_LIBS)" LEF_FILES="$(PART_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
  GRADE=$(FLOW_GRADE)

$(eval $(call stamp,$(PART_DIR)/synth.sum,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) $(PART_LIBS),$(SYNTHESIZE) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/floorplan.sum,$(PART_DIR)/synth.v $(PART_SDC) flow/common/floorplan.tcl $(PART_SCRIPTS) $(PART_LEFS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/scan.sum,$(PART_DIR)/floorplan.odb $(PART_SDC) flow/common/scan.tcl $(PART_SCRIPTS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/place.sum,$(PART_DIR)/scan.odb $(PART_SDC) flow/common/place.tcl $(PART_SCRIPTS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/stitch.sum,$(PART_DIR)/place.odb $(PART_SDC) flow/common/stitch.tcl $(PART_SCRIPTS),$(LAYOUT) $(DONT_USE_CELLS) $(PART_CHAINS)))

# back end, timed at the slow and fast corners
PART_FAST_LIBS := $(FAST_CELL_LIBS) $(PART_MACROS:%=$(LIB_DIR)/%.lib)
PART_TYPICAL_LIBS := $(TYPICAL_CELL_LIBS) $(PART_MACROS:%=$(LIB_DIR)/%.lib)
PART_BACK_SCRIPTS := $(PART_SCRIPTS) flow/common/corners.tcl flow/common/report.tcl flow/common/extract.tcl
PART_BACK_ENV := $(PART_ENV) FAST_LIBERTY_FILES="$(PART_FAST_LIBS)"
# timing views of each grade, in views/ for 1,000 ps and views_g900/ for 900 ps
grade_views = $(PART_DIR)/views$(if $(filter 900,$(1)),_g900)
PART_VIEWS := $(foreach grade,$(GRADES),$(addprefix $(call grade_views,$(grade))/$(PART), \
  .lef _slow.lib _typical.lib _fast.lib _slow.insertion _typical.insertion _fast.insertion))

# The fake macros have no layout of their own and stay empty in the GDS.
GDS_ALLOW_EMPTY := fake.*

$(eval $(call stamp,$(PART_DIR)/cts.sum,$(PART_DIR)/stitch.odb $(PART_SDC) flow/common/cts.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/grt.sum,$(PART_DIR)/cts.odb $(PART_SDC) flow/common/global_route.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/route.sum,$(PART_DIR)/grt.odb $(PART_SDC) flow/common/route.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(PART_DIR)/eco.sum,$(PART_DIR)/route.odb $(PART_SDC) flow/common/eco.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT)))
$(eval $(call stamp,$(PART_DIR)/final.sum,$(PART_DIR)/eco.odb $(PART_SDC) flow/common/final.tcl $(PART_BACK_SCRIPTS) $(PART_FAST_LIBS),$(LAYOUT)))
$(eval $(call stamp,$(PART_DIR)/gds.sum,$(PART_DIR)/final.def flow/common/stream.py $(PART_LEFS) $(CELL_GDS) $(KLAYOUT_TECH),klayout $(GDS_ALLOW_EMPTY)))
$(eval $(call stamp,$(PART_DIR)/views.sum,$(PART_DIR)/final.odb $(PART_SDC) flow/common/views.tcl $(PART_SCRIPTS) $(PART_LIBS) $(PART_TYPICAL_LIBS) $(PART_FAST_LIBS),$(LAYOUT) $(GRADES)))

# synthesis
.PHONY: $(PART)-synth
$(PART)-synth: $(PART_DIR)/synth.v
$(PART_DIR)/synth.v: $(PART_DIR)/synth.sum
	$(call run_synthesis,$(PART_ENV),$(PART_DIR),synth)

# floorplan with macros, pins, taps and power grid
.PHONY: $(PART)-floorplan
$(PART)-floorplan: $(PART_DIR)/floorplan.odb
$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.sum
	$(call run_layout,$(PART_ENV),$(PART_DIR),floorplan,flow/common/floorplan.tcl)

# scan swap
.PHONY: $(PART)-scan
$(PART)-scan: $(PART_DIR)/scan.odb
$(PART_DIR)/scan.odb: $(PART_DIR)/scan.sum
	$(call run_layout,$(PART_ENV),$(PART_DIR),scan,flow/common/scan.tcl)

# global placement
.PHONY: $(PART)-place
$(PART)-place: $(PART_DIR)/place.odb
$(PART_DIR)/place.odb: $(PART_DIR)/place.sum
	$(call run_layout,$(PART_ENV),$(PART_DIR),place,flow/common/place.tcl)

# scan chains stitched by location
.PHONY: $(PART)-stitch
$(PART)-stitch: $(PART_DIR)/stitch.odb
$(PART_DIR)/stitch.odb: $(PART_DIR)/stitch.sum
	$(call run_layout,$(PART_ENV) SCAN_CHAINS="$(PART_CHAINS)",$(PART_DIR),stitch,flow/common/stitch.tcl)

# clock tree, with the macros on an early branch
.PHONY: $(PART)-cts
$(PART)-cts: $(PART_DIR)/cts.odb
$(PART_DIR)/cts.odb: $(PART_DIR)/cts.sum
	$(call run_layout,$(PART_BACK_ENV),$(PART_DIR),cts,flow/common/cts.tcl)

# global route and repair on the routes
.PHONY: $(PART)-grt
$(PART)-grt: $(PART_DIR)/grt.odb
$(PART_DIR)/grt.odb: $(PART_DIR)/grt.sum
	$(call run_layout,$(PART_BACK_ENV),$(PART_DIR),grt,flow/common/global_route.tcl)

# fill and detailed route
.PHONY: $(PART)-route
$(PART)-route: $(PART_DIR)/route.odb
$(PART_DIR)/route.odb: $(PART_DIR)/route.sum
	$(call run_layout,$(PART_BACK_ENV),$(PART_DIR),route,flow/common/route.tcl)

# hold mended on the routed database
.PHONY: $(PART)-eco
$(PART)-eco: $(PART_DIR)/eco.odb
$(PART_DIR)/eco.odb: $(PART_DIR)/eco.sum
	$(call run_layout,$(PART_BACK_ENV),$(PART_DIR),eco,flow/common/eco.tcl)

# hand-off: database, DEF, netlist and parasitics of each corner
.PHONY: $(PART)-final
$(PART)-final: $(PART_DIR)/final.odb
$(PART_DIR)/final.odb: $(PART_DIR)/final.sum
	$(call run_layout,$(PART_BACK_ENV),$(PART_DIR),final,flow/common/final.tcl)

$(PART_DIR)/final.def $(PART_DIR)/final.v: $(PART_DIR)/final.odb ;

# GDS, with the kit's cells as instances
.PHONY: $(PART)-gds
$(PART)-gds: $(PART_DIR)/final.gds
$(PART_DIR)/final.gds: $(PART_DIR)/gds.sum
	klayout -zz -rd design=$(PART) -rd def_file=$(PART_DIR)/final.def -rd lef_files="$(abspath $(PART_LEFS))" \
	  -rd gds_files="$(CELL_GDS)" -rd tech_file=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd pin_lefs="$(abspath $(PART_MACRO_LEFS))" -rd out_file=$@ \
	  -r flow/common/stream.py 2>&1 | tee $(PART_DIR)/logs/gds.log

# views for the top: abstract, and timing at each corner and grade in a
# session of its own
.PHONY: $(PART)-views
$(PART)-views: $(PART_VIEWS)
$(PART_VIEWS) &: $(PART_DIR)/views.sum
	$(call run_layout,$(PART_ENV) GRADE=1000 VIEWS_DIR=$(call grade_views,1000) TIMING_VIEWS=1 CORNER=slow,$(PART_DIR),views_slow_1000,flow/common/views.tcl)
	$(call run_layout,$(PART_ENV) GRADE=1000 VIEWS_DIR=$(call grade_views,1000) TIMING_VIEWS=1 CORNER=typical LIBERTY_FILES="$(PART_TYPICAL_LIBS)",$(PART_DIR),views_typical_1000,flow/common/views.tcl)
	$(call run_layout,$(PART_ENV) GRADE=1000 VIEWS_DIR=$(call grade_views,1000) TIMING_VIEWS=1 CORNER=fast LIBERTY_FILES="$(PART_FAST_LIBS)",$(PART_DIR),views_fast_1000,flow/common/views.tcl)
	$(call run_layout,$(PART_ENV) GRADE=900 VIEWS_DIR=$(call grade_views,900) TIMING_VIEWS=1 CORNER=slow,$(PART_DIR),views_slow_900,flow/common/views.tcl)
	$(call run_layout,$(PART_ENV) GRADE=900 VIEWS_DIR=$(call grade_views,900) TIMING_VIEWS=1 CORNER=typical LIBERTY_FILES="$(PART_TYPICAL_LIBS)",$(PART_DIR),views_typical_900,flow/common/views.tcl)
	$(call run_layout,$(PART_ENV) GRADE=900 VIEWS_DIR=$(call grade_views,900) TIMING_VIEWS=1 CORNER=fast LIBERTY_FILES="$(PART_FAST_LIBS)",$(PART_DIR),views_fast_900,flow/common/views.tcl)

# picture of the placed partition
.PHONY: $(PART)-picture
$(PART)-picture: $(PART_DIR)/place.png
$(PART_DIR)/place.png: $(PART_DIR)/place.odb flow/common/picture.tcl
	$(PART_ENV) PICTURE_DEF=$(PART_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1

# picture of the routed partition
.PHONY: $(PART)-route-picture
$(PART)-route-picture: $(PART_DIR)/final.png
$(PART_DIR)/final.png: $(PART_DIR)/final.def flow/common/picture.tcl
	$(PART_ENV) PICTURE_DEF=$(PART_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/common/picture.tcl > $(PART_DIR)/logs/final_picture.log 2>&1

# continuous integration
# CI places and stitches the partition and then proves its last netlist equal
# to the RTL.
ci-flow: $(PART_DIR)/stitch.odb

equivalence: $(PART_DIR)/stitch.odb
	$(call run_equivalence,$(PART_ENV),$(PART_DIR),$(PART_DIR)/stitch.v,clk_core)

.PHONY: clean-$(PART)
clean-$(PART):
	rm -rf $(PART_DIR)

# top level, kept with its layout scripts
-include flow/cmp_top/top.mk

# scan shift simulation
# Every chain of both levels is flushed on the stitched netlists, and again on
# the final netlists. The kit's cell models are of the RVT cells alone, so the
# LVT names are given to a copy, and the SLVT names to a copy of the logic
# cells, since no register is given SLVT.
SIM_DIR := $(BUILD)/scan_flush
SIM_THREADS ?= 4
SIM_CELLS := $(SIM_DIR)/cells_lvt.v
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
FLUSH := scripts/scan_flush/flush.py
PART_NETLIST ?= $(PART_DIR)/stitch.v
TOP_NETLIST ?= $(TOP_DIR)/stitch.v
PART_CHAIN_REPORT := $(PART_DIR)/reports/stitch_chains.txt

$(SIM_CELLS): $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@
	awk '/^module /{copy = $$2 !~ /^(DFF|SDF|DHL|DLL|ICG)/} copy {print} /^endmodule/{copy = 0}' $^ \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' >> $@

.PHONY: scan-sim
scan-sim: $(SIM_CELLS) $(FLUSH) $(PART_DIR)/stitch.odb $(TOP_DIR)/stitch.odb
	python3 $(FLUSH) --top $(PART) --netlist $(PART_NETLIST) --clock clk_core \
	  --chains $(PART_CHAIN_REPORT) -o $(SIM_DIR)/$(PART)_flush.sv
	$(call run_simulation,$(SIM_CELLS) $(PART_MACROS:%=models/%.v) $(PART_NETLIST) $(SIM_DIR)/$(PART)_flush.sv,scan_flush_tb,$(SIM_DIR)/$(PART).log)
	python3 $(FLUSH) --top $(TOP) --netlist $(TOP_NETLIST) --clock clk_core --clock clk_axi \
	  --chains $(TOP_DIR)/reports/stitch_chains.txt $(foreach offset,0 4 8 12,--chains $(PART_CHAIN_REPORT):$(offset)) \
	  -o $(SIM_DIR)/$(TOP)_flush.sv
	$(call run_simulation,$(SIM_CELLS) $(PART_MACROS:%=models/%.v) $(TOP_MACROS:%=models/%.v) $(PART_NETLIST) $(TOP_NETLIST) $(SIM_DIR)/$(TOP)_flush.sv,scan_flush_tb,$(SIM_DIR)/$(TOP).log)

# The final netlists' clocks pass clock tree buffers and clock gates, so their
# flush runs on a copy of the models in which the registers have a clock-to-Q
# delay. A level passes only when every chain of its reports passes at its
# length.
SIM_FINAL_DIR := $(SIM_DIR)/final
SIM_TIMED_CELLS := $(SIM_FINAL_DIR)/cells_lvt_timed.v
TIMED_CELLS := scripts/scan_flush/timed_cells.py
FLUSH_VERDICT := scripts/scan_flush/verdict.py
TOP_CHAIN_REPORTS := $(TOP_FINAL_DIR)/reports/stitch_chains.txt $(foreach offset,0 4 8 12,$(PART_CHAIN_REPORT):$(offset))
PART_FINAL_MODELS := $(SIM_TIMED_CELLS) $(PART_MACROS:%=models/%.v)
TOP_FINAL_MODELS := $(PART_FINAL_MODELS) $(TOP_MACROS:%=models/%.v)

$(SIM_TIMED_CELLS): $(SIM_CELLS) $(TIMED_CELLS)
	@mkdir -p $(@D)
	python3 $(TIMED_CELLS) $< $@

# $(1) design, $(2) clocks, $(3) chain reports, $(4) models and netlists with
# the design's own last, $(5) folder of the bench and log
flush_final = mkdir -p $(5) \
  && python3 $(FLUSH) --top $(1) --netlist $(lastword $(4)) $(2:%=--clock %) $(3:%=--chains %) -o $(5)/$(1)_flush.sv \
  && { simulated=0; TIMEFORMAT='$(1): simulated in %1R s'; \
       time $(call run_simulation,$(4) $(5)/$(1)_flush.sv,scan_flush_tb,$(5)/$(1).log) || simulated=$$?; \
       python3 $(FLUSH_VERDICT) --design $(1) --log $(5)/$(1).log $(3:%=--chains %) && [ $$simulated -eq 0 ]; }

.PHONY: scan-sim-final $(PART)-scan-sim-final $(TOP)-scan-sim-final scan-sim-final-faults
scan-sim-final: $(PART)-scan-sim-final $(TOP)-scan-sim-final

$(PART)-scan-sim-final: $(SIM_TIMED_CELLS) $(FLUSH) $(FLUSH_VERDICT) $(PART_DIR)/final.v
	$(call flush_final,$(PART),clk_core,$(PART_CHAIN_REPORT),$(PART_FINAL_MODELS) $(PART_DIR)/final.v,$(SIM_FINAL_DIR))

$(TOP)-scan-sim-final: $(SIM_TIMED_CELLS) $(FLUSH) $(FLUSH_VERDICT) $(PART_DIR)/final.v $(TOP_FINAL_DIR)/final.v
	$(call flush_final,$(TOP),clk_core clk_axi,$(TOP_CHAIN_REPORTS),$(TOP_FINAL_MODELS) $(PART_DIR)/final.v $(TOP_FINAL_DIR)/final.v,$(SIM_FINAL_DIR))

# Each planted break must fail its level's flush with a message that names
# the broken chain.
SCAN_FAULT_DIR := $(SIM_FINAL_DIR)/faults
PART_SCAN_FAULTS := part_si_tied part_gate_closed
TOP_SCAN_FAULTS := top_links_swapped top_axi_si_tied top_output_open

scan-sim-final-faults: $(SIM_TIMED_CELLS) $(FLUSH) $(FLUSH_VERDICT) $(PART_DIR)/final.v $(TOP_FINAL_DIR)/final.v \
  $(wildcard tests/cases/scan_flush/*)
	rm -rf $(SCAN_FAULT_DIR)
	python3 tests/cases/scan_flush/make_faults.py --part $(PART_DIR)/final.v --part-chains $(PART_CHAIN_REPORT) \
	  --top $(TOP_FINAL_DIR)/final.v --top-chains $(TOP_FINAL_DIR)/reports/stitch_chains.txt $(SCAN_FAULT_DIR)
	for fault in $(PART_SCAN_FAULTS); do \
	  if { $(call flush_final,$(PART),clk_core,$(PART_CHAIN_REPORT),$(PART_FINAL_MODELS) $(SCAN_FAULT_DIR)/$$fault/$(PART).v,$(SCAN_FAULT_DIR)/$$fault); } \
	    > $(SCAN_FAULT_DIR)/$$fault/run.log 2>&1; then echo pass; else echo fail; fi > $(SCAN_FAULT_DIR)/$$fault/outcome; \
	done
	for fault in $(TOP_SCAN_FAULTS); do \
	  if { $(call flush_final,$(TOP),clk_core clk_axi,$(TOP_CHAIN_REPORTS),$(TOP_FINAL_MODELS) $(PART_DIR)/final.v $(SCAN_FAULT_DIR)/$$fault/$(TOP).v,$(SCAN_FAULT_DIR)/$$fault); } \
	    > $(SCAN_FAULT_DIR)/$$fault/run.log 2>&1; then echo pass; else echo fail; fi > $(SCAN_FAULT_DIR)/$$fault/outcome; \
	done
	tests/cases/scan_flush/run_faults.sh $(SCAN_FAULT_DIR) $(PART_SCAN_FAULTS) $(TOP_SCAN_FAULTS)

# floorplan and scan targets
# Each level's placed design and the flow's settings are held to the
# specification's floorplan and scan targets, and planted faults must fail.
FLOORPLAN_CHECK := scripts/floorplan_check/floorplan_check.tcl
FLOORPLAN_CHECK_DIR := $(BUILD)/floorplan_check
FLOORPLAN_CHECK_THREADS ?= 4
PART_SETTINGS ?= flow/$(PART)/settings.tcl
TOP_SETTINGS ?= flow/$(TOP)/settings.tcl
CHECK_COMMAND := $(LAYOUT) -threads $(FLOORPLAN_CHECK_THREADS) -exit $(FLOORPLAN_CHECK)
CHECK_INPUTS := $(PART_DIR)/stitch.def $(PART_DIR)/floorplan.def $(TOP_DIR)/stitch.def $(PART_LEF) \
  $(wildcard scripts/floorplan_check/*)

$(PART_DIR)/floorplan.def: $(PART_DIR)/floorplan.odb ;
$(PART_DIR)/stitch.def: $(PART_DIR)/stitch.odb ;
$(TOP_DIR)/stitch.def: $(TOP_DIR)/stitch.odb ;

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(CHECK_INPUTS)
	status=0; \
	LEF_FILES="$(PART_LEFS)" LIBERTY_FILES="$(SLOW_CELL_LIBS)" SETTINGS_FILE=$(PART_SETTINGS) \
	  DEF_FILE=$(PART_DIR)/stitch.def FLOORPLAN_DEF=$(PART_DIR)/floorplan.def \
	  scripts/floorplan_check/run.sh $(FLOORPLAN_CHECK_DIR)/$(PART).log $(CHECK_COMMAND) || status=1; \
	LEF_FILES="$(TOP_LEFS)" LIBERTY_FILES="$(SLOW_CELL_LIBS)" SETTINGS_FILE=$(TOP_SETTINGS) \
	  DEF_FILE=$(TOP_DIR)/stitch.def PART_CHAIN_REPORT=$(PART_CHAIN_REPORT) \
	  scripts/floorplan_check/run.sh $(FLOORPLAN_CHECK_DIR)/$(TOP).log $(CHECK_COMMAND) || status=1; \
	exit $$status

check-floorplan-faults: $(CHECK_INPUTS) $(wildcard tests/cases/floorplan/*)
	tclsh tests/cases/floorplan/make_faults.tcl $(PART_DIR)/stitch.def $(PART_DIR)/floorplan.def \
	  $(TOP_DIR)/stitch.def $(FLOORPLAN_CHECK_DIR)/faults
	PART_DEF=$(PART_DIR)/stitch.def PART_FLOORPLAN_DEF=$(PART_DIR)/floorplan.def TOP_DEF=$(TOP_DIR)/stitch.def \
	  PART_LEF_FILES="$(PART_LEFS)" TOP_LEF_FILES="$(TOP_LEFS)" LIBERTY_FILES="$(SLOW_CELL_LIBS)" \
	  PART_SETTINGS=$(PART_SETTINGS) TOP_SETTINGS=$(TOP_SETTINGS) PART_CHAIN_REPORT=$(PART_CHAIN_REPORT) \
	  tests/cases/floorplan/run_faults.sh $(FLOORPLAN_CHECK_DIR)/faults $(CHECK_COMMAND)

# continuous integration
# The bench with its mutants, and the early sign-off, at both levels; the
# partition is placed and proved equal to its RTL, both levels are held to
# the floorplan and scan targets, and every chain is flushed.
SIGNOFF := signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bench ci-early
ci: ci-bench ci-flow equivalence ci-early scan-sim xcheck xcheck-faults check-floorplan check-floorplan-faults

ci-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_CHECKS)
	$(SIGNOFF) run signoff/$(PART).toml --only $(CI_CHECKS)

ci-early: $(PART_DIR)/stitch.odb $(TOP_DIR)/stitch.odb
	$(SIGNOFF) run signoff/$(PART).toml --early $(PART_DIR)/stitch.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/stitch.def
	$(SIGNOFF) run signoff/$(PART)_g900.toml --early $(PART_DIR)/stitch.def
	$(SIGNOFF) run signoff/$(TOP)_g900.toml --early $(TOP_DIR)/stitch.def

# four-state check
# No control output of the top may be unknown once the resets have acted.
# It runs on the stitched netlists of both levels, with the kit's cell models,
# clk_axi rising at every second rising edge of clk_core.
XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck
xcheck: $(SIM_CELLS) $(PART_DIR)/stitch.odb $(TOP_DIR)/stitch.odb scripts/xcheck/cmp_top_xcheck.sv
	@mkdir -p $(XCHECK_DIR)
	$(call run_simulation,$(SIM_CELLS) $(PART_MACROS:%=models/%.v) $(TOP_MACROS:%=models/%.v) $(PART_NETLIST) $(TOP_NETLIST) scripts/xcheck/cmp_top_xcheck.sv,cmp_top_xcheck,$(XCHECK_DIR)/$(TOP).log)
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(TOP).log

# The four-state check must fail on a netlist whose read valid is never reset.
.PHONY: xcheck-faults
xcheck-faults: $(SIM_CELLS) $(PART_DIR)/stitch.odb $(TOP_DIR)/stitch.odb scripts/xcheck/cmp_top_xcheck.sv
	@mkdir -p $(XCHECK_DIR)
	python3 tests/cases/xcheck/unreset_rvalid.py $(TOP_NETLIST) $(XCHECK_DIR)/unreset_rvalid.v
	$(call run_simulation,$(SIM_CELLS) $(PART_MACROS:%=models/%.v) $(TOP_MACROS:%=models/%.v) $(PART_NETLIST) $(XCHECK_DIR)/unreset_rvalid.v scripts/xcheck/cmp_top_xcheck.sv,cmp_top_xcheck,$(XCHECK_DIR)/unreset_rvalid.log) || true
	grep -q 'XCHECK FAIL' $(XCHECK_DIR)/unreset_rvalid.log
	@echo "caught unreset_rvalid: $$(grep -m1 'unknown control output' $(XCHECK_DIR)/unreset_rvalid.log)"

# flat timing
# Both levels are timed flat, each with its own final netlist and parasitics
# and the partition's read into all four instances, in both modes at the slow
# and fast corners. Every figure must be met, the worst boundary slack of
# each instance is recorded, and every instance's pins are held to the
# partition's budgets, counted from the instance's own registers.
FLAT_DIR := $(BUILD)/flat_timing
FLAT_LEFS := $(CELL_LEFS) $(foreach macro,$(PART_MACROS) $(TOP_MACROS),$(call macro_lef,$(macro)))
FLAT_MACRO_LIBS := $(foreach macro,$(PART_MACROS) $(TOP_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
flat_libs = $(if $(filter slow,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(FLAT_MACRO_LIBS)

# Each grade is timed in a folder of its own against its own budget table:
# build/flat_timing for 1,000 ps and build/flat_timing_g900 for 900 ps.
flat_dir = $(FLAT_DIR)$(if $(filter 900,$(1)),_g900)
flat_budget = signoff/$(PART)$(if $(filter 900,$(1)),_g900).budget.toml
FLAT_REPORTS := $(foreach grade,$(GRADES),$(FLAT_RUNS:%=$(call flat_dir,$(grade))/%.txt))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	cat $^
	status=0; \
	$(foreach grade,$(GRADES),python3 scripts/flat_timing/boundary.py --budget $(call flat_budget,$(grade)) \
	  --name boundary$(if $(filter 900,$(grade)),_g900) --pending signoff/pending --report $(call flat_dir,$(grade))/boundary.txt \
	  $(FLAT_RUNS:%=$(call flat_dir,$(grade))/%_pins.txt) || status=1;) \
	exit $$status

# The boundary check must fail on a late pin, an unparsed line and a pending
# row under which nothing fails.
.PHONY: flat-timing-faults
flat-timing-faults: $(FLAT_RUNS:%=$(FLAT_DIR)/%.txt) scripts/flat_timing/boundary.py tests/cases/flat_timing/make_faults.py
	python3 tests/cases/flat_timing/make_faults.py $(FLAT_DIR) $(FLAT_DIR)/faults signoff/pending
	! python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending signoff/pending \
	  --report $(FLAT_DIR)/faults/late_pattern.txt $(FLAT_RUNS:%=$(FLAT_DIR)/faults/late_pattern/%_pins.txt) > /dev/null
	grep '^FAIL boundary/u_part1/pat_\*/input/max' $(FLAT_DIR)/faults/late_pattern.txt
	! python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending signoff/pending \
	  --report $(FLAT_DIR)/faults/unparsed.txt $(FLAT_RUNS:%=$(FLAT_DIR)/faults/unparsed/%_pins.txt) 2> $(FLAT_DIR)/faults/unparsed.log
	grep 'unparsed line' $(FLAT_DIR)/faults/unparsed.log
	! python3 scripts/flat_timing/boundary.py --budget signoff/$(PART).budget.toml --pending $(FLAT_DIR)/faults/stale_pending \
	  --report $(FLAT_DIR)/faults/stale_pending.txt $(FLAT_RUNS:%=$(FLAT_DIR)/%_pins.txt) > /dev/null
	grep '^FAIL pending row with nothing failing' $(FLAT_DIR)/faults/stale_pending.txt

# $(1) grade
define flat_run
$(call flat_dir,$(1))/%.txt: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/flat_timing/flat_timing.tcl scripts/flat_timing/clock_table.tcl $(TOP_SDC)
	@mkdir -p $$(@D)
	GRADE=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) REPORT=$$@.new \
	  LEF_FILES="$(FLAT_LEFS)" LIBERTY_FILES="$$(call flat_libs,$$(word 2,$$(subst _, ,$$*)))" \
	  PART_NETLIST=$(PART_DIR)/final.v TOP_NETLIST=$(TOP_FINAL_DIR)/final.v SDC_FILE=$(TOP_SDC) \
	  PART_SPEF=$(PART_DIR)/final_$$(word 2,$$(subst _, ,$$*)).spef TOP_SPEF=$(TOP_FINAL_DIR)/final_$$(word 2,$$(subst _, ,$$*)).spef \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/flat_timing/flat_timing.tcl > $$(@D)/$$*.log 2>&1
	mv -f $$@.new $$@
endef
$(foreach grade,$(GRADES),$(eval $(call flat_run,$(grade))))

# clock tables and the clock check
# Flat timing writes a clock table of each mode and corner
# (scripts/flat_timing/clock_table.tcl). The func tables of the 1,000 ps
# grade are timed once more on the parasitics that sign-off extracted at
# each level, and the check compares the two, holds the final layout's
# reference times to the margins that the flow used, and reports the clock
# targets of the plan.
FLAT_SIGNOFF_RC_DIR := $(FLAT_DIR)/signoff_rc
FLAT_SIGNOFF_RC_RUNS := func_slow func_fast
signoff_corner = $(if $(filter slow,$(1)),SS,FF)

$(FLAT_SIGNOFF_RC_DIR)/%.txt: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/flat_timing/flat_timing.tcl scripts/flat_timing/clock_table.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	GRADE=1000 MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@.new \
	  LEF_FILES="$(FLAT_LEFS)" LIBERTY_FILES="$(call flat_libs,$(word 2,$(subst _, ,$*)))" \
	  PART_NETLIST=$(PART_DIR)/final.v TOP_NETLIST=$(TOP_FINAL_DIR)/final.v SDC_FILE=$(TOP_SDC) \
	  PART_SPEF=$(BUILD)/signoff/$(PART)/parasitics/$(call signoff_corner,$(word 2,$(subst _, ,$*))).spef \
	  TOP_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/$(call signoff_corner,$(word 2,$(subst _, ,$*))).spef \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/flat_timing/flat_timing.tcl > $(@D)/$*.log 2>&1
	mv -f $@.new $@

CLOCK_CHECK := python3 scripts/flat_timing/clock_check.py --settings flow/$(TOP)/settings.tcl --sdc $(TOP_SDC)

.PHONY: clock-check
clock-check: $(FLAT_RUNS:%=$(FLAT_DIR)/%.txt) $(FLAT_SIGNOFF_RC_RUNS:%=$(FLAT_SIGNOFF_RC_DIR)/%.txt) scripts/flat_timing/clock_check.py
	$(CLOCK_CHECK) --tables $(FLAT_DIR) --signoff-tables $(FLAT_SIGNOFF_RC_DIR) --report $(FLAT_DIR)/clock_check.txt

# The clock check must fail on a flat reference past its margin, on an
# arrival that the two extractions give 5 ps apart, and on an unparsed line.
.PHONY: clock-check-faults
clock-check-faults: $(FLAT_RUNS:%=$(FLAT_DIR)/%.txt) $(FLAT_SIGNOFF_RC_RUNS:%=$(FLAT_SIGNOFF_RC_DIR)/%.txt) scripts/flat_timing/clock_check.py tests/cases/flat_timing/clock_faults.py
	python3 tests/cases/flat_timing/clock_faults.py $(FLAT_DIR) $(FLAT_SIGNOFF_RC_DIR) $(FLAT_DIR)/clock_faults flow/$(TOP)/settings.tcl
	! $(CLOCK_CHECK) --tables $(FLAT_DIR)/clock_faults/late_reference --signoff-tables $(FLAT_SIGNOFF_RC_DIR) \
	  --report $(FLAT_DIR)/clock_faults/late_reference.txt > /dev/null
	grep '^FAIL margin partition_max_margin' $(FLAT_DIR)/clock_faults/late_reference.txt
	! $(CLOCK_CHECK) --tables $(FLAT_DIR)/clock_faults/apart --signoff-tables $(FLAT_SIGNOFF_RC_DIR) \
	  --report $(FLAT_DIR)/clock_faults/apart.txt > /dev/null
	grep '^FAIL correlation at slow' $(FLAT_DIR)/clock_faults/apart.txt
	! $(CLOCK_CHECK) --tables $(FLAT_DIR)/clock_faults/unparsed --signoff-tables $(FLAT_SIGNOFF_RC_DIR) \
	  --report $(FLAT_DIR)/clock_faults/unparsed.txt > /dev/null
	grep '^FAIL cannot check: .*unparsed line' $(FLAT_DIR)/clock_faults/unparsed.txt

# hold buffers of both routed levels, counted by the kind of path that each
# one delays
# Every buffer must fall into one class and the classes must add up to the
# database's count, and planted faults must fail.
HOLD_CLASSES_DIR := $(BUILD)/hold_classes

.PHONY: hold-classes hold-classes-faults
hold-classes: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/hold_classes/hold_classes.tcl
	rm -f $(PART_DIR)/reports/hold_classes.txt $(TOP_DIR)/reports/hold_classes.txt
	DB_FILE=$(PART_DIR)/final.odb PARTITION_MASTER=$(PART) \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/hold_classes/hold_classes.tcl > $(PART_DIR)/reports/hold_classes.log 2>&1
	DB_FILE=$(TOP_FINAL_DIR)/final.odb PARTITION_MASTER=$(PART) \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/hold_classes/hold_classes.tcl > $(TOP_DIR)/reports/hold_classes.log 2>&1
	grep -E '^ *[0-9]+  ' $(PART_DIR)/reports/hold_classes.log | tee $(PART_DIR)/reports/hold_classes.txt
	grep -E '^ *[0-9]+  ' $(TOP_DIR)/reports/hold_classes.log | tee $(TOP_DIR)/reports/hold_classes.txt

hold-classes-faults: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/hold_classes/hold_classes.tcl \
  $(wildcard tests/cases/hold_classes/*)
	PART=$(PART) PART_DB=$(PART_DIR)/final.odb TOP_DB=$(TOP_FINAL_DIR)/final.odb \
	  tests/cases/hold_classes/run_faults.sh $(HOLD_CLASSES_DIR)/faults $(LAYOUT) -threads $(THREADS) -exit

# placed cells of both levels by class, and of the whole design with its
# four partitions
.PHONY: cell-classes
cell-classes: $(PART_DIR)/final.def $(TOP_FINAL_DIR)/final.def scripts/cell_classes/cell_classes.py
	python3 scripts/cell_classes/cell_classes.py --part $(PART_DIR)/final.def --top $(TOP_FINAL_DIR)/final.def \
	  --lef $(CELL_LEFS) | tee $(TOP_DIR)/reports/cell_classes.txt

# spare cells of both levels
# Each level's final DEF and netlist: the spares counted by kind and region,
# every group whole, every input on its group's tie net (a flop's clock on the
# tree), every output open, at least 1% of the placed standard cells, and the
# largest distance from placed logic to a group. Planted faults must fail.
SPARES_DIR := $(BUILD)/spares
SPARE_CHECK := scripts/spares/spares.py
SPARE_FLOPS := SDFHx1_ASAP7_75t_L
SPARE_SHARE := 1.0
# $(1) level, $(2) folder of its final DEF and netlist, $(3) LEF files, $(4) settings, $(5) report
spare_check = python3 $(SPARE_CHECK) --level $(1) --def $(2)/final.def --netlist $(2)/final.v --lef $(3) \
  --settings $(4) --optional $(SPARE_FLOPS) --min-share $(SPARE_SHARE) --report $(5)
SPARE_FAULTS := removed floating

.PHONY: spares spares-faults spares-pictures
spares: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb $(SPARE_CHECK)
	@mkdir -p $(SPARES_DIR)
	status=0; \
	$(call spare_check,$(PART),$(PART_DIR),$(PART_LEFS),flow/$(PART)/settings.tcl,$(SPARES_DIR)/$(PART).txt) || status=1; \
	$(call spare_check,$(TOP),$(TOP_FINAL_DIR),$(TOP_LEFS),flow/$(TOP)/settings.tcl,$(SPARES_DIR)/$(TOP).txt) || status=1; \
	exit $$status

spares-faults: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb $(SPARE_CHECK) tests/cases/spares/make_faults.py
	rm -rf $(SPARES_DIR)/faults
	python3 tests/cases/spares/make_faults.py --def $(PART_DIR)/final.def --netlist $(PART_DIR)/final.v $(SPARES_DIR)/faults/$(PART)
	python3 tests/cases/spares/make_faults.py --def $(TOP_FINAL_DIR)/final.def --netlist $(TOP_FINAL_DIR)/final.v \
	  $(SPARES_DIR)/faults/$(TOP)
	for fault in $(SPARE_FAULTS); do \
	  ! $(call spare_check,$(PART),$(SPARES_DIR)/faults/$(PART)/$$fault,$(PART_LEFS),flow/$(PART)/settings.tcl,$(SPARES_DIR)/faults/$(PART)/$$fault.txt) > /dev/null || exit 1; \
	done
	for fault in $(SPARE_FAULTS); do \
	  ! $(call spare_check,$(TOP),$(SPARES_DIR)/faults/$(TOP)/$$fault,$(TOP_LEFS),flow/$(TOP)/settings.tcl,$(SPARES_DIR)/faults/$(TOP)/$$fault.txt) > /dev/null || exit 1; \
	done
	grep -h '^FAIL spare_' $(SPARE_FAULTS:%=$(SPARES_DIR)/faults/$(PART)/%.txt) $(SPARE_FAULTS:%=$(SPARES_DIR)/faults/$(TOP)/%.txt)
	test $$(grep -l '^FAIL spare_' $(SPARE_FAULTS:%=$(SPARES_DIR)/faults/$(PART)/%.txt) $(SPARE_FAULTS:%=$(SPARES_DIR)/faults/$(TOP)/%.txt) | wc -l) -eq 4

# pictures of both levels' placed cells with the spare groups ringed, drawn
# by KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# pictures of both levels with the SLVT cells marked
.PHONY: slvt-pictures
slvt-pictures: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/slvt/picture.py
	@mkdir -p $(TARGETS_DIR)
	$(KLAYOUT_PYTHON) scripts/slvt/picture.py --def $(PART_DIR)/final.def --lef $(PART_LEFS) -o $(TARGETS_DIR)/$(PART)_slvt.png
	$(KLAYOUT_PYTHON) scripts/slvt/picture.py --def $(TOP_FINAL_DIR)/final.def --lef $(TOP_LEFS) -o $(TARGETS_DIR)/$(TOP)_slvt.png

spares-pictures: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/spares/picture.py
	@mkdir -p $(SPARES_DIR)
	$(KLAYOUT_PYTHON) scripts/spares/picture.py --def $(PART_DIR)/final.def --lef $(PART_LEFS) --ring 6 -o $(SPARES_DIR)/$(PART).png
	$(KLAYOUT_PYTHON) scripts/spares/picture.py --def $(TOP_FINAL_DIR)/final.def --lef $(TOP_LEFS) --ring 10 -o $(SPARES_DIR)/$(TOP).png

# targets that sign-off does not measure
# The SLVT share of each level's final netlist and of the whole chip with its
# four partitions, and no M7 wire of the routed top in the PLL keep-out.
# Both must fail on planted faults.
TARGETS_DIR := $(BUILD)/targets

.PHONY: check-targets check-targets-faults
check-targets: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/targets/targets.py
	python3 scripts/targets/targets.py --netlist '$(PART_DIR)/final.v*4' --netlist $(TOP_FINAL_DIR)/final.v \
	  --top-def $(TOP_FINAL_DIR)/final.def

check-targets-faults: $(PART_DIR)/final.odb $(TOP_FINAL_DIR)/final.odb scripts/targets/targets.py tests/cases/targets/make_faults.py
	@mkdir -p $(TARGETS_DIR)
	python3 tests/cases/targets/make_faults.py $(PART_DIR)/final.v $(TOP_FINAL_DIR)/final.def $(TARGETS_DIR)
	! python3 scripts/targets/targets.py --netlist $(TARGETS_DIR)/all_slvt.v --top-def $(TOP_FINAL_DIR)/final.def \
	  > $(TARGETS_DIR)/all_slvt.log
	grep -q '^FAIL slvt_share' $(TARGETS_DIR)/all_slvt.log
	! python3 scripts/targets/targets.py --netlist $(PART_DIR)/final.v --top-def $(TARGETS_DIR)/keepout_wire.def \
	  > $(TARGETS_DIR)/keepout_wire.log
	grep -q '^FAIL keepout_m7_wires' $(TARGETS_DIR)/keepout_wire.log
	@grep -h '^FAIL' $(TARGETS_DIR)/all_slvt.log $(TARGETS_DIR)/keepout_wire.log

# equivalence of the final netlists
# Each level's final netlist is proved equal to its RTL with scan held off,
# the top with the partition as a black box. Planted faults must fail.
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_FAULT := tests/cases/equivalence/and_to_or.py
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_WITH_FILLER_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx2b_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
PART_EQUIVALENCE_ENV := $(PART_ENV) THREADS=$(EQUIVALENCE_THREADS) PHYSICAL_CELLS="$(PHYSICAL_CELLS)"
TOP_EQUIVALENCE_ENV := $(call top_env,$(TOP_SYNTH_LIBS)) THREADS=$(EQUIVALENCE_THREADS) PHYSICAL_CELLS="$(PHYSICAL_CELLS)"
TOP_CLOCKS := clk_core clk_axi

.PHONY: $(PART)-equivalence $(PART)-equivalence-faults $(TOP)-equivalence $(TOP)-equivalence-faults
$(PART)-equivalence: $(PART_DIR)/final.odb
	@mkdir -p $(EQUIVALENCE_DIR)/$(PART)
	$(call run_equivalence,$(PART_EQUIVALENCE_ENV),$(EQUIVALENCE_DIR)/$(PART),$(PART_DIR)/final.v,clk_core,$(PART_DIR)/synth_stages)

$(TOP)-equivalence: $(TOP_FINAL_DIR)/final.odb
	@mkdir -p $(EQUIVALENCE_DIR)/$(TOP)
	$(call run_equivalence,$(TOP_EQUIVALENCE_ENV),$(EQUIVALENCE_DIR)/$(TOP),$(TOP_FINAL_DIR)/final.v,$(TOP_CLOCKS),$(TOP_DIR)/synth_stages)

# An AND gate made an OR on a compare path: the one behind the first bit of
# the partition's fail register, and the one behind the top's fail flag.
$(PART)-equivalence-faults: $(PART_DIR)/final.odb $(EQUIVALENCE_FAULT)
	@mkdir -p $(EQUIVALENCE_DIR)/$(PART)-faults
	python3 $(EQUIVALENCE_FAULT) $(PART_DIR)/final.v $(EQUIVALENCE_DIR)/$(PART)-faults/and_to_or.v --register 'fail_q['
	! $(call run_equivalence,$(PART_EQUIVALENCE_ENV),$(EQUIVALENCE_DIR)/$(PART)-faults,$(EQUIVALENCE_DIR)/$(PART)-faults/and_to_or.v,clk_core,$(PART_DIR)/synth_stages) \
	  > $(EQUIVALENCE_DIR)/$(PART)-faults/and_to_or.log
	grep -q '^verdict NOT-EQUIVALENT' $(EQUIVALENCE_DIR)/$(PART)-faults/and_to_or.log
	@grep -E '^(verdict|run time|  differs at)' $(EQUIVALENCE_DIR)/$(PART)-faults/and_to_or.log

$(TOP)-equivalence-faults: $(TOP_FINAL_DIR)/final.odb $(EQUIVALENCE_FAULT)
	@mkdir -p $(EQUIVALENCE_DIR)/$(TOP)-faults
	python3 $(EQUIVALENCE_FAULT) $(TOP_FINAL_DIR)/final.v $(EQUIVALENCE_DIR)/$(TOP)-faults/and_to_or.v --register u_summary_input.fail_flag
	! $(call run_equivalence,$(TOP_EQUIVALENCE_ENV),$(EQUIVALENCE_DIR)/$(TOP)-faults,$(EQUIVALENCE_DIR)/$(TOP)-faults/and_to_or.v,$(TOP_CLOCKS),$(TOP_DIR)/synth_stages) \
	  > $(EQUIVALENCE_DIR)/$(TOP)-faults/and_to_or.log
	grep -q '^verdict NOT-EQUIVALENT' $(EQUIVALENCE_DIR)/$(TOP)-faults/and_to_or.log
	@grep -E '^(verdict|run time|  differs at)' $(EQUIVALENCE_DIR)/$(TOP)-faults/and_to_or.log

# hand-off views for chip integration
# Both levels' views and the RTL that they were built from, the partition's
# views checked against its layout, both budget tables and the flat timing
# reports. Nothing here is committed.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff
handoff: $(PART)-gds $(PART)-views $(TOP)-gds flat-timing view-check
	@mkdir -p $(HANDOFF_DIR)/$(PART) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/rtl
	cp --parents $(sort $(PART_RTL) $(TOP_RTL)) $(HANDOFF_DIR)/rtl/
	cp $(PART_DIR)/final.gds $(HANDOFF_DIR)/$(PART)/$(PART).gds
	cp $(PART_DIR)/views/$(PART).lef $(HANDOFF_DIR)/$(PART)/$(PART).lef
	cp $(PART_DIR)/final.v $(HANDOFF_DIR)/$(PART)/$(PART).v
	cp $(PART_SDC) $(HANDOFF_DIR)/$(PART)/$(PART).sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PART_DIR)/views/$(PART)_$$corner.lib $(HANDOFF_DIR)/$(PART)/; \
	  cp $(PART_DIR)/views_g900/$(PART)_$$corner.lib $(HANDOFF_DIR)/$(PART)/$(PART)_g900_$$corner.lib; \
	  cp $(PART_DIR)/final_$$corner.spef $(HANDOFF_DIR)/$(PART)/$(PART)_$$corner.spef; \
	  cp $(TOP_FINAL_DIR)/final_$$corner.spef $(HANDOFF_DIR)/$(TOP)/$(TOP)_$$corner.spef; \
	done
	cp $(TOP_FINAL_DIR)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	cp $(TOP_FINAL_DIR)/final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v
	cp $(TOP_SDC) $(HANDOFF_DIR)/$(TOP)/$(TOP).sdc
	cp signoff/$(PART).budget.toml signoff/$(PART)_g900.budget.toml doc/budgets.rst $(HANDOFF_DIR)/reports/
	$(foreach grade,$(GRADES),mkdir -p $(HANDOFF_DIR)/reports/$(notdir $(call flat_dir,$(grade))) \
	  && cp $(call flat_dir,$(grade))/*.txt $(HANDOFF_DIR)/reports/$(notdir $(call flat_dir,$(grade)))/;)
	cp -r $(VIEW_CHECK_DIR)/views $(HANDOFF_DIR)/reports/view_check
	ls -l $(HANDOFF_DIR)/$(PART) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/reports

# sign-off
# Every level from the checkout to GDS, with the hand-off views, the sign-off
# command at each level and grade, each partition ahead of its top, and the
# project's own checks.
# Each step runs even when one before it failed, and the target fails if
# anything failed. The sign-off runs record their figures in runs/signoff.csv.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) handoff || status=1; \
	$(SIGNOFF) run signoff/$(PART).toml --record || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml --record || status=1; \
	$(SIGNOFF) run signoff/$(PART)_g900.toml --record || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_g900.toml --record || status=1; \
	$(MAKE) -k scan-sim scan-sim-final scan-sim-final-faults xcheck xcheck-faults check-floorplan check-floorplan-faults check-targets \
	  check-targets-faults flat-timing flat-timing-faults clock-check clock-check-faults view-check view-check-faults hold-classes hold-classes-faults cell-classes \
	  spares spares-faults spares-pictures slvt-pictures bench-faults \
	  $(PART)-equivalence $(PART)-equivalence-faults $(TOP)-equivalence $(TOP)-equivalence-faults || status=1; \
	exit $$status

include scripts/view_check/view_check.mk

# The bench must fail on release 1.5's RTL, on LOG_LOST alone, and catch
# each planted change of the LOG_LOST logic.
BENCH_FAULT_DIR := $(BUILD)/bench_faults

.PHONY: bench-faults
bench-faults: tests/cases/bench/on_release_1_5.sh tests/cases/bench/log_lost_mutants.py
	tests/cases/bench/on_release_1_5.sh $(BENCH_FAULT_DIR)/release_1.5
	python3 tests/cases/bench/log_lost_mutants.py $(BENCH_FAULT_DIR)/mutants
