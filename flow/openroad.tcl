source flow/platform.tcl
source flow/$::env(LEVEL)/config.tcl
set out build/$::env(LEVEL)
set_thread_count $::env(THREADS)

# kit views at SS unless a stage names another corner; the kit's Liberty
# puts timing groups on some output pins
set lib_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
suppress_message STA 1212
read_lef $tech_lef
foreach lef [cell_lefs [lsort -unique [concat RVT $logic_flavours]]] {
  read_lef $lef
}
foreach lib [concat [logic_libs $lib_corner $logic_flavours] [list [seq_lib $lib_corner]]] {
  read_liberty $lib
}

# wire resistance (kohm/um) and capacitance (fF/um) per layer, from the
# kit's extraction correlation, set once a design is loaded
proc set_wire_parasitics {} {
  foreach {layer resistance capacitance} {
    M2 0.0462 0.1845
    M3 0.0363 0.1540
    M4 0.0203 0.1894
    M5 0.0193 0.1716
    M6 0.0119 0.1761
    M7 0.0125 0.1470
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  foreach {cut resistance} $::cut_resistances {
    set_layer_rc -via $cut -resistance [expr {$resistance / 1000.0}]
  }
}

# Resistance of one cut (ohm), from the kit's extraction correlation. The
# sign-off extraction gives the cut layers these values before it extracts,
# while the technology LEF's own are lower; the final stage's extraction
# without them read the tile's worst path 23 ps better than the sign-off did
# (-55.8 ps against -79.1 ps, run 26).
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  foreach {cut resistance} $::cut_resistances {
    [$tech findLayer $cut] setResistance $resistance
  }
}
