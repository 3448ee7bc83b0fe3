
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
