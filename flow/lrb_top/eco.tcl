# Release 1.2 at the top: the RTL changes of 1.2 made on release 1.1's routed
# database with spare cells alone, then routed again incrementally

# Every cell, place and filler of 1.1 stays. The two spare clusters nearest
# the logic they join give eight cells: cluster 05 the gated restore strobe
# for the exit fields, cluster 00 the PAIR_OFF register, its write and reset
# logic and its read-back.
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

# Moves one pin from the net it has in 1.1 to another net. A pin found on any
# other net stops the run, since the edits hold only for 1.1's netlist.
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
  set held [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new
  $old setDoNotTouch $held
  lappend touched $from_name $to_name
}

# The global router follows the edits from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# exit fields (1.2 item a)
# The fields' logic reads restoring[3] through rebuffer921 (inverted),
# _50625_ (inverted) and rebuffer3655; these three then get restoring[3]
# gated by the flush. The exit strobe's own gate _61561_ keeps the ungated
# stage, so the strobe is unchanged.
eco_new_net eco_exit_load_n
eco_new_net eco_exit_load
eco_move spare_05_nand2 A spare_05_tie_lo net3654
eco_move spare_05_nand2 B spare_05_tie_lo net20546
[[$block findInst spare_05_nand2] findITerm Y] connect [eco_net eco_exit_load_n]
eco_move spare_05_inv_a A spare_05_tie_lo eco_exit_load_n
[[$block findInst spare_05_inv_a] findITerm Y] connect [eco_net eco_exit_load]
eco_move _61561_ A1 net3655 net3654
eco_move rebuffer3655 A net3654 eco_exit_load
eco_move rebuffer921 A net920 eco_exit_load_n
eco_move _50625_ A net920 eco_exit_load_n

# PAIR_OFF register (1.2 item b)
# The spare flop holds PAIR_OFF with a synchronous reset, as the CTRL bits
# beside it do: D = reset_n & (write ? held_wdata[3] : PAIR_OFF), built from
# its inverse by the AO22 and cleared by the NOR2. Its QN is PAIR_OFF_n.
eco_new_net eco_pair_off_n
eco_new_net eco_pair_off_next_n
eco_new_net eco_pair_off_d
eco_new_net eco_core_reset
eco_move spare_00_flop D spare_00_tie_lo eco_pair_off_d
[[$block findInst spare_00_flop] findITerm QN] connect [eco_net eco_pair_off_n]
eco_move spare_00_ao22 A1 spare_00_tie_lo _21399_
eco_move spare_00_ao22 A2 spare_00_tie_lo eco_pair_off_n
eco_move spare_00_ao22 B1 spare_00_tie_lo _21400_
eco_move spare_00_ao22 B2 spare_00_tie_lo _01678_
[[$block findInst spare_00_ao22] findITerm Y] connect [eco_net eco_pair_off_next_n]
eco_move spare_00_inv_b A spare_00_tie_lo net9401
[[$block findInst spare_00_inv_b] findITerm Y] connect [eco_net eco_core_reset]
eco_move spare_00_nor2 A spare_00_tie_lo eco_pair_off_next_n
eco_move spare_00_nor2 B spare_00_tie_lo eco_core_reset
[[$block findInst spare_00_nor2] findITerm Y] connect [eco_net eco_pair_off_d]

# A short body sets short_body at the replay's load only while PAIR_OFF is 0:
# the AO32's second copy of the length compare takes PAIR_OFF_n.
eco_move _61440_ A3 net7103 eco_pair_off_n

# CTRL read-back: bit 3 of the read word gains PAIR_OFF when CTRL
# (net7319 low) is read. The read mux is a product of inverted terms, so one
# more term (CTRL not read, or PAIR_OFF low) goes in before the AOI21.
eco_new_net eco_ctrl_bit3_n
eco_new_net eco_ctrl_bit3
eco_move spare_00_oai21 A1 spare_00_tie_lo net7319
eco_move spare_00_oai21 A2 spare_00_tie_lo eco_pair_off_n
eco_move spare_00_oai21 B spare_00_tie_lo _21266_
[[$block findInst spare_00_oai21] findITerm Y] connect [eco_net eco_ctrl_bit3_n]
eco_move spare_00_inv_a A spare_00_tie_lo eco_ctrl_bit3_n
[[$block findInst spare_00_inv_a] findITerm Y] connect [eco_net eco_ctrl_bit3]
eco_move _49783_ A1 _21266_ eco_ctrl_bit3

# The used spares are held again, so that no later repair resizes them.
foreach name {spare_05_nand2 spare_05_inv_a spare_00_flop spare_00_ao22 spare_00_inv_b
    spare_00_nor2 spare_00_oai21 spare_00_inv_a} {
  [$block findInst $name] setDoNotTouch 1
}

# routing
# Only the nets whose pins changed lose their wires. The tie nets of the two
# clusters are among them, as they lost pins.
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
