# Pictures of a saved stage: the cells, their congestion estimate, and a small copy for the documents

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_STAGE).def

set stage $::env(FLOW_STAGE)
set images $::env(IMAGES)
set cells_only {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

save_image -width 1200 {*}$cells_only $images/$stage.layout.png

# Below about a pixel a row the drawing leaves the cells out. The small copy
# is PICTURE_WIDTH pixels wide, about 320 for a lane and more for a long
# strip, whose height is a fifth of its width.
save_image -width $::env(PICTURE_WIDTH) {*}$cells_only $::env(PICTURE)

# The RUDY estimate needs no routing, so it shows crowding straight after placement.
save_image -width 1200 {*}$cells_only -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $images/$stage.congestion.png

exit
