source flow/libraries.tcl
source flow/views.tcl
read_def $::env(PICTURE_DEF)

# cells, macros and pads; the supply grid would hide the cells
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
