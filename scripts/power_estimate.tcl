set_thread_count $::env(POWER_THREADS)
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set out $::env(POWER_OUT)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# TYPICAL LIBRARIES
# The kit's timing groups on output pins (STA-1212) are expected.
suppress_message STA 1212
set platform $::env(PLATFORM_DIR)
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      fail "libraries: [llength $files] typical $group $flavor views under $platform/lib/NLDM"
    }
    read_liberty [lindex $files 0]
  }
}
set macros {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $masters} {
    lappend masters [$master getName]
    if {[$master isBlock]} {
      lappend macros [$master getName]
      if {![file exists $platform/lib/NLDM/[$master getName].lib]} {
        fail "libraries: no view of [$master getName] under $platform/lib/NLDM"
      }
      read_liberty $platform/lib/NLDM/[$master getName].lib
    }
  }
}
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  set signals [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
  if {[llength $signals] > 0 && [get_lib_cells -quiet */$name] eq ""} {
    fail "libraries: no typical view of $name"
  }
}

# PARASITICS
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set parasitics global_routing
      break
    }
  }
}
switch $parasitics {
  spef {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted ($::env(POWER_SPEF))"
  }
  placement {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
  }
  default {
    fail "parasitics: unknown kind $parasitics"
  }
}

# CONSTRAINTS
set ::clock_tree_built [expr {$::env(POWER_CLOCKS) eq "propagated"}]
read_sdc $::env(PROJECT_ROOT)/constraints/hsb_fast.sdc

# CLOCK DRIVERS
# The power calculation caps a driver's activity at one transition per
# slew. Before the tree a clock net drives thousands of pins with a slew of
# several ns, so with ideal clocks the drivers and the sinks take 50 ps,
# about what the tree gives, and with propagated clocks such a slew fails.
set clock_pins [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
if {$::env(POWER_CLOCKS) eq "ideal"} {
  set_assigned_transition 50 [dict values $clock_pins]
  set_clock_transition 50 [all_clocks]
} else {
  foreach pin [dict values $clock_pins] {
    if {[get_property $pin slew_max] > 500} {
      fail [format "clocks: %s drives a clock with a slew of %.0f ps, so the database has no clock tree (use --ideal-clocks)" \
        [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated_pins]} {
  fail "activity: no pin was annotated from $::env(POWER_VCD) under scope $::env(POWER_SCOPE)"
}
if {$annotated == 0} {
  fail "activity: no pin was annotated from $::env(POWER_VCD) under scope $::env(POWER_SCOPE)"
}
set unannotated [expr {100.0 * $unannotated_pins / ($annotated + $unannotated_pins)}]

# The power calculation does not keep the VCD's activity on a net driven by
# a macro output, which has no Liberty function, nor on a few cells after
# it. Those pins carry no activity, so they are counted by origin here.
set origins [dict create]
set pin_count 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] ne "internal"} {
    dict incr origins [lindex [get_property $pin activity] 2]
    incr pin_count
  }
}

# FIXED MACRO FIGURES
set limits [open $::env(POWER_LIMITS)]
set table ""
set fixed [dict create]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[([^\]]*)\]} $line -> table]} {
    continue
  }
  if {$table eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> name value]} {
    dict set fixed $name $value
  }
}
close $limits
foreach macro $macros {
  if {![dict exists $fixed $macro]} {
    fail "limits: no macro_mw.$macro under \[power\] in $::env(POWER_LIMITS)"
  }
}

