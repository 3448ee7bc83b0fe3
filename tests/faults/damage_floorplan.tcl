# Deliberate test fault: moves a dematcher pin to the north edge, a cell
# into the notch and a wire of that pin's net onto M8 across the notch, so
# that the floorplan check must fail.
set source [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/hsb/4_place.odb"}]
set target [expr {[info exists ::env(DAMAGED_ODB)] ? $::env(DAMAGED_ODB) : $source}]
read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]

# PIN
set bterm [$block findBTerm dm_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [ord::microns_to_dbu 50.0]}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

# CELL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}] [expr {[$die yMax] - [ord::microns_to_dbu 20.0]}]
    break
  }
}
# WIRE
# A routed segment on M8, above the signal layers, across the notch replaces
# the net's wire, if any.
set net [$bterm getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::new_dbWireEncoder]
odb::dbWireEncoder_begin $encoder $wire
odb::dbWireEncoder_newPath $encoder [[[$block getDb] getTech] findLayer M8] ROUTED
set y [expr {[$die yMax] - [ord::microns_to_dbu 30.0]}]
odb::dbWireEncoder_addPoint $encoder [expr {[$die xMax] - [ord::microns_to_dbu 40.0]}] $y
odb::dbWireEncoder_addPoint $encoder [expr {[$die xMax] - [ord::microns_to_dbu 10.0]}] $y
odb::dbWireEncoder_end $encoder
odb::delete_dbWireEncoder $encoder
write_db $target
