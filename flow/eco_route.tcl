source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/5_3_3_shift.odb
set block [ord::get_db_block]

# CHANGES
set changed 0
set log [open $::env(RESULTS_DIR)/5_3_eco_changes.txt]
while {[gets $log line] >= 0} {
  incr changed [lindex $line 1]
}
close $log
puts "eco: $changed cells new, resized or moved in all modes"

# TOUCHED NETS
# Only the nets that the ECO touched lose their wires. The repair sessions
# have already updated their guides by incremental global route, and every
# other net keeps its wires and guides. A try of this stage that stopped on
# a pin without access appends the nets of such pins to the retry list.
set names [dict create]
foreach file {5_3_eco_nets.txt 5_3_eco_retry.txt} {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    continue
  }
  set log [open $::env(RESULTS_DIR)/$file]
  while {[gets $log line] >= 0} {
    dict set names [string range $line [string first " " $line]+1 end] 1
  }
  close $log
}

# A signal net with a marker that the first route left is routed again
# with the ECO's nets. A supply net of such a marker keeps its stripes and
# rails, which the router does not draw; the signal net moves away from it.
set markers 0
set report [open $::env(RESULTS_DIR)/reports/5_2_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set names $name 1
  incr markers
}
close $report
puts "eco: $markers signal nets with a marker of the first route"
set routed 0
set gone 0
set unguided {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr routed
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
}

# Any other net without wires would be routed as well, unlisted.
set unlisted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![dict exists $names [$net getName]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unlisted [$net getName]
  }
}
puts "eco: [dict size $names] nets listed, $routed to route, $gone no longer in the design"
if {[llength $unlisted]} {
  error "[llength $unlisted] nets without wires are not in the ECO's list: [lrange $unlisted 0 9]"
}
if {[llength $unguided]} {
  error "[llength $unguided] listed nets have no guides: [lrange $unguided 0 9]"
}

# FILL
# The rows are filled before routing, as for the first route, so that the
# router sees the same rails around the kept wires.
set_routing_layers -signal M2-M7 -clock M6-M7
set fillers {}
foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${master}_ASAP7_75t_L ${master}_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# With wires on most nets the router starts in its incremental mode: its
# first three passes route only the nets without wires and leave the others
# as they are, and later passes repair markers wherever they are.
#
# The router stops (DRT-1231) on a kept net whose pin has lost its access
# point to a new neighbour. The nets of such pins are then added to the
# retry list and the session ends with status 3, so that the stage runs
# again with those nets' wires removed as well.
proc route {} {
  detailed_route \
    -output_drc $::env(RESULTS_DIR)/reports/5_3_eco_drc.rpt \
    -verbose 1
}
if {$routed} {
  set output $::env(RESULTS_DIR)/logs/eco_route_drt.log
  if {[catch {tee -file $output route} message]} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    set nets {}
    set log [open $output]
    while {[gets $log line] >= 0} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $names [[$iterm getNet] getName]]} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    close $log
    if {![llength $nets]} {
      error "DRT-1231 on no pin of a kept net"
    }
    set retry [open $::env(RESULTS_DIR)/5_3_eco_retry.txt a]
    foreach name $nets {
      puts $retry "retry $name"
    }
    close $retry
    puts "eco: [llength $nets] nets without pin access added to the retry list"
    exit 3
  }
  file delete $output
  check_antennas
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
