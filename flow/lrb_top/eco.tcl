# Release 1.5 at the top: the fix of the fabric side's core-ready
# synchronizer made on release 1.4's routed database with spare cells alone,
# then routed again incrementally

# Every cell, place and filler of 1.4 stays. The fabric reset no longer sets
# u_ahb_slave.u_ready_sync, so both stages follow the core's ready flag
# through a fabric reset. In 1.4 each stage's D is a NAND2 of the fabric
# reset and the inverted flag (the flops keep the complement), so an inverter
# of cluster 12, about 10 um away, takes each NAND2's place, and the two
# NAND2s are left without a load.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set touched {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco.tcl: no net $name"
  }
  return $net
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco.tcl: net $name already exists"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco.tcl: no instance $inst_name"
  }
  return [$inst findITerm $pin_name]
}

# Moves one pin from the net it has in 1.4 to another net. A pin found on any
# other net stops the run, since the edits hold only for 1.4's netlist.
proc eco_move {inst_name pin_name from_name to_name} {
  global touched
  set iterm [eco_iterm $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from_name} {
    error "eco.tcl: $inst_name/$pin_name is not on $from_name"
  }
  set new [eco_net $to_name]
  set held [$old isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new
  $old setDoNotTouch $held
  lappend touched $from_name $to_name
}

# Takes an output pin off its net, which must then be left with no other pin,
# and removes that net.
proc eco_cut_output {inst_name pin_name from_name} {
  global touched
  set iterm [eco_iterm $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from_name} {
    error "eco.tcl: $inst_name/$pin_name is not on $from_name"
  }
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 0} {
    error "eco.tcl: $from_name still has pins"
  }
  odb::dbNet_destroy $net
  set touched [lsearch -all -inline -exact -not $touched $from_name]
}

# A spare's output goes onto a new net.
proc eco_drive {inst_name pin_name net_name} {
  global touched
  set iterm [eco_iterm $inst_name $pin_name]
  [$iterm getInst] setDoNotTouch 0
  $iterm connect [eco_new_net $net_name]
  lappend touched $net_name
}

# The global router follows the edits from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set first {u_ahb_slave.u_ready_sync.stage_first$_SDFF_PP1_}
set second {u_ahb_slave.u_ready_sync.stage_second$_SDFF_PP1_}

# first stage
# net10143 is the core's ready flag inverted (rebuffer10143 of the flag
# register's QN), so its inverse is the flag itself.
eco_move spare_12_inv_a A spare_12_tie_lo net10143
eco_drive spare_12_inv_a Y eco_ready_first_d
eco_move $first D _34233_ eco_ready_first_d
eco_cut_output _63793_ Y _34233_

# second stage
# _04171_ is the first stage's QN.
eco_move spare_12_inv_b A spare_12_tie_lo _04171_
eco_drive spare_12_inv_b Y eco_ready_second_d
eco_move $second D _34203_ eco_ready_second_d
eco_cut_output _63763_ Y _34203_

# The used spares are held again, so that no later repair resizes them.
foreach name {spare_12_inv_a spare_12_inv_b} {
  [$block findInst $name] setDoNotTouch 1
}

# routing
# Only the nets whose pins changed lose their wires. The cluster's tie net
# is among them, as it lost two pins.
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
