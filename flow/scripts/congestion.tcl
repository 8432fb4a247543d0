source [file dirname [info script]]/load.tcl

# congestion estimate
# Global routing in a session of its own gives the overflow that detailed
# routing will face, with the platform's 25% of each layer held back.
load_stage 5_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build/reports/5_congestion_map.rpt
