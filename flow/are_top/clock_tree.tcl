# The top's clock distribution, as the plan draws it: the clock port feeds
# one root buffer for each group of sinks, and the tree builder grows a tree
# below each root on its own. The groups are the input band's port
# registers along the south edge, the west band's (through their clock
# gates), the 16 tile pins, the 32 clock pins of the residual macros, and
# the other registers and gates. A band that lies along an edge thus gets
# an H-tree of its own along that edge, with equal branches, in place of
# the ends of a tree over the whole die. Delay buffers then bring every
# group, every gated or ungated branch below a group's root, and every tile
# pin to one arrival: the latest group's, the tile pins earlier by the
# tile's insertion delay.
#
# Arrivals are averaged over the session's scenes (SS and FF), so that a
# chain of small buffers, which scales otherwise than a tree of large ones
# from one corner to the other, is centred between them.

# input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Sort the loads of the clock port's net into groups. A clock gate joins the
# group of the port registers it clocks. Returns {group {iterm ...} ...}.
proc clock_groups {root_net band_registers west_registers} {
  set groups [dict create band {} west {} tiles {} rams {} gates {} main {}]
  foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[master_of $iterm] eq $::tile_master} {
      dict lappend groups tiles $iterm
    } elseif {[master_of $iterm] eq $::ram_master} {
      dict lappend groups rams $iterm
    } elseif {[dict exists $band_registers $name]} {
      dict lappend groups band $iterm
    } elseif {[dict exists $west_registers $name]} {
      dict lappend groups west $iterm
    } elseif {[is_clock_gate $inst]} {
      set group gates
      foreach load [net_loads [output_net $inst]] {
        set register [[$load getInst] getName]
        if {[dict exists $band_registers $register]} {
          set group band
        } elseif {[dict exists $west_registers $register]} {
          set group west
        }
      }
      dict lappend groups $group $iterm
    } else {
      dict lappend groups main $iterm
    }
  }
  return $groups
}

# A root buffer beside the clock port for each group, driving a net of the
# group's own; returns the new nets' names.
proc split_clock_root {root_net groups buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set port [lindex [[lindex [$root_net getBTerms] 0] getBPins] 0]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + 2000}]
  set nets {}
  dict for {group iterms} $groups {
    if {![llength $iterms]} {
      error "clock tree: the group $group has no sinks"
    }
    set buffer_inst [odb::dbInst_create $block $master clk_root_$group]
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_$group]
    $net setSigType CLOCK
    [$buffer_inst findITerm A] connect $root_net
    [$buffer_inst findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets [$net getName]
    puts [format "clock tree: group %s, %d sinks on %s" $group [llength $iterms] [$net getName]]
  }
  return $nets
}

# nets behind the clock gates, which the tree builder builds only if named
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      set net [output_net $inst]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# clock pins below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[sinks_below $below]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# arrival in ps of the rising clock at a pin, midway between early and
# late, averaged over the scenes; empty where no clock arrives
proc arrival_ps {iterm} {
  # the search that finds arrivals runs with a slack query
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  return [expr {[mean [dict values [dict get $arrivals clk]]] * 1e12}]
}

# Arrivals of at most about 600 of the pins, evenly spread. A pin that no
# clock reaches is named and left out.
proc sampled_arrivals {iterms} {
  set step [expr {max(1, [llength $iterms] / 600)}]
  set times {}
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set iterm [lindex $iterms $index]
    set time [arrival_ps $iterm]
    if {$time eq ""} {
      puts "clock tree: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "clock tree: no clock arrival at any of [llength $iterms] pins"
  }
  return $times
}

proc sampled_arrival {iterms} {
  return [mean [sampled_arrivals $iterms]]
}

# the value below which a share of the values lie
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# The root buffer of a group and the clones of it that the tree builder
# makes (clone_1_clk_root_tiles and the like): it takes every driver of a
# net that it is given for a clock gate, moves it to its sinks and clones it
# for sinks far from the others. In run 30, 10 of the 16 tile pins hung
# below the tiles' clone, which the balance did not see, and they came
# 150 ps after the others.
proc group_roots {group} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(clone_\\d+_)?clk_root_${group}\$" [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {![llength $roots]} {
    error "clock tree: the group $group has no root buffer"
  }
  return $roots
}

proc inst_sinks {inst} {
  return [sinks_below [[$inst findITerm Y] getNet]]
}

proc root_sinks {group} {
  set sinks {}
  foreach root [group_roots $group] {
    lappend sinks {*}[inst_sinks $root]
  }
  return $sinks
}

# a chain of count delay buffers ahead of an input pin
proc delay_pin {iterm count buffer name} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name $name
  }
}

# Arrival below each root buffer and clone of the groups: the mean over its
# registers; for the tiles the latest pin plus the tile's insertion delay,
# since a tile pin can only be delayed; for the macros the mean of their
# pins. Keyed by the root's instance name.
proc group_arrivals {groups insertion_ps} {
  set arrivals [dict create]
  foreach group $groups {
    foreach root [group_roots $group] {
      dict set arrivals [$root getName] [root_arrival $group [inst_sinks $root] $insertion_ps]
    }
  }
  return $arrivals
}

