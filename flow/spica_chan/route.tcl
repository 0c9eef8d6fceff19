# ============================================================================
# route.tcl
# Global and detailed routing of spica_chan
# ============================================================================

source [file dirname [info script]]/setup.tcl

set step $::env(CHAN_STEP)

# ----------------------------------------------------------------------------
# Global routing, repair and fill
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  read_db $build_dir/4_cts.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  estimate_parasitics -placement
  read_tree_constraints $::env(CHAN_SDC) $free_test_ports

  # Spare groups take free sites once the tree is built, so that their tied
  # flops stay out of it and their tie nets are routed with the rest.
  source [file dirname [info script]]/../lib/spares.tcl
  file mkdir $build_dir/reports
  place_spares $build_dir/reports/spares.txt

  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

  # Overflow stops the stage.
  set congestion $build_dir/reports/5_grt.congestion.rpt
  file mkdir [file dirname $congestion]
  global_route -congestion_report_file $congestion

  estimate_parasitics -global_routing
  read_tree_constraints $::env(CHAN_SDC) $free_test_ports
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  buffer_ports -inputs -outputs

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  filler_placement $fill_masters
  check_placement

  estimate_parasitics -global_routing
  read_tree_constraints $::env(CHAN_SDC) $free_test_ports
  check_constrained
  global_connect
  check_supplies 1
  report_timing_summary 5_grt

  save_stage 5_grt
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  read_db $build_dir/5_grt.odb
  set_dont_use $dont_use_cells

  set violations $build_dir/reports/6_route.drc.rpt
  set bottom     [lindex [split $route_signal_layers -] 0]
  set top        [lindex [split $route_signal_layers -] 1]
  set route_args [list -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top]
  detailed_route {*}$route_args

  # What the detailed wires change is repaired on the extracted layout by
  # the router's own routed repair, where the tools name one. The
  # constraints are read once the wires are extracted: read earlier, they
  # would keep the timer on the estimates of the global routes.
  extract_layout $build_dir/spef/6_route.spef
  read_tree_constraints $::env(CHAN_SDC) $free_test_ports
  report_timing_summary 6_route_first

  if {[info exists ::env(CHAN_ROUTED_REPAIR)] && $::env(CHAN_ROUTED_REPAIR) ne ""} {
    remove_fillers
    eval $::env(CHAN_ROUTED_REPAIR)
    filler_placement $fill_masters
    check_placement
  }
  global_connect

  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    stage_fail "$markers routing violations, listed in [file tail $violations]"
  }
  stage_note "detailed route clean"

  extract_layout $build_dir/spef/6_route.spef
  report_timing_summary 6_route

  save_stage 6_route
}
