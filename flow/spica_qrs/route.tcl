# ============================================================================
# route.tcl
# Global and detailed routing of spica_qrs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# Signals on M2 to M7; M8 and M9 carry supplies only. Clock nets that reach
# no register, the H-tree trunk and jogs first of all, keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 5_global

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/reports/5_route.drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7

# Fillers and decaps of each threshold flavour, so that every implant finds
# its own.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies 1

# ----------------------------------------------------------------------------
# Extraction and hand-off
# ----------------------------------------------------------------------------

write_layout 5_route
write_verilog $build_dir/5_route.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
report_timing_summary 5_route
