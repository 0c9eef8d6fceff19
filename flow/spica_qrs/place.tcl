# ============================================================================
# place.tcl
# Scan chains, spine placement and placed timing of spica_qrs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]

# The spine is route-bound by design, and the density is kept low so that the
# placer spreads the cells along the spine. The two-stage allocator raised the
# top's cell area by about 60%; at 0.30 the placer then spread cells into the
# outer strips and the channel between the west partitions, which global
# routing could not cross (11% of the die over capacity). At 0.40 they stay
# in the spine. The static drop at the spine centre is checked for it, since
# the allocator of release 2.0 packed to 44% of a 12 um square there at 0.40
# and reached 2.2%.
set place_density 0.40

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every spine flop becomes its scan flop, with its enable on scan_en, except
# the two stages of each reset synchronizer, which test_mode bypasses. The
# scan flops have only QN, as the plain ones do, and keep their names and nets.
set scan_map  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_free {*_reset_sync.*}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] ||
      [string match SDF* [$master getName]] || [string match $scan_free $name]} {
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour] || ![dict exists $scan_map $base]} {
    stage_fail "no scan flop for $name ([$master getName])"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster "[dict get $scan_map $base]_ASAP7_75t_$flavour"] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
stage_note "$swapped spine flops swapped for scan flops"

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------

# The registers of a unit keep their unit's name and join its region with
# the gates that drive them. Other cells may use the region too.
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

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The spine's chains are the scan ports that meet no partition. Chains never
# mix clocks: the last of them takes the apb_pclk flops, the others the
# core_clk flops. Each clock's flops are strung by location, in bands of
# 5.4 um from south to north that run west and east in turn.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] &&
      ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    lappend chain_ports $chain
  }
}
set chain_ports [lsort -integer $chain_ports]
set apb_chain   [lindex $chain_ports end]
set core_chains [lrange $chain_ports 0 end-1]

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      foreach term [[$driver getInst] getITerms] {
        if {[[$term getMTerm] getName] in {A CLK}} {
          return [clock_port $term]
        }
      }
    }
  }
  return ""
}

set band 5400
foreach clock {core_clk apb_pclk} {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    stage_fail "[$inst getName] is clocked by no clock port"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops($clock) [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
foreach clock {core_clk apb_pclk} {
  set flops($clock) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {lindex $entry 2}]
}

# A chain must not end on a synchronizer's first stage, whose output the
# other clock's logic would then meet at the port.
proc stitch_chain {chain links} {
  set block [ord::get_db_block]
  if {[string match *_sync.stage1* [[lindex $links end] getName]]} {
    set links [concat [lrange $links 0 end-2] [lindex $links end] [lindex $links end-1]]
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $links {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output keeps the buffer that drove its constant, else meets the last
  # flop itself; the tie goes once it drives nothing.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$out_port getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [set input [[$iterm getInst] findITerm A]] ne "NULL"} {
      set tie_net [$input getNet]
      $input connect $previous
      set previous ""
    }
  }
  if {$previous ne ""} {
    $out_port connect $previous
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  }
  stage_note "scan chain $chain: [llength $links] flops"
}

set count [llength $flops(core_clk)]
set first 0
foreach chain $core_chains {
  set index [lsearch $core_chains $chain]
  set last  [expr {($index + 1) * $count / [llength $core_chains] - 1}]
  stitch_chain $chain [lrange $flops(core_clk) $first $last]
  set first [expr {$last + 1}]
}
stitch_chain $apb_chain $flops(apb_pclk)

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
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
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

# Timing repair may take out a buffer that it finds idle, so the port buffers
# are held; repairs can still buffer the nets behind them.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    lappend held [[[lindex [$net getITerms] 0] getInst] getName]
  }
}
set_dont_touch [get_cells $held]

repair_design -case_ports -slew_margin 40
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
