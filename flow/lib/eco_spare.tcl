# ============================================================================
# eco_spare.tcl
# Spare-cell edits that sweep a dead cone
# ============================================================================

# Loaded after eco_edit.tcl and eco_metal.tcl. An edit that ties a gate input
# to a constant spare leaves the cone that drove the input without loads;
# eco_sweep removes it. No cell may be added and no register removed.
proc eco_spare_done {} {
  if {[llength $::eco_added] > 0 || [llength $::eco_removed] > 0} {
    stage_fail "ECO: a spare-cell edit added cells or removed registers"
  }
  set count [llength [$::eco_block getInsts]]
  if {$count != $::eco_before_insts - $::eco_swept} {
    stage_fail "ECO: $::eco_before_insts cells read in, $::eco_swept swept, $count after the edits"
  }
  foreach name $::eco_spares_used {
    set inst [eco_inst $name]
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      stage_fail "ECO: spare $name drives nothing"
    }
  }
  foreach net [$::eco_block getNets] {
    if {[string match spare_*_tie_*_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  stage_note "ECO: [llength $::eco_spares_used] spares taken, $::eco_swept dead gates swept,\
    no cell added, [dict size $::eco_touched] nets touched"
}
