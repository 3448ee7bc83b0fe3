source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# FILL
# Every gap in the rows gets decap, or filler where decap does not fit,
# before routing, so that the router sees their rails. The placer fills
# beside SLVT cells only with SLVT fill, so both flavors are offered.
set fillers {}
foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${master}_ASAP7_75t_L ${master}_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# The route ends after 21 iterations, which its log numbers 0th to 20th.
# A violation that is left then is written to the DRC report, whose nets the
# ECO route frees and routes again.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route \
  -droute_end_iter 21 \
  -output_drc $::env(RESULTS_DIR)/reports/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/logs/5_2_maze.log \
  -verbose 1

# ASAP7 sets no antenna rules, so this finds nothing to repair, and says so.
check_antennas

write_db $::env(RESULTS_DIR)/5_2_route.odb
