# ============================================================================
# synth.tcl
# Synthesis of one Spica-QRS level with gatesyn
# ============================================================================

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set reports $out/synth
set stages  $out/synth_stages
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C). The first file sets the time unit to ps,
# so the macros' Liberty, which is in ns, comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty [list \
    $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $nldm/fakeregfile_64x64.lib $nldm/fakeregfile_32x46.lib]
foreach block $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $block
}

# Wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_32x46.lef]
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Flip-flops must be DFFHQN or DFFLQN so that the flow can swap each for its
# SDFH or SDFL twin. DFFHQx4 and DFFLQx4 have none, no scan flop has an
# asynchronous reset, and scan flops and latches are never inferred.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQN*
  SDF*
  DHLx*
  DLLx*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)

# Registers stay one to one with the RTL, never complemented, so that the
# sign-off comparison with the RTL can pair them. Choices whose arms agree
# keep that value under an unknown select, as the RTL does in four-state
# simulation.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Clock gates come from the RTL's wrapper only. An inferred gate would get its
# test enable tied low and stop its registers during scan shift.
set_clock_gating -off

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $stages
synthesize -effort high -stages $stages

write_netlist $out/1_synth.v
report_results              > $reports/results.txt
report_cell_usage           > $reports/cells.txt
report_estimate             > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_check_types          > $reports/electrical.txt
report_self_check           > $reports/self_check.txt
write_register_record $reports/registers.tsv
