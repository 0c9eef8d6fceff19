# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed spica_chan
# ============================================================================

# Reads the DEF in CHECK_DEF against the flow settings and the targets
# below, prints one line a check and exits 1 if any fails.
source [file dirname [info script]]/../flow/spica_chan/setup.tcl

set spec_utilization    53.0
set utilization_low     52.0
set utilization_high    58.0
set spec_aspect         2.0
set aspect_tolerance    0.04
set spec_chains         4
set spec_top_layer      M6
set spec_clock_layer    M6
set spec_supply_layer   M7
set shortest_row_piece  14.0

set failures 0

proc verdict {name faults summary} {
  if {[llength $faults] == 0} {
    puts [format "PASS %-12s %s" $name $summary]
    return
  }
  puts [format "FAIL %-12s %s" $name $summary]
  foreach fault [lrange $faults 0 9] {
    puts "       $fault"
  }
  if {[llength $faults] > 10} {
    puts "       ... [expr {[llength $faults] - 10}] more"
  }
  incr ::failures
}

read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set setting_utilization [expr {100.0 * $target_utilization}]
set faults {}
if {abs($setting_utilization - $spec_utilization) > 1e-6} {
  lappend faults "target utilization $setting_utilization %, not $spec_utilization %"
}
if {$signal_layers ne "M1-$spec_top_layer"} {
  lappend faults "signal layers $signal_layers, not M1-$spec_top_layer"
}
if {$clock_pin_layer ne $spec_clock_layer} {
  lappend faults "clock pin layer $clock_pin_layer, not $spec_clock_layer"
}
if {$scan_chains != $spec_chains} {
  lappend faults "$scan_chains scan chains, not $spec_chains"
}
verdict settings $faults "utilization $setting_utilization %, layers $signal_layers, $scan_chains chains"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area   0.0
set macros      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect      [expr {$die_height / $die_width}]

set faults {}
if {abs($aspect - $spec_aspect) > $aspect_tolerance} {
  lappend faults [format "height over width %.3f, target %.1f" $aspect $spec_aspect]
}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend faults [format "utilization %.2f %%, band %.1f to %.1f %%" \
    $utilization $utilization_low $utilization_high]
}
verdict outline $faults [format "die %.3f x %.3f um, utilization %.2f %% (target %.0f %%)" \
  $die_width $die_height $utilization $spec_utilization]

# ----------------------------------------------------------------------------
# Macros: orientation, channel, keep-outs, rows
# ----------------------------------------------------------------------------

# Signal pins lie on the west edge of a macro at R0 and on its east edge at
# MY. The widest gap between macro centres parts the columns; the west one
# must face east and the east one west.
set faults {}
set centres [lsort -integer [lmap inst $macros {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}}]]
set split  [lindex $centres 0]
set widest 0
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  if {$right - $left > $widest} {
    set widest [expr {$right - $left}]
    set split  [expr {($left + $right) / 2}]
  }
}
set west_pin_edge {}
set east_pin_edge {}
foreach inst $macros {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < $split} {
    if {$orient ne "MY"} {
      lappend faults "[$inst getName] at $orient in the west column, pins away from the channel"
    }
    lappend west_pin_edge [$box xMax]
    set outer_gap [um [expr {[$box xMin] - [$core xMin]}]]
  } else {
    if {$orient ne "R0"} {
      lappend faults "[$inst getName] at $orient in the east column, pins away from the channel"
    }
    lappend east_pin_edge [$box xMin]
    set outer_gap [um [expr {[$core xMax] - [$box xMax]}]]
  }
  if {$outer_gap > 0.001 && $outer_gap < $shortest_row_piece} {
    lappend faults [format "%s leaves %.2f um to the core edge, under %.0f um" \
      [$inst getName] $outer_gap $shortest_row_piece]
  }
}
set channel 0.0
if {[llength $west_pin_edge] > 0 && [llength $east_pin_edge] > 0} {
  set channel [um [expr {[tcl::mathfunc::min {*}$east_pin_edge] - [tcl::mathfunc::max {*}$west_pin_edge]}]]
  if {$channel < $shortest_row_piece} {
    lappend faults [format "channel %.2f um between the pin edges, under %.0f um" $channel $shortest_row_piece]
  }
} else {
  lappend faults "macros do not stand in two columns"
}
verdict macros $faults [format "%d macros in two facing columns, channel %.2f um" [llength $macros] $channel]