proc root_arrival {group sinks insertion_ps} {
  if {![llength $sinks]} {
    error "clock tree: a root of the group $group has no sinks"
  }
  if {$group eq "tiles"} {
    set times {}
    foreach iterm $sinks {
      set time [arrival_ps $iterm]
      if {$time eq ""} {
        error "clock tree: no clock arrival at the tile pin [[$iterm getInst] getName]"
      }
      lappend times [expr {$time + $insertion_ps}]
    }
    return [tcl::mathfunc::max {*}$times]
  } elseif {$group eq "band"} {
    # The input band's own tree spreads over about 90 ps at SS: its root
    # is set so that its latest registers come 25 ps after the target
    # less the band's lead ($::band_lead_ps), and its early leaves are
    # delayed afterwards (balance_leaves).
    return [expr {[quantile [sampled_arrivals $sinks] 0.99] - 25.0 + $::band_lead_ps}]
  } else {
    return [sampled_arrival $sinks]
  }
}

# Delay chains ahead of the groups' root buffers until every group meets
# the latest; returns that arrival.
proc balance_roots {groups insertion_ps buffer gain} {
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set arrivals [group_arrivals $groups $insertion_ps]
    # the target is the latest group of the first pass; chains are rounded
    # down, so that no group passes it and moves it
    if {$pass == 0} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set delayed 0
    dict for {root value} $arrivals {
      set deficit [expr {$target - $value}]
      puts [format "clock tree: roots, pass %d, root %s at %.1f ps, %.1f ps short of %.1f" \
        $pass $root $value $deficit $target]
      if {$deficit > $gain} {
        set block [ord::get_db_block]
        delay_pin [[$block findInst $root] findITerm A] [expr {int($deficit / $gain)}] \
          $buffer clk_root_delay
        incr delayed
      }
    }
    if {$delayed == 0} {
      return $target
    }
  }
  return $target
}

# Branches below the roots: each clock gate, and the buffer that the tree
# builder puts over a group's ungated registers beside its gates. A branch
# whose registers arrive early against the target gets a chain ahead of
# its clock input.
proc branch_inputs {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      lappend inputs [$inst findITerm CLK]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^clk_[a-z]+_regs$} [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend inputs [[$iterm getInst] findITerm A]
        }
      }
    }
  }
  return $inputs
}

proc balance_branches {target buffer gain} {
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set delayed 0
    foreach input [branch_inputs] {
      set sinks [sinks_below [output_net [$input getInst]]]
      if {![llength $sinks]} {
        continue
      }
      set deficit [expr {$target - [sampled_arrival $sinks]}]
      if {$deficit > 0.6 * $gain} {
        delay_pin $input [expr {int(round($deficit / $gain))}] $buffer branch_clock_delay
        incr delayed
      }
    }
    puts [format "clock tree: branches, pass %d, target %.1f ps, %d delayed" $pass $target $delayed]
    if {$delayed == 0} {
      break
    }
  }
}

# Each tile pin alone, to the target less the tile's insertion delay.
proc balance_tile_pins {target insertion_ps buffer gain} {
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set delayed 0
    set worst 0.0
    foreach iterm [root_sinks tiles] {
      set time [arrival_ps $iterm]
      if {$time eq ""} {
        error "clock tree: no clock arrival at the tile pin [[$iterm getInst] getName]"
      }
      set deficit [expr {$target - $time - $insertion_ps}]
      set worst [expr {max($worst, abs($deficit))}]
      if {$deficit > 0.6 * $gain} {
        delay_pin $iterm [expr {int(round($deficit / $gain))}] $buffer tile_clock_delay
        incr delayed
      }
    }
    puts [format "clock tree: tile pins, pass %d, target %.1f ps, worst offset %.1f ps, %d delayed" \
      $pass $target $worst $delayed]
    if {$delayed == 0} {
      break
    }
  }
}

# Each leaf buffer of a group whose registers arrive early against the
# target gets a chain ahead of its input.
proc balance_leaves {group target buffer gain} {
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set leaves [dict create]
    foreach iterm [root_sinks $group] {
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend leaves [[$other getInst] getName] $iterm
        }
      }
    }
    set delayed 0
    set block [ord::get_db_block]
    dict for {leaf sinks} $leaves {
      set inst [$block findInst $leaf]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set times {}
      foreach iterm [lrange $sinks 0 4] {
        set time [arrival_ps $iterm]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        continue
      }
      set deficit [expr {$target - [mean $times]}]
      if {$deficit > 0.6 * $gain} {
        delay_pin [$inst findITerm A] [expr {int(round($deficit / $gain))}] $buffer leaf_clock_delay
        incr delayed
      }
    }
    puts [format "clock tree: %s leaves, pass %d, target %.1f ps, %d of %d delayed" $group $pass $target \
      $delayed [dict size $leaves]]
    if {$delayed == 0} {
      break
    }
  }
}
