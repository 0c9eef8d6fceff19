# ============================================================================
# spares.tcl
# Spare-cell groups for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Group recipe
# ----------------------------------------------------------------------------

# Label, master, count and the tie net that holds the inputs. ASAP7 has no
# 2:1 mux, so AO22 stands in, with one of the group's inverters on the select.
set spare_recipe {
  flop    SDFHx1_ASAP7_75t_R    2   flop
  aoi22   AOI22x1_ASAP7_75t_R   1   logic
  oai22   OAI22x1_ASAP7_75t_R   1   logic
  mux     AO22x1_ASAP7_75t_R    1   logic
  nand2   NAND2x1_ASAP7_75t_R   2   logic
  nor2    NOR2x1_ASAP7_75t_R    2   logic
  buf     BUFx2_ASAP7_75t_R     1   logic
  inv     INVx1_ASAP7_75t_R     2   logic
}

# The flops' clock, data, scan data and scan enable hang on a tie cell of
# their own. A held clock pin keeps the spares out of the clock tree and
# draws no clock power, and a fix that takes the logic tie leaves it alone.
set spare_tie_master    TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Grid by block
# ----------------------------------------------------------------------------

# Pitch and macro halo in um, extra groups at the centroid of each focus's
# registers. The halos are the floorplans' own, which already cut the rows.
set spare_plans {
  design       pitch_x   pitch_y   halo_x   halo_y   extra   focus
  spica_chan   12.960    17.280    1.080    0.540    2       {u_sched u_alloc}
  spica_qrs    19.440    21.600    1.080    0.516    2       {u_alloc u_credit}
}

# Accepted spare area as a share of the block's standard-cell area
set spare_share_low     0.010
set spare_share_high    0.020

# ----------------------------------------------------------------------------
# Site search
# ----------------------------------------------------------------------------

