# -----------------------------------------------------------------------------
# picture.tcl  Picture of the placed or routed slice
# -----------------------------------------------------------------------------

set picture placed
if {[info exists ::env(SLICE_PICTURE)]} {
  set picture $::env(SLICE_PICTURE)
}
read_db $::env(SLICE_BUILD)/[dict get {placed placed routed final} $picture].odb

# Supply straps would hide the cells, so they are left out
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(SLICE_BUILD)/$picture.png
