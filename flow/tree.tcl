
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Nets of a tree below its root net, through buffers and inverters only, so
# that the branches behind clock gates stay out.
proc tree_nets {root} {
  set pending [list [[ord::get_db_block] findNet $root]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# The pin gets a buffer of its own beside the nearest leaf buffer of the
# tree below root, driven from that leaf buffer's input. The SRAM then sees
# the arrival of the registers around it, and its 25 fF stay off their net.
proc hang_on_tree {iterm root master_name} {
  set block [ord::get_db_block]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer below $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[lmap value [list $pin_x $pin_y] {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, %.1f um from it" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Removes every buffer and inverter below a root net and hangs their loads
# on the root itself. A pair of inverters keeps its sense, and an odd count
# is refused.
proc flatten_tree {root} {
  set block [ord::get_db_block]
  set root_net [$block findNet $root]
  set nets [lrange [tree_nets $root] 1 end]
  set inverters 0
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      incr inverters
    }
  }
  if {$inverters % 2} {
    error "the tree below $root inverts"
  }
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "$root: [llength $nets] tree cells removed"
}

# Puts a buffer at the driver of a net, driving all the former loads on a
# net of its own, so that the driver sees only the buffer's input.
proc buffer_driver {net_name master_name buffer_name trunk_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
  set trunk [odb::dbNet_create $block $trunk_name]
  $trunk setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $trunk
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

# Puts a buffer beside a clock port, driving all the port's former loads on
# a net of its own, so that no register or gate hangs on the port itself.
proc buffer_port {port_name master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set buffer_name ${port_name}_port_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
  set buffered [odb::dbNet_create $block ${buffer_name}_net]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set core [$block getCoreArea]
  lassign [centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Moves an instance to a point in microns, for the legalizer to settle.
proc move_to {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# CLOCK GATE CLONING
# Splits a set of pins into compact groups of at most size pins by halving
# it across its longer side.
proc split_pins {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
  }
  set xs [lmap entry $keyed {lindex $entry 1}]
  set ys [lmap entry $keyed {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 0}]
  set groups [expr {int(ceil(double([llength $sorted]) / $size))}]
  set cut [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_pins [lrange $sorted $cut end] $size]]
}

# A clock gate whose registers are spread over the floorplan gets one copy
# for each compact group of them, each copy at its group's centre, so that
# no branch below a gate runs across the block. The copies share the
# original's enable, test enable and clock.
proc clone_clock_gate {inst size} {
  set block [ord::get_db_block]
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_pins $loads $size]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
      set net $gated
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE VDD VSS} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lmap iterm $group {lindex [centre [[$iterm getInst] getBBox]] 0}]
    set ys [lmap iterm $group {lindex [centre [[$iterm getInst] getBBox]] 1}]
    $gate setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $gate setPlacementStatus PLACED
    incr index
  }
  return [llength $groups]
}

# Takes one buffer out of a tree, its loads going to its input net.
proc remove_tree_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Whether a clock gate's one load is an SRAM clock pin.
proc gates_sram {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
}

# OWN TREE
# Creates a buffer at the centre of a group of pins, which it then drives on
# a net of its own. Its input stays on the net that the pins were on. The
# net's name must differ from the buffer's: a SPEF names both in one map,
# and the reader then takes the net's inner nodes for the buffer's pins.
proc drive_group {group master_name name} {
  set block [ord::get_db_block]
  set source [[lindex $group 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Builds a tree below a root net in levels of compact groups. Registers come
# in groups of at most leaf_size below a leaf buffer, each SRAM clock pin
# gets a leaf buffer of its own, and clock gates stand at the leaf level
# with the registers behind them. Each level above takes groups of at most
# the next of branch_sizes (the last repeats), until top_size or fewer are
# left on the root net.
proc grow_tree {root leaf_master sram_master branch_master leaf_size branch_sizes top_size {sram_branch_size 4}} {
  set root_net [[ord::get_db_block] findNet $root]
  set registers {}
  set srams {}
  set sram_gates {}
  set level {}
  foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[$master isBlock]} {
      lappend srams $iterm
    } elseif {[string match ICG* [$master getName]] && [gates_sram [$iterm getInst]]} {
      lappend sram_gates $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend level $iterm
    } else {
      lappend registers $iterm
    }
  }
  set gates [expr {[llength $level] + [llength $sram_gates]}]

  set index 0
  foreach group [split_pins $registers $leaf_size] {
    lappend level [drive_group $group $leaf_master ${root}_leaf_$index]
    incr index
  }
  foreach iterm $srams {
    lappend level [drive_group [list $iterm] $sram_master "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  }
  set report "$root: [llength $registers] registers on $index leaves, [llength $srams] SRAM pins, $gates clock gates"

  # The gates of a row of SRAMs share a first-level branch of their own, at
  # their pins, so that no branch of registers pulls it away from them.
  set depth 1
  set sram_groups [expr {[llength $sram_gates] ? [split_pins $sram_gates $sram_branch_size] : {}}]
  while {[llength $level] + [llength $sram_groups] > $top_size} {
    set next {}
    set index 0
    set branch_size [lindex $branch_sizes [expr {min($depth, [llength $branch_sizes]) - 1}]]
    foreach group [concat [split_pins $level $branch_size] $sram_groups] {
      lappend next [drive_group $group $branch_master ${root}_branch${depth}_$index]
      incr index
    }
    append report ", $index buffers at level $depth"
    set level $next
    set sram_groups {}
    incr depth
  }
  puts "$report, [llength $level] on the root"
}

# TREE TRIM
# Register and SRAM clock pins below a tree net, through buffers, inverters
# and clock gates, each as an STA pin with its active edge and whether it
# belongs to an SRAM.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[tree_cell $inst] || [string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        set edge [expr {[regexp {^S?DFFL} [$master getName]] ? "fall" : "rise"}]
        lappend sinks [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $edge [$master isBlock]]
      }
    }
  }
  return $sinks
}

