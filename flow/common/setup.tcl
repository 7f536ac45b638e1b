set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(COMMON_DIR)/kit.tcl
source $::env(COMMON_DIR)/checks.tcl
source $::env(DESIGN_DIR)/settings.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}
