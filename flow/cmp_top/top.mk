include tools/top.mk

# top level
TOP := cmp_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_THREADS ?= 4
TOP_MACROS := fakeram7_2048x39 fakeram_256x64
TOP_RTL ?= rtl/common/cmp_pkg.sv $(filter-out rtl/common/cmp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/part/$(PART).sv
TOP_SDC ?= constraints/$(TOP).sdc
TOP_SCRIPTS := $(wildcard flow/common/*.tcl) $(filter-out flow/$(TOP)/abstract.tcl flow/$(TOP)/picture.tcl,$(wildcard flow/$(TOP)/*.tcl)) $(LAYOUT_HOOK)

# partition abstract and slow timing view, from the partition's database of
# this stage
PART_ABSTRACT_STAGE ?= stitch
PART_DB := $(PART_DIR)/$(PART_ABSTRACT_STAGE).odb
ABSTRACT_DIR := $(TOP_DIR)/abstract
PART_LEF := $(ABSTRACT_DIR)/$(PART).lef
PART_LIB := $(ABSTRACT_DIR)/$(PART)_slow.lib

TOP_SYNTH_LIBS := $(SLOW_CELL_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)
TOP_LIBS := $(TOP_SYNTH_LIBS) $(PART_LIB)
TOP_LEFS := $(CELL_LEFS) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(PART_LEF)

# the top's own chains, each within one clock
TOP_CHAINS := clk_core:16 clk_core:17 clk_core:18 clk_axi:19

# $(1) libraries
top_env = DESIGN=$(TOP) DESIGN_DIR=flow/$(TOP) COMMON_DIR=flow/common \
  RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
  RTL_FILES="$(TOP_RTL)" BLACK_BOXES=$(PART) SDC_FILE=$(TOP_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  LIBERTY_FILES="$(1)" LEF_FILES="$(TOP_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(TOP_THREADS)
ABSTRACT_ENV := DESIGN=$(PART) RESULTS_DIR=$(ABSTRACT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_DB=$(PART_DB) SDC_FILE=$(PART_SDC) LIBERTY_FILES="$(PART_LIBS)" TIMING_VIEWS=1

$(eval $(call stamp,$(TOP_DIR)/synth.sum,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_SYNTH_LIBS),$(SYNTHESIZE) $(DONT_USE_CELLS)))
$(eval $(call stamp,$(TOP_DIR)/abstract.sum,$(PART_DB) $(PART_SDC) flow/$(TOP)/abstract.tcl $(PART_LIBS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/floorplan.sum,$(TOP_DIR)/synth.v $(PART_LEF) $(PART_LIB) $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/scan.sum,$(TOP_DIR)/floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/place.sum,$(TOP_DIR)/scan.odb $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT)))
$(eval $(call stamp,$(TOP_DIR)/stitch.sum,$(TOP_DIR)/place.odb $(TOP_SDC) $(TOP_SCRIPTS),$(LAYOUT) $(TOP_CHAINS)))

# synthesis
.PHONY: $(TOP)-synth
$(TOP)-synth: $(TOP_DIR)/synth.v
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	$(call run_top_synthesis,$(call top_env,$(TOP_SYNTH_LIBS)),$(TOP_DIR),synth)

# partition abstract
.PHONY: $(TOP)-abstract
$(TOP)-abstract: $(PART_LEF)
$(PART_LEF) $(PART_LIB) &: $(TOP_DIR)/abstract.sum
	@mkdir -p $(ABSTRACT_DIR)
	$(call run_top_layout,$(ABSTRACT_ENV),$(TOP_DIR),abstract,flow/$(TOP)/abstract.tcl)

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

# picture of the placed top
.PHONY: $(TOP)-picture
$(TOP)-picture: $(TOP_DIR)/place.png
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/$(TOP)/picture.tcl
	LEF_FILES="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/$(TOP)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: clean-$(TOP)
clean-$(TOP):
	rm -rf $(TOP_DIR)
