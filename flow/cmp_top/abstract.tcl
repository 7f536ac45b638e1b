set design $::env(DESIGN)
set results $::env(RESULTS_DIR)

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_db $::env(PART_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Each layer in use is closed over the whole partition, so the top reaches
# it only at its pins and passes over it on M7.
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# slow view, from constraints without input drivers
write_timing_model -library_name ${design}_slow $results/${design}_slow.lib
