# the top's final stage starts from the tiles' routed abstract
set final_input 5_route_tile
source flow/final.tcl
