# ============================================================================
# eco_spare.tcl
# Spare-cell ECO on a released spica_chan
# ============================================================================

# A spare-cell ECO starts from the final database of a release. The edits in
# CHAN_ECO_EDITS join spare cells into the logic and may tie a gate input
# to a constant spare; the cone left without loads is swept and its sites
# are filled again. No other cell is added, moved or resized, and only
# touched nets are routed again. The router's repair does not run, since it
# adds and sizes cells.
source [file dirname [info script]]/setup.tcl

read_db $::env(CHAN_START)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells before
# ----------------------------------------------------------------------------

set base_before [dict create]
foreach inst [$block getInsts] {
  dict set base_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
stage_note "[dict size $base_before] cells read in, fill included"

read_tree_constraints $::env(CHAN_SDC) $free_test_ports
extract_layout $build_dir/spef/6_start.spef
report_timing_summary 6_start

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source [file dirname [info script]]/../lib/eco_edit.tcl
source [file dirname [info script]]/../lib/eco_metal.tcl
source [file dirname [info script]]/../lib/eco_spare.tcl
foreach edit [lsort [glob $::env(CHAN_ECO_EDITS)/*.tcl]] {
  stage_note "ECO [file tail $edit]"
  source $edit
}

# ----------------------------------------------------------------------------
# Sites of swept cells
# ----------------------------------------------------------------------------

# Fill goes only into the sites that the swept gates left empty.
filler_placement $fill_masters
set filled {}
foreach inst [$block getInsts] {
  if {![dict exists $base_before [$inst getName]]} {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      stage_fail "ECO: [$inst getName] is new and not fill"
    }
    lappend filled [$inst getName]
  }
}
stage_note "[llength $filled] fill cells put into the sites of swept gates"
check_placement

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
global_route -end_incremental -congestion_report_file $build_dir/reports/6_final.congestion.rpt
eco_unroute_touched

set violations $build_dir/reports/6_final.drc.rpt
set bottom     [lindex [split $route_signal_layers -] 0]
set top        [lindex [split $route_signal_layers -] 1]
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top

set markers [detailed_route_num_drvs]
if {$markers > 0} {
  stage_fail "$markers routing violations after the ECO, listed in [file tail $violations]"
}
stage_note "ECO route clean"

# ----------------------------------------------------------------------------
# Cells after
# ----------------------------------------------------------------------------

set changed 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_before $name]} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $base_before $name] ne $now} {
    puts "  changed: $name"
    incr changed
  }
}
dict for {name place} $base_before {
  if {[$block findInst $name] eq "NULL"} {
    puts "  swept: $name [lindex $place 0]"
    incr removed
  }
}
if {$changed > 0} {
  stage_fail "$changed cells moved or resized by the ECO"
}
stage_note "cells kept in place: [expr {[dict size $base_before] - $removed}], $removed swept,\
  [llength $filled] fill added"

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------

read_tree_constraints $::env(CHAN_SDC) $free_test_ports
global_connect
check_supplies 1
check_placement

extract_layout $build_dir/spef/6_final.spef
check_constrained
report_timing_summary 6_final

save_stage 6_final
file mkdir $build_dir/final
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
