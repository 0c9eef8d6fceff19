# ============================================================================
# htree.tcl
# Core clock H-tree from the die-centre pin to the partitions
# ============================================================================

# A root buffer at the core clock pin drives an M7 trunk north and south to
# a trunk buffer at the height of each row's partition clock pins. Each trunk
# buffer drives M6 jogs west and east inside the spine to one tap buffer per
# partition. Beside each tap a spine buffer takes the spine's own registers
# of that quadrant, so the four branches carry the same load and mirror each
# other. The trunk buffers cut the tree where its wires turn, so that every
# net is one straight line and the router cannot move the trunk off the
# die centre.

set htree_root_cell   BUFx16f_ASAP7_75t_L
set htree_trunk_cell  BUFx16f_ASAP7_75t_L
set htree_tap_cell    BUFx16f_ASAP7_75t_L
set htree_spine_cell  BUFx12f_ASAP7_75t_L
set htree_ndr         htree_2s

# Tap buffers stand this far inside the spine from the partition edge, and
# the spine buffers this much further in.
set tap_inset         2.0
set spine_tap_offset  3.0

set block [ord::get_db_block]
set um    [expr {1.0 / [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Clock pin and partition pins
# ----------------------------------------------------------------------------

set clock_port [get_name [get_property [get_clocks core_clk] sources]]
set clock_net  [[$block findBTerm $clock_port] getNet]

proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set partition_pins {}
set spine_sinks    {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[llength $partition_pins] != 4} {
  stage_fail "core clock reaches [llength $partition_pins] partition pins, not 4"
}

set root_x [lindex [centre_of [$block findBTerm $clock_port]] 0]
set tap_heights {}
foreach iterm $partition_pins {
  lappend tap_heights [lindex [centre_of $iterm] 1]
}
set root_y [expr {([tcl::mathfunc::min {*}$tap_heights] + [tcl::mathfunc::max {*}$tap_heights]) / 2}]

# ----------------------------------------------------------------------------
# Root, taps and spine buffers
# ----------------------------------------------------------------------------

# Places a new buffer centred on x y; legalizing follows. The nets are named
# apart from the cells, since Verilog gives both one name space.
proc htree_cell {name master x y} {
  set cell  [[ord::get_db] findMaster $master]
  set um    [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set left  [expr {$x - [$cell getWidth] * $um / 2}]
  set lower [expr {$y - [$cell getHeight] * $um / 2}]
  place_inst -name $name -cell $master -location [list $left $lower] -status PLACED
  return [[ord::get_db_block] findInst $name]
}

set root_net [odb::dbNet_create $block core_clk_root]
set root     [htree_cell htree_root $htree_root_cell [expr {$root_x * $um}] [expr {$root_y * $um}]]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set htree_cells [list $root]
set trunk_nets  [list [$root_net getName]]

set spine_nets {}
foreach iterm $partition_pins {
  set part [[$iterm getInst] getName]
  lassign [centre_of $iterm] pin_x tap_y
  set row [expr {$tap_y > $root_y ? "north" : "south"}]

  if {![info exists row_net($row)]} {
    set row_net($row) [odb::dbNet_create $block core_clk_trunk_$row]
    set trunk [htree_cell htree_trunk_$row $htree_trunk_cell [expr {$root_x * $um}] [expr {$tap_y * $um}]]
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $row_net($row)
    lappend htree_cells $trunk
    lappend trunk_nets [$row_net($row) getName]
  }

  set inward  [expr {$pin_x < $root_x ? 1 : -1}]
  set tap_x   [expr {$pin_x * $um + $inward * $tap_inset}]
  set spine_x [expr {$tap_x + $inward * $spine_tap_offset}]

  set tap_net [odb::dbNet_create $block core_clk_tap_$part]
  set tap     [htree_cell htree_tap_$part $htree_tap_cell $tap_x [expr {$tap_y * $um}]]
  $iterm disconnect
  $iterm connect $tap_net
  [$tap findITerm A] connect $row_net($row)
  [$tap findITerm Y] connect $tap_net

  set spine_net [odb::dbNet_create $block core_clk_spine_$part]
  set spine     [htree_cell htree_spine_$part $htree_spine_cell $spine_x [expr {$tap_y * $um}]]
  [$spine findITerm A] connect $row_net($row)
  [$spine findITerm Y] connect $spine_net

  lappend htree_cells $tap $spine
  lappend spine_nets [$spine_net getName]
  set quadrant([expr {$tap_y > $root_y}],[expr {$pin_x > $root_x}]) $spine_net
}
foreach name [concat $trunk_nets $spine_nets] {
  [$block findNet $name] setSigType CLOCK
}
foreach iterm $partition_pins {
  [$iterm getNet] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Spine sinks to their quadrant
# ----------------------------------------------------------------------------

foreach iterm $spine_sinks {
  lassign [centre_of [$iterm getInst]] x y
  $iterm disconnect
  $iterm connect $quadrant([expr {$y > $root_y}],[expr {$x > $root_x}])
}
stage_note "H-tree: root at ([format %.3f [expr {$root_x * $um}]], [format %.3f [expr {$root_y * $um}]]),\
  [llength $spine_sinks] spine sinks moved to four quadrant buffers"

# ----------------------------------------------------------------------------
# Wire rule
# ----------------------------------------------------------------------------

# Double spacing on the trunk and the jogs, at the least width: the width
# tables of M6 and M7 allow 0.032 um and then 0.160 um, which the router's
# vias cannot reach. The layers are held to M6 and M7 at routing, where these
# are the clock nets that reach no register.
create_ndr -name $htree_ndr -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr $htree_ndr -net $name
}
