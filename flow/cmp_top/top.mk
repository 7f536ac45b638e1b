include tools/top.mk

# top level
TOP := cmp_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_THREADS ?= 4
TOP_MACROS := fakeram7_2048x39 fakeram_256x64
TOP_RTL ?= rtl/common/cmp_pkg.sv $(filter-out rtl/common/cmp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/part/$(PART).sv
TOP_SDC ?= constraints/$(TOP).sdc
TOP_PICTURES := flow/$(TOP)/picture.tcl flow/$(TOP)/route_picture.tcl
TOP_SCRIPTS := $(wildcard flow/common/*.tcl) $(filter-out $(TOP_PICTURES),$(wildcard flow/$(TOP)/*.tcl)) $(LAYOUT_HOOK)

# partition abstract and timing views of the flow's grade, from its routed layout
PART_LEF := $(PART_DIR)/views/$(PART).lef
PART_LIB := $(call grade_views,$(FLOW_GRADE))/$(PART)_slow.lib
PART_FAST_LIB := $(call grade_views,$(FLOW_GRADE))/$(PART)_fast.lib
PART_BUDGET := signoff/$(PART)$(if $(filter 900,$(FLOW_GRADE)),_g900).budget.toml

# the partition's input budgets and its mean clock insertion at SS and FF,
# which the layout flow holds the top's routes to
PART_BUDGETS := $(TOP_DIR)/partition_budgets.tcl

TOP_SYNTH_LIBS := $(SLOW_CELL_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)
TOP_LIBS := $(TOP_SYNTH_LIBS) $(PART_LIB)
TOP_LEFS := $(CELL_LEFS) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(PART_LEF)

# the top's own chains, each within one clock
TOP_CHAINS := clk_core:16 clk_core:17 clk_core:18 clk_core:19 clk_core:20 clk_core:21 clk_axi:22

# $(1) libraries
top_env = DESIGN=$(TOP) DESIGN_DIR=flow/$(TOP) COMMON_DIR=flow/common \
  RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
  RTL_FILES="$(TOP_RTL)" BLACK_BOXES=$(PART) SDC_FILE=$(TOP_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) PART_BUDGETS=$(PART_BUDGETS) \
  LIBERTY_FILES="$(1)" LEF_FILES="$(TOP_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(TOP_THREADS) GRADE=$(FLOW_GRADE)

$(eval $(call stamp,$(TOP_DIR)/synth.sum,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_SYNTH_LIBS),$(SYNTHESIZE) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(TOP_DIR)/floorplan.sum,$(TOP_DIR)/synth.v $(PART_LEF) $(PART_LIB) $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/scan.sum,$(TOP_DIR)/floorplan.odb $(PART_LIB) $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/place.sum,$(TOP_DIR)/scan.odb $(PART_LIB) $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/stitch.sum,$(TOP_DIR)/place.odb $(PART_LIB) $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT) $(TOP_CHAINS)))

# back end, timed at the slow and fast corners
TOP_FAST_LIBS := $(FAST_CELL_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PART_FAST_LIB)
TOP_BACK_ENV = $(call top_env,$(TOP_LIBS)) FAST_LIBERTY_FILES="$(TOP_FAST_LIBS)"
TOP_BACK_INPUTS := $(PART_LIB) $(PART_FAST_LIB) $(PART_BUDGETS) $(TOP_SDC) $(TOP_SCRIPTS)

# the partition's cells come from its own GDS
TOP_GDS_FILES := $(CELL_GDS) $(PART_DIR)/final.gds

$(eval $(call stamp,$(TOP_DIR)/cts.sum,$(TOP_DIR)/stitch.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/grt.sum,$(TOP_DIR)/cts.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/route.sum,$(TOP_DIR)/grt.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/eco.sum,$(TOP_DIR)/route.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/eco_hold.sum,$(TOP_DIR)/eco.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/final.sum,$(TOP_DIR)/eco_hold.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/gds.sum,$(TOP_DIR)/final.def flow/common/stream.py $(TOP_LEFS) $(TOP_GDS_FILES) $(PART_MACRO_LEFS) $(KLAYOUT_TECH),klayout $(GDS_ALLOW_EMPTY)))

$(PART_BUDGETS): $(PART_BUDGET) $(PART_LIB:.lib=.insertion) $(PART_FAST_LIB:.lib=.insertion) flow/$(TOP)/budgets.py
	@mkdir -p $(@D)
	python3 flow/$(TOP)/budgets.py $(PART_BUDGET) $@ slow=$(PART_LIB:.lib=.insertion) fast=$(PART_FAST_LIB:.lib=.insertion)

# synthesis
.PHONY: $(TOP)-synth
$(TOP)-synth: $(TOP_DIR)/synth.v
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	$(call run_top_synthesis,$(call top_env,$(TOP_SYNTH_LIBS)),$(TOP_DIR),synth)

# floorplan: outline, keep-out, partitions, macros, pins, fences and power grid
.PHONY: $(TOP)-floorplan
$(TOP)-floorplan: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call run_top_layout,$(call top_env,$(TOP_LIBS)),$(TOP_DIR),floorplan,flow/common/floorplan.tcl)

# scan flops in place of the plain ones
.PHONY: $(TOP)-scan
$(TOP)-scan: $(TOP_DIR)/scan.odb
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.sum
	$(call run_top_layout,$(call top_env,$(TOP_LIBS)),$(TOP_DIR),scan,flow/common/scan.tcl)

# global placement
.PHONY: $(TOP)-place
$(TOP)-place: $(TOP_DIR)/place.odb
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sum
	$(call run_top_layout,$(call top_env,$(TOP_LIBS)),$(TOP_DIR),place,flow/common/place.tcl)

# the top's own scan chains stitched by location
.PHONY: $(TOP)-stitch
$(TOP)-stitch: $(TOP_DIR)/stitch.odb
$(TOP_DIR)/stitch.odb: $(TOP_DIR)/stitch.sum
	$(call run_top_layout,$(call top_env,$(TOP_LIBS)) SCAN_CHAINS="$(TOP_CHAINS)",$(TOP_DIR),stitch,flow/common/stitch.tcl)

# repeaters, clock trees with the partitions and macros ahead of the registers
.PHONY: $(TOP)-cts
$(TOP)-cts: $(TOP_DIR)/cts.odb
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum
	$(call run_top_layout,$(TOP_BACK_ENV),$(TOP_DIR),cts,flow/common/cts.tcl)

# global route and repair on the routes
.PHONY: $(TOP)-grt
$(TOP)-grt: $(TOP_DIR)/grt.odb
$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.sum
	$(call run_top_layout,$(TOP_BACK_ENV),$(TOP_DIR),grt,flow/common/global_route.tcl)

# fill and detailed route
.PHONY: $(TOP)-route
$(TOP)-route: $(TOP_DIR)/route.odb
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum
	$(call run_top_layout,$(TOP_BACK_ENV),$(TOP_DIR),route,flow/common/route.tcl)

# hold mended on the routed database
.PHONY: $(TOP)-eco
$(TOP)-eco: $(TOP_DIR)/eco.odb
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sum
	$(call run_top_layout,$(TOP_BACK_ENV),$(TOP_DIR),eco,flow/common/eco.tcl)

# hold mended again on the ECO's own routes
.PHONY: $(TOP)-eco-hold
$(TOP)-eco-hold: $(TOP_DIR)/eco_hold.odb
$(TOP_DIR)/eco_hold.odb: $(TOP_DIR)/eco_hold.sum
	$(call run_top_layout,$(TOP_BACK_ENV),$(TOP_DIR),eco_hold,flow/common/eco.tcl)

# hand-off: database, DEF, netlist and parasitics of each corner
.PHONY: $(TOP)-final
$(TOP)-final: $(TOP_DIR)/final.odb
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum
	$(call run_top_layout,$(TOP_BACK_ENV),$(TOP_DIR),final,flow/common/final.tcl)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# GDS, with the four partitions merged from the partition's GDS
.PHONY: $(TOP)-gds
$(TOP)-gds: $(TOP_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sum
	klayout -zz -rd design=$(TOP) -rd def_file=$(TOP_DIR)/final.def -rd lef_files="$(abspath $(TOP_LEFS))" \
	  -rd gds_files="$(abspath $(TOP_GDS_FILES))" -rd tech_file=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd pin_lefs="$(abspath $(PART_MACRO_LEFS))" -rd out_file=$@ \
	  -r flow/common/stream.py 2>&1 | tee $(TOP_DIR)/logs/gds.log

# picture of the placed top
.PHONY: $(TOP)-picture
$(TOP)-picture: $(TOP_DIR)/place.png
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/$(TOP)/picture.tcl
	LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/$(TOP)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# picture of the routed top
.PHONY: $(TOP)-route-picture
$(TOP)-route-picture: $(TOP_DIR)/final.png
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/$(TOP)/route_picture.tcl
	LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/$(TOP)/route_picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1

# picture of the top's clock nets on the routed layout (release 1.8)
.PHONY: $(TOP)-clock-picture
$(TOP)-clock-picture: $(TOP_DIR)/final_clock.png
$(TOP_DIR)/final_clock.png: $(TOP_DIR)/final.def flow/$(TOP)/clock_picture.tcl
	LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/$(TOP)/clock_picture.tcl > $(TOP_DIR)/logs/final_clock_picture.log 2>&1

.PHONY: clean-$(TOP)
clean-$(TOP):
	rm -rf $(TOP_DIR)
