# ============================================================================
# floorplan.tcl
# Slice top outline, partitions, pins and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_technology
read_verilog $::env(QRS_NETLIST)
link_design $design
read_constraints $::env(QRS_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Partitions and their sides
# ----------------------------------------------------------------------------

# Channels 0 and 1 face the west controllers and 2 and 3 the east ones. The
# even master ports leave at the north end, so the lower channel of each pair
# sits north and both columns read alike.
set part_place {
  u_chan0  west  north
  u_chan1  west  south
  u_chan2  east  north
  u_chan3  east  south
}

set parts {}
foreach {name column row} $part_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    stage_fail "$name is not a hardened partition"
  }
  lappend parts $inst
  set side($name) $column
  set level($name) $row
}
set chan_master [[lindex $parts 0] getMaster]
set chan_w      [$chan_master getWidth]
set chan_h      [$chan_master getHeight]

# ----------------------------------------------------------------------------
# Top ports by end
# ----------------------------------------------------------------------------

# Partition pin that a top port reaches, directly or through one buffer.
proc partition_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {[[$inst getMaster] getType] ne "CORE" || [llength [$inst getITerms]] > 4} {
      continue
    }
    foreach far [$inst getITerms] {
      set far_net [$far getNet]
      if {$far_net eq "NULL" || $far_net eq $net || ![$far isOutputSignal]} {
        continue
      }
      foreach next [$far_net getITerms] {
        if {[[[$next getInst] getMaster] isBlock]} {
          return $next
        }
      }
    }
  }
  return ""
}

set clock_port  [get_name [get_property [get_clocks core_clk] sources]]
set north_ports {}
set south_ports {}
set channel_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port eq $clock_port} {
    continue
  }
  if {[regexp {^ch[0-9]+_} $port]} {
    lappend channel_ports $port
  } elseif {[regexp {^m([0-9]+)_} $port unused master]} {
    if {$master % 2 == 0} {
      lappend north_ports $port
    } else {
      lappend south_ports $port
    }
  } elseif {[regexp {^scan_(in|out)\[} $port]} {
    # Chains of a partition leave at its end, the spine's at the south end,
    # which has fewer pins.
    set iterm [partition_pin $port]
    if {$iterm ne "" && $level([[$iterm getInst] getName]) eq "north"} {
      lappend north_ports $port
    } else {
      lappend south_ports $port
    }
  } else {
    lappend north_ports $port
  }
}
puts "floorplan: [llength $north_ports] ports north, [llength $south_ports] south,\
  [llength $channel_ports] on the channel edges"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set m3_pitch  [[$tech findLayer M3] getPitch]
set m5_pitch  [[$tech findLayer M5] getPitch]
set m7_pitch  [[$tech findLayer M7] getPitch]
set m7_offset [expr {$m7_pitch / 4}]

# Channel port rows outside each column; a multiple of 64 site widths keeps the
# partition on the M1 to M7 tracks.
set strip_w 3456

# The north partition's origin sits on the grid on which the M4 and M6
# tracks repeat, so that both rows of partitions meet the same tracks, with
# at least 1 um of plain channel between them.
set m4_pitch  [[$tech findLayer M4] getPitch]
set m6_pitch  [[$tech findLayer M6] getPitch]
set grid_y    $m4_pitch
while {$grid_y % $m6_pitch != 0} {
  incr grid_y $m4_pitch
}
set gap_min   1000
set north_y   [expr {(($chan_h + $gap_min + $grid_y - 1) / $grid_y) * $grid_y}]
set gap       [expr {$north_y - $chan_h}]

# The rows fill the die's height, so that the north partition lies in the core.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set row_h [$found getHeight]
  }
}
set die_h     [expr {(($north_y + $chan_h + $row_h - 1) / $row_h) * $row_h}]

# Spine pins every third track on M3 and on M5, with 1 um kept free at each
# side and none within three M5 tracks of the spine's M5 strap pairs, which
# stand every 5.4 um across the spine.
set spine_pins [llength $north_ports]
if {[llength $south_ports] > $spine_pins} {
  set spine_pins [llength $south_ports]
}
set m5_strap_pitch 5400
set m5_strap_pair  312
set pins_per_dbu   [expr {1.0 / (3 * $m3_pitch) + 1.0 / (3 * $m5_pitch)}]
set spine_min      [expr {int(ceil($spine_pins / $pins_per_dbu)) + 2000}]
while {$spine_min - 2000 - ($spine_min / $m5_strap_pitch + 1) * ($m5_strap_pair + 6 * $m5_pitch)
       < $spine_pins / $pins_per_dbu} {
  incr spine_min $m5_pitch
}

# The die centre carries the clock pin on an M7 track.
set centre_x [expr {$strip_w + $chan_w + ($spine_min + 1) / 2}]
set centre_x [expr {(($centre_x - $m7_offset + $m7_pitch - 1) / $m7_pitch) * $m7_pitch + $m7_offset}]
set die_w    [expr {2 * $centre_x}]
set centre_y [expr {$die_h / 2}]
set spine_x0 [expr {$strip_w + $chan_w}]
set spine_x1 [expr {$die_w - $strip_w - $chan_w}]