set faults {}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
        [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      lappend faults "[$other getName] within the halo of [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend faults "[$inst getName] within the halo of [$macro getName]"
    }
  }
}
verdict keepouts $faults [format "halo %.3f x %.3f um around every macro" $macro_halo_x $macro_halo_y]

# Every row piece holds a tap.
set faults {}
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    lappend tapped $y $x
  }
}
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  set found 0
  foreach {y x} $tapped {
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend faults [format "%s (%.2f um long) has no tap" [$row getName] [um [$box dx]]]
  }
}
verdict rows $faults "[llength $rows] row pieces, each with a tap"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set faults {}
set top_level [[$tech findLayer $spec_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $spec_supply_layer} {
          lappend faults "$name pin on [$layer getName], supply pins on $spec_supply_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "$name pin on [$layer getName], above $spec_top_layer"
      }
      set on_west [expr {[$box xMin] == [$die xMin]}]
      set on_east [expr {[$box xMax] == [$die xMax]}]
      if {[string match ch_* $name]} {
        if {!$on_west} {
          lappend faults "$name not on the west edge"
        }
      } elseif {!$on_east} {
        lappend faults "$name not on the east edge"
      }
      if {$name eq "core_clk"} {
        set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$layer getName] ne $spec_clock_layer} {
          lappend faults "core_clk on [$layer getName], not $spec_clock_layer"
        }
        if {abs($centre - $middle) > $dbu} {
          lappend faults [format "core_clk %.2f um from mid-height" [um [expr {abs($centre - $middle)}]]]
        }
      }
    }
  }
}
verdict pins $faults "ch_ west, others east, core_clk on $spec_clock_layer at mid-height, supplies on $spec_supply_layer"

# Routed signal wires, where the DEF has them, stay at or below the top layer.
set faults {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
verdict layers $faults "$routed routed signal nets, none above $spec_top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A cell with one signal input and one output passes a signal on.
proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# Scan inputs and scan outputs reached from a net through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[llength [set pair [single_input $inst]]] == 2} {
        set next [[lindex $pair 1] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Port at the root of a net through buffers, inverters and clock gates, and
# the number of inversions on the way.
proc net_root {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [list {} $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength [set pair [single_input $driver]]] == 2} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[lindex $pair 0] getNet]
    } else {
      return [list "[$driver getName] ($master)" $inversions]
    }
    if {$net eq "NULL"} {
      return [list {} $inversions]
    }
  }
}

set faults  {}
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "$scan_in_port\[$chain\] missing or unconnected"
    lappend lengths 0
    continue
  }
  set net    [$port getNet]
  set length 0
  set domain {}
  set end    {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain after $length flops reaches [llength $loads] scan inputs or outputs: [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend faults "chain $chain meets [$object getName] a second time"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set clock [lindex [net_root [[$object findITerm CLK] getNet]] 0]
    if {$domain eq {}} {
      set domain $clock
    } elseif {$clock ne $domain} {
      lappend faults "chain $chain mixes clocks $domain and $clock at [$object getName]"
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain ends unconnected at [$object getName]"
      break
    }
  }
  if {$end ne "$scan_out_port\[$chain\]"} {
    lappend faults "chain $chain from $scan_in_port\[$chain\] ends at '$end'"
  }
  if {$domain ne "core_clk"} {
    lappend faults "chain $chain clocked from '$domain'"
  }
  lappend lengths $length
}

set flops 0
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend faults "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
    }
    continue
  }
  incr flops
  if {![dict exists $chained [$inst getName]]} {
    lappend faults "[$inst getName] is in no chain"
  }
  set enable [$inst findITerm SE]
  set root   [expr {[$enable getNet] eq "NULL" ? {{} 0} : [net_root [$enable getNet]]}]
  if {[lindex $root 0] ne $scan_enable_port || [lindex $root 1] % 2} {
    lappend faults "[$inst getName] SE from '[lindex $root 0]' through [lindex $root 1] inversions"
  }
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths differ by more than one"
}
verdict chains $faults "$flops scan flops in chains of $lengths, one clock, enable from $scan_enable_port"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
