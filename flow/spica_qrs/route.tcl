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
# Spare groups
# ----------------------------------------------------------------------------

# The groups take free sites once the trees are built, so that their tied
# flops stay out of them and their tie nets are routed with the rest.
source [file join [file dirname [info script]] .. lib spares.tcl]
file mkdir $build_dir/reports
place_spares $build_dir/reports/spares.txt

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 5_global

# Slew on routed estimates, with room for extraction; the test nets under
# case analysis get buffers too. Behind its port the scan enable's tree is
# constant in func mode, so the timer gives it no slew and a small buffer
# that timing-driven placement put into it would drive its flops unrepaired:
# its slew is repaired once more with the enable free.
global_route -start_incremental
repair_design -case_ports -slew_margin 40
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]
repair_hold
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

# The clock wires as routed can take hold from short paths between quadrant
# trees, mostly scan links, beyond what the global routes showed. Where the
# extracted hold slack is under 10 ps, a further round repairs it and routes
# the new buffers.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.first.spef
read_spef $build_dir/5_route.first.spef
if {[sta::worst_slack_cmd min] < 10.0} {
  stage_note [format "hold %.1f ps after routing, repaired again" [sta::worst_slack_cmd min]]
  global_route -start_incremental
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $build_dir/reports/5_route.drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7
}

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
read_spef $build_dir/5_route.spef
report_timing_summary 5_route

# ----------------------------------------------------------------------------
# Supply feeds and static drop
# ----------------------------------------------------------------------------

# The SoC grid feeds the slice's M9 straps at pads of 16 um on a 30 um
# checkerboard, VDD and VSS alternating, so that each rail has a feed every
# 42.4 um on the diagonal. A pad feeds every strap of its net beneath it.
# The partitions draw the plan's estimate until their own power is known.
set feed_pitch     30.0
set feed_pad       16.0
set partition_mw   [expr {[info exists ::env(QRS_CHAN_POWER_MW)] ? $::env(QRS_CHAN_POWER_MW) : 50.0}]
set supply         0.63

set block [ord::get_db_block]
set um    [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die   [$block getDieArea]
set die_w [expr {[$die dx] * $um}]
set die_h [expr {[$die dy] * $um}]
set columns [expr {int($die_w / $feed_pitch)}]
set rows    [expr {int($die_h / $feed_pitch)}]
set x0      [expr {($die_w - ($columns - 1) * $feed_pitch) / 2}]
set y0      [expr {($die_h - ($rows - 1) * $feed_pitch) / 2}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
  }
}

set sources [open $build_dir/reports/5_route.feeds.toml w]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts

  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 * $um}]
      }
    }
  }
  set straps [lsort -real -unique $straps]

  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set x [expr {$x0 + $column * $feed_pitch}]
      set y [expr {$y0 + $row * $feed_pitch}]
      foreach strap $straps {
        if {abs($strap - $x) <= $feed_pad / 2} {
          lappend points [list $strap $y]
        }
      }
    }
  }
  set file [open $build_dir/reports/5_route.feeds_$net.csv w]
  foreach point $points {
    puts $file [format "%.3f,%.3f,1.6,%.2f" {*}$point $volts]
  }
  close $file
  puts $sources "sources.$net = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"

  analyze_power_grid -net $net -vsrc $build_dir/reports/5_route.feeds_$net.csv \
    -voltage_file $build_dir/reports/5_route.drop_$net.csv
  stage_note "$net fed at [llength $points] points on M9"
}
close $sources
