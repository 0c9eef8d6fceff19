# ============================================================================
# flat_timing.tcl
# Flat slice timing and partition budgets per copy
# ============================================================================

set start_time [clock seconds]

proc flat_fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# The partition step times the partition alone and writes, for each port, the
# delays that its own timing places behind the budget. The flat step times
# the slice and judges every copy's pins against the budgets with them.
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "flat"}]
set inputs(partition) {FLAT_BLOCK FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_BLOCK_SDC}
set inputs(flat)      {FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_BLOCK_SDC FLAT_TOP
                       FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_SDC FLAT_BUDGETS}
if {![info exists inputs($step)]} {
  flat_fail "no step $step"
}
foreach name [concat FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_PORTS $inputs($step)] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not given"
  }
}
set files $::env(FLAT_LIBS)
foreach name $inputs($step) {
  if {$name ni {FLAT_BLOCK FLAT_TOP}} {
    lappend files $::env($name)
  }
}
if {$step eq "flat"} {
  lappend files $::env(FLAT_PORTS)
}
foreach file $files {
  if {![file readable $file]} {
    flat_fail "cannot read $file"
  }
}

# Both levels' constraints take their mode from SIGNOFF_MODE.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::env(SIGNOFF_MODE) $mode
puts "flat_timing: $step step, mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Budgets and shared helpers
# ----------------------------------------------------------------------------

# The partition's constraints are read in a plain interpreter whose commands
# only record the clock ports and the port delays. Each group takes the name
# of the variable that holds its ports; a later line wins.
proc read_budgets {sdc} {
  set reader [interp create]
  $reader eval {
    set clock_ports {}
    set delays      {}

    proc get_ports {patterns} {
      return $patterns
    }

    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }

    proc create_clock {args} {
      lappend ::clock_ports {*}[lindex $args end]
    }

    proc record_delay {direction arguments} {
      set command [dict get [info frame -2] cmd]
      set ports   [lindex $arguments end]
      if {![regexp {\$(\w+)\s*$} $command -> group]} {
        set group [lindex $ports 0]
      }
      foreach side {max min} {
        if {"-$side" in $arguments} {
          lappend ::delays [list $group $direction $side \
            [lindex $arguments [expr {[lsearch $arguments -$side] + 1}]] $ports]
        }
      }
    }

    proc set_input_delay {args} {
      record_delay input $args
    }

    proc set_output_delay {args} {
      record_delay output $args
    }

    rename source source_file
    proc source {file} {
      if {[file tail $file] ne "sdc.tcl"} {
        uplevel 1 [list source_file $file]
      }
    }

    proc unknown {args} {
      return ""
    }
  }
  if {[catch {$reader eval [list source $sdc]} message]} {
    flat_fail "cannot read the budgets in $sdc: $message"
  }
  set clock_ports [$reader eval {set clock_ports}]
  set delays      [$reader eval {set delays}]
  interp delete $reader
  if {[llength $delays] == 0} {
    flat_fail "no port delay in $sdc"
  }

  set groups [dict create]
  foreach delay $delays {
    lassign $delay group direction side value ports
    dict set groups $group direction $direction
    dict set groups $group $side $value
    dict set groups $group ports $ports
  }
  dict for {group budget} $groups {
    set values [lmap side {max min} {
      expr {[dict exists $budget $side] ? [dict get $budget $side] : "-"}
    }]
    puts [format "budget   %-16s %-6s max %7s  min %7s" $group [dict get $budget direction] {*}$values]
  }
  list $clock_ports $groups
}

# The group of a port; SDC bus indices are literal brackets.
proc group_of {port direction groups} {
  set found ""
  dict for {group budget} $groups {
    if {[dict get $budget direction] ne $direction} {
      continue
    }
    foreach pattern [dict get $budget ports] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $group
      }
    }
  }
  return $found
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc extreme {function values} {
  set kept {}
  foreach value $values {
    if {[timed $value]} {
      lappend kept $value
    }
  }
  if {[llength $kept] == 0} {
    return ""
  }
  tcl::mathfunc::$function {*}$kept
}

