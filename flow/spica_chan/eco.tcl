# ============================================================================
# eco.tcl
# Functional ECO on a released spica_chan
# ============================================================================

# A functional ECO starts from the final database of a release. The netlist
# edits in CHAN_ECO_EDITS run first, then only the new cells are placed and
# only touched nets are routed again. The release's spare groups stay where
# they are. No stage before this one runs on the new netlist.
source [file dirname [info script]]/setup.tcl

read_db $::env(CHAN_START)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released placement held
# ----------------------------------------------------------------------------

remove_fillers
set held {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
stage_note "[llength $held] released cells held in place"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source [file dirname [info script]]/../lib/eco_edit.tcl
foreach edit [lsort [glob $::env(CHAN_ECO_EDITS)/*.tcl]] {
  stage_note "ECO [file tail $edit]"
  source $edit
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

eco_place_added
detailed_placement
global_connect
check_placement

file mkdir $build_dir/reports
global_route -end_incremental -congestion_report_file $build_dir/reports/6_final.congestion.rpt
eco_unroute_touched

set violations $build_dir/reports/6_final.drc.rpt
set bottom     [lindex [split $route_signal_layers -] 0]
set top        [lindex [split $route_signal_layers -] 1]
set route_args [list -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------

# The repair on extracted wires may buffer and size only what the ECO added
# or touched; every released cell and untouched net is protected.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" || [string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $::eco_touched [$net getName]] && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
read_tree_constraints $::env(CHAN_SDC) $free_test_ports
extract_layout $build_dir/spef/6_final.spef
report_timing_summary 6_final_before_repair
eval $::env(CHAN_ROUTED_REPAIR)
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  stage_fail "$markers routing violations after the ECO, listed in [file tail $violations]"
}
stage_note "ECO route clean"

# Cells that the ECO removed are gone from the list.
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_masters

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------

read_tree_constraints $::env(CHAN_SDC) $free_test_ports
global_connect
check_supplies 1
check_macros $macro_halo_x $macro_halo_y
check_placement

extract_layout $build_dir/spef/6_final.spef
check_constrained
report_timing_summary 6_final

save_stage 6_final
file mkdir $build_dir/final
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
