# Global route of the placed tdma_cluster, to see whether the spine buses fit
read_db $::env(PLACED_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
catch {global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose} result
puts $result
