source flow/openroad.tcl
source flow/are_top/scenes.tcl

# The routed top's abstract and timing view for the chip, one corner a
# session, since with several corners loaded every view gets the slow
# corner's clock-to-output. The clock runs through the routed tree, so the
# arcs carry the top's insertion delay.
read_db $out/6_final.odb
read_sdc constraints/are_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

set corner_name [string tolower $lib_corner]
set views $out/handoff
file mkdir $views
write_timing_model -library_name are_top_$corner_name $views/are_top_$corner_name.lib
if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/are_top.lef
}
