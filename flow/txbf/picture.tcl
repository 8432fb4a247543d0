source [file dirname [info script]]/read.tcl
set odb [expr {[info exists ::env(TOP_PICTURE_ODB)] ? $::env(TOP_PICTURE_ODB) : "$::env(TOP_DIR)/place.odb"}]
set picture [expr {[info exists ::env(TOP_PICTURE)] ? $::env(TOP_PICTURE) : "runs/top_place.png"}]
read_db $odb

# supply nets hidden
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} $picture
