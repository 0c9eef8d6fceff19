# ============================================================================
# picture_spares.tcl
# Layout picture with ECO cells and spares highlighted
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set view {
  Layers/*              false
  Nets/*                false
  Instances/Physical/*  false
  Misc/Scale\ bar       true
}
set options {}
foreach {control visible} $view {
  lappend options -display_option [list $control $visible]
}

# Spares in one colour, the cells that the ECO added in another, and the
# spares that a metal-only ECO took (PICTURE_USED) in a third
set taken  [expr {[info exists ::env(PICTURE_USED)] ? $::env(PICTURE_USED) : {}}]
set spares 0
set used   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {$name in $taken} {
    incr used [select -name $name -type Inst -highlight 2]
  } elseif {[string match spare_* $name]} {
    incr spares [select -name $name -type Inst -highlight 4]
  }
}
set added  [select -name eco_* -type Inst -highlight 1]
puts "picture: $spares spare cells, $added ECO cells, $used spares taken, highlighted"

gui::fit
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
exit
