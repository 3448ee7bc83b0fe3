source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)

# The spliced trial is read as the routing check reads it, every net with
# its own wire, since the router does not judge corner spacing between its
# new wires and special wiring.
read_def $::env(METAL_CHECK_DEF)
set_routing_layers -signal M2-M7 -clock M6-M7
drt::check_drc -box $::env(METAL_CHECK_BOX) -output_file $::env(METAL_CHECK_DRC)
puts "metal: check done"
