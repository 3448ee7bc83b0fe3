# SCAN CHAINS BY LEAF
# The chains were stitched by placement before the tree existed, so most
# hops joined registers on different leaves, and those hops took the hold
# buffers. Each chain keeps its registers and ports, and is ordered again
# leaf by leaf: the leaves in the order in which the chain first reached
# them, and the registers of a leaf in their old order. The last register
# stays last, since placement chose it as no synchronizer's first stage. A
# repair buffer that served only scan inputs goes.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc chain_registers {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set registers {}
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan chain $index forks after [llength $registers] registers"
    }
    set inst [[lindex $next 0] getInst]
    lappend registers $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $registers
}

# The port side of a chain's end: the pin that the last register's output
# reaches, through buffers, on its way to scan_out.
proc chain_end_pin {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      return $input
    }
  }
  error "scan_out\[$index\] is not reached from a register through buffers"
}

proc restitch_chain {index} {
  set block [ord::get_db_block]
  set registers [chain_registers $index]
  set first_net [[[lindex $registers 0] findITerm SI] getNet]
  set end_pin [chain_end_pin $index]

  set leaves {}
  foreach inst [lrange $registers 0 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $leaves] [lindex $registers end]]

  set previous $first_net
  set crossings 0
  set last_leaf ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr crossings
    }
    set last_leaf $leaf
  }
  $end_pin disconnect
  $end_pin connect $previous
  return [list [llength $ordered] [dict size $leaves] $crossings]
}

# Buffers left with no load, after the scan inputs moved off them.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc restitch_chains {count} {
  for {set index 0} {$index < $count} {incr index} {
    lassign [restitch_chain $index] registers leaves crossings
    puts [format "scan chain %2d: %4d registers on %3d leaves, %3d hops between leaves" $index $registers $leaves $crossings]
  }
  puts "scan chains: [remove_idle_buffers] idle buffers removed"
}
