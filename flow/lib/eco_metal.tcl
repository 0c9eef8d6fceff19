# ============================================================================
# eco_metal.tcl
# Spare-cell edits of a metal-only ECO
# ============================================================================

# Loaded after eco_edit.tcl. A metal-only edit script takes spares by name
# and joins them with eco_connect, which notes every touched net.

set eco_spares_used {}

proc eco_use_spare {name} {
  if {![string match spare_* $name]} {
    stage_fail "ECO: $name is not a spare cell"
  }
  if {$name in $::eco_spares_used} {
    stage_fail "ECO: spare $name taken twice"
  }
  set inst [eco_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
  lappend ::eco_spares_used $name
}

# Every taken spare must drive a load from no tie input left on a pin that
# the edit named, and the cell count must be the one read in.
proc eco_metal_done {} {
  if {[llength $::eco_added] > 0 || [llength $::eco_removed] > 0} {
    stage_fail "ECO: a metal-only edit added or removed cells"
  }
  set count [llength [$::eco_block getInsts]]
  if {$count != $::eco_before_insts} {
    stage_fail "ECO: $::eco_before_insts cells read in, $count after the edits"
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
  stage_note "ECO: [llength $::eco_spares_used] spares taken, no cell added or removed,\
    [dict size $::eco_touched] nets touched"
}
