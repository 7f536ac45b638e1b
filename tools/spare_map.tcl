set_thread_count 1

# The patch may use the kinds that the spare groups hold, and nothing else.
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $::env(SPARE_KINDS)} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top eco_patch $::env(PATCH_RTL)
synthesize -goal area
report_cell_usage
write_netlist $::env(PATCH_NETLIST)
