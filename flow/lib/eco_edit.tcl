# ============================================================================
# eco_edit.tcl
# Netlist edits of a functional ECO on a routed block
# ============================================================================

# The edit scripts of an ECO are written by scripts/eco_netlist.py
# as calls of these procs. Every net that loses or gains a pin is noted, so
# that only those nets are routed again.

set eco_block        [ord::get_db_block]
set eco_touched      [dict create]
set eco_added        {}
set eco_removed      {}
set eco_slots        [dict create]
set eco_swept        0
set eco_before_insts [llength [$eco_block getInsts]]
set eco_port_buffer  BUFx2_ASAP7_75t_R
set eco_ports_removed [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "ECO: no net $name"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc eco_add_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    stage_fail "ECO: net $name exists already"
  }
  eco_touch [odb::dbNet_create $::eco_block $name]
}

proc eco_add_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "ECO: no cell $master_name"
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    stage_fail "ECO: instance $name exists already"
  }
  lappend ::eco_added [odb::dbInst_create $::eco_block $master $name]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "ECO: $inst_name has no pin $pin"
  }
  set net [eco_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# A removed register leaves its clock, scan enable and place in the scan
# chain to the registers that are added in its slot.
proc eco_remove_register {name} {
  set inst [eco_inst $name]
  set slot [dict create place [$inst getLocation] previous NULL output "" \
              clock NULL enable NULL filled 0 added {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    switch -- [[$iterm getMTerm] getName] {
      CLK { dict set slot clock $net }
      SE  { dict set slot enable $net }
      SI  { dict set slot previous $net }
      QN  { dict set slot output [$net getName] }
    }
    eco_touch $net
  }
  dict set ::eco_slots $name $slot
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

# Added registers take the clock leaf and scan enable of the register they
# replace, start at its place, and are chained into the scan chain in its
# place, one after another, when the edits are done.
proc eco_add_register {name master_name slot_name} {
  eco_add_inst $name $master_name
  set inst [lindex $::eco_added end]
  if {![dict exists $::eco_slots $slot_name]} {
    stage_fail "ECO: $name takes the slot of $slot_name, which was not removed"
  }
  set slot [dict get $::eco_slots $slot_name]
  [$inst findITerm CLK] connect [dict get $slot clock]
  [$inst findITerm SE] connect [dict get $slot enable]
  eco_touch [dict get $slot clock]
  eco_touch [dict get $slot enable]
  lassign [dict get $slot place] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend slot added $inst
  dict incr slot filled
  dict set ::eco_slots $slot_name $slot
}

proc eco_close_chains {} {
  dict for {name slot} $::eco_slots {
    if {[dict get $slot filled] == 0} {
      stage_fail "ECO: nothing added in the slot of $name"
    }
    set previous [dict get $slot previous]
    foreach inst [dict get $slot added] {
      [$inst findITerm SI] connect $previous
      eco_touch $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $::eco_block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }
    # What the edits left on the old output is the scan path onward, a scan
    # input or a hold buffer in front of one.
    set old_output [$::eco_block findNet [dict get $slot output]]
    if {$old_output ne "NULL" && $old_output ne $previous} {
      foreach load [$old_output getITerms] {
        $load connect $previous
      }
      foreach port [$old_output getBTerms] {
        $port connect $previous
      }
    }
    eco_touch $previous
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc eco_remove_port {name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "ECO: no port $name"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ::eco_ports_removed $name $boxes
  eco_touch [$bterm getNet]
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}

proc eco_add_port {name direction} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [string toupper $direction]
  $bterm setSigType SIGNAL
  eco_touch $net
}

# A new output port gets a buffer of its own, as every port of the
# released layout has, driven by the net that the new netlist gives it.
proc eco_drive_port {name net_name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "ECO: no port $name"
  }
  set port_net [$bterm getNet]
  set net [eco_net $net_name]
  if {[$bterm getIoType] ne "OUTPUT"} {
    stage_fail "ECO: port $name is not an output"
  }
  set buffer_name "eco_port_buffer_[llength $::eco_added]"
  eco_add_inst $buffer_name $::eco_port_buffer
  set buffer [lindex $::eco_added end]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  eco_touch $net
  eco_touch $port_net
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates whose outputs lost every load go, and so do the gates behind them.
# Registers, macros, clock gates and protected cells stay.
proc eco_sweep {} {
  eco_close_chains
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $::eco_touched] {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL"} {
        dict unset ::eco_touched $name
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver NULL
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      if {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] ||
            [llength [$inst getITerms]] == 0} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            eco_touch [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr ::eco_swept
      }
      dict unset ::eco_touched $name
      odb::dbNet_destroy $net
      set changed 1
    }
  }
  stage_note "ECO: [llength $::eco_added] cells added, [llength $::eco_removed] registers removed,\
    $::eco_swept gates swept, [dict size $::eco_touched] nets touched"
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# New gates start at the mean place of the cells they connect to, passing
# over clock and high-fanout nets, twice so that chains of new gates settle.
proc eco_place_added {} {
  foreach pass {1 2} {
    foreach inst $::eco_added {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || ![$peer isPlaced]} {
            continue
          }
          lassign [$peer getLocation] x y
          incr xs $x
          incr ys $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
          incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::eco_added {
    if {![$inst isPlaced]} {
      stage_fail "ECO: [$inst getName] has no placed neighbour to start from"
    }
  }
}

# Touched nets lose their wires and are routed again; every other wire stays.
proc eco_unroute_touched {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  stage_note "ECO: $count touched nets to route"
}
