source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)

proc seconds_since {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# PATCHED DESIGN
# The session starts from the DEF. A database read from the .odb keeps
# every net's guides of the first route, and the router then stopped on
# the held nets (DRT-0218, guide is not connected to design).
set start [clock milliseconds]
read_def $::env(METAL_SCRATCH_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set changed [dict create]
set list [open $::env(METAL_SCRATCH_NETS)]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list
puts "metal: scratch read in [seconds_since $start] s"

# OBSTRUCTIONS
# Each marker that the check found on a changed net in an earlier try is
# kept free of the changed nets' new wires.
set obstructions 0
if {[info exists ::env(METAL_SCRATCH_BLOCKS)] && [file exists $::env(METAL_SCRATCH_BLOCKS)]} {
  set list [open $::env(METAL_SCRATCH_BLOCKS)]
  while {[gets $list line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr obstructions
  }
  close $list
}
puts "metal: obstructions from earlier checks: $obstructions"

# HELD NETS
# Every other net becomes special, and its wire becomes special boxes of
# the same shapes and vias, which the routers leave in place and route
# around. The path iterator gives segments and vias. The rectangles that
# the router adds as patches are read from the wire's own data, since
# the decoder gives them only through output arguments.
set start [clock milliseconds]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
      }
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr boxes
      } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        error "net [$net getName]: wire opcode $opcode is not converted"
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring, $boxes boxes, in [seconds_since $start] s"

# ROUTE OF THE CHANGED NETS
set routed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched DEF"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  }
}
puts "metal: nets to route: [llength $routed] ([join $routed {, }])"

set start [clock milliseconds]
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -verbose
puts "metal: global route in [seconds_since $start] s"

set start [clock milliseconds]
set drc_report $::env(METAL_SCRATCH_DRC)
detailed_route -output_drc $drc_report -verbose 1
puts "metal: detailed route in [seconds_since $start] s"

# ROUTER'S RESULT
# The router writes its markers to the report and stops on an open.
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {!$markers && [string trim $text] ne ""} {
    error "the router's report $drc_report was not read"
  }
}
puts "metal: router markers: $markers"
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "changed net $name has no wire after routing"
  }
}
if {$markers} {
  error "the route of the changed nets left $markers markers ($drc_report)"
}

# NEW WIRES
# Each changed net's wire is written as the encoder's calls, so that the
# main session can rebuild it on the patched database.
foreach layer [$tech getLayers] {
  if {[$layer getNumMasks] > 1} {
    error "layer [$layer getName] has mask colors, which are not copied"
  }
}
set wires [open $::env(METAL_SCRATCH_WIRES) w]
set block_vias [dict create]
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  puts $wires [list net $name]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        error "net $name: non-default rules are not copied"
      }
      puts $wires [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      puts $wires [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      puts $wires [list point_ext {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      puts $wires [list tech_via [[$decoder getTechVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set block_vias [$via getName] $via
      puts $wires [list via [$via getName]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      puts $wires [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      puts $wires [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      puts $wires [list bterm [[$decoder getBTerm] getName]]
    } else {
      error "net $name: wire opcode $opcode is not copied"
    }
  }
  puts $wires [list end]
}

# A via that the router made for this route is copied by its shapes.
foreach {name via} $block_vias {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $wires [list block_via $name $boxes]
}
close $wires
