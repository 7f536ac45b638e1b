# release 1.6: the LOG_LOST change as a metal-only ECO on release 1.5's top

# start databases
# Release 1.5 is built by its own files, taken from its commit, in a folder
# of this build. Its partition must equal this checkout's byte for byte.
START_COMMIT := c864762
START_DIR := $(BUILD)/release_1.5
START_SRC := $(START_DIR)/src
START_BUILD := $(START_DIR)/build
START_TOP := $(START_BUILD)/$(TOP)
START_PART := $(START_BUILD)/$(PART)
START_FILES := $(addprefix $(START_TOP)/,final.odb final.def final.v reports/stitch_chains.txt) \
  $(addprefix $(START_PART)/,final.def final.v final.gds views/$(PART).lef)

$(START_SRC)/done:
	rm -rf $(START_SRC)
	mkdir -p $(START_SRC) $(START_BUILD)
	git archive $(START_COMMIT) | tar -x -C $(START_SRC)
	ln -s ../build $(START_SRC)/build
	touch $@

$(START_FILES) &: $(START_SRC)/done
	$(MAKE) -C $(START_SRC) THREADS=$(THREADS) $(TOP)-final $(PART)-gds $(PART)-views

# The start's parasitics as sign-off extracts them, for the timing of the
# change on the unchanged wires, and its power on the workload, for the power
# of the spares that the change uses.
START_SIGNOFF := $(START_DIR)/signoff
START_SPEFS := $(addprefix $(START_SIGNOFF)/parasitics/,SS.spef FF.spef TT.spef)
START_POWER := $(START_SIGNOFF)/power/instances.tsv $(START_SIGNOFF)/report.json

# The top's power counts each partition at its own run's power, so the
# partition's run comes first, in its own folder of the start's build.
$(START_SPEFS) $(START_POWER) &: $(START_FILES)
	cd $(START_SRC) && $(SIGNOFF) run signoff/$(PART).toml --only power \
	  > $(abspath $(START_DIR))/signoff_$(PART).log 2>&1 || { tail -20 $(abspath $(START_DIR))/signoff_$(PART).log; exit 1; }
	cd $(START_SRC) && $(SIGNOFF) run signoff/$(TOP).toml --only parasitics,power --out $(abspath $(START_SIGNOFF)) \
	  > $(abspath $(START_DIR))/signoff.log 2>&1 || { tail -20 $(abspath $(START_DIR))/signoff.log; exit 1; }

.PHONY: start part-unchanged part-unchanged-faults
start: $(START_FILES) $(START_SPEFS) $(START_POWER)

SAME_FILES := final.def final.v final.gds views/$(PART).lef

part-unchanged: $(START_FILES) $(PART_DIR)/final.gds $(PART_VIEWS) scripts/release/same_files.py
	python3 scripts/release/same_files.py $(foreach file,$(SAME_FILES),$(START_PART)/$(file) $(PART_DIR)/$(file))

# A DEF with one coordinate moved and a GDS with one byte of a shape changed
# must both be found.
UNCHANGED_FAULT_DIR := $(BUILD)/part_unchanged_faults

part-unchanged-faults: $(START_FILES) $(PART_DIR)/final.gds scripts/release/same_files.py
	@mkdir -p $(UNCHANGED_FAULT_DIR)
	sed '0,/+ PLACED ( \([0-9]*\)/s//+ PLACED ( 1\1/' $(PART_DIR)/final.def > $(UNCHANGED_FAULT_DIR)/final.def
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[-200] ^= 1; \
	  open(sys.argv[2], 'wb').write(data)" $(PART_DIR)/final.gds $(UNCHANGED_FAULT_DIR)/final.gds
	! python3 scripts/release/same_files.py $(START_PART)/final.def $(UNCHANGED_FAULT_DIR)/final.def \
	  > $(UNCHANGED_FAULT_DIR)/def.log
	! python3 scripts/release/same_files.py $(START_PART)/final.gds $(UNCHANGED_FAULT_DIR)/final.gds \
	  > $(UNCHANGED_FAULT_DIR)/gds.log
	cat $(UNCHANGED_FAULT_DIR)/def.log $(UNCHANGED_FAULT_DIR)/gds.log

# patch
# The routed top and the resynthesized RTL are compared by function; the
# patch is synthesized onto the kinds of the spare groups and written as Tcl.
METAL_DIR := $(TOP_FINAL_DIR)
PATCH_DIR := $(METAL_DIR)/patch
SPARE_KINDS := INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
INSERTED_PORTS := scan_out*
# M5 and above, with the vias that reach them, keep release 1.5's wires
HELD_LAYERS := M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

