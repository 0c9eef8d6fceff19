# ============================================================================
# floorplan.tcl
# Outline, macros, grid, pins and scan flops of spica_chan
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/pins.tcl

read_verilog $::env(CHAN_NETLIST)
link_design $design
read_constraints $::env(CHAN_SDC) $free_test_ports
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops count at the area of their scan twins, which they become below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour] &&
      [dict exists $scan_map $base]} {
    set master [[ord::get_db] findMaster "[dict get $scan_map $base]_ASAP7_75t_$flavour"]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die 1:2 on a width step that keeps a mirrored copy on the track grid.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
if {[llength $frozen_outline] == 2} {
  lassign $frozen_outline die_width die_height
} else {
  set span_x     [expr {2 * $core_margin_x}]
  set span_y     [expr {2 * $core_margin_y}]
  set linear     [expr {$span_y + $aspect_height * $span_x}]
  set constant   [expr {$span_x * $span_y - $core_target}]
  set width      [expr {($linear + sqrt($linear * $linear - 4 * $aspect_height * $constant))
                        / (2 * $aspect_height)}]
  set die_width  [expr {round($width / $die_step_x) * $die_step_x}]
  set core_high  [expr {$core_target / ($die_width - $span_x)}]
  set die_height [expr {round(($core_high + $span_y) / $die_step_y) * $die_step_y}]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

stage_note [format "cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
stage_note [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two columns, north to south. The lower halves of the beat banks stand in
# the west column at MY and the upper halves in the east column at R0, so
# that every pin edge faces the channel and each class's pair shares a row.
set west_column {desc_hrt bank_hrt_lo bank_srt_lo bank_be_lo desc_be}
set east_column {desc_srt bank_hrt_hi bank_srt_hi bank_be_hi}

# Instance of each slot by master and name, escapes dropped; the class is the
# generate index.
set slot_query {
  bank_hrt_lo  fakeregfile_64x64  {bank\[0\]\..*low}
  bank_hrt_hi  fakeregfile_64x64  {bank\[0\]\..*high}
  bank_srt_lo  fakeregfile_64x64  {bank\[1\]\..*low}
  bank_srt_hi  fakeregfile_64x64  {bank\[1\]\..*high}
  bank_be_lo   fakeregfile_64x64  {bank\[2\]\..*low}
  bank_be_hi   fakeregfile_64x64  {bank\[2\]\..*high}
  desc_hrt     fakeregfile_32x46  {desc\[0\]\.}
  desc_srt     fakeregfile_32x46  {desc\[1\]\.}
  desc_be      fakeregfile_32x46  {desc\[2\]\.}
}

set slot_inst {}
foreach {slot master_name pattern} $slot_query {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "macro slot $slot: [llength $found] instances of $master_name match $pattern"
  }
  dict set slot_inst $slot [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}

# Macro heights on the M4 pitch put every signal pin on an M4 track.
set pin_step   0.048
set bank_width [lindex [macro_size [dict get $slot_inst bank_hrt_lo]] 0]
set west_x     $core_x0
set east_x     [expr {$core_x0 + $bank_width + $channel_width}]

set column_height 0.0
foreach slot $west_column {
  set column_height [expr {$column_height + [lindex [macro_size [dict get $slot_inst $slot]] 1]}]
}
set column_height [expr {$column_height + ([llength $west_column] - 1) * $macro_gap_y}]
set column_top    [expr {($core_y0 + $core_y1 + $column_height) / 2.0}]

# West column: narrow macros keep to the core edge, since a row piece
# beside them would be too short for a tap.
set top $column_top
foreach slot $west_column {
  set inst [dict get $slot_inst $slot]
  lassign [macro_size $inst] width height
  set y [expr {floor(($top - $height) / $pin_step) * $pin_step}]
  place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  set top [expr {$y - $macro_gap_y}]
}

# East column: pin edges in one line along the channel.
set top $column_top
foreach slot $east_column {
  set inst [dict get $slot_inst $slot]
  lassign [macro_size $inst] width height
  set y [expr {floor(($top - $height) / $pin_step) * $pin_step}]
  place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  set top [expr {$y - $macro_gap_y}]
}

foreach slot [dict keys $slot_inst] {
  set inst [dict get $slot_inst $slot]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-12s %-32s %-3s %8.3f %8.3f" $slot [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
check_macros $macro_halo_x $macro_halo_y

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The M7 straps are the partition's supply pins.
define_pdn_grid -name core_grid -voltage_domains Core -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Default V6 arrays stand closer than the deck allows.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro supply pins are M4 bars across each macro. Each macro draws several
# times the current of the logic beside it, so M5 straps cross it at half
# the core pitch.
define_pdn_grid -name macro_grid -voltage_domains Core -macro \
  -cells {fakeregfile_.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macro_grid -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Channel link on the outer edge. It crosses the west column on M6 to the
# ingress in the channel, control in the middle of the data.
set bank_low   [expr {[[[dict get $slot_inst bank_be_lo] getBBox] yMin] / double($dbu)}]
set bank_high  [expr {[[[dict get $slot_inst bank_hrt_lo] getBBox] yMax] / double($dbu)}]
set channel_link [concat \
  [lrange [lreverse [bus_bits ch_rdata 128]] 0 63] \
  ch_rvalid ch_rready [lreverse [bus_bits ch_rside 32]] \
  [lrange [lreverse [bus_bits ch_rdata 128]] 64 127]]
place_pin_span $channel_link west $pin_layer_upper $bank_low $bank_high

# Spine edge, north to south: configuration and time base for the
# scheduler, then the request and grant loop, the beat bus and test.
set spine_pins [concat \
  cfg_chan_enable [bus_bits cfg_quantum 64] [bus_bits cfg_threshold 128] \
  [bus_bits tb_count 16] [bus_bits crd_ok 8] \
  gnt_valid gnt_lost gnt_keep [bus_bits gnt_port 3] \
  req_first_valid [bus_bits req_first_port 3] [bus_bits req_urgent 8] \
  [bus_bits req_deficit 8] [bus_bits req_hold 3] \
  req_stored_valid [bus_bits req_stored_port 3] core_rst_n \
  xb_valid [bus_bits xb_port 3] [bus_bits xb_id 11] xb_last xb_err \
  [bus_bits xb_data 128] \
  [bus_bits sts_slots 21] [bus_bits sts_descs 18] \
  scan_en test_mode [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_pin_span $spine_pins east $pin_layer [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# Clock at mid-height, on a free M6 track.
set middle [expr {$die_height / 2.0}]
set clock_track {}
foreach track [free_tracks $clock_pin_layer [expr {$middle - 3.0}] [expr {$middle + 3.0}]] {
  if {$clock_track eq {} || abs($track - $middle * $dbu) < abs($clock_track - $middle * $dbu)} {
    set clock_track $track
  }
}
place_pin -pin_name core_clk -layer $clock_pin_layer \
  -location [list $die_width [expr {$clock_track / double($dbu)}]] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  stage_fail "ports without a pin: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
check_macros $macro_halo_x $macro_halo_y
global_connect
check_supplies 0
save_stage 2_floorplan
write_def $build_dir/2_floorplan.def
