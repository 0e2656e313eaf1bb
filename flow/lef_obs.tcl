# Obstructions of one layer in the text of a LEF macro: read them, drop
# them, or put others in their place. A LEF's OBS section lists each layer
# once, as the abstracts that OpenROAD writes do.

# the RECT lines of the layer in the OBS section
proc obstruction_lines {lef_text layer} {
  set lines {}
  set in_obs 0
  set current ""
  foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
    } elseif {$in_obs && $current eq $layer && [regexp {^\s*RECT\s} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# the text with the layer's RECT lines replaced by the given ones; with none
# given the layer leaves the OBS section
proc replace_obstruction {lef_text layer new_lines} {
  set kept {}
  set in_obs 0
  set current ""
  set found 0
  foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current] && $current eq $layer} {
      set found 1
      if {[llength $new_lines]} {
        lappend kept $line {*}$new_lines
      }
      continue
    }
    if {$in_obs && $current eq $layer && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend kept $line
  }
  if {!$found} {
    error "no $layer obstruction in the LEF text"
  }
  return [join $kept "\n"]
}

# the rectangles of the layer, each as {x0 y0 x1 y1} in microns
proc obstruction_rects {lef_text layer} {
  set rects {}
  foreach line [obstruction_lines $lef_text $layer] {
    if {![regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
      error "unread LEF line: $line"
    }
    lappend rects [list $x0 $y0 $x1 $y1]
  }
  return $rects
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# the layers named in the OBS section
proc obstruction_layers {lef_text} {
  set layers {}
  set in_obs 0
  foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend layers $layer
    }
  }
  return $layers
}

# Abstract of a block that blocks each layer that it uses over its whole
# outline, except M6, which it blocks only under its own shapes, rectangle
# by rectangle. The writer's own bloat reaches 122.1 um on the placed tile
# and 122.537 um on the routed one; the outline is the same for both.
proc write_abstract_precise_m6 {path scratch} {
  file mkdir $scratch
  write_abstract_lef -bloat_occupied_layers $scratch/bloated.lef
  write_abstract_lef $scratch/detailed.lef
  set m6 [obstruction_lines [read_text $scratch/detailed.lef] M6]
  if {![llength $m6]} {
    error "abstract: the detailed abstract has no M6 obstruction"
  }
  set text [read_text $scratch/bloated.lef]
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "abstract: no SIZE in the bloated abstract"
  }
  foreach layer [obstruction_layers $text] {
    if {$layer ne "M6"} {
      set text [replace_obstruction $text $layer [list "     RECT  0 0 $width $height ;"]]
    }
  }
  write_text $path [replace_obstruction $text M6 $m6]
}
