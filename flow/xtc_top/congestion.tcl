# Global route of the placed top, without repair, for the overflow that routing starts from
#
# usage: openroad -exit congestion.tcl, with TOP_ODB and TOP_CONGESTION set

read_db $::env(TOP_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_CONGESTION)
