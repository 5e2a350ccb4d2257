# Detailed routing of the repair stage, in a session of its own (see flow/eco.tcl). The database holds the placed
# repair with fill; nets whose wires were removed are routed along their guides, and the rest keep their wiring.
source flow/settings.tcl
set_thread_count 12
read_db $::env(IN_ODB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(DRC_REPORT) -save_guide_updates -verbose 1
write_db $::env(OUT_ODB)
