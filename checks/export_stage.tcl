# Netlist and cell table of one saved layout, for the scan, utilization and flavour checks

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)

# cell table
# One line a master: name, kind, count and area of one instance in um2.
# Fill and decap cells (the flow's fill), taps and bump covers are physical only.
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set core [$block getCoreArea]
set table [open $out.cells.txt w]
puts $table "core_area_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]"
set physical {}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match COVER* [$master getType]]} {
    set kind cover
    lappend physical $name
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
    lappend physical $name
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
    lappend physical $name
  } else {
    set kind logic
  }
  puts $table "master $name $kind $count $area"
}
close $table

# netlist without the physical cells
write_verilog -remove_cells $physical $out.v
puts "Exported [llength [$block getInsts]] instances of [$block getName] to $out.v"
