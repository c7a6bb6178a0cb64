# Release 1.5 at the top: the fix of the fabric side's core-ready
# synchronizer made on release 1.4's routed database by moving two pins, then
# routed again incrementally

# Every cell, place and filler of 1.4 stays. The fabric reset no longer sets
# u_ahb_slave.u_ready_sync, so both stages follow the core's ready flag
# through a fabric reset. In 1.4 each stage's D is a NAND2 of the fabric
# reset and the inverted input (the flops keep the true value). Moving the
# reset pin of each NAND2 onto its other input's net makes it an inverter of
# that input, which is all that a stage without reset needs, so no spare cell
# is used and no cell is left without a load.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set touched {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco.tcl: no net $name"
  }
  return $net
}

# Moves one pin from the net it has in 1.4 to another net. A pin found on any
# other net stops the run, since the edits hold only for 1.4's netlist.
proc eco_move {inst_name pin_name from_name to_name} {
  global touched
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco.tcl: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from_name} {
    error "eco.tcl: $inst_name/$pin_name is not on $from_name"
  }
  set new [eco_net $to_name]
  set inst_held [$inst isDoNotTouch]
  set net_held [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new
  $inst setDoNotTouch $inst_held
  $old setDoNotTouch $net_held
  lappend touched $from_name $to_name
}

# The global router follows the edits from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# first stage
# net10143 is the core's ready flag inverted (rebuffer10143 of the flag
# register's QN), and _63793_ gives the first stage's D.
eco_move _63793_ A net10028 net10143

# second stage
# _04171_ is the first stage's QN, and _63763_ gives the second stage's D.
eco_move _63763_ B net10028 _04171_

# routing
# Only the nets whose pins changed lose their wires: the fabric reset's
# buffered net, which lost two loads, and the two inputs that gained one.
set touched [lsort -unique $touched]
utl::report "ECO nets: [llength $touched]: $touched"
foreach name $touched {
  set net [eco_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
utl::report "ECO detailed route: $violations violations"
if {$violations > 0} {
  error "eco.tcl: $violations routing violations after the change"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
