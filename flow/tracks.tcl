# Routing tracks
# M5 starts at the same offset as M3, so a slice mirrored in x keeps its pins on the tracks of both layers.
source $kit_platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
odb::dbTrackGrid_destroy [$block findTrackGrid $m5]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
