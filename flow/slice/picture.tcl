# -----------------------------------------------------------------------------
# picture.tcl  Picture of the placed slice
# -----------------------------------------------------------------------------

read_db $::env(SLICE_BUILD)/placed.odb

# Supply straps would hide the cells, so they are left out
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(SLICE_BUILD)/placed.png
