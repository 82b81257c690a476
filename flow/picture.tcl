# Placed layout picture

source flow/libraries.tcl
read_kit_lef
read_def $::env(IN_DEF)

# Draw cells, macros and pins, with the grid left out
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(OUT_PNG)
