# ============================================================================
# eco.tcl
# Repair round on the routed top with sign-off parasitics
# ============================================================================

# The routed database stays as it is; the round writes 7_eco beside it. Only
# cells that the repair adds or resizes move, and only their nets are routed
# again.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sign-off's view of the layout
# ----------------------------------------------------------------------------

read_spef -corner slow $::env(QRS_ECO_SPEF_SLOW)
read_spef -corner fast $::env(QRS_ECO_SPEF_FAST)
report_timing_summary 7_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

foreach inst $held {
  $inst setPlacementStatus PLACED
}

detailed_route \
  -output_drc           $build_dir/reports/7_eco.drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7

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
# Hand-off
# ----------------------------------------------------------------------------

write_layout 7_eco
write_verilog $build_dir/7_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_timing_summary 7_eco
