# the tile's final stage starts from its Vt swaps
set final_input 5_eco
source flow/final.tcl
