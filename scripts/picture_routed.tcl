# Picture of the routed DEF, for openroad without its window

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Wires by layer over the macros, supplies and fill left out, about 800 pixels across
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) / 800.0}]

save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