# Leaf pins of one direction on a net, and the top ports that face them
proc side_pins {net direction} {
  set facing [expr {$direction eq "input" ? "output" : "input"}]
  set found  [get_ports -quiet -of_objects $net -filter "direction==$facing"]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==$direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Partition step: delays behind each port
# ----------------------------------------------------------------------------

# For an input, each first cell's arrival less the reference register's
# clock and the budget: the driving cell and wire that the partition's
# timing adds. For an output, each driver's required time through the port
# less the reference register's clock, plus the budget. Both are per edge,
# late then early.
if {$step eq "partition"} {
  lassign [read_budgets $::env(FLAT_BLOCK_SDC)] clock_ports groups

  read_verilog $::env(FLAT_BLOCK_NETLIST)
  link_design $::env(FLAT_BLOCK)
  read_spef $::env(FLAT_BLOCK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_BLOCK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_BLOCK_SPEF)

  set reference [lindex [at_mean_arrival core_clk] end]
  if {[llength [get_pins -quiet $reference]] != 1} {
    flat_fail "no reference register for core_clk"
  }
  set reference_time [midway $reference]
  puts [format "clock    %-10s reference %s %7.1f ps" $::env(FLAT_BLOCK) \
    [get_full_name $reference] $reference_time]

  set table [open $::env(FLAT_PORTS) w]
  puts $table [list reference [get_full_name $reference]]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    set group [group_of $name $direction $groups]
    if {$group eq ""} {
      puts $table [list port $name $direction {}]
      continue
    }
    set budget [dict get $groups $group]
    set late   [expr {[dict exists $budget max] ? [dict get $budget max] : "INF"}]
    set early  [expr {[dict exists $budget min] ? [dict get $budget min] : "INF"}]
    set net    [get_nets -quiet $name]
    if {[llength $net] != 1} {
      flat_fail "no net of the port $name"
    }

    set delays {}
    if {$direction eq "input"} {
      foreach load [side_pins $net input] {
        set values {}
        foreach side {max min} budget_value [list $late $early] {
          foreach edge {rise fall} {
            set arrival [get_property $load arrival_${side}_$edge]
            lappend values [expr {[timed $arrival] && [timed $budget_value] ?
              $arrival - $reference_time - $budget_value : "INF"}]
          }
        }
        lappend delays [get_full_name $load] $values
      }
    } else {
      foreach driver [side_pins $net output] {
        set values {}
        foreach side {max min} sign {1 -1} budget_value [list $late $early] {
          foreach edge {rise fall} {
            set arrival [get_property $driver arrival_${side}_$edge]
            set slack   [get_property $port slack_${side}_$edge]
            lappend values [expr {[timed $arrival] && [timed $slack] && [timed $budget_value] ?
              $arrival + $sign * $slack - $reference_time + $budget_value : "INF"}]
          }
        }
        lappend delays [get_full_name $driver] $values
      }
    }
    puts $table [list port $name $direction $delays]
  }
  close $table
  puts "flat_timing: wrote $::env(FLAT_PORTS) in [expr {[clock seconds] - $start_time}] s"
  exit 0
}

# ----------------------------------------------------------------------------
# Flat step: the slice with both levels' parasitics
# ----------------------------------------------------------------------------

lassign [read_budgets $::env(FLAT_BUDGETS)] clock_ports groups

set ports [dict create]
set file  [open $::env(FLAT_PORTS)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "reference"} {
    set reference [lindex $line 1]
  } elseif {[lindex $line 0] eq "port"} {
    dict set ports [lindex $line 1] [lrange $line 2 3]
  }
}
close $file
if {![info exists reference] || [dict size $ports] == 0} {
  flat_fail "no partition timing in $::env(FLAT_PORTS)"
}

read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set blocks [lsort [lmap block [get_cells * -filter "is_hierarchical==1"] {get_full_name $block}]]
if {[llength $blocks] == 0} {
  flat_fail "no hardened block in $::env(FLAT_TOP)"
}

proc read_parasitics {blocks} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block $blocks {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}
read_parasitics $blocks

# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read, so the wires must be there first. The loads
# that they set are timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]

# Register-file derate
# The register files have typical views only, so the partition's constraints
# derate them more than other cells. The same lines are taken from the
# partition's constraints here, or every path through a register file would
# be timed kinder flat than in the partition.
set macro_derates 0
set budget_file [open $::env(FLAT_BLOCK_SDC)]
foreach line [split [read $budget_file] \n] {
  if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s+([^]]+)\]} $line -> pattern]} {
    if {[llength [get_lib_cells -quiet $pattern]] == 0} {
      flat_fail "no library cell matches $pattern"
    }
    eval $line
    puts "flat_timing: derate from the partition: [string trim $line]"
    incr macro_derates
  }
}
close $budget_file
if {$macro_derates != 2} {
  flat_fail "expected an early and a late register-file derate in $::env(FLAT_BLOCK_SDC), found $macro_derates"
}
read_parasitics $blocks

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

