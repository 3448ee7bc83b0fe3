source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/bumps.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(GRID_DB)
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/hsb_fast.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SIGNAL WIRES
# Taken out, so that a new grid finds its tracks free.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# GRID
if {[info exists ::env(GRID_DEFINITION)]} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(GRID_DEFINITION)
}

# RESISTANCE
# Sheet resistance is the platform's resistance per micron at each layer's
# minimum width, and per cut for vias. M8 and M9 have no entry and take
# M7's figure.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# INSTANCE POWER
set handle [open $::env(GRID_POWER)]
gets $handle
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  if {[$block findInst $name] ne "NULL"} {
    set_pdnsim_inst_power -inst $name -power $total -corner slow
    incr count
  }
}
close $handle
puts "power of $count instances"

# DROP
# Each bump site feeds its M9 strap over 1.6 um.
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set sources $::env(GRID_OUT)_bumps_$net.loc
  set handle [open $sources w]
  foreach site [bump_sites $net] {
    puts $handle "[join $site {, }], 1.6, $volts"
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $::env(GRID_OUT)_$net.csv
  set worst 0.0
  set where ""
  set handle [open $::env(GRID_OUT)_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 0]
    }
  }
  close $handle
  puts [format "grid drop %s: %.1f mV, %.2f%% of 0.7 V, at %s" $net [expr {1e3 * $worst}] [expr {100 * $worst / 0.7}] $where]
}
