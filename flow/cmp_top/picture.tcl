foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, partitions, macros, blockages and pins, without the upper grid
set options {}
foreach layer {M2 M3 M6 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Instances/Physical/*" false}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
