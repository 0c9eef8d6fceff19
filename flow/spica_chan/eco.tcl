# ============================================================================
# eco.tcl
# Changes on the routed spica_chan and its final database
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_route.odb
extract_layout $build_dir/spef/6_final.spef
read_tree_constraints $::env(CHAN_SDC) $free_test_ports
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A change to the routed layout goes here as a script of its own, sourced
# with its reason, so that make rebuilds the final database from the frozen
# stages.
foreach edit [lsort [glob -nocomplain [file dirname [info script]]/eco/*.tcl]] {
  stage_note "ECO [file tail $edit]"
  source $edit
}

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------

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
