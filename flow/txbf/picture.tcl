source [file dirname [info script]]/read.tcl
read_db $::env(TOP_DIR)/place.odb

# placement view, supply nets hidden
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} runs/top_place.png
