source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/tree.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

# SWITCH AND CLOCK GATES
# The switch legs, both test muxes and every clock gate of the RTL are part
# of the trees, so they take their SLVT twins. A clock gate of the RTL
# drives the root of its own branch, and at its planned x1 its output slew
# reached 140 ps, so it is sized by the registers behind it.
set clock_gates {}
set clock_gates_switch {u_clock_switch.u_gate_hi.u_icg u_clock_switch.u_gate_lo.u_icg}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^u_(clock_switch\.u_mux_(leg|test)|fab_test_mux)\.u_ao$} $name] ||
      [regexp {^u_clock_switch\.u_gate_(hi|lo)\.u_icg$} $name]} {
    $inst swapMaster [$db findMaster [regsub {_L$} [$master getName] _SL]]
  } elseif {[string match ICG* [$master getName]]} {
    lappend clock_gates $inst
  }
}

# Clock gates with registers all over the floorplan are cloned, one copy
# for each compact group of at most 8 registers. With 12, an ICGx5 at the
# notch corner took 50 ps to its registers at the slow corner in run 14,
# against 23 ps for an ICGx4 with 6.
set copies 0
foreach inst $clock_gates {
  incr copies [clone_clock_gate $inst 8]
}
puts "clock gates: [llength $clock_gates] in the netlist, $copies after cloning"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $clock_gates_switch [$inst getName]] < 0} {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set size [expr {$loads <= 4 ? 2 : $loads <= 8 ? 4 : 5}]
    $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
  }
}

# SRAM CLOCK GATES
# A gate whose one load is an SRAM clock pin stands at that pin, in its
# pair's channel, where release 1.0 had the pin's own BUFx16f leaf. An
# ICGx8DC drives the pin's 25 fF in 33 ps at the slow corner, as the leaf
# did; an ICGx5 took 51 ps.
set sram_gate_master ICGx8DC_ASAP7_75t_SL
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![gates_sram $inst]} {
    continue
  }
  $inst swapMaster [$db findMaster $sram_gate_master]
  set pin [lindex [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [centre [$pin getBBox]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr sram_gates
}
puts "SRAM clock gates: $sram_gates at their pins, $sram_gate_master"

# CLOCK PORTS
# Each clock port drives one buffer at the pin and nothing else. The switch
# legs' registers and gates then sit on a tree, and the buffer's delay
# counts in the insertion delay. scan_clk already has the flow's input
# buffer, which takes its SLVT twin here.
#
# The source clock buffers take a BUFx6f, since each also drives the two
# spare flops of its switch leg. With a BUFx4f the switch part of the core
# insertion rose from 83.8 to 86.3 ps in powersave on the placement
# estimate, and the BUFx6f brings it to 82.8 ps.
buffer_port clk_hi BUFx6f_ASAP7_75t_SL
buffer_port clk_lo BUFx6f_ASAP7_75t_SL
buffer_port fab_clk BUFx4f_ASAP7_75t_SL
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
}

# The placer pulls each test mux towards the registers that it clocks, up
# to 100 um from the legs and the clock pins. They go back beside the
# pins, and a root buffer at each mux output drives the way to the tree,
# so that the switch itself sees a short wire only.
set pin_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.27}]
lassign [[$block findInst u_clock_switch.u_mux_leg.u_ao] getLocation] leg_x leg_y
set leg_x [ord::dbu_to_microns $leg_x]
move_to u_clock_switch.u_mux_test.u_ao [expr {$leg_x + 1.0}] $pin_y
move_to u_clock_switch.u_mux_test.u_inv [expr {$leg_x + 2.0}] $pin_y
set fab_x [ord::dbu_to_microns [[[$block findBTerm fab_clk] getBBox] xMin]]
move_to u_fab_test_mux.u_ao $fab_x $pin_y
move_to u_fab_test_mux.u_inv [expr {$fab_x + 1.0}] $pin_y
# The core root is a BUFx12f: the mux's AO22x2 took 25 ps into a BUFx24's
# input in run 14, and the root drives only two trunk buffers.
buffer_driver core_clk BUFx12f_ASAP7_75t_SL core_clk_root core_clk_trunk
buffer_driver fab_clk_tree BUFx24_ASAP7_75t_SL fab_clk_root fab_clk_trunk
detailed_placement

