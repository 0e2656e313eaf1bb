# Fanout tree of the scan enable. Left to the electrical repair, the net from
# the port buffer to its 16,721 scan enable pins and 16 tile pins became a
# chain of over a hundred buffers along one Steiner tree, about 12 ns long at
# SS, against the 10 ns shift period in which scan enable switches. Here the
# loads are grouped by place instead: each bin of bin_um square gets a buffer
# at the centre of its loads, each region of region_um square a buffer at the
# centre of its bins' buffers, and the port buffer drives the regions'. The
# flops on the ring clock, which take scan enable as a crossing within 1 ns
# of the core clock's edge, get a branch of their own on the port buffer's
# net: a buffer for each bin of ring_bin_um square, under one root buffer. The electrical repair then adds repeaters
# only along the long wires between the levels and inside a crowded bin.
proc enable_tree {port buffer_cell bin_um region_um ring_bin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the net that the port's buffer drives
  set port_iterms [[$block findNet $port] getITerms]
  if {[llength $port_iterms] != 1} {
    error "enable_tree: $port does not drive one port buffer"
  }
  set port_buffer [[lindex $port_iterms 0] getInst]
  set net ""
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    error "enable_tree: the buffer of $port drives no net"
  }

  # level 1: a buffer for the loads of each bin, and one for the ring
  # clock's flops
  set bins {}
  set ring {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set inst [[$iterm getInst] getName]
    set load [list "$inst/[[$iterm getMTerm] getName]" $x $y]
    set clock_pin [get_pins -quiet "$inst/CLK"]
    if {[llength $clock_pin] && "ring_clk" in [get_full_name [get_property $clock_pin clocks]]} {
      dict lappend ring [list [expr {int($x / ($ring_bin_um * $dbu))}] [expr {int($y / ($ring_bin_um * $dbu))}]] $load
      continue
    }
    set key [list [expr {int($x / ($bin_um * $dbu))}] [expr {int($y / ($bin_um * $dbu))}]]
    dict lappend bins $key $load
  }
  set first [level_buffers $bins $buffer_cell ${port}_bin]

  # level 2: a buffer for the bin buffers of each region
  set regions {}
  foreach {name x y} $first {
    set key [list [expr {int($x / ($region_um * $dbu))}] [expr {int($y / ($region_um * $dbu))}]]
    dict lappend regions $key [list $name/A $x $y]
  }
  level_buffers $regions $buffer_cell ${port}_region
  # the ring clock's branch: its bins' buffers under one root
  set ring_loads 0
  set ring_root {}
  foreach {name x y} [level_buffers $ring $buffer_cell ${port}_ring_bin] {
    dict lappend ring_root root [list $name/A $x $y]
  }
  if {[dict size $ring_root]} {
    level_buffers $ring_root $buffer_cell ${port}_ring
  }
  dict for {key loads} $ring {
    incr ring_loads [llength $loads]
  }
  puts "enable_tree: $port, [llength [dict keys $bins]] bin buffers, [llength [dict keys $regions]] region buffers,\
    $ring_loads ring clock flops in [dict size $ring] bins on a branch of their own"
}

# A buffer for each group at the mean place of its loads; returns the
# buffers' names and places.
proc level_buffers {groups buffer_cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set made {}
  set index 0
  foreach key [lsort [dict keys $groups]] {
    set loads [dict get $groups $key]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $loads {
      lassign $load name x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins $name]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
    lappend made [get_full_name $buffer] $x $y
    incr index
  }
  return $made
}
