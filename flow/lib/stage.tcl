# ============================================================================
# stage.tcl
# Checks and hand-over shared by the layout stages
# ============================================================================

proc stage_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc stage_note {message} {
  puts "FLOW NOTE: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC is counted while it is read, because the
# reader only warns where a name matches nothing.
proc read_constraints {sdc_file {free_ports {}}} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    stage_fail "constraints: $message"
  }
  foreach query $::unmatched_queries {
    puts "  matches nothing: $query"
  }
  if {[llength $::unmatched_queries] > 0} {
    stage_fail "[llength $::unmatched_queries] constraint queries match nothing"
  }
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
  }
}

# Outputs of cells that drive nothing are no endpoints here.
# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints take from the parasitics at hand when they
# are read. They are read again whenever the wires change much.
proc read_tree_constraints {sdc_file {free_ports {}}} {
  set ::clock_tree_built 1
  read_constraints $sdc_file $free_ports
  set_propagated_clock [all_clocks]
}

proc check_constrained {} {
  set open {}
  foreach pin [sta::endpoints] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      continue
    }
    if {[get_property $pin slack_max] eq "INF"} {
      lappend open [get_full_name $pin]
    }
  }
  foreach name [lrange $open 0 19] {
    puts "  unconstrained: $name"
  }
  if {[llength $open] > 0} {
    stage_fail "[llength $open] unconstrained endpoints"
  }
  stage_note "[llength [sta::endpoints]] endpoints, all constrained"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells count in the grid check only once they are legal on the rows.
proc check_supplies {cells_legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "  open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_fail "$open supply pins on no supply net"
  }

  set options [expr {$cells_legal ? "" : "-floorplanning"}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      stage_fail "grid of $net: $message"
    }
  }
  stage_note "every supply pin on its net, grids VDD and VSS joined"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Inside the core, fixed, on the manufacturing grid, R0 or MY, and clear of
# each other's halo.
proc check_macros {halo_x_um halo_y_um} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set halo_x [expr {round($halo_x_um * $dbu)}]
  set halo_y [expr {round($halo_y_um * $dbu)}]
  set core  [$block getCoreArea]
  set boxes {}
  set bad   0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0   [$box xMin]
    set y0   [$box yMin]
    set x1   [$box xMax]
    set y1   [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "  not fixed: $name"
      incr bad
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "  outside the core: $name"
      incr bad
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "  off the manufacturing grid: $name"
      incr bad
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "  orientation [$inst getOrient]: $name"
      incr bad
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 + $halo_x && $ox0 < $x1 + $halo_x &&
          $y0 < $oy1 + $halo_y && $oy0 < $y1 + $halo_y} {
        puts "  within the halo of $other_name: $name"
        incr bad
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$bad > 0} {
    stage_fail "$bad illegal macro placements"
  }
  stage_note "[llength $boxes] macros placed legally"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The timer is given the parasitics by way of a SPEF file, as at sign-off:
# annotated in place, they left the clock network about 40% faster.
proc extract_layout {spef} {
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rc_rules
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  stage_note "wrote $name.odb"
}

proc report_timing_summary {name} {
  set report $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  stage_note [format "%s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" \
    $name [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
