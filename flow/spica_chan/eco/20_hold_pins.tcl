# ============================================================================
# 20_hold_pins.tcl
# Class hold pins on the spine edge
# ============================================================================

# req_hold[0] takes the released pin of req_hold, and the other two classes
# take the free M4 tracks just below it, inside the spine-edge strip, so
# that every other pin stays where release 1.0 put it.
set hold_track_step 0.096

set dbu       [$block getDbUnitsPerMicron]
set released  [lindex [dict get $::eco_ports_removed req_hold] 0]
lassign $released layer_name x0 y0 x1 y1
set layer     [[$block getTech] findLayer $layer_name]
set step      [expr {round($hold_track_step * $dbu)}]

for {set class 0} {$class < 3} {incr class} {
  set bterm [$block findBTerm "req_hold\[$class\]"]
  if {$bterm eq "NULL"} {
    stage_fail "ECO: no port req_hold\[$class\]"
  }
  set offset [expr {$class * $step}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 - $offset}] $x1 [expr {$y1 - $offset}]
  $bpin setPlacementStatus PLACED
}

# The tracks must be free of every other pin.
foreach bterm [$block getBTerms] {
  if {[string match "req_hold*" [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box yMax] > $y0 - 2 * $step - $step / 2 && [$box yMin] < $y1 && [$box xMax] > $x0} {
        stage_fail "ECO: pin [$bterm getName] lies on a track of the class holds"
      }
    }
  }
}
stage_note "ECO: class hold pins at y = [expr {$y0 / double($dbu)}] um and two tracks of\
  $hold_track_step um below"
