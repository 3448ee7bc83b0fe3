source $::env(FLOW_DIR)/libs.tcl
read_db $::env(POWER_DB)

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells have no signal pin, so they are left out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)

# CELL LIST
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $physical} {
    dict incr counts [$master getName]
  }
}
set list [open $::env(POWER_NETLIST).cells w]
dict for {name count} $counts {
  puts $list "$name $count"
}
close $list
puts "netlist: [dict size $counts] cell types, [tcl::mathop::+ {*}[dict values $counts]] instances, [llength $physical] physical-only types left out"
