source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FAST)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Signals stay on M1 to M7 and M8 and M9 carry the grid. The global router
# applies the clock range to the clock nets that reach no register clock
# pin: the root, the trunk and its branch levels, the switch and the nets
# into the clock gates. These stay on M6 and M7; the leaf nets take the
# signal range. With M4 to M7 allowed, run 30's router put two upper
# branch nets wholly on M4 and M5 (119 and 104 um), and the core insertion
# at global route came 10 ps above release 1.1's. A quarter of each layer
# is kept back for the detailed router.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Resistance-aware layer assignment puts the long tree nets on the upper
# layers. On run 10's tree it took the core tree from 311 to 256 ps and its
# skew from 98 to 55 ps, on global route parasitics at the slow corner.
pin_access
global_route -resistance_aware -congestion_report_file $::env(RESULTS_DIR)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The routed wires load the high-fanout selects of the bank read muxes far
# more than the placement estimate did, so slews and setup are repaired
# again here, and hold with a margin for the extracted parasitics. As after
# the tree, the test controls' case analysis is lifted for repair_design.
# The setup and slew margins cover what detailed routing and extraction
# took in run 10: 26 ps of setup at the slow corner and slews up to 20% over
# the limit. Run 10 also lost 21 ps of hold at the fast corner, on scan-in
# paths between leaves of the tree. Those hops are gone since the chains
# are ordered by leaf after the tree, so hold takes the tree stage's 10 ps
# here and the ECO repairs the rest on extracted parasitics. With 25 ps,
# every hold buffer cost an incremental global route, and run 13 was still
# in that repair after an hour.
# Placement splits nets at 32 loads, since in run 10 a lane's net of 88
# loads, routed through its pins one after the other, collected 115 ps of
# wire delay on 11 fF of wire from the pin vias. The limit is not set again
# here: on run 12's routes it buffered 27 nets on critical paths and took
# setup from -31 to -164 ps ahead of the repair.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FAST)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 30
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# REPORT
foreach corner {slow fast} {
  puts [format "fast %s, global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/5_1_grt.odb
