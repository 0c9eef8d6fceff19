# ============================================================================
# pins.tcl
# Edge pin placement on free routing tracks
# ============================================================================

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Tracks of a horizontal layer between two heights, clear of the supply
# straps on that layer by at least one pitch.
proc free_tracks {layer_name low high} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set pitch  [$layer getPitch]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer} {
          lappend bands [list [expr {[$wire yMin] - $pitch}] [expr {[$wire yMax] + $pitch}]]
        }
      }
    }
  }
  set tracks {}
  foreach y [$grid getGridY] {
    if {$y < $low * $dbu || $y > $high * $dbu} {
      continue
    }
    set clear 1
    foreach band $bands {
      if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $y
    }
  }
  return $tracks
}

# Spreads the ports evenly over the free tracks of a span, first port at the
# north end.
proc place_pin_span {ports edge layer_name low high} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set tracks [lreverse [free_tracks $layer_name $low $high]]
  set count  [llength $ports]
  if {[llength $tracks] < $count} {
    stage_fail "$count pins on $layer_name between $low and $high um, [llength $tracks] free tracks"
  }
  set x [expr {$edge eq "west" ? 0.0 : [[$block getDieArea] xMax] / double($dbu)}]
  set step [expr {[llength $tracks] / double($count)}]
  set index 0
  foreach port $ports {
    set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $port -layer $layer_name \
      -location [list $x [expr {$y / double($dbu)}]] -force_to_die_boundary
    incr index
  }
}
