# Layout picture

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$design eq "rxbuf"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $results/../rxbuf_lane/views/rxbuf_lane.lef
}
read_def $results/$stage.def

# Draw the cells and macros, 2000 pixels wide
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# Show the routing of a finished layout on its upper layers
set signal_nets [expr {$stage eq "final" ? "true" : "false"}]
save_image -resolution [expr {$die_width / 2000.0}] \
  -display_option [list Nets/Signal $signal_nets] \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  $results/$stage.png
puts "Wrote $results/$stage.png"
