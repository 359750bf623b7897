# Picture of a placed or routed DEF, for openroad without its window

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Placement density over the floorplan, about 640 pixels across
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) / 640.0}]

save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
