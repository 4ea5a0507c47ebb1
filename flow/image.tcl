source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_RESULTS)/5_place.def

save_image -resolution $placement_image_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_RESULTS)/5_place.png
