source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(SDC_FAST)

# PARASITICS
# Clock wires are estimated on M5, where the tree will run. M8 and M9
# carry only the grid and need values for the drop analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ROUTING LAYERS
# Signals stay on M1 to M7, M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M6-M7

# CELLS
# The platform bars its smallest cells, DFFHQx4 has no scan twin, and scan
# flops and clock gates come only from scan insertion and the RTL.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}]

# GLOBAL PLACEMENT
# The buffers that ABC left are taken out first. The repairs put back
# those that the placed wires need.
remove_buffers
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Spares go in before the chains, so that their scan flops are stitched
# like every other register. They are placed on legal sites and held
# there as firm.
source $::env(FLOW_DIR)/spares.tcl

# SCAN CHAINS
# The constraints time each stitched chain's ports by the tree of its end
# flop, so they are read again once the chains exist.
source $::env(FLOW_DIR)/stitch.tcl
read_sdc $::env(SDC_FAST)

# REPAIR
# Each tie load gets its own tie cell, and every port that switches gets a
# buffer at its pin. The test controls are constant in every mode, so the
# port buffering would skip them and the timer would see no slew on them,
# leaving scan_en to drive every scan flop from one pin. Their case
# analysis is lifted for these repairs and then restored.
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
estimate_parasitics -placement

# Nets of many loads are split at 32, since a daisy chain through their
# pins collects the resistance of every pin via (see the global route).
set_max_fanout 32 [current_design]
repair_design
read_sdc $::env(SDC_FAST)
repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement

# Legalizing moves cells off their repaired spots, so a short second pass
# picks up the paths that it pushed back over.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement -incremental
check_placement -verbose
optimize_mirroring

write_db $::env(RESULTS_DIR)/4_place.odb