set um [expr {1.0 / [$tech getDbUnitsPerMicron]}]
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" \
  [expr {$die_w * $um}] [expr {$die_h * $um}] [expr {$chan_w * $um}] [expr {$chan_h * $um}]]
puts [format "floorplan: spine %.3f um (pins need %.3f), plain channel %.3f um, strips %.3f um" \
  [expr {($spine_x1 - $spine_x0) * $um}] [expr {$spine_min * $um}] [expr {$gap * $um}] [expr {$strip_w * $um}]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$die_w * $um}] [expr {$die_h * $um}]] \
  -core_area [list 0 0 [expr {$die_w * $um}] [expr {$die_h * $um}]] \
  -site      $site
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------

foreach inst $parts {
  set name [$inst getName]
  if {$side($name) eq "west"} {
    set x $strip_w
    set orient R0
  } else {
    set x $spine_x1
    set orient MY
  }
  set y [expr {$level($name) eq "north" ? $north_y : 0}]
  place_macro -macro_name $name -location [list [expr {$x * $um}] [expr {$y * $um}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows stay clear of the partitions by 1.08 um at the sides, and the halo in y
# takes the plain channel between north and south out of the rows.
set halo_x 1.08
set halo_y [expr {$gap * $um / 2}]
tapcell \
  -distance       25 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Clock branch keep-outs: the M7 trunk runs up the die centre and the M6
# jogs at the height of the partitions' clock pins.
set clock_net [[$block findBTerm $clock_port] getNet]
set clock_pin_y {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend clock_pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set jog_y [tcl::mathfunc::min {*}$clock_pin_y]

# Rails and the lower straps in the spine and strips. The M6 pairs repeat
# about every 8.64 um, at a pitch that divides the distance between the two
# rows of partitions, so that both jog heights fall midway between pairs.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

set m5_pitch_um [expr {$m5_strap_pitch * $um}]
set m5_pair_um  [expr {$m5_strap_pair * $um}]
set m5_count    [expr {($spine_x1 - $spine_x0) / $m5_strap_pitch + 1}]
set m5_first    [expr {$centre_x * $um - ($m5_count - 1) * $m5_pitch_um / 2 - $m5_pair_um / 2}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch_um -offset $m5_first -number_of_straps $m5_count
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch_um -offset 1.0 -number_of_straps 1
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch_um \
  -offset [expr {$die_w * $um - 1.0 - $m5_pair_um}] -number_of_straps 1

set m6_steps       [expr {max(1, round($north_y / 8640.0))}]
set m6_strap_pitch [expr {($north_y / $m6_steps) * $um}]
set m6_pair        0.672
set m6_offset      [expr {fmod($jog_y * $um - $m6_pair - ($m6_strap_pitch - $m6_pair) / 2, $m6_strap_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_offset

set m7_pitch_um 10.8
set m7_pair     1.632
set m7_count    [expr {int(($spine_x1 - $spine_x0) * $um / $m7_pitch_um)}]
set m7_first    [expr {$centre_x * $um - ($m7_count - 1) * $m7_pitch_um / 2 - $m7_pair / 2}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch_um -offset $m7_first -number_of_straps $m7_count
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch_um -offset 0.9 -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch_um \
  -offset [expr {$die_w * $um - 0.9 - $m7_pair}] -number_of_straps 1

# Meshes over everything
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins are their M7 straps.
define_pdn_grid -name partitions -macro -cells [$chan_master getName] -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_pin -pin_name $clock_port -layer M7 -location [list [expr {$centre_x * $um}] [expr {$centre_y * $um}]]

# Channel ports face the partition pin that they feed, on its layer.
foreach port $channel_ports {
  set iterm [partition_pin $port]
  if {$iterm eq ""} {
    stage_fail "$port reaches no partition"
  }
  set name [[$iterm getInst] getName]
  set box  [$iterm getBBox]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x [expr {$side($name) eq "west" ? 0 : $die_w}]
  place_pin -pin_name $port -layer [$layer getName] -location [list [expr {$x * $um}] [expr {$y * $um}]] \
    -force_to_die_boundary
}

set pin_span [format "%.3f-%.3f" [expr {$spine_x0 * $um + 1.0}] [expr {$spine_x1 * $um - 1.0}]]
set_io_pin_constraint -pin_names $north_ports -region top:$pin_span
set_io_pin_constraint -pin_names $south_ports -region bottom:$pin_span
place_pins \
  -hor_layers   {M4 M6} \
  -ver_layers   {M3 M5} \
  -min_distance 3 -min_distance_in_tracks

check_macros 0 [expr {$gap_min * $um}]
check_supplies 0
write_layout 2_floorplan