# POWER BY INSTANCE
# Clock-tree cells are the drivers of clock nets, so the clock gates and the
# clock switch count there.
set scene [sta::cmd_scene]
set clock_drivers [dict create]
foreach pin [dict values $clock_pins] {
  dict set clock_drivers [get_full_name [get_cells -of_objects $pin]] 1
}
set registers [dict create]
proc register_cell {cell} {
  global registers
  set name [get_name $cell]
  if {![dict exists $registers $name]} {
    set clocked [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    dict set registers $name [expr {[llength $clocked] > 0}]
  }
  return [dict get $registers $name]
}
set groups {macro clock register logic}
set parts {internal switching leakage total}
foreach group $groups {
  foreach part [concat $parts count] {
    dict set sums $group $part 0.0
  }
}
set fixed_total 0.0
set rows {}
set tsv [open $out/instances.tsv w]
puts $tsv "instance\tcell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set cell_name [get_name $cell]
  if {$cell_name in $macros} {
    set group macro
    set fixed_total [expr {$fixed_total + [dict get $fixed $cell_name]}]
  } elseif {[dict exists $clock_drivers $name]} {
    set group clock
  } elseif {[register_cell $cell]} {
    set group register
  } else {
    set group logic
  }
  set values [lmap value [sta::instance_power $inst $scene] {expr {1e3 * $value}}]
  foreach part $parts value $values {
    dict set sums $group $part [expr {[dict get $sums $group $part] + $value}]
  }
  dict set sums $group count [expr {[dict get $sums $group count] + 1}]
  puts $tsv [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" $name $cell_name $group {*}$values]
  lappend rows [list $name $cell_name $group [lindex $values 3]]
}
close $tsv

# SUMMARY
set report [open $out/power.rpt w]
proc say {report text} {
  puts $report $text
  puts $text
}
foreach part $parts {
  set all($part) 0.0
  foreach group $groups {
    set all($part) [expr {$all($part) + [dict get $sums $group $part]}]
  }
}
say $report "database: $::env(POWER_DB)"
set clocks "propagated clocks"
if {$::env(POWER_CLOCKS) eq "ideal"} {
  set clocks "ideal clocks with 50 ps at their drivers and sinks"
}
say $report "corner: typical (TT Liberty), mode fast, $clocks, $parasitics parasitics"
say $report "activity: $::env(POWER_VCD), window $::env(POWER_WINDOW)"
say $report [format "annotated pins: %d of %d from the VCD, %.2f%% not" $annotated [expr {$annotated + $unannotated_pins}] $unannotated]
say $report [format "activity in the power calculation, %d cell pins: %s" $pin_count \
  [join [lmap {origin count} $origins {expr {"$origin $count"}}] ", "]]
say $report ""
say $report [format "%-34s %10s" "group" "mW"]
say $report [format "%-34s %10.3f" "total with the fixed macro figures" [expr {$all(total) + $fixed_total}]]
say $report [format "%-34s %10.3f" "total from Liberty" $all(total)]
say $report [format "%-34s %10.3f" "macros, Liberty" [dict get $sums macro total]]
say $report [format "%-34s %10.3f" "macros, fixed figures" $fixed_total]
say $report [format "%-34s %10.3f" "macros with fixed figures" [expr {[dict get $sums macro total] + $fixed_total}]]
foreach {group label} {clock "clock-tree cells" register "registers" logic "logic"} {
  say $report [format "%-34s %10.3f   (%d cells)" $label [dict get $sums $group total] [expr {int([dict get $sums $group count])}]]
}
say $report [format "%-34s %10.3f" "leakage, all cells and macros" $all(leakage)]
say $report [format "%-34s %10.3f" "internal" $all(internal)]
say $report [format "%-34s %10.3f" "switching" $all(switching)]

# MACROS
say $report ""
say $report [format "%-44s %-20s %9s %9s %9s" "macro" "cell" "Liberty" "fixed" "mW"]
foreach row [lsort -index 0 $rows] {
  lassign $row name cell_name group total
  if {$group eq "macro"} {
    set figure [dict get $fixed $cell_name]
    say $report [format "%-44s %-20s %9.3f %9.3f %9.3f" $name $cell_name $total $figure [expr {$total + $figure}]]
  }
}

# LARGEST INSTANCES
say $report ""
say $report [format "%-60s %-22s %-8s %9s" "largest instances" "cell" "group" "mW"]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
  say $report [format "%-60s %-22s %-8s %9.3f" {*}$row]
}
close $report

# TOOL GROUPS
report_power > $out/report_power.rpt

if {$unannotated > $::env(POWER_MAX_UNANNOTATED)} {
  report_activity_annotation -report_unannotated > $out/unannotated.txt
  fail [format "activity: %.2f%% of the pins have no VCD activity, more than %s%%" $unannotated $::env(POWER_MAX_UNANNOTATED)]
}
puts "POWER REPORT DONE"
