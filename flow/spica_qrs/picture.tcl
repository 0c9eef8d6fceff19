# ============================================================================
# picture.tcl
# Layout picture of one spica_qrs stage
# ============================================================================

set build_dir [file normalize $::env(QRS_BUILD)]
set stage     $::env(QRS_STAGE)
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(CHAN_LEF)
read_def $build_dir/$stage.def

# Supply and signal wires cover the spine's rows, so they are left out and
# the clock wires stay.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $build_dir/reports/$stage.png
