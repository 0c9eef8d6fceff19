# ============================================================================
# scan_swap.tcl
# Replaces every flop by its scan flop
# ============================================================================

# The swap keeps each flop's name and nets. The scan enable reaches every
# scan flop now, and the scan inputs are wired by location after placement.
set block       [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set swapped     0
set unscannable {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match ICG* $name] || [string match $scan_flop_pattern $name]} {
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $name -> base flavour] ||
      ![dict exists $scan_map $base]} {
    lappend unscannable "[$inst getName] ($name)"
    continue
  }

  set scan_master [[ord::get_db] findMaster "[dict get $scan_map $base]_ASAP7_75t_$flavour"]
  set inst_name   [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

foreach name [lrange $unscannable 0 19] {
  puts "  no scan flop for: $name"
}
if {[llength $unscannable] > 0} {
  stage_fail "[llength $unscannable] flops without a scan twin"
}
stage_note "$swapped flops swapped to scan flops"
