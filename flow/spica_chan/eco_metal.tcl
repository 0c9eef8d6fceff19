# ============================================================================
# eco_metal.tcl
# Metal-only ECO on a released spica_chan
# ============================================================================

# A metal-only ECO starts from the final database of a release. The edits in
# CHAN_ECO_EDITS join spare cells into the logic; no cell is added, removed,
# moved or resized, fill included, and only touched nets are routed again.
# The router's repair does not run, since it adds and sizes cells.
source [file dirname [info script]]/setup.tcl

read_db $::env(CHAN_START)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base layers before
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
foreach edit [lsort [glob $::env(CHAN_ECO_EDITS)/*.tcl]] {
  stage_note "ECO [file tail $edit]"
  source $edit
}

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
# Base layers after
# ----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_before $name] || [dict get $base_before $name] ne $now} {
    puts "  changed: $name"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $base_before]} {
  stage_fail "$changed cells added, moved or resized by the ECO"
}
stage_note "base layers kept: [dict size $base_before] cells, same masters and places"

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
