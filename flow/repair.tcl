source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/$::env(REPAIR_FROM).odb
set mode $::env(REPAIR_MODE)

# CONSTRAINTS
# OpenROAD holds one mode at a time, so each mode is repaired in a session
# of its own, on the database that the previous mode left.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/hsb_$mode.sdc

# In shift the mode holds scan_en at 1, and OpenSTA then passes no clock
# edge through a clock gate, which leaves every gated register untimed.
# scan_en is left free here so that those registers are timed too. The
# scan flops' Liberty checks hold on D whatever SE is, so the paths between
# the two trees, which share scan_clk in shift, are repaired as well.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement

# CELLS
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}]

# REPAIR
# Setup only in fast, where the core clock is fastest. Hold at both
# corners in every mode, with a margin for the routed parasitics.
# The test controls are constant in every mode, and repair_design skips a
# constant net, so their case analysis is lifted for it and then restored.
# The clock gate copies share the original's test enable, which now
# reaches across the floorplan.
if {$mode eq "fast"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  read_sdc $::env(PROJECT_ROOT)/constraints/hsb_$mode.sdc
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose

# REPORT
foreach corner {slow fast} {
  puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

write_db $::env(RESULTS_DIR)/$::env(REPAIR_TO).odb
