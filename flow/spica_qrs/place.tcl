# ============================================================================
# place.tcl
# Spine placement and placed timing of spica_qrs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]

# The spine is route-bound by design: about 14% of its rows hold cells, and
# the density is kept low so that the placer spreads them along the spine.
set place_density 0.40

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------

# The registers of a unit keep their unit's name and join its region with
# the gates that drive them. Other cells may use the
# region too.
proc spine_region {name prefixes box} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]

  set front {}
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        lappend front $inst
        break
      }
    }
  }
  set count 0
  for {set level 0} {$level <= 1} {incr level} {
    set next {}
    foreach inst $front {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      $group addInst $inst
      incr count
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set master [[$driver getInst] getMaster]
          if {[$driver isOutputSignal] && ![$master isSequential] && ![$master isBlock]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set front $next
  }
  stage_note "region $name: $count cells"
}

set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
  }
}
set um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# The master output registers and their selects sit at the end of their
# ports, so that the 555 ps output budget leaves only the port buffer's wire.
# Even ports leave at the north end.
set end_depth 20000
set north_end {}
set south_end {}
for {set port 0} {$port < 8} {incr port} {
  if {$port % 2 == 0} {
    lappend north_end u_xbar$port
  } else {
    lappend south_end u_xbar$port
  }
}
spine_region xbar_north $north_end [list $spine_x0 [expr {[$die yMax] - $end_depth}] $spine_x1 [$die yMax]]
spine_region xbar_south $south_end [list $spine_x0 [$die yMin] $spine_x1 [expr {[$die yMin] + $end_depth}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A first placement with the movable pins floating, then the pins again, each
# on the end of the spine that the floorplan gave it.
global_placement -skip_io -density $place_density

set pin_span [format "%.3f-%.3f" [expr {$spine_x0 * $um + 1.0}] [expr {$spine_x1 * $um - 1.0}]]

set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set box [$bpin getBBox]
  if {[$box yMax] >= [$die yMax]} {
    lappend north_ports [$bterm getName]
  } elseif {[$box yMin] <= [$die yMin]} {
    lappend south_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:$pin_span
set_io_pin_constraint -pin_names $south_ports -region bottom:$pin_span
place_pins \
  -hor_layers   {M4 M6} \
  -ver_layers   {M3 M5} \
  -min_distance 3 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Every port that switches gets its own buffer; a port that meets only a
# partition pin would count as unbuffered at sign-off.
buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out ports whose net meets only partition pins (the
# channel links, ch*_rready) and ports under case analysis. Each gets its
# buffer here, 2 um inside its pin, so that the channel ones sit in the strip.
set clock_ports {core_clk apb_pclk}
set inset 2.0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  set box [$bterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 * $um}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 * $um}]
  if {[$box xMin] <= [$die xMin]} {
    set x [expr {$x + $inset}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set x [expr {$x - $inset}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {$y - $inset}]
  } else {
    set y [expr {$y + $inset}]
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  incr added
}
stage_note "$added more port buffers"

repair_design -case_ports
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L

detailed_placement
check_placement
check_supplies 1

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set open 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] eq "INF"} {
    puts "  unconstrained: [get_full_name $pin]"
    incr open
  }
}
stage_note "$open unconstrained endpoints"
report_timing_summary 3_place
report_design_area

write_layout 3_place
