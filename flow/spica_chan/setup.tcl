# ============================================================================
# setup.tcl
# Libraries, corner and stage settings of spica_chan
# ============================================================================

set design        spica_chan
set build_dir     $::env(CHAN_BUILD)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

source [file dirname [info script]]/../lib/stage.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Stages time setup at SS and hold at SS and FF; a view is written from one
# corner alone, named in CHAN_CORNER.
set corners         [expr {[info exists ::env(CHAN_CORNER)] ? $::env(CHAN_CORNER) : {SS FF}}]
set threshold_set   {RVT LVT SLVT}
set macro_masters   {fakeregfile_64x64 fakeregfile_32x46}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

define_corners {*}$corners
foreach corner $corners {
  foreach threshold $threshold_set {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
  }

  # The macros have a typical view only; it stands in at every corner.
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tie_hi        TIEHIx1_ASAP7_75t_R/H
set tie_lo        TIELOx1_ASAP7_75t_R/L
set fill_masters  {}
foreach flavour {R L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${fill}_ASAP7_75t_$flavour
  }
}

# Scan flop for each plain flop; SDFH has only QN, as DFFHQN.
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# The smallest drives crowd the pins, and DFFHQx4, DFFL and ICG copies have
# no scan or test twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL*
                    DHL* DLL* ICG*DC*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization  0.53
set aspect_height       2.0
set core_margin_x       0.864
set core_margin_y       1.080
set die_step_x          1.728
set die_step_y          0.540

# Die width and height, fixed at RTL freeze from the measured cell area at
# 53% utilization (the floorplan derives them when this is empty).
set frozen_outline      {69.120 139.320}

set macro_halo_x        1.080
set macro_halo_y        0.540
set macro_gap_y         1.080
set channel_width       19.440
set tap_distance        25

set signal_layers       M1-M6
set pin_layer           M4
set pin_layer_upper     M6
set clock_pin_layer     M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_width            0.120
set m5_pitch            5.400
set m5_offset           0.300
set m6_width            0.288
set m6_pitch            5.400
set m6_offset           0.513
set m7_width            0.544
set m7_pitch            5.400
set macro_m5_pitch      2.700

# Each M7 strap stands over an M5 strap of its net, so a macro's current
# climbs a via stack instead of running along M6 to a distant M7 strap.
set m7_offset           [expr {$m5_offset + ($m5_width - $m7_width) / 2}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains         4
set scan_flop_pattern   SDFH*
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out

# The functional mode holds the scan enable by case analysis. The flow frees
# it so that the shift paths into SI are timed and repaired for hold too.
set free_test_ports     {scan_en}

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------

set place_density       0.62
set setup_margin        0.0
set hold_margin         6.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_max_skew      30.0
set clock_max_slew      60.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Extraction rules, and resistance per cut in ohms: the technology LEF gives
# none, so extraction would take every via as a short.
set rc_rules            $platform_dir/rcx_patterns.rules
set cut_resistance      {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# M1 carries the cell pins only.
set route_signal_layers M2-M6
set route_clock_layers  M2-M6
set route_adjustment    0.25
