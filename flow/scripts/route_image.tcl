source [file dirname [info script]]/load.tcl

read_db $build/8_final.odb

# cells and signal wiring, without the rails
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 400.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
