source [file dirname [info script]]/load.tcl

# a placed copy with one pin moved by a single M5 track
read_db $build/5_place.odb
set block [ord::get_db_block]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]]
set step [lindex [$grid getGridPatternX 0] 2]
set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set moved [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm in_valid]]
odb::dbBox_create $bpin $layer {*}$moved
$bpin setPlacementStatus PLACED
write_db $::env(FLOW_FAULT)/5_place.odb
