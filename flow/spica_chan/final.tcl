# ============================================================================
# final.tcl
# Checks and final database of the routed spica_chan
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_route.odb
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies 1
check_macros $macro_halo_x $macro_halo_y
check_placement

extract_layout $build_dir/spef/6_final.spef
read_tree_constraints $::env(CHAN_SDC) $free_test_ports
check_constrained
report_timing_summary 6_final

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------

save_stage 6_final
file mkdir $build_dir/final
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
