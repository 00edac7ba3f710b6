# Routing tracks from the kit's track file
# The platform's own pitches miss the cells' grid on Metal1 to Metal5, which slows the router.
set track_file [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info]
set tracks {}
while {[gets $track_file line] >= 0} {
  if {[llength $line] == 4} {
    lassign $line layer axis offset pitch
    dict set tracks $layer $axis [list $offset $pitch]
  }
}
close $track_file

dict for {layer axes} $tracks {
  lassign [dict get $axes X] x_offset x_pitch
  lassign [dict get $axes Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
