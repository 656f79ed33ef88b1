source [file dirname [info script]]/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the signal wires, without the grid
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
