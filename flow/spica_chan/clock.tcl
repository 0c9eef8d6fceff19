# ============================================================================
# clock.tcl
# Clock tree and its timing repair for spica_chan
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_place.odb
read_constraints $::env(CHAN_SDC) $free_test_ports
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform prices clock wires at 51 ohm/um, where the tree's M5 wires
# have 19.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The macro clock pins sit behind their clock gates, whose CLK pins are
# sinks of the register tree, so no separate macro tree arises. The skew
# bound keeps the builder from spending skew on paths, since the port
# budgets count from the mean arrival at the registers.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_tree_constraints $::env(CHAN_SDC) $free_test_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair can remove the buffer that a port met after placement, and
# the parent counts on one at every port.
buffer_ports -inputs -outputs
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_tree_constraints $::env(CHAN_SDC) $free_test_ports
check_constrained
global_connect
check_supplies 1

set report $build_dir/reports/4_cts.clock.rpt
file mkdir [file dirname $report]
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_timing_summary 4_cts

save_stage 4_cts
write_def $build_dir/4_cts.def
