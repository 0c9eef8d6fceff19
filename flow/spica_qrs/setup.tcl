# ============================================================================
# setup.tcl
# Libraries, corner and stage loading of spica_qrs
# ============================================================================

set design        spica_qrs
set flow_dir      [file dirname [file normalize [info script]]]
set build_dir     $::env(QRS_BUILD)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

source $flow_dir/../lib/stage.tcl

set_thread_count $::env(QRS_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Setup is met at SS and hold at FF, so every stage loads both corners.
set corners       {slow SS fast FF}
set threshold_set {RVT LVT SLVT}

# The partition's views come with its hand-off. Until then the abstract is a
# scratch one at the planned outline, and there is no Liberty.
set chan_lef      $::env(CHAN_LEF)
set chan_lib      [expr {[info exists ::env(CHAN_LIB)] ? $::env(CHAN_LIB) : ""}]
set chan_lib_fast [expr {[info exists ::env(CHAN_LIB_FAST)] ? $::env(CHAN_LIB_FAST) : ""}]

proc read_technology {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::chan_lef
}

define_corners {*}[dict keys $corners]
dict for {name corner} $corners {
  foreach threshold $threshold_set {
    read_liberty -corner $name $lib_dir/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
  }
}
if {$chan_lib ne "" && $chan_lib_fast ne ""} {
  read_liberty -corner slow $chan_lib
  read_liberty -corner fast $chan_lib_fast
} else {
  stage_note "no partition Liberty: paths through the partitions are not timed"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set port_buffer   BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL*
                    DHL* DLL* ICG*DC* *_SRAM}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops supply analysis;
# these are the extraction rules' values.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-03
  set_layer_rc -layer M9 -resistance 8.9e-03
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints $::env(QRS_SDC)
  constrain_partition_budgets
  set_wire_parasitics
  set_dont_use $::dont_use_cells
}

# A max delay to a view's pin still takes off the pin's setup time, which
# stands for the partition's own path, so each pin's bound is raised by it.
proc bound_arrival {pins bound} {
  set_max_delay -ignore_clock_latency $bound -from [get_clocks core_clk] -to $pins
  foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
      stage_fail "no path to [get_full_name $pin]"
    }
    set setup [expr {$bound - [get_property $path required]}]
    set_max_delay -ignore_clock_latency [expr {$bound + $setup}] -from [get_clocks core_clk] -to $pin
  }
}

# The same for the delay from a path's start, a port with its input delay
proc bound_wire {pins wire} {
  set_max_delay $wire -to $pins
  foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
      stage_fail "no path to [get_full_name $pin]"
    }
    set start [get_property [get_property $path startpoint] arrival_max]
    set setup [expr {$wire - [get_property $path required]}]
    set_max_delay [expr {$start + $wire + $setup}] -to $pin
  }
}

# The top times the partitions by their views, in which the settings inputs
# enter flops at the pins and the status outputs leave flops early, so both
# show hundreds of ps of slack. Repair would then leave those nets as long as
# it likes, although the partitions were closed to a budget at those pins.
# For the flow only, the settings budget bounds the path from each spine
# register to the pins, counted from the register's clock pin, whose arrival
# lies within 20 ps of the partitions' mean. The status budget less the setup
# uncertainty bounds the path from the pins to the register file, which cuts
# the paths through those pins in the flow. The control inputs are timed
# through the views, but a credit flag that the view's slack lets run long can
# still pass its budget at the pin: their arrival is bounded to the budget less
# 20 ps, the spread of the spine registers' clock about the partitions' mean.
# The wire from a top scan port to a partition's scan input has 250 ps in
# shift (budget 4,250 ps less the port's 4,000), which the flow does not
# time, and 5.6 ps more in func: it is bounded to 245 ps from the port.
# The stored-beat event leaves a flop in the view, so its paths to the beat
# counters show over 140 ps of slack while the top side can still take more
# than the budget. They are bounded from the pins to the stored budget less
# the setup uncertainty and 40 ps, since the counters' clock arrives about
# 25 ps before the partitions' mean.
proc constrain_partition_budgets {} {
  set sdc [open $::env(CHAN_SDC)]
  set text [read $sdc]
  close $sdc
  if {![regexp {set\s+setting_budget\s+\[dict get \{func (\d+)} $text -> setting_budget]} {
    stage_fail "no settings budget in $::env(CHAN_SDC)"
  }
  if {![regexp {set\s+status_budget\s+\[dict get \{func (\d+)} $text -> status_budget]} {
    stage_fail "no status budget in $::env(CHAN_SDC)"
  }
  if {![regexp {set\s+control_budget\s+\[dict get \{func (\d+)} $text -> control_budget]} {
    stage_fail "no control budget in $::env(CHAN_SDC)"
  }
  if {![regexp {set\s+stored_budget\s+\[dict get \{func (\d+)} $text -> stored_budget]} {
    stage_fail "no stored budget in $::env(CHAN_SDC)"
  }
  if {![regexp {set_clock_uncertainty\s+-setup\s+(\d+)} $text -> uncertainty]} {
    stage_fail "no setup uncertainty in $::env(CHAN_SDC)"
  }

  set pins [get_pins -quiet {u_chan*/cfg_* u_chan*/tb_count*}]
  if {[llength $pins] == 0} {
    stage_fail "no partition settings pins"
  }
  set_max_delay -ignore_clock_latency $setting_budget -from [get_clocks core_clk] -to $pins

  set pins [get_pins -quiet {u_chan*/crd_ok* u_chan*/gnt_*}]
  if {[llength $pins] == 0} {
    stage_fail "no partition control pins"
  }
  bound_arrival $pins [expr {$control_budget - 20}]

  set pins [get_pins -quiet {u_chan*/scan_in*}]
  if {[llength $pins] == 0} {
    stage_fail "no partition scan pins"
  }
  bound_wire $pins 245

  set pins [get_pins -quiet {u_chan*/sts_*}]
  if {[llength $pins] == 0} {
    stage_fail "no partition status pins"
  }
  set_max_delay -ignore_clock_latency [expr {$status_budget - $uncertainty}] -from $pins \
    -to [get_clocks core_clk]

  set pins [get_pins -quiet {u_chan*/req_stored_*}]
  if {[llength $pins] == 0} {
    stage_fail "no partition stored-beat pins"
  }
  set_max_delay -ignore_clock_latency [expr {$stored_budget - $uncertainty - 40}] -from $pins \
    -to [get_clocks core_clk]
}

# The partitions repair hold at their channel inputs to a budget of 0 behind
# their pins. A top hold buffer there, put in for the flow's own margin, only
# eats into the 545 ps setup budget of those pins, so hold repair leaves them
# out and sign-off times their hold in full.
proc repair_hold {} {
  set pins [get_pins -quiet {u_chan*/ch_rdata* u_chan*/ch_rside* u_chan*/ch_rvalid}]
  if {[llength $pins] == 0} {
    stage_fail "no partition channel pins"
  }
  set_false_path -hold -to $pins
  repair_timing -hold -hold_margin 10
  unset_path_exceptions -hold -to $pins
}

proc write_layout {name} {
  save_stage $name
  write_def $::build_dir/$name.def
}
