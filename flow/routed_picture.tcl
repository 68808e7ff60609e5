foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Fill cells and supply straps are left out, so that the signal wires show.
save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(LAYOUT_PNG)
