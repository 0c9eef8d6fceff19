# ============================================================================
# views.tcl
# Abstract, timing views, netlist and constraints of spica_qrs
# ============================================================================

set design        spica_qrs
set flow_dir      [file dirname [file normalize [info script]]]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set view_dir      $::env(QRS_VIEWS)

source $flow_dir/../lib/stage.tcl

set_thread_count $::env(QRS_THREADS)
file mkdir $view_dir

# One session a corner writes that corner's Liberty, and the slow one the
# abstract, netlist and layout notes too. A session given QRS_VIEW_MODE
# writes that mode's constraints from the slow parasitics instead.
set corner    $::env(QRS_VIEW_CORNER)
set view_name [dict get {SS slow TT typical FF fast} $corner]
set sdc_mode  [expr {[info exists ::env(QRS_VIEW_MODE)] ? $::env(QRS_VIEW_MODE) : ""}]

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

define_corners $corner
foreach threshold {RVT LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
}
read_liberty -corner $corner $::env(CHAN_VIEWS)/spica_chan_$view_name.lib

# ----------------------------------------------------------------------------
# Routed layout and its parasitics
# ----------------------------------------------------------------------------

read_db $::env(QRS_LAYOUT)

# Same rules and cut resistances as the partition's views and sign-off.
set rc_rules       $platform_dir/rcx_patterns.rules
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

if {$sdc_mode eq ""} {
  extract_layout $view_dir/${design}_$view_name.spef
} else {
  read_spef $view_dir/${design}_slow.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A mode's constraints are written as read for sign-off, with the port
# budgets bound to this layout's reference registers.
set ::env(SIGNOFF_MODE) [expr {$sdc_mode eq "" ? "func" : $sdc_mode}]
if {$sdc_mode ne ""} {
  read_tree_constraints $::env(QRS_SDC)
  write_sdc -no_timestamp -digits 4 $view_dir/${design}_$sdc_mode.sdc
  stage_note "wrote the $sdc_mode constraints"
  exit 0
}

# The timing model would count the inputs' driving cell into every arc.
set ::env(SDC_NO_DRIVER) 1
read_tree_constraints $::env(QRS_SDC)
unset ::env(SDC_NO_DRIVER)

write_timing_model -corner $corner -library_name ${design}_$view_name \
  -cell_name $design $view_dir/${design}_$view_name.lib

# The budgets count from the registers' mean clock arrival, which a reader of
# the timing model must add to them.
set arrival_file [open $view_dir/${design}_${view_name}_arrival.txt w]
foreach clock {core_clk apb_pclk} {
  set arrival [mean_clock_arrival $clock]
  puts $arrival_file [format "%s %.1f" $clock $arrival]
  stage_note [format "mean arrival of %s at the spine registers %.1f ps at %s" $clock $arrival $corner]
}
close $arrival_file
if {$view_name ne "slow"} {
  stage_note "wrote the $view_name views"
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The supplies leave the slice on M8 and M9 alone. Their rail ends and M6
# strap pins stay inside the obstruction, so each supply keeps one pin of
# its M8 and M9 shapes.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept  {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] in {M8 M9}} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  stage_note "$name pin: [llength $kept] shapes on M8 and M9"
}

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# The writer obstructs every layer that holds a shape, the implants and the
# supply straps on M8 and M9 too. The SoC may route M8 and M9 between the
# supply pins, so only M1 to M7 stay obstructed.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set file [open $view_dir/$design.lef]
set lines [split [read -nonewline $file] \n]
close $file
set kept    {}
set in_obs  0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs  0
    set dropped 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropped [expr {$layer ni $obstruction_layers}]
  }
  if {!$dropped} {
    lappend kept $line
  }
}
set file [open $view_dir/$design.lef w]
puts $file [join $kept \n]
close $file
write_verilog $view_dir/$design.v

# ----------------------------------------------------------------------------
# Layout notes for the hand-off
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set notes [open $view_dir/${design}_layout.txt w]
puts $notes [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Partition copies as placed
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $notes [format "partition %-8s %-10s origin %9.3f %9.3f  box %9.3f %9.3f %9.3f %9.3f  %s" \
    [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getOrigin] 0] / double($dbu)}] [expr {[lindex [$inst getOrigin] 1] / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# Signal pins by die edge and layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    if {[lindex [lsort -integer -stride 2 -index 1 $gaps] 1] > $dbu} {
      set edge inside
    }
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    dict incr edges "$edge [$layer getName]"
  }
}
foreach key [lsort [dict keys $edges]] {
  puts $notes [format "pins %-6s %-3s %5d" {*}$key [dict get $edges $key]]
}

# Core clock H-tree as the clock stage found and built it
set clock_port [get_name [get_property [get_clocks core_clk] sources]]
set port_box   [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
puts $notes [format "clock port %s at %.3f %.3f on %s" $clock_port \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}] \
  [[[lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0] getTechLayer] getName]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match htree_* [$inst getName]]} {
    continue
  }
  set box    [$inst getBBox]
  set output [[$inst findITerm Y] getNet]
  set loads  [expr {[llength [$output getITerms]] - 1}]
  puts $notes [format "htree %-20s %-22s at %9.3f %9.3f  drives %-24s %5d loads" \
    [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [$output getName] $loads]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "core_clk_tap_[$inst getName]"} {
      set box [$iterm getBBox]
      puts $notes [format "tap pin %s/%s at %.3f %.3f" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
close $notes
stage_note "wrote the slow views, abstract, netlist and layout notes"
