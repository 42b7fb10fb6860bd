# ==========================================================================
# tracks.tcl  Routing tracks on the cells' grid
# ==========================================================================

# The kit's own pitches miss the cells' pins. Metal1 to Metal5 get tracks
# on the 0.48 x 0.42 um grid of the sites and rails, which the router
# reaches far more quickly. The top metals keep the technology's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
