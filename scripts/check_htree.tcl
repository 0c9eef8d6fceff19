# ============================================================================
# check_htree.tcl
# Core clock tap spread, insertion delay and skew, flat
# ============================================================================

# Limits of the specification, in ps
set limit(tap_spread) 20.0
set limit(insertion)  590.0
set limit(skew)       100.0

proc check_fail {message} {
  puts "check_htree: FAIL, $message"
  exit 1
}

foreach name {HTREE_TOP HTREE_NETLISTS HTREE_LIBS HTREE_SDC HTREE_TOP_SPEF HTREE_BLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not given"
  }
}
foreach file [concat $::env(HTREE_NETLISTS) $::env(HTREE_LIBS) $::env(HTREE_SDC) \
                     $::env(HTREE_TOP_SPEF) $::env(HTREE_BLOCK_SPEF)] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Flat design with both levels' parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(HTREE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HTREE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HTREE_TOP)
read_sdc $::env(HTREE_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks core_clk]
if {[llength $clock] != 1} {
  check_fail "no clock core_clk"
}

set blocks [get_cells * -filter "is_hierarchical==1"]
if {[llength $blocks] == 0} {
  check_fail "no hardened block in $::env(HTREE_TOP)"
}
read_spef $::env(HTREE_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(HTREE_BLOCK_SPEF)
}

# ----------------------------------------------------------------------------
# Taps: the first cells inside each block on its clock pin
# ----------------------------------------------------------------------------

set taps {}
foreach block $blocks {
  set arrival ""
  foreach pin [get_pins -of_objects $block -filter "direction==input"] {
    set inside [get_nets [get_full_name $block]/[get_name $pin]]
    foreach load [get_pins -of_objects $inside -filter "direction==input"] {
      if {[lsearch -exact [get_property $load clocks] $clock] >= 0} {
        set time [get_property $load arrival_max_rise]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
      }
    }
  }
  if {$arrival eq ""} {
    check_fail "no clock reaches [get_full_name $block]"
  }
  lappend taps $arrival
  puts [format "tap      %-12s %8.1f ps" [get_full_name $block] $arrival]
}

# ----------------------------------------------------------------------------
# Sinks: every register and memory clock pin on core_clk, at both levels
# ----------------------------------------------------------------------------

# A clock gate is told by its output, which carries the clock on; that test
# reads the same in the router's timer and in OpenSTA.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set gate 0
  foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
    if {[lsearch -exact [get_property $out clocks] $clock] >= 0} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
foreach cell [get_cells -hierarchical * -filter "is_memory==1||is_macro==1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  check_fail "no register clock pin on core_clk"
}

set latest   ""
set earliest ""
foreach pin $sinks {
  set time [get_property $pin arrival_max_rise]
  if {$latest eq "" || $time > [lindex $latest 0]} {
    set latest [list $time [get_full_name $pin]]
  }
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time [get_full_name $pin]]
  }
}
puts [format "latest   %-40s %8.1f ps" [lindex $latest 1] [lindex $latest 0]]
puts [format "earliest %-40s %8.1f ps" [lindex $earliest 1] [lindex $earliest 0]]
puts "sinks    [llength $sinks]"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figure(tap_spread) [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
set figure(insertion)  [lindex $latest 0]
set figure(skew)       [expr {[lindex $latest 0] - [lindex $earliest 0]}]

set failed {}
foreach name {tap_spread insertion skew} {
  set verdict ok
  if {$figure($name) > $limit($name)} {
    set verdict "over the limit"
    lappend failed $name
  }
  puts [format "FIGURE htree_%s_ps %.1f (limit %.0f) %s" $name $figure($name) $limit($name) $verdict]
}
if {[llength $failed] > 0} {
  check_fail "[join $failed {, }] over the limit"
}
puts "check_htree: PASS"
