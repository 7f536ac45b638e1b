source $::env(COMMON_DIR)/setup.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set corner $::env(CORNER)
read_spef $results/final_$corner.spef

# one corner a session, since with several loaded every view takes the slow delays
file mkdir $results/views
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib

# Every layer in use is closed over the whole partition but for the pins,
# so that the top reaches the partition at its pins alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
