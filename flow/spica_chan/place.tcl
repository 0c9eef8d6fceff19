# ============================================================================
# place.tcl
# Global and detailed placement of spica_chan
# ============================================================================

source [file dirname [info script]]/setup.tcl

set step $::env(CHAN_STEP)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  read_db $build_dir/2_floorplan.odb
  read_constraints $::env(CHAN_SDC) $free_test_ports
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells

  global_placement -timing_driven -routability_driven -density $place_density

  source [file dirname [info script]]/scan_stitch.tcl

  estimate_parasitics -placement
  check_constrained
  check_macros $macro_halo_x $macro_halo_y
  global_connect
  check_supplies 0
  report_timing_summary 3_gpl

  save_stage 3_gpl
  write_def $build_dir/3_gpl.def
  write_verilog $build_dir/3_gpl.v
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  read_db $build_dir/3_gpl.odb
  read_constraints $::env(CHAN_SDC) $free_test_ports
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells

  # Every port meets a buffer of its own, as the parent's budgets assume.
  buffer_ports -inputs -outputs

  estimate_parasitics -placement
  repair_tie_fanout -separation 0.5 $tie_hi
  repair_tie_fanout -separation 0.5 $tie_lo

  # The scan enable and test mode are held by case analysis in the
  # functional mode, and still need their buffer trees.
  repair_design -case_ports
  detailed_placement
  improve_placement

  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  check_placement

  estimate_parasitics -placement
  check_constrained
  global_connect
  check_supplies 1
  report_timing_summary 3_place

  save_stage 3_place
  write_def $build_dir/3_place.def
}