# TREES
# Each tree is built in levels of compact groups: registers below a leaf
# buffer, or up to 8 below a clock gate, and then 10 to a branch buffer.
# Leaf buffers and clock gates stand side by side at the lowest level. Up
# to 8 branches are left on the root buffer. A core leaf is a BUFx16f with
# at most 14 registers: run 14's BUFx12 leaves with 20 took 42 ps and held
# the latest registers, and the core insertion was 362 ps extracted. The
# SRAM gates of a facing pair share a first-level branch of their own: with
# four to a branch, the tree above put one bank 33 ps after the others.
#
# Spare flops stay out of the grouping and then join a leaf of their
# domain. Grouped with the registers, a lone spare at a macro edge
# stretched its leaf across 30 um, and the core insertion rose by 12.7 ps
# on the placement estimate.
set spare_flops {}
foreach trunk {core_clk_trunk fab_clk_trunk} {
  foreach iterm [[$block findNet $trunk] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      lappend spare_flops [list $iterm $trunk]
    }
  }
}
foreach entry $spare_flops {
  [lindex $entry 0] disconnect
}

grow_tree core_clk_trunk BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL 14 10 8 2
grow_tree fab_clk_trunk BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL 20 10 8 2

# Each spare joins the leaf of the nearest register of its tree, at most
# three to a leaf, so that its wire stays among that leaf's sinks. Joined to
# the nearest leaf buffer instead, spares reached leaves up to 53 um away
# and the core insertion came to 350.3 ps extracted in run 27.
foreach trunk {core_clk_trunk fab_clk_trunk} {
  set sinks($trunk) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^(core_clk_trunk|fab_clk_trunk)_leaf_\d+$} [$inst getName] -> trunk]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set joined($net) 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks($trunk) [list {*}[centre [[$iterm getInst] getBBox]] $net]
    }
  }
}
foreach entry $spare_flops {
  lassign $entry iterm trunk
  lassign [centre [[$iterm getInst] getBBox]] x y
  set ranked [lsort -integer -index 0 [lmap sink $sinks($trunk) {
    lassign $sink sink_x sink_y net
    list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $net
  }]]
  foreach candidate $ranked {
    set net [lindex $candidate 1]
    if {$joined($net) < 3} {
      break
    }
  }
  $iterm connect $net
  incr joined($net)
}
puts "spare flops: [llength $spare_flops] on the leaves of their nearest registers"

# The branch of a pair of SRAM gates stands halfway between the gates and
# its driver, so that the long wire from the branch above is cut in two.
# With the branch at the gates, the banks at the far end of the west leg
# came 12 ps after their release 1.0 leaves on the placement estimate, and
# the latest of all sinks. Halfway, they come 4 ps after those leaves and
# 3 ps before the latest register.
foreach inst [$block getInsts] {
  if {![regexp {_branch1_\d+$} [$inst getName]]} {
    continue
  }
  set gates {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[lsearch -not -exact [lmap gate $gates {expr {[string match ICG* [[$gate getMaster] getName]] && [gates_sram $gate]}}] 1] >= 0} {
    continue
  }
  set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
}
detailed_placement

# SCAN CHAINS
source $::env(FLOW_DIR)/restitch.tcl
restitch_chains 16

# The constraints name the switch pins, so its cells stay as they are.
set_dont_touch [get_cells {u_clock_switch.u_gate_hi.u_icg u_clock_switch.u_gate_lo.u_icg
  u_clock_switch.u_mux_leg.u_ao u_clock_switch.u_mux_leg.u_inv
  u_clock_switch.u_mux_test.u_ao u_clock_switch.u_mux_test.u_inv
  u_fab_test_mux.u_ao u_fab_test_mux.u_inv}]

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean arrival of the tree, so the SDC is
# read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FAST)
estimate_parasitics -placement

# TREE TRIM
# The tree is sized for its latest sinks, so leaves and first-level
# branches whose sinks come early are downsized. The 10 ps margin covers
# the shift between the placement estimate and extraction at the latest
# sinks (6.7 ps in run 17), and 60 ps is sign-off's clock pin slew, held
# here at the slow corner. The trunk and the SRAM gate branches keep their
# sizes.
trim_tree core_clk_trunk core_clk slow 10 60 {
  leaf {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  branch1 {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}

# The mean arrival has moved with the trim, and the port budgets with it.
read_sdc $::env(SDC_FAST)
estimate_parasitics -placement
report_clock_latency -clock {core_clk fab_clk}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/4_1_tree.odb
