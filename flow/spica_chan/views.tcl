# ============================================================================
# views.tcl
# Abstract, timing view and netlist of spica_chan
# ============================================================================

# One session a corner: with several corners loaded, every timing view would
# take the slow corner's clock-to-output delays. The constraints are read
# without their driving cell, which would be counted into every arc.
source [file dirname [info script]]/setup.tcl

set view_name [dict get {SS slow TT typical FF fast} $corners]
set view_dir  $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
extract_layout $view_dir/${design}_$view_name.spef
read_tree_constraints $::env(CHAN_SDC) $free_test_ports
write_timing_model -corner $corners -library_name ${design}_$view_name \
  -cell_name $design $view_dir/${design}_$view_name.lib

# Abstract and netlist once, from the slow session.
if {$view_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
stage_note "wrote the $view_name views"