# Prints the paths in full, and a summary line for each of the worst few.
proc report_paths {label count args} {
  with_output_to_variable text [list report_checks {*}$args -sort_by_slack -digits 1]
  puts $text
  set paths [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    if {[regexp {^\s*(\S+)} $path -> start] && [regexp {Endpoint:\s*(\S+)} $path -> end] &&
        [regexp {(-?[0-9.]+)\s+slack \(} $path -> slack]} {
      puts [format "path     %-22s %8.1f ps  %s -> %s" $label $slack $start $end]
    }
  }
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "setup    WNS %8.1f ps  TNS %10.1f ps" $setup_wns $setup_tns]
puts [format "hold     WNS %8.1f ps  TNS %10.1f ps" $hold_wns $hold_tns]

report_paths "worst setup" 5 -path_delay max -group_path_count 5 -endpoint_path_count 1
report_paths "worst hold"  5 -path_delay min -group_path_count 5 -endpoint_path_count 1

# ----------------------------------------------------------------------------
# Partition pins against the budgets
# ----------------------------------------------------------------------------

# Each figure is the port delay that, in the partition's own timing, would
# give what the flat layout gives at the same leaf pins inside: for an input
# the time after the reference clock at which it arrives, for an output the
# time that the outside takes. The slack of a crossing is that of its far
# side's leaf pins.
set problems     {}
set failed       {}
set worst_margin ""

foreach block $blocks {
  set reference_pin [get_pins -quiet $block/$reference]
  if {[llength $reference_pin] != 1} {
    flat_fail "no reference register $block/$reference"
  }
  set reference_time [midway $reference_pin]
  puts [format "clock    %-10s reference %7.1f ps" $block $reference_time]

  array unset worst
  array unset least
  array unset untimed
  foreach hier_pin [get_pins -of_objects [get_cells $block]] {
    set port      [string range [get_full_name $hier_pin] [string length $block/] end]
    set direction [get_property $hier_pin direction]
    if {$port in $clock_ports} {
      continue
    }
    set group [group_of $port $direction $groups]
    if {$group eq ""} {
      lappend problems "$block/$port has no budget"
      continue
    }
    if {![dict exists $ports $port] || [lindex [dict get $ports $port] 0] ne $direction} {
      lappend problems "$block/$port is not in the partition's own timing"
      continue
    }
    set delays [lindex [dict get $ports $port] 1]

    set late  {}
    set early {}
    if {$direction eq "input"} {
      set far [lmap name [dict keys $delays] {get_pins -quiet $block/$name}]
      dict for {name values} $delays {
        set pin [get_pins -quiet $block/$name]
        if {[llength $pin] != 1} {
          lappend problems "no pin $block/$name"
          continue
        }
        foreach side {max max min min} edge {rise fall rise fall} value $values {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {![timed $arrival] || ![timed $value]} {
            continue
          }
          if {$side eq "max"} {
            lappend late [expr {$arrival - $reference_time - $value}]
          } else {
            lappend early [expr {$arrival - $reference_time - $value}]
          }
        }
      }
    } else {
      set far [side_pins [get_nets -of_objects $hier_pin] input]
      foreach edge {rise fall} {
        set far_slack($edge,max) [extreme min [lmap pin $far {get_property $pin slack_max_$edge}]]
        set far_slack($edge,min) [extreme min [lmap pin $far {get_property $pin slack_min_$edge}]]
      }
      dict for {name values} $delays {
        set pin [get_pins -quiet $block/$name]
        if {[llength $pin] != 1} {
          lappend problems "no pin $block/$name"
          continue
        }
        foreach side {max max min min} edge {rise fall rise fall} value $values {
          set arrival [get_property $pin arrival_${side}_$edge]
          set outside $far_slack($edge,$side)
          if {![timed $arrival] || ![timed $outside] || ![timed $value]} {
            continue
          }
          if {$side eq "max"} {
            lappend late [expr {$value - ($arrival + $outside - $reference_time)}]
          } else {
            lappend early [expr {$value - ($arrival - $outside - $reference_time)}]
          }
        }
      }
    }
    set figure(setup) [extreme max $late]
    set figure(hold)  [extreme min $early]
    set slack(setup)  [extreme min [lmap pin $far {get_property $pin slack_max}]]
    set slack(hold)   [extreme min [lmap pin $far {get_property $pin slack_min}]]
    if {![timed $figure(setup)] && ![timed $figure(hold)]} {
      lappend untimed($group) $port
      continue
    }

    set budget [dict get $groups $group]
    foreach check {setup hold} side {max min} {
      if {![dict exists $budget $side] || ![timed $figure($check)]} {
        continue
      }
      set assumed [dict get $budget $side]
      set margin  [expr {$check eq "setup" ? $assumed - $figure($check) : $figure($check) - $assumed}]
      set key $group,$check
      if {![info exists worst($key)] || $margin < [lindex $worst($key) 2]} {
        set worst($key) [list $assumed $figure($check) $margin $port]
      }
      if {$margin < 0} {
        lappend short($key) [list $margin $port]
      }
      if {[timed $slack($check)] && (![info exists least($key)] || $slack($check) < $least($key))} {
        set least($key) $slack($check)
      }
    }
  }

  foreach key [lsort [array names worst]] {
    lassign [split $key ,] group check
    lassign $worst($key) assumed flat margin port
    set slack_value [expr {[info exists least($key)] ? $least($key) : "INF"}]
    set verdict ok
    if {$margin < 0} {
      set verdict "short on [llength $short($key)] pins"
      lappend failed "$block $group $check budget"
    }
    if {[timed $slack_value] && $slack_value < 0} {
      set verdict [expr {$verdict eq "ok" ? "negative slack" : "$verdict, negative slack"}]
      lappend failed "$block $group $check slack"
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
    }
    puts [format "boundary %-8s %-16s %-5s budget %7.1f  flat %7.1f  margin %7.1f  slack %7.1f  %-20s %s" \
      $block $group $check $assumed $flat $margin $slack_value $port $verdict]
  }
  foreach key [lsort [array names short]] {
    set pins  [lsort -real -index 0 $short($key)]
    set shown [lmap pin [lrange $pins 0 7] {format "%s %.1f" [lindex $pin 1] [lindex $pin 0]}]
    if {[llength $pins] > 8} {
      lappend shown "and [expr {[llength $pins] - 8}] more"
    }
    puts [format "short    %-8s %-22s %s" $block [string map {, " "} $key] [join $shown {, }]]
  }
  array unset short
  foreach group [lsort [array names untimed]] {
    puts [format "untimed  %-8s %-16s %s" $block $group [join [lsort -dictionary $untimed($group)] { }]]
  }
}
if {$worst_margin eq ""} {
  flat_fail "no partition pin was timed"
}

# ----------------------------------------------------------------------------
# Paths across each boundary
# ----------------------------------------------------------------------------

foreach block $blocks {
  foreach direction {input output} label {in out} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $block] -filter "direction==$direction"] {
      if {[lindex [split [get_full_name $pin] /] end] ni $clock_ports} {
        lappend pins $pin
      }
    }
    report_paths "$block $label setup" 1 -through $pins -path_delay max -group_path_count 1
    report_paths "$block $label hold"  1 -through $pins -path_delay min -group_path_count 1
  }
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

puts [format "FIGURE flat_setup_ns_%s_%s %.4f" $mode $corner [expr {$setup_wns / 1000.0}]]
puts [format "FIGURE flat_hold_ns_%s_%s %.4f" $mode $corner [expr {$hold_wns / 1000.0}]]
puts [format "FIGURE flat_budget_margin_ns_%s_%s %.4f" $mode $corner [expr {$worst_margin / 1000.0}]]

if {$setup_wns < 0} {
  lappend failed "setup WNS"
}
if {$hold_wns < 0} {
  lappend failed "hold WNS"
}
foreach problem $problems {
  puts "problem  $problem"
}
if {[llength $problems] > 0} {
  lappend failed "[llength $problems] partition pins not judged"
}
puts "flat_timing: [expr {[clock seconds] - $start_time}] s"
if {[llength $failed] > 0} {
  flat_fail "$mode $corner: [join $failed {; }]"
}
puts "flat_timing: PASS, $mode $corner"
