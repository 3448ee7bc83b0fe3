source $::env(FLOW_DIR)/metal_slack.tcl

# LIMITS
# The spare buffer adds a stage and a short detour to every load, so the
# net must have setup slack to spare in every mode at both corners. Hold
# only gains from the added delay, and is asked to be clear of the margin.
set setup_floor_ps 100
set hold_floor_ps 20
set max_loads 3
set reach_dbu 15000                ;# every pin within 15 um of the buffer
set shortlist 100

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# UNUSED SPARE BUFFERS
# A buffer of a cluster is unused while its input is on the net of its own
# cluster's tie-low cell and its output drives nothing. METAL_EXCLUDE names
# spares that the trial must not take: no check here sees whether held
# wires leave a spare's pins reachable, and on run 32's database the first
# pick, spare_c066_buf2, had its output pin under a held M2 wire, so the
# route of the change left a short (run 34).
set excluded [expr {[info exists ::env(METAL_EXCLUDE)] ? $::env(METAL_EXCLUDE) : ""}]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_buf\d+$} [$inst getName] -> cluster]} {
    continue
  }
  if {[$inst getName] in $excluded} {
    puts "metal: trial: [$inst getName] excluded by METAL_EXCLUDE"
    continue
  }
  set tie [$block findInst spare_${cluster}_tielo]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$tie eq "NULL" || $input_net eq "NULL"} {
    continue
  }
  set tied 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm getInst] eq $tie && [$iterm isOutputSignal]} {
      set tied 1
    }
  }
  if {!$tied || ($output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1)} {
    continue
  }
  lappend spares [list [$inst getName] {*}[centre [$inst getBBox]]]
}
if {![llength $spares]} {
  error "the start database has no unused spare buffer"
}
puts "metal: trial: [llength $spares] unused spare buffers"

# CANDIDATE NETS
# Signal nets between cells, with one driver and a few loads, none of them
# a spare or a clock pin, whose pins all lie within reach of one unused
# spare buffer. The nearest buffer is taken for each net.
set bin_dbu 20000
set bins [dict create]
foreach spare $spares {
  lassign $spare name x y
  dict lappend bins [expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}] $spare
}
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > $max_loads + 1} {
    continue
  }
  set drivers 0
  set plain 1
  set points {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      set plain 0
      break
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
    lappend points [centre [$iterm getBBox]]
  }
  if {!$plain || $drivers != 1} {
    continue
  }
  lassign [lindex $points 0] x0 y0
  set best {}
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [expr {$x0 / $bin_dbu + $dx}],[expr {$y0 / $bin_dbu + $dy}]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach spare [dict get $bins $key] {
        lassign $spare name x y
        set reach 0
        foreach point $points {
          lassign $point px py
          set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
        }
        if {$reach <= $reach_dbu && (![llength $best] || $reach < [lindex $best 0])} {
          set best [list $reach $name]
        }
      }
    }
  }
  if {[llength $best]} {
    lappend candidates [list {*}$best [$net getName]]
  }
}
set candidates [lrange [lsort -integer -index 0 $candidates] 0 $shortlist-1]
if {![llength $candidates]} {
  error "no net of at most $max_loads loads lies within [expr {$reach_dbu / 1000.0}] um of an unused spare buffer"
}
puts "metal: trial: [llength $candidates] nets within reach of a spare buffer"

# SLACK
# The nearest candidate whose slack clears both floors in every mode.
set spef [expr {[info exists ::env(METAL_SPEF)] ? $::env(METAL_SPEF) : "[file rootname $from].spef"}]
set slack [metal_net_slack $from $spef [lsort -unique [lmap candidate $candidates {lindex $candidate 2}]]]
set chosen {}
foreach candidate $candidates {
  lassign $candidate reach buffer name
  lassign [dict get $slack $name] setup hold
  if {$setup ne "Inf" && $hold ne "Inf" && $setup >= $setup_floor_ps && $hold >= $hold_floor_ps} {
    set chosen [list $buffer $name $setup $hold $reach]
    break
  }
}
if {![llength $chosen]} {
  error "no candidate net has $setup_floor_ps ps of setup slack and $hold_floor_ps ps of hold slack in every mode"
}
lassign $chosen buffer_name name setup hold reach
puts "metal: trial: $name onto $buffer_name, worst setup slack $setup ps, hold $hold ps, reach [expr {$reach / 1000.0}] um"

# EDIT
# The buffer's input leaves the tie and joins the net, and every load of
# the net moves to the buffer's output.
set buffer [$block findInst $buffer_name]
set net [$block findNet $name]
set input [$buffer findITerm A]
set output [$buffer findITerm Y]
set tie_net [$input getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# The spare and its tie net are dont_touch, which refuses the edit, so the
# flag is lifted for it and set again afterwards.
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $net
set output_net [$output getNet]
if {$output_net eq "NULL"} {
  set output_net [odb::dbNet_create $block ${buffer_name}_out]
  $output connect $output_net
}
foreach load $loads {
  $load disconnect
  $load connect $output_net
}
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
set metal_nets [list $name [$output_net getName] [$tie_net getName]]
