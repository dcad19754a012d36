read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# outline, macros, cells and clock trunks
# The viewer leaves out cells smaller than a pixel, so the picture is drawn at twice its width
# and reduced afterwards. Only the M5 and M6 wires of the clock nets are shown.
save_image -width [expr {2 * $::env(PICTURE_WIDTH)}] \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Nets/* false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/* false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $::env(PICTURE_FILE)
