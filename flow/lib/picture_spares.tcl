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

# Spares in one colour, the cells that the ECO added in another
set spares [select -name spare_* -type Inst -highlight 4]
set added  [select -name eco_* -type Inst -highlight 1]
puts "picture: $spares spare cells, $added ECO cells highlighted"

gui::fit
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
exit
