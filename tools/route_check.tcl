# Router check of a routed database, without routing: sourced by eco/metal_final.tcl
detailed_route -check_only -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7
