foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and the signal routes of M5 to M7, without the grid
set options {}
foreach layer {M1 M2 M3 M4 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Instances/Physical/*" false}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
save_image -width 2000 {*}$options $::env(PICTURE_PNG)
