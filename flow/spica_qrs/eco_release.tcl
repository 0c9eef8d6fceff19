# ============================================================================
# eco_release.tcl
# Functional ECO on the routed spica_qrs
# ============================================================================

# An ECO starts from the routed DEF of a released top, read with the
# partition abstract at hand. The netlist edits in QRS_ECO_EDITS run first,
# then only the new cells are placed and only touched nets are routed
# again. The spare groups of the release stay where they are. The result is
# written as the 5_route stage of the ECO's build, which every later step
# reads.
source [file join [file dirname [info script]] setup.tcl]
read_technology
read_def $::env(QRS_START_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
file mkdir $build_dir/eco $build_dir/reports

set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released placement held
# ----------------------------------------------------------------------------

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
stage_note "[llength $held] released cells held in place"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source [file join [file dirname [info script]] .. lib eco_edit.tcl]
foreach edit [lsort [glob [file join $::env(QRS_ECO_EDITS) *.tcl]]] {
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

set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}

global_route -end_incremental -congestion_report_file $build_dir/reports/5_route.congestion.rpt
eco_unroute_touched

set violations $build_dir/reports/5_route.drc.rpt
set route_args [list -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7]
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
set ::clock_tree_built 1
read_constraints $::env(QRS_SDC)
constrain_partition_budgets
set_propagated_clock [all_clocks]
set setup_margin 0.0
set hold_margin  10.0
set rc_rules     $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco/before_repair.spef
read_spef $build_dir/eco/before_repair.spef
report_timing_summary 5_route_before_repair
eval $::env(QRS_ROUTED_REPAIR)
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

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_masters
global_connect
check_placement
check_supplies 1

# ----------------------------------------------------------------------------
# Extraction and hand-off
# ----------------------------------------------------------------------------

write_layout 5_route
write_verilog $build_dir/5_route.v

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_timing_summary 5_route
