source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/tree.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# PARASITICS
# Extracted once from the routed database, in a session of its own that
# writes no database. The extractor re-encodes every wire that it reads,
# and on a database written after it the router found 1.5 million markers
# on the kept wires at 30% of its first pass (run 10's ECO). The modes read
# this SPEF, in which the nets of the cells that an earlier mode added have
# no parasitics but their pins' load.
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

# Nets that an earlier mode left without wires
set unwired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set unwired [$net getName] 1
  }
}

# An earlier mode's changes leave some nets with other pins than the SPEF
# gives them, and the incremental global route has removed their wires. In
# run 44 the fast session moved 17 of the 32 loads of the fabric reset
# synchronizer's fan-out net behind a new buffer, and the shift session
# still timed that net on its old wire of 47.1 fF, where the final
# extraction gave 13.8 fF: its hold path read 16.7 ps, and 1.7 ps after the
# route. This session therefore reads the SPEF without the nets that have no
# wires, which are timed on their pins' load alone, as the new nets are.
proc spef_without {from to names} {
  set drop [dict create]
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set in [open $from r]
  set out [open $to w]
  set ids [dict create]
  set in_map 1
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string trim $line] eq "*END"} {
        set skip 0
      }
      continue
    }
    if {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
      if {[dict exists $drop [string map {\\ {}} $name]]} {
        dict set ids $id 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
      set in_map 0
      if {[dict exists $ids $id] || [dict exists $drop [string map {\\ {}} $id]]} {
        set skip 1
        incr dropped
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$skip} {
    error "SPEF $from ends inside a net"
  }
  return $dropped
}
set session_spef $spef
if {[dict size $unwired] > 0} {
  set session_spef $::env(RESULTS_DIR)/5_3_${mode}_input.spef
  set dropped [spef_without $spef $session_spef [dict keys $unwired]]
  puts "parasitics: [dict size $unwired] nets without wires, $dropped of them dropped from the SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $session_spef
}
if {$session_spef ne $spef} {
  file delete $session_spef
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
set_routing_layers -signal M2-M7 -clock M6-M7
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
# TEST ENABLE NETS
# repair_design judges a net that it would buffer by its own wire estimate.
# On the test enable net of the output queue's clock gate copies (84 loads
# across the queue, driven by a BUFx24) that estimate gave 210 ps at global
# route, while the extracted wire gave 326.8 ps at the fast corner, where
# the pins' capacitance is highest, and repair_design left it (run 22; the
# same net and figure on run 23's routed database). The nets of the scan_en
# and test_mode trees carry no timing in any mode, so each of them with a
# load pin within the margin of the slew limit on the extracted parasitics,
# at either corner, has its loads split by location into groups of at most
# group_size, each driven by a new buffer at its group's centre. Pins over
# the margin on other nets are listed and left to the repairs.
# The kit's slew limit, ps (default_max_transition of its Liberty).
set slew_limit_ps 320
proc test_enable_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set todo [list [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators -no_line_splits
  }
  # Back to the kit's own limit (every cell's Liberty gives 320 ps or less).
  set_max_transition $::slew_limit_ps [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew report line not read: $line"
    }
  }
  return $pins
}
proc split_net_loads {net group_size master_name tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set size [expr {min($group_size, int(ceil([llength $loads] / 2.0)))}]
  set index 0
  foreach group [split_pins $loads $size] {
    set name ${tag}_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
  }
  return $index
}
proc split_test_enable_nets {margin_percent group_size master_name} {
  set limit [expr {$::slew_limit_ps * (100 - $margin_percent) / 100.0}]
  set test_nets [test_enable_nets]
  set split [dict create]
  set other [dict create]
  foreach name [slew_violators $limit] {
    # A port near the limit (axi_wdata[3] in run 30) is named like a pin
    # and left to the repairs.
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      dict incr other $name
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $test_nets [$net getName]]} {
      dict set split [$net getName] $net
    } else {
      dict incr other $name
    }
  }
  set index 0
  foreach {name net} $split {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set buffers [split_net_loads $net $group_size $master_name eco_test_enable_[incr index]]
    puts "test enable net $name: $loads loads within ${margin_percent}% of the slew limit split over $buffers buffers"
  }
  puts "test enable nets split: [dict size $split]; other pins over [format %.0f $limit] ps left to the repairs: [dict size $other] [lrange [dict keys $other] 0 9]"
}

# CORE TREE LEAVES
# The plan holds the core tree, from the switch output to a register, to
# 265 ps at the slow corner. A leaf clock gate of the output queue whose
# registers lay up to 60 um away left two of them 2.9 ps over (run 40).
# Each register within the margin of that limit, on the routed parasitics,
# that lies farther than the reach from its clock driver moves next to the
# driver, which shortens the leaf net for all of the driver's registers.
# A larger gate is no cure: its new clock pin sends the trunk branch net
# above it back through the router, which put that net on M2 to M5 and
# made the branch's other leaves 9 ps later. The moved registers' data
# paths had 100 ps of setup or more. This session keeps their nets' routed
# parasitics, so the final extraction judges the move. Spare cells stay.
set tree_limit_ps 265
set tree_margin_ps 5
set leaf_reach_um 25
proc move_late_registers {} {
  set block [ord::get_db_block]
  set switch [get_property [get_pins u_clock_switch.u_mux_test.u_ao/Y] arrival_max_rise]
  set bound [expr {$::tree_limit_ps - $::tree_margin_ps}]
  set reach [expr {int($::leaf_reach_um * 1000)}]
  set moved 0
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival - $switch <= $bound} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$inst getLocation] x y
    lassign [$source getLocation] to_x to_y
    if {abs($x - $to_x) + abs($y - $to_y) <= $reach} {
      continue
    }
    $inst setLocation $to_x [expr {$to_y + [[$source getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
    puts [format "tree leaf register %s: tree %.1f ps, %.1f um from %s" [$inst getName] [expr {$arrival - $switch}] \
      [expr {(abs($x - $to_x) + abs($y - $to_y)) / 1000.0}] [$source getName]]
    incr moved
  }
  puts "tree leaf registers moved: $moved"
}

# SETUP MARGIN
# The nets that the repairs touch are routed again after the last mode, and
# this session times them on the parasitics of their old wires, or on their
# pins' load alone. In run 40 the repair left the port path from axi_arready
# at +2.6 ps by a change of threshold flavor on its input buffer; routed
# again, the wire from the hold buffer at the port to that input buffer
# grew from 20.3 to 21.4 fF and the path read -2.5 ps on the final
# extraction. Setup is therefore repaired to a margin of twice that change.
set setup_margin_ps 10

global_route -start_incremental
if {$mode eq "fast"} {
  move_late_registers
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  split_test_enable_nets 10 24 BUFx8_ASAP7_75t_L
  read_sdc $::env(PROJECT_ROOT)/constraints/hsb_$mode.sdc
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
}

# HOLD MARGIN
# Hold is judged on the same old wires. In run 43 this session left hold at
# +3.0 ps or more in shift, and the path from the fabric reset synchronizer to
# the line engine's synchronizer of it, between the two trees, then read
# -7.2 ps at the fast corner on the final extraction, at least 10.2 ps lower.
# Hold is therefore repaired to a margin of 12 ps.
set hold_margin_ps 12
repair_timing -hold -hold_margin $hold_margin_ps

# Unchanged cells are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation] &&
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