# The latest arrival of each sink's active edge in one clock and scene, in
# ps, by pin.
proc sink_arrivals {sinks clock scene} {
  # The path iterator reads the arrivals as they stand, so the search is
  # brought up to date first.
  worst_slack -max
  set arrivals [dict create]
  foreach sink $sinks {
    lassign $sink pin edge
    set edge_time [[sta::find_clock $clock] time $edge]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [split [$path tag]] - path_scene - path_clock
      if {$path_scene eq $scene && $path_clock eq $clock} {
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "$clock does not reach [get_full_name $pin] in $scene"
    }
    dict set arrivals $pin $latest
  }
  return $arrivals
}

# Whether a sink among pins arrives outside earliest to latest or has a
# slew above slew_limit.
proc outside_tree_window {pins arrivals earliest latest slew_limit} {
  foreach pin $pins {
    set arrival [dict get $arrivals $pin]
    if {$arrival < $earliest || $arrival > $latest || [get_property $pin slew_max] > $slew_limit} {
      return 1
    }
  }
  return 0
}

# Downsizes leaves and low branches of a tree whose sinks are early. Each
# buffer of a listed level, named as grow_tree names them, takes the
# smallest size of its level's list with which every sink below it stays
# inside the tree's window in the scene, from its earliest sink to margin
# ps before its latest, with no sink slew above slew_limit ps. Buffers
# above an SRAM clock pin, or with a sink already within margin of the
# latest, keep their size. A level tries each size on all its remaining
# buffers at once, and those that fail go back to their own size for the
# next. A smaller buffer on a lighter net can be faster than the one it
# replaces, so the earliest sink bounds the window as well.
proc trim_tree {root clock scene margin slew_limit levels} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set sinks [tree_sinks [$block findNet $root]]
  set arrivals [sink_arrivals $sinks $clock $scene]
  set reference [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set below [dict create]
  set original [dict create]
  set changed [dict create]
  set report "$root:"

  foreach {level sizes} $levels {
    set pending {}
    foreach inst [$block getInsts] {
      if {![regexp "^${root}_${level}_\\d+\$" [$inst getName]] || [[$inst getMaster] getName] in $sizes} {
        continue
      }
      set own [tree_sinks [[$inst findITerm Y] getNet]]
      set pins [lmap sink $own {lindex $sink 0}]
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
      if {[lsearch -index 2 $own 1] < 0 && $latest < $reference - $margin} {
        lappend pending $inst
        dict set below $inst $pins
        dict set original $inst [[$inst getMaster] getName]
      }
    }

    foreach size $sizes {
      if {![llength $pending]} {
        break
      }
      foreach inst $pending {
        replace_cell [$inst getName] $size
      }
      estimate_parasitics -placement
      set arrivals [sink_arrivals $sinks $clock $scene]

      # The latest sink outside the trial sets the bound, so that a trial
      # sink that has become the latest fails.
      set others $arrivals
      foreach inst $pending {
        foreach pin [dict get $below $inst] {
          dict unset others $pin
        }
      }
      set bound [expr {min($reference, [tcl::mathfunc::max {*}[dict values $others]]) - $margin}]
      set failed {}
      foreach inst $pending {
        if {[outside_tree_window [dict get $below $inst] $arrivals $earliest $bound $slew_limit]} {
          replace_cell [$inst getName] [dict get $original $inst]
          lappend failed $inst
        } else {
          dict set changed $inst $size
        }
      }
      append report " [expr {[llength $pending] - [llength $failed]}] $level to $size,"
      set pending $failed
    }
  }

  # A buffer put back loads its driver again, so every change is checked
  # once more on the tree as it now stands.
  while {[dict size $changed]} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals $sinks $clock $scene]
    set bound [expr {min($reference, [tcl::mathfunc::max {*}[dict values $arrivals]]) - $margin}]
    set reverted 0
    dict for {inst size} $changed {
      if {[outside_tree_window [dict get $below $inst] $arrivals $earliest $bound $slew_limit]} {
        replace_cell [$inst getName] [dict get $original $inst]
        dict unset changed $inst
        incr reverted
      }
    }
    if {!$reverted} {
      break
    }
    append report " $reverted put back,"
  }

  puts [format "%s sinks %.1f to %.1f ps before, %.1f to %.1f ps after, %d s" $report $earliest $reference \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    [expr {[clock seconds] - $start}]]
  set sizes [dict create]
  dict for {inst size} $changed {
    dict set sizes [$inst getName] [list [dict get $original $inst] $size]
  }
  return $sizes
}
