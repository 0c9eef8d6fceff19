# ============================================================================
# check_channels.tcl
# Channel widths between hardened partitions
# ============================================================================

# The specification allows plain channels (no rows) of at most 10 um between
# partitions; channels that hold rows are logic and only reported.
set limit_um 10.0

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set um    [expr {1.0 / [$block getDbUnitsPerMicron]}]

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend parts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $parts] < 2} {
  puts "check_channels: FAIL, [llength $parts] partitions in [file tail $::env(CHECK_DEF)]"
  exit 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ----------------------------------------------------------------------------
# Channels between facing partitions
# ----------------------------------------------------------------------------

set widest 0
set failed 0
set count  [llength $parts]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $parts $i] name_a ax0 ay0 ax1 ay1
    lassign [lindex $parts $j] name_b bx0 by0 bx1 by1
    set span_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set span_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$span_x > 0 && $span_y <= 0} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                    [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {$span_y > 0 && $span_x <= 0} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                    [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    lassign $gap gx0 gy0 gx1 gy1
    set width [expr {$span_x > 0 ? $gy1 - $gy0 : $gx1 - $gx0}]

    # A third partition inside the gap means the two do not face each other.
    set facing 1
    foreach other $parts {
      if {[lindex $other 0] ni [list $name_a $name_b] && [overlaps [lrange $other 1 4] $gap]} {
        set facing 0
      }
    }
    if {!$facing} {
      continue
    }

    set kind plain
    foreach row $rows {
      if {[overlaps $row $gap]} {
        set kind logic
        break
      }
    }
    set verdict ""
    if {$kind eq "plain"} {
      set widest [expr {max($widest, $width)}]
      if {$width * $um > $limit_um} {
        set verdict " over the limit of $limit_um um"
        incr failed
      }
    }
    puts [format "channel %-8s %-8s %-5s %8.3f um%s" $name_a $name_b $kind [expr {$width * $um}] $verdict]
  }
}

puts [format "FIGURE plain_channel_um %.3f" [expr {$widest * $um}]]
if {$failed > 0} {
  puts "check_channels: FAIL, $failed plain channels over $limit_um um"
  exit 1
}
puts "check_channels: PASS"
