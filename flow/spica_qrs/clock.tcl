# ============================================================================
# clock.tcl
# Clock trees, balancing and timing repair of spica_qrs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
source $flow_dir/htree.tcl

detailed_placement
foreach inst $htree_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine trees
# ----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Register clock pins below a clock net, through clock gates
proc clock_registers {net_name} {
  set registers {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_clock_gate]} {
      set out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
      lappend registers {*}[clock_registers [get_full_name [get_nets -of_objects $out]]]
    } elseif {[get_property $cell is_sequential]} {
      lappend registers [get_full_name $pin]
    }
  }
  return $registers
}

foreach net $spine_nets {
  set quadrant_registers($net) [clock_registers $net]
}

# The tree builder starts from the clock ports and stops at the H-tree,
# whose nets are held. Trees built from the spine nets alone, with the gated
# nets listed apart, left the gated registers 156 ps behind the others, since
# the builder balances gated branches only within one tree.
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets [concat $clock_port $trunk_nets [lmap iterm $partition_pins {[$iterm getNet] getName}]]]
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  BUFx12f_ASAP7_75t_L \
  -max_skew  20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing to the partitions
# ----------------------------------------------------------------------------

# Late latency inside the partition at the slew its clock pin sees, from the
# max_clock_tree_path table of its Liberty view.
proc partition_latency {lib_file pin slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pattern [string cat {pin\("?} $pin {"?\)\s*\{.*?max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text all template values]} {
    stage_fail "no max_clock_tree_path on $pin in $lib_file"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1 ||
      ![regexp [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]*)"\)}] $text all index]} {
    return [lindex $values 0]
  }
  set index [split [string map {" " ""} $index] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Each quadrant's registers are brought to the arrival of the registers inside
# its partition by a chain of buffers behind the quadrant's spine buffer.
set delay_cell  BUFx12f_ASAP7_75t_R
set chain_limit 24
unset_dont_touch [get_cells htree_spine_*]
if {$chan_lib eq ""} {
  stage_note "no partition Liberty: the spine trees are not balanced to the partitions"
} else {
  foreach iterm $partition_pins {
    set part      [[$iterm getInst] getName]
    set pin       $part/[[$iterm getMTerm] getName]
    set spine_net core_clk_spine_$part
    set registers $quadrant_registers($spine_net)
    set slew      [get_property [get_pins $pin] slew_max]
    set latency   [partition_latency $chan_lib [[$iterm getMTerm] getName] $slew]
    set target    [expr {[get_property [get_pins $pin] arrival_max_rise] + $latency}]
    set spine     [$block findInst htree_spine_$part]
    lassign [centre_of $spine] x y
    set added 0
    set step  20.0
    set start [mean_arrival $registers]
    while {[set short [expr {$target - [mean_arrival $registers]}]] > $step / 2 && $added < $chain_limit} {
      insert_buffer -buffer_cell $delay_cell -net $spine_net \
        -location [list [expr {$x * $um}] [expr {$y * $um}]] \
        -buffer_name htree_delay_$part -net_name core_clk_delay_$part
      estimate_parasitics -placement
      incr added
      set step [expr {max(5.0, $short - ($target - [mean_arrival $registers]))}]
    }
    stage_note [format "H-tree: %s spine registers %.1f ps (%.1f before %d delay buffers), partition registers %.1f ps (%.1f inside)" \
      $part [mean_arrival $registers] $start $added $target $latency]
  }
}
detailed_placement
set_dont_touch [get_cells htree_*]

# ----------------------------------------------------------------------------
# Timing repair behind the trees
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(QRS_SDC)
constrain_partition_budgets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_hold
detailed_placement
check_placement
global_connect
check_supplies 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set arrivals {}
foreach iterm $partition_pins {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  stage_note [format "H-tree: tap %s at %.1f ps" $pin [lindex $arrivals end]]
}
stage_note [format "H-tree: tap spread %.1f ps before routing" \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
report_clock_latency -clock core_clk > $build_dir/reports/4_cts.latency.rpt
report_timing_summary 4_cts

write_layout 4_cts
