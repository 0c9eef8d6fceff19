# ============================================================================
# picture.tcl
# Layout picture of spica_chan with its units marked
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_def $::env(CHAN_DEF)

# Registers of each unit, one highlight colour a unit
set unit_patterns {
  0 {u_ingress.*}
  1 {u_alloc.*}
  2 {u_lists.*}
  3 {g_desc*}
  4 {g_port*}
  5 {u_sched.*}
  6 {u_egress.*}
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach {colour pattern} $unit_patterns {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      gui::highlight_inst [$inst getName] $colour
      break
    }
  }
}

# Cells and pins only: the grid would hide them.
set view {
  Layers/*              false
  Layers/M4             true
  Layers/M6             true
  Nets/*                false
  Nets/Signal           true
  Instances/Physical/*  false
  Misc/Scale\ bar       true
  Misc/Highlight\ selected true
}
set options {}
foreach {control visible} $view {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(CHAN_PICTURE_WIDTH) {*}$options $::env(CHAN_PICTURE)
