# Picture of the change in metal: the used spares, the synchronizer flops and
# the rerouted nets, over the cells around them

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def 6_final.def
set block [ord::get_db_block]

# selection
foreach name $::env(ECO_INSTANCES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture.tcl: no instance $name"
  }
  gui::highlight_inst $name 0
}
foreach name $::env(ECO_NETS) {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_picture.tcl: no net $name"
  }
  gui::highlight_net $name 1
}

# view
# The area is given in microns: the cluster and the flops lie within it.
set area $::env(ECO_AREA)
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
exit
