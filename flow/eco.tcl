source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# PARASITICS
# Extracted once from the routed database, in a session of its own that
# writes no database. The extractor re-encodes every wire that it reads,
# and on a database written after it the router found 1.5 million markers
# on the kept wires at 30% of its first pass (run 10's ECO). The modes read
# the same SPEF, in which the nets of the cells that an earlier mode added
# have no parasitics but their pins' load.
set spef $::env(RESULTS_DIR)/5_2_route.spef
if {$mode eq "extract"} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file delete hsb.totCap
    write_spef $spef
  }
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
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
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}]

proc slack_line {mode} {
  set line $mode
  foreach corner {slow fast} {
    append line [format ", %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $line
}
puts "before: [slack_line $mode]"

# Nets that an earlier mode left without wires
set unwired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set unwired [$net getName] 1
  }
}

# REPAIR
# Cells and their pins' nets are recorded first, so that the changes can be
# counted and the nets that they touch listed for routing.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}
global_route -start_incremental
if {$mode eq "fast"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  read_sdc $::env(PROJECT_ROOT)/constraints/hsb_$mode.sdc
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin 3

# Unchanged cells are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGES
# A change of threshold flavor keeps the footprint and the pins, so it is
# not counted as a changed cell. Every other new, resized or moved cell is
# counted, and the nets on its pins are listed for the routing session that
# follows the last mode, as are nets moved to other pins.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_S?L$} $master_name {}]
}
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [pin_nets $inst]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient old_pins
    dict unset before $name
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation] &&
        $orient eq [$inst getOrient]} {
      foreach {pin net} $pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
          dict set touched $net 1
        }
      }
      foreach {pin net} $old_pins {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
          dict set touched $net 1
        }
      }
      continue
    }
  }
  incr changed
  foreach {pin net} $pins {
    dict set touched $net 1
  }
}
foreach name [dict keys $before] {
  foreach {pin net} [lindex [dict get $before $name] 3] {
    dict set touched $net 1
  }
}
global_route -end_incremental
puts "after: [slack_line $mode]"
puts "eco $mode: $changed cells new, resized or moved"
set log [open $::env(RESULTS_DIR)/5_3_eco_changes.txt [expr {$mode eq "fast" ? "w" : "a"}]]
puts $log "$mode $changed"
close $log

# TOUCHED NETS
# The incremental global route removes the wires of every net that it saw
# change, so a net that has lost its wires in this mode is listed as well.
set nets {}
set unwired_only 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $touched $name]} {
    lappend nets $name
  } elseif {[$net getWire] eq "NULL" && ![dict exists $unwired $name] &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend nets $name
    incr unwired_only
  }
}
puts "eco $mode: [llength $nets] nets touched, $unwired_only of them only by losing their wires"
set log [open $::env(RESULTS_DIR)/5_3_eco_nets.txt [expr {$mode eq "fast" ? "w" : "a"}]]
foreach name $nets {
  puts $log "$mode $name"
}
close $log

write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
