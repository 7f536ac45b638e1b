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
$(TOP)-eco-gds: $(ECO_TOP_DIR)/final.gds
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.sum
	klayout -zz -rd design=$(TOP) -rd def_file=$(TOP_DIR)/final.def -rd lef_files="$(abspath $(ECO_TOP_LEFS))" \
	  -rd gds_files="$(abspath $(ECO_TOP_GDS_FILES))" -rd tech_file=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd pin_lefs="$(abspath $(PART_MACRO_LEFS))" -rd out_file=$@ \
	  -r flow/common/stream.py 2>&1 | tee $(ECO_TOP_DIR)/logs/gds.log
