# picture of the top's clock nets on the routed layout: signal and supply
# wires and the standard cells hidden, clock wires and the blocks shown
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach group {Nets/Signal Nets/Power Nets/Ground Nets/Reset} {
  lappend options -display_option [list $group false]
}
lappend options -display_option {"Instances/Physical/*" false}
lappend options -display_option {"Instances/StdCells/*" false}
lappend options -display_option {"Instances/StdCells/Clock tree/*" true}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
