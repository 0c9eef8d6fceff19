# ============================================================================
# scan_stitch.tcl
# Stitches the scan flops into chains by location
# ============================================================================

# The flops are ordered along a path that sweeps the core in bands of
# band_height, east and west in turn, and the path is cut into equal chains.
# Each link runs from a flop's QN to the next SI, so the chains invert.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set band_height [expr {round(5.4 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    stage_fail "scan flop [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key  [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 2}]

# Balanced lengths: the first chains take one flop more where the count
# does not divide.
set count     [llength $flops]
set per_chain [expr {$count / $scan_chains}]
set longer    [expr {$count % $scan_chains}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output that the RTL ties low loses its tie cell and the buffers
# that synthesis put behind it. Left in place, the old net keeps the port's
# name and a second driver.
proc drop_unloaded_net {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded_net $input
    }
  }
  odb::dbNet_destroy $net
}

proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  drop_unloaded_net $net
}

set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$per_chain + ($chain < $longer ? 1 : 0)}]
  set links  [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set previous [port_net $block "$scan_in_port\[$chain\]"]
  foreach inst $links {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_name "$scan_out_port\[$chain\]"
  free_output_port $block $out_name
  [$block findBTerm $out_name] connect $previous
  stage_note "scan chain $chain: $length flops"
}
