source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_RESULTS)/6_final.def

set results $::env(FLOW_RESULTS)
save_image -resolution $route_image_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/6_final.png
save_image -resolution $route_image_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $results/6_final_clock.png
