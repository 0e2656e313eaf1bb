source flow/openroad.tcl

# Views of the tile before routing, for the top to start ahead of the
# tile's route: from the placed tile with an ideal clock, for the top's
# floorplan and placement, which run with ideal clocks too, and from the
# tile's clock tree stage with its propagated clock, for the top's clock
# tree and routing. The routed tile's views judge the top at sign-off. One
# corner a session, and an SDC without a driving cell, as for the routed
# views.
set stage $::env(VIEW_STAGE)
read_db $out/$stage.odb
read_sdc constraints/are_tile_views.sdc
set_wire_parasitics
if {$stage eq "4_place"} {
  set views $out/place_views
} else {
  set_propagated_clock [all_clocks]
  set views $out/cts_views
}
estimate_parasitics -placement

file mkdir $views
set corner_name [string tolower $lib_corner]
write_timing_model -library_name are_tile_$corner_name $views/are_tile_$corner_name.lib
# The clock tree stage's abstract is drawn as the routed tile's, since the
# tile routes no signal on M6: the top routes with it while the tile routes.
if {$lib_corner eq "SS" && $stage eq "4_place"} {
  write_abstract_lef -bloat_occupied_layers $views/are_tile.lef
} elseif {$lib_corner eq "SS"} {
  source flow/lef_obs.tcl
  write_abstract_precise_m6 $views/are_tile.lef $views/scratch
}
