# ============================================================================
# picture.tcl
# Layout picture of spica_chan
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_def $::env(CHAN_DEF)

# Cells, macros and pins only: the grid and the wires would hide them.
set view {
  Layers/*              false
  Layers/M4             true
  Layers/M6             true
  Nets/*                false
  Instances/Physical/*  false
  Misc/Scale\ bar       true
}

set options {}
foreach {control visible} $view {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(CHAN_PICTURE_WIDTH) {*}$options $::env(CHAN_PICTURE)