$(PATCH_DIR)/patch.sv $(PATCH_DIR)/patch.json &: $(START_TOP)/final.v $(START_TOP)/final.def $(TOP_DIR)/synth.v \
  flow/eco/functions.py flow/eco/cones.py
	@mkdir -p $(PATCH_DIR)
	python3 flow/eco/functions.py --old $(START_TOP)/final.v --new $(TOP_DIR)/synth.v --lef $(TOP_LEFS) \
	  --liberty $(TOP_SYNTH_LIBS) --inserted '$(INSERTED_PORTS)' --def $(START_TOP)/final.def --held-layers $(HELD_LAYERS) \
	  --verilog $(PATCH_DIR)/patch.sv --json $(PATCH_DIR)/patch.json --report $(PATCH_DIR)/functions.txt

$(PATCH_DIR)/mapped.v: $(PATCH_DIR)/patch.sv $(SLOW_CELL_LIBS)
	$(call run_spare_mapping,$(PATCH_DIR)/patch.sv,$@,$(SPARE_KINDS),$(PATCH_DIR)/logs)

$(PATCH_DIR)/patch.tcl: $(PATCH_DIR)/mapped.v $(PATCH_DIR)/patch.json flow/eco/patch_tcl.py
	python3 flow/eco/patch_tcl.py --mapped $(PATCH_DIR)/mapped.v --json $(PATCH_DIR)/patch.json --tcl $@

# the patch on release 1.5's routed top
# Only spares are rewired and only their nets are routed again; the flow's
# final stage then writes the hand-off files.
METAL_ENV = $(TOP_BACK_ENV) RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_DIR)/reports START_DB=$(START_TOP)/final.odb \
  START_CHAINS=$(START_TOP)/reports/stitch_chains.txt ECO_PATCH=$(PATCH_DIR)/patch.tcl \
  ECO_SETTINGS=flow/eco/metal_settings.tcl START_SPEF_DIR=$(START_SIGNOFF)/parasitics
METAL_SCRIPTS := flow/eco/metal.tcl flow/eco/metal_settings.tcl

$(eval $(call stamp,$(METAL_DIR)/eco.sum,$(START_TOP)/final.odb $(START_TOP)/reports/stitch_chains.txt $(START_SPEFS) \
  $(PATCH_DIR)/patch.tcl $(METAL_SCRIPTS) $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(METAL_DIR)/final.sum,$(METAL_DIR)/eco.odb $(TOP_BACK_INPUTS),$(LAYOUT)))
$(eval $(call stamp,$(METAL_DIR)/gds.sum,$(METAL_DIR)/final.def flow/common/stream.py $(TOP_LEFS) $(TOP_GDS_FILES) $(PART_MACRO_LEFS) $(KLAYOUT_TECH),klayout $(GDS_ALLOW_EMPTY)))

.PHONY: $(TOP)-metal $(TOP)-metal-final $(TOP)-metal-gds
$(TOP)-metal: $(METAL_DIR)/eco.odb
$(METAL_DIR)/eco.odb: $(METAL_DIR)/eco.sum
	$(call run_top_layout,$(METAL_ENV),$(METAL_DIR),eco,flow/eco/metal.tcl)

$(METAL_DIR)/reports/stitch_chains.txt $(METAL_DIR)/eco_spares.txt: $(METAL_DIR)/eco.odb ;

$(TOP)-metal-final: $(METAL_DIR)/final.odb
$(METAL_DIR)/final.odb: $(METAL_DIR)/final.sum
	$(call run_top_layout,$(METAL_ENV),$(METAL_DIR),final,flow/common/final.tcl)

$(METAL_DIR)/final.def $(METAL_DIR)/final.v: $(METAL_DIR)/final.odb ;

$(TOP)-metal-gds: $(METAL_DIR)/final.gds
$(METAL_DIR)/final.gds: $(METAL_DIR)/gds.sum
	klayout -zz -rd design=$(TOP) -rd def_file=$(METAL_DIR)/final.def -rd lef_files="$(abspath $(TOP_LEFS))" \
	  -rd gds_files="$(abspath $(TOP_GDS_FILES))" -rd tech_file=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd pin_lefs="$(abspath $(PART_MACRO_LEFS))" -rd out_file=$@ \
	  -r flow/common/stream.py 2>&1 | tee $(METAL_DIR)/logs/gds.log

# slack at the ends of the change, in both modes, on the flow's parasitics
# of the final top and on sign-off's, which make signoff extracts first
ECO_PATHS_DIR := $(BUILD)/eco_paths
SIGNOFF_PARASITICS := $(BUILD)/signoff/$(TOP)/parasitics

