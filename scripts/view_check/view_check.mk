# partition views against the routed partition
# Each corner's timing view is timed in a wrapper and held to the routed
# partition with its parasitics, port by port, and the abstract is held to
# the routed pins and die. The check reads the partition and its views as
# they stand and never rebuilds them. Planted faults must fail.
VIEW_CHECK_DIR := $(BUILD)/view_check
VIEW_CHECK_THREADS ?= 4
VIEW_CHECK_CORNERS ?= slow typical fast

# The views are written in the layout mode, with scan_en free. In func the
# constraints tie scan_en at the view's pin, where the layout tool stops,
# because a constant can't be followed inside the model.
VIEW_CHECK_MODE ?= layout

# The view samples each output arc at five loads, and the constraints' 10 fF
# lies between two of them, so interpolation alone moves an arrival by up to
# about 1 ps. A wrong arc moves it by tens.
VIEW_CHECK_TOLERANCE ?= 3

VIEW_CHECK_ENV := DESIGN=$(PART) NETLIST=$(PART_DIR)/final.v DB_FILE=$(PART_DIR)/final.odb \
  DEF_FILE=$(PART_DIR)/final.def SPEF_STEM=$(PART_DIR)/final SDC_FILE=$(PART_SDC) \
  SIGNOFF_MODE=$(VIEW_CHECK_MODE) TIMING_VIEWS=1 CORNERS="$(VIEW_CHECK_CORNERS)" TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
  SLOW_LIBERTY_FILES="$(PART_LIBS)" TYPICAL_LIBERTY_FILES="$(PART_TYPICAL_LIBS)" FAST_LIBERTY_FILES="$(PART_FAST_LIBS)"
VIEW_CHECK_COMMAND := nice $(LAYOUT) -threads $(VIEW_CHECK_THREADS) -exit scripts/view_check/timing.tcl

.PHONY: view-check view-check-faults
# each grade's views against the layout timed at that grade
view-check: $(PART_VIEWS) $(PART_DIR)/final.odb
	status=0; \
	$(foreach grade,$(GRADES),$(VIEW_CHECK_ENV) GRADE=$(grade) scripts/view_check/run.sh \
	  $(VIEW_CHECK_DIR)/$(notdir $(call grade_views,$(grade))) $(call grade_views,$(grade)) $(VIEW_CHECK_COMMAND) || status=1;) \
	exit $$status

view-check-faults: $(PART_VIEWS)
	python3 tests/cases/views/make_faults.py $(PART_DIR)/views $(PART) $(VIEW_CHECK_DIR)/faults
	$(VIEW_CHECK_ENV) tests/cases/views/run_faults.sh $(VIEW_CHECK_DIR)/faults $(PART_DIR)/views $(VIEW_CHECK_COMMAND)
