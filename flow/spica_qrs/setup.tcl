# ============================================================================
# setup.tcl
# Libraries, corner and stage loading of spica_qrs
# ============================================================================

set design        spica_qrs
set flow_dir      [file dirname [file normalize [info script]]]
set build_dir     $::env(QRS_BUILD)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

source $flow_dir/../lib/stage.tcl

set_thread_count $::env(QRS_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Setup is met at SS and hold at FF, so every stage loads both corners.
set corners       {slow SS fast FF}
set threshold_set {RVT LVT SLVT}

# The partition's views come with its hand-off. Until then the abstract is a
# scratch one at the planned outline, and there is no Liberty.
set chan_lef      $::env(CHAN_LEF)
set chan_lib      [expr {[info exists ::env(CHAN_LIB)] ? $::env(CHAN_LIB) : ""}]
set chan_lib_fast [expr {[info exists ::env(CHAN_LIB_FAST)] ? $::env(CHAN_LIB_FAST) : ""}]

proc read_technology {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::chan_lef
}

define_corners {*}[dict keys $corners]
dict for {name corner} $corners {
  foreach threshold $threshold_set {
    read_liberty -corner $name $lib_dir/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $lib_dir/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
  }
}
if {$chan_lib ne "" && $chan_lib_fast ne ""} {
  read_liberty -corner slow $chan_lib
  read_liberty -corner fast $chan_lib_fast
} else {
  stage_note "no partition Liberty: paths through the partitions are not timed"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set port_buffer   BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL*
                    DHL* DLL* ICG*DC* *_SRAM}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops supply analysis;
# these are the extraction rules' values.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-03
  set_layer_rc -layer M9 -resistance 8.9e-03
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints $::env(QRS_SDC)
  set_wire_parasitics
  set_dont_use $::dont_use_cells
}

proc write_layout {name} {
  save_stage $name
  write_def $::build_dir/$name.def
}