.PHONY: eco-paths
eco-paths: $(METAL_DIR)/final.odb flow/eco/paths.tcl
	@mkdir -p $(ECO_PATHS_DIR)
	for mode in func shift; do \
	  $(TOP_BACK_ENV) DB_FILE=$(METAL_DIR)/final.odb ECO_LIST=$(METAL_DIR)/eco_spares.txt MODE=$$mode STAGE=paths \
	    LAYOUT_HOOK=$(LAYOUT_HOOK) SLOW_SPEF=$(METAL_DIR)/final_slow.spef FAST_SPEF=$(METAL_DIR)/final_fast.spef \
	    REPORT=$(ECO_PATHS_DIR)/flow_$$mode.txt \
	    $(LAYOUT) -threads $(THREADS) -exit flow/eco/paths.tcl > $(ECO_PATHS_DIR)/flow_$$mode.log 2>&1 || exit 1; \
	  $(TOP_BACK_ENV) DB_FILE=$(METAL_DIR)/final.odb ECO_LIST=$(METAL_DIR)/eco_spares.txt MODE=$$mode STAGE=paths \
	    LAYOUT_HOOK=$(LAYOUT_HOOK) SLOW_SPEF=$(SIGNOFF_PARASITICS)/SS.spef FAST_SPEF=$(SIGNOFF_PARASITICS)/FF.spef \
	    REPORT=$(ECO_PATHS_DIR)/signoff_$$mode.txt \
	    $(LAYOUT) -threads $(THREADS) -exit flow/eco/paths.tcl > $(ECO_PATHS_DIR)/signoff_$$mode.log 2>&1 || exit 1; \
	done
	cat $(ECO_PATHS_DIR)/flow_func.txt $(ECO_PATHS_DIR)/flow_shift.txt $(ECO_PATHS_DIR)/signoff_func.txt $(ECO_PATHS_DIR)/signoff_shift.txt

# power of the used spares, before and after, against sign-off's power of
# the start and of the final top; make signoff runs sign-off first
.PHONY: power-delta
power-delta: $(START_POWER) $(METAL_DIR)/eco_spares.txt scripts/release/power_delta.py
	python3 scripts/release/power_delta.py --start $(START_SIGNOFF) --final $(BUILD)/signoff/$(TOP) \
	  --partition $(BUILD)/signoff/$(PART) --copies 4 --eco $(METAL_DIR)/eco_spares.txt \
	  --level $(TOP) --pending signoff/pending | tee $(METAL_DIR)/reports/power_delta.txt

# The power comparison must fail on a final top that draws 1 mW more, and
# with no pending row, and on a pending row when the top is within its aim.
POWER_FAULT_DIR := $(BUILD)/power_delta_faults

.PHONY: power-delta-faults
power-delta-faults: $(START_POWER) $(METAL_DIR)/eco_spares.txt scripts/release/power_delta.py
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)/power
	cp $(BUILD)/signoff/$(TOP)/power/instances.tsv $(POWER_FAULT_DIR)/power/
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] += 1.0; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(BUILD)/signoff/$(TOP)/report.json $(POWER_FAULT_DIR)/report.json
	touch $(POWER_FAULT_DIR)/no_rows
	echo 'power-delta/$(TOP) a planted row' > $(POWER_FAULT_DIR)/stale_row
	! python3 scripts/release/power_delta.py --start $(START_SIGNOFF) --final $(POWER_FAULT_DIR) \
	  --partition $(BUILD)/signoff/$(PART) --copies 4 --eco $(METAL_DIR)/eco_spares.txt \
	  --level $(TOP) --pending $(POWER_FAULT_DIR)/no_rows > $(POWER_FAULT_DIR)/over.log
	grep '^OVER' $(POWER_FAULT_DIR)/over.log
	! python3 scripts/release/power_delta.py --start $(START_SIGNOFF) --final $(START_SIGNOFF) \
	  --partition $(BUILD)/signoff/$(PART) --copies 4 --eco $(METAL_DIR)/eco_spares.txt \
	  --level $(TOP) --pending $(POWER_FAULT_DIR)/stale_row > $(POWER_FAULT_DIR)/stale.log
	grep '^FAIL pending row' $(POWER_FAULT_DIR)/stale.log

# The bench must fail on release 1.5's RTL, on LOG_LOST alone, and catch
# each planted change of the LOG_LOST logic.
BENCH_FAULT_DIR := $(BUILD)/bench_faults

.PHONY: bench-faults
bench-faults: tests/cases/bench/on_release_1_5.sh tests/cases/bench/log_lost_mutants.py
	tests/cases/bench/on_release_1_5.sh $(BENCH_FAULT_DIR)/release_1.5
	python3 tests/cases/bench/log_lost_mutants.py $(BENCH_FAULT_DIR)/mutants
