# Hardened tile and residual macro, beside the kit views of flow/openroad.tcl.
# The floorplan and placement read the placed tile's view, with an ideal
# clock like their own. The clock tree stage (::tile_view_stage cts) reads
# the views of the tile's clock tree stage, so that the top's tree is built
# while the tile routes; their insertion delay is the tile's tree on
# estimated wires, which the top's later stages check against the routed
# tile's. The stages after the tree read the routed tile's views.
if {[info exists ::tile_view_stage] && $::tile_view_stage eq "cts"} {
  set tile_libs [dict create \
    SS [expr {[info exists ::env(TILE_CTS_LIB_SS)] ? $::env(TILE_CTS_LIB_SS) : "build/are_tile/cts_views/are_tile_ss.lib"}] \
    TT [expr {[info exists ::env(TILE_CTS_LIB_TT)] ? $::env(TILE_CTS_LIB_TT) : "build/are_tile/cts_views/are_tile_tt.lib"}] \
    FF [expr {[info exists ::env(TILE_CTS_LIB_FF)] ? $::env(TILE_CTS_LIB_FF) : "build/are_tile/cts_views/are_tile_ff.lib"}]]
} elseif {[info exists ::routed_tile]} {
  set tile_libs [dict create \
    SS [expr {[info exists ::env(TILE_LIB_SS)] ? $::env(TILE_LIB_SS) : "build/are_tile/are_tile_ss.lib"}] \
    TT [expr {[info exists ::env(TILE_LIB_TT)] ? $::env(TILE_LIB_TT) : "build/are_tile/are_tile_tt.lib"}] \
    FF [expr {[info exists ::env(TILE_LIB_FF)] ? $::env(TILE_LIB_FF) : "build/are_tile/are_tile_ff.lib"}]]
} else {
  set tile_libs [dict create \
    SS [expr {[info exists ::env(TILE_PLACE_LIB_SS)] ? $::env(TILE_PLACE_LIB_SS) : "build/are_tile/place_views/are_tile_ss.lib"}]]
}
set tile_lib [dict get $tile_libs $lib_corner]
foreach view [list $tile_lef $tile_lib] {
  if {![file exists $view]} {
    error "tile view $view is missing: build the tile first"
  }
}
read_lef $ram_lef
read_lef $tile_lef
read_liberty $ram_lib
read_liberty $tile_lib

# One scene a corner for repair and reports, each with the tile's view of
# that corner. The residual macro has one view for all.
proc load_top_corners {corners} {
  set scenes {}
  foreach corner $corners {
    set libs [concat [logic_libs $corner $::logic_flavours] [list [seq_lib $corner]]]
    set tile [dict get $::tile_libs $corner]
    if {$corner ne $::lib_corner} {
      foreach lib [concat $libs [list $tile]] {
        read_liberty $lib
      }
    }
    lappend scenes [string tolower $corner] [concat $libs [list $::ram_lib $tile]]
  }
  foreach {scene libs} $scenes {
    define_scene $scene -mode default -liberty $libs
  }
}