# Claims the free sites nearest to (x, y) for a cell of the given width, all
# in dbu, within radius of the point, and returns {x y orient} or nothing.
proc spare_claim {state_name x y width radius} {
  upvar 1 $state_name state
  set row_height [dict get $state row_height]
  set base_y     [dict get $state base_y]
  set first [expr {int(floor(($y - $radius - $base_y) / double($row_height)))}]
  set last  [expr {int(ceil(($y + $radius - $base_y) / double($row_height)))}]
  set best {}
  set best_cost Inf
  for {set key $first} {$key <= $last} {incr key} {
    if {![dict exists $state rows_at $key]} {
      continue
    }
    foreach row [dict get $state rows_at $key] {
      lassign [dict get $state row $row] row_x row_y site_width orient
      set dy [expr {abs($row_y + $row_height / 2 - $y)}]
      set sites [expr {($width + $site_width - 1) / $site_width}]
      set target [expr {int(round(($x - $row_x) / double($site_width) - $sites / 2.0))}]
      set index 0
      foreach span [dict get $state free $row] {
        lassign $span start end
        if {$end - $start >= $sites} {
          set site [expr {min(max($target, $start), $end - $sites)}]
          set dx [expr {abs($row_x + ($site + $sites / 2.0) * $site_width - $x)}]
          if {$dx <= $radius && $dy <= $radius && $dx + $dy < $best_cost} {
            set best_cost [expr {$dx + $dy}]
            set best [list $row $index $site $sites]
          }
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    return {}
  }

  lassign $best row index site sites
  lassign [dict get $state row $row] row_x row_y site_width orient
  set spans [dict get $state free $row]
  lassign [lindex $spans $index] start end
  set pieces {}
  if {$site > $start} {
    lappend pieces [list $start $site]
  }
  if {$end > $site + $sites} {
    lappend pieces [list [expr {$site + $sites}] $end]
  }
  dict set state free $row [lreplace $spans $index $index {*}$pieces]
  return [list [expr {$row_x + $site * $site_width}] $row_y $orient]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Places the groups of the loaded block into free and fill sites and lists
# them in table_file. Nothing is changed unless the spare area falls within
# the share band, by default the one above.
proc place_spares {table_file {share_low ""} {share_high ""}} {
  if {$share_low eq ""} {
    set share_low $::spare_share_low
  }
  if {$share_high eq ""} {
    set share_high $::spare_share_high
  }
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set dbu    [$block getDbUnitsPerMicron]
  set design [$block getName]

  set plan {}
  foreach {name pitch_x pitch_y halo_x halo_y extra focus} [lrange $::spare_plans 7 end] {
    if {$name eq $design} {
      set plan [list $pitch_x $pitch_y $halo_x $halo_y $extra $focus]
    }
  }
  if {$plan eq ""} {
    stage_fail "spares: no grid for $design"
  }
  lassign $plan pitch_x pitch_y halo_x halo_y extra focus
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set halo_x  [expr {round($halo_x * $dbu)}]
  set halo_y  [expr {round($halo_y * $dbu)}]

  # Recipe masters and group size
  set group_cells {}
  set tie_nets {}
  foreach {label master_name count tie} $::spare_recipe {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stage_fail "spares: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend group_cells [list ${label}_$i $master $tie]
    }
    if {$tie ni $tie_nets} {
      lappend tie_nets $tie
    }
  }
  set tie_master [$db findMaster $::spare_tie_master]
  if {$tie_master eq "NULL"} {
    stage_fail "spares: no master $::spare_tie_master"
  }
  foreach tie $tie_nets {
    lappend group_cells [list tie_$tie $tie_master $tie]
  }
  set group_cells [lsort -decreasing -integer -index 0 \
    [lmap cell $group_cells {list [[lindex $cell 1] getWidth] {*}$cell}]]
  set group_area 0.0
  foreach cell $group_cells {
    set master [lindex $cell 2]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Rows by height step
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    stage_fail "spares: $design has no rows"
  }
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set base_y [lindex [lsort -integer [lmap row $rows {lindex [$row getOrigin] 1}]] 0]
  set rows_at [dict create]
  set state [dict create row_height $row_height base_y $base_y row {} free {}]
  set row_index 0
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    dict lappend rows_at [expr {($row_y - $base_y) / $row_height}] $row_index
    dict set state row $row_index [list $row_x $row_y [$row getSpacing] [$row getOrient]]
    set row_sites($row_index) [$row getSiteCount]
    set blocked($row_index) {}
    incr row_index
  }
  dict set state rows_at $rows_at

  # Blocked sites: every placed cell but fill, macros with their halos and
  # placement blockages. Fill and decap cells give way to the spares.
  if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] > 0} {
    stage_fail "spares: $design already holds spare cells"
  }
  set boxes {}
  set fill_at [dict create]
  set fill_masters {}
  set before [dict create]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set box    [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$type eq "CORE_SPACER"} {
      dict lappend fill_at [expr {($y0 - $base_y) / $row_height}] [list $x0 $x1 $inst]
      if {[$master getName] ni $fill_masters} {
        lappend fill_masters [$master getName]
      }
      continue
    }
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$master isBlock]} {
      lappend boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
                          [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
      continue
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
    if {[$master isCore] && $type ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $base_y) / double($row_height)))}]
    set last  [expr {int(ceil(($y1 - $base_y) / double($row_height))) - 1}]
    for {set key $first} {$key <= $last} {incr key} {
      if {![dict exists $state rows_at $key]} {
        continue
      }
      foreach row [dict get $state rows_at $key] {
        lassign [dict get $state row $row] row_x row_y site_width
        set start [expr {max(0, int(floor(($x0 - $row_x) / double($site_width))))}]
        set end   [expr {min($row_sites($row), int(ceil(($x1 - $row_x) / double($site_width))))}]
        if {$end > $start} {
          lappend blocked($row) [list $start $end]
        }
      }
    }
  }
  foreach row [array names blocked] {
    set spans {}
    set next 0
    foreach span [lsort -integer -index 0 $blocked($row)] {
      lassign $span start end
      if {$start > $next} {
        lappend spans [list $next $start]
      }
      set next [expr {max($next, $end)}]
    }
    if {$next < $row_sites($row)} {
      lappend spans [list $next $row_sites($row)]
    }
    dict set state free $row $spans
  }

  # Grid over the rows at least one pitch wide, which leaves out the macros,
  # their halos and the narrow port strips along the top's die edges
  set wide {}
  set grid_box {}
  dict for {row place} [dict get $state row] {
    lassign $place row_x row_y site_width
    set row_end [expr {$row_x + $row_sites($row) * $site_width}]
    if {$row_end - $row_x < $pitch_x} {
      continue
    }
    lappend wide $row
    if {$grid_box eq ""} {
      set grid_box [list $row_x $row_y $row_end [expr {$row_y + $row_height}]]
    }
    lassign $grid_box gx0 gy0 gx1 gy1
    set grid_box [list [expr {min($gx0, $row_x)}] [expr {min($gy0, $row_y)}] \
                       [expr {max($gx1, $row_end)}] [expr {max($gy1, $row_y + $row_height)}]]
  }
  if {$grid_box eq ""} {
    stage_fail "spares: no row of $design is one pitch wide"
  }
  lassign $grid_box gx0 gy0 gx1 gy1
  set points {}
  set columns [expr {max(1, ($gx1 - $gx0) / $pitch_x)}]
  set lines   [expr {max(1, ($gy1 - $gy0) / $pitch_y)}]
  set offset_x [expr {$gx0 + (($gx1 - $gx0) - ($columns - 1) * $pitch_x) / 2}]
  set offset_y [expr {$gy0 + (($gy1 - $gy0) - ($lines - 1) * $pitch_y) / 2}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$offset_x + $i * $pitch_x}]
      set y [expr {$offset_y + $j * $pitch_y}]
      set key [expr {($y - $base_y) / $row_height}]
      if {![dict exists $state rows_at $key]} {
        continue
      }
      foreach row [dict get $state rows_at $key] {
        lassign [dict get $state row $row] row_x row_y site_width
        if {$row in $wide && $x >= $row_x && $x < $row_x + $row_sites($row) * $site_width} {
          lappend points [list $x $y]
          break
        }
      }
    }
  }

  # Extra groups at the register centroid of each focus
  set centroids {}
  foreach pattern $focus {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach cell [all_registers -cells] {
      if {[string first $pattern [get_full_name $cell]] < 0} {
        continue
      }
      set box [[sta::sta_to_db_inst $cell] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      stage_fail "spares: no registers match $pattern"
    }
    lappend centroids [list $pattern $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Plan every group before the block is touched
  set groups {}
  set skipped 0
  set grid_radius  [expr {min($pitch_x, $pitch_y) / 2}]
  set focus_radius [expr {max($pitch_x, $pitch_y)}]
  set candidates {}
  set number 0
  foreach point $points {
    lappend candidates [format "g%02d" [incr number]] {*}$point $grid_radius 0
  }
  foreach centroid $centroids {
    lassign $centroid pattern count x y
    for {set i 1} {$i <= $extra} {incr i} {
      lappend candidates [string map {u_ ""} $pattern]$i $x $y $focus_radius 1
    }
  }
  foreach {group x y radius needed} $candidates {
    set saved [dict get $state free]
    set cells {}
    foreach cell $group_cells {
      lassign $cell width label master tie
      set spot [spare_claim state $x $y $width $radius]
      if {$spot eq ""} {
        break
      }
      lappend cells [list $label $master $tie {*}$spot]
    }
    if {[llength $cells] < [llength $group_cells]} {
      dict set state free $saved
      if {$needed} {
        stage_fail "spares: no room for group $group within [expr {$radius / double($dbu)}] um"
      }
      incr skipped
      continue
    }
    lappend groups $group $cells
  }

  set spare_area [expr {[dict size $groups] * $group_area}]
  set share [expr {$spare_area / $cell_area}]
  set summary [format "%d groups of %.2f um2, %.2f%% of %.1f um2 cell area, %d grid points without room" \
    [dict size $groups] $group_area [expr {100 * $share}] $cell_area $skipped]
  if {$share < $share_low || $share > $share_high} {
    stage_fail [format "spares: %s; %.1f%% to %.1f%% asked" $summary \
      [expr {100 * $share_low}] [expr {100 * $share_high}]]
  }

  # Fill under the spares
  set removed 0
  dict for {group cells} $groups {
    foreach cell $cells {
      lassign $cell label master tie x y
      set key [expr {($y - $base_y) / $row_height}]
      if {![dict exists $fill_at $key]} {
        continue
      }
      set x1 [expr {$x + [$master getWidth]}]
      set kept {}
      foreach fill [dict get $fill_at $key] {
        lassign $fill fx0 fx1 inst
        if {$fx0 < $x1 && $x < $fx1} {
          odb::dbInst_destroy $inst
          incr removed
        } else {
          lappend kept $fill
        }
      }
      dict set fill_at $key $kept
    }
  }

  # Cells and tie nets
  set inst_names {}
  set net_names {}
  set table [open $table_file w]
  puts $table [format "%-14s %10s %10s %6s" group x_um y_um cells]
  dict for {group cells} $groups {
    foreach tie $tie_nets {
      set net [odb::dbNet_create $block spare_${group}_tie_${tie}_net]
      $net setSigType SIGNAL
      set tie_net($tie) $net
      lappend net_names [$net getName]
    }
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
      lassign $cell label master tie x y orient
      set inst [odb::dbInst_create $block $master spare_${group}_$label]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend inst_names [$inst getName]
      incr placed([$master getName])
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set direction [$mterm getIoType]
        if {$direction eq "INPUT" || ($direction eq "OUTPUT" && $master eq $tie_master)} {
          $iterm connect $tie_net($tie)
        }
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $table [format "%-14s %10.3f %10.3f %6d" spare_$group \
      [expr {$sum_x / double([llength $cells] * $dbu)}] \
      [expr {$sum_y / double([llength $cells] * $dbu)}] [llength $cells]]
  }
  close $table

  set_dont_touch [get_cells $inst_names]
  set_dont_touch [get_nets $net_names]
  global_connect
  if {[llength $fill_masters] > 0} {
    filler_placement $fill_masters
  }

  # Checks
  foreach name $inst_names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        stage_fail "spares: $name/[[$iterm getMTerm] getName] on no supply net"
      }
    }
    if {![$inst isDoNotTouch]} {
      stage_fail "spares: $name not protected"
    }
  }
  foreach name $net_names {
    if {![[$block findNet $name] isDoNotTouch]} {
      stage_fail "spares: net $name not protected"
    }
  }
  if {[catch {check_placement} message]} {
    stage_fail "spares: placement not legal: $message"
  }
  set moved 0
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
      if {$moved < 20} {
        puts "  moved: $name"
      }
      incr moved
    }
  }
  if {$moved > 0} {
    stage_fail "spares: $moved existing cells moved"
  }

  # Report
  stage_note "spares: $summary"
  stage_note [format "spares: %d on the %.3f x %.3f um grid over (%.2f, %.2f) to (%.2f, %.2f) um, %d near %s" \
    [expr {[dict size $groups] - $extra * [llength $focus]}] \
    [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}] \
    {*}[lmap value $grid_box {expr {$value / double($dbu)}}] \
    [expr {$extra * [llength $focus]}] [join $focus {, }]]
  foreach centroid $centroids {
    lassign $centroid pattern count x y
    stage_note [format "spares: %s centroid of %d registers at (%.2f, %.2f) um" \
      $pattern $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach name [lsort [array names placed]] {
    stage_note [format "spares: %-22s %4d" $name $placed($name)]
  }
  stage_note [format "spares: spare area %.2f um2, cell area %.1f um2 without spares, %.1f um2 with" \
    $spare_area $cell_area [expr {$cell_area + $spare_area}]]
  stage_note "spares: $removed fill cells gave way and the gaps were filled again"
  stage_note "spares: [dict size $before] existing cells in place, placement legal"
  stage_note "spares: groups listed in [file tail $table_file]"
}
